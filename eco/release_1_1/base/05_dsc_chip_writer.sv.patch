--- a/rtl/slice/dsc_chip_writer.sv
+++ b/rtl/slice/dsc_chip_writer.sv
@@ -43,12 +43,17 @@
   logic        candidate;
   logic        mismatch;
   logic        accept;
+  logic [15:0] chip_count;
 
   assign chip_position = (mode == MODE_RUNNING) ? position : 11'd0;
   assign candidate     = chip_valid && (mode == MODE_RUNNING || (mode == MODE_WAITING && chip_slot));
   assign mismatch      = (chip_pilot != (chip_position < PILOT_CHIPS)) || (chip_slot && chip_position != 11'd0);
   assign accept        = candidate && !mismatch;
 
+  // The count is cleared one cycle after a framing error, so a slot chip in
+  // that cycle must not continue the old acquisition's numbering.
+  assign chip_count = (mode == MODE_RUNNING) ? accepted : 16'd0;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       mode        <= MODE_DISABLED;
@@ -79,7 +84,7 @@
       accepted <= 16'd0;
     end else if (accept) begin
       position <= (chip_position == INTERVAL_LAST) ? 11'd0 : chip_position + 11'd1;
-      accepted <= accepted + 16'd1;
+      accepted <= chip_count + 16'd1;
     end
   end
 
@@ -139,7 +144,7 @@
     s0_pilot    <= chip_position < PILOT_CHIPS;
     s0_first    <= chip_position == 11'd0;
     s0_last     <= chip_position == PILOT_CHIPS - 11'd1;
-    s0_chip     <= accepted[11:0];
+    s0_chip     <= chip_count[11:0];
   end
 
   // --------------------------------------------------------------------------
