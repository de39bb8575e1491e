// ============================================================================
// dsc_regs_drops_tb.sv : DROPS and OVERRUN checks on the register block
// ============================================================================
`timescale 1ns/1ps

module dsc_regs_drops_tb;

  localparam logic [7:0] ADDR_CONTROL   = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h08;
  localparam logic [7:0] ADDR_DROPS     = 8'h09;
  localparam logic [7:0] ADDR_INTERVALS = 8'h0a;

  localparam int OVERRUN_BIT   = 3;
  localparam int ANSWER_LIMIT  = 4;
  localparam int RANDOM_STEPS  = 20000;
  localparam int PRINT_LIMIT   = 20;
  localparam int CYCLE_LIMIT   = 2000000;

  // --------------------------------------------------------------------------
  // Block ports
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [3:0]  strobe = '0;
  logic [31:0] wdata = '0;
  logic [1:0]  drop_count = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  always #5 clk = ~clk;

  dsc_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .req              (req),
    .write            (write),
    .addr             (addr),
    .strobe           (strobe),
    .wdata            (wdata),
    .frame_error      (1'b0),
    .drop_count       (drop_count),
    .interval_event   (1'b0),
    .sym_sent         (1'b0),
`ifdef FINAL_REVISION
    .rate_word        (8'd0),
`endif
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .enable           (),
    .enable_sampled   (),
    .seed_sampled     (),
    .settings_sampled ()
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int cycles = 0;
  int checks = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  initial begin
    wait (cycles == CYCLE_LIMIT);
    $display("DROPS_TB FAIL no end after %0d cycles", CYCLE_LIMIT);
    $fatal(1, "DROPS_TB cycle limit");
  end

  task automatic report(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("DROPS_TB FAIL %s (cycle %0d)", message, cycles);
    end
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge, so each rising edge sees one cycle's
  // values. count is drop_count in the request cycle, next_count in the one
  // after it.
  task automatic access(input logic is_write, input logic [7:0] address, input logic [3:0] strobes,
                        input logic [31:0] data, input logic [1:0] count, input logic [1:0] next_count,
                        output logic [31:0] value);
    int waited;
    req        = 1'b1;
    write      = is_write;
    addr       = address;
    strobe     = strobes;
    wdata      = data;
    drop_count = count;
    @(negedge clk);
    req        = 1'b0;
    write      = 1'b0;
    addr       = '0;
    strobe     = '0;
    wdata      = '0;
    drop_count = next_count;
    waited     = 1;
    while (reg_ack !== 1'b1 && waited < ANSWER_LIMIT) begin
      @(negedge clk);
      drop_count = '0;
      waited++;
    end
    value = reg_rdata;
    checks++;
    if (reg_ack !== 1'b1) begin
      report($sformatf("no answer to the access of 0x%02h", address));
    end
    @(negedge clk);
    drop_count = '0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [3:0] strobes, input logic [31:0] data,
                                input logic [1:0] count);
    logic [31:0] value;
    access(1'b1, address, strobes, data, count, 2'd0, value);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [1:0] count, output logic [31:0] value);
    access(1'b0, address, 4'h0, 32'd0, count, 2'd0, value);
  endtask

  task automatic count_drops(input logic [1:0] count, input int number);
    drop_count = count;
    repeat (number) @(negedge clk);
    drop_count = '0;
  endtask

  // Cleared, then counted up in steps of 2 and a last step of 1
  task automatic preset(input int target);
    write_register(ADDR_DROPS, 4'h1, 32'd0, 2'd0);
    count_drops(2'd2, target / 2);
    count_drops(2'd1, target % 2);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic expect_drops(input int expected, input string what);
    logic [31:0] value;
    read_register(ADDR_DROPS, 2'd0, value);
    checks++;
    if (value[15:0] !== 16'(expected)) begin
      report($sformatf("%s: DROPS reads 0x%04h, expected 0x%04h", what, value[15:0], 16'(expected)));
    end
  endtask

  task automatic expect_overrun(input logic expected, input string what);
    logic [31:0] value;
    read_register(ADDR_STATUS, 2'd0, value);
    checks++;
    if (value[OVERRUN_BIT] !== expected) begin
      report($sformatf("%s: STATUS reads 0x%08h, OVERRUN expected %0d", what, value, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------
  logic [31:0] answer;
  logic [31:0] pattern;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Reset values
    expect_drops(0, "after reset");
    expect_overrun(1'b0, "after reset");

    // Counting without a write
    count_drops(2'd1, 1);
    expect_drops(1, "one cycle of 1");
    count_drops(2'd2, 1);
    expect_drops(3, "then one cycle of 2");
    count_drops(2'd1, 3);
    count_drops(2'd2, 5);
    expect_drops(16, "then three cycles of 1 and five of 2");
    for (int i = 0; i < 30; i++) begin
      drop_count = 2'(i % 3);
      @(negedge clk);
    end
    drop_count = '0;
    expect_drops(46, "then 30 cycles of 0, 1 and 2 in turn");
    preset(254);
    count_drops(2'd2, 1);
    expect_drops(256, "0x00fe and 2");
    preset(32767);
    count_drops(2'd2, 1);
    expect_drops(32769, "0x7fff and 2");

    // Reads never clear
    preset(24);
    expect_drops(24, "first read");
    expect_drops(24, "second read");
    access(1'b0, ADDR_DROPS, 4'hf, 32'hffff_ffff, 2'd0, 2'd0, answer);
    expect_drops(24, "after a read with every strobe bit set");
    read_register(ADDR_DROPS, 2'd1, answer);
    checks++;
    if (answer[15:0] !== 16'd24 && answer[15:0] !== 16'd25) begin
      report($sformatf("read meeting a drop: DROPS reads 0x%04h, expected 0x0018 or 0x0019", answer[15:0]));
    end
    expect_drops(25, "after a read meeting a drop of 1");
    read_register(ADDR_STATUS, 2'd2, answer);
    read_register(ADDR_INTERVALS, 2'd0, answer);
    expect_drops(27, "after reads of STATUS and INTERVALS");

    // Write with any strobe bit clears, whatever the data
    for (int s = 1; s < 16; s++) begin
      case (s % 4)
        0: pattern = 32'h0000_0000;
        1: pattern = 32'hffff_ffff;
        2: pattern = 32'h0000_ffff;
        default: pattern = $urandom;
      endcase
      preset(s + 5);
      write_register(ADDR_DROPS, 4'(s), pattern, 2'd0);
      expect_drops(0, $sformatf("write, strobe %b, data 0x%08h", 4'(s), pattern));
    end
    preset(65535);
    write_register(ADDR_DROPS, 4'h8, 32'h0000_ffff, 2'd0);
    expect_drops(0, "write at 0xffff, strobe 1000");

    // Writes that leave the counter
    preset(5);
    write_register(ADDR_DROPS, 4'h0, 32'h0000_0000, 2'd0);
    expect_drops(5, "write with no strobe bit");
    write_register(ADDR_DROPS, 4'h0, 32'hffff_ffff, 2'd2);
    expect_drops(7, "write with no strobe bit meeting 2");
    write_register(ADDR_STATUS, 4'hf, 32'hffff_ffff, 2'd0);
    write_register(ADDR_CONTROL, 4'hf, 32'd0, 2'd0);
    write_register(ADDR_INTERVALS, 4'hf, 32'd0, 2'd0);
    write_register(8'h0b, 4'hf, 32'd0, 2'd0);
    write_register(8'h19, 4'hf, 32'd0, 2'd0);
    write_register(8'h89, 4'hf, 32'd0, 2'd0);
    expect_drops(7, "writes to STATUS, CONTROL, INTERVALS, 0x0b, 0x19 and 0x89");

    // Write meeting new drops
    preset(100);
    write_register(ADDR_DROPS, 4'h1, 32'h0000_0000, 2'd1);
    expect_drops(1, "write meeting 1");
    preset(100);
    write_register(ADDR_DROPS, 4'hf, 32'hffff_ffff, 2'd2);
    expect_drops(2, "write meeting 2");
    count_drops(2'd1, 1);
    expect_drops(3, "then one cycle of 1");
    for (int s = 1; s < 16; s++) begin
      for (int c = 1; c <= 2; c++) begin
        pattern = $urandom;
        preset(7 + s);
        write_register(ADDR_DROPS, 4'(s), pattern, 2'(c));
        expect_drops(c, $sformatf("write meeting %0d, strobe %b, data 0x%08h", c, 4'(s), pattern));
      end
    end
    preset(65535);
    write_register(ADDR_DROPS, 4'h2, 32'h0000_0000, 2'd1);
    expect_drops(1, "write meeting 1 at 0xffff");
    preset(65535);
    write_register(ADDR_DROPS, 4'h4, 32'h0000_0000, 2'd2);
    expect_drops(2, "write meeting 2 at 0xffff");

    // Drops in the cycles beside a write
    preset(40);
    drop_count = 2'd2;
    @(negedge clk);
    access(1'b1, ADDR_DROPS, 4'h1, 32'd0, 2'd0, 2'd0, answer);
    expect_drops(0, "drop of 2 in the cycle before the write");
    preset(40);
    access(1'b1, ADDR_DROPS, 4'h1, 32'd0, 2'd0, 2'd2, answer);
    expect_drops(2, "drop of 2 in the cycle after the write");
    preset(40);
    access(1'b1, ADDR_DROPS, 4'h1, 32'd0, 2'd1, 2'd2, answer);
    expect_drops(3, "drops of 1 with the write and 2 after it");

    // Saturation
    preset(0);
    count_drops(2'd2, 32767);
    expect_drops(65534, "32767 cycles of 2");
    count_drops(2'd2, 1);
    expect_drops(65535, "0xfffe and 2");
    count_drops(2'd1, 1);
    expect_drops(65535, "0xffff and 1");
    count_drops(2'd2, 1);
    expect_drops(65535, "0xffff and 2");
    count_drops(2'd2, 100);
    expect_drops(65535, "0xffff and 100 cycles of 2");
    preset(65534);
    count_drops(2'd1, 1);
    expect_drops(65535, "0xfffe and 1");
    preset(65533);
    count_drops(2'd2, 1);
    expect_drops(65535, "0xfffd and 2");
    preset(0);
    count_drops(2'd1, 65535);
    expect_drops(65535, "65535 cycles of 1");
    count_drops(2'd1, 1);
    expect_drops(65535, "then 1");
    read_register(ADDR_DROPS, 2'd2, answer);
    expect_drops(65535, "after a read meeting 2 at 0xffff");

    // OVERRUN set by drops, cleared by a write of 1 to bit 3
    write_register(ADDR_STATUS, 4'h1, 32'h0000_0008, 2'd0);
    expect_overrun(1'b0, "cleared");
    count_drops(2'd1, 1);
    expect_overrun(1'b1, "after a drop of 1 at 0xffff");
    expect_overrun(1'b1, "read again");
    write_register(ADDR_STATUS, 4'h1, 32'h0000_0008, 2'd0);
    expect_overrun(1'b0, "cleared by 0x8, strobe 0001");
    count_drops(2'd2, 1);
    expect_overrun(1'b1, "after a drop of 2");
    write_register(ADDR_STATUS, 4'hf, 32'hffff_ffff, 2'd0);
    expect_overrun(1'b0, "cleared by 0xffffffff, strobe 1111");
    count_drops(2'd1, 1);
    write_register(ADDR_STATUS, 4'h1, 32'hffff_fff7, 2'd0);
    expect_overrun(1'b1, "write of 0 to bit 3");
    write_register(ADDR_STATUS, 4'he, 32'hffff_ffff, 2'd0);
    expect_overrun(1'b1, "write of 1 to bit 3 without strobe bit 0");
    write_register(ADDR_DROPS, 4'hf, 32'hffff_ffff, 2'd0);
    expect_overrun(1'b1, "after a write to DROPS");
    write_register(ADDR_STATUS, 4'h1, 32'h0000_0008, 2'd1);
    expect_overrun(1'b1, "write of 1 to bit 3 meeting 1");
    write_register(ADDR_STATUS, 4'h1, 32'h0000_0008, 2'd2);
    expect_overrun(1'b1, "write of 1 to bit 3 meeting 2");
    expect_drops(3, "drops met by the STATUS writes");
    write_register(ADDR_STATUS, 4'h1, 32'h0000_0008, 2'd0);
    expect_overrun(1'b0, "cleared again");
    write_register(ADDR_DROPS, 4'h1, 32'd0, 2'd2);
    expect_overrun(1'b1, "write to DROPS meeting 2");
    expect_drops(2, "write to DROPS meeting 2, with OVERRUN");
    write_register(ADDR_STATUS, 4'h1, 32'h0000_0008, 2'd0);
    write_register(ADDR_DROPS, 4'h1, 32'd0, 2'd1);
    expect_overrun(1'b1, "write to DROPS meeting 1");

    // Random traffic against a model
    random_run();

    if (errors == 0) begin
      $display("DROPS_TB PASS %0d checks in %0d cycles", checks, cycles);
      $finish;
    end else begin
      $display("DROPS_TB FAIL %0d of %0d checks in %0d cycles", errors, checks, cycles);
      $fatal(1, "DROPS_TB failed");
    end
  end

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  // A read that meets a drop may return the count before or after it, so
  // both are accepted.
  task automatic random_run();
    int          drops_model;
    logic        overrun_model;
    int          count;
    int          action;
    int          previous;
    logic [3:0]  strobes;
    logic [31:0] data;
    logic [31:0] value;

    write_register(ADDR_DROPS, 4'h1, 32'd0, 2'd0);
    write_register(ADDR_STATUS, 4'h1, 32'h0000_0008, 2'd0);
    drops_model   = 0;
    overrun_model = 1'b0;

    for (int step = 0; step < RANDOM_STEPS; step++) begin
      count   = ($urandom_range(0, 3) == 0) ? int'($urandom_range(1, 2)) : 0;
      action  = $urandom_range(0, 15);
      strobes = ($urandom_range(0, 3) == 0) ? 4'h0 : 4'($urandom_range(1, 15));
      data    = $urandom;
      if (step % 5000 == 2500) begin
        preset(65520);
        drops_model = 65520;
        overrun_model = 1'b1;
      end

      previous = drops_model;
      if (action < 6) begin
        count_drops(2'(count), 1);
      end else if (action < 9) begin
        read_register(ADDR_DROPS, 2'(count), value);
        checks++;
        if (value[15:0] !== 16'(previous) && value[15:0] !== 16'(previous + count > 65535 ? 65535 : previous + count)) begin
          report($sformatf("random step %0d: DROPS reads 0x%04h, model 0x%04h with %0d new", step,
                           value[15:0], 16'(previous), count));
        end
      end else if (action < 11) begin
        read_register(ADDR_STATUS, 2'(count), value);
        checks++;
        if (value[OVERRUN_BIT] !== overrun_model && !(count != 0 && value[OVERRUN_BIT] === 1'b1)) begin
          report($sformatf("random step %0d: STATUS reads 0x%08h, model OVERRUN %0d", step, value,
                           overrun_model));
        end
      end else if (action < 14) begin
        write_register(ADDR_DROPS, strobes, data, 2'(count));
      end else begin
        write_register(ADDR_STATUS, strobes, data, 2'(count));
      end

      if (action >= 11 && action < 14 && strobes != 4'h0) begin
        drops_model = count;
      end else begin
        drops_model = drops_model + count > 65535 ? 65535 : drops_model + count;
      end
      if (count != 0) begin
        overrun_model = 1'b1;
      end else if (action >= 14 && strobes[0] && data[OVERRUN_BIT]) begin
        overrun_model = 1'b0;
      end
    end

    expect_drops(drops_model, "end of the random run");
    expect_overrun(overrun_model, "end of the random run");
  endtask

endmodule
