--- a/rtl/slice/dsc_sequencer.sv
+++ b/rtl/slice/dsc_sequencer.sv
@@ -38,7 +38,7 @@
   output logic [28:5] settings,
   output logic [15:0] freq_first,
   output logic [15:0] freq_rest,
-  output logic        drop_event,
+  output logic [1:0]  drop_count,
   output logic        interval_event
 );
 
@@ -382,12 +382,14 @@
     if (!rst_n || flush) begin
       issue_valid    <= 1'b0;
       issue_read     <= 1'b0;
-      drop_event     <= 1'b0;
+      drop_count     <= 2'd0;
       interval_event <= 1'b0;
     end else begin
       issue_valid    <= issue;
       issue_read     <= issue && word_start && !word_lost;
-      drop_event     <= (start && taps_gone) || (issue && chip_lost && !interval_lost);
+      // The issue of a read's first lost chip can end the read, and the next
+      // read can start in the same cycle with its taps gone: two drops.
+      drop_count     <= 2'(start && taps_gone) + 2'(issue && chip_lost && !interval_lost);
       interval_event <= start;
     end
   end
