// ============================================================================
// dsc_top.sv : six slices, AHB slave, crossbar and aggregator
// ============================================================================

module dsc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [63:0] ch_i,
  input  logic [63:0] ch_q,
  input  logic [7:0]  ch_valid,
  input  logic [7:0]  ch_pilot,
  input  logic [7:0]  ch_slot,

  output logic [23:0] fec_i,
  output logic [23:0] fec_q,
  output logic [19:0] fec_weight,
  output logic [5:0]  fec_slice,
  output logic [1:0]  fec_valid,
  input  logic [1:0]  fec_ready,

  input  logic        ahb_sel,
  input  logic [31:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int SLICES = 6;

  // Bursts are taken as single transfers and protection is not checked, so
  // ahb_burst and ahb_prot are unread. Only ahb_addr[12:0] is decoded.

  logic         core_sync_n;
  logic         core_up_q;
  logic         core_up_hclk;
  logic         ahb_up_clk;
  logic         master_reset_n;
  logic         crossbar_reset_n;
  logic         aggregator_release_n;
  logic         aggregator_reset_q;
  logic         aggregator_reset_n;

  logic         req_hclk;
  logic         req_clk;
  logic [2:0]   req_window;
  logic [7:0]   req_addr;
  logic         req_write;
  logic [3:0]   req_strobe;
  logic [31:0]  req_wdata;
  logic         ack_clk;
  logic         ack_hclk;
  logic [31:0]  resp_rdata;
  logic         resp_error;

  logic [5:0]   master_req;
  logic         master_write;
  logic [7:0]   master_addr;
  logic [3:0]   master_strobe;
  logic [31:0]  master_wdata;
  logic [5:0]   master_ack;
  logic [191:0] master_rdata;

  logic [17:0]  route_port;
  logic [17:0]  crossbar_route_port;
  logic [5:0]   route_fec;
  logic [5:0]   aggregator_route_fec;
  logic [5:0]   fifo_empty;
  logic [5:0]   master_fifo_empty;
  logic [5:0]   link_busy;
  logic [5:0]   master_link_busy;

  logic [47:0]  crossbar_chip_i;
  logic [47:0]  crossbar_chip_q;
  logic [5:0]   crossbar_chip_valid;
  logic [5:0]   crossbar_chip_pilot;
  logic [5:0]   crossbar_chip_slot;

  logic [5:0]   fifo_valid;
  logic [203:0] fifo_data;
  logic [5:0]   fifo_credit;

  logic [5:0]   slice_rst_n;
  logic [47:0]  slice_chip_i;
  logic [47:0]  slice_chip_q;
  logic [5:0]   slice_chip_valid;
  logic [5:0]   slice_chip_pilot;
  logic [5:0]   slice_chip_slot;
  logic [71:0]  slice_sym_i;
  logic [71:0]  slice_sym_q;
  logic [59:0]  slice_sym_weight;
  logic [5:0]   slice_sym_valid;
  logic [5:0]   slice_sym_ready;
  logic [5:0]   slice_reg_req;
  logic [5:0]   slice_reg_write;
  logic [47:0]  slice_reg_addr;
  logic [23:0]  slice_reg_strobe;
  logic [191:0] slice_reg_wdata;
  logic [191:0] slice_reg_rdata;
  logic [5:0]   slice_reg_ack;
  logic [39:0]  scan_link;

  // ==========================================================================
  // Resets
  // ==========================================================================

  dsc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  // root of the core reset tree
  always_ff @(posedge clk) begin
    core_up_q <= core_sync_n;
  end

  // The synchronizers are never cleared, so that a reset of one side does
  // not hide the state of the other.

  dsc_sync #(
    .WIDTH (1)
  ) u_core_up_sync (
    .clk   (hclk),
    .d     (core_up_q),
    .q     (core_up_hclk)
  );

  dsc_sync #(
    .WIDTH (1)
  ) u_ahb_up_sync (
    .clk   (clk),
    .d     (hresetn),
    .q     (ahb_up_clk)
  );

  // The slices, the crossbar and the register master see the root two
  // stages later and leave reset in one cycle.
  dsc_pipe #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_master_reset_pipe (
    .clk      (clk),
    .data_in  (core_up_q),
    .data_out (master_reset_n)
  );

  dsc_pipe #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_crossbar_reset_pipe (
    .clk      (clk),
    .data_in  (core_up_q),
    .data_out (crossbar_reset_n)
  );

  // The aggregator enters reset one cycle after the root, so that fec_valid
  // falls by the third edge. It leaves reset one cycle after the slices, so
  // that its first credits cannot reach a slice that is still in reset.
  dsc_pipe #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_aggregator_reset_pipe (
    .clk      (clk),
    .data_in  (core_up_q),
    .data_out (aggregator_release_n)
  );

  always_ff @(posedge clk) begin
    aggregator_reset_q <= core_up_q && aggregator_release_n;
  end

  assign aggregator_reset_n = aggregator_reset_q;

  // ==========================================================================
  // Register access
  // ==========================================================================

  dsc_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr[12:0]),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .core_up      (core_up_hclk),
    .req          (req_hclk),
    .req_window   (req_window),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_strobe   (req_strobe),
    .req_wdata    (req_wdata),
    .ack          (ack_hclk),
    .resp_rdata   (resp_rdata),
    .resp_error   (resp_error)
  );

  dsc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .d     (req_hclk),
    .q     (req_clk)
  );

  dsc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (hclk),
    .d     (ack_clk),
    .q     (ack_hclk)
  );

  dsc_reg_master u_reg_master (
    .clk          (clk),
    .reset_n      (master_reset_n),
    .scan_en      (scan_en),
    .req          (req_clk),
    .ahb_up       (ahb_up_clk),
    .req_window   (req_window),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_strobe   (req_strobe),
    .req_wdata    (req_wdata),
    .ack          (ack_clk),
    .resp_rdata   (resp_rdata),
    .resp_error   (resp_error),
    .slice_req    (master_req),
    .slice_write  (master_write),
    .slice_addr   (master_addr),
    .slice_strobe (master_strobe),
    .slice_wdata  (master_wdata),
    .slice_ack    (master_ack),
    .slice_rdata  (master_rdata),
    .fifo_empty   (master_fifo_empty),
    .link_busy    (master_link_busy),
    .route_port   (route_port),
    .route_fec    (route_fec)
  );

  // ==========================================================================
  // Configuration and status along the spine
  // ==========================================================================

  dsc_pipe #(
    .WIDTH  (18),
    .STAGES (2)
  ) u_route_port_pipe (
    .clk      (clk),
    .data_in  (route_port),
    .data_out (crossbar_route_port)
  );

  dsc_pipe #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_route_fec_pipe (
    .clk      (clk),
    .data_in  (route_fec),
    .data_out (aggregator_route_fec)
  );

  dsc_pipe #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_fifo_empty_pipe (
    .clk      (clk),
    .data_in  (fifo_empty),
    .data_out (master_fifo_empty)
  );

  dsc_pipe #(
    .WIDTH  (6),
    .STAGES (1)
  ) u_link_busy_pipe (
    .clk      (clk),
    .data_in  (link_busy),
    .data_out (master_link_busy)
  );

  // ==========================================================================
  // Chip and symbol streams
  // ==========================================================================

  dsc_crossbar u_crossbar (
    .clk        (clk),
    .reset_n    (crossbar_reset_n),
    .ch_i       (ch_i),
    .ch_q       (ch_q),
    .ch_valid   (ch_valid),
    .ch_pilot   (ch_pilot),
    .ch_slot    (ch_slot),
    .route_port (crossbar_route_port),
    .chip_i     (crossbar_chip_i),
    .chip_q     (crossbar_chip_q),
    .chip_valid (crossbar_chip_valid),
    .chip_pilot (crossbar_chip_pilot),
    .chip_slot  (crossbar_chip_slot)
  );

  dsc_aggregator u_aggregator (
    .clk        (clk),
    .reset_n    (aggregator_reset_n),
    .scan_en    (scan_en),
    .sym_valid  (fifo_valid),
    .sym_data   (fifo_data),
    .sym_credit (fifo_credit),
    .route_fec  (aggregator_route_fec),
    .fifo_empty (fifo_empty),
    .fec_i      (fec_i),
    .fec_q      (fec_q),
    .fec_weight (fec_weight),
    .fec_slice  (fec_slice),
    .fec_valid  (fec_valid),
    .fec_ready  (fec_ready)
  );

  // slice column c is 0 to 2 from west to east in both rows
  for (genvar s = 0; s < SLICES; s++) begin : g_link
    dsc_slice_link #(
      .COLUMN (s % 3)
    ) u_link (
      .clk                 (clk),
      .core_reset_n        (core_up_q),
      .crossbar_chip_i     (crossbar_chip_i[8*s +: 8]),
      .crossbar_chip_q     (crossbar_chip_q[8*s +: 8]),
      .crossbar_chip_valid (crossbar_chip_valid[s]),
      .crossbar_chip_pilot (crossbar_chip_pilot[s]),
      .crossbar_chip_slot  (crossbar_chip_slot[s]),
      .master_req          (master_req[s]),
      .master_write        (master_write),
      .master_addr         (master_addr),
      .master_strobe       (master_strobe),
      .master_wdata        (master_wdata),
      .master_ack          (master_ack[s]),
      .master_rdata        (master_rdata[32*s +: 32]),
      .busy                (link_busy[s]),
      .fifo_valid          (fifo_valid[s]),
      .fifo_data           (fifo_data[34*s +: 34]),
      .fifo_credit         (fifo_credit[s]),
      .slice_rst_n         (slice_rst_n[s]),
      .chip_i              (slice_chip_i[8*s +: 8]),
      .chip_q              (slice_chip_q[8*s +: 8]),
      .chip_valid          (slice_chip_valid[s]),
      .chip_pilot          (slice_chip_pilot[s]),
      .chip_slot           (slice_chip_slot[s]),
      .sym_i               (slice_sym_i[12*s +: 12]),
      .sym_q               (slice_sym_q[12*s +: 12]),
      .sym_weight          (slice_sym_weight[10*s +: 10]),
      .sym_valid           (slice_sym_valid[s]),
      .sym_ready           (slice_sym_ready[s]),
      .reg_req             (slice_reg_req[s]),
      .reg_write           (slice_reg_write[s]),
      .reg_addr            (slice_reg_addr[8*s +: 8]),
      .reg_strobe          (slice_reg_strobe[4*s +: 4]),
      .reg_wdata           (slice_reg_wdata[32*s +: 32]),
      .reg_rdata           (slice_reg_rdata[32*s +: 32]),
      .reg_ack             (slice_reg_ack[s])
    );
  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  dsc_slice u_slice_0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .chip_i     (slice_chip_i[7:0]),
    .chip_q     (slice_chip_q[7:0]),
    .chip_valid (slice_chip_valid[0]),
    .chip_pilot (slice_chip_pilot[0]),
    .chip_slot  (slice_chip_slot[0]),
    .sym_i      (slice_sym_i[11:0]),
    .sym_q      (slice_sym_q[11:0]),
    .sym_weight (slice_sym_weight[9:0]),
    .sym_valid  (slice_sym_valid[0]),
    .sym_ready  (slice_sym_ready[0]),
    .reg_req    (slice_reg_req[0]),
    .reg_write  (slice_reg_write[0]),
    .reg_addr   (slice_reg_addr[7:0]),
    .reg_strobe (slice_reg_strobe[3:0]),
    .reg_wdata  (slice_reg_wdata[31:0]),
    .reg_rdata  (slice_reg_rdata[31:0]),
    .reg_ack    (slice_reg_ack[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_link[7:0])
  );

  dsc_slice u_slice_1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .chip_i     (slice_chip_i[15:8]),
    .chip_q     (slice_chip_q[15:8]),
    .chip_valid (slice_chip_valid[1]),
    .chip_pilot (slice_chip_pilot[1]),
    .chip_slot  (slice_chip_slot[1]),
    .sym_i      (slice_sym_i[23:12]),
    .sym_q      (slice_sym_q[23:12]),
    .sym_weight (slice_sym_weight[19:10]),
    .sym_valid  (slice_sym_valid[1]),
    .sym_ready  (slice_sym_ready[1]),
    .reg_req    (slice_reg_req[1]),
    .reg_write  (slice_reg_write[1]),
    .reg_addr   (slice_reg_addr[15:8]),
    .reg_strobe (slice_reg_strobe[7:4]),
    .reg_wdata  (slice_reg_wdata[63:32]),
    .reg_rdata  (slice_reg_rdata[63:32]),
    .reg_ack    (slice_reg_ack[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[7:0]),
    .scan_out   (scan_link[15:8])
  );

  dsc_slice u_slice_2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .chip_i     (slice_chip_i[23:16]),
    .chip_q     (slice_chip_q[23:16]),
    .chip_valid (slice_chip_valid[2]),
    .chip_pilot (slice_chip_pilot[2]),
    .chip_slot  (slice_chip_slot[2]),
    .sym_i      (slice_sym_i[35:24]),
    .sym_q      (slice_sym_q[35:24]),
    .sym_weight (slice_sym_weight[29:20]),
    .sym_valid  (slice_sym_valid[2]),
    .sym_ready  (slice_sym_ready[2]),
    .reg_req    (slice_reg_req[2]),
    .reg_write  (slice_reg_write[2]),
    .reg_addr   (slice_reg_addr[23:16]),
    .reg_strobe (slice_reg_strobe[11:8]),
    .reg_wdata  (slice_reg_wdata[95:64]),
    .reg_rdata  (slice_reg_rdata[95:64]),
    .reg_ack    (slice_reg_ack[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[15:8]),
    .scan_out   (scan_link[23:16])
  );

  dsc_slice u_slice_3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .chip_i     (slice_chip_i[31:24]),
    .chip_q     (slice_chip_q[31:24]),
    .chip_valid (slice_chip_valid[3]),
    .chip_pilot (slice_chip_pilot[3]),
    .chip_slot  (slice_chip_slot[3]),
    .sym_i      (slice_sym_i[47:36]),
    .sym_q      (slice_sym_q[47:36]),
    .sym_weight (slice_sym_weight[39:30]),
    .sym_valid  (slice_sym_valid[3]),
    .sym_ready  (slice_sym_ready[3]),
    .reg_req    (slice_reg_req[3]),
    .reg_write  (slice_reg_write[3]),
    .reg_addr   (slice_reg_addr[31:24]),
    .reg_strobe (slice_reg_strobe[15:12]),
    .reg_wdata  (slice_reg_wdata[127:96]),
    .reg_rdata  (slice_reg_rdata[127:96]),
    .reg_ack    (slice_reg_ack[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[23:16]),
    .scan_out   (scan_link[31:24])
  );

  dsc_slice u_slice_4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .chip_i     (slice_chip_i[39:32]),
    .chip_q     (slice_chip_q[39:32]),
    .chip_valid (slice_chip_valid[4]),
    .chip_pilot (slice_chip_pilot[4]),
    .chip_slot  (slice_chip_slot[4]),
    .sym_i      (slice_sym_i[59:48]),
    .sym_q      (slice_sym_q[59:48]),
    .sym_weight (slice_sym_weight[49:40]),
    .sym_valid  (slice_sym_valid[4]),
    .sym_ready  (slice_sym_ready[4]),
    .reg_req    (slice_reg_req[4]),
    .reg_write  (slice_reg_write[4]),
    .reg_addr   (slice_reg_addr[39:32]),
    .reg_strobe (slice_reg_strobe[19:16]),
    .reg_wdata  (slice_reg_wdata[159:128]),
    .reg_rdata  (slice_reg_rdata[159:128]),
    .reg_ack    (slice_reg_ack[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[31:24]),
    .scan_out   (scan_link[39:32])
  );

  dsc_slice u_slice_5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .chip_i     (slice_chip_i[47:40]),
    .chip_q     (slice_chip_q[47:40]),
    .chip_valid (slice_chip_valid[5]),
    .chip_pilot (slice_chip_pilot[5]),
    .chip_slot  (slice_chip_slot[5]),
    .sym_i      (slice_sym_i[71:60]),
    .sym_q      (slice_sym_q[71:60]),
    .sym_weight (slice_sym_weight[59:50]),
    .sym_valid  (slice_sym_valid[5]),
    .sym_ready  (slice_sym_ready[5]),
    .reg_req    (slice_reg_req[5]),
    .reg_write  (slice_reg_write[5]),
    .reg_addr   (slice_reg_addr[47:40]),
    .reg_strobe (slice_reg_strobe[23:20]),
    .reg_wdata  (slice_reg_wdata[191:160]),
    .reg_rdata  (slice_reg_rdata[191:160]),
    .reg_ack    (slice_reg_ack[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[39:32]),
    .scan_out   (scan_out[7:0])
  );

  // The flow stitches the top's own flops into chain 8.
  assign scan_out[8] = 1'b0;

endmodule
