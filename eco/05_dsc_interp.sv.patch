--- a/rtl/slice/dsc_interp.sv
+++ b/rtl/slice/dsc_interp.sv
@@ -11,6 +11,8 @@
   input  logic        advance,
   input  logic [1:0]  tap_base,
   input  logic [95:0] store,
+  input  logic        rotate,
+  input  logic [71:0] rotated,
   output logic [11:0] gain_i,
   output logic [11:0] gain_q
 );
@@ -27,8 +29,14 @@
       logic [1:0]  entry;
       logic [23:0] estimate;
 
-      assign entry    = tap_base + 2'(t);
-      assign estimate = store[24*entry +: 24];
+      assign entry = tap_base + 2'(t);
+
+      // Older taps rotated or as latched, newest as latched
+      if (t < INTERP_TAPS - 1) begin : g_rotated
+        assign estimate = rotate ? rotated[24*t +: 24] : store[24*entry +: 24];
+      end else begin : g_latched
+        assign estimate = store[24*entry +: 24];
+      end
 
       dsc_coef_gen #(
         .INTERP_TAPS (INTERP_TAPS),
