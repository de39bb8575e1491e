// ============================================================================
// dsc_slice_tb.sv : self-checking slice testbench
// ============================================================================
`timescale 1ns/1ps

module dsc_slice_tb;

  // --------------------------------------------------------------------------
  // Command and expectation codes
  // --------------------------------------------------------------------------
  localparam int OP_WAIT_CYCLE   = 8'h01;
  localparam int OP_WAIT_REL     = 8'h02;
  localparam int OP_WAIT_SYMBOLS = 8'h03;
  localparam int OP_WRITE        = 8'h04;
  localparam int OP_READ         = 8'h05;
  localparam int OP_CHIPRATE     = 8'h06;
  localparam int OP_CREDIT       = 8'h07;
  localparam int OP_RESET        = 8'h08;
  localparam int OP_NEXT_SEGMENT = 8'h09;
  localparam int OP_READ_STATUS  = 8'h0A;
  localparam int OP_READ_DROPS   = 8'h0B;
  localparam int OP_FINISH       = 8'h0C;
  localparam int OP_CREDITS_USED = 8'h0D;

  localparam int FLAG_ZERO     = 8'h01;
  localparam int FLAG_WINDOW   = 8'h02;
  localparam int FLAG_FIRST    = 8'h04;
  localparam int FLAG_MEASURE  = 8'h08;
  localparam int FLAG_SEGMENT  = 8'h80;
  localparam int FLAG_SCENARIO = 8'h81;

  localparam int CHIP_DEPTH     = 32768;
  localparam int COMMAND_DEPTH  = 512;
  localparam int EXPECT_DEPTH   = 65536;
  localparam int SCENARIOS      = 8;
  localparam int CREDIT_MAX     = 16;
  localparam int RESET_SETTLE   = 3;
  localparam int DRAIN_CYCLES   = 200;
  localparam int DATA_CHIPS     = 1440;

  // --------------------------------------------------------------------------
  // Slice ports
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  chip_i = '0;
  logic [7:0]  chip_q = '0;
  logic        chip_valid = 1'b0;
  logic        chip_pilot = 1'b0;
  logic        chip_slot = 1'b0;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [9:0]  sym_weight;
  logic        sym_valid;
  logic        sym_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [3:0]  reg_strobe = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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

  // --------------------------------------------------------------------------
  // Run selection and vectors
  // --------------------------------------------------------------------------
  string       test_name = "workload";
  string       folder = "";
  real         period_ns = 1.111;
  int          credit_override = 0;
  bit          trace = 1'b0;
  bit          keep_going = 1'b0;
  int          errors = 0;
  int          watchdog_limit = 0;

  logic [23:0] chip_mem    [CHIP_DEPTH];
  logic [79:0] command_mem [COMMAND_DEPTH];
  logic [47:0] expect_mem  [EXPECT_DEPTH];

  int          cycle = 0;
  bit          armed = 1'b0;
  bit          finished = 1'b0;

  // With +keep_going a run reports every mismatch and fails at its end.
  function automatic void fail(string reason);
    if (errors < 40 || !keep_going)
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    errors = errors + 1;
    if (!keep_going)
      $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("credit=%d", credit_override));
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    folder = {"tests/cases/slice/", test_name, "/"};
    for (int i = 0; i < CHIP_DEPTH; i++)
      chip_mem[i] = 24'hFFFFFF;
    for (int i = 0; i < COMMAND_DEPTH; i++)
      command_mem[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = '0;
    $readmemh({folder, "chips.hex"}, chip_mem);
    $readmemh({folder, "commands.hex"}, command_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    for (int i = 0; i < COMMAND_DEPTH; i++)
      if (command_mem[i][79:72] == OP_FINISH[7:0] && watchdog_limit == 0)
        watchdog_limit = int'(command_mem[i][63:32]);
    if (watchdog_limit == 0)
      fail({"no command script in ", folder});
    if (expect_mem[0][47:40] != FLAG_SEGMENT[7:0])
      fail({"no expected symbols in ", folder});
    open_segment();
  end

  // clock
  initial begin
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  always @(posedge clk)
    if (watchdog_limit != 0 && cycle > watchdog_limit && !finished) begin
      keep_going = 1'b0;
      fail("watchdog expired");
    end

  // --------------------------------------------------------------------------
  // Chip feed
  // --------------------------------------------------------------------------
  int          chip_mode = 0;
  int          feed_mode_seen = 0;
  int          feed_phase = 0;
  int          chip_index = 0;
  logic [31:0] noise = 32'h1234_5678;

  always @(posedge clk) begin
    bit valid;
    if (chip_mode != feed_mode_seen) begin
      feed_phase = 0;
      feed_mode_seen = chip_mode;
    end
    valid = (chip_mode == 1) || (chip_mode == 2 && feed_phase[0] == 1'b0);
    feed_phase = (feed_phase == 8) ? 0 : feed_phase + 1;
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (valid && chip_index < CHIP_DEPTH && chip_mem[chip_index][23:20] != 4'hF) begin
      chip_valid <= 1'b1;
      chip_slot  <= chip_mem[chip_index][20];
      chip_pilot <= chip_mem[chip_index][16];
      chip_i     <= chip_mem[chip_index][15:8];
      chip_q     <= chip_mem[chip_index][7:0];
      chip_index = chip_index + 1;
    end else begin
      // idle cycles carry random data and markers
      chip_valid <= 1'b0;
      chip_slot  <= noise[3];
      chip_pilot <= noise[7];
      chip_i     <= noise[15:8];
      chip_q     <= noise[23:16];
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  int          credit_mode = 0;
  int          credit_period = 3;
  int          credit_changes = 0;
  int          credit_changes_seen = 0;
  int          credit_phase = 0;
  logic [15:0] credit_lfsr = 16'hACE1;

  always @(posedge clk) begin
    bit ready;
    int mode;
    if (credit_changes != credit_changes_seen) begin
      credit_phase = 0;
      credit_changes_seen = credit_changes;
    end
    mode = (credit_mode == 1 && credit_override != 0) ? credit_override : credit_mode;
    case (mode)
      1: ready = 1'b1;
      2: ready = credit_lfsr[1:0] != 2'b00;
      3: ready = credit_phase == 0;
      default: ready = 1'b0;
    endcase
    credit_lfsr = {credit_lfsr[0] ^ credit_lfsr[2] ^ credit_lfsr[3] ^ credit_lfsr[5],
                   credit_lfsr[15:1]};
    credit_phase = (credit_phase >= credit_period - 1) ? 0 : credit_phase + 1;
    sym_ready <= ready;
  end

  // --------------------------------------------------------------------------
  // Register port monitor
  // --------------------------------------------------------------------------
  bit          request_1 = 1'b0;
  bit          request_2 = 1'b0;
  int          reset_age = 0;

  always @(posedge clk) begin
    bit request_0;
    request_0 = reg_req && rst_n;
    if (armed) begin
      if (reg_ack !== request_2)
        fail($sformatf("reg_ack is %b, expected %b two cycles after the request",
                       reg_ack, request_2));
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %h outside reg_ack", reg_rdata));
      if (!rst_n && reset_age >= RESET_SETTLE && sym_valid !== 1'b0)
        fail("sym_valid during reset");
      if (sym_valid === 1'b0 && {sym_i, sym_q, sym_weight} !== 34'h0)
        fail($sformatf("idle symbol outputs %h %h %h", sym_i, sym_q, sym_weight));
    end
    reset_age = rst_n ? 0 : reset_age + 1;
    request_2 = request_1;
    request_1 = request_0;
  end

  // --------------------------------------------------------------------------
  // Symbol checker
  // --------------------------------------------------------------------------
  int          switch_count = 0;
  int          switch_done = 0;
  int          segment = -1;
  int          segment_base = 0;
  int          next_segment_base = 0;
  int          segment_total = 0;
  int          segment_scenarios = 0;
  int          received = 0;
  int          segment_received = 0;
  int          interval = -1;
  int          interval_symbol = 0;
  bit          exhausted = 1'b0;
  int          scenario_base [SCENARIOS];
  bit          live [SCENARIOS];
  bit          switched [SCENARIOS];
  int          bench_credits = 0;
  bit          measuring = 1'b0;
  int          measure_first = 0;
  int          measure_last = 0;
  int          measure_count = 0;
  int          measured = 0;
  real         rate_min = 1.0e9;

  function automatic void close_measure();
    real rate;
    if (measuring && measure_count > 1) begin
      rate = real'(DATA_CHIPS) * real'(measure_count - 1)
           / (real'(measure_count) * real'(measure_last - measure_first));
      if (rate < rate_min)
        rate_min = rate;
      measured = measured + 1;
    end
    measuring = 1'b0;
  endfunction

  function automatic void open_segment();
    logic [47:0] header;
    close_measure();
    segment = segment + 1;
    segment_base = next_segment_base;
    header = expect_mem[segment_base];
    received = 0;
    interval = -1;
    if (header[47:40] != FLAG_SEGMENT[7:0]) begin
      exhausted = 1'b1;
      segment_total = 0;
      segment_scenarios = 0;
      return;
    end
    segment_total = int'(header[39:20]);
    segment_scenarios = int'(header[19:12]);
    if (segment_scenarios < 1 || segment_scenarios > SCENARIOS)
      fail($sformatf("segment %0d has %0d scenarios", segment, segment_scenarios));
    for (int s = 0; s < SCENARIOS; s++) begin
      scenario_base[s] = segment_base + 1 + s * (segment_total + 1);
      live[s] = s < segment_scenarios;
      switched[s] = 1'b0;
      if (s < segment_scenarios && expect_mem[scenario_base[s]][47:40] != FLAG_SCENARIO[7:0])
        fail($sformatf("expectation file damaged at entry %0d", scenario_base[s]));
    end
    next_segment_base = segment_base + 1 + segment_scenarios * (segment_total + 1);
  endfunction

  function automatic void check_symbol();
    logic [47:0] expected;
    logic [7:0]  flags;
    bit          zero;
    bit          match;
    bit          good;
    bit          any;
    string       detail;
    if (exhausted || received >= segment_total)
      fail($sformatf("unexpected symbol %h %h %h in segment %0d after %0d symbols",
                     sym_i, sym_q, sym_weight, segment, received));
    if (trace)
      $display("SYMBOL %0d %0d %0d %h %h %h", cycle, segment, received, sym_i, sym_q, sym_weight);
    zero = sym_i == 12'h0 && sym_q == 12'h0 && sym_weight == 10'h0;
    any = 1'b0;
    detail = "";
    expected = expect_mem[scenario_base[0] + 1 + received];
    if ((expected[47:40] & FLAG_FIRST[7:0]) != 0) begin
      close_measure();
      interval = interval + 1;
      interval_symbol = 0;
      measuring = (expected[47:40] & FLAG_MEASURE[7:0]) != 0;
      measure_first = cycle;
      measure_count = 0;
    end
    for (int s = 0; s < SCENARIOS; s++) begin
      if (live[s]) begin
        expected = expect_mem[scenario_base[s] + 1 + received];
        flags = expected[47:40];
        if ((flags & FLAG_FIRST[7:0]) != 0)
          switched[s] = 1'b0;
        match = sym_i == expected[35:24] && sym_q == expected[23:12]
             && sym_weight == expected[9:0];
        if ((flags & FLAG_ZERO[7:0]) != 0)
          good = zero;
        else if ((flags & FLAG_WINDOW[7:0]) != 0) begin
          if (switched[s])
            good = zero;
          else if (match)
            good = 1'b1;
          else begin
            good = zero;
            switched[s] = zero;
          end
        end else
          good = match;
        if (good)
          any = 1'b1;
        else begin
          live[s] = 1'b0;
          detail = {detail, $sformatf(" [scenario %0d: expected %h %h %h%s]", s,
                                      expected[35:24], expected[23:12], expected[9:0],
                                      (flags & FLAG_WINDOW[7:0]) != 0 ? " or zero" : "")};
        end
      end
    end
    if (!any) begin
      fail($sformatf("segment %0d symbol %0d (read %0d, symbol %0d): got %h %h %h%s",
                     segment, received, interval, interval_symbol, sym_i, sym_q,
                     sym_weight, detail));
      for (int s = 0; s < segment_scenarios; s++)
        live[s] = 1'b1;
    end
    if (measuring) begin
      measure_last = cycle;
      measure_count = measure_count + 1;
    end
    received = received + 1;
    interval_symbol = interval_symbol + 1;
    if (received == segment_total)
      close_measure();
  endfunction

  always @(posedge clk) begin
    if (switch_done != switch_count) begin
      open_segment();
      switch_done = switch_done + 1;
    end
    if (armed) begin
      if (!rst_n)
        bench_credits = 0;
      else begin
        if (sym_valid === 1'b1) begin
          if (bench_credits == 0)
            fail("symbol sent without a credit");
          bench_credits = bench_credits - 1;
          check_symbol();
        end else if (sym_valid !== 1'b0)
          fail("sym_valid is unknown");
        if (sym_ready && bench_credits < CREDIT_MAX)
          bench_credits = bench_credits + 1;
      end
    end
    segment_received <= received;
  end

  // scenario-dependent register values
  function automatic bit scenario_agrees(bit drops_field, logic [31:0] value,
                                         logic [31:0] base);
    int fewest;
    int most;
    int count;
    for (int s = 0; s < SCENARIOS; s++) begin
      if (live[s] && s < segment_scenarios) begin
        fewest = int'(expect_mem[scenario_base[s]][15:0]);
        most = int'(expect_mem[scenario_base[s]][31:16]);
        count = int'(value[15:0]) - int'(base);
        if (drops_field && count >= fewest && count <= most)
          return 1'b1;
        if (!drops_field && (value[3] ? most > 0 : fewest == 0))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Command process
  // --------------------------------------------------------------------------
  // Commands drive the slice inputs on the falling edge, because Verilator
  // runs nonblocking assignments of an initial block as blocking ones.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] value);
    reg_req    = 1'b1;
    reg_write  = write;
    reg_addr   = address;
    reg_strobe = write ? strobe : noise[27:24];
    reg_wdata  = write ? data : noise;
    @(negedge clk);
    reg_req    = 1'b0;
    reg_write  = noise[4];
    reg_addr   = noise[31:24];
    reg_strobe = noise[11:8];
    reg_wdata  = ~noise;
    @(negedge clk);
    if (reg_ack !== 1'b1)
      fail($sformatf("no answer to the access of address %h", address));
    value = reg_rdata;
    @(negedge clk);
  endtask

  initial begin : commands
    logic [79:0] command;
    logic [7:0]  op;
    logic [7:0]  x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] value;
    int          pc;
    pc = 0;
    @(negedge clk);
    forever begin
      if (pc >= COMMAND_DEPTH)
        fail("command script has no end");
      command = command_mem[pc];
      op = command[79:72];
      x = command[71:64];
      y = command[63:32];
      z = command[31:0];
      case (int'(op))
        OP_WAIT_CYCLE:
          while (cycle - 1 < int'(y))
            @(negedge clk);
        OP_WAIT_REL:
          repeat (int'(y))
            @(negedge clk);
        OP_WAIT_SYMBOLS:
          while (segment_received < int'(y))
            @(negedge clk);
        OP_WRITE:
          access(1'b1, x, y, z[3:0], value);
        OP_READ: begin
          access(1'b0, x, 32'h0, 4'h0, value);
          if ((value & z) !== (y & z))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", x, value, y, z));
        end
        OP_READ_STATUS: begin
          access(1'b0, x, 32'h0, 4'h0, value);
          if ((value & z) !== (y & z) || !scenario_agrees(1'b0, value, 32'h0))
            fail($sformatf("STATUS reads %h, expected %h with OVERRUN from the drops", value, y));
        end
        OP_READ_DROPS: begin
          access(1'b0, x, 32'h0, 4'h0, value);
          if (value[31:16] !== 16'h0 || !scenario_agrees(1'b1, value, y))
            fail($sformatf("DROPS reads %h, expected %0d and the drops of the segment",
                           value, y));
        end
        OP_CHIPRATE:
          chip_mode = int'(x);
        OP_CREDIT: begin
          credit_mode = int'(x);
          credit_period = int'(y);
          credit_changes = credit_changes + 1;
        end
        OP_RESET: begin
          rst_n = 1'b0;
          for (int i = 0; i < int'(y); i++) begin
            // a request inside the reset must be ignored
            if (z[0] && i == int'(y) / 2) begin
              reg_req    = 1'b1;
              reg_write  = 1'b1;
              reg_addr   = 8'h00;
              reg_strobe = 4'hF;
              reg_wdata  = 32'h0000_0101;
            end else
              reg_req = 1'b0;
            @(negedge clk);
          end
          reg_req = 1'b0;
          rst_n = 1'b1;
          armed = 1'b1;
        end
        OP_NEXT_SEGMENT:
          switch_count = switch_count + 1;
        OP_CREDITS_USED:
          if (bench_credits != 0)
            fail($sformatf("%0d credits unused at the end of a stall", bench_credits));
        OP_FINISH: begin
          while (received < segment_total && cycle < int'(y))
            @(negedge clk);
          repeat (DRAIN_CYCLES)
            @(negedge clk);
          if (received != segment_total)
            fail($sformatf("segment %0d gave %0d of %0d symbols", segment, received,
                           segment_total));
          if (!exhausted && expect_mem[next_segment_base][47:40] == FLAG_SEGMENT[7:0])
            fail("expected segments were not reached");
          finished = 1'b1;
          if (errors > 0)
            fail($sformatf("%0d errors", errors));
          if (measured > 0) begin
            $display("FIGURE chips_per_cycle %0.3f", rate_min);
            if (rate_min < 1.0)
              fail($sformatf("read-back rate %0.3f chips per cycle is below 1", rate_min));
          end
          $display("FIGURE cycles %0d", cycle);
          if (errors == 0)
            $display("BENCH PASS");
          $finish;
        end
        default:
          fail($sformatf("unknown command %h at %0d", op, pc));
      endcase
      pc = pc + 1;
    end
  end

endmodule
