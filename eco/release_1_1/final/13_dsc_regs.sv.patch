--- a/rtl/slice/dsc_regs.sv
+++ b/rtl/slice/dsc_regs.sv
@@ -14,7 +14,7 @@
   input  logic [3:0]  strobe,
   input  logic [31:0] wdata,
   input  logic        frame_error,
-  input  logic        drop_event,
+  input  logic [1:0]  drop_count,
   input  logic        interval_event,
   input  logic        sym_sent,
   input  logic [7:0]  rate_word,
@@ -219,9 +219,11 @@
   logic [15:0] intervals;
   logic        status_write;
   logic        drops_write;
+  logic [16:0] drops_sum;
 
   assign status_write = write_access && addr == ADDR_STATUS && strobe[0];
   assign drops_write  = write_access && addr == ADDR_DROPS && strobe != 4'd0;
+  assign drops_sum    = {1'b0, drops} + 17'(drop_count);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -243,16 +245,16 @@
       end else if (status_write && wdata[2]) begin
         frame_error_seen <= 1'b0;
       end
-      if (drop_event) begin
+      if (drop_count != 2'd0) begin
         overrun_seen <= 1'b1;
       end else if (status_write && wdata[3]) begin
         overrun_seen <= 1'b0;
       end
 
       if (drops_write) begin
-        drops <= drop_event ? 16'd1 : 16'd0;
-      end else if (drop_event && drops != 16'hffff) begin
-        drops <= drops + 16'd1;
+        drops <= 16'(drop_count);
+      end else if (drop_count != 2'd0) begin
+        drops <= drops_sum[16] ? 16'hffff : drops_sum[15:0];
       end
 
       if (interval_event) begin
