--- a/rtl/slice/dsc_phase_loop.sv
+++ b/rtl/slice/dsc_phase_loop.sv
@@ -273,15 +273,22 @@
 
   logic signed [15:0] integrator;
   logic signed [15:0] integrator_base;
+  logic signed [13:0] error_scaled;
   logic signed [12:0] integral_step;
+  logic               integral_carry;
   logic signed [16:0] integral_sum;
   logic signed [12:0] proportional;
+  logic signed [13:0] proportional_scaled;
   logic               filter_update;
   logic [5:0]         filter_tag;
 
+  // rnd(e, KI_SHIFT) is the floor of e / 2^KI_SHIFT and the carry of the
+  // bit below it.
   assign integrator_base = symbol_clear ? 16'sd0 : integrator;
-  assign integral_step   = $signed(symbol_error) >>> ki_shift;
-  assign integral_sum    = 17'(integrator_base) + 17'(integral_step);
+  assign error_scaled    = $signed({symbol_error, 1'b0}) >>> ki_shift;
+  assign integral_step   = error_scaled[13:1];
+  assign integral_carry  = error_scaled[0];
+  assign integral_sum    = 17'(integrator_base) + 17'(integral_step) + 17'(integral_carry);
 
   always_ff @(posedge clk) begin
     if (!rst_n || flush) begin
@@ -307,8 +314,12 @@
     end
   end
 
+  // rnd(e, KP_SHIFT) is registered, so the correction add of cycle 7 keeps
+  // two inputs.
+  assign proportional_scaled = $signed({symbol_error, 1'b0}) >>> kp_shift;
+
   always_ff @(posedge clk) begin
-    proportional <= $signed(symbol_error) >>> kp_shift;
+    proportional <= proportional_scaled[13:1] + 13'(proportional_scaled[0]);
     filter_tag   <= symbol_tag;
   end
 
