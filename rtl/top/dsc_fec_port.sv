// ============================================================================
// dsc_fec_port.sv : round-robin merge onto one FEC port
// ============================================================================

module dsc_fec_port #(
  parameter logic PORT = 1'b0
) (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [5:0]   route_fec,
  input  logic [5:0]   fifo_nonempty,
  input  logic [203:0] fifo_head,
  output logic [5:0]   fifo_pop,

  output logic [11:0]  fec_i,
  output logic [11:0]  fec_q,
  output logic [9:0]   fec_weight,
  output logic [2:0]   fec_slice,
  output logic         fec_valid,
  input  logic         fec_ready
);

  localparam int SLICES = 6;

  logic [5:0]  above_q;
  logic [5:0]  request;
  logic [5:0]  request_above;
  logic [5:0]  grant;
  logic        take;
  logic [36:0] incoming;

  logic        out_valid_q;
  logic [36:0] out_data_q;
  logic        skid_valid_q;
  logic [36:0] skid_data_q;
  logic        out_load;

  // Slices are taken in order starting after the one served last. The pick
  // is made from registered state only, so fec_ready stays off this path.
  assign request       = fifo_nonempty & ~(route_fec ^ {SLICES{PORT}}) & {SLICES{!skid_valid_q}};
  assign request_above = request & above_q;
  assign grant         = (request_above != 6'd0) ? (request_above & (~request_above + 6'd1))
                                                 : (request & (~request + 6'd1));
  assign take          = request != 6'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_q <= '0;
    end else if (take) begin
      above_q <= ~(grant | (grant - 6'd1));
    end
  end

  // granted head with its slice tag
  always_comb begin
    incoming = '0;
    for (int s = 0; s < SLICES; s++) begin
      incoming |= grant[s] ? {fifo_head[34*s +: 34], 3'(s)} : 37'd0;
    end
  end

  // output and skid registers
  assign out_load = !out_valid_q || fec_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= skid_valid_q || take;
      end
      if (skid_valid_q) begin
        skid_valid_q <= !fec_ready;
      end else begin
        skid_valid_q <= take && out_valid_q && !fec_ready;
      end
    end
  end

  // The output fields are 0 whenever fec_valid is 0, in reset as well.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_data_q <= '0;
    end else if (out_load) begin
      out_data_q <= skid_valid_q ? skid_data_q : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= incoming;
    end
  end

  assign fifo_pop   = grant;
  assign fec_valid  = out_valid_q;
  assign fec_i      = out_data_q[36:25];
  assign fec_q      = out_data_q[24:13];
  assign fec_weight = out_data_q[12:3];
  assign fec_slice  = out_data_q[2:0];

endmodule
