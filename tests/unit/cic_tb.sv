// Unit testbench of the CIC decimator against release 1.2's, compared in every cycle.
module cic_tb;

  localparam int CYCLES      = 200000;
  localparam int MIN_LOADS   = 8000;
  localparam int MIN_RESETS  = 40;
  localparam int FIRST_LOADS = 3;          // loads checked as the first outputs after a reset
  localparam int SHOWN       = 10;         // mismatching cycles printed, with dec_load and without

  // CLOCK
  logic clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #(20 * CYCLES + 100000);
    $fatal(1, "cic_tb: watchdog, no end after %0d cycles", CYCLES);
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
    if ($urandom_range(0, 199) == 0) begin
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
      end else if (cycle + 500 < CYCLES && $urandom_range(0, 1999) == 0) begin
        reset_kind = $urandom_range(0, 5) == 0 ? 2 : $urandom_range(0, 1);
        resets[reset_kind] <= resets[reset_kind] + 1;
        grid_open <= 1'b1;
        case (reset_kind)
          0: begin
            cic_rst_n <= 1'b0;
            hold_left <= $urandom_range(1, 40);
          end
          1: begin
            cic_en    <= 1'b0;
            hold_left <= $urandom_range(3, 100);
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

    if (cycle == CYCLES) begin
      finish_run();
    end
  end

  // DEVICES
  // Each order's pair is compared at the falling edge, when every output has
  // settled. dec_load counts in every cycle, and dec_data in the cycles of
  // dec_load, the only ones in which the Farrow takes it. Between loads
  // release 1.2 shifts its words into place and this CIC holds them.
  int comparisons [3];
  int loads [3];
  int data_errors [3];
  int load_data_errors [3];               // of those, in cycles with dec_load
  int load_errors [3];
  int reset_errors [3];
  int first_checked [3];
  int nonzero [3];
  int rail_high [3];
  int rail_low [3];

  for (genvar index = 0; index < 3; index++) begin : g_order
    localparam int ORDER = 3 + index;

    logic [255:0] dec_data;
    logic         dec_load;
    logic [255:0] reference_data;
    logic         reference_load;

    cic #(
      .ORDER (ORDER)
    ) u_dut (
      .clk       (cic_clk),
      .rst_n     (cic_rst_n),
      .scan_en   (1'b0),
      .phase24   (phase24),
      .cic_shift (cic_shift),
      .mixed     (mixed),
      .dec_data  (dec_data),
      .dec_load  (dec_load)
    );

    cic_reference #(
      .ORDER (ORDER)
    ) u_reference (
      .clk       (cic_clk),
      .rst_n     (cic_rst_n),
      .phase24   (phase24),
      .cic_shift (cic_shift),
      .mixed     (mixed),
      .dec_data  (reference_data),
      .dec_load  (reference_load)
    );

    // FIRST OUTPUTS AFTER A RESET
    // The first load comes in the cycle after phase24 was 22 with the clock
    // running, and the first few words must be known and equal.
    logic       was_reset = 1'b1;
    int         after_reset = 0;
    logic       load_due;

    always @(posedge cic_clk or negedge cic_rst_n) begin
      if (!cic_rst_n) begin
        load_due <= 1'b0;
      end else begin
        load_due <= (phase24 == 5'd22);
      end
    end

    always @(negedge clk) begin
      if (cycle > 1) begin
        comparisons[index]++;

        if (dec_load !== reference_load) begin
          load_errors[index]++;
          if (load_errors[index] <= SHOWN) begin
            $error("cic_tb: order %0d cycle %0d phase24 %0d: dec_load %b, reference %b",
                   ORDER, cycle, phase24, dec_load, reference_load);
          end
        end

        if (reference_load === 1'b1 && dec_data !== reference_data) begin
          data_errors[index]++;
          if (reference_load === 1'b1) begin
            load_data_errors[index]++;
          end
          if (reference_load === 1'b1 ? load_data_errors[index] <= SHOWN
                                      : data_errors[index] - load_data_errors[index] <= SHOWN) begin
            for (int stream = 0; stream < 16; stream++) begin
              if (dec_data[16*stream +: 16] !== reference_data[16*stream +: 16]) begin
                $error("cic_tb: order %0d cycle %0d phase24 %0d dec_load %b: stream %0d is %h, reference %h",
                       ORDER, cycle, phase24, reference_load, stream, dec_data[16*stream +: 16],
                       reference_data[16*stream +: 16]);
              end
            end
          end
        end

        if (!cic_rst_n) begin
          was_reset   = 1'b1;
          after_reset = 0;
          if (dec_load !== 1'b0 || dec_data !== '0) begin
            reset_errors[index]++;
            $error("cic_tb: order %0d cycle %0d: outputs not zero in reset", ORDER, cycle);
          end
        end else if (was_reset) begin
          if (dec_load !== load_due) begin
            reset_errors[index]++;
            $error("cic_tb: order %0d cycle %0d: dec_load %b after reset, expected %b",
                   ORDER, cycle, dec_load, load_due);
          end
          if (reference_load === 1'b1) begin
            if ($isunknown(reference_data) || $isunknown(dec_data)) begin
              reset_errors[index]++;
              $error("cic_tb: order %0d cycle %0d: unknown word in load %0d after reset",
                     ORDER, cycle, after_reset + 1);
            end
            first_checked[index]++;
            after_reset++;
            if (after_reset == FIRST_LOADS) begin
              was_reset = 1'b0;
            end
          end
        end

        if (reference_load === 1'b1) begin
          loads[index]++;
          for (int stream = 0; stream < 16; stream++) begin
            case (reference_data[16*stream +: 16])
              16'h0000: ;
              16'h7fff: begin rail_high[index]++; nonzero[index]++; end
              16'h8000: begin rail_low[index]++; nonzero[index]++; end
              default: nonzero[index]++;
            endcase
          end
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
      $display("cic_tb: order %0d: %0d cycles compared, %0d loads, %0d first loads after resets, %0d data mismatches (%0d with dec_load), %0d load mismatches, %0d reset faults, words at +rail %0d, -rail %0d",
               3 + index, comparisons[index], loads[index], first_checked[index], data_errors[index],
               load_data_errors[index], load_errors[index], reset_errors[index], rail_high[index], rail_low[index]);
      errors += data_errors[index] + load_errors[index] + reset_errors[index];
      total  += comparisons[index];

      if (loads[index] < MIN_LOADS) begin
        errors++;
        $error("cic_tb: order %0d: only %0d loads compared", 3 + index, loads[index]);
      end
      if (nonzero[index] == 0 || rail_high[index] == 0 || rail_low[index] == 0) begin
        errors++;
        $error("cic_tb: order %0d: outputs never reached both rails", 3 + index);
      end
      if (first_checked[index] < FIRST_LOADS * MIN_RESETS) begin
        errors++;
        $error("cic_tb: order %0d: only %0d first loads after resets", 3 + index, first_checked[index]);
      end
    end
    $display("cic_tb: %0d soft resets, %0d with the clock stopped, %0d chip resets, %0d grid settings with %0d phase24 skips, %0d later boundaries, %0d shift changes",
             resets[0], resets[1], resets[2], grid_settings, skips, aligned_rephases, shift_changes);

    if (resets[0] + resets[1] + resets[2] < MIN_RESETS || resets[0] == 0 || resets[1] == 0 || resets[2] == 0) begin
      errors++;
      $error("cic_tb: too few resets of each kind");
    end
    if (skips == 0 || aligned_rephases == 0) begin
      errors++;
      $error("cic_tb: phase24 never skipped, or no boundary came after the grid was set");
    end

    if (errors == 0) begin
      $display("PASS cic_tb (%0d comparisons)", total);
    end else begin
      $display("FAIL cic_tb (%0d errors)", errors);
    end
    $finish;
  endtask

endmodule
