--- /dev/null
+++ b/rtl/slice/dsc_rate.sv
@@ -0,0 +1,296 @@
+// ============================================================================
+// dsc_rate.sv : rate estimator and counter-rotation of the taps
+// ============================================================================
+
+module dsc_rate #(
+  parameter int INTERP_TAPS = 4
+) (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        flush,
+  input  logic        estimate_done,
+  input  logic [95:0] store,
+  input  logic        read_start,
+  input  logic [1:0]  tap_base,
+  input  logic        pair_measured,
+  output logic [7:0]  word,
+  output logic [7:0]  rotated_word,
+  output logic        rotated_ready,
+  output logic [71:0] rotated
+);
+
+  localparam int AHEAD  = INTERP_TAPS / 2;
+  localparam int BEHIND = INTERP_TAPS - 1 - AHEAD;
+
+  localparam logic [1:0]        WORD_OFFSET  = 2'(BEHIND + 1);
+  localparam logic [1:0]        ROTATE_FIRST = 2'(INTERP_TAPS - 2);
+  localparam logic [1:0]        NEWEST_TAP   = 2'(INTERP_TAPS - 1);
+  localparam logic [15:0]       ROUND_LIMIT  = 16'd1034;
+  localparam logic signed [6:0] STEP_BIAS    = 7'sd21;
+  localparam logic signed [6:0] STEP_LIMIT   = 7'sd4;
+
+  // --------------------------------------------------------------------------
+  // Estimates waiting for an angle
+  // --------------------------------------------------------------------------
+
+  // Estimates enter the correlator's store in turn from entry 0 at each
+  // acquisition, so a count of them names the entry of the newest.
+  logic [1:0] estimate_entry;
+  logic [1:0] angle_entry;
+  logic       angle_pending;
+  logic       engine_load;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush) begin
+      estimate_entry <= 2'd0;
+      angle_pending  <= 1'b0;
+    end else if (estimate_done) begin
+      estimate_entry <= estimate_entry + 2'd1;
+      angle_pending  <= 1'b1;
+    end else if (engine_load) begin
+      angle_pending <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (estimate_done) begin
+      angle_entry <= estimate_entry;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Rotation of the next read's taps
+  // --------------------------------------------------------------------------
+
+  // The word of interval k is kept with estimate k + 1. A read start
+  // latches the taps, so it abandons a rotation in progress and asks for
+  // the taps of the interval after it.
+  logic [7:0] word_store [4];
+  logic [3:0] word_valid;
+  logic [1:0] word_entry;
+  logic       abandon;
+  logic       rotation_due;
+  logic       rotation_begin;
+  logic       rotation_pending;
+  logic [1:0] rotation_tap;
+
+  assign abandon        = flush || read_start;
+  assign word_entry     = tap_base + WORD_OFFSET;
+  assign rotation_begin = rotation_due && pair_measured && word_valid[word_entry] && !abandon;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || abandon) begin
+      rotation_due     <= 1'b1;
+      rotation_pending <= 1'b0;
+    end else if (rotation_begin) begin
+      rotation_due     <= 1'b0;
+      rotation_pending <= 1'b1;
+    end else if (engine_load && !angle_pending && rotation_tap == 2'd0) begin
+      rotation_pending <= 1'b0;
+    end
+  end
+
+  // Oldest tap last
+  always_ff @(posedge clk) begin
+    if (rotation_begin) begin
+      rotated_word <= word_store[word_entry];
+      rotation_tap <= ROTATE_FIRST;
+    end else if (engine_load && !angle_pending) begin
+      rotation_tap <= rotation_tap - 2'd1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // CORDIC engine, angles ahead of rotations
+  // --------------------------------------------------------------------------
+
+  logic        engine_busy;
+  logic        engine_done;
+  logic        engine_found;
+  logic        engine_cancel;
+  logic [1:0]  engine_entry;
+  logic [9:0]  engine_multiple;
+  logic [15:0] engine_angle;
+  logic [5:0]  engine_quotient;
+  logic [23:0] engine_estimate;
+  logic        op_rotate;
+  logic [1:0]  op_tap;
+  logic [1:0]  intervals_back;
+  logic [15:0] angle_previous;
+  logic [7:0]  word_newest;
+
+  assign engine_load   = !engine_busy && !flush && (angle_pending || (rotation_pending && !read_start));
+  assign engine_cancel = flush || (read_start && engine_busy && op_rotate);
+  assign engine_entry  = angle_pending ? angle_entry : tap_base + rotation_tap;
+
+  // Tap t turns by (T - 1 - t) 1,476 F, and an angle is taken against the
+  // prediction 1,476 F of the newest word. The engine multiplies by 1,476.
+  assign intervals_back  = NEWEST_TAP - op_tap;
+  assign engine_multiple = op_rotate ? 10'($signed(rotated_word) * $signed({1'b0, intervals_back}))
+                                     : 10'($signed(word_newest));
+
+  dsc_cordic u_cordic (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (scan_en),
+    .cancel          (engine_cancel),
+    .load            (engine_load),
+    .rotate          (!angle_pending),
+    .estimate        (store[24*engine_entry +: 24]),
+    .multiple        (engine_multiple),
+    .previous        (angle_previous),
+    .busy            (engine_busy),
+    .done            (engine_done),
+    .found           (engine_found),
+    .result_angle    (engine_angle),
+    .result_quotient (engine_quotient),
+    .result_estimate (engine_estimate)
+  );
+
+  always_ff @(posedge clk) begin
+    if (engine_load) begin
+      op_rotate <= !angle_pending;
+      op_tap    <= rotation_tap;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Rate word
+  // --------------------------------------------------------------------------
+
+  // The engine divides delta + 32,768 by 1,476. floor((delta + 738) / 1,476)
+  // is that quotient less 21, and 1 less again where the remainder is
+  // below 1,034. The first angle of an acquisition gives no word, and every
+  // word after the first moves by at most four units.
+  logic              angle_known;
+  logic              word_due;
+  logic              word_known;
+  logic              word_done;
+  logic              round_down;
+  logic signed [6:0] word_change;
+  logic signed [6:0] word_step;
+  logic signed [8:0] word_sum;
+  logic [7:0]        word_next;
+
+  assign word_done = engine_done && !op_rotate && word_due;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush) begin
+      angle_known <= 1'b0;
+      word_due    <= 1'b0;
+    end else if (engine_found) begin
+      angle_known <= 1'b1;
+      word_due    <= angle_known;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (engine_found) begin
+      angle_previous <= engine_angle;
+    end
+  end
+
+  assign round_down  = engine_angle < ROUND_LIMIT;
+  assign word_change = $signed({1'b0, engine_quotient}) - STEP_BIAS - $signed({6'd0, round_down});
+
+  always_comb begin
+    if (word_known && word_change > STEP_LIMIT) begin
+      word_step = STEP_LIMIT;
+    end else if (word_known && word_change < -STEP_LIMIT) begin
+      word_step = -STEP_LIMIT;
+    end else begin
+      word_step = word_change;
+    end
+  end
+
+  assign word_sum = $signed({word_newest[7], word_newest}) + $signed({{2{word_step[6]}}, word_step});
+  assign word_next  = (word_sum > 9'sd127) ? 8'h7f : (word_sum < -9'sd128) ? 8'h80 : word_sum[7:0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush) begin
+      word_newest <= 8'd0;
+      word_known  <= 1'b0;
+    end else if (word_done) begin
+      word_newest <= word_next;
+      word_known  <= 1'b1;
+    end
+  end
+
+  assign word = word_newest;
+
+  // --------------------------------------------------------------------------
+  // Word store beside the estimates
+  // --------------------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush) begin
+      word_valid <= 4'd0;
+    end else begin
+      for (int e = 0; e < 4; e++) begin
+        if (estimate_done && estimate_entry == 2'(e)) begin
+          word_valid[e] <= 1'b0;
+        end else if (word_done && angle_entry == 2'(e)) begin
+          word_valid[e] <= 1'b1;
+        end
+      end
+    end
+  end
+
+  for (genvar e = 0; e < 4; e++) begin : g_word
+    logic       word_clk;
+    logic [7:0] stored;
+
+    dsc_clock_gate u_word_gate (
+      .clk       (clk),
+      .enable    (word_done && angle_entry == 2'(e)),
+      .scan_en   (scan_en),
+      .gated_clk (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      stored <= word_next;
+    end
+
+    assign word_store[e] = stored;
+  end
+
+  // --------------------------------------------------------------------------
+  // Rotated taps
+  // --------------------------------------------------------------------------
+
+  logic tap_write;
+
+  assign tap_write = engine_done && op_rotate && !abandon;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || abandon) begin
+      rotated_ready <= 1'b0;
+    end else if (tap_write && op_tap == 2'd0) begin
+      rotated_ready <= 1'b1;
+    end
+  end
+
+  for (genvar t = 0; t < 3; t++) begin : g_rotated
+    if (t < INTERP_TAPS - 1) begin : g_used
+      logic        tap_clk;
+      logic [23:0] tap;
+
+      dsc_clock_gate u_tap_gate (
+        .clk       (clk),
+        .enable    (tap_write && op_tap == 2'(t)),
+        .scan_en   (scan_en),
+        .gated_clk (tap_clk)
+      );
+
+      always_ff @(posedge tap_clk) begin
+        tap <= engine_estimate;
+      end
+
+      assign rotated[24*t +: 24] = tap;
+    end else begin : g_unused
+      assign rotated[24*t +: 24] = 24'd0;
+    end
+  end
+
+endmodule
