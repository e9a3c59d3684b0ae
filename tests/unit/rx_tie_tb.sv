// Unit testbench of lane acquisition when the first tracking window after a reset is near a tie.
module rx_tie_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD = 4165;
  localparam int UNITS_PER_BIT = 40;        // one unit is T/160
  localparam int UNITS_PER_CYCLE = 160;
  localparam int SAMPLE_LAG = 3;            // cycles from a sample to the lane's samples register
  localparam int FRAME_DELAY = 3 * UNITS_PER_BIT + 24;
  localparam int SPREAD [8] = '{-8, -5, -4, 0, 3, 6, 8, -2};   // units against the frame lane
  localparam int TIE_LANE = 2;
  localparam int LOWER_GAP = 1;             // edges 20 units into a bit slot, phase 3
  localparam int UPPER_GAP = 2;             // late edges, 10 units later, phase 0
  localparam int LATE_UNITS = 10;
  localparam int WINDOW_CYCLES = 64;        // reset TRACK, window 2 and hysteresis 2
  localparam int BOUND_CYCLES = 5 * WINDOW_CYCLES + 24;
  localparam int EARLIEST_CYCLES = 3 * WINDOW_CYCLES;   // acquisition spans three to four windows
  localparam int ENABLE_WAIT = 20;
  localparam int CASE_CYCLES = 1400;
  localparam int CASE_WINDOWS = CASE_CYCLES / WINDOW_CYCLES + 2;
  localparam int TRACE_WINDOWS = 6;
  localparam int CASE_WORDS = 300;
  localparam int CASES = 4;

  // Cases: chip reset or receiver reset, and the gap that the later windows
  // favour. The zeros of the reset cycles tip the first window to the other gap.
  localparam bit CASE_CHIP [CASES]  = '{1, 1, 0, 0};
  localparam int CASE_STEADY [CASES] = '{LOWER_GAP, UPPER_GAP, LOWER_GAP, UPPER_GAP};

  // CLOCK, RESETS AND SLOTS

  // The resets start high, so that the first case's reset has an edge to act on.
  logic       clk = 1'b0;
  logic       chip_rst_n = 1'b1;
  logic       rx_rst_n = 1'b1;
  logic [1:0] slot;
  logic [4:0] phase24;
  logic       rephase;
  logic       rephase_late;
  int         cycle = 0;
  int         errors = 0;

  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  slot_counter u_slots (
    .clk          (clk),
    .rst_n        (chip_rst_n),
    .rephase      (rephase),
    .rephase_late (rephase_late),
    .slot         (slot),
    .phase24      (phase24)
  );

  // ADC LANES

  int           lane_delay [9];
  bit           late_edge [int];            // tie lane bits whose leading edge is late
  logic [143:0] rx_data = '0;

  function automatic logic [11:0] adc_sample(int channel, int index);
    int unsigned h;
    h = index * 32'h9E3779B1 + channel * 32'h85EBCA77 + 32'h1234567;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[11:0];
  endfunction

  function automatic logic data_bit(int lane, int bit_index);
    if (bit_index < 0) return 1'b0;
    if (lane == 8) return (bit_index % 12) < 6;
    return adc_sample(lane, bit_index / 12)[11 - bit_index % 12];
  endfunction

  function automatic logic lane_bit(int lane, int when);
    int position;
    int bit_index;

    position = when - lane_delay[lane];
    if (position < 0) return 1'b0;
    bit_index = position / UNITS_PER_BIT;
    if (lane == TIE_LANE && position % UNITS_PER_BIT < LATE_UNITS && late_edge.exists(bit_index)) bit_index--;
    return data_bit(lane, bit_index);
  endfunction

  function automatic logic [15:0] lane_cycle_samples(int lane, int lane_cycle);
    logic [15:0] samples;
    for (int k = 0; k < 16; k++) samples[k] = lane_bit(lane, UNITS_PER_CYCLE * lane_cycle + 10 * k + 5);
    return samples;
  endfunction

  // Samples taken during cycle c appear on RX_DATA after the edge that ends it.
  always @(posedge clk) begin
    logic [143:0] next_data;
    for (int lane = 0; lane < 9; lane++) next_data[16*lane +: 16] = lane_cycle_samples(lane, cycle - 1);
    #1000;
    rx_data <= next_data;
  end

  // GATED CLOCKS
  // A channel's clock runs for five cycles after its enable falls.

  logic [7:0] ch_en = '0;
  logic [7:0] ch_hist [5] = '{default: '0};
  logic [7:0] ch_gate_en;
  logic [7:0] ch_en_latched = '0;
  logic       fl_en_latched = 1'b0;
  logic [7:0] ch_clk;
  logic [7:0] ch_clk_n;
  logic       fl_clk;
  logic       fl_clk_n;

  always @(posedge clk) begin
    ch_hist[0] <= ch_en;
    for (int i = 1; i < 5; i++) ch_hist[i] <= ch_hist[i-1];
  end

  assign ch_gate_en = ch_en | ch_hist[0] | ch_hist[1] | ch_hist[2] | ch_hist[3] | ch_hist[4];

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

  // GAP COUNT REFERENCE
  // Counts the edges between adjacent samples of the tie lane by gap, over
  // the cycles in which its samples register holds them, with zeros in the
  // cycles before the capture registers take their first sample.

  typedef int gap_counts_t [4];

  function automatic gap_counts_t count_gaps(int first, int last, int first_data);
    gap_counts_t counts;
    logic [15:0] samples;
    logic [16:0] timeline;
    logic        last_sample;

    counts = '{default: 0};
    last_sample = (first - 1 >= first_data) ? lane_cycle_samples(TIE_LANE, first - 1 - SAMPLE_LAG)[15] : 1'b0;
    for (int c = first; c <= last; c++) begin
      samples = (c >= first_data) ? lane_cycle_samples(TIE_LANE, c - SAMPLE_LAG) : '0;
      timeline = {samples, last_sample};
      for (int g = 0; g < 4; g++) begin
        for (int s = 0; s < 4; s++) counts[g] += timeline[4*s + (g + 1) % 4] ^ timeline[4*s + (g + 1) % 4 + 1];
      end
      last_sample = samples[15];
    end
    return counts;
  endfunction

  // The lower gap wins a tie.
  function automatic int busiest(gap_counts_t counts);
    int best;
    best = 0;
    for (int g = 1; g < 4; g++) if (counts[g] > counts[best]) best = g;
    return best;
  endfunction

  function automatic int gap_phase(int gap);
    return (gap + 2) % 4;
  endfunction

  // Window w of a lane holds the edges counted from the last cycle of window
  // w - 1 to the cycle before its own last; the first window after a reset
  // starts at the lane's first cycle.
  function automatic int window_first(int start, int window);
    return start + WINDOW_CYCLES * window - (window > 0 ? 1 : 0);
  endfunction

  function automatic int window_last(int start, int window);
    return start + WINDOW_CYCLES * window + WINDOW_CYCLES - 2;
  endfunction

  // Cycle in which the lane counts the edge that starts bit b.
  function automatic int edge_cycle(int bit_index);
    return (lane_delay[TIE_LANE] + UNITS_PER_BIT * bit_index + 5) / UNITS_PER_CYCLE + SAMPLE_LAG;
  endfunction

  // EDGE PLAN
  // In every window the tie lane's edges split between the two gaps with the
  // smallest margin that still lets the wanted gap win. Edges in the cycles
  // before the first sample count for the steady gap, so that the zeros take
  // them away from it in the first window.
  task automatic plan_edges(int start, int first_data, int steady, int tipped);
    int bit_index;

    late_edge.delete();
    bit_index = (UNITS_PER_CYCLE * (start - SAMPLE_LAG - 1) - lane_delay[TIE_LANE]) / UNITS_PER_BIT;
    for (int window = 0; window < CASE_WINDOWS; window++) begin
      int counted [$];
      int late;

      for (; edge_cycle(bit_index) <= window_last(start, window); bit_index++) begin
        if (edge_cycle(bit_index) < start || data_bit(TIE_LANE, bit_index - 1) == data_bit(TIE_LANE, bit_index)) continue;
        if (edge_cycle(bit_index) >= first_data) counted.push_back(bit_index);
        else if (steady == UPPER_GAP) late_edge[bit_index] = 1'b1;
      end

      // A tie goes to the lower gap, so the upper one needs one edge more.
      late = counted.size() / 2 + ((window == 0 ? tipped : steady) == UPPER_GAP);
      foreach (counted[i]) begin
        if ((i + 1) * late / counted.size() > i * late / counted.size()) late_edge[counted[i]] = 1'b1;
      end
    end
  endtask

  // CASE STATE

  int  case_number = -1;
  bit  checking = 1'b0;
  int  release_cycle;
  int  start_cycle;                          // release or enable, whichever is later
  int  first_data;
  int  last_valid_cycle;
  int  sample_index;
  int  first_good [8];
  int  checked [8];
  int  wrong [8];
  int  settled_cycle;
  int  settled_falls;
  int  traced [TRACE_WINDOWS];              // phase after each window
  int  candidates [TRACE_WINDOWS];
  int  window_zero [4];
  bit  window_zero_seen;

  // LANE STATUS, PHASES AND THE FIRST WINDOW

  always @(negedge clk) begin
    if (checking && rx_rst_n) begin
      if (settled[TIE_LANE] && settled_cycle < 0) settled_cycle = cycle;
      if (!settled[TIE_LANE] && settled_cycle >= 0) settled_falls++;
      for (int window = 0; window < TRACE_WINDOWS; window++) begin
        if (cycle == start_cycle + WINDOW_CYCLES * (window + 1) + WINDOW_CYCLES / 2) begin
          traced[window] = u_rx.lane_phase[2*TIE_LANE +: 2];
          candidates[window] = u_rx.u_lane[TIE_LANE].candidate;
        end
      end
      if (cycle == start_cycle + WINDOW_CYCLES - 1) begin
        window_zero_seen = u_rx.u_lane[TIE_LANE].window_end;
        for (int g = 0; g < 4; g++) window_zero[g] = u_rx.u_lane[TIE_LANE].total[g];
      end
    end
  end

  // WORD CHECKS
  // Every channel gives zeros until its first correct word and correct words
  // from then on. The first words that are not all zero fix the ADC sample of
  // each word, which then advances by one a word.

  function automatic int find_sample(int newest);
    int best;
    int best_votes;
    best = -1;
    best_votes = 0;
    for (int m = newest - 40; m <= newest; m++) begin
      int votes;
      votes = 0;
      for (int c = 0; c < 8; c++) begin
        if (m >= 0 && words[12*c +: 12] != 12'd0 && words[12*c +: 12] == adc_sample(c, m)) votes++;
      end
      if (votes > best_votes) begin
        best = m;
        best_votes = votes;
      end
    end
    return best;
  endfunction

  always @(negedge clk) begin
    if (checking && word_valid) begin
      if (last_valid_cycle >= 0 && cycle - last_valid_cycle != 3) begin
        $display("FAIL: case %0d, word_valid gap of %0d cycles at cycle %0d", case_number + 1, cycle - last_valid_cycle, cycle);
        errors++;
      end
      last_valid_cycle = cycle;

      if (sample_index >= 0) begin
        sample_index++;
      end else if (words != '0) begin
        sample_index = find_sample((UNITS_PER_CYCLE * cycle - FRAME_DELAY) / (12 * UNITS_PER_BIT));
        if (sample_index < 0) begin
          $display("FAIL: case %0d, words at cycle %0d match no ADC sample", case_number + 1, cycle);
          errors++;
        end
      end

      if (sample_index >= 0) begin
        for (int c = 0; c < 8; c++) begin
          logic [11:0] expected;
          logic [11:0] word;
          expected = adc_sample(c, sample_index);
          word = words[12*c +: 12];
          if (first_good[c] < 0) begin
            if (word == expected && expected != 12'd0) begin
              first_good[c] = cycle;
            end else if (word != 12'd0) begin
              $display("FAIL: case %0d, channel %0d gave %03h before its first correct word at cycle %0d, expected zero or %03h",
                       case_number + 1, c, word, cycle, expected);
              errors++;
            end
          end
          if (first_good[c] >= 0) begin
            checked[c]++;
            if (word != expected) begin
              wrong[c]++;
              if (wrong[c] <= 3) begin
                $display("FAIL: case %0d, channel %0d cycle %0d word %03h expected %03h", case_number + 1, c, cycle, word, expected);
              end
              errors++;
            end
          end
        end
      end
    end
  end

  // CASES

  // Cycles from a start to an event, or -1 where the event never came.
  function automatic int since(int when, int start);
    return (when < 0) ? -1 : when - start;
  endfunction

  task automatic run_case(int number);
    bit chip;
    int steady;
    int tipped;

    chip = CASE_CHIP[number];
    steady = CASE_STEADY[number];
    tipped = (steady == LOWER_GAP) ? UPPER_GAP : LOWER_GAP;

    @(posedge clk);
    #300;
    checking = 1'b0;
    rx_rst_n = 1'b0;
    if (chip) begin
      chip_rst_n = 1'b0;
      ch_en = '0;
    end
    repeat (8) @(posedge clk);
    #300;

    // A gated lane takes its first sample in the second cycle after its
    // clock starts, a running one in the cycle after the release.
    case_number = number;
    release_cycle = cycle;
    start_cycle = chip ? release_cycle + ENABLE_WAIT : release_cycle;
    first_data = chip ? start_cycle + 3 : start_cycle + 2;
    plan_edges(start_cycle, first_data, steady, tipped);

    last_valid_cycle = -1;
    sample_index = -1;
    settled_cycle = -1;
    settled_falls = 0;
    window_zero_seen = 1'b0;
    for (int c = 0; c < 8; c++) begin
      first_good[c] = -1;
      checked[c] = 0;
      wrong[c] = 0;
    end
    checking = 1'b1;
    chip_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    if (chip) begin
      repeat (ENABLE_WAIT) @(posedge clk);
      #300;
      ch_en = 8'hFF;
    end

    repeat (CASE_CYCLES) @(posedge clk);
    #100;
    report_case(number, chip, steady, tipped);
  endtask

  task automatic report_case(int number, bit chip, int steady, int tipped);
    gap_counts_t counted;
    gap_counts_t full;
    gap_counts_t later;
    string       phase_text;
    string       candidate_text;
    int          slowest;
    int          fewest;
    int          word_time;
    int          settle_time;
    string       reset_name;
    string       start_text;
    string       start_name;
    string       release_text;

    reset_name = chip ? "chip reset" : "receiver reset";
    start_text = chip ? $sformatf("channels on %0d cycles after the release", ENABLE_WAIT) : "channels kept on";
    start_name = chip ? "enable" : "release";
    release_text = chip ? $sformatf(" (%0d and %0d after the release)", since(settled_cycle, release_cycle),
                                    since(first_good[TIE_LANE], release_cycle)) : "";
    counted = count_gaps(window_first(start_cycle, 0), window_last(start_cycle, 0), first_data);
    full = count_gaps(window_first(start_cycle, 0), window_last(start_cycle, 0), start_cycle);
    later = count_gaps(window_first(start_cycle, 1), window_last(start_cycle, 1), first_data);
    phase_text = "";
    candidate_text = "";
    for (int window = 0; window < TRACE_WINDOWS; window++) begin
      phase_text = {phase_text, $sformatf(" %0d", traced[window])};
      candidate_text = {candidate_text, $sformatf(" %0d", candidates[window])};
    end
    slowest = -1;
    fewest = checked[0];
    for (int c = 0; c < 8; c++) begin
      if (c != TIE_LANE && first_good[c] > slowest) slowest = first_good[c];
      if (checked[c] < fewest) fewest = checked[c];
    end
    word_time = since(first_good[TIE_LANE], start_cycle);
    settle_time = since(settled_cycle, start_cycle);

    $display("case %0d: %s, %0s, lane %0d steady on gap %0d, first window tipped to gap %0d", number + 1, reset_name,
             start_text, TIE_LANE, steady, tipped);
    $display("case %0d: lane %0d gaps %0d and %0d, first window %0d and %0d, %0d and %0d with data in the reset cycles, next window %0d and %0d",
             number + 1, TIE_LANE, LOWER_GAP, UPPER_GAP, counted[LOWER_GAP], counted[UPPER_GAP], full[LOWER_GAP],
             full[UPPER_GAP], later[LOWER_GAP], later[UPPER_GAP]);
    $display("case %0d: lane %0d windows 0 to %0d, candidates%s, phases%s", number + 1, TIE_LANE, TRACE_WINDOWS - 1,
             candidate_text, phase_text);
    $display("case %0d: acquisition of lane %0d, settled %0d and first correct word %0d cycles after the %0s%0s, bound %0d; other channels' first words by %0d; at least %0d words checked on every channel",
             number + 1, TIE_LANE, settle_time, word_time, start_name, release_text, BOUND_CYCLES, since(slowest, start_cycle), fewest);

    // The case must be what it claims.
    if (!window_zero_seen || window_zero != counted) begin
      $display("FAIL: case %0d, the lane's first window counted %p, the reference %p", number + 1, window_zero, counted);
      errors++;
    end
    if (busiest(counted) != tipped || busiest(full) != steady || busiest(later) != steady) begin
      $display("FAIL: case %0d, first window not tipped by the reset zeros", number + 1);
      errors++;
    end
    for (int window = 0; window < TRACE_WINDOWS; window++) begin
      if (candidates[window] != gap_phase(window == 0 ? tipped : steady)) begin
        $display("FAIL: case %0d, window %0d gave candidate %0d, %0d wanted", number + 1, window, candidates[window],
                 gap_phase(window == 0 ? tipped : steady));
        errors++;
      end
    end
    if (traced[0] != gap_phase(tipped) || traced[TRACE_WINDOWS - 1] != gap_phase(steady)) begin
      $display("FAIL: case %0d, phase %0d after the first window and %0d at the end, %0d and %0d wanted", number + 1,
               traced[0], traced[TRACE_WINDOWS - 1], gap_phase(tipped), gap_phase(steady));
      errors++;
    end

    // Acquisition within the bounds
    if (settled_cycle < 0 || settle_time > BOUND_CYCLES || settled_falls != 0 || settled != 9'h1FF) begin
      $display("FAIL: case %0d, lane %0d settled %0d cycles after the start and fell %0d times, bound %0d, lane status %03h",
               number + 1, TIE_LANE, settle_time, settled_falls, BOUND_CYCLES, settled);
      errors++;
    end
    if (settled_cycle >= 0 && settle_time < EARLIEST_CYCLES) begin
      $display("FAIL: case %0d, lane %0d settled %0d cycles after the start, before three windows of %0d cycles",
               number + 1, TIE_LANE, settle_time, WINDOW_CYCLES);
      errors++;
    end
    for (int c = 0; c < 8; c++) begin
      if (first_good[c] < 0 || first_good[c] - start_cycle > BOUND_CYCLES) begin
        $display("FAIL: case %0d, channel %0d first correct word %0d cycles after the start, bound %0d",
                 number + 1, c, since(first_good[c], start_cycle), BOUND_CYCLES);
        errors++;
      end
    end
    if (fewest < CASE_WORDS) begin
      $display("FAIL: case %0d checked too few words", number + 1);
      errors++;
    end
  endtask

  initial begin
    lane_delay[8] = FRAME_DELAY;
    for (int lane = 0; lane < 8; lane++) lane_delay[lane] = FRAME_DELAY + SPREAD[lane];
    ch_en = '0;
    for (int number = 0; number < CASES; number++) run_case(number);
    if (errors == 0) $display("PASS rx_tie_tb");
    else $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

endmodule
