diff -ru a/rtl/caramel_pkg.sv b/rtl/caramel_pkg.sv
--- a/rtl/caramel_pkg.sv
+++ b/rtl/caramel_pkg.sv
@@ -10,7 +10,7 @@
 
   // IDENTIFICATION
   localparam logic [15:0] CHIP_ID  = 16'hCA12;
-  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [7:0]  REVISION = 8'd2;
   localparam logic [3:0]  CHANNELS = 4'd8;
 
   // REGISTER ADDRESSES
diff -ru a/rtl/caramel_rx.sv b/rtl/caramel_rx.sv
--- a/rtl/caramel_rx.sv
+++ b/rtl/caramel_rx.sv
@@ -300,6 +300,7 @@
   logic rst_sync_n;
   logic chip_rst_n;
   logic soft_rst;
+  logic frame_strobe;
   logic soft_rst_q;
   logic dp_rst_func_n;
   logic dp_rst_n;
@@ -501,6 +502,7 @@
     .frame_clk     (frame_clk_in),
     .kp            (kp),
     .ki            (ki),
+    .frame_strobe  (frame_strobe),
     .dec_data      (dec_data),
     .dec_load      (dec_load),
     .theta         (theta),
@@ -534,6 +536,7 @@
     .spi_mosi      (mosi_in),
     .spi_miso      (miso_shift),
     .soft_rst      (soft_rst),
+    .frame_strobe  (frame_strobe),
     .ch_en         (ch_en),
     .nco_mult      (nco_mult),
     .cic_shift     (cic_shift),
diff -ru a/rtl/out_framer.sv b/rtl/out_framer.sv
--- a/rtl/out_framer.sv
+++ b/rtl/out_framer.sv
@@ -7,6 +7,7 @@
   input  logic [15:0] y,
   input  logic        y_valid,
   input  logic        y_first,
+  input  logic        frame_strobe,   // strobe every word of a frame
   output logic        start,
   output logic        overrun,
   output logic [23:0] bus_data,
@@ -85,7 +86,7 @@
       if (raise) begin
         if (advance | launch) begin
           bus_data   <= word_data;
-          bus_strobe <= launch;
+          bus_strobe <= launch | frame_strobe;
           word       <= word_next;
           sending    <= 1'b1;
         end else begin
diff -ru a/rtl/resampler.sv b/rtl/resampler.sv
--- a/rtl/resampler.sv
+++ b/rtl/resampler.sv
@@ -10,6 +10,7 @@
   input  logic         frame_clk,
   input  logic [4:0]   kp,
   input  logic [4:0]   ki,
+  input  logic         frame_strobe,
   input  logic [255:0] dec_data,
   input  logic         dec_load,
   output logic [31:0]  theta,
@@ -69,6 +70,7 @@
     .y          (y),
     .y_valid    (y_valid),
     .y_first    (y_first),
+    .frame_strobe (frame_strobe),
     .start      (start),
     .overrun    (overrun),
     .bus_data   (bus_data),
diff -ru a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -12,6 +12,7 @@
   output logic         spi_miso,
 
   output logic         soft_rst,
+  output logic         frame_strobe,
   output logic [7:0]   ch_en,
   output logic [5:0]   nco_mult,
   output logic [4:0]   cic_shift,
@@ -194,6 +195,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       soft_rst     <= 1'b0;
+      frame_strobe <= 1'b0;
       ch_en        <= 8'd0;
       nco_mult     <= NCO_MULT_RESET;
       cic_shift    <= CIC_SHIFT_RESET;
@@ -211,7 +213,8 @@
     end else if (write_pulse) begin
       case (wr_addr)
         REG_CTRL: begin
-          soft_rst <= wr_data[0];
+          soft_rst     <= wr_data[0];
+          frame_strobe <= wr_data[1];
         end
         REG_CH_EN: begin
           ch_en <= wr_data[7:0];
@@ -337,7 +340,7 @@
     case (rd_addr)
       REG_ID:          read_value = CHIP_ID;
       REG_INFO:        read_value = INFO_VALUE;
-      REG_CTRL:        read_value = {15'd0, soft_rst};
+      REG_CTRL:        read_value = {14'd0, frame_strobe, soft_rst};
       REG_CH_EN:       read_value = {8'd0, ch_en};
       REG_STATUS:      read_value = {11'd0, overrun_flag, sram_busy, aligned, frame_missing, lock};
       REG_LANE_STATUS: read_value = {7'd0, settled};
