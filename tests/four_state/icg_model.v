// ============================================================================
// icg_model.v : four-state integrated clock gate model
// ============================================================================

// The enable is latched while the clock is low, so an unknown enable gives an
// unknown gated clock only in the cycle that it reaches.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(*) begin
    if (CLK !== 1'b1) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
