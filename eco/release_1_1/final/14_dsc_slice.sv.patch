--- a/rtl/slice/dsc_slice.sv
+++ b/rtl/slice/dsc_slice.sv
@@ -77,7 +77,7 @@
   logic [17:0] seed_sampled;
   logic [44:0] settings_sampled;
   logic        frame_error;
-  logic        drop_event;
+  logic [1:0]  drop_count;
   logic        interval_event;
   logic [7:0]  rate_word;
 
@@ -93,7 +93,7 @@
     .strobe           (reg_strobe_q),
     .wdata            (reg_wdata_q),
     .frame_error      (frame_error),
-    .drop_event       (drop_event),
+    .drop_count       (drop_count),
     .interval_event   (interval_event),
     .sym_sent         (sym_valid),
     .rate_word        (rate_word),
@@ -248,7 +248,7 @@
     .settings              (settings),
     .freq_first            (freq_first),
     .freq_rest             (freq_rest),
-    .drop_event            (drop_event),
+    .drop_count            (drop_count),
     .interval_event        (interval_event)
   );
 
