--- /dev/null
+++ b/rtl/slice/dsc_cordic.sv
@@ -0,0 +1,286 @@
+// ============================================================================
+// dsc_cordic.sv : CORDIC engine of the rate estimator
+// ============================================================================
+
+module dsc_cordic (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        cancel,
+  input  logic        load,
+  input  logic        rotate,
+  input  logic [23:0] estimate,
+  input  logic [9:0]  multiple,
+  input  logic [15:0] previous,
+  output logic        busy,
+  output logic        done,
+  output logic        found,
+  output logic [15:0] result_angle,
+  output logic [5:0]  result_quotient,
+  output logic [23:0] result_estimate
+);
+
+  localparam logic [15:0] QUARTER_TURN = 16'd16384;
+  localparam logic [15:0] GAIN_ROUND   = 16'd2;
+  localparam logic [15:0] SIGN_FLIP    = 16'h8000;
+  localparam logic [15:0] INTERVAL     = 16'd1476;
+
+  // A rotation builds its angle in z over steps 0 to 3, so its phase is its
+  // step less 4. Both programs end at step 24.
+  //
+  //   both       phase 0 quarter turn, phases 1 to 12 micro-rotations
+  //   rotation   phases 13 to 16 gain of x into z, 17 to 20 gain of y into x
+  //   angle      phase 13 previous angle, 14 to 17 prediction, 18 sign flip,
+  //              19 to 24 division by 1,476
+  localparam logic [4:0] BUILD_STEPS    = 5'd4;
+  localparam logic [4:0] PHASE_ANGLE    = 5'd12;
+  localparam logic [4:0] PHASE_GAIN_X   = 5'd13;
+  localparam logic [4:0] PHASE_GAIN_Y   = 5'd17;
+  localparam logic [4:0] PHASE_PREVIOUS = 5'd13;
+  localparam logic [4:0] PHASE_PRODUCT  = 5'd14;
+  localparam logic [4:0] PHASE_FLIP     = 5'd18;
+  localparam logic [4:0] PHASE_DIVIDE   = 5'd19;
+  localparam logic [4:0] STEP_LAST      = 5'd24;
+
+  localparam logic [15:0] ANGLES [12] = '{
+    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
+    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
+  };
+
+  // g(v) = v/2 + v/8 - v/64 - v/512, each term floored
+  localparam logic [3:0] GAIN_SHIFTS [4] = '{4'd1, 4'd3, 4'd6, 4'd9};
+
+  // 1,476 = 2^10 + 2^9 - 2^6 + 2^2
+  localparam logic [3:0] DIGIT_SHIFTS [4] = '{4'd10, 4'd9, 4'd6, 4'd2};
+  localparam logic [3:0] DIGIT_ADD        = 4'b1011;
+
+  logic [4:0]  step;
+  logic        rotating;
+  logic [15:0] x;
+  logic [15:0] y;
+  logic [15:0] z;
+
+  // --------------------------------------------------------------------------
+  // Step control
+  // --------------------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || cancel) begin
+      busy  <= 1'b0;
+      done  <= 1'b0;
+      found <= 1'b0;
+    end else begin
+      done  <= busy && step == STEP_LAST;
+      found <= busy && !rotating && step == PHASE_ANGLE;
+      if (load) begin
+        busy <= 1'b1;
+      end else if (step == STEP_LAST) begin
+        busy <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (load) begin
+      step     <= 5'd0;
+      rotating <= rotate;
+    end else if (busy) begin
+      step <= step + 5'd1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Step decode
+  // --------------------------------------------------------------------------
+
+  logic [4:0] phase;
+  logic       build_step;
+  logic       turn_step;
+  logic       angle_step;
+  logic       gain_y_step;
+  logic       product_step;
+  logic       divide_step;
+  logic [1:0] digit;
+  logic [1:0] gain_term;
+  logic       gain_add;
+  logic [3:0] shift;
+  logic       turn;
+  logic       clockwise;
+
+  assign phase        = rotating ? step - BUILD_STEPS : step;
+  assign build_step   = rotating && step < BUILD_STEPS;
+  assign turn_step    = !build_step && phase == 5'd0;
+  assign angle_step   = !build_step && phase != 5'd0 && phase <= PHASE_ANGLE;
+  assign gain_y_step  = rotating && !build_step && phase >= PHASE_GAIN_Y;
+  assign product_step = !rotating && phase >= PHASE_PRODUCT && phase < PHASE_FLIP;
+  assign divide_step  = !rotating && phase >= PHASE_DIVIDE;
+  assign digit        = rotating ? step[1:0] : phase[1:0] - PHASE_PRODUCT[1:0];
+  assign gain_term    = phase[1:0] - PHASE_GAIN_X[1:0];
+  assign gain_add     = !gain_term[1];
+
+  always_comb begin
+    if (turn_step) begin
+      shift = 4'd0;
+    end else if (angle_step) begin
+      shift = 4'(phase - 5'd1);
+    end else begin
+      shift = GAIN_SHIFTS[gain_term];
+    end
+  end
+
+  // An angle turns back a vector in the left half plane, and a rotation
+  // beyond a quarter turn either way is turned first. Both then follow the
+  // direction rule of the micro-rotations.
+  assign turn      = rotating ? $signed(z) >= $signed(QUARTER_TURN) || $signed(z) < -$signed(QUARTER_TURN) : x[15];
+  assign clockwise = rotating ? z[15] : !y[15];
+
+  // --------------------------------------------------------------------------
+  // Adders
+  // --------------------------------------------------------------------------
+
+  // The quarter turn and the first gain term replace the register's own
+  // value, which keeps every step on the same three adders.
+  logic signed [15:0] shifted_x;
+  logic signed [15:0] shifted_y;
+  logic [15:0]        shifted_multiple;
+  logic [15:0]        own_x;
+  logic [15:0]        own_y;
+  logic [15:0]        own_z;
+  logic [15:0]        term_z;
+  logic               add_x;
+  logic               add_z;
+  logic [15:0]        next_x;
+  logic [15:0]        next_y;
+  logic [16:0]        next_z;
+  logic               borrow;
+
+  assign shifted_x        = $signed(x) >>> shift;
+  assign shifted_y        = $signed(y) >>> shift;
+  assign shifted_multiple = 16'($signed(multiple)) << DIGIT_SHIFTS[digit];
+
+  always_comb begin
+    own_x = x;
+    own_y = y;
+    own_z = z;
+    if (turn_step) begin
+      own_x = 16'd0;
+      own_y = 16'd0;
+    end
+    if (rotating && phase == PHASE_GAIN_Y) begin
+      own_x = GAIN_ROUND;
+    end
+    if (rotating && phase == PHASE_GAIN_X) begin
+      own_z = GAIN_ROUND;
+    end
+  end
+
+  // An angle is taken against the previous angle and the previous word's
+  // prediction. The sign flip adds 32,768, which makes the step a dividend
+  // of 0 to 65,535.
+  always_comb begin
+    if (build_step || product_step) begin
+      term_z = shifted_multiple;
+      add_z  = DIGIT_ADD[digit] ^ product_step;
+    end else if (turn_step) begin
+      term_z = QUARTER_TURN;
+      add_z  = clockwise;
+    end else if (angle_step) begin
+      term_z = ANGLES[shift];
+      add_z  = clockwise;
+    end else if (rotating) begin
+      term_z = shifted_x;
+      add_z  = gain_add;
+    end else if (phase == PHASE_PREVIOUS) begin
+      term_z = previous;
+      add_z  = 1'b0;
+    end else if (phase == PHASE_FLIP) begin
+      term_z = SIGN_FLIP;
+      add_z  = 1'b1;
+    end else begin
+      term_z = INTERVAL << (STEP_LAST - step);
+      add_z  = 1'b0;
+    end
+  end
+
+  assign add_x  = gain_y_step ? gain_add : clockwise;
+  assign next_x = add_x ? own_x + shifted_y : own_x - shifted_y;
+  assign next_y = clockwise ? own_y - shifted_x : own_y + shifted_x;
+  assign next_z = add_z ? {1'b0, own_z} + {1'b0, term_z} : {1'b0, own_z} - {1'b0, term_z};
+  assign borrow = next_z[16];
+
+  // --------------------------------------------------------------------------
+  // Registers
+  // --------------------------------------------------------------------------
+
+  logic x_enable;
+  logic y_enable;
+  logic z_enable;
+  logic x_clk;
+  logic y_clk;
+  logic z_clk;
+
+  assign x_enable = load || (busy && (turn_step ? turn : angle_step || gain_y_step));
+  assign y_enable = load || (busy && (turn_step ? turn : angle_step));
+  assign z_enable = load || (busy && (turn_step ? turn : divide_step ? !borrow : !gain_y_step));
+
+  dsc_clock_gate u_x_gate (
+    .clk       (clk),
+    .enable    (x_enable),
+    .scan_en   (scan_en),
+    .gated_clk (x_clk)
+  );
+
+  dsc_clock_gate u_y_gate (
+    .clk       (clk),
+    .enable    (y_enable),
+    .scan_en   (scan_en),
+    .gated_clk (y_clk)
+  );
+
+  dsc_clock_gate u_z_gate (
+    .clk       (clk),
+    .enable    (z_enable),
+    .scan_en   (scan_en),
+    .gated_clk (z_clk)
+  );
+
+  always_ff @(posedge x_clk) begin
+    x <= load ? 16'($signed({estimate[11:0], 2'b00})) : next_x;
+  end
+
+  always_ff @(posedge y_clk) begin
+    y <= load ? 16'($signed({estimate[23:12], 2'b00})) : next_y;
+  end
+
+  always_ff @(posedge z_clk) begin
+    z <= load ? 16'd0 : next_z[15:0];
+  end
+
+  // Restoring division, quotient bits first to last
+  always_ff @(posedge clk) begin
+    if (busy && divide_step) begin
+      result_quotient <= {result_quotient[4:0], !borrow};
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Results
+  // --------------------------------------------------------------------------
+
+  // After a rotation z holds g(x) + 2 and x holds g(y) + 2, and the rotated
+  // estimate is sat12 of each over 4. After an angle z holds the remainder.
+  function automatic logic [11:0] quarter_sat12(input logic [15:0] value);
+    logic signed [13:0] quarter;
+    quarter = 14'($signed(value) >>> 2);
+    if (quarter > 14'sd2047) begin
+      return 12'h7ff;
+    end else if (quarter < -14'sd2048) begin
+      return 12'h800;
+    end
+    return quarter[11:0];
+  endfunction
+
+  assign result_angle    = z;
+  assign result_estimate = {quarter_sat12(x), quarter_sat12(z)};
+
+endmodule
