--- a/design.json
+++ b/design.json
@@ -1,30 +1,32 @@
 {
   "top": "dsc_top",
   "files": [
-    "rtl/slice/dsc_tables_pkg.sv",
-    "rtl/common/dsc_clock_gate.sv",
-    "rtl/common/dsc_sync.sv",
-    "rtl/slice/dsc_bank.sv",
-    "rtl/slice/dsc_ring.sv",
-    "rtl/slice/dsc_chip_writer.sv",
-    "rtl/slice/dsc_correlator.sv",
-    "rtl/slice/dsc_coef_gen.sv",
-    "rtl/slice/dsc_interp.sv",
-    "rtl/slice/dsc_combiner.sv",
-    "rtl/slice/dsc_phase_loop.sv",
-    "rtl/slice/dsc_sequencer.sv",
-    "rtl/slice/dsc_regs.sv",
-    "rtl/slice/dsc_slice.sv",
-    "rtl/common/dsc_reset_sync.sv",
-    "rtl/top/dsc_pipe.sv",
-    "rtl/top/dsc_ahb_slave.sv",
-    "rtl/top/dsc_reg_master.sv",
-    "rtl/top/dsc_crossbar.sv",
-    "rtl/top/dsc_slice_link.sv",
-    "rtl/top/dsc_sym_fifo.sv",
-    "rtl/top/dsc_fec_port.sv",
-    "rtl/top/dsc_aggregator.sv",
-    "rtl/top/dsc_top.sv"
+    "build/final/rtl/slice/dsc_tables_pkg.sv",
+    "build/final/rtl/common/dsc_clock_gate.sv",
+    "build/final/rtl/common/dsc_sync.sv",
+    "build/final/rtl/slice/dsc_bank.sv",
+    "build/final/rtl/slice/dsc_ring.sv",
+    "build/final/rtl/slice/dsc_chip_writer.sv",
+    "build/final/rtl/slice/dsc_correlator.sv",
+    "build/final/rtl/slice/dsc_coef_gen.sv",
+    "build/final/rtl/slice/dsc_interp.sv",
+    "build/final/rtl/slice/dsc_cordic.sv",
+    "build/final/rtl/slice/dsc_rate.sv",
+    "build/final/rtl/slice/dsc_combiner.sv",
+    "build/final/rtl/slice/dsc_phase_loop.sv",
+    "build/final/rtl/slice/dsc_sequencer.sv",
+    "build/final/rtl/slice/dsc_regs.sv",
+    "build/final/rtl/slice/dsc_slice.sv",
+    "build/final/rtl/common/dsc_reset_sync.sv",
+    "build/final/rtl/top/dsc_pipe.sv",
+    "build/final/rtl/top/dsc_ahb_slave.sv",
+    "build/final/rtl/top/dsc_reg_master.sv",
+    "build/final/rtl/top/dsc_crossbar.sv",
+    "build/final/rtl/top/dsc_slice_link.sv",
+    "build/final/rtl/top/dsc_sym_fifo.sv",
+    "build/final/rtl/top/dsc_fec_port.sv",
+    "build/final/rtl/top/dsc_aggregator.sv",
+    "build/final/rtl/top/dsc_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -54,11 +56,11 @@
   "bench": {
     "top": "dsc_top_tb",
     "files": [
-      "tb/dsc_top_tb.sv"
+      "build/final/tb/dsc_top_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases/top"
+      "tests/cases/top_final"
     ],
     "seconds": 8,
     "plusargs": [
