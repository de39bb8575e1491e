// ============================================================================
// dsc_correlator.sv : pilot correlator and store of four estimates
// ============================================================================

module dsc_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acquire,
  input  logic         pilot_valid,
  input  logic         pilot_first,
  input  logic         pilot_last,
  input  logic [7:0]   chip_i,
  input  logic [7:0]   chip_q,
  output logic         estimate_done,
  output logic [95:0]  store
);

  // --------------------------------------------------------------------------
  // Pilot sums
  // --------------------------------------------------------------------------

  logic signed [8:0]  term_i;
  logic signed [8:0]  term_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic               sum_done;

  assign term_i = $signed({chip_i[7], chip_i}) + $signed({chip_q[7], chip_q});
  assign term_q = $signed({chip_q[7], chip_q}) - $signed({chip_i[7], chip_i});

  always_ff @(posedge clk) begin
    if (pilot_valid) begin
      if (pilot_first) begin
        sum_i <= 16'(term_i);
        sum_q <= 16'(term_q);
      end else begin
        sum_i <= sum_i + 16'(term_i);
        sum_q <= sum_q + 16'(term_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || acquire) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= pilot_valid && pilot_last;
    end
  end

  // --------------------------------------------------------------------------
  // Estimate, sat12(floor(sum / 4))
  // --------------------------------------------------------------------------

  logic signed [13:0] quarter_i;
  logic signed [13:0] quarter_q;
  logic [11:0]        estimate_i;
  logic [11:0]        estimate_q;

  assign quarter_i = sum_i[15:2];
  assign quarter_q = sum_q[15:2];

  always_comb begin
    if (quarter_i > 14'sd2047) begin
      estimate_i = 12'h7ff;
    end else if (quarter_i < -14'sd2048) begin
      estimate_i = 12'h800;
    end else begin
      estimate_i = quarter_i[11:0];
    end
    if (quarter_q > 14'sd2047) begin
      estimate_q = 12'h7ff;
    end else if (quarter_q < -14'sd2048) begin
      estimate_q = 12'h800;
    end else begin
      estimate_q = quarter_q[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Store of four, written in turn
  // --------------------------------------------------------------------------

  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n || acquire) begin
      slot          <= 2'd0;
      estimate_done <= 1'b0;
    end else begin
      estimate_done <= sum_done;
      if (sum_done) begin
        slot <= slot + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_store
    logic        store_clk;
    logic [23:0] estimate;

    dsc_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (sum_done && slot == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
      estimate <= {estimate_q, estimate_i};
    end

    assign store[24*e +: 24] = estimate;
  end

endmodule
