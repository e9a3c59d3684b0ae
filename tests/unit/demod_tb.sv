// Unit testbench of the demodulator against a model written from the datapath arithmetic.
module demod_tb;

  localparam int CYCLES    = 100000;
  localparam int MIN_LOADS = 2000;

  // Steady full-scale input after the random part, one segment for each
  // shift and polarity, checked once the slowest CIC has settled.
  localparam int SEGMENT_CYCLES = 24 * 12;
  localparam int SETTLE_CYCLES  = 24 * 7;
  localparam int STEADY_CYCLES  = 64 * SEGMENT_CYCLES;

  // CLOCK AND TIMELINE
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         running = 1'b0;
  int           cycle = 0;
  logic [1:0]   slot = '0;
  logic [4:0]   phase24 = '0;
  logic [31:0]  theta = '0;
  logic [31:0]  frequency = 32'd44739243;
  logic [5:0]   nco_mult = 6'd4;
  logic [4:0]   cic_shift = 5'd10;
  logic [95:0]  samples = '0;
  logic         rst_n_before = 1'b0;
  int           pattern = 0;
  int           reset_left = 0;
  int           resets = 0;
  int           warmup = 0;
  int           segment;

  // SINE REFERENCE
  function automatic int sine(input int p);
    real value;
    value = 8191.0 * $sin(2.0 * 3.14159265358979323846 * (real'(p) + 0.5) / 1024.0);
    if (value >= 0.0) begin
      sine = int'($floor(value + 0.5));
    end else begin
      sine = -int'($floor(-value + 0.5));
    end
  endfunction

  function automatic logic [11:0] pick_sample(input int mode, input int channel, input int instant);
    case (mode)
      0: pick_sample = 12'($urandom);
      1: pick_sample = 12'sd2047;
      2: pick_sample = -12'sd2048;
      3: pick_sample = (instant % 2 == 0) ? 12'sd2047 : -12'sd2048;
      4: pick_sample = (channel % 2 == 0) ? 12'sd2047 : -12'sd2048;
      default: pick_sample = 12'($signed(4'($urandom)));
    endcase
  endfunction

  // STIMULUS
  // Every input is driven on the rising edge, so its value holds for the whole cycle.
  always @(posedge clk) begin
    if (!running) begin
      warmup <= warmup + 1;
      if (warmup == 3) begin
        rst_n   <= 1'b1;
        running <= 1'b1;
      end
    end else begin
      cycle        <= cycle + 1;
      slot         <= 2'((cycle + 1) % 3);
      phase24      <= 5'((cycle + 1) % 24);
      rst_n_before <= rst_n;

      if (cycle + 1 < CYCLES) begin
        // DPLL-like phase with drifting frequency and occasional acquisitions
        theta <= theta + frequency;
        if ($urandom_range(0, 999) == 0) begin
          frequency <= 32'(39146838 + $urandom_range(0, 11184810));
        end
        if ($urandom_range(0, 2999) == 0) begin
          theta <= $urandom;
        end

        if ($urandom_range(0, 499) == 0) begin
          nco_mult <= ($urandom_range(0, 3) == 0) ? 6'd4 : 6'($urandom);
        end

        // Shifts around 3N-2 for the three orders, and the full range
        if ($urandom_range(0, 299) == 0) begin
          case ($urandom_range(0, 6))
            0: cic_shift <= 5'd7;
            1: cic_shift <= 5'd10;
            2: cic_shift <= 5'd13;
            3: cic_shift <= 5'd0;
            4: cic_shift <= 5'd31;
            default: cic_shift <= 5'($urandom);
          endcase
        end
      end else begin
        // NCO phase 0, so that I carries the full-scale sample
        segment = (cycle + 1 - CYCLES) / SEGMENT_CYCLES;
        theta <= '0;
        cic_shift <= 5'(segment / 2);
        pattern <= (segment % 2 == 0) ? 1 : 2;
      end

      // New samples of the instant whose window starts at the next slot 0
      if ((cycle + 1) % 3 == 0) begin
        for (int channel = 0; channel < 8; channel++) begin
          samples[12*channel +: 12] <= pick_sample(pattern, channel, (cycle + 1) / 3);
        end
      end
      if (cycle + 1 < CYCLES && $urandom_range(0, 1499) == 0) begin
        pattern <= $urandom_range(0, 5);
      end

      // Soft resets of random length and alignment, none near the steady part
      if (reset_left > 0) begin
        reset_left <= reset_left - 1;
        if (reset_left == 1) begin
          rst_n <= 1'b1;
        end
      end else if (cycle > 1000 && cycle + 1000 < CYCLES && $urandom_range(0, 7999) == 0) begin
        rst_n      <= 1'b0;
        reset_left <= $urandom_range(1, 40);
        resets     <= resets + 1;
      end
    end
  end

  // DEVICES AND MODELS
  int errors [3];
  int loads [3];
  int nonzero [3];
  int saturated [3];
  logic [31:0] shifts_seen [3];
  int steady_checked [3][32][2];
  int steady_errors [3];
  int rail_high [3][32][2];               // outputs at +32767 per shift and input polarity
  int rail_low [3][32][2];                // outputs at -32768
  bit steady_exceeds [3][32][2];          // the I streams saturate by the formula

  for (genvar index = 0; index < 3; index++) begin : g_order
    localparam int ORDER = 3 + index;
    localparam int WIDTH = 14 + 3*ORDER;
    localparam longint MASK = (64'sd1 <<< WIDTH) - 1;

    logic [255:0] dec_data;
    logic         dec_load;

    demod #(
      .ORDER (ORDER)
    ) u_dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .slot      (slot),
      .phase24   (phase24),
      .theta     (theta),
      .nco_mult  (nco_mult),
      .cic_shift (cic_shift),
      .samples   (samples),
      .dec_data  (dec_data),
      .dec_load  (dec_load)
    );

    longint       integrator [16][ORDER+1];
    longint       comb_delay [16][ORDER];
    int           cosine_term;
    int           minus_sine_term;
    logic         terms_valid;
    logic [255:0] expected;
    logic         expected_valid;
    int           expected_due;

    function automatic longint to_signed(input longint value);
      if (value[WIDTH-1]) begin
        to_signed = value - (64'sd1 <<< WIDTH);
      end else begin
        to_signed = value;
      end
    endfunction

    // Settled output of a stream with every input sample x: the DC gain is 8**N.
    function automatic longint steady_output(input longint x, input bit quadrature, input int shift);
      longint mixed_value;
      longint w;
      longint bias;
      longint scaled;

      if (quadrature) begin
        mixed_value = (x * longint'(-sine(0)) + 1024) >>> 11;
      end else begin
        mixed_value = (x * longint'(sine(256)) + 1024) >>> 11;
      end
      w = to_signed((mixed_value <<< (3 * ORDER)) & MASK);
      bias = (shift == 0) ? 0 : (64'sd1 <<< (shift - 1));
      scaled = (w + bias) >>> shift;
      steady_output = scaled;
    endfunction

    initial begin
      for (int shift = 0; shift < 32; shift++) begin
        steady_exceeds[index][shift][0] = steady_output(2047, 1'b0, shift) > 32767;
        steady_exceeds[index][shift][1] = steady_output(-2048, 1'b0, shift) < -32768;
      end
    end

    task automatic clear_model();
      for (int stream = 0; stream < 16; stream++) begin
        for (int level = 0; level <= ORDER; level++) begin
          integrator[stream][level] = 0;
        end
        for (int level = 0; level < ORDER; level++) begin
          comb_delay[stream][level] = 0;
        end
      end
      terms_valid    = 1'b0;
      expected_valid = 1'b0;
    endtask

    // Integrate instant n at cycle 3n+3 and decimate after instant 8k+7.
    task automatic take_instant(input int instant);
      longint mixed_value;
      longint x;
      longint value;
      longint previous;
      longint scaled;
      longint bias;
      for (int stream = 0; stream < 16; stream++) begin
        x = longint'($signed(samples[12*(stream/2) +: 12]));
        if (!terms_valid) begin
          mixed_value = 0;
        end else if (stream % 2 == 0) begin
          mixed_value = (x * cosine_term + 1024) >>> 11;
        end else begin
          mixed_value = (x * minus_sine_term + 1024) >>> 11;
        end
        integrator[stream][0] = mixed_value & MASK;
        for (int level = 1; level <= ORDER; level++) begin
          integrator[stream][level] = (integrator[stream][level] + integrator[stream][level-1]) & MASK;
        end
      end
      if (instant % 8 == 7) begin
        for (int stream = 0; stream < 16; stream++) begin
          value = integrator[stream][ORDER];
          for (int level = 0; level < ORDER; level++) begin
            previous = comb_delay[stream][level];
            comb_delay[stream][level] = value;
            value = (value - previous) & MASK;
          end
          shifts_seen[index][cic_shift] = 1'b1;
          bias = (cic_shift == 0) ? 0 : (64'sd1 <<< (cic_shift - 1));
          scaled = (to_signed(value) + bias) >>> cic_shift;
          if (scaled > 32767) begin
            scaled = 32767;
          end else if (scaled < -32768) begin
            scaled = -32768;
          end
          expected[16*stream +: 16] = 16'(scaled);
        end
        expected_valid = 1'b1;
        expected_due   = cycle + 23;
      end
    endtask

    always @(posedge clk) begin
      if (running) begin
        if (!rst_n) begin
          clear_model();
        end else if (cycle % 3 == 0) begin
          if (cycle >= 3) begin
            take_instant(cycle / 3 - 1);
          end
          begin
            int p;
            p = int'((64'(nco_mult) * 64'(theta)) % 64'h1_0000_0000) >> 22;
            cosine_term     = sine((p + 256) % 1024);
            minus_sine_term = -sine(p);
            terms_valid     = 1'b1;
          end
        end

        // Check the load timing and, at each load, every stream
        if (dec_load !== (rst_n && rst_n_before && cycle % 24 == 23)) begin
          errors[index]++;
          if (errors[index] <= 10) begin
            $display("N=%0d cycle %0d: dec_load %b", ORDER, cycle, dec_load);
          end
        end
        if (dec_load === 1'b1) begin
          loads[index]++;
          for (int stream = 0; stream < 16; stream++) begin
            logic [15:0] want;
            want = (expected_valid && expected_due == cycle) ? expected[16*stream +: 16] : 16'd0;
            if (dec_data[16*stream +: 16] !== want) begin
              errors[index]++;
              if (errors[index] <= 10) begin
                $display("N=%0d cycle %0d stream %0d: got %0d, expected %0d", ORDER, cycle, stream,
                         $signed(dec_data[16*stream +: 16]), $signed(want));
              end
            end
            if (want != 16'd0) begin
              nonzero[index]++;
            end
            if (want == 16'h7fff || want == 16'h8000) begin
              saturated[index]++;
            end
          end
        end

        // Settled outputs of the steady part against the closed form
        if (dec_load === 1'b1 && cycle >= CYCLES && (cycle - CYCLES) % SEGMENT_CYCLES >= SETTLE_CYCLES) begin
          int steady_segment;
          int shift;
          int polarity;
          steady_segment = (cycle - CYCLES) / SEGMENT_CYCLES;
          shift = steady_segment / 2;
          polarity = steady_segment % 2;
          for (int stream = 0; stream < 16; stream++) begin
            longint scaled;
            logic [15:0] want;
            scaled = steady_output((polarity == 0) ? 2047 : -2048, stream % 2 == 1, shift);
            if (scaled > 32767) begin
              want = 16'h7fff;
            end else if (scaled < -32768) begin
              want = 16'h8000;
            end else begin
              want = 16'(scaled);
            end
            steady_checked[index][shift][polarity]++;
            if (dec_data[16*stream +: 16] === 16'h7fff) rail_high[index][shift][polarity]++;
            if (dec_data[16*stream +: 16] === 16'h8000) rail_low[index][shift][polarity]++;
            if (dec_data[16*stream +: 16] !== want) begin
              steady_errors[index]++;
              if (steady_errors[index] <= 10) begin
                $display("N=%0d shift %0d, %s input, stream %0d: got %0d, expected %0d", ORDER, shift,
                         (polarity == 0) ? "positive" : "negative", stream, $signed(dec_data[16*stream +: 16]),
                         $signed(want));
              end
            end
          end
        end
      end
    end
  end

  // VERDICT
  function automatic string column(input int high, input int low);
    column = $sformatf("%0d/%0d", high, low);
    while (column.len() < 10) column = {" ", column};
  endfunction

  function automatic int last_saturating(input int index);
    last_saturating = -1;
    for (int shift = 0; shift < 32; shift++) begin
      if (steady_exceeds[index][shift][0] && steady_exceeds[index][shift][1]) last_saturating = shift;
    end
  endfunction

  initial begin
    int failed;
    for (int index = 0; index < 3; index++) begin
      errors[index]      = 0;
      loads[index]       = 0;
      nonzero[index]     = 0;
      saturated[index]   = 0;
      shifts_seen[index] = '0;
    end
    wait (cycle == CYCLES + STEADY_CYCLES);
    failed = 0;
    $display("%0d cycles, %0d soft resets", cycle, resets);
    if (resets == 0) begin
      failed = 1;
    end
    for (int index = 0; index < 3; index++) begin
      $display("N=%0d: %0d loads, %0d nonzero and %0d saturated words, %0d shifts, %0d errors", index + 3,
               loads[index], nonzero[index], saturated[index], $countones(shifts_seen[index]), errors[index]);
      if (errors[index] != 0 || loads[index] < MIN_LOADS || nonzero[index] < 16*MIN_LOADS/2 ||
          saturated[index] == 0 || !shifts_seen[index][0] || !shifts_seen[index][31]) begin
        failed = 1;
      end
    end

    // STEADY FULL-SCALE TABLE
    // Each entry counts outputs at +32767 / -32768 for positive and for negative input.
    $display("shift   N=3 +in   N=3 -in   N=4 +in   N=4 -in   N=5 +in   N=5 -in");
    for (int shift = 0; shift < 32; shift++) begin
      string line;
      line = $sformatf("%5d", shift);
      for (int index = 0; index < 3; index++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          line = {line, column(rail_high[index][shift][polarity], rail_low[index][shift][polarity])};
        end
      end
      $display("%s", line);

      for (int index = 0; index < 3; index++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (steady_checked[index][shift][polarity] < 64) begin
            $display("N=%0d shift %0d: only %0d settled outputs", index + 3, shift, steady_checked[index][shift][polarity]);
            failed = 1;
          end
        end
        if (steady_exceeds[index][shift][0] && rail_high[index][shift][0] == 0) begin
          $display("N=%0d shift %0d: positive input never reached +32767", index + 3, shift);
          failed = 1;
        end
        if (steady_exceeds[index][shift][1] && rail_low[index][shift][1] == 0) begin
          $display("N=%0d shift %0d: negative input never reached -32768", index + 3, shift);
          failed = 1;
        end
      end
    end
    for (int index = 0; index < 3; index++) begin
      $display("N=%0d: steady input saturates I at shifts 0 to %0d, %0d errors", index + 3,
               last_saturating(index), steady_errors[index]);
      if (steady_errors[index] != 0 || last_saturating(index) < 0) begin
        failed = 1;
      end
    end

    if (failed != 0) begin
      $fatal(1, "FAIL demod_tb");
    end
    $display("PASS demod_tb");
    $finish;
  end

endmodule
