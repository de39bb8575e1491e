// ============================================================================
// dsc_ring.sv : chip ring, write buffer and read-back mux
// ============================================================================

module dsc_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [9:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [9:0]  read_word,
  input  logic [1:0]  read_sub,
  output logic [7:0]  chip_i,
  output logic [7:0]  chip_q
);

  // --------------------------------------------------------------------------
  // Write buffer of two words
  // --------------------------------------------------------------------------

  logic [1:0]  pending;
  logic [9:0]  head_word;
  logic [63:0] head_data;
  logic [9:0]  tail_word;
  logic [63:0] tail_data;
  logic        head_write;
  logic        head_load;
  logic        tail_load;

  assign head_write = pending[0] && !(read && read_word[1:0] == head_word[1:0]);
  assign head_load  = write_valid && (!pending[0] || (head_write && !pending[1]));
  assign tail_load  = write_valid && !head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
    end else begin
      pending[0] <= (pending[0] && !head_write) || pending[1] || write_valid;
      pending[1] <= (pending[1] && !head_write) || tail_load;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= write_word;
      head_data <= write_data;
    end else if (head_write && pending[1]) begin
      head_word <= tail_word;
      head_data <= tail_data;
    end
    if (tail_load) begin
      tail_word <= write_word;
      tail_data <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Banks, reads win over writes
  // --------------------------------------------------------------------------

  logic [63:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here  = read && read_word[1:0] == 2'(b);
    assign write_here = head_write && head_word[1:0] == 2'(b);

    dsc_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .select     (read_here || write_here),
      .write      (!read_here),
      .row        (read_here ? read_word[9:2] : head_word[9:2]),
      .write_data (head_data),
      .read_data  (bank_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Read return and chip select
  // --------------------------------------------------------------------------

  logic        read_q2;
  logic        read_q3;
  logic [1:0]  bank_q2;
  logic [1:0]  bank_q3;
  logic [1:0]  sub_q2;
  logic [1:0]  sub_q3;
  logic [1:0]  sub_q4;
  logic [63:0] word_q4;
  logic [15:0] lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q2 <= 1'b0;
      read_q3 <= 1'b0;
    end else begin
      read_q2 <= read;
      read_q3 <= read_q2;
    end
  end

  always_ff @(posedge clk) begin
    bank_q2 <= read_word[1:0];
    bank_q3 <= bank_q2;
    sub_q2  <= read_sub;
    sub_q3  <= sub_q2;
    sub_q4  <= sub_q3;
  end

  // Read data, bank mux and capture share the cycle after the macro edge.
  always_ff @(posedge clk) begin
    if (read_q3) begin
      word_q4 <= bank_data[bank_q3];
    end
  end

  assign lane = word_q4[16*sub_q4 +: 16];

  always_ff @(posedge clk) begin
    chip_i <= lane[7:0];
    chip_q <= lane[15:8];
  end

endmodule
