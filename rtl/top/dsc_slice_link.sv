// ============================================================================
// dsc_slice_link.sv : spine pipelines and pin registers of one slice
// ============================================================================

module dsc_slice_link #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic [7:0]  crossbar_chip_i,
  input  logic [7:0]  crossbar_chip_q,
  input  logic        crossbar_chip_valid,
  input  logic        crossbar_chip_pilot,
  input  logic        crossbar_chip_slot,

  input  logic        master_req,
  input  logic        master_write,
  input  logic [7:0]  master_addr,
  input  logic [3:0]  master_strobe,
  input  logic [31:0] master_wdata,
  output logic        master_ack,
  output logic [31:0] master_rdata,
  output logic        busy,

  output logic        fifo_valid,
  output logic [33:0] fifo_data,
  input  logic        fifo_credit,

  output logic        slice_rst_n,
  output logic [7:0]  chip_i,
  output logic [7:0]  chip_q,
  output logic        chip_valid,
  output logic        chip_pilot,
  output logic        chip_slot,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q,
  input  logic [9:0]  sym_weight,
  input  logic        sym_valid,
  output logic        sym_ready,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [3:0]  reg_strobe,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack
);

  // Hops along the spine stay under 150 um. The crossbar is at the west
  // end and the FIFOs at the east end, so chips take one stage more per
  // column and symbols and credits one stage fewer.
  localparam int CHIP_STAGES   = COLUMN + 1;
  localparam int RETURN_STAGES = 3 - COLUMN;

  // The flag must outlast a symbol's trip to the FIFO and the delay of
  // the empty flag back to the register master.
  localparam logic [2:0] BUSY_HOLD = 3'd7;

  logic [2:0] busy_count_q;

  // slice reset
  dsc_pipe #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reset_pipe (
    .clk      (clk),
    .data_in  (core_reset_n),
    .data_out (slice_rst_n)
  );

  // chips eastward
  dsc_pipe #(
    .WIDTH  (19),
    .STAGES (CHIP_STAGES)
  ) u_chip_pipe (
    .clk      (clk),
    .data_in  ({crossbar_chip_i, crossbar_chip_q, crossbar_chip_valid, crossbar_chip_pilot, crossbar_chip_slot}),
    .data_out ({chip_i, chip_q, chip_valid, chip_pilot, chip_slot})
  );

  // symbols to the FIFO
  dsc_pipe #(
    .WIDTH  (35),
    .STAGES (RETURN_STAGES)
  ) u_symbol_pipe (
    .clk      (clk),
    .data_in  ({sym_valid, sym_i, sym_q, sym_weight}),
    .data_out ({fifo_valid, fifo_data})
  );

  // credits back to the slice
  dsc_pipe #(
    .WIDTH  (1),
    .STAGES (RETURN_STAGES)
  ) u_credit_pipe (
    .clk      (clk),
    .data_in  (fifo_credit),
    .data_out (sym_ready)
  );

  // register port, both directions
  dsc_pipe #(
    .WIDTH  (46),
    .STAGES (1)
  ) u_request_pipe (
    .clk      (clk),
    .data_in  ({master_req, master_write, master_addr, master_strobe, master_wdata}),
    .data_out ({reg_req, reg_write, reg_addr, reg_strobe, reg_wdata})
  );

  dsc_pipe #(
    .WIDTH  (33),
    .STAGES (1)
  ) u_answer_pipe (
    .clk      (clk),
    .data_in  ({reg_ack, reg_rdata}),
    .data_out ({master_ack, master_rdata})
  );

  // symbols on the spine
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      busy_count_q <= '0;
    end else if (sym_valid) begin
      busy_count_q <= BUSY_HOLD;
    end else if (busy_count_q != 3'd0) begin
      busy_count_q <= busy_count_q - 3'd1;
    end
  end

  assign busy = busy_count_q != 3'd0;

endmodule
