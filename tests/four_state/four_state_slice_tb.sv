// ============================================================================
// four_state_slice_tb.sv : unknown outputs of the slice after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_slice_tb;

  localparam real PERIOD       = 1.111;
  localparam int  RESET_CYCLES = 36;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  CHIP_CYCLES  = 6500;
  localparam int  INTERVAL     = 1476;
  localparam int  PILOT        = 36;
  localparam int  REPORT_LIMIT = 10;

  logic        clk = 1'b0;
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
  logic        sym_ready;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [3:0]  reg_strobe;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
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
    .sym_ready  (sym_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_strobe (reg_strobe),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   cycle = 0;
  int   checked = 0;
  int   unknown = 0;
  int   nonzero = 0;
  int   symbols = 0;
  int   acks = 0;

  task automatic flag_unknown(input string port, input logic [31:0] value);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("FOUR_STATE_X cycle=%0d port=%s value=%b", cycle, port, value);
    end
  endtask

  task automatic flag_nonzero(input string port, input logic [33:0] value);
    nonzero++;
    if (nonzero <= REPORT_LIMIT) begin
      $display("FOUR_STATE_NONZERO cycle=%0d port=%s value=%h", cycle, port, value);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      if (^sym_valid === 1'bx) flag_unknown("sym_valid", sym_valid);
      if (^reg_ack === 1'bx)   flag_unknown("reg_ack", reg_ack);
      if (^sym_i === 1'bx)      flag_unknown("sym_i", sym_i);
      if (^sym_q === 1'bx)      flag_unknown("sym_q", sym_q);
      if (^sym_weight === 1'bx) flag_unknown("sym_weight", sym_weight);
      if (^reg_rdata === 1'bx)  flag_unknown("reg_rdata", reg_rdata);
      if (sym_valid === 1'b1) symbols++;
      if (reg_ack === 1'b1)   acks++;
      if (sym_valid === 1'b0 && {sym_i, sym_q, sym_weight} !== 34'd0) begin
        flag_nonzero("sym", {sym_i, sym_q, sym_weight});
      end
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0) flag_nonzero("reg_rdata", {2'd0, reg_rdata});
    end
  end

  // --------------------------------------------------------------------------
  // Chip source
  // --------------------------------------------------------------------------

  // One superframe of four intervals from the start of traffic, random chips
  logic        chips_on = 1'b0;
  int          chip_count = 0;
  logic [31:0] chip_state = 32'h1234_5678;

  always @(negedge clk) begin
    if (chips_on) begin
      chip_state = chip_state ^ (chip_state << 13);
      chip_state = chip_state ^ (chip_state >> 17);
      chip_state = chip_state ^ (chip_state << 5);
      chip_valid <= 1'b1;
      chip_i     <= chip_state[7:0];
      chip_q     <= chip_state[15:8];
      chip_pilot <= (chip_count % INTERVAL) < PILOT;
      chip_slot  <= (chip_count % (4 * INTERVAL)) == 0;
      chip_count++;
    end else begin
      chip_valid <= 1'b0;
      chip_i     <= 8'd0;
      chip_q     <= 8'd0;
      chip_pilot <= 1'b0;
      chip_slot  <= 1'b0;
    end
  end

  // Credits return every cycle but for short stalls
  logic stalls_on = 1'b0;

  always @(negedge clk) begin
    sym_ready <= !(stalls_on && (cycle % 400) < 40);
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk);
    reg_req    = 1'b1;
    reg_write  = write;
    reg_addr   = addr;
    reg_strobe = write ? 4'hf : 4'h0;
    reg_wdata  = write ? data : 32'd0;
    @(negedge clk);
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = 8'd0;
    reg_strobe = 4'h0;
    reg_wdata  = 32'd0;
    repeat (3) @(negedge clk);
  endtask

  task automatic reset_slice();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n      = 1'b0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = 8'd0;
    reg_strobe = 4'h0;
    reg_wdata  = 32'd0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 8'd0;

    // Reset from an unknown state, then idle
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;
    reg_access(1'b0, 8'h0f, 32'd0);
    repeat (IDLE_CYCLES) @(negedge clk);

    // Traffic with stalls and register reads
    reg_access(1'b1, 8'h01, 32'h0000_0000);
    reg_access(1'b1, 8'h04, 32'h0001_5a5a);
    reg_access(1'b1, 8'h00, 32'h0000_0001);
    chips_on  = 1'b1;
    stalls_on = 1'b1;
    for (int block = 0; block < CHIP_CYCLES / 500; block++) begin
      repeat (490) @(negedge clk);
      reg_access(1'b0, 8'h08 + block % 3, 32'd0);
    end

    // Core reset in mid-traffic, an access in the first cycle after it
    reset_slice();
    reg_req   = 1'b1;
    reg_addr  = 8'h08;
    @(negedge clk);
    reg_req   = 1'b0;
    reg_addr  = 8'd0;
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("FOUR_STATE level=slice cycles=%0d unknown=%0d nonzero=%0d symbols=%0d acks=%0d",
             checked, unknown, nonzero, symbols, acks);
    $finish;
  end

endmodule
