// ============================================================================
// dsc_aggregator.sv : symbol FIFOs and the two FEC ports
// ============================================================================

module dsc_aggregator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [5:0]   sym_valid,
  input  logic [203:0] sym_data,
  output logic [5:0]   sym_credit,

  input  logic [5:0]   route_fec,
  output logic [5:0]   fifo_empty,

  output logic [23:0]  fec_i,
  output logic [23:0]  fec_q,
  output logic [19:0]  fec_weight,
  output logic [5:0]   fec_slice,
  output logic [1:0]   fec_valid,
  input  logic [1:0]   fec_ready
);

  localparam int SLICES = 6;

  logic [203:0] head;
  logic [5:0]   nonempty;
  logic [5:0]   pop_0;
  logic [5:0]   pop_1;

  // per-slice FIFOs
  for (genvar s = 0; s < SLICES; s++) begin : g_fifo
    dsc_sym_fifo u_fifo (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .push      (sym_valid[s]),
      .push_data (sym_data[34*s +: 34]),
      .pop       (pop_0[s] || pop_1[s]),
      .head_data (head[34*s +: 34]),
      .nonempty  (nonempty[s]),
      .credit    (sym_credit[s])
    );
  end

  assign fifo_empty = ~nonempty;

  // FEC ports
  dsc_fec_port #(
    .PORT (1'b0)
  ) u_port_0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .route_fec     (route_fec),
    .fifo_nonempty (nonempty),
    .fifo_head     (head),
    .fifo_pop      (pop_0),
    .fec_i         (fec_i[11:0]),
    .fec_q         (fec_q[11:0]),
    .fec_weight    (fec_weight[9:0]),
    .fec_slice     (fec_slice[2:0]),
    .fec_valid     (fec_valid[0]),
    .fec_ready     (fec_ready[0])
  );

  dsc_fec_port #(
    .PORT (1'b1)
  ) u_port_1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .route_fec     (route_fec),
    .fifo_nonempty (nonempty),
    .fifo_head     (head),
    .fifo_pop      (pop_1),
    .fec_i         (fec_i[23:12]),
    .fec_q         (fec_q[23:12]),
    .fec_weight    (fec_weight[19:10]),
    .fec_slice     (fec_slice[5:3]),
    .fec_valid     (fec_valid[1]),
    .fec_ready     (fec_ready[1])
  );

endmodule
