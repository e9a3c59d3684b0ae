// Unit testbench of the lane receivers, word alignment and one skew buffer.
module rx_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import caramel_model_pkg::*;

  localparam int HALF_PERIOD = 4165;
  localparam int UNITS_PER_BIT = 40;        // one unit is T/160
  localparam int RUN_CYCLES = 14000;
  localparam int DRIFT_LANE = 3;
  localparam int DRIFT_START = 3000;
  localparam int DRIFT_STEP_CYCLES = 40;
  localparam int DRIFT_UNITS = 64;
  localparam int OFF_CHANNEL = 5;
  localparam int OFF_START = 8000;
  localparam int OFF_CYCLES = 1500;

  // CLOCK, RESET AND SLOTS

  logic       clk = 1'b0;
  logic       chip_rst_n = 1'b0;
  logic [1:0] slot;
  logic [4:0] phase24;
  int         cycle = 0;
  int         errors = 0;

  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  slot_counter u_slots (
    .clk     (clk),
    .rst_n   (chip_rst_n),
    .slot    (slot),
    .phase24 (phase24)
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
    .ch_clk       (ch_clk),
    .ch_clk_n     (ch_clk_n),
    .fl_clk       (fl_clk),
    .fl_clk_n     (fl_clk_n),
    .rst_n        (rx_rst_n),
    .slot         (slot),
    .ch_en        (ch_en),
    .rx_data      (rx_data),
    .track_window (3'd2),
    .track_hyst   (2'd2),
    .words        (words),
    .word_valid   (word_valid),
    .aligned      (aligned),
    .settled      (settled)
  );

  // RECEIVER CHECKS

  int  offset = -1;                        // instant minus ADC sample index
  int  first_valid_cycle = -1;
  int  last_valid_cycle = -1;
  int  checked [8];
  int  mismatches [8];
  bit  resumed = 1'b1;
  int  resume_cycle = -1;
  int  slips_forward = 0;
  int  slips_back = 0;
  int  aligned_falls = 0;
  logic aligned_q = 1'b0;

  always @(negedge clk) begin
    logic [2:0] drift_nbits;
    drift_nbits = u_rx.lane_nbits[3*DRIFT_LANE +: 3];
    if (cycle > DRIFT_START && ch_en[DRIFT_LANE]) begin
      if (drift_nbits == 3'd3) slips_forward++;
      if (drift_nbits == 3'd5) slips_back++;
    end
    if (aligned_q && !aligned) aligned_falls++;
    aligned_q <= aligned;
  end

  always @(negedge clk) begin
    if (word_valid) begin
      int instant;
      instant = (cycle - 1) / 3;
      if (slot != 2'd0) begin
        $display("FAIL: word_valid outside slot 0 at cycle %0d", cycle);
        errors++;
      end
      if (last_valid_cycle >= 0 && cycle - last_valid_cycle != 3) begin
        $display("FAIL: word_valid gap of %0d cycles at cycle %0d", cycle - last_valid_cycle, cycle);
        errors++;
      end
      last_valid_cycle = cycle;
      // Channel 0 sets the offset; every channel is checked against it from the next word on.
      if (offset < 0) begin
        for (int m = 0; m <= instant; m++) begin
          if (words[11:0] == adc_sample(0, m) && offset < 0) offset = instant - m;
        end
        first_valid_cycle = cycle;
        if (offset < 0) begin
          $display("FAIL: first words at cycle %0d match no ADC sample", cycle);
          errors++;
          offset = 0;
        end else begin
          $display("first words at cycle %0d, instant %0d, ADC sample %0d, %0d cycles after its LSB",
                   cycle, instant, instant - offset,
                   cycle - (lane_delay[8] + UNITS_PER_BIT * (12 * (instant - offset) + 11) + UNITS_PER_BIT / 2) / 160);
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
            checked[c]++;
            if (words[12*c +: 12] != expected) begin
              mismatches[c]++;
              if (mismatches[c] <= 3) begin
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

  logic        skew_rst_n = 1'b0;
  logic        skew_enable = 1'b0;
  logic [8:0]  skew_delay = '0;
  logic        skew_word_valid = 1'b0;
  logic [11:0] skew_word = '0;
  logic [11:0] skew_y;
  logic        acc_req = 1'b0;
  logic        acc_we = 1'b0;
  logic [8:0]  acc_addr = '0;
  logic [15:0] acc_wdata = '0;
  logic        acc_ack;
  logic [15:0] acc_rdata;
  logic [4:0]  skew_hist = '0;
  logic        skew_en_latched = 1'b0;
  logic        skew_clk;

  always @(posedge clk) skew_hist <= {skew_hist[3:0], skew_enable};

  always @(clk or skew_enable or skew_hist or acc_req) begin
    if (!clk) skew_en_latched = skew_enable | gate_hold(skew_hist) | acc_req;
  end

  assign skew_clk = clk & skew_en_latched;

  skew_buf u_skew (
    .clk        (skew_clk),
    .rst_n      (skew_rst_n),
    .acc_rst_n  (chip_rst_n),
    .slot       (slot),
    .enable     (skew_enable),
    .delay      (skew_delay),
    .word_valid (skew_word_valid),
    .word       (skew_word),
    .y          (skew_y),
    .acc_req    (acc_req),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_ack    (acc_ack),
    .acc_rdata  (acc_rdata)
  );

  // Words change after every edge, valid in slot 0 only.
  always @(posedge clk) begin
    #500;
    skew_word <= 12'($urandom);
    skew_word_valid <= ($urandom % 8) != 0;
  end

  // SKEW BUFFER REFERENCE

  skew_buffer reference = new();
  int         expected_y [int];
  int         skew_checked = 0;
  int         skew_nonzero = 0;
  int         skew_zero_rule = 0;

  always @(negedge clk) begin
    if (chip_rst_n) begin
      if (!skew_rst_n) begin
        reference.clear();
      end else if (slot == 2'd0) begin
        int x;
        x = skew_word_valid ? int'(skew_word) : 0;
        expected_y[cycle + 3] = reference.slot0(skew_enable, int'(skew_delay), x);
        expected_y[cycle + 4] = expected_y[cycle + 3];
        expected_y[cycle + 5] = expected_y[cycle + 3];
      end
      if (skew_rst_n && expected_y.exists(cycle)) begin
        logic [11:0] want;
        want = 12'(expected_y[cycle]);
        skew_checked++;
        if (want != 12'd0) skew_nonzero++;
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
  task automatic sram_access(input logic write, input logic [8:0] address, input logic [15:0] data);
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
        want = 16'(reference.memory[address]);
        if (write) reference.memory[address] = int'(data);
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

  initial begin : skew_sequence
    wait (chip_rst_n);
    wait_cycles(5);
    skew_rst_n <= 1'b1;
    wait_cycles(4);

    skew_enable <= 1'b1;
    skew_delay <= 9'd0;
    wait_cycles(90);
    skew_delay <= 9'd1;
    wait_cycles(91);

    skew_delay <= 9'd480;
    wait_cycles(3 * 520);
    sram_access(1'b0, 9'd3, '0);
    sram_access(1'b1, 9'd200, 16'h0ABC);

    skew_delay <= 9'd37;
    wait_cycles(3 * 60 + 1);
    skew_delay <= 9'd5;
    wait_cycles(2);
    skew_delay <= 9'd6;
    wait_cycles(100);

    // SPI write ahead of the read pointer, read back by the datapath.
    sram_access(1'b1, 9'(u_skew.address + 9'd2 - 9'd6), 16'h0123);
    wait_cycles(30);

    skew_enable <= 1'b0;
    wait_cycles(60);
    sram_access(1'b0, 9'(u_skew.address - 9'd1), '0);
    sram_access(1'b1, 9'd17, 16'hF00D);
    sram_access(1'b0, 9'd17, '0);
    wait_cycles(40);
    skew_enable <= 1'b1;
    wait_cycles(200);

    // Soft reset keeps the access path and the SRAM contents.
    skew_rst_n <= 1'b0;
    wait_cycles(7);
    skew_rst_n <= 1'b1;
    sram_access(1'b0, 9'd17, '0);
    wait_cycles(300);
    skew_delay <= 9'd480;
    wait_cycles(3 * 500);
  end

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
      $display("channel %0d: %0d words checked, %0d wrong", c, checked[c], mismatches[c]);
      if (checked[c] < 2000) begin
        $display("FAIL: channel %0d checked too few words", c);
        errors++;
      end
    end
    $display("instant offset %0d, first words at cycle %0d", offset, first_valid_cycle);
    $display("drift lane slips: %0d forward, %0d back", slips_forward, slips_back);
    $display("channel %0d resumed at cycle %0d", OFF_CHANNEL, resume_cycle);
    $display("skew buffer: %0d outputs checked, %0d nonzero, %0d held at zero by the count",
             skew_checked, skew_nonzero, skew_zero_rule);
    if (slips_forward == 0) begin
      $display("FAIL: the drifting lane never crossed a slot boundary");
      errors++;
    end
    if (!resumed) begin
      $display("FAIL: channel %0d did not resume", OFF_CHANNEL);
      errors++;
    end
    if (aligned_falls != 0) begin
      $display("FAIL: word alignment lost %0d times", aligned_falls);
      errors++;
    end
    if (skew_checked < 5000 || skew_nonzero < 1000 || skew_zero_rule < 400) begin
      $display("FAIL: skew buffer coverage too low");
      errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
