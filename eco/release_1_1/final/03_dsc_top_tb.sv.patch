--- a/tb/dsc_top_tb.sv
+++ b/tb/dsc_top_tb.sv
@@ -77,13 +77,14 @@
                                              W_STATUS, W_DROPS, W_INTERVALS, W_ID};
 
   string       test_name;
+  string       cases = "tests/cases/top_final";
   logic [19:0] chips      [PORTS * CHIP_DEPTH];
   logic [33:0] expect_mem [EXPECT_DEPTH];
   logic [31:0] cfg        [CONFIG_DEPTH];
   logic [31:0] vectors    [VECTOR_DEPTH];
 
   function automatic string case_file(string suffix);
-    return {"tests/cases/top_final/", suffix};
+    return {cases, "/", suffix};
   endfunction
 
   // ==========================================================================
@@ -1626,6 +1627,7 @@
     void'($value$plusargs("errors=%d", error_limit));
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    void'($value$plusargs("cases=%s", cases));
     for (int s = 0; s < SLICES; s++) begin
       chk_phase[s] = -1;
       chk_record[s] = -1;
