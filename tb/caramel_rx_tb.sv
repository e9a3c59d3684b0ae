module caramel_rx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // BENCH SETTINGS
  // Times that follow the ADC are given for the 8.33 ns core clock and scale
  // with +period_ns, because the chip counts core cycles. SPI and scan clocks
  // keep their own periods.
  localparam real DCO_START_NS = 10.0;
  localparam real SCLK_HALF_NS = 25.0;
  localparam real GRADE_PERIOD_NS = 8.33;
  localparam real FRAME_NOMINAL_NS = 800.0;  // 1.25 MHz at GRADE_PERIOD_NS
  localparam int  SETTLE_CYCLES = 240;       // filter memory behind an event of unknown cycle
  localparam int  LATENCY_MAX = 40;          // tick to word 0
  localparam int  OFFSETS = 8;               // offsets L tried at each grid offset K
  localparam int  GRID_OFFSETS = 3;
  localparam int  CANDIDATES = OFFSETS * GRID_OFFSETS;
  localparam int  WRITE_LATE = 7;            // last cycle after the 32nd SCLK edge with the old value
  localparam int  MESSAGES = 30;
  localparam real SCAN_HALF_NS = 20.0;
  localparam int  CHAIN_MAX = 3000;          // longer than any chain after stitching
  localparam int  CHAIN_PATTERN = 64;

  // REGISTER ADDRESSES
  localparam int REG_ID = 'h00;
  localparam int REG_INFO = 'h01;
  localparam int REG_CTRL = 'h02;
  localparam int REG_CH_EN = 'h03;
  localparam int REG_STATUS = 'h04;
  localparam int REG_LANE_STATUS = 'h05;
  localparam int REG_NCO_MULT = 'h06;
  localparam int REG_CIC_SHIFT = 'h07;
  localparam int REG_DPLL_GAIN = 'h08;
  localparam int REG_TRACK = 'h09;
  localparam int REG_RX_CFG_LO = 'h0A;
  localparam int REG_RX_CFG_HI = 'h0B;
  localparam int REG_SRAM_ADDR = 'h0C;
  localparam int REG_SRAM_WDATA = 'h0D;
  localparam int REG_SRAM_CMD = 'h0E;
  localparam int REG_SRAM_RDATA = 'h0F;
  localparam int REG_DELAY0 = 'h10;
  localparam int REG_SCRATCH = 'h18;

  localparam int STATUS_LOCK = 1;
  localparam int STATUS_MISSING = 2;
  localparam int STATUS_ALIGNED = 4;
  localparam int STATUS_SRAM_BUSY = 8;
  localparam int STATUS_OVERRUN = 16;

  localparam int REVISION = 2;               // INFO[11:8]
  localparam int INFO_BASE = 'h0283;         // 512-word skew buffers
  localparam int INFO_DEEP = 'h1283;         // 1024-word skew buffers
  localparam int CTRL_SOFT_RST = 1;
  localparam int CTRL_FRAME_STROBE = 2;

  // MODEL EVENTS
  typedef enum int {EV_NCO, EV_SHIFT, EV_GAIN, EV_CHANNEL, EV_DELAY, EV_SOFT} event_kind_t;

  typedef struct {
    longint      cycle;
    event_kind_t kind;
    int          index;
    int          value;
  } model_event_t;

  // PINS
  logic        dco = 0;
  logic        sclk = 0;
  logic        cs_n = 1;
  logic        mosi = 0;
  logic        frame_clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        scan_clk = 0;
  logic  [3:0] scan_in = '0;
  wire  [23:0] out_data;
  wire         out_strobe;
  wire         out_clk;
  wire         miso;
  wire         pll_lock;

  wire         dco_p = dco;
  wire         dco_n = ~dco;
  wire  [7:0]  lane_p = 8'h00;
  wire  [7:0]  lane_n = 8'hFF;
  wire         fco_p = 1'b0;
  wire         fco_n = 1'b1;
  wire         avdd = 1'b1;
  wire         avss = 1'b0;

  caramel_rx dut (
    .adc_d_p    (lane_p),
    .adc_d_n    (lane_n),
    .adc_fco_p  (fco_p),
    .adc_fco_n  (fco_n),
    .adc_dco_p  (dco_p),
    .adc_dco_n  (dco_n),
    .rx_avdd    (avdd),
    .rx_avss    (avss),
    .out_data   (out_data),
    .out_strobe (out_strobe),
    .out_clk    (out_clk),
    .spi_sclk   (sclk),
    .spi_cs_n   (cs_n),
    .spi_mosi   (mosi),
    .spi_miso   (miso),
    .frame_clk  (frame_clk),
    .rst_n      (rst_n),
    .pll_lock   (pll_lock),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .scan_in    (scan_in)
  );

  // RUN STATE
  string  test_name = "workload";
  real    period_ns = GRADE_PERIOD_NS;
  real    time_scale = 1.0;                  // period_ns / GRADE_PERIOD_NS
  real    frame_nominal_ns = FRAME_NOMINAL_NS;
  int     cic_order = 4;
  int     errors = 0;
  bit     finished = 0;
  bit     verbose = 0;

  // TIMEBASE
  longint edge_count = -1;                   // index of the last rising core edge
  longint cycle0_edge = 0;                   // edge that starts cycle 0
  bit     in_chip_reset = 1;
  bit     released_once = 0;                 // outputs are judged only after the first reset has acted
  bit     dco_stopped = 0;                   // data clock held low while scan_clk runs the core

  // FRAME CLOCK
  real    frame_period_ns = FRAME_NOMINAL_NS;
  bit     frame_running = 0;
  real    next_frame_ns = 0.0;
  longint frame_edge_steps[$];               // edge index that follows each pad edge

  // REFERENCE MODELS
  caramel_model_pkg::caramel_model candidate[CANDIDATES];
  int     candidate_offset[CANDIDATES];
  int     candidate_grid[CANDIDATES];
  bit     candidate_alive[CANDIDATES];
  int     candidate_count = 0;
  int     chosen = -1;
  int     search_frames = 0;
  int     nominal_offset = 0;

  // register values as the datapath sees them in the models
  int     model_nco = 4;
  int     model_shift = 10;
  int     model_kp = 1;
  int     model_ki = 10;
  bit     model_enable[8] = '{default: 0};
  int     model_delay[8] = '{default: 0};
  bit     model_soft = 0;
  model_event_t pending[$];

  typedef struct {
    int nco;
    int shift;
    int kp;
    int ki;
    bit enable[8];
    int delay[8];
    bit soft_reset;
  } model_settings_t;

  // model inputs of the epoch, for rebuilding the chosen model
  longint          history_first = 0;
  model_settings_t history_settings;
  model_event_t    history_events[$];
  longint          history_pad_edges[$];
  longint          model_cycle = -1;           // last cycle the models have stepped
  caramel_model_pkg::caramel_model soft_entry_model;  // chosen model as the last soft reset came
  longint          soft_release = -1;          // last SCLK edge of the last soft-reset release

  // NCO_MULT WRITES COMPARED EXACTLY
  // The chosen model takes a new NCO_MULT at one slot 0 and each copy at
  // another, together covering every cycle in which the write may be done.
  bit     nco_exact = 0;
  caramel_model_pkg::caramel_model nco_copy[4];
  longint nco_copy_switch[4];
  longint nco_chosen_switch = -1;
  bit     nco_copy_fits[4];
  int     nco_copies = 0;
  bit     nco_chosen_fits = 0;
  int     nco_old = 0;
  int     nco_new = 0;
  longint nco_exact_from = -1;
  longint nco_exact_to = -1;
  longint nco_written = -1;
  int     nco_exact_frames = 0;
  int     nco_exact_writes = 0;

  // model lock against the pin
  bit     lock_model = 0;
  int     lock_stable = 0;
  longint lock_uncertain_until = -1;
  int     lock_checks = 0;

  // EPOCH: from one datapath reset to the next
  int     epoch = 0;
  longint compare_from = -1;
  longint skip_from[$];
  longint skip_to[$];
  longint drop_from = -1;                    // frames starting here may be cut by a reset
  longint drop_to = -1;
  longint soft_quiet_from = -1;              // datapath surely in soft reset
  longint soft_quiet_to = -1;
  int     epoch_frames = 0;
  longint last_tick = 0;
  int     last_seq = 0;
  bit     frames_forbidden = 0;
  bit     enables_exact = 0;                 // enables over quiet lane data are compared at once

  // ZERO SPANS
  // A channel's streams are exactly zero from when its filter memory has
  // emptied after a disable until three tracking windows after the next enable
  // or soft-reset release, because its lane sends zero words until it is
  // acquired again, and that takes at least three windows.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  longint zero_from[8];
  longint zero_to[8];
  int     zero_frames = 0;

  // BUS DECODER
  int           collected = 0;
  logic [263:0] frame_bits;
  longint       frame_start = 0;
  real          frame_start_ns = 0.0;
  real          word0_ns[$];
  int           channel0_i[$];
  int           channel0_q[$];
  int           out_clk_rises = 0;

  // FRAME STROBE
  // The framer takes CTRL.FRAME_STROBE at each word's load edge. A write
  // changes it three cycles after its 32nd SCLK edge, give or take one for the
  // synchroniser, so words loaded up to two cycles after that edge keep the old
  // setting, words loaded from five cycles after it show the new one, and the
  // one load between may show either.
  bit     strobe_setting = 0;                // FRAME_STROBE as the framer takes it
  bit     strobe_next = 0;
  longint strobe_window_from = -1;
  longint strobe_window_to = -1;
  bit     strobe_switched = 0;
  int     strobe_switch_word = -1;           // first word in the new setting at the last switch, 0 between frames
  longint strobe_switch_frame = -1;
  int     strobe_switches = 0;
  int     strobe_words_high = 0;             // words 1 to 10 checked
  int     strobe_words_low = 0;
  longint strobe_closed_at = -1;            // cycle of the last word 10 taken with out_strobe high
  int     strobe_joined = 0;                 // frames whose word 0 follows such a word 10 with no idle word

  // TOTALS
  int     frames_seen = 0;
  int     frames_checked = 0;
  int     frames_skipped = 0;
  int     frames_unchecked = 0;
  int     frames_dropped = 0;
  int     epoch_checked = 0;
  int     spi_reads = 0;
  int     spi_writes = 0;
  int     saturated_near_half = 0;
  int     overrun_reads = 0;
  int     ticks_dropped = 0;
  longint drops_allowed_until = -1;
  int     mu_near_half = 0;
  int     delay_checked_max = -1;            // longest delay of a channel compared with delayed data

  // expected register contents
  int     shadow[128];

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGES) $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // TIME AND CYCLES
  function automatic void take_period();
    void'($value$plusargs("period_ns=%f", period_ns));
    time_scale = period_ns / GRADE_PERIOD_NS;
    frame_nominal_ns = FRAME_NOMINAL_NS * time_scale;
    adc_lanes_pkg::period_ns = period_ns;
    adc_lanes_pkg::time_scale = time_scale;
  endfunction

  // SKEW BUFFER DEPTH
  function automatic bit deep_buffers();
    return caramel_model_pkg::skew_words == 1024;
  endfunction

  function automatic int delay_max();
    return caramel_model_pkg::delay_max();
  endfunction

  function automatic int info_value();
    return (caramel_model_pkg::depth_code() << 12) | (REVISION << 8) | 'h80 | cic_order;
  endfunction

  function automatic real edge_time(longint index);
    return DCO_START_NS + index * period_ns;
  endfunction

  function automatic longint edge_at(real when_ns);
    return longint'($floor((when_ns - DCO_START_NS) / period_ns + 1.0e-6));
  endfunction

  function automatic longint cycle_at(real when_ns);
    return edge_at(when_ns) - cycle0_edge;
  endfunction

  function automatic longint cycle_now();
    return cycle_at($realtime);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge dco);
  endtask

  task automatic wait_mid_cycle();
    @(posedge dco);
    #(period_ns / 2.0);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle_now() < target) @(posedge dco);
  endtask

  // ADC STIMULUS
  function automatic int adc_sample(int channel, longint index);
    logic [11:0] raw = adc_lanes_pkg::word_of(channel, index);
    return int'($signed(raw));
  endfunction

  function automatic int dither(int channel, int index, int span);
    longint unsigned h = longint'(index) * 64'h9E37_79B9_7F4A_7C15 ^ longint'(channel + 7) * 64'h2545_F491_4F6C_DD1D;
    h = h ^ (h >> 31);
    return int'(h % longint'(2 * span + 1)) - span;
  endfunction

  // Tones are given in MHz for samples 3 cycles of 8.33 ns apart, so that every
  // core period gets the same samples.
  task automatic fill_tones(real amplitude[8], real tone_mhz[8], real phase_deg[8], int noise);
    real sample_ns = 3.0 * GRADE_PERIOD_NS;
    real value;
    int  level;
    for (int channel = 0; channel < 8; channel++)
      for (int index = 0; index < adc_lanes_pkg::WORDS; index++) begin
        value = amplitude[channel] * $cos(2.0 * 3.14159265358979 * (tone_mhz[channel] * 1.0e-3 * index * sample_ns
                                                                     + phase_deg[channel] / 360.0));
        level = $rtoi(value + (value >= 0.0 ? 0.5 : -0.5)) + dither(channel, index, noise);
        if (level > 2047) level = 2047;
        if (level < -2048) level = -2048;
        adc_lanes_pkg::words[channel][index] = 12'(level);
      end
  endtask

  // REFERENCE MODEL UPKEEP
  function automatic void apply_settings(caramel_model_pkg::caramel_model model);
    model.set_nco_mult(model_nco);
    model.set_cic_shift(model_shift);
    model.set_dpll_gain(model_kp, model_ki);
    for (int channel = 0; channel < 8; channel++) begin
      model.set_channel(channel, model_enable[channel]);
      model.set_delay(channel, model_delay[channel]);
    end
  endfunction

  function automatic model_settings_t current_settings();
    model_settings_t settings;
    settings.nco = model_nco;
    settings.shift = model_shift;
    settings.kp = model_kp;
    settings.ki = model_ki;
    settings.enable = model_enable;
    settings.delay = model_delay;
    settings.soft_reset = model_soft;
    return settings;
  endfunction

  function automatic void restore_settings(model_settings_t settings);
    model_nco = settings.nco;
    model_shift = settings.shift;
    model_kp = settings.kp;
    model_ki = settings.ki;
    model_enable = settings.enable;
    model_delay = settings.delay;
    model_soft = settings.soft_reset;
  endfunction

  // one cycle of a model
  function automatic void step_model(caramel_model_pkg::caramel_model model, int offset, int grid, longint t,
                                     bit pad_edge);
    longint u = t + grid;
    if (model_soft) model.datapath_reset();
    if (u % 3 == 0)
      for (int channel = 0; channel < 8; channel++)
        model.put_sample(channel, adc_sample(channel, u / 3 - offset));
    model.step_cycle(pad_edge);
  endfunction

  // Candidates differ only in the offset L between ADC sample and instant
  // and in the grid offset K that the frame lane's first word boundary sets.
  function automatic void start_models(longint first_cycle);
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate[i] = new(cic_order);
      candidate_offset[i] = nominal_offset + i / GRID_OFFSETS - 2;
      candidate_grid[i] = i % GRID_OFFSETS;
      candidate[i].set_grid_offset(candidate_grid[i]);
      apply_settings(candidate[i]);
      for (longint t = 0; t < first_cycle; t++) begin
        candidate[i].datapath_reset();
        candidate[i].step_cycle(1'b0);
      end
      candidate_alive[i] = 1;
    end
    candidate_count = CANDIDATES;
    chosen = -1;
    search_frames = 0;
    history_first = first_cycle;
    history_settings = current_settings();
    history_events.delete();
    history_pad_edges.delete();
    nco_copies = 0;
    nco_exact_from = -1;
    nco_exact_to = -1;
  endfunction

  function automatic void stop_models();
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate[i] = null;
      candidate_alive[i] = 0;
    end
    candidate_count = 0;
    chosen = -1;
  endfunction

  function automatic void new_epoch();
    epoch++;
    compare_from = -1;
    epoch_frames = 0;
    epoch_checked = 0;
    last_seq = 0;
    collected = 0;
  endfunction

  function automatic void take_setting(model_event_t change);
    case (change.kind)
      EV_NCO: model_nco = change.value;
      EV_SHIFT: model_shift = change.value;
      EV_GAIN: begin
        model_kp = change.value & 31;
        model_ki = (change.value >> 8) & 31;
      end
      EV_CHANNEL: model_enable[change.index] = change.value[0];
      EV_DELAY: model_delay[change.index] = change.value;
      EV_SOFT: model_soft = change.value[0];
      default: ;
    endcase
  endfunction

  function automatic void apply_event(model_event_t change);
    take_setting(change);
    history_events.push_back(change);
    if (change.kind == EV_SOFT && change.value[0]) begin
      soft_entry_model = (chosen >= 0) ? candidate[chosen] : null;
      start_models(change.cycle);
      new_epoch();
      return;
    end
    for (int i = 0; i < CANDIDATES; i++)
      if (candidate[i] != null) apply_settings(candidate[i]);
    for (int copy = 0; copy < nco_copies; copy++) apply_settings(nco_copy[copy]);
  endfunction

  // The chosen model is built again from the start of its epoch, because a model cannot be copied.
  function automatic caramel_model_pkg::caramel_model rebuild_chosen();
    caramel_model_pkg::caramel_model model = new(cic_order);
    model_settings_t saved = current_settings();
    int next_event = 0;
    int next_edge = 0;
    bit pad_edge;

    restore_settings(history_settings);
    model.set_grid_offset(candidate_grid[chosen]);
    apply_settings(model);
    for (longint t = 0; t < history_first; t++) begin
      model.datapath_reset();
      model.step_cycle(1'b0);
    end
    for (longint t = history_first; t <= model_cycle; t++) begin
      while (next_event < history_events.size() && history_events[next_event].cycle <= t) begin
        take_setting(history_events[next_event]);
        apply_settings(model);
        next_event++;
      end
      pad_edge = next_edge < history_pad_edges.size() && history_pad_edges[next_edge] == t;
      if (pad_edge) next_edge++;
      step_model(model, candidate_offset[chosen], candidate_grid[chosen], t, pad_edge);
    end
    restore_settings(saved);
    while (model.frames.size() > 0 && model.frames[0].tick_cycle <= last_tick) void'(model.frames.pop_front());
    return model;
  endfunction

  // one copy for every other slot 0 at which the write may take effect
  function automatic void start_nco_copies(longint edge32, int old_value, int new_value);
    int     grid = candidate_grid[chosen];
    longint chosen_switch = edge32 + 4;
    longint first;

    while ((chosen_switch + grid) % 3 != 0) chosen_switch++;
    nco_chosen_switch = chosen_switch;
    nco_copies = 0;
    for (longint change = edge32 + 1; change <= edge32 + WRITE_LATE + 1; change++) begin
      bit known = 0;
      first = change;
      while ((first + grid) % 3 != 0) first++;
      if (first == chosen_switch) continue;
      for (int copy = 0; copy < nco_copies; copy++) if (nco_copy_switch[copy] == first) known = 1;
      if (known) continue;
      nco_copy[nco_copies] = rebuild_chosen();
      nco_copy_switch[nco_copies] = first;
      nco_copy_fits[nco_copies] = 1;
      nco_copies++;
    end
    nco_chosen_fits = 1;
    nco_old = old_value;
    nco_new = new_value;
    nco_written = edge32;
    nco_exact_from = edge32 - 2;
    nco_exact_to = edge32 + WRITE_LATE + SETTLE_CYCLES;
    nco_exact_writes++;
  endfunction

  // Every frame of the span must match one and the same switching cycle.
  function automatic void check_nco_frame(caramel_model_pkg::model_frame_t expected, logic [263:0] bits, longint start);
    caramel_model_pkg::caramel_model model;
    caramel_model_pkg::model_frame_t other;
    bit any_fits;
    string text;

    nco_exact_frames++;
    if (!frame_equal(expected, bits)) nco_chosen_fits = 0;
    any_fits = nco_chosen_fits;
    text = $sformatf("switch in cycle %0d: %s", nco_chosen_switch, frame_difference(expected, bits));
    for (int copy = 0; copy < nco_copies; copy++) begin
      model = nco_copy[copy];
      while (model.frames.size() > 0 && model.frames[0].tick_cycle < expected.tick_cycle) void'(model.frames.pop_front());
      if (model.frames.size() == 0 || model.frames[0].tick_cycle != expected.tick_cycle) begin
        nco_copy_fits[copy] = 0;
        continue;
      end
      other = model.frames.pop_front();
      if (!frame_equal(other, bits)) begin
        if (nco_copy_fits[copy])
          text = $sformatf("switch in cycle %0d: %s", nco_copy_switch[copy], frame_difference(other, bits));
        nco_copy_fits[copy] = 0;
      end
      any_fits |= nco_copy_fits[copy];
    end
    if (!any_fits) begin
      fail($sformatf("frame from cycle %0d after NCO_MULT %0d to %0d written in cycle %0d matches no slot 0 at which the new value may take effect (%s)",
                     start, nco_old, nco_new, nco_written, text));
      skip_window(nco_exact_from, nco_exact_to);
      nco_copies = 0;
      nco_exact_to = -1;
    end
  endfunction

  function automatic void schedule(longint cycle, event_kind_t kind, int index, int value);
    model_event_t change;
    int place = pending.size();
    change.cycle = cycle;
    change.kind = kind;
    change.index = index;
    change.value = value;
    while (place > 0 && pending[place - 1].cycle > cycle) place--;
    pending.insert(place, change);
  endfunction

  function automatic void skip_window(longint first, longint last);
    skip_from.push_back(first);
    skip_to.push_back(last);
  endfunction

  function automatic longint track_window_cycles();
    return longint'(1) << (4 + (shadow[REG_TRACK] & 7));
  endfunction

  // Lane acquisition after an enable: five tracking windows and 24 cycles.
  function automatic longint reacquire_cycles();
    return 5 * track_window_cycles() + 24;
  endfunction

  function automatic bit skipped(longint tick);
    foreach (skip_from[i])
      if (tick >= skip_from[i] && tick <= skip_to[i]) return 1;
    return 0;
  endfunction

  // One core cycle of every live model, in step with the chip.
  function automatic void core_edge(longint index);
    longint t = index - cycle0_edge;
    bit     pad_edge = 0;
    int     reference;

    while (frame_edge_steps.size() > 0 && frame_edge_steps[0] <= index) begin
      if (frame_edge_steps[0] == index) pad_edge = 1;
      void'(frame_edge_steps.pop_front());
    end
    if (in_chip_reset || t < 0 || candidate_count == 0) return;

    while (pending.size() > 0 && pending[0].cycle <= t) apply_event(pending.pop_front());
    if (pad_edge) history_pad_edges.push_back(t);

    for (int i = 0; i < CANDIDATES; i++) begin
      if (candidate[i] == null || !candidate_alive[i]) continue;
      step_model(candidate[i], candidate_offset[i], candidate_grid[i], t, pad_edge);
    end
    for (int copy = 0; copy < nco_copies; copy++) begin
      nco_copy[copy].set_nco_mult(t >= nco_copy_switch[copy] ? nco_new : nco_old);
      step_model(nco_copy[copy], candidate_offset[chosen], candidate_grid[chosen], t, pad_edge);
    end
    model_cycle = t;

    reference = (chosen >= 0) ? chosen : 0;
    for (int i = 0; i < CANDIDATES && chosen < 0; i++)
      if (candidate_alive[i]) begin
        reference = i;
        break;
      end
    if (candidate[reference] != null) begin
      if (candidate[reference].locked() == lock_model) lock_stable++;
      else lock_stable = 0;
      lock_model = candidate[reference].locked();
    end
  endfunction

  // Pins that have a fixed value in this cycle.
  function automatic void mid_cycle_checks();
    longint t = edge_count - cycle0_edge;

    if (in_chip_reset || t < 0) begin
      if (!released_once) return;
      if (out_data !== '0 || out_strobe !== 1'b0 || out_clk !== 1'b0 || pll_lock !== 1'b0)
        fail($sformatf("outputs not low in chip reset: out_data %h out_strobe %b out_clk %b pll_lock %b",
                       out_data, out_strobe, out_clk, pll_lock));
      if (cs_n && miso !== 1'b0) fail("spi_miso not low in chip reset");
      return;
    end
    if ($isunknown({out_data, out_strobe, out_clk, pll_lock}))
      fail($sformatf("unknown output in cycle %0d: out_data %h out_strobe %b out_clk %b pll_lock %b",
                     t, out_data, out_strobe, out_clk, pll_lock));
    if (candidate_count > 0 && lock_stable >= 3 && t > lock_uncertain_until) begin
      lock_checks++;
      if (pll_lock !== lock_model)
        fail($sformatf("pll_lock is %b in cycle %0d, the model's loop lock is %b", pll_lock, t, lock_model));
    end
    if (t >= soft_quiet_from && t <= soft_quiet_to && pll_lock !== 1'b0)
      fail($sformatf("pll_lock high in cycle %0d while the datapath is in soft reset", t));
  endfunction

  // CORE CLOCK
  initial begin
    take_period();
    adc_lanes_pkg::origin_ns = DCO_START_NS;
    forever begin
      #(edge_time(edge_count + 1) - $realtime);
      dco = !dco_stopped;
      edge_count++;
      core_edge(edge_count);
      #(edge_time(edge_count) + period_ns / 4.0 - $realtime);
      check_bus_changes();
      mid_cycle_checks();
      #(edge_time(edge_count) + period_ns / 2.0 - $realtime);
      dco = 1'b0;
    end
  end

  // FRAME CLOCK
  // Each edge is moved to the middle of its core cycle, so that the cycle that sees it is known.
  initial begin
    real edge_ns;
    longint index;
    forever begin
      wait (frame_running);
      if (next_frame_ns < $realtime) next_frame_ns = $realtime + frame_period_ns;
      index = edge_at(next_frame_ns);
      edge_ns = edge_time(index) + period_ns / 2.0;
      #(edge_ns - $realtime);
      if (!frame_running) continue;
      frame_clk = 1'b1;
      frame_edge_steps.push_back(index + 1);
      #(frame_period_ns / 2.0);
      frame_clk = 1'b0;
      next_frame_ns += frame_period_ns;
    end
  end

  function automatic void start_frame_clock(real period);
    frame_period_ns = period;
    if (!frame_running) next_frame_ns = $realtime + period / 2.0;
    frame_running = 1;
  endfunction

  // Whether a frame-clock edge is due within a span of cycles from now.
  function automatic bit frame_edge_within(longint first, longint last);
    real start_ns = edge_time(cycle0_edge + first);
    real stop_ns = edge_time(cycle0_edge + last);
    if (!frame_running) return 0;
    for (real when = next_frame_ns; when < stop_ns + period_ns; when += frame_period_ns)
      if (when > start_ns - period_ns) return 1;
    return 0;
  endfunction

  // OUTPUT BUS
  real    out_clk_rise_ns = -1.0;

  always @(posedge out_clk) begin
    out_clk_rises++;
    out_clk_rise_ns = $realtime;
  end

  // BUS TIMING AT THE PINS
  // The output constraints judge data and strobe at the core edge that raises
  // out_clk, so they must change at no other time. Only a reset may clear them
  // elsewhere, and it must leave the bus and out_clk low.
  real    bus_change_ns[$];
  int     bus_changes_checked = 0;
  longint bus_clear_from = -1;               // cycles in which a datapath reset may clear the bus
  longint bus_clear_to = -1;
  bit     bus_timing_off = 0;                // test mode, where out_data[3:0] carry the scan outputs

  always @(out_data or out_strobe)
    if (!bus_timing_off) bus_change_ns.push_back($realtime);

  function automatic void check_bus_changes();
    real    edge_ns = edge_time(edge_count);
    longint t = edge_count - cycle0_edge;
    bit     cleared = out_data === '0 && out_strobe === 1'b0 && out_clk === 1'b0;
    bit     resetting = in_chip_reset || (t >= bus_clear_from && t <= bus_clear_to);
    real    when;

    while (bus_change_ns.size() > 0) begin
      when = bus_change_ns.pop_front();
      if (!released_once) continue;
      if (when > edge_ns - 0.001 && when < edge_ns + 0.001 && when > out_clk_rise_ns - 0.001
          && when < out_clk_rise_ns + 0.001 && out_clk === 1'b1)
        bus_changes_checked++;
      else if (!(cleared && resetting))
        fail($sformatf("out_data or out_strobe changed at %0.3f ns, %0.3f ns after core edge %0d, without a rising out_clk",
                       when, when - edge_time(edge_at(when + 0.001)), edge_at(when + 0.001) - cycle0_edge));
    end

    // A datapath reset stops out_clk, and the frame that it cuts is never completed.
    if (!in_chip_reset && collected > 0 && out_clk_rise_ns >= 0.0 && edge_ns - out_clk_rise_ns > 3.0 * period_ns) begin
      if (!frame_cut())
        fail($sformatf("out_clk stopped after %0d words of the frame from cycle %0d", collected, frame_start));
      frames_dropped++;
      collected = 0;
    end
  endfunction

  // A frame that a reset may cut is dropped, and so are the words that complete it.
  function automatic bit frame_cut();
    return frame_start >= drop_from && frame_start <= drop_to;
  endfunction

  // A word loaded after the window is in the new setting.
  function automatic void settle_strobe(longint t);
    if (strobe_window_from < 0 || t <= strobe_window_to) return;
    if (!strobe_switched) begin
      strobe_switch_word = (collected > 0 && !frame_cut()) ? collected : 0;
      strobe_switch_frame = (strobe_switch_word > 0) ? frame_start : t;
      strobe_switches++;
    end
    strobe_setting = strobe_next;
    strobe_window_from = -1;
    strobe_window_to = -1;
    strobe_switched = 0;
  endfunction

  function automatic void open_strobe_window(longint edge32, bit value);
    if (strobe_window_from >= 0) strobe_setting = strobe_next;
    strobe_next = value;
    strobe_window_from = edge32 + 3;
    strobe_window_to = edge32 + 4;
    strobe_switched = 0;
  endfunction

  function automatic void clear_strobe();
    strobe_setting = 0;
    strobe_next = 0;
    strobe_window_from = -1;
    strobe_window_to = -1;
    strobe_switched = 0;
  endfunction

  // Whether out_strobe of word 1 to 10, loaded in cycle t, fits the setting.
  // Once a word of the window shows the new setting, every later word must.
  function automatic bit strobe_fits(longint t, int word, bit seen);
    bit old_strobe = caramel_model_pkg::word_strobe(word, strobe_setting);
    bit new_strobe = caramel_model_pkg::word_strobe(word, strobe_next);
    if (strobe_window_from < 0 || t < strobe_window_from) return seen == old_strobe;
    if (strobe_switched) return seen == new_strobe;
    if (seen == new_strobe) begin
      strobe_switched = 1;
      strobe_switch_word = word;
      strobe_switch_frame = frame_start;
      strobe_switches++;
    end
    return 1;
  endfunction

  always @(negedge out_clk) begin : decoder
    longint t;
    bit     tolerated;
    bit     fits;

    t = cycle_now() - 1;
    tolerated = (t >= drop_from && t <= drop_to);
    settle_strobe(t);

    if ($isunknown({out_data, out_strobe}))
      fail($sformatf("unknown bus word %h strobe %b in cycle %0d", out_data, out_strobe, t));
    else if (in_chip_reset)
      collected = 0;
    else if (collected == 0) begin
      if (out_strobe && out_data[18:16] !== 3'b101 && !tolerated)
        fail($sformatf("out_strobe high between frames in cycle %0d, with %h on the bus", t, out_data));
      else if (out_strobe) begin
        if (t == strobe_closed_at + 2) strobe_joined++;
        frame_bits[263 -: 24] = out_data;
        frame_start = t;
        frame_start_ns = $realtime;
        collected = 1;
      end else if (out_data != '0 && !tolerated)
        fail($sformatf("bus not idle between frames in cycle %0d: %h", t, out_data));
    end else begin
      fits = strobe_fits(t, collected, out_strobe);
      if (out_strobe && !fits && out_data[18:16] === 3'b101) begin
        if (!tolerated && !frame_cut())
          fail($sformatf("frame from cycle %0d cut short after %0d words", frame_start, collected));
        frame_bits[263 -: 24] = out_data;
        frame_start = t;
        frame_start_ns = $realtime;
        collected = 1;
      end else begin
        if (!fits && !tolerated && !frame_cut())
          fail($sformatf("out_strobe %b on word %0d of the frame from cycle %0d, loaded in cycle %0d, against FRAME_STROBE %b",
                         out_strobe, collected, frame_start, t,
                         (strobe_window_from >= 0 && t >= strobe_window_from) ? strobe_next : strobe_setting));
        if (fits && out_strobe) strobe_words_high++;
        if (fits && !out_strobe) strobe_words_low++;
        frame_bits[263 - 24 * collected -: 24] = out_data;
        collected++;
        if (collected == 11) begin
          collected = 0;
          strobe_closed_at = out_strobe ? t : -1;
          take_frame(frame_start, frame_start_ns, frame_bits);
        end
      end
    end
  end

  function automatic string frame_difference(caramel_model_pkg::model_frame_t expected, logic [263:0] seen);
    string text = $sformatf("tick %0d mu %0d", expected.tick_cycle, expected.mu);
    int shown = 0;
    if (expected.frame[259] !== seen[259])
      text = {text, $sformatf(", lock expected %b seen %b", expected.frame[259], seen[259])};
    for (int stream = 0; stream < 16; stream++)
      if (expected.frame[255 - 16 * stream -: 16] !== seen[255 - 16 * stream -: 16] && shown < 4) begin
        text = {text, $sformatf(", stream %0d expected %0d seen %0d", stream,
                                $signed(expected.frame[255 - 16 * stream -: 16]),
                                $signed(seen[255 - 16 * stream -: 16]))};
        shown++;
      end
    return text;
  endfunction

  function automatic bit frame_equal(caramel_model_pkg::model_frame_t expected, logic [263:0] seen);
    return expected.frame[259:0] === seen[259:0];
  endfunction

  // Pop through a handle. A pop_front made through an element of the candidate
  // array, whose size is not a power of two, is lost in Verilator 5.
  function automatic caramel_model_pkg::model_frame_t pop_frame(int i);
    caramel_model_pkg::caramel_model model = candidate[i];
    return model.frames.pop_front();
  endfunction

  // Drop model frames that are too old to belong to a frame starting in cycle start.
  function automatic int trim_old(int i, longint start);
    int dropped = 0;
    while (candidate[i].frames.size() > 0 && candidate[i].frames[0].tick_cycle < start - LATENCY_MAX) begin
      if (i == chosen && !skipped(candidate[i].frames[0].tick_cycle)) dropped++;
      void'(pop_frame(i));
    end
    return dropped;
  endfunction

  function automatic void count_figures(caramel_model_pkg::model_frame_t expected);
    bit saturated = 0;
    for (int stream = 0; stream < 16; stream++) begin
      logic signed [15:0] value = expected.frame[255 - 16 * stream -: 16];
      if (value == 16'sh7FFF || value == -16'sh8000) saturated = 1;
    end
    if (expected.mu >= 26214 && expected.mu <= 39322) begin
      mu_near_half++;
      if (saturated) saturated_near_half++;
    end
  endfunction

  // A channel's delay counts once a matching frame's filter memory holds
  // only samples that came through the full delay line.
  function automatic void count_delays(caramel_model_pkg::model_frame_t expected);
    for (int channel = 0; channel < 8; channel++)
      if (expected.data_since[channel] >= 0 && expected.tick_cycle - expected.data_since[channel] >= SETTLE_CYCLES
          && expected.delay[channel] > delay_checked_max)
        delay_checked_max = expected.delay[channel];
  endfunction

  function automatic void take_frame(longint start, real start_ns, logic [263:0] bits);
    int seq = bits[263:260];
    int hits;
    int dropped;
    longint first_missing = -1;
    caramel_model_pkg::model_frame_t expected;

    frames_seen++;
    if (bits[258:256] !== 3'b101)
      fail($sformatf("frame header %h from cycle %0d lacks the 101 marker", bits[263:256], start));
    if (start >= drop_from && start <= drop_to) begin
      frames_dropped++;
      return;
    end
    if (frames_forbidden)
      fail($sformatf("frame sent in cycle %0d while every channel is off", start));
    if (start >= soft_quiet_from && start <= soft_quiet_to)
      fail($sformatf("frame sent in cycle %0d while the datapath is in soft reset", start));
    for (int channel = 0; channel < 8; channel++)
      if (start - LATENCY_MAX >= zero_from[channel] && start <= zero_to[channel]) begin
        zero_frames++;
        if (bits[255 - 32 * channel -: 32] !== '0)
          fail($sformatf("frame from cycle %0d has I %0d Q %0d on channel %0d, where no lane data can have reached it",
                         start, $signed(bits[255 - 32 * channel -: 16]), $signed(bits[239 - 32 * channel -: 16]), channel));
      end

    // sequence
    if (epoch_frames == 0 && seq != 0)
      fail($sformatf("first frame after reset, cycle %0d, has seq %0d", start, seq));
    if (epoch_frames > 0 && seq != ((last_seq + 1) & 15))
      fail($sformatf("frame in cycle %0d has seq %0d after %0d", start, seq, last_seq));
    last_seq = seq;
    epoch_frames++;
    word0_ns.push_back(start_ns);
    channel0_i.push_back(int'($signed(bits[255:240])));
    channel0_q.push_back(int'($signed(bits[239:224])));

    if (candidate_count == 0) return;

    // too early: consume the oldest tick of each candidate
    if (compare_from < 0 || start - LATENCY_MAX < compare_from) begin
      frames_unchecked++;
      for (int i = 0; i < CANDIDATES; i++)
        if (candidate_alive[i]) begin
          void'(trim_old(i, start));
          if (candidate[i].frames.size() > 0 && candidate[i].frames[0].tick_cycle < start)
            void'(pop_frame(i));
        end
      return;
    end

    // search for the offsets L and K
    if (chosen < 0) begin
      string nearest[CANDIDATES];
      hits = 0;
      for (int i = 0; i < CANDIDATES; i++) begin
        bit found = 0;
        nearest[i] = "no tick in reach";
        if (!candidate_alive[i]) continue;
        void'(trim_old(i, start));
        while (candidate[i].frames.size() > 0 && candidate[i].frames[0].tick_cycle < start && !found) begin
          expected = pop_frame(i);
          found = frame_equal(expected, bits);
          nearest[i] = frame_difference(expected, bits);
        end
        if (found) hits++;
        candidate_alive[i] = found;
      end
      search_frames++;
      frames_checked++;
      epoch_checked++;
      if (hits == 0) begin
        fail($sformatf("frame from cycle %0d (seq %0d) hits no candidate offsets L and K", start, seq));
        for (int i = 0; i < CANDIDATES; i++)
          note($sformatf("  offset L = %0d, K = %0d: %s", candidate_offset[i], candidate_grid[i], nearest[i]));
        stop_models();
        return;
      end
      if (hits == 1) begin
        for (int i = 0; i < CANDIDATES; i++)
          if (candidate_alive[i]) chosen = i;
          else candidate[i] = null;
        note($sformatf("offset L = %0d instants (%0d from the wire timing) with grid offset K = %0d is the one that matches, epoch %0d",
                       candidate_offset[chosen], candidate_offset[chosen] - nominal_offset, candidate_grid[chosen], epoch));
      end else if (search_frames >= 4)
        fail($sformatf("%0d candidate offsets L and K still match after %0d frames", hits, search_frames));
      return;
    end

    // check against the chosen model
    if (candidate[chosen].frames.size() > 0 && candidate[chosen].frames[0].tick_cycle < start - LATENCY_MAX)
      first_missing = candidate[chosen].frames[0].tick_cycle;
    dropped = trim_old(chosen, start);
    if (dropped > 0 && verbose)
      note($sformatf("tick in cycle %0d sent no frame (previous frame tick %0d, next frame from cycle %0d)",
                     first_missing, last_tick, start));
    if (dropped > 0 && first_missing <= drops_allowed_until) ticks_dropped += dropped;
    else if (dropped > 0)
      fail($sformatf("tick in cycle %0d sent no frame (previous frame tick %0d, next frame from cycle %0d)",
                     first_missing, last_tick, start));
    if (candidate[chosen].frames.size() == 0 || candidate[chosen].frames[0].tick_cycle >= start) begin
      fail($sformatf("frame from cycle %0d has no tick within %0d cycles before it", start, LATENCY_MAX));
      return;
    end
    expected = pop_frame(chosen);
    last_tick = expected.tick_cycle;
    if (expected.tick_cycle > nco_exact_to) nco_copies = 0;
    if (expected.tick_cycle >= nco_exact_from && expected.tick_cycle <= nco_exact_to) begin
      check_nco_frame(expected, bits, start);
      frames_checked++;
      epoch_checked++;
      return;
    end
    if (skipped(expected.tick_cycle)) begin
      frames_skipped++;
      return;
    end
    frames_checked++;
    epoch_checked++;
    count_figures(expected);
    if (!frame_equal(expected, bits))
      fail($sformatf("frame from cycle %0d differs: %s", start, frame_difference(expected, bits)));
    else
      count_delays(expected);
  endfunction

  // SPI MASTER
  // The CS_N timing exceptions rest on mode 0, so spi_sclk must be low at every spi_cs_n edge.
  always @(cs_n)
    if (sclk !== 1'b0) fail($sformatf("spi_cs_n went to %b while spi_sclk was %b", cs_n, sclk));

  // Mode 0, MSB first. Edges below 32 cut the frame short, and edges past 32 shift ones.
  task automatic spi_frame(input bit read, input int address, input int data, input int edges,
                           output int read_data, output longint last_edge_cycle);
    logic [31:0] word = {read, 7'(address), 8'h00, 16'(data)};
    read_data = 0;
    last_edge_cycle = 0;
    cs_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
      mosi = (i < 32) ? word[31 - i] : 1'b1;
      #(SCLK_HALF_NS);
      sclk = 1'b1;
      if (read && i >= 16 && i < 32) read_data = (read_data << 1) | int'(miso === 1'b1);
      else if (miso !== 1'b0) fail($sformatf("spi_miso high outside the data phase, edge %0d, address %h", i + 1, address));
      if (read && i >= 16 && $isunknown(miso)) fail("spi_miso unknown in the data phase");
      last_edge_cycle = cycle_now();
      if (i == 31 && !read) written(address, data, last_edge_cycle);
      #(SCLK_HALF_NS);
      sclk = 1'b0;
    end
    #(SCLK_HALF_NS);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(SCLK_HALF_NS);
    if (miso !== 1'b0) fail("spi_miso not low after spi_cs_n rose");
    #(SCLK_HALF_NS);
  endtask

  // One process runs every SPI frame, so that the frame and its bookkeeping exist once.
  typedef struct {
    bit read;
    int address;
    int data;
    int edges;
  } spi_request_t;

  spi_request_t spi_queue[$];
  int           spi_issued = 0;
  int           spi_done = 0;
  int           spi_result = 0;
  longint       spi_result_edge = 0;

  initial begin
    spi_request_t request;
    forever begin
      wait (spi_queue.size() > 0);
      request = spi_queue[0];
      spi_frame(request.read, request.address, request.data, request.edges, spi_result, spi_result_edge);
      if (request.edges >= 32) begin
        if (request.read) spi_reads++;
        else spi_writes++;
        if (request.read && request.address == REG_STATUS && (spi_result & STATUS_OVERRUN)) overrun_reads++;
      end
      void'(spi_queue.pop_front());
      spi_done++;
    end
  end

  task automatic spi_transfer(input bit read, input int address, input int data, input int edges,
                              output int value, output longint last_edge);
    spi_request_t request;
    int ticket = spi_issued;
    request.read = read;
    request.address = address;
    request.data = data;
    request.edges = edges;
    spi_issued++;
    spi_queue.push_back(request);
    // A wait on an expression of the local ticket becomes one more trigger for
    // every call that the simulator inlines, each tested at every event, so
    // the loop waits on spi_done alone.
    while (spi_done <= ticket) @(spi_done);
    value = spi_result;
    last_edge = spi_result_edge;
  endtask

  task automatic spi_read(input int address, output int value);
    longint last_edge;
    spi_transfer(1'b1, address, 0, 32, value, last_edge);
  endtask

  task automatic check_register(input int address, input int expected, input string what);
    int value;
    spi_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // Register the model events of a completed write.
  function automatic void written(int address, int value, longint edge32);
    longint settle = edge32 + 4;
    longint late = edge32 + WRITE_LATE;
    int delay;

    if (verbose) note($sformatf("write %h to register %h, last SCLK edge in cycle %0d", value, address, edge32));

    case (address)
      REG_CTRL: begin
        if (value[0] != shadow[address][0]) begin
          schedule(settle, EV_SOFT, 0, value & 1);
          if (value[0]) begin
            foreach (zero_from[channel]) begin
              zero_from[channel] = late + 3;
              zero_to[channel] = NEVER;
            end
            bus_clear_from = edge32;
            bus_clear_to = late + 3;
            drop_from = edge32 - 2 * 11 - LATENCY_MAX;
            drop_to = late + 2;
            soft_quiet_from = late + 3;
            soft_quiet_to = 64'h7FFF_FFFF_FFFF;
            lock_uncertain_until = late + 3;
          end else begin
            soft_quiet_to = edge32;
            soft_release = edge32;
            lock_uncertain_until = late + 3;
            foreach (zero_to[channel])
              if (shadow[REG_CH_EN][channel]) zero_to[channel] = edge32 + 3 * track_window_cycles();
          end
        end
        if (value[1] != shadow[address][1]) open_strobe_window(edge32, value[1]);
        shadow[address] = value & (CTRL_SOFT_RST | CTRL_FRAME_STROBE);
      end
      REG_CH_EN: begin
        // With every channel off the datapath and framer are held in reset, so
        // a frame on the bus can be cut. The next enable starts them from zero
        // with seq at 0, and frames are compared again from the next lock and
        // alignment, while the models keep their loop and offsets.
        if ((value & 'hFF) == 0 && shadow[address] != 0) begin
          bus_clear_from = edge32;
          bus_clear_to = late + 3;
          drop_from = edge32 - 2 * 11 - LATENCY_MAX;
          drop_to = late + 2;
          skip_window(drop_from - LATENCY_MAX, drop_to);
        end
        if ((value & 'hFF) != 0 && shadow[address] == 0) begin
          epoch_frames = 0;
          if (!enables_exact) compare_from = -1;
        end
        for (int channel = 0; channel < 8; channel++)
          if (value[channel] != shadow[address][channel]) begin
            if (!value[channel]) begin
              zero_from[channel] = late + SETTLE_CYCLES;
              zero_to[channel] = NEVER;
            end else if (zero_to[channel] == NEVER && !shadow[REG_CTRL][0]) begin
              zero_to[channel] = edge32 + 3 * track_window_cycles();
            end
            // A write placed in mid-cycle changes the register three cycles after its last SCLK edge.
            schedule(enables_exact ? edge32 + 3 : settle, EV_CHANNEL, channel, value[channel]);
            if (value[channel] && enables_exact) continue;
            skip_window(edge32 - 2, late + SETTLE_CYCLES);
            // An enabled channel writes zeros while its lane is acquired again, so
            // its output differs from the model until those have left the delay line.
            if (value[channel]) begin
              delay = shadow[REG_DELAY0 + channel];
              skip_window(edge32 - 2, late + reacquire_cycles() + 3 * (delay + 1) + 12 + SETTLE_CYCLES);
            end
          end
        shadow[address] = value & 'hFF;
      end
      REG_NCO_MULT: begin
        if (nco_exact && chosen >= 0) start_nco_copies(edge32, shadow[address], value & 'h3F);
        else skip_window(edge32 - 2, late + SETTLE_CYCLES);
        shadow[address] = value & 'h3F;
        schedule(settle, EV_NCO, 0, value & 'h3F);
      end
      REG_CIC_SHIFT: begin
        shadow[address] = value & 'h1F;
        schedule(settle, EV_SHIFT, 0, value & 'h1F);
        skip_window(edge32 - 2, late + 24 + SETTLE_CYCLES);
      end
      REG_DPLL_GAIN: begin
        shadow[address] = value & 'h1F1F;
        schedule(settle, EV_GAIN, 0, value & 'h1F1F);
        if (frame_edge_within(edge32 - 6, late + 6))
          fail("bench: DPLL_GAIN written near a frame-clock edge, so its edge is ambiguous");
      end
      REG_TRACK: shadow[address] = value & 'h1F;
      REG_RX_CFG_LO: shadow[address] = value & 'hFFFF;
      REG_RX_CFG_HI: shadow[address] = value & 'hF;
      REG_SRAM_ADDR: shadow[address] = value & caramel_model_pkg::sram_addr_mask();
      REG_SRAM_WDATA: shadow[address] = value & 'hFFFF;
      REG_SCRATCH: shadow[address] = value & 'hFFFF;
      default: begin
        if (address >= REG_DELAY0 && address < REG_DELAY0 + 8) begin
          delay = caramel_model_pkg::clamp_delay(value);
          shadow[address] = delay;
          schedule(settle, EV_DELAY, address - REG_DELAY0, delay);
          if (shadow[REG_CH_EN][address - REG_DELAY0]) begin
            skip_window(edge32 - 2, late + SETTLE_CYCLES);
            skip_window(edge32 + 3 * (delay + 1) - 12, late + 3 * (delay + 1) + 12 + SETTLE_CYCLES);
          end
        end
      end
    endcase
  endfunction

  task automatic spi_write(input int address, input int value);
    int unused;
    longint last_edge;
    spi_transfer(1'b0, address, value, 32, unused, last_edge);
  endtask

  // Start a write so that its last edge lands about 30 cycles after a frame-clock edge.
  task automatic spi_write_away_from_frame_edge(input int address, input int value);
    real frame_ns = 31.0 * 2.0 * SCLK_HALF_NS + SCLK_HALF_NS;
    real start_ns;
    if (frame_running) begin
      start_ns = next_frame_ns + 30.0 * period_ns - frame_ns;
      while (start_ns < $realtime) start_ns += frame_period_ns;
      #(start_ns - $realtime);
    end
    spi_write(address, value);
  endtask

  function automatic void reset_shadow();
    foreach (shadow[i]) shadow[i] = 0;
    shadow[REG_ID] = 'hCA12;
    shadow[REG_INFO] = info_value();
    shadow[REG_NCO_MULT] = 4;
    shadow[REG_CIC_SHIFT] = 3 * cic_order - 2;
    shadow[REG_DPLL_GAIN] = 'h0A01;
    shadow[REG_TRACK] = 'h0012;
    model_nco = 4;
    model_shift = 3 * cic_order - 2;
    model_kp = 1;
    model_ki = 10;
    model_soft = 0;
    foreach (model_enable[i]) model_enable[i] = 0;
    foreach (model_delay[i]) model_delay[i] = 0;
    clear_strobe();
  endfunction

  // CHIP RESET
  task automatic assert_chip_reset();
    wait_mid_cycle();
    rst_n = 1'b0;
    in_chip_reset = 1;
    stop_models();
    pending.delete();
    skip_from.delete();
    skip_to.delete();
    drop_from = -1;
    drop_to = -1;
    soft_quiet_from = -1;
    soft_quiet_to = -1;
    collected = 0;
    clear_strobe();
    #1.0;
    if (out_data !== '0 || out_strobe !== 1'b0 || out_clk !== 1'b0 || pll_lock !== 1'b0)
      fail("outputs not low 1 ns after rst_n fell");
  endtask

  // Release so that cycle 0 starts at edge first_edge; models start with it.
  task automatic release_chip_reset(longint first_edge);
    #(edge_time(first_edge - 1) - period_ns / 2.0 - $realtime);
    cycle0_edge = first_edge;
    rst_n = 1'b1;
    reset_shadow();
    nominal_offset = int'(((adc_lanes_pkg::origin_ns - DCO_START_NS) / period_ns - first_edge + 3.0) / 3.0);
    start_models(0);
    new_epoch();
    lock_stable = 0;
    lock_uncertain_until = 4;
    foreach (zero_from[channel]) begin
      zero_from[channel] = 0;
      zero_to[channel] = NEVER;
    end
    in_chip_reset = 0;
    released_once = 1;
  endtask

  // Pick a release edge with no frame-clock edge within 30 cycles of cycle 0.
  function automatic longint quiet_release_edge(longint earliest);
    longint first = earliest;
    real when;
    if (!frame_running) return first;
    for (int tries = 0; tries < 200; tries++, first++) begin
      bit near = 0;
      for (when = next_frame_ns; when < edge_time(first + 40); when += frame_period_ns)
        if (when > edge_time(first - 30) && when < edge_time(first + 30)) near = 1;
      if (!near) return first;
    end
    return first;
  endfunction

  task automatic chip_reset(int low_cycles);
    assert_chip_reset();
    wait_cycles(low_cycles);
    release_chip_reset(quiet_release_edge(edge_count + 3));
  endtask

  // Read INFO once, then start the run from a fresh reset.
  task automatic bring_up();
    int value;
    rst_n = 1'b0;
    in_chip_reset = 1;
    wait_cycles(6);
    // A random power-on state can raise out_clk at time 0, before the reset
    // reaches the divider, so rises are counted from here, in chip reset.
    if (out_clk !== 1'b0) fail("out_clk high in chip reset");
    out_clk_rises = 0;
    release_chip_reset(edge_count + 3);
    stop_models();
    wait_until_cycle(2);
    spi_read(REG_INFO, value);
    if (value == INFO_BASE || value == INFO_DEEP) begin
      cic_order = value[3:0];
      caramel_model_pkg::set_depth_code(value[15:12]);
    end else begin
      fail($sformatf("INFO reads %h, neither %h (512-word skew buffers) nor %h (1024 words)", value, INFO_BASE, INFO_DEEP));
    end
    check_register(REG_ID, 'hCA12, "ID");
    note($sformatf("INFO %h, CIC order %0d", value, cic_order));
    chip_reset(4);
  endtask

  // STATUS POLLING
  task automatic wait_status(input int mask, input int expected, input int timeout_cycles, input string what,
                             output longint seen_cycle);
    int value = 0;
    longint deadline = cycle_now() + timeout_cycles;
    seen_cycle = -1;
    while (cycle_now() < deadline) begin
      spi_read(REG_STATUS, value);
      if ((value & mask) == expected) begin
        seen_cycle = cycle_now();
        return;
      end
    end
    fail($sformatf("%s: STATUS still %h after %0d cycles", what, value, timeout_cycles));
  endtask

  // Lock and word alignment, then compare from when the oldest enabled delay has seen clean data.
  task automatic lock_then_compare(input int oldest_delay, input int timeout_cycles = 6000);
    longint seen;
    wait_status(STATUS_LOCK | STATUS_ALIGNED, STATUS_LOCK | STATUS_ALIGNED, timeout_cycles, "lock and word alignment", seen);
    if (pll_lock !== 1'b1) fail("STATUS.LOCK set but pll_lock low");
    compare_from = seen + 3 * oldest_delay + SETTLE_CYCLES;
    note($sformatf("epoch %0d: locked and aligned by cycle %0d, frames compared from cycle %0d", epoch, seen, compare_from));
  endtask

  task automatic wait_checked(input int count, input int timeout_cycles);
    longint deadline = cycle_now() + timeout_cycles;
    int goal = epoch_checked + count;
    while (epoch_checked < goal && cycle_now() < deadline) wait_cycles(24);
    if (epoch_checked < goal)
      fail($sformatf("only %0d of %0d frames compared within %0d cycles", epoch_checked, goal, timeout_cycles));
  endtask

  // SRAM ACCESS OVER SPI
  task automatic sram_write(input int channel, input int address, input int data);
    spi_write(REG_SRAM_ADDR, (channel << 12) | address);
    spi_write(REG_SRAM_WDATA, data);
    spi_write(REG_SRAM_CMD, 2);
    check_register(REG_SRAM_CMD, 0, $sformatf("SRAM write, channel %0d", channel));
  endtask

  task automatic sram_check(input int channel, input int address, input int data);
    spi_write(REG_SRAM_ADDR, (channel << 12) | address);
    spi_write(REG_SRAM_CMD, 1);
    check_register(REG_SRAM_CMD, 0, $sformatf("SRAM read, channel %0d", channel));
    check_register(REG_SRAM_RDATA, data, $sformatf("SRAM channel %0d address %0d", channel, address));
  endtask

  // COMMON SET-UPS
  real tone_amplitude[8] = '{1500.0, 1200.0, 1800.0, 900.0, 1650.0, 700.0, 1950.0, 1100.0};
  real tone_mhz[8] = '{3.9, 4.3, 4.65, 5.15, 5.4, 5.75, 6.05, 6.6};
  real tone_phase[8] = '{0.0, 40.0, 95.0, 130.0, 200.0, 250.0, 290.0, 335.0};

  task automatic standard_stimulus();
    int skews[9] = '{0, 80, -150, 210, -260, 300, -330, 330, 0};
    foreach (skews[lane]) adc_lanes_pkg::skew_ps[lane] = skews[lane];
    adc_lanes_pkg::jitter_ps = 50;
    fill_tones(tone_amplitude, tone_mhz, tone_phase, 3);
  endtask

  // Lane edges relative to the frame lane, all within the 0.2 bit that alignment allows.
  task automatic place_lanes(input int frame_ps, input int offsets[8]);
    adc_lanes_pkg::skew_ps[8] = frame_ps;
    foreach (offsets[lane]) adc_lanes_pkg::skew_ps[lane] = frame_ps + offsets[lane];
  endtask

  task automatic configure(input int delays[8], input int enables);
    for (int channel = 0; channel < 8; channel++)
      if (delays[channel] != shadow[REG_DELAY0 + channel]) spi_write(REG_DELAY0 + channel, delays[channel]);
    spi_write(REG_CH_EN, enables);
    check_register(REG_CH_EN, enables, "CH_EN");
  endtask

  function automatic int largest(int values[8]);
    int top = 0;
    foreach (values[i]) if (values[i] > top) top = values[i];
    return top;
  endfunction

  // TEST MODE
  task automatic scan_clock_cycle();
    #(SCAN_HALF_NS);
    scan_clk = 1'b1;
    #(SCAN_HALF_NS);
    scan_clk = 1'b0;
  endtask

  // SPI write in test mode, clocked by scan_clk or by spi_sclk alone.
  task automatic test_mode_write(input bit on_scan_clk, input int address, input int data);
    logic [31:0] word = {1'b0, 7'(address), 8'h00, 16'(data)};
    cs_n = 1'b0;
    for (int i = 0; i < 32; i++) begin
      mosi = word[31 - i];
      #(SCAN_HALF_NS);
      if (on_scan_clk) scan_clk = 1'b1;
      else sclk = 1'b1;
      if (miso !== 1'b0) fail($sformatf("spi_miso high in test mode, edge %0d", i + 1));
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
      sclk = 1'b0;
    end
    #(SCAN_HALF_NS);
    cs_n = 1'b1;
    mosi = 1'b0;
  endtask

  // Test mode from chip reset, back to chip reset. The chains are found by
  // shifting, so that the check holds before stitching (no flops) and after.
  task automatic test_mode_checks();
    logic [3:0] sent[CHAIN_MAX + CHAIN_PATTERN];
    logic [3:0] seen[CHAIN_MAX + CHAIN_PATTERN];
    int         length[4];
    int         rises;

    bus_timing_off = 1;
    scan_in = 4'hF;
    wait_cycles(8);
    if (out_data !== '0) fail($sformatf("out_data %h in chip reset with test_mode low and scan_in at F", out_data));

    // core and SPI clocks from scan_clk, resets from the pad
    // In test mode spi_cs_n does not reset the SPI bit counter, so a frame
    // starts at the first scan_clk edge after rst_n rises. The 36 cycles after
    // the write on spi_sclk therefore run a frame of zeros, a write to ID.
    dco_stopped = 1;
    #(2.0 * period_ns);
    test_mode = 1'b1;
    #(SCAN_HALF_NS);
    rst_n = 1'b1;
    rises = out_clk_rises;
    test_mode_write(1'b0, REG_CH_EN, 'h01);
    repeat (36) scan_clock_cycle();
    if (out_clk_rises != rises) fail("out_clk toggled in test mode after a write of CH_EN clocked by spi_sclk");

    rst_n = 1'b0;
    #(SCAN_HALF_NS);
    rst_n = 1'b1;
    test_mode_write(1'b1, REG_CH_EN, 'h01);
    repeat (2) scan_clock_cycle();
    if (out_clk_rises != rises) fail("out_clk toggled in test mode with every channel off");
    repeat (2) scan_clock_cycle();
    rises = out_clk_rises;
    repeat (16) scan_clock_cycle();
    if (out_clk_rises - rises != 8)
      fail($sformatf("out_clk rose %0d times in 16 scan_clk cycles after CH_EN was written over scan_clk, expected 8",
                     out_clk_rises - rises));

    rst_n = 1'b0;
    #(SCAN_HALF_NS);
    if (out_clk !== 1'b0 || out_data[23:4] !== '0 || miso !== 1'b0) fail("outputs not low with rst_n low in test mode");
    rst_n = 1'b1;
    #(SCAN_HALF_NS);

    // FRAME_STROBE set over scan_clk and kept through the shift, as shifted data may leave it
    test_mode_write(1'b1, REG_CTRL, CTRL_FRAME_STROBE);

    // scan shift: find each chain's length
    scan_en = 1'b1;
    foreach (sent[i]) begin
      sent[i] = 4'($urandom);
      scan_in = sent[i];
      #(SCAN_HALF_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_HALF_NS / 2.0);
      seen[i] = out_data[3:0];
      if (miso !== 1'b0) fail($sformatf("spi_miso high in scan shift cycle %0d", i));
      #(SCAN_HALF_NS / 2.0);
      scan_clk = 1'b0;
      #(SCAN_HALF_NS / 2.0);
    end
    for (int chain = 0; chain < 4; chain++) begin
      length[chain] = -1;
      for (int shift = 0; shift <= CHAIN_MAX && length[chain] < 0; shift++) begin
        bit same = 1;
        for (int i = shift; i < CHAIN_MAX + CHAIN_PATTERN && same; i++)
          if (seen[i][chain] !== sent[i - shift][chain]) same = 0;
        if (same) length[chain] = shift;
      end
      if (length[chain] < 0)
        fail($sformatf("out_data[%0d] does not repeat scan_in[%0d] at any delay up to %0d scan_clk cycles",
                       chain, chain, CHAIN_MAX));
    end
    note($sformatf("test mode: scan_in reaches out_data[3:0] after %0d, %0d, %0d and %0d scan_clk cycles",
                   length[0], length[1], length[2], length[3]));

    // back to functional mode in chip reset
    scan_en = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    dco_stopped = 0;
    wait_cycles(8);
    if (out_data !== '0) fail($sformatf("out_data %h in chip reset after test mode, with scan_in at %h", out_data, scan_in));
    scan_in = '0;
    wait_cycles(2);
    bus_timing_off = 0;
    out_clk_rises = 0;
  endtask

  // RUNS
  task automatic run_scan();
    standard_stimulus();
    frames_forbidden = 1;
    test_mode_checks();
    start_frame_clock(frame_nominal_ns);
    bring_up();

    // the chip reset after test mode clears FRAME_STROBE
    check_register(REG_CTRL, 0, "CTRL after test mode and a chip reset");
    check_register(REG_INFO, info_value(), "INFO after test mode and a chip reset");
    frames_forbidden = 0;
    spi_write(REG_CH_EN, 'hFF);
    frames_after_reset("first frames after test mode and a chip reset", 1'b0);
    note("scan: bus free of scan_in in functional mode, core and SPI on scan_clk and spi_miso low in test mode, chains found by shifting");
    note("scan: FRAME_STROBE set in test mode, cleared by the chip reset after it, first frames strobed on word 0 alone");
  endtask

  task automatic run_workload();
    int  delays[8] = '{0, 7, 19, 33, 50, 64, 90, 120};
    real window_ns;
    real window_start;
    real first_word0;
    int  frames_in_window = 0;
    int  periods = 40;
    int  value;
    int  multipliers[3] = '{7, 2, 4};
    longint target;

    standard_stimulus();
    start_frame_clock(frame_nominal_ns);
    bring_up();
    configure(delays, 'hFF);
    lock_then_compare(largest(delays));
    wait_checked(20, 4000);

    // payload rate over whole frame-clock periods
    // The window opens half a tick spacing ahead of a word 0, so no word 0 sits near either end.
    window_start = next_frame_ns;
    window_ns = periods * frame_nominal_ns;
    #(window_start + 100.0 * period_ns - $realtime);
    first_word0 = window_start + 100.0 * period_ns;
    foreach (word0_ns[i])
      if (word0_ns[i] >= window_start && word0_ns[i] < first_word0) first_word0 = word0_ns[i];
    window_start = first_word0 - 12.0 * period_ns;
    #(window_start + window_ns + 200.0 * time_scale - $realtime);
    foreach (word0_ns[i])
      if (word0_ns[i] >= window_start && word0_ns[i] < window_start + window_ns) frames_in_window++;
    if (pll_lock !== 1'b1) fail("lock lost during the rate window");
    $display("FIGURE out_mbps %0.1f", 256.0 * frames_in_window * 1000.0 / window_ns);
    note($sformatf("rate window: %0d frames in %0d frame-clock periods", frames_in_window, periods));
    if (frames_in_window < 4 * periods)
      fail($sformatf("%0d frames in %0d frame-clock periods, fewer than four a period (%0.1f Mb/s)",
                     frames_in_window, periods, 1280.0 / time_scale));

    // carrier changes, each write ending one cycle later in the slot schedule than the one before
    nco_exact = 1;
    target = cycle_now() + 250;
    foreach (multipliers[i]) begin
      spi_write_at(REG_NCO_MULT, multipliers[i], target);
      target += 301;
    end
    wait_checked(12, 2000);
    nco_exact = 0;
    note($sformatf("NCO_MULT written %0d times while running, %0d frames around the writes compared exactly",
                   nco_exact_writes, nco_exact_frames));
    if (nco_exact_writes != $size(multipliers) || nco_exact_frames < 24)
      fail("NCO_MULT writes were not compared exactly");

    spi_read(REG_STATUS, value);
    if (value != (STATUS_LOCK | STATUS_ALIGNED))
      fail($sformatf("STATUS %h after the workload, expected lock and alignment alone", value));
    check_register(REG_LANE_STATUS, 'h1FF, "every lane settled");
    if (epoch_checked < 150) fail($sformatf("workload compared %0d frames, fewer than 150", epoch_checked));
  endtask

  task automatic run_idle();
    int value;
    longint seen;
    int masks[int];
    int patterns[2] = '{'hFFFF, 'h5A5A};

    standard_stimulus();
    frames_forbidden = 1;
    bring_up();

    // register map with the frame clock stopped
    check_register(REG_INFO, info_value(), "INFO");
    check_register(REG_CIC_SHIFT, 3 * cic_order - 2, "CIC_SHIFT reset");
    check_register(REG_NCO_MULT, 4, "NCO_MULT reset");
    check_register(REG_DPLL_GAIN, 'h0A01, "DPLL_GAIN reset");
    check_register(REG_TRACK, 'h0012, "TRACK reset");
    for (int address = REG_CTRL; address <= REG_SCRATCH; address++)
      if (!(address inside {REG_STATUS, REG_NCO_MULT, REG_CIC_SHIFT, REG_DPLL_GAIN, REG_TRACK}))
        check_register(address, 0, "reset value");
    check_register(REG_STATUS, STATUS_MISSING, "STATUS with no frame clock since reset");
    masks[REG_NCO_MULT] = 'h3F;
    masks[REG_CIC_SHIFT] = 'h1F;
    masks[REG_DPLL_GAIN] = 'h1F1F;
    masks[REG_TRACK] = 'h1F;
    masks[REG_RX_CFG_LO] = 'hFFFF;
    masks[REG_RX_CFG_HI] = 'hF;
    masks[REG_SRAM_ADDR] = caramel_model_pkg::sram_addr_mask();
    masks[REG_SRAM_WDATA] = 'hFFFF;
    masks[REG_SCRATCH] = 'hFFFF;
    foreach (patterns[p])
      foreach (masks[address]) begin
        spi_write(address, patterns[p]);
        check_register(address, patterns[p] & masks[address], "write and read back");
      end
    spi_write(REG_RX_CFG_LO, 'hC3A5);
    spi_write(REG_RX_CFG_HI, 'h9);
    wait_cycles(8);
    if (adc_lanes_pkg::cfg !== 20'h9C3A5)
      fail($sformatf("macro CFG pins %h after RX_CFG writes of 9 and C3A5", adc_lanes_pkg::cfg));
    for (int channel = 0; channel < 8; channel++) begin
      spi_write(REG_DELAY0 + channel, delay_max() + 1 + channel * 4);
      check_register(REG_DELAY0 + channel, delay_max(), $sformatf("delay above %0d", delay_max()));
      spi_write(REG_DELAY0 + channel, channel * 60 + 1);
      check_register(REG_DELAY0 + channel, channel * 60 + 1, "delay");
    end
    if (deep_buffers()) begin
      // The field is [9:0], so bit 10 is dropped, bit 9 kept, and 961 to 1023 read 960.
      int values[8] = '{1023, 961, 960, 959, 'h400, 'h7FF, 'h200 + 17, 'hFFFF};
      int readback[8] = '{960, 960, 960, 959, 0, 960, 'h200 + 17, 960};
      foreach (values[channel]) begin
        spi_write(REG_DELAY0 + channel, values[channel]);
        check_register(REG_DELAY0 + channel, readback[channel], $sformatf("delay written as %0d", values[channel]));
      end
    end
    spi_write(REG_CTRL, 'hFFFF);
    check_register(REG_CTRL, CTRL_SOFT_RST | CTRL_FRAME_STROBE, "CTRL");
    spi_write(REG_CTRL, 'hFFFE);
    check_register(REG_CTRL, CTRL_FRAME_STROBE, "CTRL.FRAME_STROBE alone");
    spi_write(REG_CTRL, 'h0001);
    check_register(REG_CTRL, CTRL_SOFT_RST, "CTRL.SOFT_RST alone");
    spi_write(REG_CTRL, 0);
    foreach (patterns[p]) begin
      spi_write(REG_ID, patterns[p]);
      spi_write(REG_INFO, patterns[p]);
      spi_write(REG_SRAM_RDATA, patterns[p]);
      spi_write(REG_LANE_STATUS, patterns[p]);
    end
    for (int address = 'h19; address < 'h80; address += 'h13) begin
      spi_write(address, 'hFFFF);
      check_register(address, 0, "unlisted address");
    end
    check_register(REG_ID, 'hCA12, "ID after writes");
    check_register(REG_INFO, info_value(), "INFO after writes");
    check_register(REG_LANE_STATUS, 0, "LANE_STATUS after writes");
    spi_write(REG_DPLL_GAIN, 'h0A01);
    spi_write(REG_TRACK, 'h0012);

    // SRAM of disabled channels
    sram_write(4, 'h1A5, 'h3C5A);
    sram_write(7, 0, 'hFFFF);
    sram_write(7, 511, 'h8001);
    sram_check(4, 'h1A5, 'h3C5A);
    sram_check(7, 0, 'hFFFF);
    sram_check(7, 511, 'h8001);
    if (deep_buffers()) begin
      // words 512 to 1023 are their own, not copies of 0 to 511
      sram_write(7, 1023, 'h7FFE);
      sram_write(4, 'h3A5, 'hC3A5);
      sram_write(7, 512, 'h0F0F);
      sram_check(7, 1023, 'h7FFE);
      sram_check(7, 511, 'h8001);
      sram_check(4, 'h3A5, 'hC3A5);
      sram_check(4, 'h1A5, 'h3C5A);
      sram_check(7, 512, 'h0F0F);
      sram_check(7, 0, 'hFFFF);
    end
    for (int channel = 0; channel < 8; channel++)
      sram_write(channel, 'h0F0 + channel, 'h1111 * (channel + 1));
    for (int channel = 0; channel < 8; channel++)
      sram_check(channel, 'h0F0 + channel, 'h1111 * (channel + 1));

    // SRAM_RDATA keeps the last read through a write to another channel
    sram_write(2, 'h0F2, 'h0BAD);
    check_register(REG_SRAM_RDATA, 'h8888, "SRAM_RDATA after a write to channel 2");
    sram_check(2, 'h0F2, 'h0BAD);

    // frame clock on, every channel off
    start_frame_clock(frame_nominal_ns);
    wait_status(STATUS_LOCK | STATUS_MISSING, STATUS_LOCK, 4000, "lock with every channel off", seen);
    wait_cycles(20 * 96);
    if (pll_lock !== 1'b1) fail("pll_lock low with the frame clock running");
    spi_read(REG_STATUS, value);
    if ((value & (STATUS_LOCK | STATUS_MISSING | STATUS_OVERRUN)) != STATUS_LOCK)
      fail($sformatf("STATUS %h in idle, expected lock alone", value));
    if (out_clk_rises != 0) fail($sformatf("out_clk rose %0d times with every channel off", out_clk_rises));
    if (frames_seen != 0) fail($sformatf("%0d frames on the bus with every channel off", frames_seen));
    if (lock_checks < 1000) fail($sformatf("pll_lock compared in only %0d cycles", lock_checks));
    note($sformatf("idle: register map, SRAM of disabled channels, lock held for %0d checked cycles, out_clk still",
                   lock_checks));
  endtask

  // DATA-LANE PATTERNS
  logic [11:0] tone_words[adc_lanes_pkg::DATA_LANES][adc_lanes_pkg::WORDS];

  // Bits first to last of every data lane (bit 4i + s in the cycle after core edge i), quiet or toggling at each bit.
  function automatic void set_lane_bits(longint first, longint last, bit toggling);
    longint b = first;
    while (b <= last) begin
      if (b % 12 == 0 && b + 11 <= last) begin
        for (int lane = 0; lane < adc_lanes_pkg::DATA_LANES; lane++)
          adc_lanes_pkg::words[lane][b / 12] = toggling ? 12'hAAA : 12'h000;
        b += 12;
      end else begin
        for (int lane = 0; lane < adc_lanes_pkg::DATA_LANES; lane++)
          adc_lanes_pkg::words[lane][b / 12][11 - b % 12] = toggling && b % 2 == 0;
        b++;
      end
    end
  endfunction

  function automatic void restore_tones(longint first_word);
    for (int lane = 0; lane < adc_lanes_pkg::DATA_LANES; lane++)
      for (longint word = first_word; word < adc_lanes_pkg::WORDS; word++)
        adc_lanes_pkg::words[lane][word] = tone_words[lane][word];
  endfunction

  // FRAME STROBE RUNS
  // Frames right after a reset, each with out_strobe on word 0 alone or on every word.
  task automatic frames_after_reset(input string what, input bit every_word);
    int     seen;
    int     high;
    int     low;
    longint deadline = cycle_now() + 600;

    while (collected != 0 && cycle_now() < deadline) @(negedge out_clk);
    seen = frames_seen;
    high = strobe_words_high;
    low = strobe_words_low;
    while (frames_seen < seen + 4 && cycle_now() < deadline) @(negedge out_clk);
    if (frames_seen < seen + 4)
      fail($sformatf("%s: %0d frames within 600 cycles, expected 4", what, frames_seen - seen));
    else if (every_word ? (strobe_words_high - high < 40 || strobe_words_low != low)
                        : (strobe_words_low - low < 40 || strobe_words_high != high))
      fail($sformatf("%s: %0d words after word 0 strobed and %0d not, expected %s", what,
                     strobe_words_high - high, strobe_words_low - low, every_word ? "all strobed" : "none"));
  endtask

  // Write CTRL so that word `word` of a frame loads `after` cycles after the
  // last SCLK edge, 3 or 4, inside the window where either setting may show.
  // Loads come every second cycle, so both are needed to pin the window's ends.
  // Frames follow the ticks, a quarter frame-clock period apart.
  task automatic write_ctrl_in_frame(input int value, input int word, input int after);
    real    word0 = word0_ns[word0_ns.size() - 1];
    longint target;
    int     switches = strobe_switches;

    while (word0 < $realtime + 300.0 * period_ns) word0 += frame_period_ns / 4.0;
    target = cycle_at(word0) - 1 + 2 * word - after;
    spi_write_at(REG_CTRL, value, target);
    wait_until_cycle(target + 2 * (11 - word) + 30);
    if (strobe_switches != switches + 1)
      fail($sformatf("FRAME_STROBE written to %0d in cycle %0d: %0d strobe switches seen, expected 1",
                     value >> 1, target, strobe_switches - switches));
    else if (strobe_switch_word < 2 || strobe_switch_frame >= target + 3)
      fail($sformatf("bench: FRAME_STROBE written to %0d in cycle %0d switched at word %0d of the frame from cycle %0d, not inside a frame",
                     value >> 1, target, strobe_switch_word, strobe_switch_frame));
    else
      note($sformatf("FRAME_STROBE to %0d, last SCLK edge in cycle %0d: frame from cycle %0d switches at word %0d",
                     value >> 1, target, strobe_switch_frame, strobe_switch_word));
  endtask

  task automatic run_frame_strobe();
    int delays[8] = '{2, 5, 11, 17, 23, 29, 37, 43};
    int words[4] = '{3, 8, 9, 5};
    int after[4] = '{4, 3, 3, 4};
    int value = 0;
    int checked;

    standard_stimulus();
    start_frame_clock(frame_nominal_ns);
    bring_up();
    check_register(REG_CTRL, 0, "CTRL after the chip reset");
    configure(delays, 'hFF);
    lock_then_compare(largest(delays));
    wait_checked(12, 4000);

    // on and off in mid-frame, each switch at another word
    foreach (words[i]) begin
      value ^= CTRL_FRAME_STROBE;
      checked = epoch_checked;
      write_ctrl_in_frame(value, words[i], after[i]);
      check_register(REG_CTRL, value, "CTRL read back after a FRAME_STROBE write");
      wait_checked(8, 2000);
      if (epoch_checked - checked < 12)
        fail($sformatf("only %0d frames compared around the write of FRAME_STROBE %0d", epoch_checked - checked, value >> 1));
    end

    if (strobe_switches != $size(words)) fail($sformatf("%0d strobe switches, expected %0d", strobe_switches, $size(words)));

    // set while every channel is off, so the framer is held in reset
    spi_write(REG_CH_EN, 'h00);
    spi_write(REG_CTRL, CTRL_FRAME_STROBE);
    spi_write(REG_CH_EN, 'hFF);
    frames_after_reset("first frames after FRAME_STROBE was set with every channel off", 1'b1);
    if (strobe_switch_word != 0)
      fail($sformatf("FRAME_STROBE set with every channel off switched at word %0d of a frame", strobe_switch_word));
    note("frame_strobe: every word strobed with FRAME_STROBE set, word 0 alone with it clear, frames compared in both, switched mid-frame in both directions and between frames with the framer in reset");
  endtask

  task automatic run_chip_reset();
    int delays[8] = '{3, 0, 45, 12, 80, 5, 30, 61};
    int value;
    longint first_edge;
    longint first_bit;
    longint enable;
    longint burst;

    standard_stimulus();
    tone_words = adc_lanes_pkg::words;
    start_frame_clock(frame_nominal_ns);
    bring_up();
    configure(delays, 'hFF);
    lock_then_compare(largest(delays));
    wait_checked(20, 4000);
    spi_write(REG_CTRL, CTRL_FRAME_STROBE);
    wait_checked(10, 2000);

    // Every data lane toggles at each bit from here, so that the capture
    // registers hold four transitions when the reset stops their clocks.
    first_bit = 4 * (edge_count + 40);
    set_lane_bits(first_bit, 64'(adc_lanes_pkg::WORDS) * 12 - 1, 1'b1);
    wait_cycles(80);

    // reset in the middle of a frame on the bus
    while (collected < 4) @(negedge out_clk);
    assert_chip_reset();
    wait_cycles(20);
    first_edge = quiet_release_edge(edge_count + 3);
    release_chip_reset(first_edge);

    // SPI frame with spi_cs_n falling in cycle 1
    #(edge_time(cycle0_edge + 1) + period_ns / 2.0 - $realtime);
    spi_write(REG_SCRATCH, 'h00FF);
    check_register(REG_SCRATCH, 'h00FF, "first write after the chip reset");
    spi_write(REG_SCRATCH, 'hA50F);
    check_register(REG_SCRATCH, 'hA50F, "second write after the chip reset");
    check_register(REG_CH_EN, 0, "CH_EN after the chip reset");
    check_register(REG_CTRL, 0, "CTRL after the chip reset");
    check_register(REG_DELAY0 + 2, 0, "DELAY2 after the chip reset");
    check_register(REG_NCO_MULT, 4, "NCO_MULT after the chip reset");
    check_register(REG_CIC_SHIFT, 3 * cic_order - 2, "CIC_SHIFT after the chip reset");

    // FIRST SAMPLES AFTER THE RESET
    // The data lanes go quiet eight cycles before the capture registers' first
    // sample and carry a burst of five alternating bits 16 cycles after it, so
    // the first window counts six transitions, two below the eight that settle
    // a lane. This holds whether the first sample takes the bits of the fourth
    // cycle after the enable or, with the capture registers released a cycle
    // earlier, of the third. A capture register left out of the reset adds the
    // four transitions that it held when the reset stopped its clock, and a
    // lane clock that ran before the enable counts the earlier toggles, so
    // either settles its lane.
    for (int channel = 0; channel < 8; channel++) spi_write(REG_DELAY0 + channel, delays[channel]);
    enable = cycle_now() + 250;
    set_lane_bits(4 * (cycle0_edge + enable - 4), 64'(adc_lanes_pkg::WORDS) * 12 - 1, 1'b0);
    burst = 4 * (cycle0_edge + enable + 20);
    set_lane_bits(burst, burst + 4, 1'b1);
    spi_write_at(REG_CH_EN, 'hFF, enable);
    frames_after_reset("first frames after the chip reset", 1'b0);
    wait_until_cycle(enable + reacquire_cycles());
    check_register(REG_LANE_STATUS, 'h100, "data lanes quiet but for five bits after their first samples since the chip reset");
    spi_write(REG_CH_EN, 'h00);
    restore_tones(edge_count / 3 + 1);

    configure(delays, 'hFF);
    lock_then_compare(largest(delays));
    wait_checked(40, 5000);
    note("chip reset mid-frame: outputs low, first SPI frame accepted, registers reset, lanes unsettled by toggles before their first sample and five bits after it, data matched again");
    note("chip reset: FRAME_STROBE set when the reset came, cleared by it");
  endtask

  task automatic run_soft_reset();
    int delays[8] = '{10, 20, 30, 40, 50, 60, 70, 80};
    int value;

    // Channel 3 is silent, so its lane never sees the eight transitions that settle it.
    standard_stimulus();
    for (int index = 0; index < adc_lanes_pkg::WORDS; index++) adc_lanes_pkg::words[3][index] = '0;
    start_frame_clock(frame_nominal_ns);
    bring_up();
    configure(delays, 'hFF);
    spi_write(REG_NCO_MULT, 5);
    lock_then_compare(largest(delays));
    wait_checked(30, 4000);
    check_register(REG_LANE_STATUS, 'h1F7, "every lane but the silent lane 3 settled");

    spi_write(REG_CTRL, CTRL_FRAME_STROBE);
    wait_checked(10, 2000);

    spi_write_away_from_frame_edge(REG_CTRL, CTRL_SOFT_RST | CTRL_FRAME_STROBE);
    wait_cycles(200);
    if (pll_lock !== 1'b0) fail("pll_lock high in soft reset");
    spi_read(REG_STATUS, value);
    if ((value & (STATUS_LOCK | STATUS_ALIGNED)) != 0)
      fail($sformatf("STATUS %h in soft reset, expected lock and alignment clear", value));
    check_register(REG_CH_EN, 'hFF, "CH_EN kept through soft reset");
    check_register(REG_DELAY0 + 5, 60, "DELAY5 kept through soft reset");
    check_register(REG_NCO_MULT, 5, "NCO_MULT kept through soft reset");
    check_register(REG_CTRL, CTRL_SOFT_RST | CTRL_FRAME_STROBE, "CTRL in soft reset");
    check_register(REG_LANE_STATUS, 0, "LANE_STATUS in soft reset");

    spi_write_away_from_frame_edge(REG_CTRL, CTRL_FRAME_STROBE);
    spi_write(REG_SCRATCH, 'h00FF);
    check_register(REG_SCRATCH, 'h00FF, "first write after the soft reset");
    frames_after_reset("first frames after the soft reset", 1'b1);
    check_register(REG_CTRL, CTRL_FRAME_STROBE, "CTRL after the soft reset");
    lock_then_compare(largest(delays));
    wait_checked(40, 5000);
    check_register(REG_LANE_STATUS, 'h1F7, "lanes settled again after the soft reset");
    note("soft reset: bus quiet and lock low while held, registers kept, SPI at once after, data matched again");
    note("soft reset: FRAME_STROBE kept through it, every word strobed before and after");
  endtask

  task automatic run_spi_abort();
    int delays[8] = '{0, 11, 22, 33, 44, 55, 66, 77};
    int value;
    longint last_edge;

    standard_stimulus();
    start_frame_clock(frame_nominal_ns);
    bring_up();
    configure(delays, 'hFF);
    lock_then_compare(largest(delays));
    wait_checked(20, 4000);

    // cut frames change nothing
    spi_transfer(1'b0, REG_CH_EN, 'h00, 31, value, last_edge);
    spi_write(REG_SCRATCH, 'h00FF);
    check_register(REG_SCRATCH, 'h00FF, "write in the frame after a write cut at 31 edges");
    spi_transfer(1'b0, REG_DELAY0 + 2, 400, 17, value, last_edge);
    check_register(REG_DELAY0 + 2, 22, "DELAY2 after a write cut at 17 edges");
    spi_transfer(1'b1, REG_ID, 0, 24, value, last_edge);
    spi_write(REG_SCRATCH, 'h1234);
    check_register(REG_SCRATCH, 'h1234, "write in the frame after a read cut at 24 edges");
    spi_transfer(1'b0, REG_NCO_MULT, 9, 1, value, last_edge);
    spi_transfer(1'b0, REG_CTRL, CTRL_SOFT_RST | CTRL_FRAME_STROBE, 31, value, last_edge);
    check_register(REG_CH_EN, 'hFF, "CH_EN after the cut frames");
    check_register(REG_CTRL, 0, "CTRL after the cut frames");
    check_register(REG_NCO_MULT, 4, "NCO_MULT after the cut frames");

    // The write is done at the 32nd edge, and spi_miso stays low after it.
    spi_transfer(1'b0, REG_SCRATCH, 'hC3C3, 40, value, last_edge);
    spi_transfer(1'b1, REG_SCRATCH, 0, 40, value, last_edge);
    if (value != 'hC3C3) fail($sformatf("SCRATCH reads %h in a frame of 40 edges after a write of C3C3 in one", value));
    wait_checked(40, 5000);
    if (frames_skipped != 0) fail("frames were skipped in a run with no register change");
    note("spi_abort: frames cut at 1, 17, 24 and 31 edges changed nothing, frames of 40 edges acted at the 32nd");
  endtask

  task automatic run_delays();
    int delays[8] = '{0, 1, 480, 2, 479, 100, 300, 17};
    int offsets[8] = '{-350, -300, -100, 0, 100, 200, 250, -200};
    int field_top;
    longint long_from;

    // Frame-lane edges in gap 2 (phase 0), lanes 0 and 1 in gap 1 (phase 3), so
    // that their words end one bit later than the frame lane's phase suggests.
    standard_stimulus();
    place_lanes(-583, offsets);
    start_frame_clock(frame_nominal_ns);
    bring_up();
    if (deep_buffers()) delays = '{0, 1, 960, 2, 959, 100, 600, 17};
    field_top = caramel_model_pkg::delay_mask();
    configure(delays, 'hFF);
    lock_then_compare(largest(delays));
    wait_checked(30, 6000);

    // changes while running
    spi_write(REG_DELAY0 + 5, 200);
    spi_write(REG_DELAY0 + 1, 0);
    spi_write(REG_DELAY0 + 4, field_top);
    check_register(REG_DELAY0 + 4, delay_max(), $sformatf("DELAY4 written as %0d", field_top));
    if (deep_buffers()) begin
      spi_write(REG_DELAY0 + 6, 961);
      check_register(REG_DELAY0 + 6, delay_max(), "DELAY6 written as 961");
      spi_write(REG_DELAY0 + 7, 900);
    end
    wait_checked(40, 6000);

    // restart channels 0 to 2 so their zero spans begin from the enable
    spi_write(REG_CH_EN, 'hF8);
    spi_write(REG_DELAY0 + 1, 1);
    wait_cycles(300);
    spi_write(REG_CH_EN, 'hFF);
    wait_checked(70, 8000);

    // The long delays written while running and the restarted channel 2 are
    // compared once each line has filled, and channel 6 then goes back to a short delay.
    if (deep_buffers()) begin
      long_from = cycle_now();
      spi_write(REG_DELAY0 + 6, 5);
      wait_until_cycle(long_from + 3 * caramel_model_pkg::written_max() + 2 * SETTLE_CYCLES);
      wait_checked(20, 4000);
    end

    // channel 5 restarts at delay 0, its enable a cycle later each time so that it lands once in each slot
    spi_write(REG_DELAY0 + 5, 0);
    for (int shift = 0; shift < 3; shift++) begin
      spi_write(REG_CH_EN, 'hDF);
      wait_cycles(300 + shift);
      spi_write(REG_CH_EN, 'hFF);
      wait_cycles(300);
    end
    wait_checked(30, 6000);
    if (deep_buffers()) grid_step_reads();
    if (deep_buffers())
      note("delays: 0, 1, 2, 17, 100, 600, 959 and 960 from reset, 100 to 200, 1 to 0, 959 to 960 (1023 written), 600 to 960 (961 written), 17 to 900, 960 to 5, restarts at 0, 1 and 960, three at 0");
    else
      note("delays: 0, 1, 2, 17, 100, 300, 479 and 480 from reset, 100 to 200, 1 to 0, 479 to 480, restarts at 0, 1 and 480, three at 0");
    $display("FIGURE delay_max_samples %0d", delay_checked_max);
    if (delay_checked_max != delay_max())
      fail($sformatf("the longest delay compared with delayed data is %0d, not %0d", delay_checked_max, delay_max()));
  endtask

  // READS AFTER A GRID STEP
  // At the frame lane's first word boundary after a chip reset the slot
  // counter steps onto the lanes' grid, and a slot 1 read that follows such a
  // step takes the read address that the last enabled slot 0 left. While
  // every channel is off at delay 40, an SPI write fills the word 40 below
  // word 0, which runs the channel's clock and which its write pointer reaches
  // only a buffer later. With the lanes quiet, every read up to the step must
  // give zero. Three release edges in a row give each grid offset once.
  task automatic grid_step_reads();
    int     delay = 40;
    int     address = (0 - delay) & (caramel_model_pkg::skew_words - 1);
    longint enable;
    longint quiet_to;
    longint first_edge;

    for (int shift = 0; shift < 3; shift++) begin
      assert_chip_reset();
      wait_cycles(10);
      first_edge = quiet_release_edge(edge_count + 3);
      release_chip_reset(first_edge + (shift - first_edge % 3 + 3) % 3);
      spi_write(REG_SRAM_WDATA, 'h0555);
      for (int channel = 0; channel < 8; channel++) begin
        spi_write(REG_DELAY0 + channel, delay);
        spi_write(REG_SRAM_ADDR, (channel << 12) | address);
        spi_write(REG_SRAM_CMD, 2);
      end
      check_register(REG_SRAM_CMD, 0, "SRAM writes with every channel off");

      enable = cycle_now() + 250;
      quiet_to = enable + reacquire_cycles() + 3 * (delay + 1) + 100;
      set_lane_bits(4 * (cycle0_edge + enable - 60), 12 * ((cycle0_edge + quiet_to) / 3) - 1, 1'b0);
      spi_write_at(REG_CH_EN, 'hFF, enable);
      foreach (zero_to[channel]) zero_to[channel] = quiet_to - 24;
      lock_then_compare(delay);

      // The data lanes settle only once their data are back.
      if (compare_from < quiet_to + 10 * track_window_cycles() + SETTLE_CYCLES)
        compare_from = quiet_to + 10 * track_window_cycles() + SETTLE_CYCLES;
      wait_until_cycle(compare_from);
      wait_checked(10, 4000);
      note($sformatf("grid step: release on an edge %0d past a multiple of 3, grid offset K = %0d, every channel quiet at delay %0d with word %0d written over SPI",
                     shift, chosen >= 0 ? candidate_grid[chosen] : -1, delay, address));
    end
  endtask

  task automatic run_channels();
    int delays[8] = '{4, 8, 16, 24, 32, 40, 48, 56};
    int offsets[8] = '{300, 350, 250, 0, -100, 200, 150, 50};
    int value;
    longint all_off;
    longint lead;

    // Frame-lane edges in gap 1 (phase 3), lanes 0 to 2 in gap 2 (phase 0), so
    // that their words end one bit earlier than the frame lane's phase suggests.
    standard_stimulus();
    tone_words = adc_lanes_pkg::words;
    place_lanes(-883, offsets);
    start_frame_clock(frame_nominal_ns);
    bring_up();
    configure(delays, 'hFF);
    lock_then_compare(largest(delays));
    wait_checked(20, 4000);

    // channel 5 off, its SRAM through SPI
    spi_write(REG_CH_EN, 'hDF);
    sram_write(5, 'h123, 'hBEEF);
    sram_write(5, 511, 'h0001);
    sram_check(5, 'h123, 'hBEEF);
    sram_check(5, 511, 'h0001);
    if (deep_buffers()) begin
      sram_write(5, 1023, 'h0002);
      sram_check(5, 1023, 'h0002);
      sram_check(5, 511, 'h0001);
    end
    wait_checked(15, 4000);

    // back on at delay 300: zeros until 301 new samples, never the old words
    spi_write(REG_DELAY0 + 5, 300);
    spi_write(REG_CH_EN, 'hFF);
    wait_checked(60, 6000);

    // ALL CHANNELS OFF AND ON
    // The word aligner's clock stops with the last enable, and its first edges
    // after the next enable must not deliver a word it held from before. Every
    // channel goes off and on again, both writes taking effect in slot 0, then
    // slot 1, then slot 2. The data lanes are quiet from the disable until the
    // lanes are surely acquired again, so the model's samples equal the zero
    // samples written meanwhile and every frame is compared, whatever the delay.
    spi_write(REG_DELAY0, 0);
    spi_write(REG_DELAY0 + 5, 40);
    if (chosen < 0) fail("bench: no model chosen, so the slot schedule is unknown");
    enables_exact = 1;
    // Frames are counted until the SPI frame of the next disable starts.
    lead = write_lead();
    all_off = cycle_now() + 250;
    for (int target_slot = 0; target_slot < 3; target_slot++) begin
      longint enable;
      longint quiet_to;
      int checked;

      while (chosen >= 0 && (all_off + 3 + candidate_grid[chosen]) % 3 != target_slot) all_off++;
      enable = all_off + 240;
      while (enable - all_off < lead + $ceil(4.0 * SCLK_HALF_NS / period_ns)) enable += 3;
      quiet_to = 12 * ((cycle0_edge + enable + reacquire_cycles() + 30) / 3) - 1;
      set_lane_bits(4 * (cycle0_edge + all_off + 12), quiet_to, 1'b0);
      restore_tones((quiet_to + 1) / 12);
      spi_write_at(REG_CH_EN, 'h00, all_off);
      spi_write_at(REG_CH_EN, 'hFF, enable);
      checked = frames_checked;
      all_off = enable + reacquire_cycles() + lead - 110;
      wait_until_cycle(all_off - lead);
      if (frames_checked - checked < 6)
        fail($sformatf("only %0d frames compared after every channel went off and on in slot %0d",
                       frames_checked - checked, target_slot));
    end
    enables_exact = 0;
    wait_until_cycle(all_off);

    // SRAM of an enabled channel under soft reset
    spi_write_away_from_frame_edge(REG_CTRL, 1);
    sram_write(2, 'h055, 'h1234);
    sram_check(2, 'h055, 'h1234);
    spi_read(REG_STATUS, value);
    if (value & (STATUS_LOCK | STATUS_ALIGNED | STATUS_SRAM_BUSY | STATUS_OVERRUN))
      fail($sformatf("STATUS %h in soft reset after the SRAM access", value));
    spi_write_away_from_frame_edge(REG_CTRL, 0);
    lock_then_compare(300);
    wait_checked(30, 6000);
    if (deep_buffers()) soft_reset_entry(3, 300);
    note("channels: enable and disable, SRAM with the channel off and in soft reset, channel 5 back on at delay 300, every channel off and on in each slot with every frame compared");
  endtask

  // SOFT RESET ENTRY
  // The skew buffer registers its SRAM inputs a cycle ahead, and a soft reset
  // clears those that it finds there, so a slot 0 write that falls in the
  // first cycle of the reset writes a zero to word 0 instead of a sample at
  // the write pointer. The word at the pointer must therefore still be the one
  // written a whole buffer earlier, and the word before it the newest sample.
  // The first cycle of the reset is placed in slot 0, 1 and 2 in turn, each
  // once the channel has written a whole buffer of lane data since the last
  // release.
  task automatic soft_reset_entry(input int channel, input int oldest_delay);
    int     words = caramel_model_pkg::skew_words;
    int     address;
    longint target;

    for (int slot = 0; slot < 3; slot++) begin
      wait_until_cycle(soft_release + 3 * (words + 200));
      if (chosen < 0) begin
        fail($sformatf("bench: no model chosen before the soft reset in slot %0d", slot));
        return;
      end
      target = cycle_now() + write_lead();
      while ((target + 4 + candidate_grid[chosen]) % 3 != slot || frame_edge_within(target - 30, target + 30)) target++;
      spi_write_at(REG_CTRL, CTRL_SOFT_RST, target);
      wait_cycles(10);
      if (soft_entry_model == null) begin
        fail($sformatf("bench: no model kept from the soft reset in slot %0d", slot));
        return;
      end
      address = soft_entry_model.skew_address(channel);
      sram_check(channel, (address - 1) & (words - 1), soft_entry_model.skew_word(channel, address - 1) & 'hFFFF);
      sram_check(channel, address, soft_entry_model.skew_word(channel, address) & 'hFFFF);
      note($sformatf("soft reset from slot %0d: channel %0d words %0d and %0d hold the newest and the oldest sample",
                     slot, channel, (address - 1) & (words - 1), address));
      spi_write_away_from_frame_edge(REG_CTRL, 0);
      lock_then_compare(oldest_delay);
      wait_checked(10, 6000);
    end
  endtask

  task automatic run_drift();
    int delays[8] = '{2, 9, 14, 27, 31, 45, 52, 66};
    int start_skew = 700;
    int end_skew = 1500;
    int steps = 160;
    int return_steps = 40;

    for (int lane = 0; lane < 9; lane++) adc_lanes_pkg::skew_ps[lane] = start_skew;
    adc_lanes_pkg::jitter_ps = 40;
    fill_tones(tone_amplitude, tone_mhz, tone_phase, 3);
    start_frame_clock(frame_nominal_ns);
    bring_up();
    configure(delays, 'hFF);
    lock_then_compare(largest(delays));
    wait_checked(10, 4000);

    // Lanes 0 to 5 move 800 ps later, from phase 2 across the slot boundary to phase 0.
    // Lane 6 moves 1700 ps earlier, from phase 2 back across the boundary to phase 3,
    // and lane 7 moves 1400 ps later, past the point where an untracked lane fails.
    for (int step = 1; step <= steps; step++) begin
      for (int lane = 0; lane < 6; lane++)
        adc_lanes_pkg::skew_ps[lane] = start_skew + (end_skew - start_skew) * step / steps;
      adc_lanes_pkg::skew_ps[6] = start_skew - 1700 * step / steps;
      adc_lanes_pkg::skew_ps[7] = start_skew + 1400 * step / steps;
      wait_cycles(48);
    end
    wait_checked(20, 4000);
    check_register(REG_LANE_STATUS, 'h1FF, "lanes settled after the drift");
    check_register(REG_STATUS, STATUS_LOCK | STATUS_ALIGNED, "alignment kept through the drift");

    // Lane 6 comes back 2500 ps later, across both boundaries, so that it too
    // slips a bit slot later. Windows of 16 cycles and a hysteresis of one let
    // it follow within 320 cycles.
    spi_write(REG_TRACK, 'h08);
    for (int step = 1; step <= return_steps; step++) begin
      adc_lanes_pkg::skew_ps[6] = start_skew - 1700 + 2500 * step / return_steps;
      wait_cycles(8);
    end
    wait_checked(10, 2000);
    check_register(REG_LANE_STATUS, 'h1FF, "lanes settled after lane 6 came back");
    note($sformatf("drift: lanes 0 to 5, 6 and 7 moved %0d, -1700 and 1400 ps against the frame lane over %0d cycles, then lane 6 moved 2500 ps back, with data matching",
                   end_skew - start_skew, steps * 48));
  endtask

  task automatic run_frame_clock();
    int delays[8] = '{0, 5, 10, 15, 20, 25, 30, 35};
    int value;
    longint seen;
    longint last_edge;

    standard_stimulus();
    start_frame_clock(frame_nominal_ns);
    bring_up();
    spi_write(REG_CTRL, CTRL_FRAME_STROBE);
    check_register(REG_CTRL, CTRL_FRAME_STROBE, "CTRL with FRAME_STROBE set before the channels");
    configure(delays, 'hFF);
    lock_then_compare(largest(delays));
    wait_checked(10, 4000);

    // A step of the frame clock may drop ticks while the loop pulls in, each one flagged by OVERRUN.
    frame_period_ns = frame_nominal_ns / 1.08;
    drops_allowed_until = cycle_now() + 12 * 96;
    wait_cycles(30 * 96);

    // Only a whole STATUS read clears OVERRUN: not one cut at 24 edges, and not a read of ID.
    spi_transfer(1'b1, REG_STATUS, 0, 24, value, last_edge);
    check_register(REG_ID, 'hCA12, "ID between STATUS reads");
    spi_read(REG_STATUS, value);
    if (ticks_dropped == 0) fail("no tick dropped after the 8% step, so OVERRUN went unchecked");
    else if (!(value & STATUS_OVERRUN)) fail($sformatf("%0d ticks dropped, and STATUS reads %h without OVERRUN", ticks_dropped, value));
    spi_read(REG_STATUS, value);
    if (value & STATUS_OVERRUN) fail("OVERRUN still set in the STATUS read after the one that returned it");
    note($sformatf("8%% fast step: %0d ticks dropped while pulling in, OVERRUN read %0d times", ticks_dropped, overrun_reads));
    wait_status(STATUS_LOCK, STATUS_LOCK, 4000, "lock at 8% fast", seen);
    wait_cycles(10 * 96);
    spi_read(REG_STATUS, value);
    if (value & STATUS_OVERRUN) fail("frames dropped at 8% fast");
    note($sformatf("8%% fast: locked by cycle %0d, %0d frames compared so far", seen, epoch_checked));

    frame_period_ns = frame_nominal_ns / 0.92;
    wait_cycles(30 * 96);
    spi_read(REG_STATUS, value);
    if (value & STATUS_OVERRUN) fail("frames dropped at 8% slow");
    wait_status(STATUS_LOCK, STATUS_LOCK, 4000, "lock at 8% slow", seen);
    wait_cycles(6 * 96);
    note($sformatf("8%% slow: locked by cycle %0d, %0d frames compared so far", seen, epoch_checked));

    // missing, then back
    frame_period_ns = frame_nominal_ns;
    frame_running = 0;
    wait_cycles(400);
    if (pll_lock !== 1'b0) fail("pll_lock still high 400 cycles into a missing frame clock");
    spi_read(REG_STATUS, value);
    if ((value & (STATUS_LOCK | STATUS_MISSING)) != STATUS_MISSING)
      fail($sformatf("STATUS %h with the frame clock missing, expected FRAME_MISSING without LOCK", value));
    start_frame_clock(frame_nominal_ns);
    wait_status(STATUS_LOCK | STATUS_MISSING, STATUS_LOCK, 4000, "lock after the frame clock came back", seen);
    wait_cycles(4 * 96);
    spi_read(REG_STATUS, value);
    if (value & STATUS_OVERRUN) fail("frames dropped in the frame-clock run");
    if (epoch_checked < 150) fail($sformatf("frame_clock compared %0d frames, fewer than 150", epoch_checked));

    // every word strobed, and frames back to back with the strobe high across them
    if (strobe_joined == 0)
      fail("no frame started right after word 10 of the one before with out_strobe high, so back-to-back frames went unchecked");
    if (strobe_words_low != 0 || strobe_words_high < 10 * frames_seen)
      fail($sformatf("%0d words after word 0 strobed and %0d not, over %0d frames with FRAME_STROBE set",
                     strobe_words_high, strobe_words_low, frames_seen));
    if (frames_checked + frames_unchecked != frames_seen)
      fail($sformatf("%0d frames seen, but %0d compared and %0d before comparison", frames_seen, frames_checked, frames_unchecked));
    note($sformatf("frame_clock: FRAME_STROBE set throughout, %0d of %0d frames back to back with out_strobe high across the boundary",
                   strobe_joined, frames_seen));
    note("frame_clock: 8% fast and slow tracked, lock lost on a missing frame clock and regained");
  endtask

  task automatic run_fullscale();
    int  delays[8] = '{0, 3, 6, 9, 12, 15, 18, 21};
    real amplitude[8];
    real tone[8];
    real phase[8];

    for (int channel = 0; channel < 8; channel++) begin
      amplitude[channel] = 2047.5;
      tone[channel] = (channel < 4) ? 6.25 : 3.75;
      phase[channel] = 22.5 * channel;
    end
    adc_lanes_pkg::jitter_ps = 50;
    fill_tones(amplitude, tone, phase, 0);

    // 1% slow, so that the ticks walk through every mu in 24 frame-clock periods
    start_frame_clock(frame_nominal_ns * 1.01);
    bring_up();
    spi_write(REG_CIC_SHIFT, 3 * cic_order - 4);
    configure(delays, 'hFF);
    lock_then_compare(largest(delays));
    wait_checked(130, 8000);
    note($sformatf("fullscale: %0d frames at mu within 0.1 of 0.5, %0d of them with a saturated output",
                   mu_near_half, saturated_near_half));
    if (mu_near_half < 10) fail("too few frames near mu = 0.5");
    if (saturated_near_half < 4) fail("the full-scale case never saturated the Farrow output near mu = 0.5");
  endtask

  // Mean phase of channel 0 over the next 16 frames.
  task automatic measure_phase(output real degrees, output real size);
    int  first = channel0_i.size();
    real sum_i = 0.0;
    real sum_q = 0.0;
    while (channel0_i.size() < first + 16) wait_cycles(24);
    for (int i = first; i < first + 16; i++) begin
      sum_i += channel0_i[i];
      sum_q += channel0_q[i];
    end
    degrees = $atan2(sum_q, sum_i) * 180.0 / 3.14159265358979;
    size = $sqrt(sum_i * sum_i + sum_q * sum_q) / 16.0;
  endtask

  task automatic run_coherence();
    int  delays[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int  offsets[6] = '{30, 31, 32, 33, 51, 126};
    real amplitude[8];
    real tone[8];
    real phase[8];
    real degrees[6];
    real size[6];
    real frame_ns = 96.0 * period_ns;
    longint edge_reference;

    // a tone on the carrier, with the frame clock exactly 96 cycles
    for (int channel = 0; channel < 8; channel++) begin
      amplitude[channel] = 1500.0;
      tone[channel] = 1000.0 / (24.0 * GRADE_PERIOD_NS);
      phase[channel] = 30.0 + 10.0 * channel;
    end
    adc_lanes_pkg::jitter_ps = 30;
    fill_tones(amplitude, tone, phase, 0);
    start_frame_clock(frame_ns);
    bring_up();

    foreach (offsets[r]) begin
      assert_chip_reset();
      wait_cycles(10);
      edge_reference = edge_at(next_frame_ns) + 1;
      while (edge_reference < edge_count + 10) edge_reference += 96;
      release_chip_reset(edge_reference + offsets[r]);
      configure(delays, 'h01);
      lock_then_compare(0);
      wait_checked(12, 4000);
      measure_phase(degrees[r], size[r]);
      note($sformatf("reset %0d cycles after a frame-clock edge: channel 0 at %0.2f degrees, magnitude %0.0f",
                     offsets[r], degrees[r], size[r]));
    end
    if (size[0] < 1000.0) fail($sformatf("channel 0 magnitude %0.0f after the reset %0d cycles after a frame-clock edge",
                                         size[0], offsets[0]));
    for (int r = 1; r < $size(offsets); r++) begin
      real difference = degrees[r] - degrees[0];
      if (difference > 180.0) difference -= 360.0;
      if (difference < -180.0) difference += 360.0;
      if (difference > 1.0 || difference < -1.0 || size[r] < 1000.0)
        fail($sformatf("output phase moved %0.2f degrees between resets %0d cycles apart (magnitude %0.0f)",
                       difference, offsets[r] - offsets[0], size[r]));
    end
    note("coherence: carrier-frequency tone keeps its phase against the frame clock for resets 1, 2, 3, 21 and 96 cycles after the first");
  endtask

  // DECIMATION PHASE
  // Channel 0 carries a tone one frame-clock frequency above the carrier, and
  // the frame clock is exactly 96 cycles, so the output repeats every four
  // ticks. A restart that moved the decimation periods against the ADC
  // samples would rotate that sequence by other than a whole tick.
  localparam int PHASE_TICKS = 16;
  localparam int PHASE_TOLERANCE = 8;        // LSB of I and Q
  localparam int PHASE_SIZE_MIN = 1000;

  longint first_enable = 0;

  // Cycles from the start of a write's SPI frame to its 32nd SCLK edge, which
  // is 63 half periods of SCLK, and a margin. The frame ends 4 half periods
  // after that edge.
  function automatic longint write_lead();
    return longint'($ceil(63.0 * SCLK_HALF_NS / period_ns)) + 10;
  endfunction

  // Write so that the 32nd SCLK edge falls in the middle of cycle target.
  task automatic spi_write_at(input int address, input int value, input longint target);
    real start_ns = edge_time(cycle0_edge + target) + period_ns / 2.0 - (31.0 * 2.0 + 1.0) * SCLK_HALF_NS;
    int unused;
    longint last_edge;
    if (start_ns < $realtime) begin
      fail($sformatf("bench: write to %h for cycle %0d asked too late", address, target));
      start_ns = $realtime;
    end
    #(start_ns - $realtime);
    spi_transfer(1'b0, address, value, 32, unused, last_edge);
    if (last_edge != target)
      fail($sformatf("bench: write to %h ended in cycle %0d, not %0d", address, last_edge, target));
  endtask

  // First cycle from earliest on that lies offset cycles past a multiple of 24
  // after the first enable, with no frame-clock edge near it.
  function automatic longint cycle_after_enable(longint earliest, int offset);
    longint target = earliest + ((first_enable + offset - earliest) % 24 + 24) % 24;
    while (frame_edge_within(target - 12, target + 12)) target += 24;
    return target;
  endfunction

  task automatic record_channel0(output int values_i[PHASE_TICKS], output int values_q[PHASE_TICKS],
                                 output int size_min);
    int  first;
    real span;
    wait_until_cycle(compare_from);
    first = channel0_i.size();
    while (channel0_i.size() < first + PHASE_TICKS) wait_cycles(24);
    size_min = 1 << 30;
    for (int i = 0; i < PHASE_TICKS; i++) begin
      int size;
      values_i[i] = channel0_i[first + i];
      values_q[i] = channel0_q[first + i];
      size = $rtoi($sqrt(real'(values_i[i]) ** 2 + real'(values_q[i]) ** 2));
      if (size < size_min) size_min = size;
    end
    span = (word0_ns[first + PHASE_TICKS - 1] - word0_ns[first]) / period_ns;
    if (span < 24.0 * (PHASE_TICKS - 1) - 2.0 || span > 24.0 * (PHASE_TICKS - 1) + 2.0)
      fail($sformatf("decimation_phase: %0d frames span %0.1f cycles, not one tick every 24", PHASE_TICKS, span));
  endtask

  // Largest I or Q difference against the reference turned by a whole number of ticks.
  function automatic int rotation_error(int reference_i[PHASE_TICKS], int reference_q[PHASE_TICKS],
                                        int values_i[PHASE_TICKS], int values_q[PHASE_TICKS], int rotation);
    int worst = 0;
    for (int i = 0; i < PHASE_TICKS; i++) begin
      int index = (i + rotation) % PHASE_TICKS;
      int difference_i = values_i[i] - reference_i[index];
      int difference_q = values_q[i] - reference_q[index];
      if (difference_i < 0) difference_i = -difference_i;
      if (difference_q < 0) difference_q = -difference_q;
      if (difference_i > worst) worst = difference_i;
      if (difference_q > worst) worst = difference_q;
    end
    return worst;
  endfunction

  task automatic compare_channel0(input string restart, input int reference_i[PHASE_TICKS],
                                  input int reference_q[PHASE_TICKS]);
    int values_i[PHASE_TICKS];
    int values_q[PHASE_TICKS];
    int size_min;
    int best = 0;
    int error;
    int best_error = 1 << 30;

    record_channel0(values_i, values_q, size_min);
    for (int rotation = 0; rotation < 4; rotation++) begin
      error = rotation_error(reference_i, reference_q, values_i, values_q, rotation);
      if (error < best_error) begin
        best_error = error;
        best = rotation;
      end
    end
    note($sformatf("%s: channel 0 within %0d LSB of the reference turned by %0d ticks, magnitude at least %0d",
                   restart, best_error, best, size_min));
    if (best_error > PHASE_TOLERANCE || size_min < PHASE_SIZE_MIN)
      fail($sformatf("decimation_phase: after %s, channel 0 differs from the reference by %0d LSB at the best rotation (%0d ticks), magnitude at least %0d",
                     restart, best_error, best, size_min));
  endtask

  task automatic run_decimation_phase();
    int  offsets[3] = '{3, 9, 15};
    real amplitude[8];
    real tone[8];
    real phase[8];
    real frame_ns = 96.0 * period_ns;
    int  reference_i[PHASE_TICKS];
    int  reference_q[PHASE_TICKS];
    int  size_min;
    longint target;

    for (int channel = 0; channel < 8; channel++) begin
      amplitude[channel] = 1500.0;
      tone[channel] = 5.0 * 1000.0 / (96.0 * GRADE_PERIOD_NS);
      phase[channel] = 20.0 + 10.0 * channel;
    end
    adc_lanes_pkg::jitter_ps = 30;
    fill_tones(amplitude, tone, phase, 0);
    start_frame_clock(frame_ns);
    bring_up();

    // reference
    first_enable = cycle_now() + 250;
    while (frame_edge_within(first_enable - 12, first_enable + 12)) first_enable++;
    spi_write_at(REG_CH_EN, 'h01, first_enable);
    lock_then_compare(0);
    record_channel0(reference_i, reference_q, size_min);
    if (size_min < PHASE_SIZE_MIN || rotation_error(reference_i, reference_q, reference_i, reference_q, 4) > PHASE_TOLERANCE)
      fail($sformatf("decimation_phase: reference does not repeat every 4 ticks within %0d LSB, magnitude at least %0d",
                     PHASE_TOLERANCE, size_min));

    // every channel off, then channel 0 on again
    foreach (offsets[i]) begin
      spi_write(REG_CH_EN, 'h00);
      wait_cycles(100);
      target = cycle_after_enable(cycle_now() + 250, offsets[i]);
      spi_write_at(REG_CH_EN, 'h01, target);
      lock_then_compare(0);
      compare_channel0($sformatf("channels off, channel 0 enabled %0d cycles (mod 24) after the first enable", offsets[i]),
                       reference_i, reference_q);
    end

    // soft reset, released on the same offsets
    foreach (offsets[i]) begin
      spi_write_away_from_frame_edge(REG_CTRL, 1);
      wait_cycles(100);
      target = cycle_after_enable(cycle_now() + 250, offsets[i]);
      spi_write_at(REG_CTRL, 0, target);
      lock_then_compare(0);
      compare_channel0($sformatf("soft reset released %0d cycles (mod 24) after the first enable", offsets[i]),
                       reference_i, reference_q);
    end
    note("decimation_phase: channel 0 output instants unchanged after channels off and on and after soft resets, 3, 9 and 15 cycles (mod 24) after the first enable");
  endtask

  // LANE TRACKING
  // Lane 1 carries one burst of transitions in every tracking window, whose
  // jitter puts GAP2_EDGES of them in gap 2 and GAP3_EDGES in gap 3. Gap 3
  // must win that near tie.
  localparam int BURST_FROM = 20;            // cycles into a window, clear of its uncertain start
  localparam int BURST_TO = 44;
  localparam int GAP2_EDGES = 8;
  localparam int GAP3_EDGES = 10;

  function automatic real phase_ps();
    return GRADE_PERIOD_NS * 1000.0 / 16.0;
  endfunction

  // Bit 4i + s is sampled in the cycle after core edge i and counted one cycle later.
  function automatic void fill_near_tie(int lane, longint window_first);
    bit     level = 0;
    longint first_bit = 4 * (cycle0_edge + window_first - 2);
    longint window = 4 * track_window_cycles();
    longint last_bit = 64'(adc_lanes_pkg::WORDS) * 12 - 1;
    int     early;
    int     late;
    int     offset;

    for (longint b = 0; b <= last_bit; b++) begin
      longint place = b - first_bit;
      bit     toggle = 0;
      if (place >= 0 && place % window == 0) begin
        early = 0;
        late = 0;
      end
      if (place >= 0 && place % window >= 4 * BURST_FROM && place % window < 4 * BURST_TO) begin
        offset = adc_lanes_pkg::edge_offset_ps(lane, b);
        if (offset <= -10 && early < GAP2_EDGES) begin
          toggle = 1;
          early++;
        end else if (offset >= 10 && late < GAP3_EDGES) begin
          toggle = 1;
          late++;
        end
      end
      level ^= toggle;
      adc_lanes_pkg::words[lane][b / 12][11 - b % 12] = level;
    end
  endfunction

  task automatic run_lane_tracking();
    int     delays[8] = '{3, 6, 9, 12, 15, 18, 21, 24};
    int     offsets[8] = '{40, 0, -30, 20, -40, 0, 30, -20};
    int     frame_ps = 1622;
    int     step_ps = $rtoi(phase_ps() + 0.5);
    int     hysteresis;
    longint enable;
    longint window_first;
    longint first_step;

    // Lane 1's edges sit on the sampling point of phase 3, the rest in gap 2.
    standard_stimulus();
    place_lanes(frame_ps, offsets);
    adc_lanes_pkg::skew_ps[1] = $rtoi(3.5 * phase_ps());
    start_frame_clock(frame_nominal_ns);
    bring_up();
    for (int channel = 0; channel < 8; channel++) spi_write(REG_DELAY0 + channel, delays[channel]);

    // The lanes' windows start with their clocks, four cycles after the enable ends its SPI frame.
    enable = cycle_now() + 250;
    window_first = enable + 4;
    fill_near_tie(1, window_first);
    spi_write_at(REG_CH_EN, 'hFF, enable);
    lock_then_compare(largest(delays));
    wait_checked(10, 4000);

    // Lane 1 moves 1.1 phases later, past the sampling point of phase 0 but short of phase 1.
    adc_lanes_pkg::skew_ps[1] += $rtoi(1.1 * phase_ps());
    wait_checked(16, 2000);

    // Lane 5 moves a phase later early in a window, and again once that window
    // and the next have won but before a third has.
    hysteresis = (shadow[REG_TRACK] >> 3) & 3;
    first_step = window_first + 8;
    while (first_step < cycle_now() + 10) first_step += track_window_cycles();
    for (int direction = 1; direction >= -1; direction -= 2) begin
      wait_until_cycle(first_step - 2);
      adc_lanes_pkg::skew_ps[5] += direction * step_ps;
      wait_until_cycle(first_step - 2 + hysteresis * track_window_cycles() + track_window_cycles() / 2 - 8);
      adc_lanes_pkg::skew_ps[5] += direction * step_ps;
      wait_checked(12, 2000);
      first_step += ((cycle_now() - first_step) / track_window_cycles() + 1) * track_window_cycles();
    end
    check_register(REG_LANE_STATUS, 'h1FF, "lanes settled after the steps");
    check_register(REG_STATUS, STATUS_LOCK | STATUS_ALIGNED, "alignment kept through the steps");
    note("lane_tracking: lane 1 on a near tie of gaps 2 and 3 then 1.1 phases later, lane 5 two phases later and back a phase at a time");
  endtask

  // WATCHDOG
  initial begin
    real limit_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
    finish_run();
  end

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    note($sformatf("run %s: %0d frames seen, %0d compared, %0d skipped near register writes, %0d before comparison, %0d cut by resets",
                   test_name, frames_seen, frames_checked, frames_skipped, frames_unchecked, frames_dropped));
    note($sformatf("run %s: %0d SPI reads, %0d SPI writes, pll_lock compared in %0d cycles, %0d out_clk cycles",
                   test_name, spi_reads, spi_writes, lock_checks, out_clk_rises));
    note($sformatf("run %s: %0d bus changes, each with a rising out_clk; %0d channel streams checked zero before lane data",
                   test_name, bus_changes_checked, zero_frames));
    note($sformatf("run %s: out_strobe high on %0d words after word 0 and low on %0d, %0d FRAME_STROBE switches, %0d frames back to back with out_strobe high",
                   test_name, strobe_words_high, strobe_words_low, strobe_switches, strobe_joined));
    if (frames_seen > 0 && bus_changes_checked == 0)
      fail("frames were sent, but no bus change was timed against out_clk");
    if (errors == 0) $display("BENCH PASS");
    else begin
      // The simulator stops at the first $error, so the verdict goes out ahead of it.
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // MAIN
  initial begin
    take_period();
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    foreach (shadow[i]) shadow[i] = 0;
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "chip_reset": run_chip_reset();
      "soft_reset": run_soft_reset();
      "resets": begin
        run_chip_reset();
        run_soft_reset();
      end
      "frame_strobe": run_frame_strobe();
      "spi_abort": run_spi_abort();
      "delays": run_delays();
      "channels": run_channels();
      "drift": run_drift();
      "frame_clock": run_frame_clock();
      "fullscale": run_fullscale();
      "coherence": begin
        run_coherence();
        run_decimation_phase();
      end
      "lane_tracking": run_lane_tracking();
      "scan": run_scan();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
