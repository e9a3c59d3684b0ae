// Shift bench for the stitched netlist: a random pattern through each scan chain to its out_data pin.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 4;
  localparam real HALF_NS    = 20.0;         // scan_clk at 40 ns
  localparam real DRIVE_NS   = 10.0;         // inputs change in the low phase, after the falling edge
  localparam int  MARGIN     = 64;
  localparam int  LENGTH_MAX = 4096;

  // PINS
  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [23:0]       out_data;
  wire               out_strobe;
  wire               out_clk;
  wire               spi_miso;
  wire               pll_lock;

  caramel_rx dut (
    .out_data   (out_data),
    .out_strobe (out_strobe),
    .out_clk    (out_clk),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .frame_clk  (1'b0),
    .rst_n      (1'b1),
    .pll_lock   (pll_lock),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_clk   (scan_clk),
    .scan_in    (scan_in)
  );

  // PATTERN
  // One LFSR a chain, each from its own seed, so that a chain swapped with
  // another or shifted by a cycle shows.
  logic [31:0] lfsr[CHAINS];
  logic        sent[CHAINS][LENGTH_MAX + MARGIN];
  logic        seen[CHAINS][LENGTH_MAX + MARGIN];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  // SHIFT
  // Each cycle reads out_data and then drives scan_in, both in the low phase
  // after the falling edge. A bit driven in cycle k must then be read in
  // cycle k + length, whether the chain starts on a falling-edge flop or not.
  int length[CHAINS];
  int cycles = 0;
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > LENGTH_MAX) begin
        $display("scan-sim: FAIL, no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] + MARGIN > cycles) cycles = length[chain] + MARGIN;
      lfsr[chain] = 32'h1234_5678 * (chain + 1) + 32'h9E37;
    end

    #(HALF_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #(HALF_NS);
      scan_clk = 1'b0;
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = out_data[chain];
        lfsr[chain] = lfsr_step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(HALF_NS - DRIVE_NS);
    end

    for (int chain = 0; chain < CHAINS; chain++) check(chain);
    if (errors > 0) begin
      $display("scan-sim: FAIL, %0d of %0d chains", errors, CHAINS);
      $fatal(1);
    end
    $display("scan-sim: PASS, %0d chains shifting in %0d, %0d, %0d and %0d cycles", CHAINS,
             length[0], length[1], length[2], length[3]);
    $finish;
  end

  // CHECK
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) count++;
    end
    return count;
  endfunction

  function automatic void check(int chain);
    int wrong;
    int compared;
    wrong = mismatches(chain, length[chain], 1'b0);
    compared = cycles - length[chain];
    if (wrong == 0) return;
    errors++;
    $display("scan-sim: chain %0d, %0d of %0d bits wrong after %0d cycles", chain, wrong, compared, length[chain]);
    for (int delay = 0; delay < cycles - MARGIN / 2; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (mismatches(chain, delay, invert) == 0) begin
          $display("scan-sim: chain %0d carries the pattern %s after %0d cycles", chain,
                   invert ? "inverted" : "unchanged", delay);
          return;
        end
      end
    end
    $display("scan-sim: chain %0d carries the pattern after no delay up to %0d cycles", chain, cycles - MARGIN / 2);
  endfunction

endmodule
