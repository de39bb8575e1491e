--- a/rtl/slice/dsc_slice.sv
+++ b/rtl/slice/dsc_slice.sv
@@ -75,10 +75,11 @@
   logic        enable;
   logic        enable_sampled;
   logic [17:0] seed_sampled;
-  logic [38:0] settings_sampled;
+  logic [44:0] settings_sampled;
   logic        frame_error;
   logic        drop_event;
   logic        interval_event;
+  logic [7:0]  rate_word;
 
   dsc_regs #(
     .INTERP_TAPS (INTERP_TAPS)
@@ -95,6 +96,7 @@
     .drop_event       (drop_event),
     .interval_event   (interval_event),
     .sym_sent         (sym_valid),
+    .rate_word        (rate_word),
     .reg_ack          (reg_ack),
     .reg_rdata        (reg_rdata),
     .enable           (enable),
@@ -108,6 +110,7 @@
   // --------------------------------------------------------------------------
 
   logic        acquire;
+  logic        flush;
   logic [15:0] accepted;
   logic        settings_write;
   logic        pilot_valid;
@@ -146,6 +149,8 @@
     .write_data     (write_data)
   );
 
+  assign flush = !enable || acquire;
+
   dsc_correlator u_correlator (
     .clk           (clk),
     .rst_n         (reset_n_q),
@@ -169,7 +174,9 @@
   logic        issue_sym_last;
   logic        issue_code_neg;
   logic        issue_interval_first;
+  logic        issue_interval_second;
   logic        issue_loop_clear;
+  logic        issue_phase_drop;
   logic [7:0]  ring_i;
   logic [7:0]  ring_q;
 
@@ -188,46 +195,79 @@
   );
 
   // --------------------------------------------------------------------------
-  // Sequencer and interpolator
+  // Sequencer, rate estimator and interpolator
   // --------------------------------------------------------------------------
 
   logic        coef_load;
   logic        coef_advance;
   logic [1:0]  tap_base;
-  logic [38:5] settings;
+  logic        pair_measured;
+  logic        rotate_taps;
+  logic [7:0]  rotated_word;
+  logic        rotated_ready;
+  logic [71:0] rotated_taps;
+  logic [28:5] settings;
+  logic [15:0] freq_first;
+  logic [15:0] freq_rest;
   logic [11:0] gain_i;
   logic [11:0] gain_q;
 
   dsc_sequencer #(
     .INTERP_TAPS (INTERP_TAPS)
   ) u_sequencer (
-    .clk                  (clk),
-    .rst_n                (reset_n_q),
-    .scan_en              (scan_en),
-    .enable               (enable),
-    .acquire              (acquire),
-    .estimate_done        (estimate_done),
-    .accepted             (accepted),
-    .settings_write       (settings_write),
-    .settings_in          (settings_sampled),
-    .sym_ready            (sym_ready_q),
-    .sym_sent             (sym_valid),
-    .coef_load            (coef_load),
-    .coef_advance         (coef_advance),
-    .tap_base             (tap_base),
-    .issue_valid          (issue_valid),
-    .issue_lost           (issue_lost),
-    .issue_read           (issue_read),
-    .issue_word           (issue_word),
-    .issue_sub            (issue_sub),
-    .issue_sym_first      (issue_sym_first),
-    .issue_sym_last       (issue_sym_last),
-    .issue_code_neg       (issue_code_neg),
-    .issue_interval_first (issue_interval_first),
-    .issue_loop_clear     (issue_loop_clear),
-    .settings             (settings),
-    .drop_event           (drop_event),
-    .interval_event       (interval_event)
+    .clk                   (clk),
+    .rst_n                 (reset_n_q),
+    .scan_en               (scan_en),
+    .enable                (enable),
+    .acquire               (acquire),
+    .estimate_done         (estimate_done),
+    .accepted              (accepted),
+    .settings_write        (settings_write),
+    .settings_in           (settings_sampled),
+    .sym_ready             (sym_ready_q),
+    .sym_sent              (sym_valid),
+    .rotated_word          (rotated_word),
+    .rotated_ready         (rotated_ready),
+    .coef_load             (coef_load),
+    .coef_advance          (coef_advance),
+    .tap_base              (tap_base),
+    .pair_measured         (pair_measured),
+    .rotate_taps           (rotate_taps),
+    .issue_valid           (issue_valid),
+    .issue_lost            (issue_lost),
+    .issue_read            (issue_read),
+    .issue_word            (issue_word),
+    .issue_sub             (issue_sub),
+    .issue_sym_first       (issue_sym_first),
+    .issue_sym_last        (issue_sym_last),
+    .issue_code_neg        (issue_code_neg),
+    .issue_interval_first  (issue_interval_first),
+    .issue_interval_second (issue_interval_second),
+    .issue_loop_clear      (issue_loop_clear),
+    .issue_phase_drop      (issue_phase_drop),
+    .settings              (settings),
+    .freq_first            (freq_first),
+    .freq_rest             (freq_rest),
+    .drop_event            (drop_event),
+    .interval_event        (interval_event)
+  );
+
+  dsc_rate #(
+    .INTERP_TAPS (INTERP_TAPS)
+  ) u_rate (
+    .clk           (clk),
+    .rst_n         (reset_n_q),
+    .scan_en       (scan_en),
+    .flush         (flush),
+    .estimate_done (estimate_done),
+    .store         (estimate_store),
+    .read_start    (coef_load),
+    .tap_base      (tap_base),
+    .pair_measured (pair_measured),
+    .word          (rate_word),
+    .rotated_word  (rotated_word),
+    .rotated_ready (rotated_ready),
+    .rotated       (rotated_taps)
   );
 
   dsc_interp #(
