module ports_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.33;
  localparam real SCLK_HALF_NS = 25.0;
  localparam real SCAN_HALF_NS = 20.0;
  localparam int  REPORT_MAX = 20;

  // REGISTER ADDRESSES
  localparam int REG_CTRL = 'h02;
  localparam int REG_CH_EN = 'h03;
  localparam int REG_STATUS = 'h04;
  localparam int REG_LANE_STATUS = 'h05;
  localparam int REG_NCO_MULT = 'h06;
  localparam int REG_CIC_SHIFT = 'h07;
  localparam int REG_DPLL_GAIN = 'h08;
  localparam int REG_TRACK = 'h09;
  localparam int REG_RX_CFG_LO = 'h0A;
  localparam int REG_RX_CFG_HI = 'h0B;
  localparam int REG_SRAM_ADDR = 'h0C;
  localparam int REG_SRAM_WDATA = 'h0D;
  localparam int REG_SRAM_CMD = 'h0E;
  localparam int REG_SRAM_RDATA = 'h0F;
  localparam int REG_DELAY0 = 'h10;
  localparam int REG_SCRATCH = 'h18;

  // PINS
  logic        dco = 0;
  logic        sclk = 0;
  logic        cs_n = 1;
  logic        mosi = 0;
  logic        frame_clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        scan_clk = 0;
  logic  [3:0] scan_in = '0;

  wire         dco_p = dco;
  wire         dco_n = ~dco;
  wire  [7:0]  lane_p = 8'h00;
  wire  [7:0]  lane_n = 8'hFF;
  wire         fco_p = 1'b0;
  wire         fco_n = 1'b1;
  wire         avdd = 1'b1;
  wire         avss = 1'b0;

  // DESIGNS
  wire  [23:0] data_new, data_ref;
  wire         strobe_new, strobe_ref;
  wire         out_clk_new, out_clk_ref;
  wire         miso_new, miso_ref;
  wire         lock_new, lock_ref;

  caramel_rx dut (
    .adc_d_p (lane_p), .adc_d_n (lane_n), .adc_fco_p (fco_p), .adc_fco_n (fco_n),
    .adc_dco_p (dco_p), .adc_dco_n (dco_n), .rx_avdd (avdd), .rx_avss (avss),
    .out_data (data_new), .out_strobe (strobe_new), .out_clk (out_clk_new),
    .spi_sclk (sclk), .spi_cs_n (cs_n), .spi_mosi (mosi), .spi_miso (miso_new),
    .frame_clk (frame_clk), .rst_n (rst_n), .pll_lock (lock_new),
    .test_mode (test_mode), .scan_en (scan_en), .scan_clk (scan_clk), .scan_in (scan_in)
  );

  r20_caramel_rx reference (
    .adc_d_p (lane_p), .adc_d_n (lane_n), .adc_fco_p (fco_p), .adc_fco_n (fco_n),
    .adc_dco_p (dco_p), .adc_dco_n (dco_n), .rx_avdd (avdd), .rx_avss (avss),
    .out_data (data_ref), .out_strobe (strobe_ref), .out_clk (out_clk_ref),
    .spi_sclk (sclk), .spi_cs_n (cs_n), .spi_mosi (mosi), .spi_miso (miso_ref),
    .frame_clk (frame_clk), .rst_n (rst_n), .pll_lock (lock_ref),
    .test_mode (test_mode), .scan_en (scan_en), .scan_clk (scan_clk), .scan_in (scan_in)
  );

  // RUN STATE
  string  case_name = "random";
  int     seed = 1;
  int     operations = 200;
  int     scan_en_cycles = 1;
  longint cycle = 0;
  longint compared = 0;
  int     mismatches = 0;
  string  step = "power-up";
  bit     comparing = 1;

  // CLOCKS
  initial begin
    #10.0;
    forever begin
      dco = 1'b1;
      #(PERIOD_NS / 2.0);
      dco = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  always @(posedge dco) cycle++;

  real frame_half_ns = 400.0;
  bit  frame_running = 1;

  initial begin
    #137.0;
    forever begin
      #(frame_half_ns);
      if (frame_running) frame_clk = ~frame_clk;
    end
  end

  // COMPARISON
  // Every port is compared in the middle of each core cycle, and MISO also
  // half an SCLK period after each falling SCLK edge.
  function automatic void compare(string where);
    logic [27:0] seen_new, seen_ref;
    seen_new = {data_new, strobe_new, out_clk_new, miso_new, lock_new};
    seen_ref = {data_ref, strobe_ref, out_clk_ref, miso_ref, lock_ref};
    if (!comparing) return;
    compared++;
    if (seen_new !== seen_ref) begin
      mismatches++;
      if (mismatches <= REPORT_MAX)
        $display("ports_tb: MISMATCH %s cycle %0d t=%0.2f ns step '%s': out_data %h/%h out_strobe %b/%b out_clk %b/%b spi_miso %b/%b pll_lock %b/%b (new/reference)",
                 where, cycle, $realtime, step, data_new, data_ref, strobe_new, strobe_ref,
                 out_clk_new, out_clk_ref, miso_new, miso_ref, lock_new, lock_ref);
    end
  endfunction

  int strobes = 0;
  int lock_cycles = 0;
  int miso_highs = 0;

  always @(negedge dco) begin
    compare("core");
    if (lock_ref === 1'b1) lock_cycles++;
  end

  always @(posedge strobe_ref) strobes++;
  always @(posedge miso_ref) miso_highs++;
  always @(negedge sclk) begin
    #(SCLK_HALF_NS - 1.0);
    compare("spi");
  end

  // ADC STIMULUS
  task automatic fill_lanes(int span);
    for (int lane = 0; lane < adc_lanes_pkg::DATA_LANES; lane++)
      for (int index = 0; index < adc_lanes_pkg::WORDS; index++)
        adc_lanes_pkg::words[lane][index] = 12'(2048 + int'($urandom_range(2 * span)) - span);
  endtask

  // SPI
  task automatic spi_frame(bit read, int address, int data, int edges = 32);
    logic [31:0] word = {read, 7'(address), 8'h00, 16'(data)};
    cs_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
      mosi = (i < 32) ? word[31 - i] : 1'b1;
      #(SCLK_HALF_NS);
      sclk = 1'b1;
      #(SCLK_HALF_NS);
      sclk = 1'b0;
    end
    #(SCLK_HALF_NS);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * SCLK_HALF_NS);
  endtask

  task automatic write(int address, int data);
    step = $sformatf("write %h = %h", address, data);
    spi_frame(1'b0, address, data);
  endtask

  task automatic read(int address);
    step = $sformatf("read %h", address);
    spi_frame(1'b1, address, 0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge dco);
  endtask

  task automatic chip_reset(int low_cycles, real offset_ns);
    step = $sformatf("chip reset %0d cycles", low_cycles);
    @(posedge dco);
    #(offset_ns);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic sram_access(int channel, bit write_access, int address, int data);
    write(REG_SRAM_ADDR, (channel << 12) | address);
    if (write_access) write(REG_SRAM_WDATA, data);
    write(REG_SRAM_CMD, write_access ? 2 : 1);
    read(REG_STATUS);
    read(REG_SRAM_RDATA);
  endtask

  task automatic bring_up(int enables);
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    for (int channel = 0; channel < 8; channel++) write(REG_DELAY0 + channel, 5 + 9 * channel);
    write(REG_CH_EN, enables);
  endtask

  // SCAN CLOCK IN TEST MODE, WITH THE CHAINS UNSTITCHED
  task automatic scan_cycles(int count, bit shift);
    scan_en = shift;
    repeat (count) begin
      scan_in = 4'($urandom);
      #(SCAN_HALF_NS);
      scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
    end
    scan_en = 1'b0;
  endtask

  // RANDOM OPERATIONS
  task automatic random_operation();
    int choice = $urandom_range(99);
    int channel = $urandom_range(7);
    if (choice < 14) write(REG_CH_EN, (choice < 3) ? 0 : int'($urandom_range(255)));
    else if (choice < 20) write(REG_CH_EN, 8'hFF);
    else if (choice < 26) begin
      write(REG_CTRL, 1 | ($urandom_range(1) << 1));
      wait_cycles($urandom_range(1, 40));
      if ($urandom_range(1)) sram_access(channel, $urandom_range(1), $urandom_range(511), $urandom);
      write(REG_CTRL, $urandom_range(1) << 1);
    end
    else if (choice < 32) write(REG_TRACK, $urandom_range(31));
    else if (choice < 40) write(REG_DELAY0 + channel, $urandom_range(511));
    else if (choice < 52) sram_access(channel, $urandom_range(1), $urandom_range(511), $urandom);
    else if (choice < 56) write(REG_NCO_MULT, $urandom_range(63));
    else if (choice < 60) write(REG_CIC_SHIFT, $urandom_range(31));
    else if (choice < 64) write(REG_DPLL_GAIN, $urandom_range(16'h1F1F));
    else if (choice < 67) write(REG_RX_CFG_LO, $urandom);
    else if (choice < 70) write(REG_RX_CFG_HI, $urandom);
    else if (choice < 73) write(REG_SCRATCH, $urandom);
    else if (choice < 85) read($urandom_range(REG_SCRATCH));
    else if (choice < 88) begin
      step = "SPI frame cut short";
      spi_frame($urandom_range(1), $urandom_range(REG_SCRATCH), $urandom, $urandom_range(1, 31));
    end
    else if (choice < 91) chip_reset($urandom_range(1, 6), $urandom_range(0, 7));
    else if (choice < 92) begin
      step = "lane skew moved";
      adc_lanes_pkg::skew_ps[$urandom_range(8)] += int'($urandom_range(1040)) - 520;
    end
    else if (choice < 94) begin
      step = "frame clock stopped";
      frame_running = 0;
      wait_cycles($urandom_range(50, 400));
      frame_running = 1;
    end
    else begin
      step = "frame clock period changed";
      frame_half_ns = 400.0 * (0.92 + 0.16 * $urandom_range(1000) / 1000.0);
    end
    step = {step, ", then idle"};
    wait_cycles($urandom_range(1, 600));
  endtask

  // CASES
  task automatic run_random();
    bring_up(8'hFF);
    wait_cycles(3000);
    repeat (operations) random_operation();
  endtask

  // A register behind a gate whose enable is not a write, with scan_en high
  // while test_mode is low (the pin is not constrained in functional use).
  task automatic run_scan_en_functional();
    bring_up(8'h0F);
    wait_cycles(2000);
    write(REG_SCRATCH, 16'h000A);
    wait_cycles(100);
    step = "scan_en high in functional mode";
    @(negedge dco);
    scan_en = 1'b1;
    wait_cycles(scan_en_cycles);
    @(negedge dco);
    scan_en = 1'b0;
    step = "after scan_en";
    read(REG_RX_CFG_HI);
    wait_cycles(4000);
  endtask

  // Scan capture cycles in test mode, then a chip reset and functional use.
  task automatic run_test_mode();
    bring_up(8'hFF);
    wait_cycles(2500);
    // The chains are not stitched in the RTL, so ports are compared in
    // capture cycles only until the first shift.
    step = "test mode, capture cycles";
    test_mode = 1'b1;
    scan_cycles(200, 1'b0);
    step = "test mode, shift and capture cycles";
    comparing = 0;
    for (int burst = 0; burst < 20; burst++) begin
      scan_cycles($urandom_range(1, 4), 1'b0);
      scan_cycles($urandom_range(1, 8), 1'b1);
    end
    test_mode = 1'b0;
    chip_reset(6, 2.0);
    comparing = 1;
    step = "functional use after test mode";
    write(REG_CH_EN, 8'hFF);
    wait_cycles(3000);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("operations=%d", operations));
    void'($value$plusargs("scan_en_cycles=%d", scan_en_cycles));
    void'($urandom(seed));
    adc_lanes_pkg::period_ns = PERIOD_NS;
    adc_lanes_pkg::origin_ns = 3.1;
    adc_lanes_pkg::skew_ps = '{0, 80, -150, 210, -260, 300, -330, 330, 0};
    fill_lanes(1500);
    case (case_name)
      "random": run_random();
      "scan_en_functional": run_scan_en_functional();
      "test_mode": run_test_mode();
      default: $fatal(1, "ports_tb: unknown case %s", case_name);
    endcase
    step = "end";
    wait_cycles(100);
    $display("ports_tb: case %s seed %0d, %0d cycles, %0d comparisons, %0d mismatches",
             case_name, seed, cycle, compared, mismatches);
    $display("ports_tb: reference activity, %0d out_strobe rises, %0d cycles with pll_lock, %0d MISO rises",
             strobes, lock_cycles, miso_highs);
    if (strobes == 0) $error("ports_tb: the reference sent no frame");
    if (mismatches == 0) $display("PASS ports_tb");
    else $error("FAIL ports_tb: %0d port mismatches against the reference RTL", mismatches);
    $finish;
  end

endmodule
