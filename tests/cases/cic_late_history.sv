// CIC decimator with every history row loaded one step late, a bad case for the CIC unit testbench.
module cic #(
  parameter int ORDER = caramel_pkg::CIC_ORDER
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [4:0]        phase24,
  input  logic [4:0]        cic_shift,
  input  logic [5:0][13:0]  mixed,
  output logic [255:0]      dec_data,
  output logic              dec_load
);

  localparam int WIDTH   = 14 + 3*ORDER;
  localparam int PATHS   = 6;
  localparam int STREAMS = 16;
  localparam int DEPTH   = ORDER - 1;
  localparam int STEPS   = STREAMS + 2;

  // Path p (lane p/2, I or Q) takes comb positions POSITION[p] onwards, one
  // for each channel of its lane. Path 0 feeds the comb directly.
  localparam int POSITION [PATHS] = '{0, 3, 6, 9, 12, 14};

  function automatic int position_path(input int position);
    position_path = 0;
    for (int path = 1; path < PATHS; path++) begin
      if (POSITION[path] <= position) begin
        position_path = path;
      end
    end
  endfunction

  // Place of stream j (channel j/2) in the comb sequence.
  function automatic int stream_slot(input int stream);
    int channel;
    channel = stream / 2;
    stream_slot = POSITION[2*(channel % 3) + stream % 2] + channel / 3;
  endfunction

  function automatic int binomial(input int n, input int k);
    binomial = 1;
    for (int i = 0; i < k; i++) begin
      binomial = binomial * (n - i) / (i + 1);
    end
  endfunction

  // CONTROL
  // Each flag is decoded one cycle ahead and is high in the cycle named.
  logic               clear;      // phase24 = N+3..N+5, ahead of a period's first instant
  logic               dump;       // phase24 = N+1..N+3, last instant of a period
  logic [STEPS-1:0]   step;       // step k: phase24 = N+k
  logic               lead;       // phase24 = N-1, the step before step 0
  logic               early;      // phase24 = N-1..N+14, history rows read a step ahead
  logic [4:0]         shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear    <= 1'b0;
      dump     <= 1'b0;
      step     <= '0;
      lead     <= 1'b0;
      early    <= 1'b0;
      dec_load <= 1'b0;
    end else begin
      clear    <= (phase24 >= 5'(ORDER + 2)) && (phase24 <= 5'(ORDER + 4));
      dump     <= (phase24 >= 5'(ORDER)) && (phase24 <= 5'(ORDER + 2));
      for (int k = 0; k < STEPS; k++) begin
        step[k] <= (phase24 == 5'(ORDER + k - 1));
      end
      lead     <= (phase24 == 5'(ORDER - 2));
      early    <= (phase24 >= 5'(ORDER - 2)) && (phase24 <= 5'(ORDER + STREAMS - 3));
      dec_load <= (phase24 == 5'd22);
    end
  end

  // The shift of z[k] is the value in cycle 24(k+1).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (phase24 == 5'd0) begin
      shift <= cic_shift;
    end
  end

  // STEP CLOCKS
  // Comb position k-1 enters in step k, which loads its history row, its
  // queue entry and the output word of position k-2.
  logic [STEPS-1:1] step_clk;

  for (genvar k = 1; k < STEPS; k++) begin : g_step_gate
    clk_gate u_gate (
      .clk     (clk),
      .en      (step[k]),
      .test_en (scan_en),
      .gclk    (step_clk[k])
    );
  end

  // INTEGRATORS
  // The three channels of a path take turns, one a cycle. Each keeps its
  // state in its own place, which loads only in its turn, and level j adds
  // the value that level j-1 loaded in the cycle before. The last level
  // restarts from zero with every period, so at the period's end it holds
  // the first comb output.
  logic [2:0] turn;
  logic [2:0] keep;               // turn, with the last level's state in use
  logic [2:0] turn_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 3'b001;
      keep <= 3'b001;
    end else begin
      turn <= {turn[1:0], turn[2]};
      keep <= {turn[1:0], turn[2]} & {3{~clear}};
    end
  end

  for (genvar place = 0; place < 3; place++) begin : g_turn_gate
    clk_gate u_gate (
      .clk     (clk),
      .en      (turn[place]),
      .test_en (scan_en),
      .gclk    (turn_clk[place])
    );
  end

  logic [WIDTH-1:0] integrator [3][PATHS][ORDER];
  logic [WIDTH-1:0] own [PATHS][ORDER];         // state of the channel in turn
  logic [WIDTH-1:0] latest [PATHS][ORDER];      // loaded in the cycle before
  logic [WIDTH-1:0] integrator_next [PATHS][ORDER];
  logic [WIDTH-1:0] path_sum [PATHS];

  // The clear of the last level rides on its select, off the adder's path.
  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      for (int level = 0; level < ORDER; level++) begin
        own[path][level]    = '0;
        latest[path][level] = '0;
        for (int place = 0; place < 3; place++) begin
          if (level == ORDER - 1) begin
            own[path][level] = own[path][level] | ({WIDTH{keep[place]}} & integrator[place][path][level]);
          end else begin
            own[path][level] = own[path][level] | ({WIDTH{turn[place]}} & integrator[place][path][level]);
          end
          latest[path][level] = latest[path][level] | ({WIDTH{turn[(place + 1) % 3]}} & integrator[place][path][level]);
        end
      end
    end
  end

  for (genvar path = 0; path < PATHS; path++) begin : g_path
    assign path_sum[path] = own[path][ORDER-1] + latest[path][ORDER-2];

    assign integrator_next[path][0] = own[path][0] + {{(WIDTH-14){mixed[path][13]}}, mixed[path]};
    for (genvar level = 1; level < ORDER - 1; level++) begin : g_level
      assign integrator_next[path][level] = own[path][level] + latest[path][level-1];
    end
    assign integrator_next[path][ORDER-1] = path_sum[path];
  end

  for (genvar place = 0; place < 3; place++) begin : g_place
    always_ff @(posedge turn_clk[place] or negedge rst_n) begin
      if (!rst_n) begin
        for (int path = 0; path < PATHS; path++) begin
          for (int level = 0; level < ORDER; level++) begin
            integrator[place][path][level] <= '0;
          end
        end
      end else begin
        for (int path = 0; path < PATHS; path++) begin
          for (int level = 0; level < ORDER; level++) begin
            integrator[place][path][level] <= integrator_next[path][level];
          end
        end
      end
    end
  end

  // QUEUE
  // Every first comb output but path 0's waits in the entry of its comb
  // position. A path loads its entries in the steps of its dump.
  logic [WIDTH-1:0] queue [STREAMS];
  logic [WIDTH-1:0] queue_head;

  for (genvar position = POSITION[1]; position < STREAMS; position++) begin : g_queue
    localparam int WRITER = position_path(position);
    localparam int LOAD   = position - POSITION[WRITER] + 1;

    always_ff @(posedge step_clk[LOAD] or negedge rst_n) begin
      if (!rst_n) begin
        queue[position] <= '0;
      end else begin
        queue[position] <= path_sum[WRITER];
      end
    end
  end

  always_comb begin
    queue_head = '0;
    for (int position = POSITION[1]; position < STREAMS; position++) begin
      queue_head = queue_head | ({WIDTH{step[position + 1]}} & queue[position]);
    end
  end

  // COMBS
  // The N-1 combs after the first reduce to w[k] = C1[k] - S, where S is a
  // binomial sum over the C1 values of the stream's last N-1 periods. Each
  // comb position keeps these in its own history row, which loads in the
  // step after the position's comb and holds for the rest of the period.
  // S is therefore formed over two steps ahead of the comb, which adds a
  // single subtraction to the latency.
  logic [WIDTH-1:0] head_base;
  logic [WIDTH-1:0] head_addend;
  logic [WIDTH-1:0] first_comb;
  logic [WIDTH-1:0] history [STREAMS][DEPTH];
  logic [WIDTH-1:0] history_term;
  logic [WIDTH-1:0] comb_out;

  // Path 0 enters as two operands rather than its sum to keep one carry chain.
  assign head_base   = dump ? own[0][ORDER-1] : queue_head;
  assign head_addend = dump ? latest[0][ORDER-2] : '0;
  assign first_comb  = dump ? path_sum[0] : queue_head;

  for (genvar position = 0; position < STREAMS; position++) begin : g_history
    always_ff @(posedge step_clk[position + 2] or negedge rst_n) begin
      if (!rst_n) begin
        for (int back = 0; back < DEPTH; back++) begin
          history[position][back] <= '0;
        end
      end else begin
        history[position][0] <= first_comb;
        for (int back = 1; back < DEPTH; back++) begin
          history[position][back] <= history[position][back-1];
        end
      end
    end
  end

  // HISTORY SUM
  // S is formed in the step before step k and in step k. The first reads
  // row k, reduces its terms to a pair of words without carries and adds the
  // pair's low halves. The second adds the high halves and that carry.
  localparam int LOW   = WIDTH / 2;
  localparam int HIGH  = WIDTH - LOW;
  localparam int SCALE = $clog2(binomial(ORDER - 1, (ORDER - 1) / 2) + 1);
  localparam int ROWS  = term_row(DEPTH, 0) + 1;

  // Terms enter as one row for every set bit of their coefficient, the
  // subtracted ones inverted, and a last row adds a one for each inversion.
  function automatic int set_bits(input int value, input int below);
    set_bits = 0;
    for (int index = 0; index < below; index++) begin
      set_bits += (value >> index) % 2;
    end
  endfunction

  function automatic int term_row(input int term, input int scale);
    term_row = set_bits(binomial(ORDER - 1, term + 1), scale);
    for (int back = 0; back < term; back++) begin
      term_row += set_bits(binomial(ORDER - 1, back + 1), SCALE);
    end
  endfunction

  function automatic int inversions();
    inversions = 0;
    for (int back = 1; back < DEPTH; back += 2) begin
      inversions += set_bits(binomial(ORDER - 1, back + 1), SCALE);
    end
  endfunction

  logic [STREAMS-1:0] ahead;                   // row k is read while ahead[k]
  logic [WIDTH-1:0]   ahead_row [DEPTH];
  logic [WIDTH-1:0]   rows [ROWS];
  logic [WIDTH-1:0]   pair_sum;
  logic [WIDTH-1:0]   pair_carry;
  logic [WIDTH-1:0]   majority;
  logic [LOW:0]       low_add;
  logic [LOW-1:0]     history_low;
  logic               history_carry;
  logic [HIGH-1:0]    history_sum_high;
  logic [HIGH-1:0]    history_carry_high;
  logic [HIGH-1:0]    high_add;
  logic               early_clk;

  assign ahead = {step[STREAMS-2:0], lead};

  always_comb begin
    for (int back = 0; back < DEPTH; back++) begin
      ahead_row[back] = '0;
      for (int position = 0; position < STREAMS; position++) begin
        ahead_row[back] = ahead_row[back] | ({WIDTH{ahead[position]}} & history[position][back]);
      end
    end
  end

  for (genvar back = 0; back < DEPTH; back++) begin : g_term
    for (genvar index = 0; index < SCALE; index++) begin : g_scale
      if ((binomial(ORDER - 1, back + 1) >> index) % 2 == 1) begin : g_row
        if (back % 2 == 0) begin : g_add
          assign rows[term_row(back, index)] = ahead_row[back] << index;
        end else begin : g_subtract
          assign rows[term_row(back, index)] = ~(ahead_row[back] << index);
        end
      end
    end
  end

  assign rows[ROWS-1] = WIDTH'(inversions());

  always_comb begin
    pair_sum   = rows[0];
    pair_carry = rows[1];
    for (int row = 2; row < ROWS; row++) begin
      majority   = (pair_sum & pair_carry) | (pair_sum & rows[row]) | (pair_carry & rows[row]);
      pair_sum   = pair_sum ^ pair_carry ^ rows[row];
      pair_carry = majority << 1;
    end
  end

  assign low_add = {1'b0, pair_sum[LOW-1:0]} + {1'b0, pair_carry[LOW-1:0]};

  clk_gate u_early_gate (
    .clk     (clk),
    .en      (early),
    .test_en (scan_en),
    .gclk    (early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_low        <= '0;
      history_carry      <= 1'b0;
      history_sum_high   <= '0;
      history_carry_high <= '0;
    end else begin
      history_low        <= low_add[LOW-1:0];
      history_carry      <= low_add[LOW];
      history_sum_high   <= pair_sum[WIDTH-1:LOW];
      history_carry_high <= pair_carry[WIDTH-1:LOW];
    end
  end

  assign high_add = history_sum_high + history_carry_high + HIGH'(history_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_term <= '0;
      comb_out     <= '0;
    end else begin
      history_term <= {high_add, history_low};
      comb_out     <= head_base + head_addend - history_term;
    end
  end

  // OUTPUT ROUNDING
  // (w + 2^(sh-1)) >>> sh is formed as ((2w >>> sh) + 1) >>> 1, which needs
  // no bias, holds for sh = 0 and gives zero for every shift of W or more.
  logic signed [WIDTH:0]   doubled;
  logic signed [WIDTH:0]   scaled;
  logic signed [WIDTH:0]   halved;
  logic        [15:0]      rounded;

  assign doubled = {comb_out, 1'b0};
  assign scaled  = doubled >>> shift;
  assign halved  = (scaled + (WIDTH+1)'(1)) >>> 1;

  always_comb begin
    if (halved > (WIDTH+1)'(32767)) begin
      rounded = 16'h7fff;
    end else if (halved < -(WIDTH+1)'(32768)) begin
      rounded = 16'h8000;
    end else begin
      rounded = halved[15:0];
    end
  end

  // OUTPUT WORDS
  // The word of comb position k is rounded in step k+2 and loads its own
  // place there, so every place holds its word from then until the same step
  // of the next period. dec_data is read in the cycle of dec_load alone.
  logic [15:0] line [STREAMS];

  for (genvar position = 0; position < STREAMS; position++) begin : g_line
    always_ff @(posedge step_clk[position + 2] or negedge rst_n) begin
      if (!rst_n) begin
        line[position] <= '0;
      end else begin
        line[position] <= rounded;
      end
    end
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    assign dec_data[16*stream +: 16] = line[stream_slot(stream)];
  end

endmodule
