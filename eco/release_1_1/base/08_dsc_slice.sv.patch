--- a/rtl/slice/dsc_slice.sv
+++ b/rtl/slice/dsc_slice.sv
@@ -77,7 +77,7 @@
   logic [17:0] seed_sampled;
   logic [38:0] settings_sampled;
   logic        frame_error;
-  logic        drop_event;
+  logic [1:0]  drop_count;
   logic        interval_event;
 
   dsc_regs #(
@@ -92,7 +92,7 @@
     .strobe           (reg_strobe_q),
     .wdata            (reg_wdata_q),
     .frame_error      (frame_error),
-    .drop_event       (drop_event),
+    .drop_count       (drop_count),
     .interval_event   (interval_event),
     .sym_sent         (sym_valid),
     .reg_ack          (reg_ack),
@@ -226,7 +226,7 @@
     .issue_interval_first (issue_interval_first),
     .issue_loop_clear     (issue_loop_clear),
     .settings             (settings),
-    .drop_event           (drop_event),
+    .drop_count           (drop_count),
     .interval_event       (interval_event)
   );
 
