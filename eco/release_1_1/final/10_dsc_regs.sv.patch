--- a/rtl/slice/dsc_regs.sv
+++ b/rtl/slice/dsc_regs.sv
@@ -267,6 +267,9 @@
 
   logic [31:0] read_value;
 
+  // A framing error zeroes WORD in the cycle of its flush, one cycle before
+  // the rate word itself clears, so that a read answered in the third cycle
+  // after the erroneous chip is on the ports already returns 0.
   always_comb begin
     case (addr)
       ADDR_CONTROL:   read_value = control;
@@ -274,7 +277,7 @@
       ADDR_LOOP:      read_value = loop;
       ADDR_FREQ:      read_value = freq;
       ADDR_SEED:      read_value = seed;
-      ADDR_RATE:      read_value = {16'd0, rate_word, rate[7:0]};
+      ADDR_RATE:      read_value = {16'd0, frame_error ? 8'd0 : rate_word, rate[7:0]};
       ADDR_STATUS:    read_value = {28'd0, overrun_seen, frame_error_seen, running, enable};
       ADDR_DROPS:     read_value = {16'd0, drops};
       ADDR_INTERVALS: read_value = {16'd0, intervals};
