// Four-state check that the chip reset alone takes every control output and the core timeline out of X.
`timescale 1ns/1ps

module xcheck_tb;

  localparam real DCO_HALF_NS   = 8.33 / 2.0;
  localparam real SCAN_HALF_NS  = 20.0;
  localparam real SCLK_HALF_NS  = 25.0;
  localparam real FRAME_HALF_NS = 400.0;
  localparam int  IDLE_CYCLES   = 20;          // clocks running before reset, state unknown
  localparam int  RESET_CYCLES  = 4;
  localparam int  RUN_CYCLES    = 1600;
  localparam int  MESSAGES      = 20;
  localparam int  ADC_WORDS     = 2048;        // a ramp on every lane, longer than the run

  localparam logic [6:0]  REG_ID    = 7'h00;
  localparam logic [6:0]  REG_INFO  = 7'h01;
  localparam logic [6:0]  REG_CTRL  = 7'h02;
  localparam logic [6:0]  REG_CH_EN = 7'h03;
  localparam logic [15:0] ID_VALUE  = 16'hCA12;
  localparam logic [15:0] FRAME_STROBE = 16'h0002;   // CTRL[1] from revision 2 on

  // PINS
  logic        dco = 1'b0;
  logic        scan_clk = 1'b0;
  logic        frame_clk = 1'b0;
  logic        sclk = 1'b0;
  logic        cs_n = 1'b1;
  logic        mosi = 1'b0;
  logic        rst_n = 1'b1;
  wire  [23:0] out_data;
  wire         out_strobe;
  wire         out_clk;
  wire         miso;
  wire         pll_lock;

  wire         dco_p = dco;
  wire         dco_n = ~dco;
  wire  [7:0]  lane_p = 8'h00;
  wire  [7:0]  lane_n = 8'hFF;
  wire         fco_p = 1'b0;
  wire         fco_n = 1'b1;
  wire         avdd = 1'b1;
  wire         avss = 1'b0;

  caramel_rx dut (
    .adc_d_p    (lane_p),
    .adc_d_n    (lane_n),
    .adc_fco_p  (fco_p),
    .adc_fco_n  (fco_n),
    .adc_dco_p  (dco_p),
    .adc_dco_n  (dco_n),
    .rx_avdd    (avdd),
    .rx_avss    (avss),
    .out_data   (out_data),
    .out_strobe (out_strobe),
    .out_clk    (out_clk),
    .spi_sclk   (sclk),
    .spi_cs_n   (cs_n),
    .spi_mosi   (mosi),
    .spi_miso   (miso),
    .frame_clk  (frame_clk),
    .rst_n      (rst_n),
    .pll_lock   (pll_lock),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_clk   (scan_clk),
    .scan_in    (4'b0000)
  );

  // CLOCKS
  initial forever #(DCO_HALF_NS) dco = ~dco;
  initial forever #(SCAN_HALF_NS) scan_clk = ~scan_clk;
  initial forever #(FRAME_HALF_NS) frame_clk = ~frame_clk;

  // CONTROL STATE
  // Hierarchical taps on the state that the chip reset defines and that the
  // outputs above do not show until a channel runs.
  wire [1:0]  slot       = dut.u_slots.slot;
  wire [4:0]  phase24    = dut.u_slots.phase24;
  wire        rephase    = dut.u_slots.rephase;
  wire        late       = dut.u_slots.rephase_late;
  wire        dpll_lock  = dut.u_resamp.u_dpll.lock;
  wire [31:0] theta      = dut.theta;
  wire        chip_rst_n = dut.chip_rst_n;
  wire        dp_rst_n   = dut.dp_rst_n;
  wire        shared_rst = dut.shared_rst_n;
  wire [7:0]  ch_en      = dut.ch_en;
  wire [7:0]  ch_en_hold = dut.ch_en_hold;
  wire [7:0]  acc_req    = dut.acc_req;
  wire        soft_rst   = dut.soft_rst;
  wire [5:0]  nco_mult   = dut.nco_mult;
  wire [4:0]  cic_shift  = dut.cic_shift;
  wire [4:0]  kp         = dut.kp;
  wire [4:0]  ki         = dut.ki;
  wire [19:0] rx_cfg     = dut.rx_cfg;
  wire        missing    = dut.frame_missing;
  wire        overrun    = dut.overrun;
  wire        aligned    = dut.aligned;
  wire        frame_strobe = dut.u_regs.frame_strobe;

  int errors = 0;
  int checks = 0;
  bit quiet = 1'b1;                          // every channel still off
  int strobes = 0;

  always @(posedge out_strobe) strobes++;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGES) $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic string bits(logic [63:0] value, int width);
    string text = "";
    for (int index = width - 1; index >= 0; index--) text = {text, $sformatf("%b", value[index])};
    return text;
  endfunction

  function automatic void expect_known(string name, logic [63:0] value, int width);
    logic [63:0] mask = (64'd1 << width) - 64'd1;
    checks++;
    if ($isunknown(value & mask)) fail($sformatf("%s is %s", name, bits(value, width)));
  endfunction

  function automatic void expect_value(string name, logic [63:0] value, logic [63:0] wanted, int width);
    logic [63:0] mask = (64'd1 << width) - 64'd1;
    checks++;
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("%s is %s, expected %s", name, bits(value, width), bits(wanted, width)));
  endfunction

  function automatic void check_pins(bit in_reset);
    expect_known("out_data", out_data, 24);
    expect_known("out_strobe", out_strobe, 1);
    expect_known("out_clk", out_clk, 1);
    expect_known("spi_miso", miso, 1);
    expect_known("pll_lock", pll_lock, 1);

    if (quiet) begin
      expect_value("out_data", out_data, 0, 24);
      expect_value("out_strobe", out_strobe, 0, 1);
      expect_value("out_clk", out_clk, 0, 1);
    end
    if (in_reset) begin
      expect_value("spi_miso", miso, 0, 1);
      expect_value("pll_lock", pll_lock, 0, 1);
    end
  endfunction

  function automatic void check_state();
    expect_known("slot counter", slot, 2);
    expect_known("decimation position", phase24, 5);
    expect_known("DPLL lock", dpll_lock, 1);
    expect_known("DPLL phase", theta, 32);
    expect_known("chip reset", chip_rst_n, 1);
    expect_known("datapath reset", dp_rst_n, 1);
    expect_known("shared datapath reset", shared_rst, 1);
    expect_known("channel enables", ch_en, 8);
    expect_known("channel clock hold", ch_en_hold, 8);
    expect_known("SRAM access requests", acc_req, 8);
    expect_known("soft reset", soft_rst, 1);
    expect_known("NCO_MULT", nco_mult, 6);
    expect_known("CIC_SHIFT", cic_shift, 5);
    expect_known("DPLL_GAIN.KP", kp, 5);
    expect_known("DPLL_GAIN.KI", ki, 5);
    expect_known("RX_CFG", rx_cfg, 20);
    expect_known("STATUS.FRAME_MISSING", missing, 1);
    expect_known("STATUS.OVERRUN", overrun, 1);
    expect_known("STATUS.WORD_ALIGNED", aligned, 1);
    expect_known("CTRL.FRAME_STROBE", frame_strobe, 1);
  endfunction

  // SPI FRAMES
  task automatic spi_frame(input logic [31:0] command, output logic [15:0] data);
    data = 'x;
    cs_n = 1'b0;
    #(SCLK_HALF_NS);
    for (int index = 31; index >= 0; index--) begin
      mosi = command[index];
      #(SCLK_HALF_NS);
      sclk = 1'b1;
      if (index < 16) data[index] = miso;
      #(SCLK_HALF_NS);
      sclk = 1'b0;
      expect_known("spi_miso in a frame", miso, 1);
    end
    #(SCLK_HALF_NS);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * SCLK_HALF_NS);
  endtask

  // SEQUENCE
  logic [15:0] id;
  logic [15:0] info;
  logic [15:0] ctrl;
  logic [15:0] unused;

  initial begin
    for (int lane = 0; lane < adc_lanes_pkg::DATA_LANES; lane++)
      for (int index = 0; index < ADC_WORDS; index++)
        adc_lanes_pkg::words[lane][index] = 12'((index * 37 + lane * 101) % 4096);

    repeat (IDLE_CYCLES) @(posedge dco);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge dco);
      check_pins(1);
    end
    rst_n = 1'b1;

    // Two synchroniser stages, then cycle 0.
    repeat (2) @(posedge dco);
    @(negedge dco);
    check_state();
    check_pins(0);
    expect_value("chip reset", chip_rst_n, 1, 1);
    expect_value("DPLL lock", dpll_lock, 0, 1);

    // The timeline must run from cycle 0, which also shows that the reset
    // was released and the core clock reaches the counters. The frame lane's
    // first word boundary sets the grid once, to slot 1, or slot 2 for a
    // boundary found late, with the position three apart from the slot.
    fork
      begin
        int grid = 0;
        int rephases = 0;
        for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
          expect_value("slot counter", slot, grid % 3, 2);
          expect_value("decimation position", phase24, grid % 24, 5);
          if (rephase === 1'b1) begin
            rephases++;
            grid = grid + 1 + (5 + (late ? 2 : 1) - grid % 3) % 3;
          end else begin
            grid = grid + 1;
          end
          @(negedge dco);
          check_pins(0);
          check_state();
        end
        if (rephases != 1) fail($sformatf("the grid was set %0d times, not once", rephases));
      end
      begin
        repeat (40) @(posedge dco);
        spi_frame({1'b1, REG_ID, 24'h000000}, id);
        expect_known("ID read", id, 16);
        expect_value("ID read", id, ID_VALUE, 16);

        // The datapath leaves its reset when a channel is enabled, and its
        // outputs must stay known from there on as well.
        quiet = 1'b0;
        strobes = 0;
        spi_frame({1'b0, REG_CH_EN, 8'h00, 16'h00FF}, unused);

        // CTRL still holds its reset value. From revision 2 on, its bit 1
        // makes the strobe mark every word of a frame, and earlier revisions
        // ignore the bit and read it as 0.
        spi_frame({1'b1, REG_INFO, 24'h000000}, info);
        expect_known("INFO read", info, 16);
        spi_frame({1'b1, REG_CTRL, 24'h000000}, ctrl);
        expect_value("CTRL read after reset", ctrl, 16'h0000, 16);
        spi_frame({1'b0, REG_CTRL, 8'h00, FRAME_STROBE}, unused);
        spi_frame({1'b1, REG_CTRL, 24'h000000}, ctrl);
        expect_value("CTRL read after the FRAME_STROBE write", ctrl, info[15:8] >= 8'd2 ? FRAME_STROBE : 16'h0000, 16);
      end
    join

    // The lanes must have aligned and frames left, or the checks after the
    // enable saw an idle datapath.
    expect_value("channel enables", ch_en, 8'hFF, 8);
    expect_value("STATUS.WORD_ALIGNED", aligned, 1, 1);
    if (strobes == 0) fail("no frame was sent after the channels were enabled");

    if (errors > 0 || checks == 0) begin
      $error("xcheck: %0d of %0d checks failed", errors, checks);
    end else begin
      $display("xcheck: PASS, %0d checks, no unknown control state after reset or in %0d frames", checks, strobes);
    end
    $finish;
  end

endmodule
