// Frame-lane word alignment and cutting of the eight data lanes into instant-aligned words.
module word_align (
  input  logic        clk,
  input  logic        clk_n,
  input  logic        rst_n,
  input  logic        capture_rst_n,  // released on the falling edge
  input  logic        scan_en,
  input  logic [1:0]  slot,
  input  logic [7:0]  ch_en,
  input  logic        frame_tick,      // window end of the frame lane
  input  logic [44:0] lane_bits,       // lane L at [5L +: 5], lane 8 is the frame lane
  input  logic [26:0] lane_nbits,      // lane L at [3L +: 3]
  input  logic [17:0] lane_phase,      // lane L at [2L +: 2]
  input  logic        frame_settled,
  output logic [8:0]  acquire,         // lane is taking every candidate phase at once
  output logic [95:0] words,
  output logic        word_valid,
  output logic        word_due,        // the next slot 0 delivers words
  output logic        aligned,
  output logic        rephase,         // first boundary since the frame lane acquired
  output logic        rephase_late     // that boundary was complete a cycle earlier
);

  localparam logic [11:0] FRAME_WORD = 12'hFC0;

  function automatic logic [11:0] word_at(logic [15:0] bits, logic [3:0] depth);
    case (depth)
      4'd0:    return bits[11:0];
      4'd1:    return bits[12:1];
      4'd2:    return bits[13:2];
      4'd3:    return bits[14:3];
      default: return bits[15:4];
    endcase
  endfunction

  // ENABLES SEEN ON THE FALLING EDGE

  // The gated clocks stop at the rising edge after an enable falls, so the
  // enables are sampled on the falling edge to see every disable.
  logic [7:0] enable_seen;
  logic       any_seen;

  always_ff @(posedge clk_n or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      enable_seen <= '0;
      any_seen <= 1'b0;
    end else begin
      enable_seen <= ch_en;
      any_seen <= |ch_en;
    end
  end

  // ACQUISITION TIMER
  // The frame lane's window counter runs on this clock from the same reset,
  // so its window end serves as the timer tick.

  logic       tick;
  logic [1:0] acquire_ticks [9];
  logic [8:0] lane_off;
  logic [8:0] lane_idle;               // off and already in acquisition
  logic       acquire_clk;

  assign tick = frame_tick;
  assign lane_off = {!any_seen, ~enable_seen | {8{!any_seen}}};

  for (genvar lane = 0; lane < 9; lane++) begin : g_idle
    assign lane_idle[lane] = acquire[lane] && acquire_ticks[lane] == 2'd0;
  end

  clk_gate u_acquire_gate (
    .clk     (clk),
    .en      (tick || |(lane_off & ~lane_idle)),
    .test_en (scan_en),
    .gclk    (acquire_clk)
  );

  // A lane leaves acquisition three to four windows after its channel is on,
  // so that one whole tracking window lies inside.
  always_ff @(posedge acquire_clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire <= '1;
      for (int lane = 0; lane < 9; lane++) acquire_ticks[lane] <= '0;
    end else begin
      for (int lane = 0; lane < 9; lane++) begin
        if (lane_off[lane]) begin
          acquire[lane] <= 1'b1;
          acquire_ticks[lane] <= '0;
        end else if (acquire[lane] && tick) begin
          if (acquire_ticks[lane] == 2'd3) begin
            acquire[lane] <= 1'b0;
          end
          acquire_ticks[lane] <= acquire_ticks[lane] + 2'd1;
        end
      end
    end
  end

  // SHIFT REGISTERS

  logic [15:0] shift [9];
  logic [3:0]  count [9];              // count of the next bit within its word, 11 is the LSB
  logic [8:0]  done;                   // a word ended in the bits of the last shift
  logic [1:0]  phase [9];
  logic [8:0]  renorm;
  logic [3:0]  renorm_count [9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 9; lane++) begin
        shift[lane] <= '0;
        count[lane] <= '0;
      end
      done <= '0;
    end else begin
      for (int lane = 0; lane < 9; lane++) begin
        logic [2:0] take;
        logic [4:0] fresh;
        logic [3:0] base;
        logic [4:0] sum;

        take = lane_nbits[3*lane +: 3];
        fresh = lane_bits[5*lane +: 5];
        base = renorm[lane] ? renorm_count[lane] : count[lane];
        sum = 5'(base) + 5'(take);

        case (take)
          3'd3:    shift[lane] <= {shift[lane][12:0], fresh[2:0]};
          3'd5:    shift[lane] <= {shift[lane][10:0], fresh};
          default: shift[lane] <= {shift[lane][11:0], fresh[3:0]};
        endcase

        done[lane] <= sum >= 5'd12;
        count[lane] <= (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
      end
    end
  end

  // Lane phases move seldom, so their copies take a clock only on a change.
  logic phase_clk;
  logic phase_moved;

  always_comb begin
    phase_moved = 1'b0;
    for (int lane = 0; lane < 9; lane++) begin
      phase_moved |= phase[lane] != lane_phase[2*lane +: 2];
    end
  end

  clk_gate u_phase_gate (
    .clk     (clk),
    .en      (phase_moved),
    .test_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 9; lane++) phase[lane] <= '0;
    end else begin
      for (int lane = 0; lane < 9; lane++) phase[lane] <= lane_phase[2*lane +: 2];
    end
  end

  // FRAME PATTERN

  logic [11:0] frame_word;
  logic [4:0]  match;
  logic        hit;
  logic [2:0]  hit_depth;

  assign frame_word = word_at(shift[8], count[8]);

  always_comb begin
    for (int depth = 0; depth < 5; depth++) begin
      match[depth] = shift[8][depth +: 12] == FRAME_WORD;
    end
    hit_depth = 3'd0;
    for (int depth = 4; depth >= 0; depth--) begin
      if (match[depth]) hit_depth = 3'(depth);
    end
  end

  // ALIGNMENT STATE

  logic       searching;
  logic [1:0] good_words;
  logic       bad_word;
  logic       frame_parity;            // parity of the next frame word
  logic       restart;
  logic       frame_event;
  logic [2:0] frame_depth;
  logic       event_parity;

  assign restart = acquire[8] || !frame_settled;
  assign hit = searching && !restart && (|match);
  assign frame_event = searching ? hit : done[8];
  assign frame_depth = searching ? hit_depth : count[8][2:0];
  assign event_parity = searching ? 1'b0 : frame_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b1;
      aligned <= 1'b0;
      good_words <= '0;
      bad_word <= 1'b0;
      frame_parity <= 1'b0;
    end else if (restart) begin
      searching <= 1'b1;
      aligned <= 1'b0;
      good_words <= '0;
      bad_word <= 1'b0;
    end else if (searching) begin
      if (hit) begin
        searching <= 1'b0;
        good_words <= 2'd1;
        frame_parity <= 1'b1;
      end
    end else if (done[8]) begin
      frame_parity <= !frame_parity;
      if (frame_word == FRAME_WORD) begin
        bad_word <= 1'b0;
        if (!aligned) begin
          good_words <= good_words + 2'd1;
          aligned <= (good_words == 2'd3);
        end
      end else if (!aligned || bad_word) begin
        searching <= 1'b1;
        aligned <= 1'b0;
        good_words <= '0;
        bad_word <= 1'b0;
      end else begin
        bad_word <= 1'b1;
      end
    end
  end

  // GRID PHASE
  // The first boundary found after the frame lane acquires sets the slot
  // grid, so that the words of that boundary are delivered two cycles later
  // whatever the chip's reset time. Later boundaries leave the grid alone.
  // A pattern found deeper than the bits of the last shift was complete a
  // cycle earlier, when the search had not yet started.
  logic       phased;
  logic [2:0] frame_take;

  assign rephase      = hit && !phased;
  assign rephase_late = {1'b0, hit_depth} >= {1'b0, frame_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_take <= 3'd4;
    end else begin
      frame_take <= lane_nbits[26:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phased <= 1'b0;
    end else if (acquire[8]) begin
      phased <= 1'b0;
    end else if (hit) begin
      phased <= 1'b1;
    end
  end

  // DATA LANE BIT MATCHING

  // The newest bits of two lanes lie a phase difference apart, so a data
  // lane's word ends one bit later when that difference, brought into -2..+1,
  // needed a whole bit added, and one bit earlier when one was taken off.
  logic [7:0] pending;                 // lane waits for matching to the frame lane
  logic [7:0] late_end;
  logic [7:0] lane_parity;             // parity of the next word of the lane

  always_comb begin
    renorm = '0;
    late_end = '0;
    for (int lane = 0; lane < 9; lane++) renorm_count[lane] = '0;
    renorm[8] = hit;
    renorm_count[8] = 4'(hit_depth);
    for (int lane = 0; lane < 8; lane++) begin
      logic signed [2:0] difference;
      logic signed [3:0] depth;

      difference = $signed({1'b0, phase[lane]}) - $signed({1'b0, phase[8]});
      if (difference >= 3'sd2) begin
        depth = $signed({1'b0, frame_depth}) + 4'sd1;
      end else if (difference == -3'sd3) begin
        depth = $signed({1'b0, frame_depth}) - 4'sd1;
      end else begin
        depth = $signed({1'b0, frame_depth});
      end
      renorm[lane] = frame_event && !acquire[lane] && ch_en[lane] && (searching || pending[lane]);
      late_end[lane] = renorm[lane] && depth < 0;
      renorm_count[lane] = (depth < 0) ? 4'd11 : depth[3:0];
    end
  end

  // WORD BUFFERS

  logic [11:0] entry [8][2];
  logic [1:0]  filled [8];              // entry written since the lane was matched
  logic [1:0]  entry_clk [8];

  // Each entry is written once in six cycles, so it has a gate of its own.
  for (genvar lane = 0; lane < 8; lane++) begin : g_entry
    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [11:0] word;

      assign entry[lane][side] = word;

      clk_gate u_entry_gate (
        .clk     (clk),
        .en      (done[lane] && !renorm[lane] && lane_parity[lane] == 1'(side)),
        .test_en (scan_en),
        .gclk    (entry_clk[lane][side])
      );

      always_ff @(posedge entry_clk[lane][side] or negedge rst_n) begin
        if (!rst_n) begin
          word <= '0;
        end else begin
          word <= word_at(shift[lane], count[lane]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '1;
      lane_parity <= '0;
      for (int lane = 0; lane < 8; lane++) filled[lane] <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (acquire[lane] || !ch_en[lane]) begin
          pending[lane] <= 1'b1;
        end else if (renorm[lane]) begin
          pending[lane] <= 1'b0;
        end

        if (renorm[lane]) begin
          lane_parity[lane] <= late_end[lane] ? event_parity : !event_parity;
          filled[lane] <= '0;
        end else if (done[lane]) begin
          filled[lane][lane_parity[lane]] <= 1'b1;
          lane_parity[lane] <= !lane_parity[lane];
        end
      end
    end
  end

  // DELIVERY AT SLOT 0

  // The first delivery is the slot 0 that leaves one cycle of margin after
  // the latest data lane writes the word of the found boundary; every later
  // one follows three cycles after, whatever the lanes slip. After a rephase
  // that slot 0 comes two cycles after the boundary was complete.
  logic       delivering;
  logic       word_ready;
  logic [1:0] wait_cycles;
  logic       read_parity;
  logic       deliver;
  logic       delivered;

  assign deliver = delivering && (wait_cycles == 2'd0) && (slot == 2'd2);
  assign word_due = deliver && aligned && !restart;

  // These flops hold their values while every channel is off and the clock
  // is stopped. The first edge after an enable still sees any_seen low, and
  // it drops the delivery, so the next word comes from a fresh boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivering <= 1'b0;
      wait_cycles <= '0;
      read_parity <= 1'b0;
      delivered <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      delivered <= deliver;
      word_ready <= word_due && any_seen;
      if (restart || !any_seen || (searching && !hit)) begin
        delivering <= 1'b0;
        wait_cycles <= '0;
      end else if (hit) begin
        delivering <= 1'b1;
        wait_cycles <= (|late_end && !rephase) ? 2'd1 : 2'd0;
        read_parity <= 1'b0;
      end else begin
        if (wait_cycles != 2'd0) wait_cycles <= wait_cycles - 2'd1;
        if (delivered) read_parity <= !read_parity;
      end
    end
  end

  // The clock can stop with a word valid in a slot 0 cycle, so the flag is
  // masked until the falling edge sees a channel on again. That is a
  // half-cycle path to the skew buffers.
  assign word_valid = word_ready && any_seen;

  // The words are read straight from the buffer in the slot 0 cycle.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      words[12*lane +: 12] = (pending[lane] || !filled[lane][read_parity]) ? 12'd0 : entry[lane][read_parity];
    end
  end

endmodule
