--- a/rtl/slice/dsc_phase_loop.sv
+++ b/rtl/slice/dsc_phase_loop.sv
@@ -321,6 +321,7 @@
   logic signed [24:0] third_sum;
   logic               third_hold;
   logic signed [12:0] proportional;
+  logic signed [13:0] proportional_scaled;
   logic               filter_update;
   logic [5:0]         filter_tag;
 
@@ -328,7 +329,7 @@
   assign integrator_base   = symbol_clear ? 16'sd0 : integrator;
   assign error_scaled      = $signed({symbol_error, 1'b0}) >>> ki_shift;
   assign integral_step     = error_scaled[13:1];
-  assign integral_carry    = rate_track && error_scaled[0];
+  assign integral_carry    = error_scaled[0];
   assign third_input       = symbol_clear ? 18'sd0 : third_step;
   assign third_input_carry = third_carry && !symbol_clear;
   assign integral_sum      = 19'(integrator_base) + 19'(integral_step) + 19'(third_input)
@@ -382,8 +383,12 @@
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
 
