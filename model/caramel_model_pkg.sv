// Cycle-stepped, bit-exact reference model of the Caramel-RX datapath.
package caramel_model_pkg;

  // CONSTANTS
  localparam longint PHASE_WRAP = 64'h1_0000_0000;
  localparam longint QUARTER_MASK = 64'h3FFF_FFFF;
  localparam longint FREQ_RESET = 44739243;
  localparam longint FREQ_MIN = 39146838;
  localparam longint FREQ_MAX = 50331648;
  localparam longint ACQUIRE_ERROR = 64'h4000_0000;
  localparam longint LOCK_GOOD_ERROR = 64'h0800_0000;
  localparam longint LOCK_BAD_ERROR = 64'h1000_0000;
  localparam int LOCK_GOOD_EDGES = 8;
  localparam int LOCK_BAD_EDGES = 4;
  localparam longint MISSING_CYCLES = 256;
  localparam int SKEW_WORDS = 512;            // base product, the default depth
  localparam int DELAY_MAX = 480;
  localparam int SKEW_WORDS_MAX = 1024;
  localparam int CHANNELS = 8;
  localparam int STREAMS = 16;
  localparam longint DECIMATION = 8;
  localparam int HISTORY = 8;
  localparam real PI = 3.14159265358979323846;

  // SKEW BUFFER DEPTH
  // One setting for every model, 512 or 1024 words, taken by the bench from
  // INFO's depth field. The delay field is as wide as the word address, and
  // the longest delay leaves a sixteenth of the buffer free.
  int skew_words = SKEW_WORDS;

  function automatic void set_skew_depth(int words);
    if (words != 512 && words != 1024) begin
      $error("caramel_model: skew buffer depth %0d is neither 512 nor 1024 words, using 512", words);
      words = 512;
    end
    skew_words = words;
  endfunction

  // INFO[15:12]: 0 for 512 words, 1 for 1024
  function automatic void set_depth_code(int code);
    set_skew_depth(512 << code);
  endfunction

  function automatic int depth_code();
    return (skew_words == 1024) ? 1 : 0;
  endfunction

  function automatic int delay_mask();
    return skew_words - 1;
  endfunction

  function automatic int delay_max();
    return skew_words - skew_words / 16;
  endfunction

  function automatic int written_max();
    return delay_max() + 1;
  endfunction

  // DELAYn as written, read back and taken by the skew buffer
  function automatic int clamp_delay(int value);
    int field = value & delay_mask();
    return (field > delay_max()) ? delay_max() : field;
  endfunction

  // SRAM_ADDR: channel [14:12], word address below it
  function automatic int sram_addr_mask();
    return 'h7000 | (skew_words - 1);
  endfunction

  // ARITHMETIC HELPERS
  function automatic longint sat_bits(longint v, int w);
    longint top = (longint'(1) <<< (w - 1)) - 1;
    longint bottom = -(longint'(1) <<< (w - 1));
    if (v > top) return top;
    if (v < bottom) return bottom;
    return v;
  endfunction

  function automatic longint wrap_signed(longint v, int w);
    longint span = longint'(1) <<< w;
    longint low = v & (span - 1);
    if (low >= (span >>> 1)) return low - span;
    return low;
  endfunction

  function automatic longint phase_signed(longint phase);
    return wrap_signed(phase, 32);
  endfunction

  function automatic longint magnitude(longint v);
    return (v < 0) ? -v : v;
  endfunction

  // NCO
  function automatic int nco_sin(int p);
    real v = 8191.0 * $sin(2.0 * PI * (real'(p & 1023) + 0.5) / 1024.0);
    if (v >= 0.0) return $rtoi(v + 0.5);
    return -$rtoi(0.5 - v);
  endfunction

  function automatic int nco_cos(int p);
    return nco_sin((p + 256) & 1023);
  endfunction

  // MIXER
  function automatic int mix_product(int x, int coefficient);
    longint product = longint'(x) * coefficient;
    return int'((product + 1024) >>> 11);
  endfunction

  // CIC OUTPUT
  function automatic int cic_scale(longint w, int sh);
    if (sh == 0) return int'(sat_bits(w, 16));
    return int'(sat_bits((w + (longint'(1) <<< (sh - 1))) >>> sh, 16));
  endfunction

  // RESAMPLER
  function automatic int tick_mu(longint remainder, int position);
    longint sub = (remainder * 96) >>> 16;
    longint mu;
    if (sub > 65535) sub = 65535;
    mu = ((longint'(position) * 65536 - sub) * 2731) >>> 16;
    if (mu > 65535) mu = 65535;
    return int'(mu);
  endfunction

  function automatic int farrow(int xm1, int x0, int x1, int x2, int mu);
    longint a = longint'(xm1);
    longint b = longint'(x0);
    longint c = longint'(x1);
    longint d = longint'(x2);
    longint m = longint'(mu);
    longint c0 = b;
    longint c1 = ((6 * c - 2 * a - 3 * b - d) * 10923 + 32768) >>> 16;
    longint c2 = (a - 2 * b + c + 1) >>> 1;
    longint c3 = ((d - a + 3 * b - 3 * c) * 10923 + 32768) >>> 16;
    longint h2 = sat_bits(((c3 * m) >>> 16) + c2, 18);
    longint h1 = sat_bits(((h2 * m) >>> 16) + c1, 18);
    return int'(sat_bits(((h1 * m) >>> 16) + c0, 16));
  endfunction

  // OUTPUT BUS
  localparam int BUS_WORDS = 11;

  // out_strobe of a bus word, for CTRL.FRAME_STROBE as the framer took it at that word's load.
  function automatic bit word_strobe(int word, bit frame_strobe);
    if (word < 0 || word >= BUS_WORDS) return 0;
    return word == 0 || frame_strobe;
  endfunction

  // FRAME RECORD
  typedef struct {
    longint       tick_cycle;                   // chip time t
    int           mu;
    bit           lock;
    logic [263:0] frame;
    int           delay[CHANNELS];              // skew-buffer delays at the tick
    longint       data_since[CHANNELS];         // first nonzero delayed sample of the present fill, -1 if none
  } model_frame_t;

  // SKEW BUFFER OF ONE CHANNEL
  class skew_buffer;
    int  memory[SKEW_WORDS_MAX];
    int  address;
    int  written;
    int  delay_used;
    bit  enabled;

    function new();
      clear();
    endfunction

    function void clear();
      address = 0;
      written = 0;
      delay_used = 0;
      enabled = 0;
    endfunction

    // One slot 0 with the enable and delay sampled there; returns y[n].
    function int slot0(bit enable, int delay, int x);
      int y = 0;

      if (delay != delay_used) written = 0;
      if (enable && !enabled) written = 0;
      delay_used = delay;
      enabled = enable;
      if (!enable) return 0;

      memory[address] = int'(wrap_signed(longint'(x), 12));
      if (written < written_max()) written++;
      if (written >= delay + 1) y = memory[(address - delay) & (skew_words - 1)];
      address = (address + 1) & (skew_words - 1);
      return y;
    endfunction
  endclass

  // CIC OF ONE STREAM
  class cic_stream;
    int     order;
    int     width;
    longint mask;
    longint integrator[6];
    longint comb[6];

    function new(int cic_order);
      order = cic_order;
      width = 14 + 3 * cic_order;
      mask = (longint'(1) <<< width) - 1;
      clear();
    endfunction

    function void clear();
      for (int j = 0; j < 6; j++) begin
        integrator[j] = 0;
        comb[j] = 0;
      end
    endfunction

    function void integrate(int u);
      integrator[0] = longint'(u) & mask;
      for (int j = 1; j <= order; j++)
        integrator[j] = (integrator[j] + integrator[j - 1]) & mask;
    endfunction

    // Runs the combs on IN[8k + 7] and returns w[k] as a signed number.
    function longint decimate();
      longint value = integrator[order];
      longint difference;

      for (int j = 0; j < order; j++) begin
        difference = (value - comb[j]) & mask;
        comb[j] = value;
        value = difference;
      end
      return wrap_signed(value, width);
    endfunction
  endclass

  // DATAPATH MODEL
  class caramel_model;
    model_frame_t frames[$];

    // register values in the current cycle
    local int  nco_multiplier;
    local int  shift;
    local int  gain_kp;
    local int  gain_ki;
    local bit  channel_enable[CHANNELS];
    local int  channel_delay[CHANNELS];

    // inputs of the current cycle
    local int  sample_in[CHANNELS];
    local bit  in_reset;

    // demodulator state
    local longint    now;
    local longint    grid_offset;                // K, so that the grid time is u = now + K
    local int        sin_table[1024];
    local int        cos_table[1024];
    local skew_buffer skew[CHANNELS];
    local cic_stream cic[STREAMS];
    local int        delayed[CHANNELS];
    local longint    data_since[CHANNELS];
    local bit        clocks_running;

    // decimated samples, newest at history_count - 1
    local longint history_index[HISTORY];
    local int     history_value[HISTORY][STREAMS];
    local int     history_count;
    local longint pending_w[STREAMS];
    local longint pending_index;
    local bit     pending_valid;

    // dpll state
    local longint phase;
    local longint frequency;
    local int     next_quarter;
    local bit     lock;
    local bit     pad_edge_before;
    local bit     acquire_next;
    local longint last_edge_cycle;
    local bit     update_pending;
    local longint update_cycle;
    local longint update_error;
    local bit     update_acquire;
    local int     update_kp;
    local int     update_ki;
    local int     good_edges;
    local int     bad_edges;

    // last stepped cycle
    local longint phase_seen;
    local longint frequency_seen;
    local bit     lock_seen;

    function new(int cic_order);
      if (cic_order < 3 || cic_order > 5) begin
        $error("caramel_model: CIC order %0d is outside 3 to 5, using 4", cic_order);
        cic_order = 4;
      end

      for (int p = 0; p < 1024; p++) sin_table[p] = nco_sin(p);
      for (int p = 0; p < 1024; p++) cos_table[p] = sin_table[(p + 256) & 1023];
      for (int p = 0; p < 512; p++) begin
        if (sin_table[p + 512] != -sin_table[p] || sin_table[511 - p] != sin_table[p])
          $error("caramel_model: SIN table is not symmetric at p = %0d", p);
      end

      for (int c = 0; c < CHANNELS; c++) skew[c] = new();
      for (int s = 0; s < STREAMS; s++) cic[s] = new(cic_order);

      nco_multiplier = 4;
      shift = 3 * cic_order - 2;
      gain_kp = 1;
      gain_ki = 10;
      for (int c = 0; c < CHANNELS; c++) begin
        channel_enable[c] = 0;
        channel_delay[c] = 0;
        sample_in[c] = 0;
      end
      now = 0;
      grid_offset = 0;
      in_reset = 0;
      reset_state();
    endfunction

    // SETTINGS
    function void set_nco_mult(int m);
      nco_multiplier = m & 63;
    endfunction

    function void set_cic_shift(int sh);
      shift = sh & 31;
    endfunction

    function void set_dpll_gain(int kp, int ki);
      gain_kp = kp & 31;
      gain_ki = ki & 31;
    endfunction

    function void set_channel(int c, bit enable);
      channel_enable[c] = enable;
    endfunction

    function void set_delay(int c, int d);
      channel_delay[c] = clamp_delay(d);
    endfunction

    function void datapath_reset();
      in_reset = 1;
    endfunction

    // Set K before the first cycle of an epoch. The chip sets it at the frame
    // lane's first word boundary, while the datapath holds only zeros, so the
    // outputs are the same.
    function void set_grid_offset(int k);
      if (k < 0) begin
        $error("caramel_model: grid offset %0d is negative, using 0", k);
        k = 0;
      end
      grid_offset = longint'(k);
    endfunction

    // INPUTS
    function void put_sample(int c, int x);
      if (grid_time() % 3 != 0)
        $error("caramel_model: sample for channel %0d given in cycle %0d (grid time %0d), which is not slot 0",
               c, now, grid_time());
      sample_in[c] = x;
    endfunction

    // RESULTS
    function longint cycle();
      return now;
    endfunction

    function longint grid_time();
      return now + grid_offset;
    endfunction

    function bit locked();
      return lock_seen;
    endfunction

    function longint unsigned theta();
      return longint'(phase_seen);
    endfunction

    function longint frequency_word();
      return frequency_seen;
    endfunction

    // Skew-buffer output y[n] of the last slot 0 (zero while disabled).
    function int delayed_sample(int c);
      return delayed[c];
    endfunction

    // Skew-buffer SRAM of a channel: the next write address, and a word as
    // the datapath wrote it (sign-extended to 16 bits on the chip).
    function int skew_address(int c);
      return skew[c].address;
    endfunction

    function int skew_word(int c, int address);
      return skew[c].memory[address & (skew_words - 1)];
    endfunction

    // Decimated sample of a stream, age 0 the newest produced.
    function int decimated_sample(int s, int age);
      if (age >= history_count || age >= HISTORY) return 0;
      return history_value[(history_count - 1 - age) % HISTORY][s];
    endfunction

    // RESET
    local function void reset_state();
      foreach (skew[c]) skew[c].clear();
      foreach (cic[s]) cic[s].clear();
      foreach (delayed[c]) delayed[c] = 0;
      foreach (data_since[c]) data_since[c] = -1;
      clocks_running = 0;
      history_count = 0;
      pending_valid = 0;
      phase = 0;
      frequency = FREQ_RESET;
      next_quarter = 1;
      lock = 0;
      pad_edge_before = 0;
      acquire_next = 1;
      last_edge_cycle = now;
      update_pending = 0;
      good_edges = 0;
      bad_edges = 0;
      phase_seen = 0;
      frequency_seen = FREQ_RESET;
      lock_seen = 0;
    endfunction

    // SLOT 0
    local function void run_slot0();
      longint instant = grid_time() / 3;
      longint nco_phase = (longint'(nco_multiplier) * phase) & (PHASE_WRAP - 1);
      int p = int'(nco_phase >>> 22);
      int slot;

      clocks_running = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        delayed[c] = skew[c].slot0(channel_enable[c], channel_delay[c], sample_in[c]);
        clocks_running |= channel_enable[c];
        if (!channel_enable[c] || skew[c].written < channel_delay[c] + 1) data_since[c] = -1;
        else if (data_since[c] < 0 && delayed[c] != 0) data_since[c] = now;
      end

      // The shared datapath sits in reset while every channel is off.
      if (!clocks_running) begin
        foreach (cic[s]) cic[s].clear();
        history_count = 0;
        pending_valid = 0;
        return;
      end

      for (int c = 0; c < CHANNELS; c++) begin
        cic[2 * c].integrate(mix_product(delayed[c], cos_table[p]));
        cic[2 * c + 1].integrate(mix_product(-delayed[c], sin_table[p]));
      end

      if (instant % DECIMATION == DECIMATION - 1) begin
        pending_index = instant / DECIMATION;
        for (int s = 0; s < STREAMS; s++)
          pending_w[s] = cic[s].decimate();
        pending_valid = 1;
      end
    endfunction

    // The output shift of z[k] is the CIC_SHIFT value at u = 24(k + 1).
    local function void scale_pending();
      int slot;

      if (!pending_valid || grid_time() != 24 * (pending_index + 1)) return;
      slot = history_count % HISTORY;
      history_index[slot] = pending_index;
      for (int s = 0; s < STREAMS; s++)
        history_value[slot][s] = cic_scale(pending_w[s], shift);
      history_count++;
      pending_valid = 0;
    endfunction

    // Taps are the four newest decimated samples with 24(k + 2) <= u.
    local function void visible_taps(output int taps[STREAMS][4]);
      int found = 0;
      int slot;

      foreach (taps[s, i]) taps[s][i] = 0;
      for (int age = 0; age < HISTORY && age < history_count && found < 4; age++) begin
        slot = (history_count - 1 - age) % HISTORY;
        if (24 * (history_index[slot] + 2) <= grid_time()) begin
          for (int s = 0; s < STREAMS; s++) taps[s][3 - found] = history_value[slot][s];
          found++;
        end
      end
    endfunction

    // OUTPUT INSTANT
    local function void run_tick(inout int quarter_after);
      int quarter = int'(phase >>> 30) & 3;
      int ahead = (quarter - next_quarter) & 3;
      longint remainder;
      int mu;
      int taps[STREAMS][4];
      model_frame_t record;

      quarter_after = next_quarter;
      if (ahead > 1) return;
      quarter_after = (quarter + 1) & 3;
      if (!clocks_running) return;

      remainder = (ahead == 0) ? (phase & QUARTER_MASK) : 0;
      mu = tick_mu(remainder, int'(grid_time() % 24) + 1);
      visible_taps(taps);

      record.tick_cycle = now;
      record.mu = mu;
      record.lock = lock;
      record.frame = '0;
      record.frame[263:256] = {4'b0000, lock, 3'b101};
      record.delay = channel_delay;
      record.data_since = data_since;
      for (int s = 0; s < STREAMS; s++)
        record.frame[255 - 16 * s -: 16] = 16'(farrow(taps[s][0], taps[s][1], taps[s][2], taps[s][3], mu));
      frames.push_back(record);
    endfunction

    // DPLL
    local function void run_dpll(inout int quarter_after, output longint phase_after,
                                 output longint frequency_after, output bit lock_after);
      longint error;

      phase_after = (phase + frequency) & (PHASE_WRAP - 1);
      frequency_after = frequency;
      lock_after = lock;

      // An edge that arrives while the previous one is being applied is dropped.
      if (pad_edge_before && !update_pending) begin
        update_error = phase_signed(phase);
        update_acquire = acquire_next || magnitude(update_error) >= ACQUIRE_ERROR;
        update_kp = gain_kp;
        update_ki = gain_ki;
        update_cycle = now + 2;
        update_pending = 1;
        acquire_next = 0;
        last_edge_cycle = now;
      end

      if (update_pending && now == update_cycle) begin
        error = update_error;
        if (update_acquire) begin
          phase_after = (phase + frequency - error) & (PHASE_WRAP - 1);
          quarter_after = (int'(phase_after >>> 30) + 1) & 3;
          good_edges = 0;
        end else begin
          phase_after = (phase + frequency - (error >>> update_kp)) & (PHASE_WRAP - 1);
          frequency_after = frequency - (error >>> update_ki);
          if (frequency_after < FREQ_MIN) frequency_after = FREQ_MIN;
          if (frequency_after > FREQ_MAX) frequency_after = FREQ_MAX;
          if (magnitude(error) < LOCK_GOOD_ERROR) begin
            if (good_edges < LOCK_GOOD_EDGES) good_edges++;
          end else begin
            good_edges = 0;
          end
        end
        if (magnitude(error) >= LOCK_BAD_ERROR) begin
          if (bad_edges < LOCK_BAD_EDGES) bad_edges++;
        end else begin
          bad_edges = 0;
        end
        if (good_edges >= LOCK_GOOD_EDGES) lock_after = 1;
        if (bad_edges >= LOCK_BAD_EDGES) lock_after = 0;
        update_pending = 0;
      end

      // missing frame clock
      if (now + 1 - last_edge_cycle > MISSING_CYCLES) begin
        acquire_next = 1;
        lock_after = 0;
        good_edges = 0;
        bad_edges = 0;
      end
    endfunction

    // ADVANCE
    function void step_cycle(bit frame_pad_edge);
      int quarter_after;
      longint phase_after;
      longint frequency_after;
      bit lock_after;

      if (in_reset) begin
        reset_state();
        foreach (sample_in[c]) sample_in[c] = 0;
        in_reset = 0;
        now++;
        return;
      end

      phase_seen = phase;
      frequency_seen = frequency;
      lock_seen = lock;

      scale_pending();

      if (grid_time() % 3 == 0) begin
        run_slot0();
        foreach (sample_in[c]) sample_in[c] = 0;
      end

      run_tick(quarter_after);
      run_dpll(quarter_after, phase_after, frequency_after, lock_after);

      phase = phase_after;
      frequency = frequency_after;
      lock = lock_after;
      next_quarter = quarter_after;
      pad_edge_before = frame_pad_edge;
      now++;
    endfunction
  endclass

endpackage
