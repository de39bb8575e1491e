// ============================================================================
// dsc_sync.sv : two-stage synchronizer
// ============================================================================

module dsc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  // No reset, so that each side always shows the other side's true state.
  // The minimum reset length flushes both stages.
  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule
