--- a/rtl/slice/dsc_regs.sv
+++ b/rtl/slice/dsc_regs.sv
@@ -17,12 +17,13 @@
   input  logic        drop_event,
   input  logic        interval_event,
   input  logic        sym_sent,
+  input  logic [7:0]  rate_word,
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
   output logic        enable,
   output logic        enable_sampled,
   output logic [17:0] seed_sampled,
-  output logic [38:0] settings_sampled
+  output logic [44:0] settings_sampled
 );
 
   localparam logic [7:0] ADDR_CONTROL   = 8'h00;
@@ -30,12 +31,13 @@
   localparam logic [7:0] ADDR_LOOP      = 8'h02;
   localparam logic [7:0] ADDR_FREQ      = 8'h03;
   localparam logic [7:0] ADDR_SEED      = 8'h04;
+  localparam logic [7:0] ADDR_RATE      = 8'h05;
   localparam logic [7:0] ADDR_STATUS    = 8'h08;
   localparam logic [7:0] ADDR_DROPS     = 8'h09;
   localparam logic [7:0] ADDR_INTERVALS = 8'h0a;
   localparam logic [7:0] ADDR_ID        = 8'h0f;
 
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   logic        write_access;
   logic [31:0] byte_mask;
@@ -52,28 +54,32 @@
   logic [31:0] loop;
   logic [31:0] freq;
   logic [31:0] seed;
+  logic [31:0] rate;
 
   localparam logic [31:0] CONTROL_BITS = 32'h0000_0101;
   localparam logic [31:0] FORMAT_BITS  = 32'h001f_0f73;
   localparam logic [31:0] LOOP_BITS    = 32'h0001_0f0f;
   localparam logic [31:0] FREQ_BITS    = 32'h0000_ffff;
   localparam logic [31:0] SEED_BITS    = 32'h0003_ffff;
+  localparam logic [31:0] RATE_BITS    = 32'h0000_001f;
 
   localparam logic [31:0] LOOP_RESET = 32'h0000_0803;
   localparam logic [31:0] SEED_RESET = 32'h0000_0001;
+  localparam logic [31:0] RATE_RESET = 32'h0000_0010;
 
-  logic [4:0] config_write;
+  logic [5:0] config_write;
 
   assign config_write[0] = write_access && addr == ADDR_CONTROL;
   assign config_write[1] = write_access && addr == ADDR_FORMAT;
   assign config_write[2] = write_access && addr == ADDR_LOOP;
   assign config_write[3] = write_access && addr == ADDR_FREQ;
   assign config_write[4] = write_access && addr == ADDR_SEED;
+  assign config_write[5] = write_access && addr == ADDR_RATE;
 
-  logic [4:0] config_clk;
+  logic [5:0] config_clk;
 
   // Gates stay open in reset so that the reset values load.
-  for (genvar r = 0; r < 5; r++) begin : g_config_gate
+  for (genvar r = 0; r < 6; r++) begin : g_config_gate
     dsc_clock_gate u_gate (
       .clk       (clk),
       .enable    (config_write[r] || !rst_n),
@@ -122,6 +128,14 @@
     end
   end
 
+  always_ff @(posedge config_clk[5]) begin
+    if (!rst_n) begin
+      rate <= RATE_RESET;
+    end else begin
+      rate <= ((rate & ~byte_mask) | (wdata & byte_mask)) & RATE_BITS;
+    end
+  end
+
   assign enable = control[0];
 
   // --------------------------------------------------------------------------
@@ -136,11 +150,14 @@
   logic        copy_clk_2;
   logic        enable_1;
   logic [17:0] seed_1;
-  logic [38:0] settings_1;
-  logic [38:0] settings_now;
+  logic [44:0] settings_1;
+  logic [44:0] settings_now;
+
+  localparam logic [44:0] SETTINGS_RESET = {16'd0, RATE_RESET[4:0], 2'd0, LOOP_RESET[11:8],
+                                            LOOP_RESET[3:0], 14'd0};
 
-  assign settings_now = {freq[15:0], loop[16], loop[11:8], loop[3:0], format[20:16],
-                         format[11:8], format[6:4], format[1:0]};
+  assign settings_now = {freq[15:0], rate[4:0], control[8], loop[16], loop[11:8], loop[3:0],
+                         format[20:16], format[11:8], format[6:4], format[1:0]};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -170,7 +187,7 @@
     if (!rst_n) begin
       enable_1   <= 1'b0;
       seed_1     <= SEED_RESET[17:0];
-      settings_1 <= {16'd0, 1'b0, LOOP_RESET[11:8], LOOP_RESET[3:0], 14'd0};
+      settings_1 <= SETTINGS_RESET;
     end else begin
       enable_1   <= enable;
       seed_1     <= seed[17:0];
@@ -182,7 +199,7 @@
     if (!rst_n) begin
       enable_sampled   <= 1'b0;
       seed_sampled     <= SEED_RESET[17:0];
-      settings_sampled <= {16'd0, 1'b0, LOOP_RESET[11:8], LOOP_RESET[3:0], 14'd0};
+      settings_sampled <= SETTINGS_RESET;
     end else begin
       enable_sampled   <= enable_1;
       seed_sampled     <= seed_1;
@@ -256,6 +273,7 @@
       ADDR_LOOP:      read_value = loop;
       ADDR_FREQ:      read_value = freq;
       ADDR_SEED:      read_value = seed;
+      ADDR_RATE:      read_value = {16'd0, rate_word, rate[7:0]};
       ADDR_STATUS:    read_value = {28'd0, overrun_seen, frame_error_seen, running, enable};
       ADDR_DROPS:     read_value = {16'd0, drops};
       ADDR_INTERVALS: read_value = {16'd0, intervals};
