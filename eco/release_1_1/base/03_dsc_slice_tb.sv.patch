--- a/tb/dsc_slice_tb.sv
+++ b/tb/dsc_slice_tb.sv
@@ -95,6 +95,7 @@
   // Run selection and vectors
   // --------------------------------------------------------------------------
   string       test_name = "workload";
+  string       cases = "tests/cases/slice";
   string       folder = "";
   real         period_ns = 1.111;
   int          credit_override = 0;
@@ -122,11 +123,12 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("credit=%d", credit_override));
     trace = $test$plusargs("trace");
     keep_going = $test$plusargs("keep_going");
-    folder = {"tests/cases/slice/", test_name, "/"};
+    folder = {cases, "/", test_name, "/"};
     for (int i = 0; i < CHIP_DEPTH; i++)
       chip_mem[i] = 24'hFFFFFF;
     for (int i = 0; i < COMMAND_DEPTH; i++)
