// ============================================================================
// dsc_sym_fifo.sv : per-slice symbol FIFO with credit return
// ============================================================================

module dsc_sym_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [33:0] push_data,
  input  logic        pop,
  output logic [33:0] head_data,
  output logic        nonempty,
  output logic        credit
);

  // Sixteen entries: a head register that the FEC ports read directly, and
  // fifteen behind it, so the storage mux stays out of the merge path.
  localparam int         STORE   = 15;
  localparam logic [3:0] LAST    = 4'(STORE - 1);
  localparam logic [4:0] CREDITS = 5'd16;

  logic [STORE*34-1:0] store_data;
  logic [33:0]         store_head;
  logic [3:0]          write_index_q;
  logic [3:0]          read_index_q;
  logic [3:0]          stored_q;
  logic                head_valid_q;
  logic [33:0]         head_q;
  logic                head_free;
  logic                refill;
  logic                bypass;
  logic                store;
  logic [4:0]          owed_q;
  logic                credit_q;

  // Each push writes the entry at the write index. A symbol that goes
  // straight to the head leaves the index in place, and the next push
  // writes over it.
  for (genvar e = 0; e < STORE; e++) begin : g_entry
    logic        entry_clk;
    logic [33:0] entry_q;

    dsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_index_q == 4'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign store_data[34*e +: 34] = entry_q;
  end

  assign store_head = store_data[34*read_index_q +: 34];

  // head and storage moves
  assign head_free = !head_valid_q || pop;
  assign refill    = head_free && stored_q != 4'd0;
  assign bypass    = head_free && stored_q == 4'd0 && push;
  assign store     = push && !bypass;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      stored_q      <= '0;
      head_valid_q  <= 1'b0;
    end else begin
      if (store) begin
        write_index_q <= (write_index_q == LAST) ? 4'd0 : write_index_q + 4'd1;
      end
      if (refill) begin
        read_index_q <= (read_index_q == LAST) ? 4'd0 : read_index_q + 4'd1;
      end
      if (store && !refill) begin
        stored_q <= stored_q + 4'd1;
      end else if (refill && !store) begin
        stored_q <= stored_q - 4'd1;
      end
      if (head_free) begin
        head_valid_q <= refill || bypass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= (stored_q != 4'd0) ? store_head : push_data;
    end
  end

  // Every entry is owed to the slice as a credit after reset, then one
  // more per entry read. One credit leaves per cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed_q   <= CREDITS;
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop || owed_q != 5'd0;
      if (owed_q != 5'd0 && !pop) begin
        owed_q <= owed_q - 5'd1;
      end
    end
  end

  assign head_data = head_q;
  assign nonempty  = head_valid_q;
  assign credit    = credit_q;

endmodule
