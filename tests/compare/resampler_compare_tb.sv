module resampler_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.33;
  localparam real FRAME_NS  = 800.0;
  localparam int  SHOWN     = 10;

  int cycles = 300000;

  // CLOCK
  logic clk = 1'b0;
  int   cycle = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #((cycles + 10000) * PERIOD_NS);
    $fatal(1, "resampler_compare_tb: watchdog, no end after %0d cycles", cycles);
  end

  // RESETS AND THE SHARED CLOCK
  // As in the chip, the shared datapath's clock stops while every channel is
  // off, and its reset follows the enable a cycle later. The loop runs on
  // the core clock and sees only the chip and soft resets.
  logic chip_rst_n = 1'b1;
  logic soft_rst = 1'b0;
  logic any_en = 1'b0;
  logic any_en_q;
  logic rst_n;
  logic shared_rst_n;
  logic shared_clk;

  initial begin
    #1;
    chip_rst_n = 1'b0;
  end

  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) any_en_q <= 1'b0;
    else any_en_q <= any_en;
  end

  assign rst_n = chip_rst_n & ~soft_rst;
  assign shared_rst_n = rst_n & any_en_q;

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (any_en),
    .SCE  (1'b0),
    .GCLK (shared_clk)
  );

  // TIMELINE
  logic       rephase = 1'b0;
  logic       rephase_late = 1'b0;
  logic [1:0] slot;
  logic [4:0] phase24;

  slot_counter u_slots (
    .clk          (clk),
    .rst_n        (chip_rst_n),
    .rephase      (rephase),
    .rephase_late (rephase_late),
    .slot         (slot),
    .phase24      (phase24)
  );

  // DECIMATED SAMPLES
  // The present CIC on random mixer words gives dec_data and dec_load as the
  // demodulator drives them.
  logic [4:0]       cic_shift = 5'd7;
  logic [5:0][13:0] mixed = '0;
  logic [255:0]     dec_data;
  logic             dec_load;

  cic u_cic (
    .clk       (shared_clk),
    .rst_n     (shared_rst_n),
    .scan_en   (1'b0),
    .phase24   (phase24),
    .cic_shift (cic_shift),
    .mixed     (mixed),
    .dec_data  (dec_data),
    .dec_load  (dec_load)
  );

  // DEVICES
  logic        frame_clk = 1'b0;
  logic [4:0]  kp = 5'd1;
  logic [4:0]  ki = 5'd10;
  logic        frame_strobe = 1'b0;

  logic [31:0] theta_new, theta_ref;
  logic        lock_new, lock_ref;
  logic        missing_new, missing_ref;
  logic        overrun_new, overrun_ref;
  logic [23:0] bus_new, bus_ref;
  logic        strobe_new, strobe_ref;
  logic        bus_clk_new, bus_clk_ref;

  resampler u_new (
    .clk           (clk),
    .farrow_clk    (shared_clk),
    .framer_clk    (shared_clk),
    .rst_n         (rst_n),
    .shared_rst_n  (shared_rst_n),
    .scan_en       (1'b0),
    .phase24       (phase24),
    .frame_clk     (frame_clk),
    .kp            (kp),
    .ki            (ki),
    .frame_strobe  (frame_strobe),
    .dec_data      (dec_data),
    .dec_load      (dec_load),
    .theta         (theta_new),
    .lock          (lock_new),
    .frame_missing (missing_new),
    .overrun       (overrun_new),
    .bus_data      (bus_new),
    .bus_strobe    (strobe_new),
    .bus_clk       (bus_clk_new)
  );

  r20_resampler u_ref (
    .clk           (clk),
    .farrow_clk    (shared_clk),
    .framer_clk    (shared_clk),
    .rst_n         (rst_n),
    .shared_rst_n  (shared_rst_n),
    .scan_en       (1'b0),
    .phase24       (phase24),
    .frame_clk     (frame_clk),
    .kp            (kp),
    .ki            (ki),
    .frame_strobe  (frame_strobe),
    .dec_data      (dec_data),
    .dec_load      (dec_load),
    .theta         (theta_ref),
    .lock          (lock_ref),
    .frame_missing (missing_ref),
    .overrun       (overrun_ref),
    .bus_data      (bus_ref),
    .bus_strobe    (strobe_ref),
    .bus_clk       (bus_clk_ref)
  );

  // FRAME CLOCK
  // Runs of frames at the nominal period and 8% and 12% off it, with gaps
  // that the loop sees as a missing frame clock.
  real frame_periods [4] = '{FRAME_NS, FRAME_NS / 1.08, FRAME_NS / 0.92, FRAME_NS / 1.12};
  int  gaps = 0;

  initial begin
    #(3000.0 + $urandom_range(0, 700));
    forever begin
      real period = frame_periods[$urandom_range(0, 3)];
      repeat ($urandom_range(20, 60)) begin
        frame_clk = 1'b1;
        #(period / 2.0);
        frame_clk = 1'b0;
        #(period / 2.0);
      end
      if ($urandom_range(0, 5) == 0) begin
        gaps++;
        #(4000.0 + $urandom_range(0, 2000));
      end
    end
  end

  // STIMULUS
  // The grid is set by a boundary that comes at any slot while the datapath
  // is still zero after a reset, and later boundaries skip nothing.
  int   hold_left = 0;
  int   spi_gap = 0;
  int   reset_kind = 0;
  int   resets [3];
  logic grid_open = 1'b1;
  logic late;
  int   skips = 0;
  int   gain_changes = 0;
  int   pattern = 0;

  always @(posedge clk) begin
    cycle        <= cycle + 1;
    rephase      <= 1'b0;
    rephase_late <= 1'b0;

    if (cycle == 3) begin
      chip_rst_n <= 1'b1;
      any_en     <= 1'b1;
    end

    for (int path = 0; path < 6; path++) begin
      case (pattern)
        0: mixed[path] <= grid_open ? '0 : 14'($urandom);
        1: mixed[path] <= grid_open ? '0 : (path % 2 == 0) ? 14'sd8191 : -14'sd8192;
        default: mixed[path] <= grid_open ? '0 : 14'($signed(6'($urandom)));
      endcase
    end
    if ($urandom_range(0, 2999) == 0) pattern <= $urandom_range(0, 2);

    // Register writes come at least 190 cycles apart, as the SPI frame
    // allows.
    if (spi_gap > 0) spi_gap--;
    if (spi_gap == 0 && $urandom_range(0, 9999) == 0) begin
      spi_gap = 190;
      kp <= 5'($urandom_range(1, 2));
      ki <= 5'($urandom_range(9, 10));
      gain_changes++;
    end
    if (spi_gap == 0 && $urandom_range(0, 19999) == 0) begin
      spi_gap = 190;
      frame_strobe <= !frame_strobe;
    end
    if (spi_gap == 0 && $urandom_range(0, 4999) == 0) begin
      spi_gap = 190;
      cic_shift <= 5'($urandom_range(5, 9));
    end

    late = 1'($urandom_range(0, 1));
    if (chip_rst_n && rst_n && any_en && grid_open && $urandom_range(0, 29) == 0) begin
      rephase      <= 1'b1;
      rephase_late <= late;
      grid_open    <= 1'b0;
    end else if (chip_rst_n && !grid_open && slot == (late ? 2'd0 : 2'd2) && $urandom_range(0, 999) == 0) begin
      rephase      <= 1'b1;
      rephase_late <= late;
    end

    // Soft reset, every channel off or chip reset, for a random time.
    if (cycle > 10 && cycle + 2000 < cycles) begin
      if (hold_left > 0) begin
        hold_left <= hold_left - 1;
        if (hold_left == 1) begin
          chip_rst_n <= 1'b1;
          soft_rst   <= 1'b0;
          any_en     <= 1'b1;
        end
      end else if (spi_gap == 0 && $urandom_range(0, 9999) == 0) begin
        reset_kind = $urandom_range(0, 5) == 0 ? 2 : $urandom_range(0, 1);
        spi_gap = (reset_kind == 2) ? 0 : 190;
        resets[reset_kind]++;
        grid_open <= 1'b1;
        case (reset_kind)
          0: begin
            soft_rst  <= 1'b1;
            hold_left <= $urandom_range(190, 400);
          end
          1: begin
            any_en    <= 1'b0;
            hold_left <= $urandom_range(190, 800);
          end
          default: begin
            chip_rst_n <= 1'b0;
            hold_left  <= $urandom_range(1, 40);
          end
        endcase
      end
    end
  end

  // COMPARISON
  int comparisons = 0;
  int mismatches = 0;
  int frames = 0;
  int lock_cycles = 0;
  int overruns = 0;
  int late_loads = 0;
  int y_words = 0;
  logic [4:0] phase_before = '0;
  logic strobe_before = 1'b0;

  always @(negedge clk) begin
    if (cycle > 1) begin
      comparisons++;
      if (strobe_ref === 1'b1 && !strobe_before) frames++;
      strobe_before = (strobe_ref === 1'b1);
      if (lock_ref === 1'b1) lock_cycles++;
      if (overrun_ref === 1'b1) overruns++;
      if (u_ref.y_valid === 1'b1) y_words++;
      if (u_ref.u_farrow.shift === 1'b1 && u_ref.u_farrow.late === 1'b1) late_loads++;
      if (chip_rst_n && phase24 != 5'((phase_before + 1) % 24)) skips++;
      phase_before = phase24;
      if (theta_new !== theta_ref || lock_new !== lock_ref || missing_new !== missing_ref || overrun_new !== overrun_ref ||
          bus_new !== bus_ref || strobe_new !== strobe_ref || bus_clk_new !== bus_clk_ref) begin
        mismatches++;
        if (mismatches <= SHOWN)
          $display("resampler_compare_tb: MISMATCH cycle %0d phase24 %0d: theta %h/%h lock %b/%b frame_missing %b/%b overrun %b/%b bus_data %h/%h bus_strobe %b/%b bus_clk %b/%b (present/release 2.0)",
                   cycle, phase24, theta_new, theta_ref, lock_new, lock_ref, missing_new, missing_ref, overrun_new,
                   overrun_ref, bus_new, bus_ref, strobe_new, strobe_ref, bus_clk_new, bus_clk_ref);
      end
    end
    if (cycle == cycles) finish_run();
  end

  task automatic finish_run();
    int faults = 0;
    $display("resampler_compare_tb: %0d soft resets, %0d with the shared clock stopped, %0d chip resets, %0d phase24 skips, %0d frame clock gaps, %0d gain changes",
             resets[0], resets[1], resets[2], skips, gaps, gain_changes);
    $display("resampler_compare_tb: reference activity, %0d frames, %0d cycles with lock, %0d overruns, %0d Farrow words, %0d loads held for a read",
             frames, lock_cycles, overruns, y_words, late_loads);
    if (resets[0] == 0 || resets[1] == 0 || resets[2] == 0 || skips == 0 || gaps == 0 || frames < 5000 ||
        lock_cycles < cycles / 2 || y_words < 50000 || late_loads < 10) begin
      faults++;
      $error("resampler_compare_tb: too few resets, skips, gaps, frames, locked cycles, Farrow words or held loads");
    end
    if (mismatches == 0 && faults == 0) $display("PASS resampler_compare_tb (%0d comparisons)", comparisons);
    else $error("FAIL resampler_compare_tb: %0d mismatching cycles of %0d", mismatches, comparisons);
    $finish;
  endtask

endmodule
