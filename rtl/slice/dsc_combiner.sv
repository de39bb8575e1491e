// ============================================================================
// dsc_combiner.sv : derotation, weighting, despreading and symbol output
// ============================================================================

module dsc_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        rot_valid,
  input  logic        rot_lost,
  input  logic        rot_sym_first,
  input  logic        rot_sym_last,
  input  logic        rot_code_neg,
  input  logic        rot_interval_first,
  input  logic        rot_loop_clear,
  input  logic [5:0]  rot_tag,
  input  logic [7:0]  chip_i,
  input  logic [7:0]  chip_q,
  input  logic [9:0]  sin_for_i,
  input  logic [9:0]  sin_for_q,
  input  logic [9:0]  cos_for_i,
  input  logic [9:0]  cos_for_q,
  input  logic [11:0] gain_i,
  input  logic [11:0] gain_q,
  input  logic [17:0] settings,
  output logic        symbol_valid,
  output logic        symbol_update,
  output logic        symbol_clear,
  output logic [5:0]  symbol_tag,
  output logic [12:0] symbol_error,
  output logic [3:0]  kp_shift,
  output logic [3:0]  ki_shift,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic [9:0]  sym_weight,
  output logic        sym_valid
);

  // --------------------------------------------------------------------------
  // Derotation products
  // --------------------------------------------------------------------------

  logic               d1_valid;
  logic               d1_lost;
  logic               d1_sym_first;
  logic               d1_sym_last;
  logic               d1_code_neg;
  logic               d1_interval_first;
  logic               d1_loop_clear;
  logic [5:0]         d1_tag;
  logic signed [17:0] i_cos;
  logic signed [17:0] q_sin;
  logic signed [17:0] q_cos;
  logic signed [17:0] i_sin;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= rot_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_lost           <= rot_lost;
    d1_sym_first      <= rot_sym_first;
    d1_sym_last       <= rot_sym_last;
    d1_code_neg       <= rot_code_neg;
    d1_interval_first <= rot_interval_first;
    d1_loop_clear     <= rot_loop_clear;
    d1_tag            <= rot_tag;
    i_cos             <= $signed(chip_i) * $signed(cos_for_i);
    q_sin             <= $signed(chip_q) * $signed(sin_for_q);
    q_cos             <= $signed(chip_q) * $signed(cos_for_q);
    i_sin             <= $signed(chip_i) * $signed(sin_for_i);
  end

  // --------------------------------------------------------------------------
  // Derotated chip, floor(sum / 2^9)
  // --------------------------------------------------------------------------

  logic               d2_valid;
  logic               d2_lost;
  logic               d2_sym_first;
  logic               d2_sym_last;
  logic               d2_code_neg;
  logic               d2_interval_first;
  logic               d2_loop_clear;
  logic [5:0]         d2_tag;
  // The sums fit in 18 bits, and the floor division drops the low nine.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] rotated_i_sum;
  logic signed [17:0] rotated_q_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [8:0]  rotated_i;
  logic signed [8:0]  rotated_q;

  assign rotated_i_sum = i_cos + q_sin;
  assign rotated_q_sum = q_cos - i_sin;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_lost           <= d1_lost;
    d2_sym_first      <= d1_sym_first;
    d2_sym_last       <= d1_sym_last;
    d2_code_neg       <= d1_code_neg;
    d2_interval_first <= d1_interval_first;
    d2_loop_clear     <= d1_loop_clear;
    d2_tag            <= d1_tag;
    rotated_i         <= rotated_i_sum[17:9];
    rotated_q         <= rotated_q_sum[17:9];
  end

  // --------------------------------------------------------------------------
  // Conjugate weighting products
  // --------------------------------------------------------------------------

  logic               d3_valid;
  logic               d3_lost;
  logic               d3_sym_first;
  logic               d3_sym_last;
  logic               d3_code_neg;
  logic               d3_interval_first;
  logic               d3_loop_clear;
  logic [5:0]         d3_tag;
  logic signed [20:0] ii_product;
  logic signed [20:0] qq_product;
  logic signed [20:0] qi_product;
  logic signed [20:0] iq_product;
  logic        [22:0] gain_i_square;
  logic        [22:0] gain_q_square;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    d3_lost           <= d2_lost;
    d3_sym_first      <= d2_sym_first;
    d3_sym_last       <= d2_sym_last;
    d3_code_neg       <= d2_code_neg;
    d3_interval_first <= d2_interval_first;
    d3_loop_clear     <= d2_loop_clear;
    d3_tag            <= d2_tag;
    ii_product        <= rotated_i * $signed(gain_i);
    qq_product        <= rotated_q * $signed(gain_q);
    qi_product        <= rotated_q * $signed(gain_i);
    iq_product        <= rotated_i * $signed(gain_q);
    gain_i_square     <= 23'($signed(gain_i) * $signed(gain_i));
    gain_q_square     <= 23'($signed(gain_q) * $signed(gain_q));
  end

  // --------------------------------------------------------------------------
  // Weighted chip and power
  // --------------------------------------------------------------------------

  logic               d4_valid;
  logic               d4_lost;
  logic               d4_sym_first;
  logic               d4_sym_last;
  logic               d4_code_neg;
  logic               d4_interval_first;
  logic               d4_loop_clear;
  logic [5:0]         d4_tag;
  logic signed [21:0] weighted_i;
  logic signed [21:0] weighted_q;
  logic        [23:0] power;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      d4_valid <= 1'b0;
    end else begin
      d4_valid <= d3_valid;
    end
  end

  always_ff @(posedge clk) begin
    d4_lost           <= d3_lost;
    d4_sym_first      <= d3_sym_first;
    d4_sym_last       <= d3_sym_last;
    d4_code_neg       <= d3_code_neg;
    d4_interval_first <= d3_interval_first;
    d4_loop_clear     <= d3_loop_clear;
    d4_tag            <= d3_tag;
    weighted_i        <= 22'(ii_product) + 22'(qq_product);
    weighted_q        <= 22'(qi_product) - 22'(iq_product);
    power             <= 24'(gain_i_square) + 24'(gain_q_square);
  end

  // --------------------------------------------------------------------------
  // Despreading over the symbol
  // --------------------------------------------------------------------------

  logic signed [25:0] code_i;
  logic signed [25:0] code_q;
  logic signed [25:0] acc_i;
  logic signed [25:0] acc_q;
  logic        [27:0] acc_power;
  logic               acc_first_interval;
  logic               acc_clear;
  logic               d5_lost;
  logic               d5_clear;
  logic [5:0]         d5_tag;
  logic               d5_valid;

  assign code_i = d4_code_neg ? -26'(weighted_i) : 26'(weighted_i);
  assign code_q = d4_code_neg ? -26'(weighted_q) : 26'(weighted_q);

  always_ff @(posedge clk) begin
    if (d4_valid) begin
      if (d4_sym_first) begin
        acc_i              <= code_i;
        acc_q              <= code_q;
        acc_power          <= 28'(power);
        acc_first_interval <= d4_interval_first;
        acc_clear          <= d4_loop_clear;
      end else begin
        acc_i              <= acc_i + code_i;
        acc_q              <= acc_q + code_q;
        acc_power          <= acc_power + 28'(power);
        acc_first_interval <= acc_first_interval || d4_interval_first;
        acc_clear          <= acc_clear || d4_loop_clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      d5_valid <= 1'b0;
    end else begin
      d5_valid <= d4_valid && d4_sym_last;
    end
  end

  // A lost chip is never followed by a good one in its interval, so the
  // symbol takes the loss flag of its last chip.
  always_ff @(posedge clk) begin
    d5_lost  <= d4_lost;
    d5_clear <= d4_loop_clear || (!d4_sym_first && acc_clear);
    d5_tag   <= d4_tag;
  end

  // Output and loop settings change with the first symbol of an interval.
  logic [3:0] out_shift;
  logic [4:0] weight_shift;
  logic       loop_open;

  always_ff @(posedge clk) begin
    if (d4_valid && d4_sym_last && (d4_interval_first || (!d4_sym_first && acc_first_interval))) begin
      out_shift    <= settings[3:0];
      weight_shift <= settings[8:4];
      kp_shift     <= settings[12:9];
      ki_shift     <= settings[16:13];
      loop_open    <= settings[17];
    end
  end

  // --------------------------------------------------------------------------
  // Soft symbol, weight and phase error
  // --------------------------------------------------------------------------

  logic signed [25:0] shifted_i;
  logic signed [25:0] shifted_q;
  logic        [11:0] soft_i;
  logic        [11:0] soft_q;
  logic        [27:0] shifted_power;
  logic        [9:0]  weight;
  logic signed [12:0] error;

  assign shifted_i     = acc_i >>> out_shift;
  assign shifted_q     = acc_q >>> out_shift;
  assign soft_i        = (shifted_i > 26'sd2047) ? 12'h7ff : (shifted_i < -26'sd2048) ? 12'h800 : shifted_i[11:0];
  assign soft_q        = (shifted_q > 26'sd2047) ? 12'h7ff : (shifted_q < -26'sd2048) ? 12'h800 : shifted_q[11:0];
  assign shifted_power = acc_power >> weight_shift;
  assign weight        = (shifted_power > 28'd1023) ? 10'd1023 : shifted_power[9:0];

  // e = sgn(i) q - sgn(q) i, with the signs taken from the sums.
  assign error = (acc_i[25] ? -13'($signed(soft_q)) : 13'($signed(soft_q)))
               - (acc_q[25] ? -13'($signed(soft_i)) : 13'($signed(soft_i)));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sym_valid     <= 1'b0;
      sym_i         <= 12'd0;
      sym_q         <= 12'd0;
      sym_weight    <= 10'd0;
      symbol_valid  <= 1'b0;
      symbol_update <= 1'b0;
    end else begin
      sym_valid     <= d5_valid;
      sym_i         <= (d5_valid && !d5_lost) ? soft_i : 12'd0;
      sym_q         <= (d5_valid && !d5_lost) ? soft_q : 12'd0;
      sym_weight    <= (d5_valid && !d5_lost) ? weight : 10'd0;
      symbol_valid  <= d5_valid;
      symbol_update <= d5_valid && !d5_lost && !loop_open;
    end
  end

  always_ff @(posedge clk) begin
    symbol_error <= error;
    symbol_clear <= d5_clear;
    symbol_tag   <= d5_tag;
  end

endmodule
