// ============================================================================
// dsc_sync.sv : two-stage synchronizer
// ============================================================================

module dsc_sync #(
  parameter int         WIDTH       = 1,
  parameter logic [0:0] RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  // Asynchronous clear, so that a reset reaches the output without a clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= {WIDTH{RESET_VALUE}};
      q     <= {WIDTH{RESET_VALUE}};
    end else begin
      stage <= d;
      q     <= stage;
    end
  end

endmodule
