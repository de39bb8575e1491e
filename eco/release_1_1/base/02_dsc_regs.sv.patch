--- a/rtl/slice/dsc_regs.sv
+++ b/rtl/slice/dsc_regs.sv
@@ -36,6 +36,7 @@
   localparam logic [7:0] ADDR_ID        = 8'h0f;
 
   localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [3:0] MINOR    = 4'd1;
 
   logic        write_access;
   logic [31:0] byte_mask;
@@ -259,7 +260,7 @@
       ADDR_STATUS:    read_value = {28'd0, overrun_seen, frame_error_seen, running, enable};
       ADDR_DROPS:     read_value = {16'd0, drops};
       ADDR_INTERVALS: read_value = {16'd0, intervals};
-      ADDR_ID:        read_value = {16'd0, REVISION, 8'(INTERP_TAPS)};
+      ADDR_ID:        read_value = {12'd0, MINOR, REVISION, 8'(INTERP_TAPS)};
       default:        read_value = 32'd0;
     endcase
   end
