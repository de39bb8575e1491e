--- a/rtl/slice/dsc_combiner.sv
+++ b/rtl/slice/dsc_combiner.sv
@@ -22,7 +22,7 @@
   input  logic [9:0]  cos_for_q,
   input  logic [11:0] gain_i,
   input  logic [11:0] gain_q,
-  input  logic [17:0] settings,
+  input  logic [23:0] settings,
   output logic        symbol_valid,
   output logic        symbol_update,
   output logic        symbol_clear,
@@ -30,6 +30,8 @@
   output logic [12:0] symbol_error,
   output logic [3:0]  kp_shift,
   output logic [3:0]  ki_shift,
+  output logic        rate_track,
+  output logic [4:0]  kr_shift,
   output logic [11:0] sym_i,
   output logic [11:0] sym_q,
   output logic [9:0]  sym_weight,
@@ -263,6 +265,8 @@
       kp_shift     <= settings[12:9];
       ki_shift     <= settings[16:13];
       loop_open    <= settings[17];
+      rate_track   <= settings[18];
+      kr_shift     <= settings[23:19];
     end
   end
 
