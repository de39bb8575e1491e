// ============================================================================
// dsc_interp.sv : channel interpolator across the latched taps
// ============================================================================

module dsc_interp #(
  parameter int INTERP_TAPS = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        advance,
  input  logic [1:0]  tap_base,
  input  logic [95:0] store,
  output logic [11:0] gain_i,
  output logic [11:0] gain_q
);

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------

  logic [27:0] product_i [4];
  logic [27:0] product_q [4];

  for (genvar t = 0; t < 4; t++) begin : g_tap
    if (t < INTERP_TAPS) begin : g_used
      logic [1:0]  entry;
      logic [23:0] estimate;

      assign entry    = tap_base + 2'(t);
      assign estimate = store[24*entry +: 24];

      dsc_coef_gen #(
        .INTERP_TAPS (INTERP_TAPS),
        .TAP         (t)
      ) u_coef (
        .clk       (clk),
        .scan_en   (scan_en),
        .load      (load),
        .advance   (advance),
        .estimate  (estimate),
        .product_i (product_i[t]),
        .product_q (product_q[t])
      );
    end else begin : g_unused
      assign product_i[t] = 28'd0;
      assign product_q[t] = 28'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Sum over taps
  // --------------------------------------------------------------------------

  logic signed [28:0] pair_low_i;
  logic signed [28:0] pair_high_i;
  logic signed [28:0] pair_low_q;
  logic signed [28:0] pair_high_q;
  // Bits below 2^14 are dropped by the floor division.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] total_i;
  logic signed [29:0] total_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    pair_low_i  <= $signed(product_i[0]) + $signed(product_i[1]);
    pair_high_i <= $signed(product_i[2]) + $signed(product_i[3]);
    pair_low_q  <= $signed(product_q[0]) + $signed(product_q[1]);
    pair_high_q <= $signed(product_q[2]) + $signed(product_q[3]);
  end

  always_ff @(posedge clk) begin
    total_i <= 30'(pair_low_i) + 30'(pair_high_i);
    total_q <= 30'(pair_low_q) + 30'(pair_high_q);
  end

  // --------------------------------------------------------------------------
  // Gain, sat12(floor(total / 2^14)), delayed to the weighting stage
  // --------------------------------------------------------------------------

  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic [11:0]        gain_i_q6;
  logic [11:0]        gain_q_q6;

  assign scaled_i = total_i[29:14];
  assign scaled_q = total_q[29:14];

  always_ff @(posedge clk) begin
    gain_i_q6 <= (scaled_i > 16'sd2047) ? 12'h7ff : (scaled_i < -16'sd2048) ? 12'h800 : scaled_i[11:0];
    gain_q_q6 <= (scaled_q > 16'sd2047) ? 12'h7ff : (scaled_q < -16'sd2048) ? 12'h800 : scaled_q[11:0];
    gain_i    <= gain_i_q6;
    gain_q    <= gain_q_q6;
  end

endmodule
