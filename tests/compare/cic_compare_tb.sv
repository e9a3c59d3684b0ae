module cic_compare_tb;

  int            cycles      = 300000;
  localparam int MIN_LOADS   = 8000;
  localparam int MIN_RESETS  = 40;
  localparam int SHOWN       = 10;         // mismatching cycles printed for each order

  // CLOCK
  logic clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #(20 * cycles + 100000);
    $fatal(1, "cic_compare_tb: watchdog, no end after %0d cycles", cycles);
  end

  // TIMELINE
  // The slot counter sits on the chip reset, while the CIC restarts from its
  // own reset at any phase, as the shared datapath does after a soft reset or
  // while every channel is off.
  logic       chip_rst_n = 1'b1;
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

  // CIC CLOCK AND RESET
  // With every channel off the clock stops a cycle before the reset is
  // asserted and starts again a cycle before it is released.
  logic cic_en = 1'b0;
  logic cic_rst_n = 1'b1;
  logic cic_clk;

  // Both resets fall after time zero, so that every register sees the edge.
  initial begin
    #1;
    chip_rst_n = 1'b0;
    cic_rst_n  = 1'b0;
  end

  sg13g2_slgcp_1 u_cic_gate (
    .CLK  (clk),
    .GATE (cic_en),
    .SCE  (1'b0),
    .GCLK (cic_clk)
  );

  // STIMULUS
  // Every input is driven on the rising edge, so its value holds for the whole cycle.
  logic [4:0]       cic_shift = 5'd7;
  logic [5:0][13:0] mixed = '0;
  int               cycle = 0;
  int               pattern = 0;
  int               hold_left = 0;         // cycles left in a reset or a stopped clock
  int               spi_gap = 0;
  int               reset_kind = 0;
  int               resets [3];
  logic             grid_open = 1'b1;      // datapath still zero, grid not yet set
  logic             late;
  int               grid_settings = 0;
  int               aligned_rephases = 0;
  int               skips = 0;
  int               shift_changes = 0;
  logic [4:0]       phase_before = '0;
  logic             counting_before = 1'b0;

  function automatic logic [13:0] pick_mixed(input int mode, input int path, input int when);
    case (mode)
      0: pick_mixed = 14'($urandom);
      1: pick_mixed = 14'sd8191;
      2: pick_mixed = -14'sd8192;
      3: pick_mixed = (when % 2 == 0) ? 14'sd8191 : -14'sd8192;
      4: pick_mixed = (path % 2 == 0) ? 14'sd8191 : -14'sd8192;
      5: pick_mixed = ($urandom_range(0, 1) == 0) ? 14'sd8191 : -14'sd8192;
      default: pick_mixed = 14'($signed(4'($urandom)));
    endcase
  endfunction

  always @(posedge clk) begin
    cycle           <= cycle + 1;
    phase_before    <= phase24;
    counting_before <= chip_rst_n;
    rephase         <= 1'b0;
    rephase_late    <= 1'b0;

    if (cycle == 3) begin
      chip_rst_n <= 1'b1;
      cic_en     <= 1'b1;
      cic_rst_n  <= 1'b1;
    end

    // MIXED SAMPLES
    for (int path = 0; path < 6; path++) begin
      mixed[path] <= grid_open ? '0 : pick_mixed(pattern, path, cycle);
    end
    if ($urandom_range(0, 999) == 0) begin
      pattern <= $urandom_range(0, 6);
    end

    // SHIFT
    // A soft reset, every channel off and a shift change are register
    // writes, which the SPI frame keeps at least 190 cycles apart.
    if (spi_gap > 0) spi_gap--;
    if (spi_gap == 0 && $urandom_range(0, 199) == 0) begin
      spi_gap = 190;
      case ($urandom_range(0, 4))
        0: cic_shift <= 5'd7;
        1: cic_shift <= 5'd0;
        2: cic_shift <= 5'd31;
        default: cic_shift <= 5'($urandom);
      endcase
      shift_changes <= shift_changes + 1;
    end

    // FRAME-LANE BOUNDARIES
    // The boundary that sets the grid comes at any slot, so phase24 skips up
    // to two values, but only while the datapath is still zero after a reset.
    // Later boundaries find the grid in step with the ADC and skip nothing.
    // The pulse reaches the slot counter a cycle later, when slot has moved on.
    late = 1'($urandom_range(0, 1));
    if (chip_rst_n && grid_open && $urandom_range(0, 29) == 0) begin
      rephase       <= 1'b1;
      rephase_late  <= late;
      grid_open     <= 1'b0;
      grid_settings <= grid_settings + 1;
    end else if (chip_rst_n && !grid_open && slot == (late ? 2'd0 : 2'd2) && $urandom_range(0, 599) == 0) begin
      rephase          <= 1'b1;
      rephase_late     <= late;
      aligned_rephases <= aligned_rephases + 1;
    end

    // RESETS
    // Soft reset, every channel off or chip reset, for a random time.
    if (cycle > 10) begin
      if (hold_left > 0) begin
        hold_left <= hold_left - 1;
        if (hold_left == 2 && reset_kind == 1) begin
          cic_en <= 1'b1;
        end
        if (hold_left == 1) begin
          chip_rst_n <= 1'b1;
          cic_en     <= 1'b1;
          cic_rst_n  <= 1'b1;
        end
      end else if (cycle + 1000 < cycles && spi_gap == 0 && $urandom_range(0, 1999) == 0) begin
        reset_kind = $urandom_range(0, 5) == 0 ? 2 : $urandom_range(0, 1);
        spi_gap = (reset_kind == 2) ? 0 : 190;
        resets[reset_kind] <= resets[reset_kind] + 1;
        grid_open <= 1'b1;
        case (reset_kind)
          0: begin
            cic_rst_n <= 1'b0;
            hold_left <= $urandom_range(190, 400);
          end
          1: begin
            cic_en    <= 1'b0;
            hold_left <= $urandom_range(190, 600);
          end
          default: begin
            chip_rst_n <= 1'b0;
            cic_rst_n  <= 1'b0;
            hold_left  <= $urandom_range(1, 40);
          end
        endcase
      end
    end
    if (reset_kind == 1 && !cic_en && cic_rst_n && hold_left > 1) begin
      cic_rst_n <= 1'b0;
    end

    if (chip_rst_n && counting_before && phase24 != 5'((phase_before + 1) % 24)) begin
      skips <= skips + 1;
    end

    if (cycle == cycles) begin
      finish_run();
    end
  end

  // DEVICES
  // Each order's pair is compared at the falling edge, every output bit in
  // every cycle.
  int comparisons [3];
  int mismatches [3];
  int loads [3];
  int nonzero [3];

  for (genvar index = 0; index < 3; index++) begin : g_order
    localparam int ORDER = 3 + index;

    logic [255:0] data_new, data_ref;
    logic         load_new, load_ref;

    cic #(
      .ORDER (ORDER)
    ) u_new (
      .clk       (cic_clk),
      .rst_n     (cic_rst_n),
      .scan_en   (1'b0),
      .phase24   (phase24),
      .cic_shift (cic_shift),
      .mixed     (mixed),
      .dec_data  (data_new),
      .dec_load  (load_new)
    );

    r20_cic #(
      .ORDER (ORDER)
    ) u_ref (
      .clk       (cic_clk),
      .rst_n     (cic_rst_n),
      .scan_en   (1'b0),
      .phase24   (phase24),
      .cic_shift (cic_shift),
      .mixed     (mixed),
      .dec_data  (data_ref),
      .dec_load  (load_ref)
    );

    always @(negedge clk) begin
      if (cycle > 1) begin
        comparisons[index]++;
        if (load_ref === 1'b1) begin
          loads[index]++;
          if (data_ref !== '0) nonzero[index]++;
        end
        if (data_new !== data_ref || load_new !== load_ref) begin
          mismatches[index]++;
          if (mismatches[index] <= SHOWN)
            $display("cic_compare_tb: MISMATCH order %0d cycle %0d phase24 %0d: dec_load %b/%b dec_data %h/%h (present/release 2.0)",
                     ORDER, cycle, phase24, load_new, load_ref, data_new, data_ref);
        end
      end
    end
  end

  // RESULT
  task automatic finish_run();
    int errors;
    int total;

    errors = 0;
    total  = 0;
    for (int index = 0; index < 3; index++) begin
      $display("cic_compare_tb: order %0d: %0d cycles compared, %0d loads, %0d with a nonzero word, %0d mismatching cycles",
               3 + index, comparisons[index], loads[index], nonzero[index], mismatches[index]);
      errors += mismatches[index];
      total  += comparisons[index];
      if (loads[index] < MIN_LOADS || nonzero[index] < MIN_LOADS / 2) begin
        errors++;
        $error("cic_compare_tb: order %0d: only %0d loads, %0d nonzero", 3 + index, loads[index], nonzero[index]);
      end
    end
    $display("cic_compare_tb: %0d soft resets, %0d with the clock stopped, %0d chip resets, %0d grid settings with %0d phase24 skips, %0d later boundaries, %0d shift changes",
             resets[0], resets[1], resets[2], grid_settings, skips, aligned_rephases, shift_changes);
    if (resets[0] + resets[1] + resets[2] < MIN_RESETS || resets[0] == 0 || resets[1] == 0 || resets[2] == 0) begin
      errors++;
      $error("cic_compare_tb: too few resets of each kind");
    end
    if (skips == 0 || aligned_rephases == 0) begin
      errors++;
      $error("cic_compare_tb: phase24 never skipped, or no boundary came after the grid was set");
    end

    if (errors == 0) $display("PASS cic_compare_tb (%0d comparisons)", total);
    else $error("FAIL cic_compare_tb (%0d errors)", errors);
    $finish;
  endtask

endmodule
