--- a/tb/dsc_top_tb.sv
+++ b/tb/dsc_top_tb.sv
@@ -83,7 +83,7 @@
   logic [31:0] vectors    [VECTOR_DEPTH];
 
   function automatic string case_file(string suffix);
-    return {"tests/cases/top/", suffix};
+    return {"tests/cases/top_final/", suffix};
   endfunction
 
   // ==========================================================================
