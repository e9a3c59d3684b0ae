// Lane receiver with bit 0 of the window count read inverted, a bad case for the tie unit testbench.
module lane_rx (
  input  logic        clk,
  input  logic        clk_n,
  input  logic        rst_n,
  input  logic        capture_rst_n,  // released on the falling edge
  input  logic        scan_en,
  input  logic [15:0] rx_data,
  input  logic [2:0]  track_window,
  input  logic [1:0]  track_hyst,
  output logic [4:0]  bits,           // newest bit in bit 0, oldest in bit nbits-1
  output logic [2:0]  nbits,
  output logic [7:0]  position,       // phase plus four times the net slip count
  output logic        settled,
  output logic        window_end
);

  // CAPTURE

  logic [15:0] capture;
  logic [15:0] samples;
  logic        last_sample;           // phase 3 of slot 3 in the cycle before

  always_ff @(posedge clk_n or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      capture <= '0;
    end else begin
      capture <= rx_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
      last_sample <= 1'b0;
    end else begin
      samples <= capture;
      last_sample <= samples[15];
    end
  end

  // TRANSITIONS PER GAP

  logic [16:0] timeline;
  logic [2:0]  gap_count [4];

  assign timeline = {samples, last_sample};

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      gap_count[g] = '0;
      for (int s = 0; s < 4; s++) begin
        gap_count[g] = gap_count[g] + 3'(timeline[4*s + ((g + 1) % 4)] ^ timeline[4*s + ((g + 1) % 4) + 1]);
      end
    end
  end

  // WINDOW

  logic [10:0] window_count;
  logic [10:0] window_mask;

  assign window_mask = 11'((12'd16 << track_window) - 12'd1);
  assign window_end = (window_count & window_mask) == window_mask;

  // The upper bits change only on a carry out of the lowest three, and every
  // window end falls on such a carry, so they take a clock only then.
  logic [2:0] window_low;
  logic [2:0] window_low_q;
  logic [7:0] window_high;
  logic       window_high_clk;

  assign window_low = {window_low_q[2:1], ~window_low_q[0]};

  assign window_count = {window_high, window_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low_q <= '0;
    end else if (window_end) begin
      window_low_q <= '0;
    end else begin
      window_low_q <= window_low + 3'd1;
    end
  end

  clk_gate u_window_gate (
    .clk     (clk),
    .en      (&window_low),
    .test_en (scan_en),
    .gclk    (window_high_clk)
  );

  always_ff @(posedge window_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_high <= '0;
    end else if (window_end) begin
      window_high <= '0;
    end else begin
      window_high <= window_high + 8'd1;
    end
  end

  // ACCUMULATE
  // A gap total takes a clock only at the window end or when its gap saw a
  // transition, which for a settled lane leaves most totals still.

  logic [13:0] total [4];
  logic [4:0]  cycle_sum;
  logic [5:0]  busy_sum;
  logic [3:0]  busy;                 // transitions in the window, held at 8
  logic [3:0]  total_clk;

  assign cycle_sum = 5'(gap_count[0]) + 5'(gap_count[1]) + 5'(gap_count[2]) + 5'(gap_count[3]);
  assign busy_sum = 6'(busy) + 6'(cycle_sum);

  for (genvar g = 0; g < 4; g++) begin : g_total
    logic [13:0] sum;

    assign total[g] = sum;

    clk_gate u_total_gate (
      .clk     (clk),
      .en      (window_end || gap_count[g] != 3'd0),
      .test_en (scan_en),
      .gclk    (total_clk[g])
    );

    always_ff @(posedge total_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else if (window_end) begin
        sum <= 14'(gap_count[g]);
      end else begin
        sum <= sum + 14'(gap_count[g]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (window_end) begin
      busy <= (cycle_sum >= 5'd8) ? 4'd8 : cycle_sum[3:0];
    end else begin
      busy <= (busy_sum >= 6'd8) ? 4'd8 : busy_sum[3:0];
    end
  end

  // BUSIEST GAP

  logic        low_pick;              // gap 1 beat gap 0
  logic        high_pick;             // gap 3 beat gap 2
  logic [13:0] low_total;
  logic [13:0] high_total;
  logic [1:0]  busiest;
  logic        candidate_valid;
  logic [1:0]  candidate;

  // The lower gap wins a tie.
  assign low_pick = total[1] > total[0];
  assign high_pick = total[3] > total[2];
  assign low_total = low_pick ? total[1] : total[0];
  assign high_total = high_pick ? total[3] : total[2];
  assign busiest = (high_total > low_total) ? {1'b1, high_pick} : {1'b0, low_pick};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= window_end && busy[3];
    end
  end

  // HYSTERESIS AND STEP

  logic [7:0] unwrapped;
  logic [1:0] phase;
  logic [1:0] distance;
  logic [1:0] run;
  logic [1:0] run_next;
  logic [1:0] run_candidate;
  logic       acquire;
  logic       step_forward;
  logic       step_back;

  assign phase = unwrapped[1:0];
  assign distance = candidate - phase;
  assign acquire = !settled || (track_hyst == 2'd0);
  assign run_next = (run != 2'd0 && candidate == run_candidate) ? run + 2'd1 : 2'd1;

  // The tracking state changes only at a window end and in the cycle after.
  logic track_clk;

  clk_gate u_track_gate (
    .clk     (clk),
    .en      (window_end || candidate_valid),
    .test_en (scan_en),
    .gclk    (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
      unwrapped <= '0;
      settled <= 1'b0;
      run <= '0;
      run_candidate <= '0;
    end else begin
      if (window_end) candidate <= busiest + 2'd2;
      if (candidate_valid) begin
        if (acquire) begin
          unwrapped <= {unwrapped[7:2], candidate};
          settled <= 1'b1;
          run <= '0;
        end else if (distance == 2'd0) begin
          run <= '0;
        end else if (run_next < track_hyst) begin
          run <= run_next;
          run_candidate <= candidate;
        end else begin
          run <= '0;
          if (distance == 2'd3) begin
            unwrapped <= unwrapped - 8'd1;
          end else begin
            unwrapped <= unwrapped + 8'd1;
          end
        end
      end else if (window_end && !busy[3]) begin
        // A quiet window breaks a run of wins.
        run <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_forward <= 1'b0;
      step_back <= 1'b0;
    end else begin
      step_forward <= candidate_valid && !acquire && distance != 2'd0 && run_next >= track_hyst
                      && distance != 2'd3 && phase == 2'd3;
      step_back <= candidate_valid && !acquire && distance != 2'd0 && run_next >= track_hyst
                   && distance == 2'd3 && phase == 2'd0;
    end
  end

  // BIT SELECTION

  logic [4:0] select_bits;
  logic [2:0] select_count;

  always_comb begin
    if (step_forward) begin
      select_bits = {2'b00, samples[4], samples[8], samples[12]};
      select_count = 3'd3;
    end else if (step_back) begin
      select_bits = {last_sample, samples[3], samples[7], samples[11], samples[15]};
      select_count = 3'd5;
    end else begin
      select_bits = {1'b0, samples[{2'd0, phase}], samples[{2'd1, phase}], samples[{2'd2, phase}], samples[{2'd3, phase}]};
      select_count = 3'd4;
    end
  end

  assign bits = select_bits;
  assign nbits = select_count;
  assign position = unwrapped;

endmodule
