// ============================================================================
// dsc_bank.sv : ring bank with registered SRAM inputs
// ============================================================================

module dsc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  row_q;
  logic [63:0] data_q;
  logic        data_clk;

  // Input registers beside the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= select;
      we_q <= select && write;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      row_q <= row;
    end
  end

  dsc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (select && write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  fakeram_256x64 u_sram (
    .rd_out  (read_data),
    .addr_in (row_q),
    .we_in   (we_q),
    .wd_in   (data_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

endmodule
