module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real DCO_START_NS = 10.0;
  localparam int  EDGES = 300;
  localparam int  LIMIT_CYCLES = 9;          // requirement, pad edge to updated phase
  localparam int  TARGET_CYCLES = 5;         // design target

  // PINS
  logic        dco = 0;
  logic        frame_clk = 0;
  logic        rst_n = 0;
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
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (miso),
    .frame_clk  (frame_clk),
    .rst_n      (rst_n),
    .pll_lock   (pll_lock),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_clk   (1'b0),
    .scan_in    (4'b0000)
  );

  real         period_ns = 8.33;
  longint      edge_count = -1;
  logic [31:0] phase_seen[$];                // DPLL phase in each cycle, from edge 0
  int          failures = 0;
  int          histogram[16];
  real         worst = 0.0;

  function automatic real edge_time(longint index);
    return DCO_START_NS + index * period_ns;
  endfunction

  // CORE CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    adc_lanes_pkg::period_ns = period_ns;
    forever begin
      #(edge_time(edge_count + 1) - $realtime);
      dco = 1'b1;
      edge_count++;
      #(period_ns / 4.0);
      phase_seen.push_back(dut.u_resamp.u_dpll.theta);
      #(edge_time(edge_count) + period_ns / 2.0 - $realtime);
      dco = 1'b0;
    end
  end

  // Cycle whose phase step differs from the steps before the pad edge: the edge after it loads the update.
  function automatic longint update_edge(longint from);
    logic [31:0] step_before = phase_seen[from] - phase_seen[from - 1];
    for (longint c = from; c + 1 < phase_seen.size(); c++)
      if (phase_seen[c + 1] - phase_seen[c] != step_before) return c + 1;
    return -1;
  endfunction

  initial begin
    real    pad_ns;
    real    latency;
    longint next_edge;
    longint loaded;
    int     seed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (histogram[i]) histogram[i] = 0;

    #(edge_time(20) - period_ns / 2.0 - $realtime);
    rst_n = 1'b1;

    // edges 96 cycles apart on average, each at a random point in its cycle
    pad_ns = edge_time(300);
    for (int n = 0; n < EDGES; n++) begin
      pad_ns += (94 + $urandom_range(0, 4)) * period_ns + ($urandom_range(0, 999) / 1000.0 - 0.5) * period_ns;
      #(pad_ns - $realtime);
      frame_clk = 1'b1;
      next_edge = edge_count + 1;
      #(40.0 * period_ns);
      frame_clk = 1'b0;

      loaded = update_edge(next_edge - 1);
      if (loaded < 0) begin
        $display("ERROR pad edge at %0.3f ns: no phase update within 40 cycles", pad_ns);
        failures++;
        continue;
      end
      latency = (edge_time(loaded) - pad_ns) / period_ns;
      if (latency > worst) worst = latency;
      histogram[$rtoi(latency)]++;
      if (latency > LIMIT_CYCLES) begin
        $display("ERROR pad edge at %0.3f ns: phase updated %0.2f cycles later", pad_ns, latency);
        failures++;
      end
    end

    for (int i = 0; i < 16; i++)
      if (histogram[i] > 0) $display("%0d edges updated the phase %0d to %0d cycles after the pad edge", histogram[i], i, i + 1);
    $display("worst pad edge to updated phase: %0.2f cycles over %0d edges (limit %0d, target %0d)",
             worst, EDGES, LIMIT_CYCLES, TARGET_CYCLES);
    if (worst > TARGET_CYCLES) $display("note: above the design target of %0d cycles", TARGET_CYCLES);
    if (failures == 0) $display("LATENCY PASS");
    else begin
      $display("LATENCY FAIL");
      $error("%0d of %0d edges failed", failures, EDGES);
    end
    $finish;
  end

  initial begin
    #(edge_time(300) + (EDGES + 10) * 100.0 * period_ns);
    $display("LATENCY FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
