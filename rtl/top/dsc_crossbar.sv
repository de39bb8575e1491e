// ============================================================================
// dsc_crossbar.sv : channelizer capture and per-slice port select
// ============================================================================

module dsc_crossbar (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [63:0] ch_i,
  input  logic [63:0] ch_q,
  input  logic [7:0]  ch_valid,
  input  logic [7:0]  ch_pilot,
  input  logic [7:0]  ch_slot,

  input  logic [17:0] route_port,

  output logic [47:0] chip_i,
  output logic [47:0] chip_q,
  output logic [5:0]  chip_valid,
  output logic [5:0]  chip_pilot,
  output logic [5:0]  chip_slot
);

  localparam int SLICES = 6;

  logic [1:0]  live_q;
  logic [63:0] port_i_q;
  logic [63:0] port_q_q;
  logic [7:0]  port_valid_q;
  logic [7:0]  port_pilot_q;
  logic [7:0]  port_slot_q;

  logic [47:0] select_i_q;
  logic [47:0] select_q_q;
  logic [5:0]  select_valid_q;
  logic [5:0]  select_pilot_q;
  logic [5:0]  select_slot_q;

  // west edge capture
  always_ff @(posedge clk) begin
    port_i_q     <= ch_i;
    port_q_q     <= ch_q;
    port_pilot_q <= ch_pilot;
    port_slot_q  <= ch_slot;
  end

  // Chips are dropped in reset and in the two cycles after its release.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live_q       <= 2'b00;
      port_valid_q <= '0;
    end else begin
      live_q       <= {live_q[0], 1'b1};
      port_valid_q <= live_q[1] ? ch_valid : 8'h00;
    end
  end

  // port select
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      select_i_q[8*s +: 8]  <= port_i_q[8*route_port[3*s +: 3] +: 8];
      select_q_q[8*s +: 8]  <= port_q_q[8*route_port[3*s +: 3] +: 8];
      select_valid_q[s]     <= port_valid_q[route_port[3*s +: 3]];
      select_pilot_q[s]     <= port_pilot_q[route_port[3*s +: 3]];
      select_slot_q[s]      <= port_slot_q[route_port[3*s +: 3]];
    end
  end

  assign chip_i     = select_i_q;
  assign chip_q     = select_q_q;
  assign chip_valid = select_valid_q;
  assign chip_pilot = select_pilot_q;
  assign chip_slot  = select_slot_q;

endmodule
