--- a/rtl/slice/dsc_phase_loop.sv
+++ b/rtl/slice/dsc_phase_loop.sv
@@ -12,8 +12,11 @@
   input  logic        issue_sym_last,
   input  logic        issue_code_neg,
   input  logic        issue_interval_first,
+  input  logic        issue_interval_second,
   input  logic        issue_loop_clear,
-  input  logic [15:0] freq,
+  input  logic        issue_phase_drop,
+  input  logic [15:0] freq_first,
+  input  logic [15:0] freq_rest,
   input  logic        symbol_valid,
   input  logic        symbol_update,
   input  logic        symbol_clear,
@@ -21,6 +24,8 @@
   input  logic [12:0] symbol_error,
   input  logic [3:0]  kp_shift,
   input  logic [3:0]  ki_shift,
+  input  logic        rate_track,
+  input  logic [4:0]  kr_shift,
   output logic        rot_valid,
   output logic        rot_lost,
   output logic        rot_sym_first,
@@ -51,6 +56,7 @@
   logic        nco_code_neg;
   logic        nco_interval_first;
   logic        nco_loop_clear;
+  logic        nco_phase_drop;
   logic [15:0] nco_freq;
 
   always_ff @(posedge clk) begin
@@ -68,12 +74,16 @@
     nco_code_neg       <= issue_code_neg;
     nco_interval_first <= issue_interval_first;
     nco_loop_clear     <= issue_loop_clear;
+    nco_phase_drop     <= issue_phase_drop;
   end
 
-  // The step follows the interval of the chip, not the reader.
+  // The step follows the interval of the chip, not the reader. The first
+  // chip of a read takes the step that replaces the previous read's ramp.
   always_ff @(posedge clk) begin
     if (issue_valid && issue_interval_first) begin
-      nco_freq <= freq;
+      nco_freq <= freq_first;
+    end else if (issue_valid && issue_interval_second) begin
+      nco_freq <= freq_rest;
     end
   end
 
@@ -106,7 +116,7 @@
   logic [15:0] theta_next;
 
   assign clear           = nco_valid && nco_loop_clear;
-  assign theta_base      = clear ? 16'd0 : theta;
+  assign theta_base      = (nco_valid && nco_phase_drop) ? 16'd0 : theta;
   assign correction_base = clear ? 16'd0 : correction;
   assign stream_base     = clear ? 5'd0 : stream_chip;
 
@@ -268,28 +278,69 @@
   end
 
   // --------------------------------------------------------------------------
+  // Third integrator output, registered every cycle
+  // --------------------------------------------------------------------------
+
+  // rnd(J, KR_SHIFT) is the floor of J / 2^KR_SHIFT and the carry of the
+  // bit below it. The floor is clamped to 18 bits, which still saturates I.
+  logic signed [23:0] third;
+  logic signed [24:0] third_scaled;
+  logic signed [23:0] third_floor;
+  logic signed [17:0] third_step;
+  logic               third_carry;
+
+  assign third_scaled = $signed({third, 1'b0}) >>> kr_shift;
+  assign third_floor  = third_scaled[24:1];
+
+  always_ff @(posedge clk) begin
+    if (!rate_track) begin
+      third_step <= 18'sd0;
+    end else if (third_floor > 24'sd131071) begin
+      third_step <= 18'sh1ffff;
+    end else if (third_floor < -24'sd131072) begin
+      third_step <= 18'sh20000;
+    end else begin
+      third_step <= third_floor[17:0];
+    end
+    third_carry <= rate_track && third_scaled[0];
+  end
+
+  // --------------------------------------------------------------------------
   // Loop filter, integral then proportional
   // --------------------------------------------------------------------------
 
   logic signed [15:0] integrator;
   logic signed [15:0] integrator_base;
+  logic signed [13:0] error_scaled;
   logic signed [12:0] integral_step;
-  logic signed [16:0] integral_sum;
+  logic               integral_carry;
+  logic signed [17:0] third_input;
+  logic               third_input_carry;
+  logic signed [18:0] integral_sum;
+  logic signed [23:0] third_base;
+  logic signed [24:0] third_sum;
+  logic               third_hold;
   logic signed [12:0] proportional;
   logic               filter_update;
   logic [5:0]         filter_tag;
 
-  assign integrator_base = symbol_clear ? 16'sd0 : integrator;
-  assign integral_step   = $signed(symbol_error) >>> ki_shift;
-  assign integral_sum    = 17'(integrator_base) + 17'(integral_step);
+  // A loop clear empties I and J before the symbol's update.
+  assign integrator_base   = symbol_clear ? 16'sd0 : integrator;
+  assign error_scaled      = $signed({symbol_error, 1'b0}) >>> ki_shift;
+  assign integral_step     = error_scaled[13:1];
+  assign integral_carry    = rate_track && error_scaled[0];
+  assign third_input       = symbol_clear ? 18'sd0 : third_step;
+  assign third_input_carry = third_carry && !symbol_clear;
+  assign integral_sum      = 19'(integrator_base) + 19'(integral_step) + 19'(third_input)
+                           + 19'(integral_carry) + 19'(third_input_carry);
 
   always_ff @(posedge clk) begin
     if (!rst_n || flush) begin
       integrator <= 16'sd0;
     end else if (symbol_valid && symbol_update) begin
-      if (integral_sum > 17'sd32767) begin
+      if (integral_sum > 19'sd32767) begin
         integrator <= 16'sh7fff;
-      end else if (integral_sum < -17'sd32768) begin
+      end else if (integral_sum < -19'sd32768) begin
         integrator <= 16'sh8000;
       end else begin
         integrator <= integral_sum[15:0];
@@ -299,6 +350,30 @@
     end
   end
 
+  // J sums the error itself and is set to 0 by a symbol without rate
+  // tracking. It holds while I stands at a limit, to avoid wind-up.
+  assign third_base = symbol_clear ? 24'sd0 : third;
+  assign third_sum  = 25'(third_base) + 25'($signed(symbol_error));
+  assign third_hold = integrator_base == 16'sh7fff || integrator_base == 16'sh8000;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush) begin
+      third <= 24'sd0;
+    end else if (symbol_valid && symbol_update && rate_track) begin
+      if (third_hold) begin
+        third <= third_base;
+      end else if (third_sum > 25'sd8388607) begin
+        third <= 24'sh7fffff;
+      end else if (third_sum < -25'sd8388608) begin
+        third <= 24'sh800000;
+      end else begin
+        third <= third_sum[23:0];
+      end
+    end else if (symbol_valid && (symbol_update || symbol_clear)) begin
+      third <= 24'sd0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n || flush) begin
       filter_update <= 1'b0;
