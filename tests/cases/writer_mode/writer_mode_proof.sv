// ============================================================================
// writer_mode_proof.sv : chip writer mode never reaches 3
// ============================================================================

module writer_mode_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        enable,
  input logic [17:0] seed,
  input logic        chip_valid,
  input logic [7:0]  chip_i,
  input logic [7:0]  chip_q,
  input logic        chip_pilot,
  input logic        chip_slot
);

  dsc_chip_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .seed           (seed),
    .chip_valid     (chip_valid),
    .chip_i         (chip_i),
    .chip_q         (chip_q),
    .chip_pilot     (chip_pilot),
    .chip_slot      (chip_slot),
    .acquire        (),
    .frame_error    (),
    .accepted       (),
    .settings_write (),
    .pilot_valid    (),
    .pilot_first    (),
    .pilot_last     (),
    .descrambled_i  (),
    .descrambled_q  (),
    .write_valid    (),
    .write_word     (),
    .write_data     ()
  );

  // Reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The mode is unknown before the first edge, so it is checked from the
  // second cycle on. Reset stays free after the first cycle.
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (u_writer.mode != 2'd3);
    end
  end

endmodule
