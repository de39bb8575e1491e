--- a/tb/dsc_slice_tb.sv
+++ b/tb/dsc_slice_tb.sv
@@ -21,15 +21,17 @@
   localparam int OP_READ_DROPS   = 8'h0B;
   localparam int OP_FINISH       = 8'h0C;
   localparam int OP_CREDITS_USED = 8'h0D;
+  localparam int OP_DECISIONS    = 8'h0E;
 
   localparam int FLAG_ZERO     = 8'h01;
   localparam int FLAG_WINDOW   = 8'h02;
   localparam int FLAG_FIRST    = 8'h04;
   localparam int FLAG_MEASURE  = 8'h08;
+  localparam int FLAG_JUDGED   = 8'h10;
   localparam int FLAG_SEGMENT  = 8'h80;
   localparam int FLAG_SCENARIO = 8'h81;
 
-  localparam int CHIP_DEPTH     = 65536;
+  localparam int CHIP_DEPTH     = 131072;
   localparam int COMMAND_DEPTH  = 512;
   localparam int EXPECT_DEPTH   = 65536;
   localparam int SCENARIOS      = 8;
@@ -95,6 +97,10 @@
   // Run selection and vectors
   // --------------------------------------------------------------------------
   string       test_name = "workload";
+  string       test_list = "workload";
+  string       tests [$];
+  int          test_index = 0;
+  int          case_start = 0;
   string       cases = "tests/cases/slice";
   string       folder = "";
   real         period_ns = 1.111;
@@ -121,31 +127,23 @@
       $finish;
   endfunction
 
+  // A comma-separated +test list runs its cases one after another, each from
+  // its own reset, with command cycles counted from the case's start.
   initial begin
-    void'($value$plusargs("test=%s", test_name));
+    int first;
+    void'($value$plusargs("test=%s", test_list));
     void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("credit=%d", credit_override));
     trace = $test$plusargs("trace");
     keep_going = $test$plusargs("keep_going");
-    folder = {cases, "/", test_name, "/"};
-    for (int i = 0; i < CHIP_DEPTH; i++)
-      chip_mem[i] = 24'hFFFFFF;
-    for (int i = 0; i < COMMAND_DEPTH; i++)
-      command_mem[i] = '0;
-    for (int i = 0; i < EXPECT_DEPTH; i++)
-      expect_mem[i] = '0;
-    $readmemh({folder, "chips.hex"}, chip_mem);
-    $readmemh({folder, "commands.hex"}, command_mem);
-    $readmemh({folder, "expect.hex"}, expect_mem);
-    for (int i = 0; i < COMMAND_DEPTH; i++)
-      if (command_mem[i][79:72] == OP_FINISH[7:0] && watchdog_limit == 0)
-        watchdog_limit = int'(command_mem[i][63:32]);
-    if (watchdog_limit == 0)
-      fail({"no command script in ", folder});
-    if (expect_mem[0][47:40] != FLAG_SEGMENT[7:0])
-      fail({"no expected symbols in ", folder});
-    open_segment();
+    first = 0;
+    for (int i = 0; i <= test_list.len(); i++)
+      if (i == test_list.len() || test_list[i] == ",") begin
+        tests.push_back(test_list.substr(first, i - 1));
+        first = i + 1;
+      end
+    load_case();
   end
 
   // clock
@@ -162,7 +160,7 @@
 
   // watchdog
   always @(posedge clk)
-    if (watchdog_limit != 0 && cycle > watchdog_limit && !finished) begin
+    if (watchdog_limit != 0 && cycle - case_start > watchdog_limit && !finished) begin
       keep_going = 1'b0;
       fail("watchdog expired");
     end
@@ -283,6 +281,8 @@
   int          measure_count = 0;
   int          measured = 0;
   real         rate_min = 1.0e9;
+  int          judged = 0;
+  int          outside = 0;
 
   function automatic void close_measure();
     real rate;
@@ -304,6 +304,8 @@
     header = expect_mem[segment_base];
     received = 0;
     interval = -1;
+    judged = 0;
+    outside = 0;
     if (header[47:40] != FLAG_SEGMENT[7:0]) begin
       exhausted = 1'b1;
       segment_total = 0;
