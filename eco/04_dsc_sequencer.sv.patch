--- a/rtl/slice/dsc_sequencer.sv
+++ b/rtl/slice/dsc_sequencer.sv
@@ -13,12 +13,16 @@
   input  logic        estimate_done,
   input  logic [15:0] accepted,
   input  logic        settings_write,
-  input  logic [38:0] settings_in,
+  input  logic [44:0] settings_in,
   input  logic        sym_ready,
   input  logic        sym_sent,
+  input  logic [7:0]  rotated_word,
+  input  logic        rotated_ready,
   output logic        coef_load,
   output logic        coef_advance,
   output logic [1:0]  tap_base,
+  output logic        pair_measured,
+  output logic        rotate_taps,
   output logic        issue_valid,
   output logic        issue_lost,
   output logic        issue_read,
@@ -28,8 +32,12 @@
   output logic        issue_sym_last,
   output logic        issue_code_neg,
   output logic        issue_interval_first,
+  output logic        issue_interval_second,
   output logic        issue_loop_clear,
-  output logic [38:5] settings,
+  output logic        issue_phase_drop,
+  output logic [28:5] settings,
+  output logic [15:0] freq_first,
+  output logic [15:0] freq_rest,
   output logic        drop_event,
   output logic        interval_event
 );
@@ -46,6 +54,12 @@
   localparam logic [10:0]       CHIP_LAST  = 11'd1439;
   localparam logic signed [15:0] RING_SAFE = 16'sd4032;
 
+  // Rate tracking
+  localparam logic signed [15:0] LEAD_PAIR = 16'sd2;
+  localparam int                 RATE_BIT  = 23;
+  localparam int                 RATE_LOW  = 24;
+  localparam logic signed [15:0] RAMP_NEW  = 16'(19 - 1476 * AHEAD);
+
   logic flush;
 
   assign flush = !enable || acquire;
@@ -60,12 +74,13 @@
   // still finds the settings of its interval. The entries from the run of the
   // last read started to the newest are in use; with all eight in use, an
   // interval with new settings joins the newest run (specification 3.7).
-  logic [38:0] settings_store [8];
+  logic [44:0] settings_store [8];
   logic [15:0] run_first [8];
   logic [2:0]  newest;
   logic        store_empty;
   logic        store_full;
   logic [15:0] write_interval;
+  logic        settings_differ;
   logic        new_run;
   logic [2:0]  write_entry;
   logic [15:0] write_first;
@@ -77,15 +92,23 @@
   logic [2:0]  start_index;
 
   assign store_full  = !store_empty && newest + 3'd1 == read_index;
+
+  // KR_SHIFT counts only for an interval with RATE_TRACK at 1, so that with
+  // the bit at 0 the runs are those of the base revision.
+  assign settings_differ = {settings_in[44:RATE_LOW + 5], settings_in[RATE_BIT:0]}
+                           != {settings_store[newest][44:RATE_LOW + 5], settings_store[newest][RATE_BIT:0]}
+                           || (settings_in[RATE_BIT]
+                               && settings_in[RATE_LOW +: 5] != settings_store[newest][RATE_LOW +: 5]);
+
   // A first pilot chip in a flush cycle opens the first run of the acquisition.
   assign new_run     = settings_write
-                       && (flush || store_empty || (settings_in != settings_store[newest] && !store_full));
+                       && (flush || store_empty || (settings_differ && !store_full));
   assign write_entry = flush ? 3'd0 : newest + 3'd1;
   assign write_first = flush ? 16'd0 : write_interval;
 
   for (genvar e = 0; e < 8; e++) begin : g_settings
     logic        entry_clk;
