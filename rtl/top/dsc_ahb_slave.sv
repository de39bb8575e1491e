// ============================================================================
// dsc_ahb_slave.sv : AHB-Lite slave and request side of crossing
// ============================================================================

module dsc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        ahb_sel,
  input  logic [12:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  input  logic        core_up,
  output logic        req,
  output logic [2:0]  req_window,
  output logic [7:0]  req_addr,
  output logic        req_write,
  output logic [3:0]  req_strobe,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  localparam logic [2:0]  STATUS_WINDOW = 3'd7;
  localparam logic [10:0] STATUS_WORD   = 11'h700;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ERROR,
    PHASE_CORE
  } phase_t;

  phase_t      phase_q;
  logic        readyout_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic        req_q;
  logic        wdata_pending_q;

  logic        transfer;
  logic        size_ok;
  logic        status_hit;
  logic        core_hit;
  logic        refuse;
  logic        core_take;
  logic [3:0]  strobe;

  logic        address_clk;
  logic        wdata_clk;
  logic [2:0]  window_q;
  logic [7:0]  addr_q;
  logic        write_q;
  logic [3:0]  strobe_q;
  logic [31:0] wdata_q;

  // address phase decode
  assign transfer   = ahb_sel && ahb_trans[1] && ahb_ready && (phase_q == PHASE_IDLE);
  assign size_ok    = (ahb_size == 3'd0) ||
                      (ahb_size == 3'd1 && !ahb_addr[0]) ||
                      (ahb_size == 3'd2 && ahb_addr[1:0] == 2'b00);
  assign status_hit = ahb_addr[12:2] == STATUS_WORD;
  assign core_hit   = ahb_addr[12:10] != STATUS_WINDOW;
  assign refuse     = !size_ok || (!core_hit && !status_hit) || (core_hit && !core_up);
  assign core_take  = transfer && !refuse && core_hit;

  // byte strobes
  always_comb begin
    case (ahb_size[1:0])
      2'd0:    strobe = 4'b0001 << ahb_addr[1:0];
      2'd1:    strobe = ahb_addr[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  // data phase and handshake
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_q         <= PHASE_IDLE;
      readyout_q      <= 1'b1;
      resp_q          <= 1'b0;
      rdata_q         <= '0;
      req_q           <= 1'b0;
      wdata_pending_q <= 1'b0;
    end else begin
      wdata_pending_q <= core_take && ahb_write;
      rdata_q         <= '0;

      case (phase_q)
        PHASE_IDLE: begin
          if (transfer && refuse) begin
            phase_q    <= PHASE_ERROR;
            readyout_q <= 1'b0;
            resp_q     <= 1'b1;
          end else if (transfer && !core_hit) begin
            readyout_q <= 1'b1;
            resp_q     <= 1'b0;
            rdata_q    <= {31'd0, core_up && !ahb_write};
          end else if (transfer) begin
            phase_q    <= PHASE_CORE;
            readyout_q <= 1'b0;
            resp_q     <= 1'b0;
          end else begin
            readyout_q <= 1'b1;
            resp_q     <= 1'b0;
          end
        end

        PHASE_ERROR: begin
          phase_q    <= PHASE_IDLE;
          readyout_q <= 1'b1;
        end

        default: begin
          // A core reset ends the access. The request drops with it, so it
          // cannot be carried out once the core is released.
          if (!core_up) begin
            phase_q <= PHASE_ERROR;
            resp_q  <= 1'b1;
            req_q   <= 1'b0;
          end else if (req_q && ack) begin
            req_q <= 1'b0;
            if (resp_error) begin
              phase_q <= PHASE_ERROR;
              resp_q  <= 1'b1;
            end else begin
              phase_q    <= PHASE_IDLE;
              readyout_q <= 1'b1;
              rdata_q    <= write_q ? 32'd0 : resp_rdata;
            end
          end else if (!req_q && !ack) begin
            req_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // request payload, held while req is high
  dsc_clock_gate u_address_gate (
    .clk       (hclk),
    .enable    (core_take),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    window_q <= ahb_addr[12:10];
    addr_q   <= ahb_addr[9:2];
    write_q  <= ahb_write;
    strobe_q <= ahb_write ? strobe : 4'b0000;
  end

  dsc_clock_gate u_wdata_gate (
    .clk       (hclk),
    .enable    (wdata_pending_q),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= ahb_wdata;
  end

  // outputs
  assign ahb_readyout = readyout_q;
  assign ahb_rdata    = rdata_q;
  assign ahb_resp     = resp_q;
  assign req          = req_q;
  assign req_window   = window_q;
  assign req_addr     = addr_q;
  assign req_write    = write_q;
  assign req_strobe   = strobe_q;
  assign req_wdata    = wdata_q;

endmodule
