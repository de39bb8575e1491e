// ============================================================================
// dsc_phase_loop.sv : residual-phase loop filter, NCO and sine lookup
// ============================================================================

module dsc_phase_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        issue_valid,
  input  logic        issue_lost,
  input  logic        issue_sym_first,
  input  logic        issue_sym_last,
  input  logic        issue_code_neg,
  input  logic        issue_interval_first,
  input  logic        issue_loop_clear,
  input  logic [15:0] freq,
  input  logic        symbol_valid,
  input  logic        symbol_update,
  input  logic        symbol_clear,
  input  logic [5:0]  symbol_tag,
  input  logic [12:0] symbol_error,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  output logic        rot_valid,
  output logic        rot_lost,
  output logic        rot_sym_first,
  output logic        rot_sym_last,
  output logic        rot_code_neg,
  output logic        rot_interval_first,
  output logic        rot_loop_clear,
  output logic [5:0]  rot_tag,
  output logic        rot_applied,
  output logic [9:0]  sin_for_i,
  output logic [9:0]  sin_for_q,
  output logic [9:0]  cos_for_i,
  output logic [9:0]  cos_for_q
);

  import dsc_tables_pkg::SINE;

  localparam int QUEUE_DEPTH = 6;

  // --------------------------------------------------------------------------
  // NCO stage registers
  // --------------------------------------------------------------------------

  logic        nco_valid;
  logic        nco_lost;
  logic        nco_sym_first;
  logic        nco_sym_last;
  logic        nco_code_neg;
  logic        nco_interval_first;
  logic        nco_loop_clear;
  logic [15:0] nco_freq;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      nco_valid <= 1'b0;
    end else begin
      nco_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    nco_lost           <= issue_lost;
    nco_sym_first      <= issue_sym_first;
    nco_sym_last       <= issue_sym_last;
    nco_code_neg       <= issue_code_neg;
    nco_interval_first <= issue_interval_first;
    nco_loop_clear     <= issue_loop_clear;
  end

  // The step follows the interval of the chip, not the reader.
  always_ff @(posedge clk) begin
    if (issue_valid && issue_interval_first) begin
      nco_freq <= freq;
    end
  end

  // --------------------------------------------------------------------------
  // Pending corrections, oldest first
  // --------------------------------------------------------------------------

  logic [15:0] queue_value  [QUEUE_DEPTH];
  logic [4:0]  queue_target [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic        epoch;
  logic        push;
  logic        pop;
  logic [15:0] push_value;
  logic [4:0]  push_target;

  // --------------------------------------------------------------------------
  // NCO phase accumulate
  // --------------------------------------------------------------------------

  logic [15:0] theta;
  logic [15:0] correction;
  logic [4:0]  stream_chip;
  logic        clear;
  logic [15:0] theta_base;
  logic [15:0] correction_base;
  logic [4:0]  stream_base;
  logic        due;
  logic [15:0] correction_next;
  logic [15:0] theta_next;

  assign clear           = nco_valid && nco_loop_clear;
  assign theta_base      = clear ? 16'd0 : theta;
  assign correction_base = clear ? 16'd0 : correction;
  assign stream_base     = clear ? 5'd0 : stream_chip;

  // A correction is taken at its chip. It is never late in a correct
  // pipeline, but one found late is taken at once rather than held.
  // Only the sign of the distance is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] due_distance;
  /* verilator lint_on UNUSEDSIGNAL */

  assign due_distance    = stream_base - queue_target[0];
  assign due             = queue_count != 3'd0 && !clear && !due_distance[4];
  assign correction_next = due ? queue_value[0] : correction_base;
  assign theta_next      = nco_lost ? theta_base : theta_base + nco_freq + correction_next;
  assign pop             = nco_valid && due;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      theta       <= 16'd0;
      correction  <= 16'd0;
      stream_chip <= 5'd0;
      epoch       <= 1'b0;
    end else if (nco_valid) begin
      theta       <= theta_next;
      correction  <= correction_next;
      stream_chip <= stream_base + 5'd1;
      epoch       <= epoch ^ clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || clear) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic [2:0] slot_after_pop;

    assign slot_after_pop = pop ? queue_count - 3'd1 : queue_count;

    always_ff @(posedge clk) begin
      if (push && slot_after_pop == 3'(e)) begin
        queue_value[e]  <= push_value;
        queue_target[e] <= push_target;
      end else if (pop) begin
        if (e < QUEUE_DEPTH - 1) begin
          queue_value[e]  <= queue_value[(e+1)%QUEUE_DEPTH];
          queue_target[e] <= queue_target[(e+1)%QUEUE_DEPTH];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sine lookup, two stages
  // --------------------------------------------------------------------------

  logic       lut_valid;
  logic       lut_lost;
  logic       lut_sym_first;
  logic       lut_sym_last;
  logic       lut_code_neg;
  logic       lut_interval_first;
  logic       lut_loop_clear;
  logic [5:0] lut_tag;
  logic       lut_applied;
  logic [7:0] lut_phase;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lut_valid <= 1'b0;
    end else begin
      lut_valid <= nco_valid;
    end
  end

  always_ff @(posedge clk) begin
    lut_lost           <= nco_lost;
    lut_sym_first      <= nco_sym_first;
    lut_sym_last       <= nco_sym_last;
    lut_code_neg       <= nco_code_neg;
    lut_interval_first <= nco_interval_first;
    lut_loop_clear     <= nco_loop_clear;
    lut_tag            <= {epoch ^ clear, stream_base + 5'd11};
    lut_applied        <= due;
    lut_phase          <= theta_next[15:8];
  end

  logic       mag_valid;
  logic       mag_lost;
  logic       mag_sym_first;
  logic       mag_sym_last;
  logic       mag_code_neg;
  logic       mag_interval_first;
  logic       mag_loop_clear;
  logic [5:0] mag_tag;
  logic       mag_applied;
  logic [1:0] mag_quadrant;
  logic [8:0] mag_rising;
  logic [8:0] mag_falling;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= lut_valid;
    end
  end

  always_ff @(posedge clk) begin
    mag_lost           <= lut_lost;
    mag_sym_first      <= lut_sym_first;
    mag_sym_last       <= lut_sym_last;
    mag_code_neg       <= lut_code_neg;
    mag_interval_first <= lut_interval_first;
    mag_loop_clear     <= lut_loop_clear;
    mag_tag            <= lut_tag;
    mag_applied        <= lut_applied;
    mag_quadrant       <= lut_phase[7:6];
    mag_rising         <= SINE[lut_phase[5:0]];
    mag_falling        <= SINE[~lut_phase[5:0]];
  end

  logic [9:0] sine;
  logic [9:0] cosine;
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;

  assign sine_magnitude   = mag_quadrant[0] ? mag_falling : mag_rising;
  assign cosine_magnitude = mag_quadrant[0] ? mag_rising : mag_falling;
  assign sine             = mag_quadrant[1] ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine           = (mag_quadrant[1] ^ mag_quadrant[0]) ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= mag_valid;
    end
  end

  // Each multiplier gets its own copy of the sine and cosine.
  always_ff @(posedge clk) begin
    rot_lost           <= mag_lost;
    rot_sym_first      <= mag_sym_first;
    rot_sym_last       <= mag_sym_last;
    rot_code_neg       <= mag_code_neg;
    rot_interval_first <= mag_interval_first;
    rot_loop_clear     <= mag_loop_clear;
    rot_tag            <= mag_tag;
    rot_applied        <= mag_applied;
    sin_for_i          <= sine;
    sin_for_q          <= sine;
    cos_for_i          <= cosine;
    cos_for_q          <= cosine;
  end

  // --------------------------------------------------------------------------
  // Loop filter, integral then proportional
  // --------------------------------------------------------------------------

  logic signed [15:0] integrator;
  logic signed [15:0] integrator_base;
  logic signed [12:0] integral_step;
  logic signed [16:0] integral_sum;
  logic signed [12:0] proportional;
  logic               filter_update;
  logic [5:0]         filter_tag;

  assign integrator_base = symbol_clear ? 16'sd0 : integrator;
  assign integral_step   = $signed(symbol_error) >>> ki_shift;
  assign integral_sum    = 17'(integrator_base) + 17'(integral_step);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      integrator <= 16'sd0;
    end else if (symbol_valid && symbol_update) begin
      if (integral_sum > 17'sd32767) begin
        integrator <= 16'sh7fff;
      end else if (integral_sum < -17'sd32768) begin
        integrator <= 16'sh8000;
      end else begin
        integrator <= integral_sum[15:0];
      end
    end else if (symbol_valid && symbol_clear) begin
      integrator <= 16'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      filter_update <= 1'b0;
    end else begin
      filter_update <= symbol_valid && symbol_update;
    end
  end

  always_ff @(posedge clk) begin
    proportional <= $signed(symbol_error) >>> kp_shift;
    filter_tag   <= symbol_tag;
  end

  logic signed [16:0] correction_sum;

  assign correction_sum = 17'(integrator) + 17'(proportional);
  assign push_target    = filter_tag[4:0];
  assign push_value     = (correction_sum > 17'sd32767) ? 16'h7fff :
                          (correction_sum < -17'sd32768) ? 16'h8000 : correction_sum[15:0];

  // Corrections from before a loop clear are dropped.
  assign push = filter_update && filter_tag[5] == epoch;

endmodule
