package adc_lanes_pkg;

  localparam int DATA_LANES = 8;
  localparam int LANES = 9;                       // lane 8 is the frame lane
  localparam int WORDS = 65536;

  // STIMULUS
  // Skew and jitter are given in picoseconds at a data clock of 8.33 ns and
  // stretch with the period, so that every speed grade sees the same eye.
  real         period_ns = 8.33;                  // data clock, four bits a cycle
  real         origin_ns = 0.0;                   // start of bit 11 of word 0
  real         time_scale = 1.0;                  // period_ns / 8.33
  int          skew_ps[LANES] = '{default: 0};    // positive is later
  int          jitter_ps = 0;                     // largest edge offset either way
  logic [11:0] words[DATA_LANES][WORDS];

  // SEEN AT THE MACRO PINS
  logic [19:0] cfg = '0;
  longint      clock_edges = 0;

  function automatic logic [11:0] word_of(int lane, longint index);
    if (index < 0 || index >= WORDS) return '0;
    return words[lane][index];
  endfunction

  // Offset of the edge that starts bit b on a lane, in picoseconds.
  function automatic int edge_offset_ps(int lane, longint bit_index);
    longint unsigned h;
    if (jitter_ps <= 0) return 0;
    h = longint'(bit_index) * 64'h9E37_79B9_7F4A_7C15 + longint'(lane + 1) * 64'hC2B2_AE3D_27D4_EB4F;
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    h = h ^ (h >> 32);
    return int'(h % longint'(2 * jitter_ps + 1)) - jitter_ps;
  endfunction

  function automatic real bit_start_ns(int lane, longint bit_index);
    return origin_ns + skew_ps[lane] * time_scale / 1000.0 + bit_index * (period_ns / 4.0)
           + edge_offset_ps(lane, bit_index) * time_scale / 1000.0;
  endfunction

  // Bit index on the grid without jitter.
  function automatic longint grid_bit(int lane, real at_ns);
    return longint'($floor((at_ns - origin_ns - skew_ps[lane] * time_scale / 1000.0) / (period_ns / 4.0)));
  endfunction

  function automatic bit bit_level(int lane, longint bit_index);
    longint word_index = (bit_index >= 0) ? bit_index / 12 : -((11 - bit_index) / 12);
    int position = int'(bit_index - 12 * word_index);
    if (lane == DATA_LANES) return position < 6;
    return word_of(lane, word_index)[11 - position];
  endfunction

  // Lane L, slot s, phase p at (4s + p + 0.5) / 16 of the cycle that starts at start_ns.
  // Each lane walks its bits through the cycle and works out each edge once,
  // because the jitter hash of every sample took most of a run's time. The
  // walk needs the edges in order, so the jitter must stay under half a bit.
  function automatic logic [143:0] capture(real start_ns, real cycle_ns);
    logic [143:0] data;
    longint       bit_index;
    real          next_start_ns;
    real          at_ns;
    bit           value;

    for (int lane = 0; lane < LANES; lane++) begin
      bit_index = grid_bit(lane, start_ns) - 1;
      value = bit_level(lane, bit_index);
      next_start_ns = bit_start_ns(lane, bit_index + 1);
      for (int sample = 0; sample < 16; sample++) begin
        at_ns = start_ns + (sample + 0.5) * cycle_ns / 16.0;
        while (at_ns >= next_start_ns) begin
          bit_index++;
          value = bit_level(lane, bit_index);
          next_start_ns = bit_start_ns(lane, bit_index + 1);
        end
        data[16 * lane + sample] = value;
      end
    end
    return data;
  endfunction

endpackage
