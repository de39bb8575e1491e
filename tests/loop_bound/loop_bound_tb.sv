// ============================================================================
// loop_bound_tb.sv : residual-phase loop delay probe
// ============================================================================

module loop_bound_tb;

  localparam int INTERVALS = 9;
  localparam int CHIPS     = INTERVALS * 1476;

  logic        clk;
  logic        rst_n;
  logic [7:0]  chip_i;
  logic [7:0]  chip_q;
  logic        chip_valid;
  logic        chip_pilot;
  logic        chip_slot;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [9:0]  sym_weight;
  logic        sym_valid;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [7:0]  scan_out;

  dsc_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .chip_i     (chip_i),
    .chip_q     (chip_q),
    .chip_valid (chip_valid),
    .chip_pilot (chip_pilot),
    .chip_slot  (chip_slot),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_weight (sym_weight),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b1),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_strobe (4'hf),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // --------------------------------------------------------------------------
  // Probe at the derotator input
  // --------------------------------------------------------------------------

  int cycle;
  int last_gap;
  int pending [$];
  int measured;
  int worst;
  int symbols;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!dut.rot_valid) begin
      last_gap <= cycle;
    end
    if (dut.rot_valid && dut.rot_applied) begin
      if (pending.size() == 0) begin
        $display("LOOP_ERROR correction with no symbol at cycle %0d", cycle);
      end else begin
        automatic int start = pending.pop_front();
        // Only spans with a chip in every cycle count as full rate.
        if (last_gap < start) begin
          $display("LOOP %0d", cycle - start);
          measured = measured + 1;
          if (cycle - start > worst) begin
            worst = cycle - start;
          end
        end
      end
    end
    if (dut.rot_valid && dut.rot_sym_last && !dut.rot_lost) begin
      pending.push_back(cycle);
      symbols = symbols + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  logic [15:0] lfsr;

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req   = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    cycle      = 0;
    last_gap   = 0;
    measured   = 0;
    worst      = 0;
    symbols    = 0;
    rst_n      = 1'b0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = 8'd0;
    reg_wdata  = 32'd0;
    chip_valid = 1'b0;
    chip_pilot = 1'b0;
    chip_slot  = 1'b0;
    chip_i     = 8'd0;
    chip_q     = 8'd0;
    lfsr       = 16'hace1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    write_register(8'h00, 32'd1);
    repeat (8) @(negedge clk);

    for (int c = 0; c < CHIPS; c++) begin
      @(negedge clk);
      lfsr       = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      chip_valid = 1'b1;
      chip_slot  = (c == 0);
      chip_pilot = (c % 1476) < 36;
      chip_i     = lfsr[7:0];
      chip_q     = lfsr[15:8];
    end
    @(negedge clk);
    chip_valid = 1'b0;
    repeat (200) @(negedge clk);

    $display("LOOP_SUMMARY symbols %0d measured %0d worst %0d", symbols, measured, worst);
    $finish;
  end

  initial begin
    #100000;
    $display("LOOP_ERROR watchdog");
    $finish;
  end

endmodule
