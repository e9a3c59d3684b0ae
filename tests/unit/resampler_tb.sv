`timescale 1ps/1ps

module resampler_tb;

  localparam int  PERIOD_PS = 8330;
  localparam int  HALF_PS   = PERIOD_PS / 2;
  localparam real FRAME_NS  = 800.0;
  localparam longint F0     = 44739243;
  localparam longint F_LOW  = 39146838;
  localparam longint F_HIGH = 50331648;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         shared_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [4:0]   phase24 = 5'd0;
  logic         frame_clk = 1'b0;
  logic [4:0]   kp = 5'd1;
  logic [4:0]   ki = 5'd10;
  logic [255:0] dec_data = '0;
  logic         dec_load = 1'b0;
  logic [31:0]  theta;
  logic         lock;
  logic         frame_missing;
  logic         overrun;
  logic [23:0]  bus_data;
  logic         bus_strobe;
  logic         bus_clk;

  resampler dut (
    .clk           (clk),
    .farrow_clk    (clk),
    .framer_clk    (clk),
    .rst_n         (rst_n),
    .shared_rst_n  (shared_rst_n),
    .scan_en       (scan_en),
    .phase24       (phase24),
    .frame_clk     (frame_clk),
    .kp            (kp),
    .ki            (ki),
    .dec_data      (dec_data),
    .dec_load      (dec_load),
    .theta         (theta),
    .lock          (lock),
    .frame_missing (frame_missing),
    .overrun       (overrun),
    .bus_data      (bus_data),
    .bus_strobe    (bus_strobe),
    .bus_clk       (bus_clk)
  );

  always #HALF_PS clk = ~clk;

  // CHECK BOOKKEEPING
  int errors = 0;
  int frames_checked = 0;
  int frames_full_scale_mid = 0;
  int saturated_outputs = 0;
  int drops = 0;
  int drops_after_lock = 0;
  int latency_count = 0;
  longint latency_max_ps = 0;
  int missing_seen = 0;
  int lock_lost_on_missing = 0;
  int word0_latency_max = 0;
  int held_cycles = 0;
  int late_loads = 0;
  bit held_at_edge = 1'b0;
  bit running = 1'b0;
  bit full_scale = 1'b0;
  bit steady = 1'b0;
  string phase_name = "reset";

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ps [%s]: %s", $time, phase_name, what);
  endtask

  // ARITHMETIC OF THE INTERFACE NOTE
  function automatic longint sat(longint v, int w);
    longint top = (64'sd1 <<< (w - 1)) - 1;
    longint bottom = -(64'sd1 <<< (w - 1));
    return (v > top) ? top : (v < bottom) ? bottom : v;
  endfunction

  function automatic longint as_signed32(longint v);
    longint u = v & 64'hFFFF_FFFF;
    return (u >= 64'sd2147483648) ? u - 64'sd4294967296 : u;
  endfunction

  function automatic longint magnitude(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic longint clamp_f(longint f);
    return (f < F_LOW) ? F_LOW : (f > F_HIGH) ? F_HIGH : f;
  endfunction

  function automatic int farrow_y(longint xm1, longint x0, longint x1, longint x2, longint mu);
    longint c0 = x0;
    longint c1 = ((6*x1 - 2*xm1 - 3*x0 - x2) * 10923 + 32768) >>> 16;
    longint c2 = (xm1 - 2*x0 + x1 + 1) >>> 1;
    longint c3 = ((x2 - xm1 + 3*x0 - 3*x1) * 10923 + 32768) >>> 16;
    longint h2 = sat(((c3 * mu) >>> 16) + c2, 18);
    longint h1 = sat(((h2 * mu) >>> 16) + c1, 18);
    return int'(sat(((h1 * mu) >>> 16) + c0, 16));
  endfunction

  function automatic int fraction_mu(longint remainder, int position);
    longint sub = (remainder * 96) >> 16;
    longint mu;
    if (sub > 65535)
      sub = 65535;
    mu = ((longint'(position) * 65536 - sub) * 2731) >> 16;
    return (mu > 65535) ? 65535 : int'(mu);
  endfunction

  // DECIMATED SAMPLES
  logic [15:0] history [16][4];
  logic [255:0] load_data_prev;
  bit           load_prev = 1'b0;

  function automatic logic [15:0] sample_value();
    if (full_scale)
      return ($urandom_range(0, 1) == 1) ? 16'h7FFF : 16'h8000;
    return 16'($urandom);
  endfunction

  // CYCLE COUNT AND PAD EDGES
  int     cycle = 0;
  longint edge_time [$];
  bit     pad_rise = 1'b0;
  longint pad_rise_time = 0;
  int     seen_queue [$];
  longint pad_time_of_seen [$];
  longint last_pad_time = -1;

  always @(posedge clk) begin
    held_at_edge = !shared_rst_n;
    if (running) begin
      cycle++;
      phase24 <= 5'(cycle % 24);
      if (pad_rise) begin
        pad_rise = 1'b0;
        if (cycle >= 2)
          seen_queue.push_back(cycle + 1);
      end
      if (cycle % 24 == 23 && cycle >= 47) begin
        for (int s = 0; s < 16; s++)
          dec_data[16*s +: 16] <= sample_value();
        dec_load <= 1'b1;
      end else begin
        dec_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        dec_load <= 1'b0;
      end
    end
  end

  // DPLL MODEL
  longint m_theta;
  longint m_freq;
  int     m_next_quarter;
  bit     m_acquire;
  bit     m_lock;
  int     m_good;
  int     m_bad;
  bit     m_missing;
  int     m_last_rise;
  int     m_update_cycle;
  longint m_update_error;
  bit     m_update_acquire;
  int     m_update_ki;
  int     m_update_kp;
  longint m_pending_pad_time;
  int     m_busy_until;
  bit     m_tick [int];
  int     m_mu [int];
  longint dut_theta_prev;
  longint dut_freq_prev;

  typedef struct {
    int           t;
    bit           lock;
    logic [255:0] y;
    int           mu;
    bit           full_scale;
    bit           dropped;
    bit           started;
    int           start_cycle;
  } frame_t;

  frame_t expected [$];

  task automatic model_reset();
    m_theta = 0;
    m_freq = F0;
    m_next_quarter = 1;
    m_acquire = 1'b1;
    m_lock = 1'b0;
    m_good = 0;
    m_bad = 0;
    m_missing = 1'b0;
    m_last_rise = -1;
    m_update_cycle = -1;
    m_busy_until = -1;
    m_tick.delete();
    m_mu.delete();
    seen_queue.delete();
    pad_time_of_seen.delete();
    expected.delete();
    for (int s = 0; s < 16; s++)
      for (int i = 0; i < 4; i++)
        history[s][i] = 16'd0;
    load_prev = 1'b0;
    dut_theta_prev = 0;
    dut_freq_prev = F0;
  endtask

  task automatic model_step(int t);
    bit     update_now;
    bit     acquisition_now;
    int     quarter;
    int     ahead;

    // history seen in this cycle
    if (load_prev)
      for (int s = 0; s < 16; s++) begin
        for (int i = 3; i > 0; i--)
          history[s][i] = history[s][i-1];
        history[s][0] = load_data_prev[16*s +: 16];
      end
    load_prev = dec_load;
    load_data_prev = dec_data;

    // phase and frequency
    update_now = (t == m_update_cycle);
    acquisition_now = update_now && m_update_acquire;
    m_theta = m_theta + m_freq;
    if (update_now) begin
      if (m_update_acquire)
        m_theta = m_theta - m_update_error;
      else begin
        m_theta = m_theta - (m_update_error >>> m_update_kp);
        m_freq = clamp_f(m_freq - (m_update_error >>> m_update_ki));
      end
    end
    m_theta = m_theta & 64'hFFFF_FFFF;

    // lock counting at the update
    if (update_now) begin
      if (!m_update_acquire && magnitude(m_update_error) < (64'sd1 <<< 27))
        m_good++;
      else
        m_good = 0;
      if (magnitude(m_update_error) >= (64'sd1 <<< 28))
        m_bad++;
      else
        m_bad = 0;
      if (m_good >= 8)
        m_lock = 1'b1;
      else if (m_bad >= 4)
        m_lock = 1'b0;
    end

    // missing frame clock
    if (t - m_last_rise >= 257) begin
      if (!m_missing && m_lock)
        lock_lost_on_missing++;
      m_missing = 1'b1;
      m_acquire = 1'b1;
      m_lock = 1'b0;
      m_good = 0;
      m_bad = 0;
    end

    // next quarter
    if (acquisition_now)
      m_next_quarter = int'((m_theta >> 30) + 1) & 3;

    // edge seen in this cycle
    if (seen_queue.size() != 0 && seen_queue[0] <= t && t >= m_busy_until) begin
      if (seen_queue[0] == t) begin
        m_last_rise = t;
      end
      void'(seen_queue.pop_front());
      m_update_error = as_signed32(m_theta);
      m_update_acquire = m_acquire || magnitude(m_update_error) >= (64'sd1 <<< 30);
      m_update_kp = int'(kp);
      m_update_ki = int'(ki);
      m_update_cycle = t + 3;
      m_busy_until = t + 3;
      m_acquire = 1'b0;
    end
  endtask

  // PER-CYCLE COMPARISON
  int  bus_word;
  bit  in_frame = 1'b0;
  int  frame_index;
  logic [23:0] words [11];
  int  current_frame = -1;
  int  seq_expected = 0;
  logic [23:0] bus_data_prev = '0;
  bit  bus_strobe_prev = 1'b0;

  always @(negedge clk) begin
    if (running && cycle >= 1) begin
      automatic int t = cycle;
      int quarter;
      int ahead;
      longint remainder;

      // a frame that was missing is cleared in the cycle after the edge is seen
      if (m_missing && m_last_rise == t - 1)
        m_missing = 1'b0;

      // the datapath restarts from zero history and ignores loads while held
      if (held_at_edge) begin
        for (int s = 0; s < 16; s++)
          for (int i = 0; i < 4; i++)
            history[s][i] = 16'd0;
        load_prev = 1'b0;
      end
      model_step(t);
      if (dut.u_farrow.shift && dut.u_farrow.late)
        late_loads++;

      // DPLL state
      if (longint'(theta) != m_theta)
        fail($sformatf("cycle %0d theta %h, expected %h", t, theta, m_theta));
      if (longint'(dut.u_dpll.freq) != m_freq)
        fail($sformatf("cycle %0d F %0d, expected %0d", t, dut.u_dpll.freq, m_freq));
      if (lock != m_lock)
        fail($sformatf("cycle %0d lock %b, expected %b", t, lock, m_lock));
      if (frame_missing != m_missing)
        fail($sformatf("cycle %0d frame_missing %b, expected %b", t, frame_missing, m_missing));
      if (frame_missing)
        missing_seen++;

      // pad edge to phase update
      if (t >= 2 && longint'(theta) != ((dut_theta_prev + dut_freq_prev) & 64'hFFFF_FFFF)) begin
        automatic longint latency = longint'($time) - HALF_PS - last_pad_time;
        latency_count++;
        if (latency > latency_max_ps)
          latency_max_ps = latency;
        if (last_pad_time < 0 || latency > 5 * PERIOD_PS)
          fail($sformatf("cycle %0d phase update %0d ps after the pad edge", t, latency));
      end
      dut_theta_prev = longint'(theta);
      dut_freq_prev = longint'(dut.u_dpll.freq);

      // output instant of this cycle
      quarter = int'(m_theta >> 30);
      ahead = (quarter - m_next_quarter) & 3;
      if (ahead <= 1 && held_at_edge) begin
        m_tick[t] = 1'b1;
        m_mu[t] = fraction_mu((ahead == 0) ? (m_theta & 64'h3FFF_FFFF) : 0, (t % 24) + 1);
        m_next_quarter = (quarter + 1) & 3;
      end else if (ahead <= 1) begin
        frame_t f;
        remainder = (ahead == 0) ? (m_theta & 64'h3FFF_FFFF) : 0;
        m_tick[t] = 1'b1;
        m_mu[t] = fraction_mu(remainder, (t % 24) + 1);
        f.t = t;
        f.lock = m_lock;
        f.mu = m_mu[t];
        f.full_scale = full_scale;
        f.dropped = 1'b0;
        f.started = 1'b0;
        f.start_cycle = -1;
        for (int s = 0; s < 16; s++)
          f.y[255 - 16*s -: 16] = 16'(farrow_y(longint'(signed'(history[s][3])), longint'(signed'(history[s][2])),
                                               longint'(signed'(history[s][1])), longint'(signed'(history[s][0])),
                                               longint'(m_mu[t])));
        expected.push_back(f);
        m_next_quarter = (quarter + 1) & 3;
      end

      // tick and mu inside the loop
      if (dut.u_dpll.tick != m_tick.exists(t - 1))
        fail($sformatf("cycle %0d tick %b, expected %b", t, dut.u_dpll.tick, m_tick.exists(t - 1)));
      if (m_tick.exists(t - 5) && int'(dut.u_dpll.mu) != m_mu[t - 5])
        fail($sformatf("cycle %0d mu %0d, expected %0d", t, dut.u_dpll.mu, m_mu[t - 5]));
      if (m_tick.exists(t - 6)) begin
        m_tick.delete(t - 6);
        m_mu.delete(t - 6);
      end

      // dropped instants
      if (overrun) begin
        automatic int index = -1;
        automatic bit waiting = 1'b0;
        for (int i = 0; i < expected.size(); i++)
          if (expected[i].t == t - 2)
            index = i;
        if (index < 0)
          fail($sformatf("cycle %0d overrun without an instant two cycles before", t));
        else begin
          expected[index].dropped = 1'b1;
          drops++;
          if (steady)
            drops_after_lock++;
          for (int i = 0; i < index; i++)
            if (!expected[i].dropped && !expected[i].started)
              waiting = 1'b1;
          if (!waiting)
            fail($sformatf("cycle %0d instant dropped while no frame waited for the bus", t));
        end
      end

      // datapath held in reset: no frames, bus and out_clk low
      if (!shared_rst_n) begin
        held_cycles++;
        if (bus_data != 24'd0 || bus_strobe || bus_clk || overrun)
          fail($sformatf("cycle %0d bus active while the datapath is held", t));
        expected.delete();
        in_frame = 1'b0;
        seq_expected = 0;
      end

      // bus words change only where out_clk rises
      if (shared_rst_n && !bus_clk && (bus_data != bus_data_prev || bus_strobe != bus_strobe_prev))
        fail($sformatf("cycle %0d bus changed on a falling out_clk", t));
      bus_data_prev = bus_data;
      bus_strobe_prev = bus_strobe;

      if (bus_clk) begin
        if (bus_strobe) begin
          if (in_frame)
            fail($sformatf("cycle %0d strobe inside a frame", t));
          in_frame = 1'b1;
          bus_word = 0;
          current_frame = -1;
          for (int i = 0; i < expected.size(); i++)
            if (current_frame < 0 && !expected[i].dropped && !expected[i].started)
              current_frame = i;
          if (current_frame < 0)
            fail($sformatf("cycle %0d frame without an instant", t));
          else begin
            expected[current_frame].started = 1'b1;
            expected[current_frame].start_cycle = t;
            if (t - expected[current_frame].t > word0_latency_max)
              word0_latency_max = t - expected[current_frame].t;
            if (t - expected[current_frame].t > 40)
              fail($sformatf("cycle %0d word 0 comes %0d cycles after the instant", t, t - expected[current_frame].t));
          end
        end
        if (in_frame) begin
          words[bus_word] = bus_data;
          bus_word++;
          if (bus_word == 11) begin
            logic [263:0] bits;
            logic [263:0] want;
            in_frame = 1'b0;
            for (int w = 0; w < 11; w++)
              bits[263 - 24*w -: 24] = words[w];
            if (current_frame >= 0) begin
              automatic frame_t f = expected[current_frame];
              want = {4'(seq_expected), f.lock, 3'b101, f.y};
              if (bits !== want)
                fail($sformatf("frame of instant %0d (mu %0d): got %h, expected %h", f.t, f.mu, bits, want));
              frames_checked++;
              if (f.full_scale && f.mu > 29491 && f.mu < 36045)
                frames_full_scale_mid++;
              for (int s = 0; s < 16; s++)
                if (f.y[16*s +: 16] == 16'h7FFF || f.y[16*s +: 16] == 16'h8000)
                  saturated_outputs++;
              while (expected.size() != 0 && (expected[0].started || expected[0].dropped))
                void'(expected.pop_front());
            end
            seq_expected = (seq_expected + 1) % 16;
          end
        end else if (bus_data != 24'd0 || bus_strobe) begin
          fail($sformatf("cycle %0d bus not low between frames", t));
        end
      end

      // an instant must not be forgotten
      if (expected.size() != 0 && !expected[0].dropped && !expected[0].started && t - expected[0].t > 40)
        fail($sformatf("cycle %0d instant %0d never sent", t, expected[0].t));
    end
  end

  // FRAME CLOCK
  longint next_rise;

  task automatic pad_rise_at(longint when);
    longint phase = (when - HALF_PS) % PERIOD_PS;
    if (phase < 500 || phase > PERIOD_PS - 500)
      when += 1000;
    #(when - $time);
    frame_clk = 1'b1;
    pad_rise = 1'b1;
    last_pad_time = $time;
  endtask

  task automatic run_frames(real period_ns, int count);
    longint period_ps = longint'(period_ns * 1000.0);
    for (int i = 0; i < count; i++) begin
      pad_rise_at(next_rise);
      #(period_ps / 2);
      frame_clk = 1'b0;
      next_rise += period_ps;
    end
  endtask

  task automatic start_reset();
    running = 1'b0;
    rst_n = 1'b0;
    pad_rise = 1'b0;
    repeat (3) @(posedge clk);
    #100;
    model_reset();
    cycle = 0;
    phase24 = 5'd0;
    seq_expected = 0;
    in_frame = 1'b0;
    bus_data_prev = '0;
    bus_strobe_prev = 1'b0;
    rst_n = 1'b1;
    running = 1'b1;
  endtask

  // PHASE CHECKS
  task automatic expect_locked(string what);
    if (!lock)
      fail($sformatf("no lock at the end of %s", what));
  endtask

  initial begin
    start_reset();
    next_rise = $time + 3_100_000 + longint'($urandom_range(0, 700_000));

    phase_name = "nominal";
    run_frames(FRAME_NS, 30);
    steady = 1'b1;
    run_frames(FRAME_NS, 30);
    expect_locked("nominal");
    steady = 1'b0;

    phase_name = "missing";
    begin
      automatic int lost_before = lock_lost_on_missing;
      automatic int missing_before = missing_seen;
      next_rise += 4_000_000;
      run_frames(FRAME_NS, 2);
      if (missing_seen == missing_before)
        fail("frame_missing never rose during the gap");
      if (lock_lost_on_missing == lost_before)
        fail("lock did not fall on the missing frame clock");
    end

    phase_name = "fast 8%";
    run_frames(FRAME_NS / 1.08, 40);
    steady = 1'b1;
    run_frames(FRAME_NS / 1.08, 40);
    full_scale = 1'b1;
    run_frames(FRAME_NS / 1.08, 60);
    expect_locked("fast 8%");
    steady = 1'b0;

    phase_name = "slow 8%";
    kp = 5'd2;
    ki = 5'd9;
    run_frames(FRAME_NS / 0.92, 40);
    steady = 1'b1;
    run_frames(FRAME_NS / 0.92, 60);
    full_scale = 1'b0;
    run_frames(FRAME_NS / 0.92, 40);
    expect_locked("slow 8%");
    steady = 1'b0;

    phase_name = "shared reset";
    begin
      automatic int frames_before = 0;
      fork
        run_frames(FRAME_NS / 0.92, 24);
        begin
          repeat (400) @(posedge clk);
          #(longint'($urandom_range(100, PERIOD_PS - 100)));
          shared_rst_n = 1'b0;
          repeat (600) @(posedge clk);
          @(posedge clk iff dut.u_dpll.tick);
          #100;
          shared_rst_n = 1'b1;
          frames_before = frames_checked;
        end
      join
      if (held_cycles < 600)
        fail($sformatf("datapath held for %0d cycles only", held_cycles));
      if (frames_checked - frames_before < 20)
        fail($sformatf("%0d frames after the datapath restarted", frames_checked - frames_before));
      expect_locked("shared reset");
    end

    phase_name = "fast 12%";
    begin
      automatic int drops_before = drops;
      run_frames(FRAME_NS / 1.12, 60);
      if (drops == drops_before)
        fail("no instant dropped with instants closer than a frame");
    end

    phase_name = "after reset";
    kp = 5'd1;
    ki = 5'd10;
    frame_clk = 1'b1;
    start_reset();
    next_rise = $time + 1_000_000 + longint'($urandom_range(0, 700_000));
    #(500_000);
    frame_clk = 1'b0;
    run_frames(FRAME_NS, 30);
    steady = 1'b1;
    run_frames(FRAME_NS, 20);
    expect_locked("after reset");
    steady = 1'b0;
    repeat (60) @(posedge clk);

    // RESULT
    $display("frames checked %0d, full-scale frames with mu near 0.5 %0d, saturated outputs %0d",
             frames_checked, frames_full_scale_mid, saturated_outputs);
    $display("instants dropped %0d (%0d while locked), phase updates measured %0d, worst pad edge to update %0d ps (%0.2f cycles)",
             drops, drops_after_lock, latency_count, latency_max_ps, real'(latency_max_ps) / PERIOD_PS);
    $display("worst instant to word 0: %0d cycles", word0_latency_max);
    $display("cycles with the datapath held %0d, loads held for a read %0d", held_cycles, late_loads);
    if (drops_after_lock != 0)
      fail($sformatf("%0d instants dropped while locked", drops_after_lock));
    if (frames_checked < 1000)
      fail($sformatf("only %0d frames checked", frames_checked));
    if (frames_full_scale_mid < 10)
      fail($sformatf("only %0d full-scale frames with mu near 0.5", frames_full_scale_mid));
    if (saturated_outputs == 0)
      fail("no output reached saturation");
    if (late_loads < 10)
      fail($sformatf("only %0d loads held for a read", late_loads));
    if (latency_count < 300)
      fail($sformatf("only %0d phase updates measured", latency_count));
    if (errors == 0)
      $display("PASS resampler_tb");
    else
      $display("FAIL resampler_tb: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "resampler_tb failed");
    $finish;
  end

endmodule
