// Self-test of the datapath reference model against separate formulations.
module model_selftest;
  import caramel_model_pkg::*;

  int passed = 0;
  int failed = 0;
  int unsigned random_state = 32'h1234_5678;

  // HELPERS
  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Own generator, so that both simulators see the same sequence.
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic real floor_real(real v);
    return $floor(v);
  endfunction

  function automatic real clamp_real(real v, int w);
    real top = 2.0 ** (w - 1) - 1.0;
    if (v > top) return top;
    if (v < -top - 1.0) return -top - 1.0;
    return v;
  endfunction

  function automatic int stream_value(logic [263:0] frame, int s);
    return int'($signed(frame[255 - 16 * s -: 16]));
  endfunction

  // NCO TABLE
  task automatic test_sin_cos();
    int errors = 0;

    check(nco_sin(0) == 25, $sformatf("SIN(0) = %0d, expected 25", nco_sin(0)));
    check(nco_sin(255) == 8191, $sformatf("SIN(255) = %0d, expected 8191", nco_sin(255)));
    check(nco_sin(256) == 8191, $sformatf("SIN(256) = %0d, expected 8191", nco_sin(256)));
    check(nco_sin(511) == 25, $sformatf("SIN(511) = %0d, expected 25", nco_sin(511)));
    check(nco_sin(767) == -8191, $sformatf("SIN(767) = %0d, expected -8191", nco_sin(767)));
    check(nco_sin(128) == 5810, $sformatf("SIN(128) = %0d, expected 5810", nco_sin(128)));
    check(nco_cos(0) == 8191, $sformatf("COS(0) = %0d, expected 8191", nco_cos(0)));
    check(nco_cos(256) == -25, $sformatf("COS(256) = %0d, expected -25", nco_cos(256)));
    check(nco_cos(767) == -25, $sformatf("COS(767) = %0d, expected -25", nco_cos(767)));
    check(nco_cos(1023) == 8191, $sformatf("COS(1023) = %0d, expected 8191", nco_cos(1023)));

    for (int p = 0; p < 1024; p++) begin
      if (nco_sin(1023 - p) != -nco_sin(p)) errors++;
      if (nco_sin((p + 512) & 1023) != -nco_sin(p)) errors++;
      if (nco_cos(p) != nco_sin((255 - p) & 1023)) errors++;
      if (nco_sin(p) > 8191 || nco_sin(p) < -8191) errors++;
    end
    check(errors == 0, $sformatf("SIN/COS symmetry, %0d violations", errors));
  endtask

  // MIXER
  task automatic test_mixer();
    int errors = 0;
    int x;
    int p;
    real expected_i;
    real expected_q;

    for (int i = 0; i < 20000; i++) begin
      x = (i % 9 == 0) ? -2048 : random_range(-2048, 2047);
      p = random_range(0, 1023);
      expected_i = floor_real((real'(x) * real'(nco_cos(p)) + 1024.0) / 2048.0);
      expected_q = floor_real((-real'(x) * real'(nco_sin(p)) + 1024.0) / 2048.0);
      if (real'(mix_product(x, nco_cos(p))) != expected_i || real'(mix_product(-x, nco_sin(p))) != expected_q
          || expected_i < -8192.0 || expected_i > 8191.0)
        errors++;
    end
    check(errors == 0, $sformatf("mixer rounding, %0d mismatches", errors));
  endtask

  // CIC AGAINST ITS FIR FORM
  task automatic test_cic(int order);
    cic_stream stream = new(order);
    int taps = 7 * order + 1;
    longint response[];
    longint next_response[];
    int input_samples[];
    int length = 1600;
    int errors = 0;
    longint fir;
    longint w;

    // ((1 - z^-8) / (1 - z^-1))^N as N boxcars of length eight
    response = new[1];
    response[0] = 1;
    for (int j = 0; j < order; j++) begin
      next_response = new[response.size() + 7];
      foreach (next_response[i]) next_response[i] = 0;
      foreach (response[i]) for (int b = 0; b < 8; b++) next_response[i + b] += response[i];
      response = next_response;
    end
    check(response.size() == taps, $sformatf("N = %0d FIR length %0d", order, response.size()));

    input_samples = new[length];
    foreach (input_samples[n]) begin
      if (n < 200) input_samples[n] = (n / 40) % 2 == 0 ? 8191 : -8192;
      else input_samples[n] = random_range(-8192, 8191);
    end

    for (int n = 0; n < length; n++) begin
      stream.integrate(input_samples[n]);
      if (n % 8 == 7) begin
        w = stream.decimate();
        fir = 0;
        for (int i = 0; i < taps && i <= n; i++) fir += response[i] * input_samples[n - i];
        if (w != fir) begin
          if (errors == 0) $display("N = %0d, k = %0d: recursion %0d, FIR %0d", order, n / 8, w, fir);
          errors++;
        end
      end
    end
    check(errors == 0, $sformatf("N = %0d CIC recursion against FIR form, %0d mismatches", order, errors));
  endtask

  // CIC OUTPUT SCALING
  task automatic test_cic_scale();
    int errors = 0;
    longint w;
    int sh;
    real expected;

    for (int i = 0; i < 20000; i++) begin
      w = longint'(random_range(-1 << 30, (1 << 30) - 1)) >>> random_range(0, 12);
      sh = random_range(0, 15);
      expected = clamp_real(floor_real(real'(w) / (2.0 ** sh) + (sh == 0 ? 0.0 : 0.5)), 16);
      if (real'(cic_scale(w, sh)) != expected) begin
        if (errors == 0) $display("w = %0d, sh = %0d: %0d, expected %0f", w, sh, cic_scale(w, sh), expected);
        errors++;
      end
    end
    check(errors == 0, $sformatf("CIC output shift and saturation, %0d mismatches", errors));
  endtask

  // FARROW
  function automatic int farrow_real(int xm1, int x0, int x1, int x2, int mu);
    real m = real'(mu);
    real a1 = real'(6 * x1 - 2 * xm1 - 3 * x0 - x2);
    real a3 = real'(x2 - xm1 + 3 * x0 - 3 * x1);
    real c1 = floor_real(a1 * 10923.0 / 65536.0 + 0.5);
    real c2 = floor_real(real'(xm1 - 2 * x0 + x1) / 2.0 + 0.5);
    real c3 = floor_real(a3 * 10923.0 / 65536.0 + 0.5);
    real h2 = clamp_real(floor_real(c3 * m / 65536.0) + c2, 18);
    real h1 = clamp_real(floor_real(h2 * m / 65536.0) + c1, 18);
    return int'(clamp_real(floor_real(h1 * m / 65536.0) + real'(x0), 16));
  endfunction

  // Lagrange cubic through (-1, xm1), (0, x0), (1, x1), (2, x2)
  function automatic real cubic_at(real xm1, real x0, real x1, real x2, real u);
    return -xm1 * u * (u - 1.0) * (u - 2.0) / 6.0 + x0 * (u + 1.0) * (u - 1.0) * (u - 2.0) / 2.0
           - x1 * (u + 1.0) * u * (u - 2.0) / 2.0 + x2 * (u + 1.0) * u * (u - 1.0) / 6.0;
  endfunction

  task automatic test_farrow();
    int errors = 0;
    int x[4];
    int mu;
    int extremes[6] = '{-32768, -32767, -1, 0, 1, 32767};
    real worst[4];
    real error;
    real coefficient[4];
    int degree;
    int in_range;

    for (int i = 0; i < 60000; i++) begin
      for (int j = 0; j < 4; j++)
        x[j] = (i % 4 == 0) ? extremes[random_range(0, 5)] : random_range(-32768, 32767);
      mu = (i % 7 == 0) ? 65535 : (i % 11 == 0) ? 0 : random_range(0, 65535);
      if (farrow(x[0], x[1], x[2], x[3], mu) != farrow_real(x[0], x[1], x[2], x[3], mu)) begin
        if (errors == 0)
          $display("Farrow %0d %0d %0d %0d mu %0d: %0d, second form %0d", x[0], x[1], x[2], x[3], mu,
                   farrow(x[0], x[1], x[2], x[3], mu), farrow_real(x[0], x[1], x[2], x[3], mu));
        errors++;
      end
    end
    check(errors == 0, $sformatf("Farrow against real-arithmetic form, %0d mismatches", errors));

    check(farrow(100, 200, 300, 400, 0) == 200, "Farrow at mu = 0 returns x0");
    check(farrow(-5000, -5000, -5000, -5000, 40000) == -5000, "Farrow of a constant");
    check(farrow(32767, 32767, 32767, 32767, 65535) == 32767, "Farrow at full scale");
    check(farrow(-32768, 32767, 32767, -32768, 32768) == 32767, "Farrow saturates high");
    check(farrow(32767, -32768, -32768, 32767, 32768) == -32768, "Farrow saturates low");

    // polynomials of degree 0 to 3 with integer samples
    foreach (worst[d]) worst[d] = 0.0;
    in_range = 0;
    for (int i = 0; i < 40000; i++) begin
      degree = i % 4;
      coefficient[0] = real'(random_range(-16000, 16000));
      coefficient[1] = real'(random_range(-6000, 6000));
      coefficient[2] = real'(random_range(-2000, 2000)) / 2.0;
      coefficient[3] = real'(random_range(-3000, 3000)) / 6.0;
      for (int d = degree + 1; d < 4; d++) coefficient[d] = 0.0;
      for (int j = 0; j < 4; j++) begin
        real u = real'(j - 1);
        x[j] = int'(floor_real(coefficient[0] + coefficient[1] * u + coefficient[2] * u * u
                               + coefficient[3] * u * u * u + 0.5));
      end
      mu = random_range(0, 65535);
      error = real'(farrow(x[0], x[1], x[2], x[3], mu))
              - cubic_at(real'(x[0]), real'(x[1]), real'(x[2]), real'(x[3]), real'(mu) / 65536.0);
      if (x[0] >= -32768 && x[0] <= 32767 && x[3] >= -32768 && x[3] <= 32767) begin
        in_range++;
        if (error < 0.0) error = -error;
        if (error > worst[degree]) worst[degree] = error;
      end
    end
    $display("Farrow interpolation error, worst LSB by degree: %.3f %.3f %.3f %.3f (%0d cases)",
             worst[0], worst[1], worst[2], worst[3], in_range);
    check(in_range > 30000, "Farrow polynomial cases in range");
    check(worst[0] < 0.001, "Farrow reproduces a constant exactly");
    check(worst[1] < 1.0, "Farrow interpolates a line within 1 LSB");
    check(worst[2] <= 2.0, "Farrow interpolates a parabola within 2 LSB");
    // Three truncating Horner steps and two rounded coefficients allow up to 4 LSB on a cubic.
    check(worst[3] <= 4.0, "Farrow interpolates a cubic within 4 LSB");
  endtask

  // MU AND TICK RULE
  task automatic test_mu();
    int errors = 0;
    longint remainder;
    int position;
    real sub;
    real expected;

    for (int i = 0; i < 20000; i++) begin
      remainder = longint'(next_random()) & 64'h3FFF_FFFF;
      if (i % 3 == 0) remainder = remainder >> 10;
      if (i % 5 == 0) remainder = 0;
      position = random_range(1, 24);
      sub = floor_real(real'(remainder) * 96.0 / 65536.0);
      if (sub > 65535.0) sub = 65535.0;
      expected = floor_real((real'(position) * 65536.0 - sub) * 2731.0 / 65536.0);
      if (expected > 65535.0) expected = 65535.0;
      if (real'(tick_mu(remainder, position)) != expected) errors++;
    end
    check(errors == 0, $sformatf("mu against real arithmetic, %0d mismatches", errors));
    check(tick_mu(0, 24) == 65535, "mu clamps at the end of the period");
    check(tick_mu(0, 1) == 2731, "mu one cycle into the period");
  endtask

  // SKEW BUFFER ZERO RULES
  function automatic int sample_value(int channel, longint instant);
    return int'((instant * 37 + channel * 501) % 4001) - 2000;
  endfunction

  task automatic test_skew(int delay);
    caramel_model model = new(4);
    longint start[8];
    longint used_delay[8];
    bit running[8];
    int errors[8];
    int expected;
    longint instant;
    int instants = 1700;
    int changed_delay = (delay + 7) % 481;

    // channel 0 enabled at t = 0, 1 enabled later, 2 changes delay, 3 is disabled and re-enabled, 4 never runs
    for (int c = 0; c < 8; c++) begin
      errors[c] = 0;
      running[c] = 0;
      used_delay[c] = longint'(delay);
      model.set_delay(c, delay);
    end
    model.set_channel(0, 1);
    model.set_channel(2, 1);
    model.set_channel(3, 1);

    for (longint t = 0; t < 3 * instants; t++) begin
      instant = t / 3;
      if (t == 301) model.set_channel(1, 1);
      if (t == 2400) model.set_delay(2, changed_delay);
      if (t == 2000) model.set_channel(3, 0);
      if (t == 2601) model.set_channel(3, 1);
      if (t == 1000) model.set_delay(5, 600);
      if (t == 2998) model.set_delay(2, 999);

      if (t % 3 == 0) for (int c = 0; c < 8; c++) model.put_sample(c, sample_value(c, instant));

      // slot 0 cycles at which each channel's written count restarts
      if (t == 0) begin
        foreach (running[c]) running[c] = (c == 0 || c == 2 || c == 3);
        foreach (start[c]) start[c] = 0;
      end
      if (t == 303) begin
        running[1] = 1;
        start[1] = instant;
      end
      if (t == 2001) running[3] = 0;
      if (t == 2601) begin
        running[3] = 1;
        start[3] = instant;
      end
      if (t == 2400) begin
        used_delay[2] = longint'(changed_delay);
        start[2] = instant;
      end
      if (t == 3000) begin
        used_delay[2] = 480;
        start[2] = instant;
      end

      model.step_cycle(0);

      if (t % 3 == 0) begin
        for (int c = 0; c < 8; c++) begin
          if (running[c] && instant - start[c] >= used_delay[c]) expected = sample_value(c, instant - used_delay[c]);
          else expected = 0;
          if (model.delayed_sample(c) != expected) begin
            if (errors[c] == 0)
              $display("delay %0d channel %0d instant %0d: y = %0d, expected %0d", delay, c, instant,
                       model.delayed_sample(c), expected);
            errors[c]++;
          end
        end
      end
    end
    check(errors[0] == 0, $sformatf("delay %0d from reset, %0d mismatches", delay, errors[0]));
    check(errors[1] == 0, $sformatf("delay %0d after a late enable, %0d mismatches", delay, errors[1]));
    check(errors[2] == 0, $sformatf("delay %0d then changed twice, %0d mismatches", delay, errors[2]));
    check(errors[3] == 0, $sformatf("delay %0d disabled and re-enabled, %0d mismatches", delay, errors[3]));
    check(errors[4] + errors[5] + errors[6] + errors[7] == 0,
          $sformatf("delay %0d disabled channels read zero", delay));
  endtask

  task automatic test_skew_reset();
    caramel_model model = new(4);
    int errors = 0;
    longint start = 0;
    int expected;

    model.set_channel(0, 1);
    model.set_delay(0, 5);
    for (longint t = 0; t < 300; t++) begin
      if (t == 150 || t == 151) model.datapath_reset();
      if (t % 3 == 0) model.put_sample(0, sample_value(0, t / 3));
      model.step_cycle(0);
      if (t == 153) start = t / 3;
      if (t % 3 == 0 && t != 150) begin
        expected = (t / 3 - start >= 5) ? sample_value(0, t / 3 - 5) : 0;
        if (model.delayed_sample(0) != expected) errors++;
      end
    end
    check(errors == 0, $sformatf("delay count restarts after a datapath reset, %0d mismatches", errors));
  endtask

  // END TO END WITH A CONSTANT INPUT
  task automatic test_constant_input(int order);
    caramel_model model = new(order);
    int value = 1000;
    int shift = 3 * order - 2;
    int settle_cycles = 24 * (order + 6);
    real gain = 8.0 ** order;
    int expected_i;
    int expected_q;
    int errors = 0;
    int checked = 0;
    model_frame_t record;

    model.set_nco_mult(0);
    model.set_channel(2, 1);
    model.set_channel(7, 1);
    // phase 0 gives COS = 8191 and SIN = 25
    expected_i = int'(floor_real(floor_real((real'(value) * 8191.0 + 1024.0) / 2048.0) * gain / 2.0 ** shift + 0.5));
    expected_q = int'(floor_real(floor_real((-real'(value) * 25.0 + 1024.0) / 2048.0) * gain / 2.0 ** shift + 0.5));

    for (longint t = 0; t < 3000; t++) begin
      if (t % 3 == 0) for (int c = 0; c < 8; c++) model.put_sample(c, value);
      model.step_cycle(0);
    end
    foreach (model.frames[f]) begin
      record = model.frames[f];
      if (record.tick_cycle < longint'(settle_cycles)) continue;
      checked++;
      if (record.frame[263:256] != 8'b0000_0101) errors++;
      for (int c = 0; c < 8; c++) begin
        if (c == 2 || c == 7) begin
          if (stream_value(record.frame, 2 * c) != expected_i) errors++;
          if (stream_value(record.frame, 2 * c + 1) != expected_q) errors++;
        end else if (record.frame[255 - 32 * c -: 32] != 0) begin
          errors++;
        end
      end
    end
    check(checked > 100 && errors == 0,
          $sformatf("N = %0d constant input gives I %0d, Q %0d in %0d frames, %0d mismatches",
                    order, expected_i, expected_q, checked, errors));
  endtask

  // VISIBILITY OF DECIMATED SAMPLES
  // The slots, decimation periods and mu follow the grid time u = t + offset,
  // while the ticks keep chip time.
  task automatic test_visibility(int offset);
    caramel_model model = new(4);
    int produced[int][16];
    longint phase_trace[6000];
    bit lock_trace[6000];
    longint tick_cycles[$];
    int tick_mus[$];
    int errors = 0;
    int tick_errors = 0;
    int newest;
    int taps[4];
    int checked = 0;
    int quarter;
    int expected_quarter = 1;
    real sub;
    real mu;
    model_frame_t record;

    model.set_grid_offset(offset);
    model.set_channel(0, 1);
    model.set_channel(5, 1);
    for (int t = 0; t < 6000; t++) begin
      if ((t + offset) % 3 == 0)
        for (int c = 0; c < 8; c++) model.put_sample(c, random_range(-2048, 2047));
      model.step_cycle(t % 97 == 40);
      phase_trace[t] = longint'(model.theta());
      lock_trace[t] = model.locked();
      if ((t + offset) % 24 == 0 && t + offset > 0)
        for (int s = 0; s < 16; s++) produced[(t + offset) / 24 - 1][s] = model.decimated_sample(s, 0);
    end

    // ticks from the phase trace, the first edge (t = 40) acquiring at t = 44
    for (int t = 0; t < 6000; t++) begin
      quarter = int'(phase_trace[t] >> 30);
      if (t == 44) expected_quarter = (quarter + 1) % 4;
      if (quarter == expected_quarter || quarter == (expected_quarter + 1) % 4) begin
        sub = (quarter == expected_quarter) ? floor_real(real'(phase_trace[t] % (longint'(1) << 30)) * 96.0 / 65536.0) : 0.0;
        if (sub > 65535.0) sub = 65535.0;
        mu = floor_real((real'((t + offset) % 24 + 1) * 65536.0 - sub) * 2731.0 / 65536.0);
        if (mu > 65535.0) mu = 65535.0;
        tick_cycles.push_back(longint'(t));
        tick_mus.push_back(int'(mu));
        expected_quarter = (quarter + 1) % 4;
      end
    end
    check(tick_cycles.size() == model.frames.size(),
          $sformatf("grid offset %0d: one frame per tick, %0d ticks, %0d frames", offset, tick_cycles.size(),
                    model.frames.size()));

    foreach (model.frames[f]) begin
      record = model.frames[f];
      if (f < tick_cycles.size() && (record.tick_cycle != tick_cycles[f] || record.mu != tick_mus[f])) begin
        if (tick_errors == 0)
          $display("frame %0d at %0d mu %0d, expected at %0d mu %0d", f, record.tick_cycle, record.mu,
                   tick_cycles[f], tick_mus[f]);
        tick_errors++;
      end
      if (record.frame[263:256] != {4'b0000, lock_trace[int'(record.tick_cycle)], 3'b101}) errors++;
      newest = int'((record.tick_cycle + offset) / 24) - 2;
      for (int s = 0; s < 16; s++) begin
        for (int i = 0; i < 4; i++)
          taps[i] = (newest - 3 + i >= 0 && produced.exists(newest - 3 + i)) ? produced[newest - 3 + i][s] : 0;
        if (stream_value(record.frame, s) != farrow(taps[0], taps[1], taps[2], taps[3], record.mu))
          errors++;
      end
      checked++;
    end
    check(tick_errors == 0,
          $sformatf("grid offset %0d: tick cycles follow the phase trace and mu the position (u mod 24) + 1, %0d mismatches",
                    offset, tick_errors));
    check(lock_trace[5999], $sformatf("grid offset %0d: lock with a frame clock 1%% slow", offset));
    check(checked > 200 && errors == 0,
          $sformatf("grid offset %0d: frames use the four samples visible from u = 24(k + 2), %0d frames, %0d mismatches",
                    offset, checked, errors));
  endtask

  // GRID OFFSET AGAINST A SHIFTED INPUT
  // A model with a grid offset, given every sample and frame-clock edge that
  // many cycles earlier, must send the frames of a model with offset 0 that
  // many cycles earlier. The first instants are zero, as in the chip before
  // the grid is set, because the shifted model never sees them. Ticks are
  // compared from after lock, so that the free-running phase before the first
  // edge plays no part.
  function automatic int grid_sample(int channel, int instant);
    if (instant < 4) return 0;
    return int'((longint'(instant) * 613 + channel * 1931) % 4095) - 2047;
  endfunction

  task automatic test_grid_offset(int offset);
    caramel_model reference = new(3);
    caramel_model shifted = new(3);
    int delays[8] = '{0, 3, 0, 17, 0, 0, 40, 0};
    int cycles = 7000;
    int compare_from = 1000;
    int period = 97;
    int first_edge = 50;
    int matched = 0;
    int errors = 0;
    int nonzero = 0;
    longint expected_tick;
    model_frame_t seen;

    shifted.set_grid_offset(offset);
    for (int c = 0; c < 8; c++) begin
      reference.set_channel(c, c != 5);
      shifted.set_channel(c, c != 5);
      reference.set_delay(c, delays[c]);
      shifted.set_delay(c, delays[c]);
    end

    for (int t = 0; t < cycles; t++) begin
      if (t == 4000) reference.set_cic_shift(6);
      if (t % 3 == 0)
        for (int c = 0; c < 8; c++) reference.put_sample(c, grid_sample(c, t / 3));
      reference.step_cycle(t >= first_edge && (t - first_edge) % period == 0);
    end
    for (int t = 0; t < cycles - offset; t++) begin
      if (t == 4000 - offset) shifted.set_cic_shift(6);
      if ((t + offset) % 3 == 0)
        for (int c = 0; c < 8; c++) shifted.put_sample(c, grid_sample(c, (t + offset) / 3));
      shifted.step_cycle(t + offset >= first_edge && (t + offset - first_edge) % period == 0);
    end

    while (shifted.frames.size() > 0 && shifted.frames[0].tick_cycle + offset < compare_from)
      void'(shifted.frames.pop_front());
    foreach (reference.frames[f]) begin
      if (reference.frames[f].tick_cycle < compare_from) continue;
      expected_tick = reference.frames[f].tick_cycle - offset;
      if (shifted.frames.size() == 0) begin
        errors++;
        continue;
      end
      seen = shifted.frames.pop_front();
      if (seen.tick_cycle != expected_tick || seen.mu != reference.frames[f].mu
          || seen.frame !== reference.frames[f].frame) begin
        if (errors == 0)
          $display("grid offset %0d: frame at %0d mu %0d, the offset-0 frame at %0d mu %0d", offset, seen.tick_cycle,
                   seen.mu, reference.frames[f].tick_cycle, reference.frames[f].mu);
        errors++;
      end else begin
        matched++;
        if (reference.frames[f].frame[255 -: 16] != 0) nonzero++;
      end
    end
    check(matched > 200 && nonzero > 100 && errors == 0 && shifted.frames.size() == 0,
          $sformatf("grid offset %0d with input %0d cycles earlier repeats the offset-0 frames: %0d equal, %0d differ, %0d left over",
                    offset, offset, matched, errors, shifted.frames.size()));
  endtask

  // DPLL
  task automatic run_frame_clock(real ppm_percent, int first_offset, int periods,
                                 output int lock_period, output int ticks_bad_count,
                                 output int spacing_min, output bit acquisition_ok,
                                 output int lock_latency);
    caramel_model model = new(4);
    real period = 96.0 / (1.0 + ppm_percent / 100.0);
    real next_edge = real'(first_offset) + 0.37;
    longint first_edge = -1;
    longint last_edge = -1;
    int edges = 0;
    longint lock_cycle = -1;
    longint last_tick = -1;
    longint horizon;
    int in_period;
    bit pad_edge;
    model_frame_t record;

    lock_period = -1;
    ticks_bad_count = 0;
    spacing_min = 1000;
    acquisition_ok = 0;
    lock_latency = -1;
    model.set_channel(0, 1);
    horizon = longint'(real'(first_offset) + period * periods);

    for (longint t = 0; t < horizon; t++) begin
      pad_edge = 0;
      if (real'(t) >= next_edge) begin
        pad_edge = 1;
        if (first_edge < 0) first_edge = t;
        edges++;
        last_edge = t;
        next_edge += period;
      end
      model.step_cycle(pad_edge);
      if (first_edge >= 0 && t == first_edge + 4)
        acquisition_ok = model.theta() == 3 * 44739243 && model.frequency_word() == 44739243;
      if (lock_cycle < 0 && model.locked()) begin
        lock_cycle = t;
        lock_period = edges;
        lock_latency = int'(t - last_edge);
      end
    end

    // four ticks in every frame period after lock, spacing
    if (lock_cycle >= 0) begin
      foreach (model.frames[f]) begin
        record = model.frames[f];
        if (record.tick_cycle <= lock_cycle) continue;
        if (last_tick >= 0 && record.tick_cycle - last_tick < longint'(spacing_min))
          spacing_min = int'(record.tick_cycle - last_tick);
        last_tick = record.tick_cycle;
      end
      // Windows start half a quarter after each edge, away from the ticks.
      for (real window = real'(first_offset) + 0.37 + 12.0; window + 2.0 * period < real'(horizon);
           window += period) begin
        if (window < real'(lock_cycle)) continue;
        in_period = 0;
        foreach (model.frames[f])
          if (real'(model.frames[f].tick_cycle) >= window && real'(model.frames[f].tick_cycle) < window + period)
            in_period++;
        if (in_period != 4) ticks_bad_count++;
      end
    end else begin
      ticks_bad_count++;
    end
  endtask

  task automatic test_dpll();
    real offsets[3] = '{0.0, 8.0, -8.0};
    int starts[3] = '{150, 333, 1000};
    int lock_period;
    int bad_periods;
    int spacing;
    bit acquisition;
    int lock_latency;

    foreach (offsets[i]) begin
      foreach (starts[j]) begin
        run_frame_clock(offsets[i], starts[j], 200, lock_period, bad_periods, spacing, acquisition, lock_latency);
        $display("frame clock %.0f%%, first edge near %0d: locked after %0d frame periods, min tick spacing %0d",
                 offsets[i], starts[j], lock_period, spacing);
        check(acquisition, $sformatf("%.0f%% first edge loads theta = 3 F0", offsets[i]));
        check(lock_period > 0 && lock_period <= 40,
              $sformatf("%.0f%% locks within 40 frame periods (%0d)", offsets[i], lock_period));
        check(bad_periods == 0, $sformatf("%.0f%% four ticks per frame period once locked, %0d periods differ",
                                          offsets[i], bad_periods));
        // at exactly 96 cycles every tracking edge has a tiny error
        if (offsets[i] == 0.0)
          check(lock_period == 9 && lock_latency == 4,
                $sformatf("nominal lock at the update of the ninth edge (edge %0d, %0d cycles after it)",
                          lock_period, lock_latency));
        if (offsets[i] > 0.0)
          check(spacing >= 22, $sformatf("%.0f%% ticks at least 22 cycles apart (%0d)", offsets[i], spacing));
      end
    end
  endtask

  // MISSING FRAME CLOCK
  task automatic test_missing();
    caramel_model model = new(4);
    longint last_edge = -1;
    longint edge_after = -1;
    longint lock_drop = -1;
    longint held_frequency = 0;
    bit acquired = 0;
    bit pad_edge;

    for (longint t = 0; t < 8000; t++) begin
      pad_edge = (t % 96 == 50) && (t < 4000 || t > 4600);
      if (pad_edge && t < 4000) last_edge = t;
      if (pad_edge && t > 4600 && edge_after < 0) edge_after = t;
      model.step_cycle(pad_edge);
      if (t > 4000 && lock_drop < 0 && !model.locked()) lock_drop = t;
      if (t == last_edge + 200 && t > 4000) held_frequency = model.frequency_word();
      if (edge_after >= 0 && t == edge_after + 4)
        acquired = model.theta() == ((3 * held_frequency) & 64'hFFFF_FFFF);
      if (edge_after >= 0 && t == edge_after + 3)
        check(model.frequency_word() == held_frequency, "frequency holds while the frame clock is missing");
    end
    // seen at last_edge + 1, missing once cycles +2 to +257 pass without one
    check(lock_drop == last_edge + 1 + 257,
          $sformatf("lock falls 256 cycles after the last edge (edge %0d, fall %0d)", last_edge, lock_drop));
    check(acquired, "the first edge after a missing frame clock acquires");
    check(model.locked(), "lock returns after the frame clock comes back");
  endtask

  // MAIN
  initial begin
    test_sin_cos();
    test_mixer();
    for (int order = 3; order <= 5; order++) test_cic(order);
    test_cic_scale();
    test_farrow();
    test_mu();
    test_skew(0);
    test_skew(1);
    test_skew(480);
    test_skew_reset();
    for (int order = 3; order <= 5; order++) test_constant_input(order);
    for (int offset = 0; offset < 3; offset++) test_visibility(offset);
    for (int offset = 1; offset < 3; offset++) test_grid_offset(offset);
    test_dpll();
    test_missing();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(0);
    $finish;
  end
endmodule