@@ -349,6 +351,14 @@
       measure_first = cycle;
       measure_count = 0;
     end
+
+    // decision region of the symbol sent
+    if ((expected[47:40] & FLAG_JUDGED[7:0]) != 0) begin
+      judged = judged + 1;
+      if (sym_i == 12'h0 || sym_q == 12'h0 || sym_i[11] == expected[37] || sym_q[11] == expected[36])
+        outside = outside + 1;
+    end
+
     for (int s = 0; s < SCENARIOS; s++) begin
       if (live[s]) begin
         expected = expect_mem[scenario_base[s] + 1 + received];
@@ -441,6 +451,46 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Case loading
+  // --------------------------------------------------------------------------
+  // Every generator state is put back to the value that a run of the case
+  // alone has at its first command, so that the cycle-level prediction holds.
+  function automatic void load_case();
+    test_name = tests[test_index];
+    folder = {cases, "/", test_name, "/"};
+    for (int i = 0; i < CHIP_DEPTH; i++)
+      chip_mem[i] = 24'hFFFFFF;
+    for (int i = 0; i < COMMAND_DEPTH; i++)
+      command_mem[i] = '0;
+    for (int i = 0; i < EXPECT_DEPTH; i++)
+      expect_mem[i] = '0;
+    $readmemh({folder, "chips.hex"}, chip_mem);
+    $readmemh({folder, "commands.hex"}, command_mem);
+    $readmemh({folder, "expect.hex"}, expect_mem);
+    watchdog_limit = 0;
+    for (int i = 0; i < COMMAND_DEPTH; i++)
+      if (command_mem[i][79:72] == OP_FINISH[7:0] && watchdog_limit == 0)
+        watchdog_limit = int'(command_mem[i][63:32]);
+    if (watchdog_limit == 0)
+      fail({"no command script in ", folder});
+    if (expect_mem[0][47:40] != FLAG_SEGMENT[7:0])
+      fail({"no expected symbols in ", folder});
+    if (test_index > 0) begin
+      chip_index = 0;
+      chip_mode = 0;
+      noise = 32'h2468_ACF1;
+      credit_mode = 0;
+      credit_period = 3;
+      credit_changes = credit_changes + 1;
+      credit_lfsr = 16'h5670;
+    end
+    segment = -1;
+    next_segment_base = 0;
+    exhausted = 1'b0;
+    open_segment();
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Command process
   // --------------------------------------------------------------------------
   // Commands drive the slice inputs on the falling edge, because Verilator
@@ -485,7 +535,7 @@
       z = command[31:0];
       case (int'(op))
         OP_WAIT_CYCLE:
-          while (cycle - 1 < int'(y))
+          while (cycle - case_start - 1 < int'(y))
             @(negedge clk);
         OP_WAIT_REL:
           repeat (int'(y))
@@ -541,8 +591,17 @@
         OP_CREDITS_USED:
           if (bench_credits != 0)
             fail($sformatf("%0d credits unused at the end of a stall", bench_credits));
+        OP_DECISIONS: begin
+          $display("DECISIONS %s segment %0d: %0d of %0d symbols outside their regions, at most %0d",
+                   test_name, segment, outside, judged, y);
+          if (judged < int'(z))
+            fail($sformatf("segment %0d judged %0d symbols, expected %0d", segment, judged, z));
+          if (outside > int'(y))
+            fail($sformatf("segment %0d has %0d of %0d symbols outside their regions, at most %0d",
+                           segment, outside, judged, y));
+        end
         OP_FINISH: begin
-          while (received < segment_total && cycle < int'(y))
+          while (received < segment_total && cycle - case_start < int'(y))
             @(negedge clk);
           repeat (DRAIN_CYCLES)
             @(negedge clk);
@@ -551,6 +610,13 @@
                            segment_total));
           if (!exhausted && expect_mem[next_segment_base][47:40] == FLAG_SEGMENT[7:0])
             fail("expected segments were not reached");
+          if (test_index + 1 < tests.size()) begin
+            test_index = test_index + 1;
+            load_case();
+            case_start = cycle - 1;
+            pc = 0;
+            continue;
+          end
           finished = 1'b1;
           if (errors > 0)
             fail($sformatf("%0d errors", errors));