-    logic [38:0] entry;
+    logic [44:0] entry;
     logic [15:0] first;
 
     dsc_clock_gate u_entry_gate (
@@ -150,7 +173,7 @@
   logic [4:0]         credits;
   logic [4:0]         outstanding;
 
-  logic [38:0] current;
+  logic [44:0] current;
   logic [1:0]  sf_select;
   logic [2:0]  code;
   logic [3:0]  sf_mask;
@@ -164,6 +187,7 @@
   logic        read_done;
   logic        start;
   logic        taps_gone;
+  logic        rate_wait;
 
   assign sf_select = current[1:0];
   assign code      = current[4:2];
@@ -182,7 +206,7 @@
   // A symbol starts only with a credit reserved for it, so it is never held at the output.
   assign issue     = reading && (!sym_start || credits > outstanding);
   assign read_done = issue && chip_end == CHIP_LAST;
-  assign start     = enable && lead >= LEAD_START && (!reading || read_done);
+  assign start     = enable && lead >= LEAD_START && (!reading || read_done) && !rate_wait;
   assign taps_gone = lead >= LEAD_GONE;
   assign lead_up   = estimate_done && lead != LEAD_MAX;
 
@@ -278,7 +302,53 @@
     current <= settings_store[start_index];
   end
 
-  assign settings = current[38:5];
+  assign settings = current[28:5];
+
+  // --------------------------------------------------------------------------
+  // Rate tracking of the next read
+  // --------------------------------------------------------------------------
+
+  // A read with RATE_TRACK at 1 waits for its rotated taps. Both flags are
+  // one cycle old, which is safe for the same reason as the settings choice.
+  logic rate_next;
+
+  assign rate_next     = settings_store[start_index][RATE_BIT];
+  assign pair_measured = lead >= LEAD_PAIR;
+
+  always_ff @(posedge clk) begin
+    rate_wait   <= rate_next && !rotated_ready;
+    rotate_taps <= rate_next && rotated_word != 8'd0;
+  end
+
+  // The word of a read is 0 with RATE_TRACK at 0. A read with RATE_TRACK at
+  // 1, and the read after one, drops the loop's phase at its first chip.
+  logic [7:0] ramp_word;
+  logic       rate_previous;
+  logic       read_anchor;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush) begin
+      ramp_word     <= 8'd0;
+      rate_previous <= 1'b0;
+      read_anchor   <= 1'b0;
+    end else if (start) begin
+      ramp_word     <= rotate_taps ? rotated_word : 8'd0;
+      rate_previous <= rate_next;
+      read_anchor   <= rate_next || rate_previous;
+    end
+  end
+
+  // The first chip's step s(0) = w (19 - 1,476 A) starts the ramp from a
+  // dropped phase. Both steps are ready a cycle after the start, ahead of
+  // the first chip at the NCO.
+  logic [15:0] ramp_start;
+
+  assign ramp_start = 16'($signed(ramp_word) * RAMP_NEW);
+
+  always_ff @(posedge clk) begin
+    freq_first <= current[44:29] + ramp_start;
+    freq_rest  <= current[44:29] + 16'($signed(ramp_word));
+  end
 
   // --------------------------------------------------------------------------
   // Credits
@@ -323,14 +393,16 @@
   end
 
   always_ff @(posedge clk) begin
-    issue_lost           <= chip_lost;
-    issue_word           <= word_chip[11:2];
-    issue_sub            <= chip[1:0];
-    issue_sym_first      <= sym_start;
-    issue_sym_last       <= chip_lost || sym_position == sf_mask;
-    issue_code_neg       <= ^(code & sym_position[2:0]);
-    issue_interval_first <= chip == 11'd0;
-    issue_loop_clear     <= chip == 11'd0 && clear_first;
+    issue_lost            <= chip_lost;
+    issue_word            <= word_chip[11:2];
+    issue_sub             <= chip[1:0];
+    issue_sym_first       <= sym_start;
+    issue_sym_last        <= chip_lost || sym_position == sf_mask;
+    issue_code_neg        <= ^(code & sym_position[2:0]);
+    issue_interval_first  <= chip == 11'd0;
+    issue_interval_second <= chip == 11'd1;
+    issue_loop_clear      <= chip == 11'd0 && clear_first;
+    issue_phase_drop      <= chip == 11'd0 && (clear_first || read_anchor);
   end
 
 endmodule
