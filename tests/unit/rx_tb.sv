// Unit testbench of the lane receivers, word alignment and one skew buffer.
module rx_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import caramel_model_pkg::*;

  localparam int HALF_PERIOD = 4165;
  localparam int UNITS_PER_BIT = 40;        // one unit is T/160
  localparam int RUN_CYCLES = 14000;
  localparam int DRIFT_LANE = 3;
  localparam int BACK_LANE = 6;             // drifts early while lane 3 drifts late
  localparam int DRIFT_START = 3000;
  localparam int DRIFT_STEP_CYCLES = 40;
  localparam int DRIFT_UNITS = 64;
  localparam int OFF_CHANNEL = 5;
  localparam int OFF_START = 8000;
  localparam int OFF_CYCLES = 1500;
  localparam int STAGES = 4;                // the main run, then one stage per lane-skew case
  localparam int CASE_CYCLES = 3600;
  localparam int CASE_WORDS = 1000;
  localparam int CASE_LANE = 5;

  // Lane-skew cases: frame-lane edge in units after the slot start, lane 5
  // against the frame lane (2 units is 0.10 ns), and the phases that the
  // lane receivers must pick for the case to mean what it says.
  localparam int CASE_EDGE [3]        = '{19, 24, 26};
  localparam int CASE_SKEW [3]        = '{2, 2, -2};
  localparam int CASE_FRAME_PHASE [3] = '{3, 3, 0};
  localparam int CASE_LANE_PHASE [3]  = '{3, 0, 3};
  localparam int CASE_SPREAD [8]      = '{-8, -5, -2, 0, 3, 0, 6, 8};   // within 0.2 bit

  // SKEW BUFFER DEPTH
  // The product's depth comes from the package. The longest delay and the
  // fill count's top are the interface's values for each depth.
  localparam int SKEW_WORDS  = caramel_pkg::SKEW_WORDS;
  localparam int LONGEST     = (SKEW_WORDS == 1024) ? 960 : 480;
  localparam bit DEEP        = SKEW_WORDS == 1024;

  typedef logic [caramel_pkg::DELAY_W-1:0]     delay_t;
  typedef logic [caramel_pkg::SKEW_ADDR_W-1:0] word_address_t;

  initial begin
    if (SKEW_WORDS != 512 && SKEW_WORDS != 1024) $fatal(1, "FAIL: no product has %0d-word skew buffers", SKEW_WORDS);
    if (int'(caramel_pkg::DELAY_MAX) != LONGEST || int'(caramel_pkg::WRITTEN_MAX) != LONGEST + 1
        || caramel_pkg::SKEW_ADDR_W != $clog2(SKEW_WORDS)) begin
      $fatal(1, "FAIL: the package gives delays to %0d and a fill count to %0d for %0d words", caramel_pkg::DELAY_MAX,
             caramel_pkg::WRITTEN_MAX, SKEW_WORDS);
    end
    $display("skew buffer of %0d words, delays to %0d", SKEW_WORDS, LONGEST);
  end

  // CLOCK, RESET AND SLOTS

  logic       clk = 1'b0;
  logic       chip_rst_n = 1'b0;
  logic [1:0] slot;
  logic [4:0] phase24;
  logic       rephase;
  logic       rephase_late;
  int         cycle = 0;
  int         stage = 0;
  int         errors = 0;

  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  logic [1:0] slot_next;

  slot_counter u_slots (
    .clk          (clk),
    .rst_n        (chip_rst_n),
    .rephase      (rephase),
    .rephase_late (rephase_late),
    .slot         (slot),
    .slot_next    (slot_next),
    .phase24      (phase24)
  );

  // Gate model: the enable is latched while the clock is low, and a
  // channel's enable is held for five cycles after it falls.
  function automatic logic gate_hold(logic [4:0] history);
    return |history;
  endfunction

  // ADC AND RECEIVER MACRO

  int          lane_delay [9];            // units of T/160
  int          frame_frac = 2;
  int          adc_shift = 0;
  logic [143:0] rx_data = '0;
  logic [7:0]  ch_en = '0;
  logic [7:0]  ch_hist [5];
  logic [7:0]  ch_gate_en;
  logic [7:0]  ch_en_latched = '0;
  logic        fl_en_latched = 1'b0;
  logic [7:0]  ch_clk;
  logic [7:0]  ch_clk_n;
  logic        fl_clk;
  logic        fl_clk_n;
  logic        rx_rst_n = 1'b0;

  function automatic logic [11:0] adc_sample(int channel, int index);
    int unsigned h;
    h = index * 32'h9E3779B1 + channel * 32'h85EBCA77 + 32'h1234567;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[11:0];
  endfunction

  function automatic logic lane_bit(int lane, int when);
    int position;
    int bit_index;
    int index;
    int place;

    position = when - lane_delay[lane];
    if (position < 0) return 1'b0;
    bit_index = position / UNITS_PER_BIT;
    index = bit_index / 12;
    place = bit_index % 12;
    if (lane == 8) return place < 6;
    return adc_sample(lane, index)[11 - place];
  endfunction

  // Samples taken during cycle c appear on RX_DATA after the edge that ends it.
  always @(posedge clk) begin
    logic [143:0] next_data;
    for (int lane = 0; lane < 9; lane++) begin
      for (int k = 0; k < 16; k++) begin
        next_data[16*lane + k] = lane_bit(lane, 160*(cycle - 1) + 10*k + 5);
      end
    end
    #1000;
    rx_data <= next_data;
  end

  always @(posedge clk) begin
    ch_hist[0] <= ch_en;
    for (int i = 1; i < 5; i++) ch_hist[i] <= ch_hist[i-1];
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      ch_gate_en[c] = ch_en[c] | ch_hist[0][c] | ch_hist[1][c] | ch_hist[2][c] | ch_hist[3][c] | ch_hist[4][c];
    end
  end

  // The shared gate has no hold, the worst case for the lanes.
  always @(clk or ch_gate_en or ch_en) begin
    if (!clk) begin
      ch_en_latched = ch_gate_en;
      fl_en_latched = |ch_en;
    end
  end

  assign ch_clk = {8{clk}} & ch_en_latched;
  assign ch_clk_n = ~ch_clk;
  assign fl_clk = clk & fl_en_latched;
  assign fl_clk_n = !fl_clk;

  // RECEIVER UNDER TEST

  logic [95:0] words;
  logic        word_valid;
  logic        aligned;
  logic [8:0]  settled;

  rx_front u_rx (
    .ch_clk        (ch_clk),
    .ch_clk_n      (ch_clk_n),
    .fl_clk        (fl_clk),
    .fl_clk_n      (fl_clk_n),
    .rst_n         (rx_rst_n),
    .release_rst_n (rx_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .slot          (slot),
    .ch_en         (ch_en),
    .rx_data       (rx_data),
    .track_window  (3'd2),
    .track_hyst    (2'd2),
    .words         (words),
    .word_valid    (word_valid),
    .aligned       (aligned),
    .rephase       (rephase),
    .rephase_late  (rephase_late),
    .settled       (settled)
  );

  // RECEIVER CHECKS

  int  offset = -1;                        // instant minus ADC sample index
  int  last_valid_cycle = -1;
  int  first_valid_cycle [STAGES];
  int  latency [STAGES];                   // first words after the LSB of their frame word
  int  checked [STAGES][8];
  int  mismatches [STAGES][8];
  bit  resumed = 1'b1;
  int  resume_cycle = -1;
  int  slips_forward = 0;
  int  slips_back = 0;
  int  back_lane_forward = 0;
  int  back_lane_back = 0;
  int  aligned_falls [STAGES];
  logic aligned_q = 1'b0;

  always @(negedge clk) begin
    logic [2:0] drift_nbits;
    logic [2:0] back_nbits;
    drift_nbits = u_rx.lane_nbits[3*DRIFT_LANE +: 3];
    back_nbits = u_rx.lane_nbits[3*BACK_LANE +: 3];
    if (cycle > DRIFT_START && ch_en[DRIFT_LANE]) begin
      if (drift_nbits == 3'd3) slips_forward++;
      if (drift_nbits == 3'd5) slips_back++;
    end
    if (cycle > DRIFT_START && ch_en[BACK_LANE]) begin
      if (back_nbits == 3'd3) back_lane_forward++;
      if (back_nbits == 3'd5) back_lane_back++;
    end
    if (aligned_q && !aligned && rx_rst_n) aligned_falls[stage]++;
    aligned_q <= aligned;
  end

  // GRID TIME
  // The bench keeps its own grid time, which may skip only in the cycle after
  // a rephase, and takes the instant of each word from it.
  int         grid_time = -1;
  logic [1:0] slot_before;
  int         grid_due = -1;
  int         grid_sets = 0;
  int         rephases [STAGES];
  int         grid_skip [STAGES];
  int         rephase_cycle = -1;
  logic [1:0] lane_phases [STAGES][9];

  task automatic follow_grid();
    int skip;

    if (grid_time < 0) begin
      if (slot != 2'd0 || phase24 != 5'd0) begin
        $display("FAIL: slot %0d, position %0d in the first cycle after reset", slot, phase24);
        errors++;
      end
      grid_time = 0;
    end else begin
      skip = (int'(slot) - int'(slot_before) + 2) % 3;
      if (skip != 0 && rephase_cycle != cycle - 1) begin
        $display("FAIL: slot %0d after slot %0d at cycle %0d with no rephase", slot, slot_before, cycle);
        errors++;
      end
      if (rephase_cycle == cycle - 1) grid_skip[stage] = skip;
      grid_time += 1 + skip;
    end
    slot_before = slot;

    if (phase24 != 5'(grid_time % 24)) begin
      if (errors < 20) $display("FAIL: position %0d at grid time %0d, cycle %0d", phase24, grid_time, cycle);
      errors++;
    end

    // The instant of the frame word starts three cycles after the aligner
    // holds the whole word, which a late boundary did a cycle before the rephase.
    if (cycle == grid_due && slot != 2'd0) begin
      $display("FAIL: slot %0d at cycle %0d, where the rephase put slot 0", slot, cycle);
      errors++;
    end

    if (rephase) begin
      rephases[stage]++;
      grid_sets++;
      rephase_cycle = cycle;
      grid_due = cycle + (rephase_late ? 2 : 3);
      for (int lane = 0; lane < 9; lane++) lane_phases[stage][lane] = u_rx.lane_phase[2*lane +: 2];
    end
  endtask

  always @(negedge clk) begin
    if (chip_rst_n) follow_grid();
    if (word_valid) begin
      int instant;
      instant = grid_time / 3;
      if (slot != 2'd0) begin
        $display("FAIL: word_valid outside slot 0 at cycle %0d", cycle);
        errors++;
      end
      if (last_valid_cycle >= 0 && cycle - last_valid_cycle != 3) begin
        $display("FAIL: word_valid gap of %0d cycles at cycle %0d", cycle - last_valid_cycle, cycle);
        errors++;
      end
      last_valid_cycle = cycle;
      // The sample that most channels carry sets the offset, and every channel
      // is checked against it from the next word on.
      if (offset < 0) begin
        int best;
        best = 0;
        for (int m = instant - 16; m <= instant; m++) begin
          int votes;
          votes = 0;
          for (int c = 0; c < 8; c++) begin
            if (m >= 0 && words[12*c +: 12] == adc_sample(c, m)) votes++;
          end
          if (votes > best) begin
            best = votes;
            offset = instant - m;
          end
        end
        first_valid_cycle[stage] = cycle;
        if (offset < 0) begin
          $display("FAIL: first words at cycle %0d match no ADC sample", cycle);
          errors++;
          offset = 0;
        end else begin
          latency[stage] = cycle - (lane_delay[8] + UNITS_PER_BIT * (12 * (instant - offset) + 11) + UNITS_PER_BIT / 2) / 160;
          $display("first words at cycle %0d, instant %0d, ADC sample %0d, %0d cycles after its LSB",
                   cycle, instant, instant - offset, latency[stage]);
        end
      end else begin
        for (int c = 0; c < 8; c++) begin
          logic [11:0] expected;
          expected = adc_sample(c, instant - offset);
          if (c == OFF_CHANNEL && !resumed) begin
            if (words[12*c +: 12] == expected && ch_en[c] && cycle > OFF_START + OFF_CYCLES) begin
              resumed = 1'b1;
              resume_cycle = cycle;
            end else if (words[12*c +: 12] != 12'd0 && words[12*c +: 12] != expected) begin
              $display("FAIL: channel %0d gave %03h while off or re-acquiring at cycle %0d", c, words[12*c +: 12], cycle);
              errors++;
            end
          end else begin
            checked[stage][c]++;
            if (words[12*c +: 12] != expected) begin
              mismatches[stage][c]++;
              if (mismatches[stage][c] <= 3) begin
                $display("FAIL: channel %0d cycle %0d word %03h expected %03h", c, cycle, words[12*c +: 12], expected);
              end
              errors++;
            end
          end
        end
      end
    end
  end

  // SKEW BUFFER UNDER TEST

  logic        skew_soft = 1'b1;
  logic        skew_soft_q = 1'b1;
  logic        skew_rst_n;
  logic        skew_enable_next = 1'b0;
  logic        skew_enable = 1'b0;
  delay_t      skew_delay = '0;
  logic        skew_word_due = 1'b0;
  logic [11:0] skew_word = '0;
  logic [11:0] skew_y;
  logic        acc_req = 1'b0;
  logic        acc_we = 1'b0;
  word_address_t acc_addr = '0;
  logic [15:0] acc_wdata = '0;
  logic        acc_ack;
  logic [15:0] acc_rdata;
  logic [4:0]  skew_hist = '0;
  logic        skew_en_latched = 1'b0;
  logic        skew_clk;

  // Enable and soft reset come from registers, as in the register file.
  always @(posedge clk) begin
    skew_enable <= skew_enable_next;
    skew_soft_q <= skew_soft;
  end

  assign skew_rst_n = !skew_soft_q;

  always @(posedge clk) skew_hist <= {skew_hist[3:0], skew_enable};

  always @(clk or skew_enable or skew_hist or acc_req) begin
    if (!clk) skew_en_latched = skew_enable | gate_hold(skew_hist) | acc_req;
  end

  assign skew_clk = clk & skew_en_latched;

  // The reference below counts on slots in order, so the skew buffer runs
  // only once the grid is set and stops before the receiver acquires again.
  logic skew_done = 1'b0;

  always @(negedge clk) begin
    if (rephase && skew_rst_n) begin
      $display("FAIL: rephase at cycle %0d while the skew buffer runs", cycle);
      errors++;
    end
  end

  skew_buf u_skew (
    .clk         (skew_clk),
    .ram_clk     (clk),
    .sram_clk    (clk),
    .rst_n       (skew_rst_n),
    .acc_rst_n   (chip_rst_n),
    .scan_en     (1'b0),
    .slot        (slot),
    .slot_next   (slot_next),
    .enable      (skew_enable),
    .enable_next (skew_enable_next),
    .clear_next  (skew_soft || skew_soft_q),
    .delay       (skew_delay),
    .word_due    (skew_word_due),
    .word        (skew_word),
    .y           (skew_y),
    .acc_req     (acc_req),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_ack     (acc_ack),
    .acc_rdata   (acc_rdata)
  );

  // The SRAM runs on the ungated clock, so it must see no access at an edge
  // that the channel's gate would have stopped.
  always @(posedge clk) begin
    if (chip_rst_n && u_skew.u_sram.u_macro.A_MEN !== 1'b0 && !skew_en_latched) begin
      if (errors < 20) $display("FAIL: SRAM enabled at cycle %0d while the channel clock is stopped", cycle);
      errors++;
    end
  end

  // Words change after every edge but the one into slot 0, and the delivery
  // flag is up in some slot 2 cycles, as the aligner gives them.
  always @(posedge clk) begin
    #500;
    if (slot != 2'd0) skew_word <= 12'($urandom);
    skew_word_due <= slot == 2'd2 && ($urandom % 8) != 0;
  end

  // SKEW BUFFER REFERENCE
  // The reference model has the base product's 512 words, so the derivative
  // is checked against the same rules written here for 1024 words.
  class skew_reference;
    skew_buffer model = new();
    int memory [SKEW_WORDS];
    int address;
    int written;
    int delay_used;
    bit enabled;

    function void clear();
      model.clear();
      address = 0;
      written = 0;
      delay_used = 0;
      enabled = 0;
    endfunction

    function int slot0(bit enable, int delay, int x);
      int y = 0;

      if (!DEEP) return model.slot0(enable, delay, x);
      if (delay != delay_used) written = 0;
      if (enable && !enabled) written = 0;
      delay_used = delay;
      enabled = enable;
      if (!enable) return 0;

      memory[address] = int'(wrap_signed(longint'(x), 12));
      if (written < LONGEST + 1) written++;
      if (written >= delay + 1) y = memory[(address - delay) & (SKEW_WORDS - 1)];
      address = (address + 1) & (SKEW_WORDS - 1);
      return y;
    endfunction

    function int fill();
      return DEEP ? written : model.written;
    endfunction

    function int word(int at);
      return DEEP ? memory[at] : model.memory[at];
    endfunction

    function void store(int at, int data);
      if (DEEP) memory[at] = data;
      else model.memory[at] = data;
    endfunction
  endclass

  skew_reference reference = new();
  int         expected_y [int];
  int         skew_checked = 0;
  int         skew_nonzero = 0;
  int         skew_zero_rule = 0;
  int         skew_planned = 0;            // sample that the next slot 0 writes
  int         long_outputs = 0;            // nonzero outputs at delays past 480
  logic       skew_was_on = 1'b0;          // enable at the previous slot 0

  always @(negedge clk) begin
    if (chip_rst_n) begin
      // A word is written only when the channel was on at the slot 0 before.
      if (!skew_rst_n) begin
        reference.clear();
        skew_was_on = 1'b0;
      end else if (slot == 2'd2) begin
        skew_planned = (skew_word_due && skew_was_on) ? int'(skew_word) : 0;
      end else if (slot == 2'd0) begin
        expected_y[cycle + 3] = reference.slot0(skew_enable, int'(skew_delay), skew_planned);
        skew_was_on = skew_enable;
        expected_y[cycle + 4] = expected_y[cycle + 3];
        expected_y[cycle + 5] = expected_y[cycle + 3];
      end
      if (skew_rst_n && expected_y.exists(cycle)) begin
        logic [11:0] want;
        want = 12'(expected_y[cycle]);
        skew_checked++;
        if (want != 12'd0) skew_nonzero++;
        if (want != 12'd0 && skew_delay > 480) long_outputs++;
        if (want == 12'd0 && skew_enable && skew_delay > 0) skew_zero_rule++;
        if (skew_y !== want) begin
          if (errors < 20) $display("FAIL: skew y %03h expected %03h at cycle %0d", skew_y, want, cycle);
          errors++;
        end
        expected_y.delete(cycle);
      end
    end
  end

  // SPI access with the request raised after an edge and dropped after the acknowledge.
  task automatic sram_access(input logic write, input word_address_t address, input logic [15:0] data);
    int raised;
    int due;
    logic [15:0] want;

    @(posedge clk);
    #300;
    acc_req <= 1'b1;
    acc_we <= write;
    acc_addr <= address;
    acc_wdata <= data;
    @(negedge clk);
    raised = cycle;
    due = raised + 2;
    while ((int'(slot) + due - raised) % 3 != 2) due++;
    forever begin
      if (cycle < due + 2 && acc_ack) begin
        $display("FAIL: early acknowledge at cycle %0d, due %0d", cycle, due + 2);
        errors++;
      end
      // The model follows the SRAM at the access itself, ahead of the next datapath read.
      if (cycle == due) begin
        want = 16'(reference.word(int'(address)));
        if (write) reference.store(int'(address), int'(data));
      end
      if (cycle == due + 2) begin
        if (!acc_ack) begin
          $display("FAIL: no acknowledge at cycle %0d", cycle);
          errors++;
        end
        break;
      end
      @(negedge clk);
    end
    if (!write && acc_rdata !== want) begin
      $display("FAIL: SRAM read %04h expected %04h at address %0d", acc_rdata, want, address);
      errors++;
    end
    @(posedge clk);
    #300;
    acc_req <= 1'b0;
    @(negedge clk);
    if (acc_ack) begin
      $display("FAIL: acknowledge longer than a cycle at cycle %0d", cycle);
      errors++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #300;
  endtask

  // The fill count follows the reference, and stands at its top once the
  // buffer holds the longest delay.
  task automatic check_fill_count(input bit full);
    int want;
    want = full ? LONGEST + 1 : reference.fill();
    if (int'(u_skew.written) != want || reference.fill() != want) begin
      $display("FAIL: fill count %0d at delay %0d, reference %0d, expected %0d", u_skew.written, skew_delay,
               reference.fill(), want);
      errors++;
    end
  endtask

  initial begin : skew_sequence
    wait (chip_rst_n);
    wait (grid_sets > 0);
    wait_cycles(5);
    skew_soft <= 1'b0;
    wait_cycles(4);

    skew_enable_next <= 1'b1;
    skew_delay <= 0;
    wait_cycles(90);
    skew_delay <= 1;
    wait_cycles(91);

    skew_delay <= 480;
    wait_cycles(3 * 520);
    check_fill_count(!DEEP);
    sram_access(1'b0, 3, '0);
    sram_access(1'b1, 200, 16'h0ABC);

    skew_delay <= 37;
    wait_cycles(3 * 60 + 1);
    skew_delay <= 5;
    wait_cycles(2);
    skew_delay <= 6;
    wait_cycles(100);

    // SPI write ahead of the read pointer, read back by the datapath.
    sram_access(1'b1, word_address_t'(u_skew.address + 2 - 6), 16'h0123);
    wait_cycles(30);

    skew_enable_next <= 1'b0;
    wait_cycles(60);
    sram_access(1'b0, word_address_t'(u_skew.address - 1), '0);
    sram_access(1'b1, 17, 16'hF00D);
    sram_access(1'b0, 17, '0);
    wait_cycles(40);
    skew_enable_next <= 1'b1;
    wait_cycles(200);

    // Soft reset keeps the access path and the SRAM contents.
    skew_soft <= 1'b1;
    wait_cycles(7);
    skew_soft <= 1'b0;
    sram_access(1'b0, 17, '0);
    wait_cycles(300);

    // DELAYS AND ADDRESSES OF THE DEEP BUFFER
    // The longest delay fills past the base product's 512 words, and a write
    // ahead of the read pointer lands in the upper half.
    if (DEEP) begin
      skew_delay <= delay_t'(LONGEST);
      wait_cycles(3 * (LONGEST + 60));
      check_fill_count(1'b1);
      sram_access(1'b0, 700, '0);
      sram_access(1'b1, 1023, 16'h0DEF);
      sram_access(1'b0, 1023, '0);
      sram_access(1'b1, word_address_t'(u_skew.address + 2 - LONGEST), 16'h0456);
      wait_cycles(30);
      skew_delay <= 700;
      wait_cycles(3 * 760);
      sram_access(1'b1, 512, 16'h0A5A);
      sram_access(1'b0, 512, '0);
      skew_delay <= 481;
      wait_cycles(3 * 540);
      skew_delay <= 959;
      wait_cycles(4);
    end
    skew_delay <= delay_t'(LONGEST);
    wait (cycle == RUN_CYCLES);
    #200;
    skew_soft <= 1'b1;
    skew_done <= 1'b1;
  end

  // LANE-SKEW CASES
  // Each case restarts the receiver with new lane delays, so that every lane
  // acquires again and the frame lane sets the grid again.
  task automatic run_case(input int number);
    int frame_delay;

    @(posedge clk);
    #300;
    rx_rst_n = 1'b0;
    stage = number + 1;
    offset = -1;
    last_valid_cycle = -1;
    frame_delay = 3 * UNITS_PER_BIT + CASE_EDGE[number];
    lane_delay[8] = frame_delay;
    for (int lane = 0; lane < 8; lane++) lane_delay[lane] = frame_delay + CASE_SPREAD[lane];
    lane_delay[CASE_LANE] = frame_delay + CASE_SKEW[number];
    repeat (8) @(posedge clk);
    #300;
    rx_rst_n = 1'b1;
    repeat (CASE_CYCLES) @(posedge clk);
    #100;
  endtask

  task automatic report_case(input int number);
    int case_stage;
    int fewest;
    int wrong;
    string phases;

    case_stage = number + 1;
    fewest = checked[case_stage][0];
    wrong = 0;
    phases = "";
    for (int c = 0; c < 8; c++) begin
      if (checked[case_stage][c] < fewest) fewest = checked[case_stage][c];
      wrong += mismatches[case_stage][c];
      phases = {phases, $sformatf(" %0d", lane_phases[case_stage][c])};
    end
    $display("case %0d: frame edge at unit %0d, lane %0d skew %0d units, frame lane phase %0d, lane %0d phase %0d, grid skip %0d",
             number + 1, CASE_EDGE[number], CASE_LANE, CASE_SKEW[number], lane_phases[case_stage][8], CASE_LANE,
             lane_phases[case_stage][CASE_LANE], grid_skip[case_stage]);
    $display("case %0d: phases of lanes 0 to 7%s", number + 1, phases);
    $display("case %0d: at least %0d words checked on every channel, %0d wrong, first words %0d cycles after their LSB",
             number + 1, fewest, wrong, latency[case_stage]);

    if (lane_phases[case_stage][8] != 2'(CASE_FRAME_PHASE[number]) || lane_phases[case_stage][CASE_LANE] != 2'(CASE_LANE_PHASE[number])) begin
      $display("FAIL: case %0d wants phase %0d on the frame lane and %0d on lane %0d", number + 1,
               CASE_FRAME_PHASE[number], CASE_LANE_PHASE[number], CASE_LANE);
      errors++;
    end
    if (wrong != 0) begin
      $display("FAIL: case %0d gave %0d wrong words", number + 1, wrong);
      errors++;
    end
    if (fewest < CASE_WORDS) begin
      $display("FAIL: case %0d checked too few words", number + 1);
      errors++;
    end
    if (rephases[case_stage] != 1 || aligned_falls[case_stage] != 0) begin
      $display("FAIL: case %0d set the grid %0d times and lost word alignment %0d times", number + 1,
               rephases[case_stage], aligned_falls[case_stage]);
      errors++;
    end
    if (latency[case_stage] != latency[0]) begin
      $display("FAIL: case %0d delivers words %0d cycles after their LSB, the main run %0d", number + 1,
               latency[case_stage], latency[0]);
      errors++;
    end
  endtask

  // RECEIVER SEQUENCE

  initial begin : rx_sequence
    int base;
    if ($value$plusargs("frame_frac=%d", frame_frac)) begin
      $display("frame lane fraction %0d", frame_frac);
    end
    if ($value$plusargs("adc_shift=%d", adc_shift)) begin
      $display("ADC stream later by %0d units", adc_shift);
    end
    base = 3 * UNITS_PER_BIT + 5 + frame_frac + adc_shift;
    lane_delay[8] = base;
    lane_delay[0] = base - 16;
    lane_delay[1] = base - 9;
    lane_delay[2] = base - 4;
    lane_delay[3] = base;
    lane_delay[4] = base + 3;
    lane_delay[5] = base + 9;
    lane_delay[6] = base + 16;
    lane_delay[7] = base - 13;
    for (int i = 0; i < 5; i++) ch_hist[i] = '0;

    repeat (5) @(posedge clk);
    #2000;
    chip_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #300;
    ch_en = 8'hFF;

    wait (cycle == DRIFT_START);
    for (int step = 0; step < DRIFT_UNITS; step++) begin
      repeat (DRIFT_STEP_CYCLES) @(posedge clk);
      lane_delay[DRIFT_LANE]++;
      lane_delay[BACK_LANE]--;
    end

    wait (cycle == OFF_START);
    #300;
    ch_en[OFF_CHANNEL] = 1'b0;
    resumed = 1'b0;
    repeat (OFF_CYCLES) @(posedge clk);
    #300;
    ch_en[OFF_CHANNEL] = 1'b1;

    wait (cycle == RUN_CYCLES);
    #100;
    for (int c = 0; c < 8; c++) begin
      $display("channel %0d: %0d words checked, %0d wrong", c, checked[0][c], mismatches[0][c]);
      if (checked[0][c] < 2000) begin
        $display("FAIL: channel %0d checked too few words", c);
        errors++;
      end
    end
    $display("instant offset %0d, first words at cycle %0d", offset, first_valid_cycle[0]);
    $display("grid set at cycle %0d with a skip of %0d", rephase_cycle, grid_skip[0]);
    $display("drift lane slips: %0d forward, %0d back", slips_forward, slips_back);
    $display("lane %0d slips: %0d forward, %0d back", BACK_LANE, back_lane_forward, back_lane_back);
    $display("channel %0d resumed at cycle %0d", OFF_CHANNEL, resume_cycle);
    $display("skew buffer: %0d outputs checked, %0d nonzero, %0d held at zero by the count, %0d nonzero past delay 480",
             skew_checked, skew_nonzero, skew_zero_rule, long_outputs);
    if (slips_forward == 0) begin
      $display("FAIL: the drifting lane never crossed a slot boundary");
      errors++;
    end
    if (back_lane_back == 0) begin
      $display("FAIL: lane %0d never stepped back across a slot boundary", BACK_LANE);
      errors++;
    end
    if (!resumed) begin
      $display("FAIL: channel %0d did not resume", OFF_CHANNEL);
      errors++;
    end
    if (aligned_falls[0] != 0) begin
      $display("FAIL: word alignment lost %0d times", aligned_falls[0]);
      errors++;
    end
    if (rephases[0] != 1) begin
      $display("FAIL: the grid was set %0d times", rephases[0]);
      errors++;
    end
    if (skew_checked < 5000 || skew_nonzero < 1000 || skew_zero_rule < 400 || (DEEP && long_outputs < 600)) begin
      $display("FAIL: skew buffer coverage too low");
      errors++;
    end

    wait (skew_done);
    for (int number = 0; number < 3; number++) begin
      run_case(number);
      report_case(number);
    end

    if (errors == 0) $display("PASS");
    else $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

endmodule
