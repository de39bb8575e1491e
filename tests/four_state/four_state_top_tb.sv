// ============================================================================
// four_state_top_tb.sv : unknown outputs of the top after each reset
// ============================================================================

`timescale 1ns/1ps

module four_state_top_tb;

  localparam real CLK_PERIOD   = 1.111;
  localparam real HCLK_PERIOD  = 2.5;
  localparam real RESET_NS     = 40.0;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  CHIP_CYCLES  = 6500;
  localparam int  INTERVAL     = 1476;
  localparam int  PILOT        = 36;
  localparam int  WAIT_LIMIT   = 4000;
  localparam int  REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic [63:0] ch_i;
  logic [63:0] ch_q;
  logic [7:0]  ch_valid;
  logic [7:0]  ch_pilot;
  logic [7:0]  ch_slot;
  logic [23:0] fec_i;
  logic [23:0] fec_q;
  logic [19:0] fec_weight;
  logic [5:0]  fec_slice;
  logic [1:0]  fec_valid;
  logic [1:0]  fec_ready;
  logic        ahb_sel;
  logic [31:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  dsc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ch_i         (ch_i),
    .ch_q         (ch_q),
    .ch_valid     (ch_valid),
    .ch_pilot     (ch_pilot),
    .ch_slot      (ch_slot),
    .fec_i        (fec_i),
    .fec_q        (fec_q),
    .fec_weight   (fec_weight),
    .fec_slice    (fec_slice),
    .fec_valid    (fec_valid),
    .fec_ready    (fec_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The AHB clock starts 0.3 ns late, so that its edges drift against clk.
  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // A single slave, so HREADY follows HREADYOUT
  assign ahb_ready = ahb_readyout;

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   cycle = 0;
  int   checked = 0;
  int   unknown = 0;
  int   symbols = 0;
  int   errors = 0;
  int   hangs = 0;

  int   nonzero = 0;

  task automatic flag_unknown(input string port, input logic [36:0] value);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("FOUR_STATE_X time_ps=%0t port=%s value=%b", $time, port, value);
    end
  endtask

  task automatic flag_nonzero(input int port, input logic [33:0] value);
    nonzero++;
    if (nonzero <= REPORT_LIMIT) begin
      $display("FOUR_STATE_NONZERO time_ps=%0t port=fec%0d value=%h", $time, port, value);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      if (^fec_valid === 1'bx) flag_unknown("fec_valid", fec_valid);
      if (^scan_out === 1'bx)  flag_unknown("scan_out", scan_out);
      for (int port = 0; port < 2; port++) begin
        if (^{fec_i[12*port +: 12], fec_q[12*port +: 12], fec_weight[10*port +: 10], fec_slice[3*port +: 3]} === 1'bx) begin
          flag_unknown($sformatf("fec%0d_data", port), {fec_i[12*port +: 12], fec_q[12*port +: 12], fec_weight[10*port +: 10], fec_slice[3*port +: 3]});
        end
        if (fec_valid[port] === 1'b0 && {fec_i[12*port +: 12], fec_q[12*port +: 12], fec_weight[10*port +: 10]} !== 34'd0) begin
          flag_nonzero(port, {fec_i[12*port +: 12], fec_q[12*port +: 12], fec_weight[10*port +: 10]});
        end
        if (fec_valid[port] === 1'b0 && fec_slice[3*port +: 3] !== 3'd0) begin
          flag_nonzero(port, {31'd0, fec_slice[3*port +: 3]});
        end
        if (fec_valid[port] === 1'b1 && fec_ready[port] === 1'b1) symbols++;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if (^ahb_readyout === 1'bx) flag_unknown("ahb_readyout", ahb_readyout);
      if (^ahb_resp === 1'bx)     flag_unknown("ahb_resp", ahb_resp);
      if (^ahb_rdata === 1'bx)    flag_unknown("ahb_rdata", ahb_rdata);
    end
  end

  // --------------------------------------------------------------------------
  // Channelizer and FEC ports
  // --------------------------------------------------------------------------

  // Eight framed streams of random chips, each a superframe of four intervals
  logic        chips_on = 1'b0;
  int          chip_count = 0;
  logic [31:0] chip_state [8];

  initial begin
    for (int port = 0; port < 8; port++) begin
      chip_state[port] = 32'h9e37_79b9 * (port + 1);
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (chips_on) begin
        chip_state[port] = chip_state[port] ^ (chip_state[port] << 13);
        chip_state[port] = chip_state[port] ^ (chip_state[port] >> 17);
        chip_state[port] = chip_state[port] ^ (chip_state[port] << 5);
        ch_i[8*port +: 8]  <= chip_state[port][7:0];
        ch_q[8*port +: 8]  <= chip_state[port][15:8];
        ch_valid[port]     <= 1'b1;
        ch_pilot[port]     <= (chip_count % INTERVAL) < PILOT;
        ch_slot[port]      <= (chip_count % (4 * INTERVAL)) == 0;
      end else begin
        ch_i[8*port +: 8]  <= 8'd0;
        ch_q[8*port +: 8]  <= 8'd0;
        ch_valid[port]     <= 1'b0;
        ch_pilot[port]     <= 1'b0;
        ch_slot[port]      <= 1'b0;
      end
    end
    if (chips_on) begin
      chip_count++;
    end
  end

  // FEC ports accept but for short stalls, offset between the ports
  always @(negedge clk) begin
    fec_ready[0] <= (cycle % 500) >= 30;
    fec_ready[1] <= ((cycle + 250) % 500) >= 30;
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  task automatic ahb_idle();
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_addr  = 32'd0;
    ahb_size  = 3'b010;
  endtask

  // One single transfer, address phase then data phase
  task automatic ahb_transfer(input logic write, input logic [31:0] addr, input logic [31:0] data);
    int waited;
    @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr  = addr;
    ahb_size  = 3'b010;
    waited    = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge hclk);
    ahb_idle();
    ahb_wdata = write ? data : 32'd0;
    waited    = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      hangs++;
      $display("FOUR_STATE_HANG time_ps=%0t addr=%h", $time, addr);
    end
    if (ahb_resp === 1'b1) begin
      errors++;
    end
    read_data = ahb_rdata;
    @(negedge hclk);
    ahb_wdata = 32'd0;
  endtask

  // Poll AHB_STATUS until the core is seen out of reset
  task automatic wait_core_up();
    int polls;
    polls = 0;
    do begin
      ahb_transfer(1'b0, 32'h0000_1c00, 32'd0);
      polls++;
    end while (read_data[0] !== 1'b1 && polls < 50);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 9'd0;
    ahb_burst = 3'b000;
    ahb_prot  = 4'b0011;
    ahb_wdata = 32'd0;
    ahb_idle();

    // Both resets together from an unknown state
    #(RESET_NS);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn  = 1'b1;
    checking = 1'b1;
    ahb_transfer(1'b0, 32'h0000_1c00, 32'd0);
    repeat (IDLE_CYCLES) @(negedge clk);

    // Enable every slice at SF 8, then start the streams
    wait_core_up();
    for (int s = 0; s < 6; s++) begin
      ahb_transfer(1'b1, 32'h400 * s + 32'h4, 32'h0000_0002);
      ahb_transfer(1'b1, 32'h400 * s + 32'h0, 32'h0000_0001);
    end
    chips_on = 1'b1;
    for (int block = 0; block < CHIP_CYCLES / 500; block++) begin
      repeat (400) @(negedge clk);
      ahb_transfer(1'b0, 32'h400 * (block % 6) + 32'h20, 32'd0);
    end

    // AHB reset alone during an access to a slice
    fork
      ahb_transfer(1'b0, 32'h0000_0820, 32'd0);
      begin
        repeat (3) @(negedge hclk);
        hresetn = 1'b0;
        #(RESET_NS);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    ahb_transfer(1'b0, 32'h0000_1c00, 32'd0);
    repeat (IDLE_CYCLES) @(negedge clk);

    // Core reset alone during an access to a slice
    fork
      ahb_transfer(1'b0, 32'h0000_0c20, 32'd0);
      begin
        repeat (4) @(negedge hclk);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    ahb_transfer(1'b0, 32'h0000_1c00, 32'd0);
    repeat (IDLE_CYCLES) @(negedge clk);

    // Both resets together in mid-traffic
    rst_n   = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    #(RESET_NS);
    rst_n   = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b0, 32'h0000_1c00, 32'd0);
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("FOUR_STATE level=top cycles=%0d unknown=%0d nonzero=%0d symbols=%0d errors=%0d hangs=%0d",
             checked, unknown, nonzero, symbols, errors, hangs);
    $finish;
  end

endmodule
