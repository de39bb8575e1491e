// ============================================================================
// dsc_regs.sv : slice configuration and status registers
// ============================================================================

module dsc_regs #(
  parameter int INTERP_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [3:0]  strobe,
  input  logic [31:0] wdata,
  input  logic        frame_error,
  input  logic        drop_event,
  input  logic        interval_event,
  input  logic        sym_sent,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        enable,
  output logic        enable_sampled,
  output logic [17:0] seed_sampled,
  output logic [38:0] settings_sampled
);

  localparam logic [7:0] ADDR_CONTROL   = 8'h00;
  localparam logic [7:0] ADDR_FORMAT    = 8'h01;
  localparam logic [7:0] ADDR_LOOP      = 8'h02;
  localparam logic [7:0] ADDR_FREQ      = 8'h03;
  localparam logic [7:0] ADDR_SEED      = 8'h04;
  localparam logic [7:0] ADDR_STATUS    = 8'h08;
  localparam logic [7:0] ADDR_DROPS     = 8'h09;
  localparam logic [7:0] ADDR_INTERVALS = 8'h0a;
  localparam logic [7:0] ADDR_ID        = 8'h0f;

  localparam logic [7:0] REVISION = 8'd1;

  logic        write_access;
  logic [31:0] byte_mask;

  assign write_access = req && write;
  assign byte_mask    = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [31:0] control;
  logic [31:0] format;
  logic [31:0] loop;
  logic [31:0] freq;
  logic [31:0] seed;

  localparam logic [31:0] CONTROL_BITS = 32'h0000_0101;
  localparam logic [31:0] FORMAT_BITS  = 32'h001f_0f73;
  localparam logic [31:0] LOOP_BITS    = 32'h0001_0f0f;
  localparam logic [31:0] FREQ_BITS    = 32'h0000_ffff;
  localparam logic [31:0] SEED_BITS    = 32'h0003_ffff;

  localparam logic [31:0] LOOP_RESET = 32'h0000_0803;
  localparam logic [31:0] SEED_RESET = 32'h0000_0001;

  logic [4:0] config_write;

  assign config_write[0] = write_access && addr == ADDR_CONTROL;
  assign config_write[1] = write_access && addr == ADDR_FORMAT;
  assign config_write[2] = write_access && addr == ADDR_LOOP;
  assign config_write[3] = write_access && addr == ADDR_FREQ;
  assign config_write[4] = write_access && addr == ADDR_SEED;

  logic [4:0] config_clk;

  // Gates stay open in reset so that the reset values load.
  for (genvar r = 0; r < 5; r++) begin : g_config_gate
    dsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (config_write[r] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (config_clk[r])
    );
  end

  always_ff @(posedge config_clk[0]) begin
    if (!rst_n) begin
      control <= 32'd0;
    end else begin
      control <= ((control & ~byte_mask) | (wdata & byte_mask)) & CONTROL_BITS;
    end
  end

  always_ff @(posedge config_clk[1]) begin
    if (!rst_n) begin
      format <= 32'd0;
    end else begin
      format <= ((format & ~byte_mask) | (wdata & byte_mask)) & FORMAT_BITS;
    end
  end

  always_ff @(posedge config_clk[2]) begin
    if (!rst_n) begin
      loop <= LOOP_RESET;
    end else begin
      loop <= ((loop & ~byte_mask) | (wdata & byte_mask)) & LOOP_BITS;
    end
  end

  always_ff @(posedge config_clk[3]) begin
    if (!rst_n) begin
      freq <= 32'd0;
    end else begin
      freq <= ((freq & ~byte_mask) | (wdata & byte_mask)) & FREQ_BITS;
    end
  end

  always_ff @(posedge config_clk[4]) begin
    if (!rst_n) begin
      seed <= SEED_RESET;
    end else begin
      seed <= ((seed & ~byte_mask) | (wdata & byte_mask)) & SEED_BITS;
    end
  end

  assign enable = control[0];

  // --------------------------------------------------------------------------
  // Copies seen by the chip stream
  // --------------------------------------------------------------------------

  // A chip accepted in the cycle that answers a write still sees the old
  // value, so the copies trail the registers by two cycles.
  logic        written_1;
  logic        written_2;
  logic        copy_clk_1;
  logic        copy_clk_2;
  logic        enable_1;
  logic [17:0] seed_1;
  logic [38:0] settings_1;
  logic [38:0] settings_now;

  assign settings_now = {freq[15:0], loop[16], loop[11:8], loop[3:0], format[20:16],
                         format[11:8], format[6:4], format[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_1 <= 1'b0;
      written_2 <= 1'b0;
    end else begin
      written_1 <= |config_write;
      written_2 <= written_1;
    end
  end

  dsc_clock_gate u_copy_gate_1 (
    .clk       (clk),
    .enable    (written_1 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk_1)
  );

  dsc_clock_gate u_copy_gate_2 (
    .clk       (clk),
    .enable    (written_2 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk_2)
  );

  always_ff @(posedge copy_clk_1) begin
    if (!rst_n) begin
      enable_1   <= 1'b0;
      seed_1     <= SEED_RESET[17:0];
      settings_1 <= {16'd0, 1'b0, LOOP_RESET[11:8], LOOP_RESET[3:0], 14'd0};
    end else begin
      enable_1   <= enable;
      seed_1     <= seed[17:0];
      settings_1 <= settings_now;
    end
  end

  always_ff @(posedge copy_clk_2) begin
    if (!rst_n) begin
      enable_sampled   <= 1'b0;
      seed_sampled     <= SEED_RESET[17:0];
      settings_sampled <= {16'd0, 1'b0, LOOP_RESET[11:8], LOOP_RESET[3:0], 14'd0};
    end else begin
      enable_sampled   <= enable_1;
      seed_sampled     <= seed_1;
      settings_sampled <= settings_1;
    end
  end

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  logic        running;
  logic        frame_error_seen;
  logic        overrun_seen;
  logic [15:0] drops;
  logic [15:0] intervals;
  logic        status_write;
  logic        drops_write;

  assign status_write = write_access && addr == ADDR_STATUS && strobe[0];
  assign drops_write  = write_access && addr == ADDR_DROPS && strobe != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running          <= 1'b0;
      frame_error_seen <= 1'b0;
      overrun_seen     <= 1'b0;
      drops            <= 16'd0;
      intervals        <= 16'd0;
    end else begin
      if (!enable || frame_error) begin
        running <= 1'b0;
      end else if (sym_sent) begin
        running <= 1'b1;
      end

      // A new event wins over a write of 1 to its bit.
      if (frame_error) begin
        frame_error_seen <= 1'b1;
      end else if (status_write && wdata[2]) begin
        frame_error_seen <= 1'b0;
      end
      if (drop_event) begin
        overrun_seen <= 1'b1;
      end else if (status_write && wdata[3]) begin
        overrun_seen <= 1'b0;
      end

      if (drops_write) begin
        drops <= drop_event ? 16'd1 : 16'd0;
      end else if (drop_event && drops != 16'hffff) begin
        drops <= drops + 16'd1;
      end

      if (interval_event) begin
        intervals <= intervals + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data and answer
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (addr)
      ADDR_CONTROL:   read_value = control;
      ADDR_FORMAT:    read_value = format;
      ADDR_LOOP:      read_value = loop;
      ADDR_FREQ:      read_value = freq;
      ADDR_SEED:      read_value = seed;
      ADDR_STATUS:    read_value = {28'd0, overrun_seen, frame_error_seen, running, enable};
      ADDR_DROPS:     read_value = {16'd0, drops};
      ADDR_INTERVALS: read_value = {16'd0, intervals};
      ADDR_ID:        read_value = {16'd0, REVISION, 8'(INTERP_TAPS)};
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= req;
      reg_rdata <= (req && !write) ? read_value : 32'd0;
    end
  end

endmodule
