--- a/designs/dsc_slice.json
+++ b/designs/dsc_slice.json
@@ -1,20 +1,22 @@
 {
   "top": "dsc_slice",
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
-    "rtl/slice/dsc_slice.sv"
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
+    "build/final/rtl/slice/dsc_slice.sv"
   ],
   "inc": [],
   "clocks": [
@@ -32,27 +34,27 @@
   "bench": {
     "top": "dsc_slice_tb",
     "files": [
-      "tb/dsc_slice_tb.sv"
+      "build/final/tb/dsc_slice_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases/slice"
+      "tests/cases/final"
     ],
     "timescale": "1ns/1ps",
     "seconds": 30,
     "plusargs": [
-      "+test=workload",
-      "+test=stalls",
-      "+test=budget",
-      "+test=credits",
-      "+test=credits +credit=3",
-      "+test=backpressure",
-      "+test=recovery",
-      "+test=partial",
-      "+test=losses",
-      "+test=enable",
-      "+test=registers",
-      "+test=framing"
+      "+cases=tests/cases/final +test=workload_off",
+      "+cases=tests/cases/final +test=ramp",
+      "+cases=tests/cases/final +test=ramp_off",
+      "+cases=tests/cases/final +test=rate_change",
+      "+cases=tests/cases/final +test=toggle",
+      "+cases=tests/cases/final +test=freq_ramp",
+      "+cases=tests/cases/final +test=restart",
+      "+cases=tests/cases/final +test=registers",
+      "+cases=tests/cases/final +test=losses",
+      "+cases=tests/cases/final +test=boundary_stalls",
+      "+cases=tests/cases/final +test=settings_off",
+      "+cases=tests/cases/final +test=fade"
     ]
   },
   "spec": "doc/spec.rst",
