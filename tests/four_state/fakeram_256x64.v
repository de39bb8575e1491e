// ============================================================================
// fakeram_256x64.v : four-state bank model for RTL simulation
// ============================================================================

// The kit's model ORs each write into the old word, so unknown contents never
// clear. This one replaces the word, and turns unknown controls into unknown
// contents and read data.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  integer    row;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= 64'bx;
        end
        rd_out <= 64'bx;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= 64'bx;
        end
      end
      rd_out <= 64'bx;
    end
  end

endmodule
