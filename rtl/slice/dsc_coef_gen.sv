// ============================================================================
// dsc_coef_gen.sv : interpolator tap, coefficient and products
// ============================================================================

module dsc_coef_gen #(
  parameter int INTERP_TAPS = 4,
  parameter int TAP         = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic         advance,
  input  logic [23:0]  estimate,
  output logic [27:0]  product_i,
  output logic [27:0]  product_q
);

  import dsc_tables_pkg::*;

  localparam int A0_BITS = INTERP_BITS[0];
  localparam int A1_BITS = INTERP_BITS[1];
  localparam int A2_BITS = INTERP_BITS[2];

  localparam logic signed [47:0] A0_START = INTERP_DIFF[((INTERP_TAPS-2)*4+TAP)*4+0];
  localparam logic signed [47:0] A1_START = INTERP_DIFF[((INTERP_TAPS-2)*4+TAP)*4+1];
  localparam logic signed [47:0] A2_START = INTERP_DIFF[((INTERP_TAPS-2)*4+TAP)*4+2];
  localparam logic signed [47:0] A3_STEP  = INTERP_DIFF[((INTERP_TAPS-2)*4+TAP)*4+3];

  // --------------------------------------------------------------------------
  // Tap estimate, latched at the start of a read
  // --------------------------------------------------------------------------

  // The estimate is taken from the store in the start cycle, while the last
  // chip of the previous read may still be at the multiplier. It moves to the
  // multiplier one cycle later, with the first coefficient of the new read.
  logic               load_q;
  logic               advance_q;
  logic               staged_clk;
  logic               tap_clk;
  logic [23:0]        staged;
  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;

  always_ff @(posedge clk) begin
    load_q    <= load;
    advance_q <= advance;
  end

  dsc_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= estimate;
  end

  dsc_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (load_q),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_i <= staged[11:0];
    tap_q <= staged[23:12];
  end

  // --------------------------------------------------------------------------
  // Forward differences, carry pipelined at bit 24
  // --------------------------------------------------------------------------

  // The low halves step with each chip and the high halves one cycle later
  // with the registered carries, so no add is wider than 24 bits. The high
  // halves reload one cycle after the low halves, because the last chip of
  // an interval still reads its coefficient in that cycle.
  localparam int SPLIT   = 24;
  localparam int A0_HIGH = A0_BITS - SPLIT;
  localparam int A1_HIGH = A1_BITS - SPLIT;
  localparam int A2_HIGH = A2_BITS - SPLIT;

  localparam logic [A0_BITS-1:0] A0_INIT = A0_BITS'(A0_START);
  localparam logic [A1_BITS-1:0] A1_INIT = A1_BITS'(A1_START);
  localparam logic [A2_BITS-1:0] A2_INIT = A2_BITS'(A2_START);
  localparam logic [A2_BITS-1:0] A3_INIT = A2_BITS'(A3_STEP);

  logic               low_clk;
  logic               high_clk;
  logic [SPLIT-1:0]   a0_low;
  logic [SPLIT-1:0]   a1_low;
  logic [SPLIT-1:0]   a2_low;
  logic [A0_HIGH-1:0] a0_high;
  logic [A1_HIGH-1:0] a1_high;
  logic [A2_HIGH-1:0] a2_high;
  logic               a0_carry;
  logic               a1_carry;
  logic               a2_carry;

  dsc_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (load || advance),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  dsc_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (load_q || advance_q),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (load) begin
      a0_low   <= A0_INIT[SPLIT-1:0];
      a1_low   <= A1_INIT[SPLIT-1:0];
      a2_low   <= A2_INIT[SPLIT-1:0];
      a0_carry <= 1'b0;
      a1_carry <= 1'b0;
      a2_carry <= 1'b0;
    end else begin
      {a0_carry, a0_low} <= {1'b0, a0_low} + {1'b0, a1_low};
      {a1_carry, a1_low} <= {1'b0, a1_low} + {1'b0, a2_low};
      {a2_carry, a2_low} <= {1'b0, a2_low} + {1'b0, A3_INIT[SPLIT-1:0]};
    end
  end

  always_ff @(posedge high_clk) begin
    if (load_q) begin
      a0_high <= A0_INIT[A0_BITS-1:SPLIT];
      a1_high <= A1_INIT[A1_BITS-1:SPLIT];
      a2_high <= A2_INIT[A2_BITS-1:SPLIT];
    end else begin
      a0_high <= a0_high + A0_HIGH'($signed(a1_high)) + A0_HIGH'(a0_carry);
      a1_high <= a1_high + A1_HIGH'($signed(a2_high)) + A1_HIGH'(a1_carry);
      a2_high <= a2_high + A2_HIGH'($signed(A3_INIT[A2_BITS-1:SPLIT])) + A2_HIGH'(a2_carry);
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient times estimate, split at bit 8 of the coefficient
  // --------------------------------------------------------------------------

  logic signed [7:0]  weight_high;
  logic        [7:0]  weight_low;
  logic signed [19:0] high_i;
  logic signed [19:0] high_q;
  logic signed [20:0] low_i;
  logic signed [20:0] low_q;

  // floor(a0 / 2^30) fits in 16 signed bits.
  assign weight_high = a0_high[21:14];
  assign weight_low  = a0_high[13:6];

  always_ff @(posedge clk) begin
    high_i <= weight_high * tap_i;
    high_q <= weight_high * tap_q;
    low_i  <= $signed({1'b0, weight_low}) * tap_i;
    low_q  <= $signed({1'b0, weight_low}) * tap_q;
  end

  always_ff @(posedge clk) begin
    product_i <= 28'({high_i, 8'd0}) + 28'(low_i);
    product_q <= 28'({high_q, 8'd0}) + 28'(low_q);
  end

endmodule
