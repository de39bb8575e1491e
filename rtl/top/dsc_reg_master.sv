// ============================================================================
// dsc_reg_master.sv : core-side register master and top registers
// ============================================================================

module dsc_reg_master (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         req,
  input  logic         ahb_up,
  input  logic [2:0]   req_window,
  input  logic [7:0]   req_addr,
  input  logic         req_write,
  input  logic [3:0]   req_strobe,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  resp_rdata,
  output logic         resp_error,

  output logic [5:0]   slice_req,
  output logic         slice_write,
  output logic [7:0]   slice_addr,
  output logic [3:0]   slice_strobe,
  output logic [31:0]  slice_wdata,
  input  logic [5:0]   slice_ack,
  input  logic [191:0] slice_rdata,

  input  logic [5:0]   fifo_empty,
  input  logic [5:0]   link_busy,
  output logic [17:0]  route_port,
  output logic [5:0]   route_fec
);

  localparam int          SLICES      = 6;
  localparam logic [2:0]  TOP_WINDOW  = 3'd6;
  localparam logic [7:0]  EMPTY_ADDR  = 8'h06;
  localparam logic [7:0]  ID_ADDR     = 8'h07;
  localparam logic [31:0] TOP_ID      = 32'h0000_D5C6;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_SLICE,
    STEP_TOP,
    STEP_DONE
  } step_t;

  step_t       step_q;
  logic        armed_q;
  logic        ack_q;
  logic [31:0] resp_rdata_q;
  logic        resp_error_q;
  logic [5:0]  slice_req_q;
  logic [5:0]  target_q;
  logic [5:0]  enable_shadow_q;
  logic [2:0]  route_port_q [SLICES];
  logic [5:0]  route_fec_q;

  logic        take;
  logic        capture_clk;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [3:0]  strobe_q;
  logic [31:0] wdata_q;

  logic        slice_answer;
  logic [31:0] slice_answer_data;
  logic        route_hit;
  logic [2:0]  route_index;
  logic        route_free;
  logic        route_refused;
  logic [31:0] top_rdata;

  // request capture
  assign take = (step_q == STEP_IDLE) && req && armed_q && ahb_up;

  dsc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q  <= req_write;
    addr_q   <= req_addr;
    strobe_q <= req_strobe;
    wdata_q  <= req_wdata;
  end

  // slice answer
  assign slice_answer = |(slice_ack & target_q);

  always_comb begin
    slice_answer_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      slice_answer_data |= target_q[s] ? slice_rdata[32*s +: 32] : 32'd0;
    end
  end

  // top registers
  assign route_index   = addr_q[2:0];
  assign route_hit     = (addr_q[7:3] == 5'd0) && (route_index < 3'd6);
  assign route_free    = !enable_shadow_q[route_index] && fifo_empty[route_index] && !link_busy[route_index];
  assign route_refused = write_q && route_hit && !route_free;

  always_comb begin
    if (write_q) begin
      top_rdata = '0;
    end else if (route_hit) begin
      top_rdata = {23'd0, route_fec_q[route_index], 5'd0, route_port_q[route_index]};
    end else if (addr_q == EMPTY_ADDR) begin
      top_rdata = {26'd0, fifo_empty};
    end else if (addr_q == ID_ADDR) begin
      top_rdata = TOP_ID;
    end else begin
      top_rdata = '0;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_q      <= STEP_IDLE;
      armed_q     <= 1'b0;
      ack_q       <= 1'b0;
      slice_req_q <= '0;
      target_q    <= '0;
    end else begin
      slice_req_q <= '0;

      // A request is taken only after req has been seen low, so one that
      // was raised before a core reset is never carried out after it.
      if (!req) begin
        armed_q <= 1'b1;
      end else if (take) begin
        armed_q <= 1'b0;
      end

      case (step_q)
        STEP_IDLE: begin
          if (take && req_window == TOP_WINDOW) begin
            step_q <= STEP_TOP;
          end else if (take) begin
            step_q      <= STEP_SLICE;
            slice_req_q <= 6'b000001 << req_window;
            target_q    <= 6'b000001 << req_window;
          end
        end

        STEP_SLICE: begin
          if (slice_answer) begin
            ack_q  <= ahb_up;
            step_q <= STEP_IDLE;
            if (ahb_up) begin
              step_q <= STEP_DONE;
            end
          end
        end

        STEP_TOP: begin
          ack_q  <= ahb_up;
          step_q <= STEP_IDLE;
          if (ahb_up) begin
            step_q <= STEP_DONE;
          end
        end

        default: begin
          if (!req) begin
            ack_q  <= 1'b0;
            step_q <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // The answer is kept through a core reset. An acknowledge that is already
  // on its way into hclk must still find the data it was sent with.
  always_ff @(posedge clk) begin
    if (step_q == STEP_SLICE && slice_answer) begin
      resp_rdata_q <= slice_answer_data;
      resp_error_q <= 1'b0;
    end else if (step_q == STEP_TOP) begin
      resp_rdata_q <= top_rdata;
      resp_error_q <= route_refused;
    end
  end

  // copy of each slice's CONTROL.ENABLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_shadow_q <= '0;
    end else if (take && req_write && req_window != TOP_WINDOW && req_addr == 8'h00 && req_strobe[0]) begin
      enable_shadow_q[req_window] <= req_wdata[0];
    end
  end

  // ROUTE registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < SLICES; s++) begin
        route_port_q[s] <= 3'(s);
        route_fec_q[s]  <= s >= SLICES / 2;
      end
    end else if (step_q == STEP_TOP && write_q && route_hit && route_free) begin
      if (strobe_q[0]) begin
        route_port_q[route_index] <= wdata_q[2:0];
      end
      if (strobe_q[1]) begin
        route_fec_q[route_index] <= wdata_q[8];
      end
    end
  end

  // outputs
  assign ack        = ack_q;
  assign resp_rdata = resp_rdata_q;
  assign resp_error = resp_error_q;
  assign slice_req    = slice_req_q;
  assign slice_write  = write_q;
  assign slice_addr   = addr_q;
  assign slice_strobe = strobe_q;
  assign slice_wdata  = wdata_q;

  for (genvar s = 0; s < SLICES; s++) begin : g_route
    assign route_port[3*s +: 3] = route_port_q[s];
  end

  assign route_fec = route_fec_q;

endmodule
