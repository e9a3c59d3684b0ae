// Caramel-RX chip top with its pad ring, receiver macro, clock tree heads and reset network.
module caramel_rx (
  inout  wire  [7:0]  adc_d_p,
  inout  wire  [7:0]  adc_d_n,
  inout  wire         adc_fco_p,
  inout  wire         adc_fco_n,
  inout  wire         adc_dco_p,
  inout  wire         adc_dco_n,
  inout  wire         rx_avdd,
  inout  wire         rx_avss,
  output logic [23:0] out_data,
  output logic        out_strobe,
  output logic        out_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        frame_clk,
  input  logic        rst_n,
  output logic        pll_lock,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_clk,
  input  logic [3:0]  scan_in
);

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd   u_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss   u_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd   u_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss   u_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd   u_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss   u_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd   u_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss   u_vss_w1 ();
  (* keep *) sg13g2_IOPadVdd   u_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss   u_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd   u_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss   u_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_n0 ();

  // RECEIVER MACRO PADS
  wire [7:0] rx_d_p;
  wire [7:0] rx_d_n;
  wire       rx_fco_p;
  wire       rx_fco_n;
  wire       rx_dco_p;
  wire       rx_dco_n;
  wire       rx_supply;
  wire       rx_ground;

  sg13g2_IOPadAnalog u_pad_adc_d_p [7:0] (
    .pad    (adc_d_p),
    .padres (rx_d_p)
  );

  sg13g2_IOPadAnalog u_pad_adc_d_n [7:0] (
    .pad    (adc_d_n),
    .padres (rx_d_n)
  );

  sg13g2_IOPadAnalog u_pad_adc_fco_p (
    .pad    (adc_fco_p),
    .padres (rx_fco_p)
  );

  sg13g2_IOPadAnalog u_pad_adc_fco_n (
    .pad    (adc_fco_n),
    .padres (rx_fco_n)
  );

  sg13g2_IOPadAnalog u_pad_adc_dco_p (
    .pad    (adc_dco_p),
    .padres (rx_dco_p)
  );

  sg13g2_IOPadAnalog u_pad_adc_dco_n (
    .pad    (adc_dco_n),
    .padres (rx_dco_n)
  );

  sg13g2_IOPadAnalog u_pad_rx_avdd (
    .pad    (rx_avdd),
    .padres (rx_supply)
  );

  sg13g2_IOPadAnalog u_pad_rx_avss (
    .pad    (rx_avss),
    .padres (rx_ground)
  );

  // INPUT PADS
  logic       sclk_in;
  logic       cs_n_in;
  logic       mosi_in;
  logic       frame_clk_in;
  logic       rst_n_in;
  logic       test_mode_in;
  logic       scan_en_in;
  logic       scan_clk_in;
  logic [3:0] scan_in_core;

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (sclk_in)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (cs_n_in)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (mosi_in)
  );

  sg13g2_IOPadIn u_pad_frame_clk (
    .pad (frame_clk),
    .p2c (frame_clk_in)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  sg13g2_IOPadIn u_pad_scan_clk (
    .pad (scan_clk),
    .p2c (scan_clk_in)
  );

  sg13g2_IOPadIn u_pad_scan_in [3:0] (
    .pad (scan_in),
    .p2c (scan_in_core)
  );

  // OUTPUT PADS
  logic [23:0] out_data_core;
  logic        out_strobe_core;
  logic        out_clk_core;
  logic        miso_core;
  logic        lock_core;

  sg13g2_IOPadOut16mA u_pad_out_data [23:0] (
    .pad (out_data),
    .c2p (out_data_core)
  );

  sg13g2_IOPadOut16mA u_pad_out_strobe (
    .pad (out_strobe),
    .c2p (out_strobe_core)
  );

  sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad (out_clk),
    .c2p (out_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_pll_lock (
    .pad (pll_lock),
    .c2p (lock_core)
  );

  // RECEIVER MACRO
  logic [143:0] rx_data;
  logic         rx_clk;
  logic [19:0]  rx_cfg;

  lvds_rx u_lvds_rx (
    .DCO_P   (rx_dco_p),
    .DCO_N   (rx_dco_n),
    .FCO_P   (rx_fco_p),
    .FCO_N   (rx_fco_n),
    .D_P     (rx_d_p),
    .D_N     (rx_d_n),
    .AVDD    (rx_supply),
    .AVSS    (rx_ground),
    .CFG     (rx_cfg),
    .RX_DATA (rx_data),
    .CLK_OUT (rx_clk)
  );

  // CORE CLOCK TRUNK
  logic core_clk;

  clk_mux u_core_clk_mux (
    .a   (rx_clk),
    .b   (scan_clk_in),
    .sel (test_mode_in),
    .y   (core_clk)
  );

  // SRAM CLOCK
`ifdef CARAMEL_DEEP
  // The 1024-word SRAMs take the receiver's clock through a test mux of their
  // own, ahead of the core clock's buffer and mux, so that they run far
  // enough ahead of their read registers for a one-cycle read.
  logic sram_clk;

  clk_mux u_sram_clk_mux (
    .a   (rx_clk),
    .b   (scan_clk_in),
    .sel (test_mode_in),
    .y   (sram_clk)
  );
`else
  logic sram_clk;

  assign sram_clk = core_clk;
`endif

  // UNIT CLOCK GATES
  logic [7:0] ch_en;
  logic [7:0] ch_en_next;
  logic [7:0] acc_req;
  logic [7:0] ch_clk_en;
  logic       any_en;
  logic [7:0] ch_clk;
  logic [7:0] ch_clk_n;
  logic       fl_clk;
  logic       fl_clk_n;
  logic       demod_clk;
  logic       resamp_clk;
  logic       framer_clk;

  logic [39:0] ch_en_hist;
  logic [7:0]  ch_en_hold;

  assign ch_clk_en  = ch_en | ch_en_hold | acc_req;
  assign any_en     = |ch_en;

  clk_gate u_gate_ch [7:0] (
    .clk     (core_clk),
    .en      (ch_clk_en),
    .test_en (scan_en_in),
    .gclk    (ch_clk)
  );

  clk_gate u_gate_fl (
    .clk     (core_clk),
    .en      (any_en),
    .test_en (scan_en_in),
    .gclk    (fl_clk)
  );

  clk_gate u_gate_demod (
    .clk     (core_clk),
    .en      (any_en),
    .test_en (scan_en_in),
    .gclk    (demod_clk)
  );

  clk_gate u_gate_resamp (
    .clk     (core_clk),
    .en      (any_en),
    .test_en (scan_en_in),
    .gclk    (resamp_clk)
  );

  clk_gate u_gate_framer (
    .clk     (core_clk),
    .en      (any_en),
    .test_en (scan_en_in),
    .gclk    (framer_clk)
  );

  // CAPTURE CLOCK INVERTERS
  clk_inv u_inv_ch [7:0] (
    .a (ch_clk),
    .y (ch_clk_n)
  );

  clk_inv u_inv_fl (
    .a (fl_clk),
    .y (fl_clk_n)
  );

  // SPI CLOCK
  logic spi_clk;
  logic spi_clk_n;

  clk_mux u_spi_clk_mux (
    .a   (sclk_in),
    .b   (scan_clk_in),
    .sel (test_mode_in),
    .y   (spi_clk)
  );

  clk_inv u_spi_clk_inv (
    .a (spi_clk),
    .y (spi_clk_n)
  );

  // RESETS
  // In test mode every asynchronous reset is taken from the pad, so that
  // shifting through the synchroniser or the soft-reset flop resets nothing.
  logic rst_sync_n;
  logic chip_rst_n;
  logic soft_rst;
  logic frame_strobe;
  logic soft_rst_q;
  logic dp_rst_func_n;
  logic dp_rst_n;
  logic spi_rst_func_n;
  logic spi_rst_n;

  reset_sync u_rst_sync (
    .clk        (core_clk),
    .rst_n      (rst_n_in),
    .rst_sync_n (rst_sync_n)
  );

  clk_mux u_chip_rst_mux (
    .a   (rst_sync_n),
    .b   (rst_n_in),
    .sel (test_mode_in),
    .y   (chip_rst_n)
  );

  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      soft_rst_q <= 1'b0;
    end else begin
      soft_rst_q <= soft_rst;
    end
  end

  assign dp_rst_func_n = rst_sync_n & ~soft_rst_q;

  clk_mux u_dp_rst_mux (
    .a   (dp_rst_func_n),
    .b   (rst_n_in),
    .sel (test_mode_in),
    .y   (dp_rst_n)
  );

  // The receiver's falling-edge release stages get a reset net of their own,
  // so that the half period from the synchroniser reaches only those stages.
  logic rx_release_rst_n;

  clk_mux u_rx_rst_mux (
    .a   (dp_rst_func_n),
    .b   (rst_n_in),
    .sel (test_mode_in),
    .y   (rx_release_rst_n)
  );

  // The shared datapath sits in reset while every channel is off, so that it
  // restarts from zero state when its clocks start again.
  logic any_en_q;
  logic shared_rst_func_n;
  logic shared_rst_n;

  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      any_en_q <= 1'b0;
    end else begin
      any_en_q <= any_en;
    end
  end

  assign shared_rst_func_n = dp_rst_func_n & any_en_q;

  clk_mux u_shared_rst_mux (
    .a   (shared_rst_func_n),
    .b   (rst_n_in),
    .sel (test_mode_in),
    .y   (shared_rst_n)
  );

  assign spi_rst_func_n = rst_sync_n & ~cs_n_in;

  clk_mux u_spi_rst_mux (
    .a   (spi_rst_func_n),
    .b   (rst_n_in),
    .sel (test_mode_in),
    .y   (spi_rst_n)
  );

  // CHANNEL CLOCK HOLD
  // A channel's clock runs five cycles past its disable, so that its skew
  // buffer sees the disable at a slot 0 and clears its output.
  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      ch_en_hist <= '0;
    end else begin
      ch_en_hist <= {ch_en_hist[31:0], ch_en};
    end
  end

  assign ch_en_hold = ch_en_hist[7:0] | ch_en_hist[15:8] | ch_en_hist[23:16] | ch_en_hist[31:24] | ch_en_hist[39:32];

  // SLOT COUNTER
  logic [1:0] slot;
  logic [1:0] slot_next;
  logic [4:0] phase24;
  logic       rephase;
  logic       rephase_late;

  slot_counter u_slots (
    .clk          (core_clk),
    .rst_n        (chip_rst_n),
    .rephase      (rephase),
    .rephase_late (rephase_late),
    .slot         (slot),
    .slot_next    (slot_next),
    .phase24      (phase24)
  );

  // LANE RECEIVER
  logic [2:0]  track_window;
  logic [1:0]  track_hyst;
  logic [95:0] words;
  logic        word_due;
  logic        aligned;
  logic [8:0]  settled;

  rx_front u_rx (
    .ch_clk        (ch_clk),
    .ch_clk_n      (ch_clk_n),
    .fl_clk        (fl_clk),
    .fl_clk_n      (fl_clk_n),
    .rst_n         (dp_rst_n),
    .release_rst_n (rx_release_rst_n),
    .test_mode     (test_mode_in),
    .scan_en       (scan_en_in),
    .slot          (slot),
    .ch_en         (ch_en),
    .rx_data       (rx_data),
    .track_window  (track_window),
    .track_hyst    (track_hyst),
    .words         (words),
    .word_valid    (),
    .word_due      (word_due),
    .aligned       (aligned),
    .rephase       (rephase),
    .rephase_late  (rephase_late),
    .settled       (settled)
  );

  // SKEW BUFFERS
  // Their SRAM inputs are registered a cycle ahead, so they also take the
  // datapath reset of the next cycle, which a soft reset gives.
  logic         dp_clear_next;
  logic [8*caramel_pkg::DELAY_W-1:0] delay;
  logic [95:0]  samples;
  logic         acc_we;
  logic [caramel_pkg::SKEW_ADDR_W-1:0] acc_addr;
  logic [15:0]  acc_wdata;
  logic [7:0]   acc_ack;
  logic [127:0] acc_rdata;

  assign dp_clear_next = ~test_mode_in & (soft_rst | soft_rst_q);

  skew_buf u_skew [7:0] (
    .clk         (ch_clk),
    .ram_clk     (core_clk),
    .sram_clk    (sram_clk),
    .rst_n       (dp_rst_n),
    .acc_rst_n   (chip_rst_n),
    .scan_en     (scan_en_in),
    .slot        (slot),
    .slot_next   (slot_next),
    .enable      (ch_en),
    .enable_next (ch_en_next),
    .clear_next  (dp_clear_next),
    .delay       (delay),
    .word_due    (word_due),
    .word        (words),
    .y           (samples),
    .acc_req     (acc_req),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_ack     (acc_ack),
    .acc_rdata   (acc_rdata)
  );

  // DEMODULATOR
  logic [31:0]  theta;
  logic [5:0]   nco_mult;
  logic [4:0]   cic_shift;
  logic [255:0] dec_data;
  logic         dec_load;

  demod u_demod (
    .clk       (demod_clk),
    .rst_n     (shared_rst_n),
    .scan_en   (scan_en_in),
    .slot      (slot),
    .phase24   (phase24),
    .theta     (theta),
    .nco_mult  (nco_mult),
    .cic_shift (cic_shift),
    .samples   (samples),
    .dec_data  (dec_data),
    .dec_load  (dec_load)
  );

  // RESAMPLER AND FRAMER
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic        frame_missing;
  logic        overrun;
  logic [23:0] bus_data;

  resampler u_resamp (
    .clk           (core_clk),
    .farrow_clk    (resamp_clk),
    .framer_clk    (framer_clk),
    .rst_n         (dp_rst_n),
    .shared_rst_n  (shared_rst_n),
    .scan_en       (scan_en_in),
    .phase24       (phase24),
    .frame_clk     (frame_clk_in),
    .kp            (kp),
    .ki            (ki),
    .frame_strobe  (frame_strobe),
    .dec_data      (dec_data),
    .dec_load      (dec_load),
    .theta         (theta),
    .lock          (lock_core),
    .frame_missing (frame_missing),
    .overrun       (overrun),
    .bus_data      (bus_data),
    .bus_strobe    (out_strobe_core),
    .bus_clk       (out_clk_core)
  );

  // SCAN OUTPUTS
  // The scan-in pads feed these muxes straight until the chains are stitched
  // after placement, which puts each chain between its scan-in and its mux.
  assign out_data_core[23:4] = bus_data[23:4];
  assign out_data_core[3:0]  = test_mode_in ? scan_in_core : bus_data[3:0];

  // REGISTER FILE
  // The MISO flop shifts on the falling scan clock edge while the chains
  // shift, half a period late for the tester, so the pin is held low then.
  logic miso_shift;

  assign miso_core = miso_shift & ~test_mode_in;

  spi_regs u_regs (
    .clk           (core_clk),
    .rst_n         (chip_rst_n),
    .scan_en       (scan_en_in),
    .spi_clk       (spi_clk),
    .spi_clk_n     (spi_clk_n),
    .spi_rst_n     (spi_rst_n),
    .spi_mosi      (mosi_in),
    .spi_miso      (miso_shift),
    .soft_rst      (soft_rst),
    .frame_strobe  (frame_strobe),
    .ch_en         (ch_en),
    .ch_en_next    (ch_en_next),
    .nco_mult      (nco_mult),
    .cic_shift     (cic_shift),
    .kp            (kp),
    .ki            (ki),
    .track_window  (track_window),
    .track_hyst    (track_hyst),
    .rx_cfg        (rx_cfg),
    .delay         (delay),
    .lock          (lock_core),
    .frame_missing (frame_missing),
    .aligned       (aligned),
    .settled       (settled),
    .overrun       (overrun),
    .acc_req       (acc_req),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata)
  );

endmodule