@@ -239,6 +279,8 @@
     .advance  (coef_advance),
     .tap_base (tap_base),
     .store    (estimate_store),
+    .rotate   (rotate_taps),
+    .rotated  (rotated_taps),
     .gain_i   (gain_i),
     .gain_q   (gain_q)
   );
@@ -247,7 +289,6 @@
   // Phase loop and combiner
   // --------------------------------------------------------------------------
 
-  logic        flush;
   logic        rot_valid;
   logic        rot_lost;
   logic        rot_sym_first;
@@ -271,41 +312,46 @@
   logic [12:0] symbol_error;
   logic [3:0]  kp_shift;
   logic [3:0]  ki_shift;
-
-  assign flush = !enable || acquire;
+  logic        rate_track;
+  logic [4:0]  kr_shift;
 
   dsc_phase_loop u_loop (
-    .clk                  (clk),
-    .rst_n                (reset_n_q),
-    .flush                (flush),
-    .issue_valid          (issue_valid),
-    .issue_lost           (issue_lost),
-    .issue_sym_first      (issue_sym_first),
-    .issue_sym_last       (issue_sym_last),
-    .issue_code_neg       (issue_code_neg),
-    .issue_interval_first (issue_interval_first),
-    .issue_loop_clear     (issue_loop_clear),
-    .freq                 (settings[38:23]),
-    .symbol_valid         (symbol_valid),
-    .symbol_update        (symbol_update),
-    .symbol_clear         (symbol_clear),
-    .symbol_tag           (symbol_tag),
-    .symbol_error         (symbol_error),
-    .kp_shift             (kp_shift),
-    .ki_shift             (ki_shift),
-    .rot_valid            (rot_valid),
-    .rot_lost             (rot_lost),
-    .rot_sym_first        (rot_sym_first),
-    .rot_sym_last         (rot_sym_last),
-    .rot_code_neg         (rot_code_neg),
-    .rot_interval_first   (rot_interval_first),
-    .rot_loop_clear       (rot_loop_clear),
-    .rot_tag              (rot_tag),
-    .rot_applied          (rot_applied),
-    .sin_for_i            (sin_for_i),
-    .sin_for_q            (sin_for_q),
-    .cos_for_i            (cos_for_i),
-    .cos_for_q            (cos_for_q)
+    .clk                   (clk),
+    .rst_n                 (reset_n_q),
+    .flush                 (flush),
+    .issue_valid           (issue_valid),
+    .issue_lost            (issue_lost),
+    .issue_sym_first       (issue_sym_first),
+    .issue_sym_last        (issue_sym_last),
+    .issue_code_neg        (issue_code_neg),
+    .issue_interval_first  (issue_interval_first),
+    .issue_interval_second (issue_interval_second),
+    .issue_loop_clear      (issue_loop_clear),
+    .issue_phase_drop      (issue_phase_drop),
+    .freq_first            (freq_first),
+    .freq_rest             (freq_rest),
+    .symbol_valid          (symbol_valid),
+    .symbol_update         (symbol_update),
+    .symbol_clear          (symbol_clear),
+    .symbol_tag            (symbol_tag),
+    .symbol_error          (symbol_error),
+    .kp_shift              (kp_shift),
+    .ki_shift              (ki_shift),
+    .rate_track            (rate_track),
+    .kr_shift              (kr_shift),
+    .rot_valid             (rot_valid),
+    .rot_lost              (rot_lost),
+    .rot_sym_first         (rot_sym_first),
+    .rot_sym_last          (rot_sym_last),
+    .rot_code_neg          (rot_code_neg),
+    .rot_interval_first    (rot_interval_first),
+    .rot_loop_clear        (rot_loop_clear),
+    .rot_tag               (rot_tag),
+    .rot_applied           (rot_applied),
+    .sin_for_i             (sin_for_i),
+    .sin_for_q             (sin_for_q),
+    .cos_for_i             (cos_for_i),
+    .cos_for_q             (cos_for_q)
   );
 
   dsc_combiner u_combiner (
@@ -328,7 +374,7 @@
     .cos_for_q          (cos_for_q),
     .gain_i             (gain_i),
     .gain_q             (gain_q),
-    .settings           (settings[22:5]),
+    .settings           (settings),
     .symbol_valid       (symbol_valid),
     .symbol_update      (symbol_update),
     .symbol_clear       (symbol_clear),
@@ -336,6 +382,8 @@
     .symbol_error       (symbol_error),
     .kp_shift           (kp_shift),
     .ki_shift           (ki_shift),
+    .rate_track         (rate_track),
+    .kr_shift           (kr_shift),
     .sym_i              (sym_i),
     .sym_q              (sym_q),
     .sym_weight         (sym_weight),
