// Release 1.2's CIC decimator, kept as the reference of the CIC unit testbench with the module renamed to cic_reference.
module cic_reference #(
  parameter int ORDER = caramel_pkg::CIC_ORDER
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [4:0]        phase24,
  input  logic [4:0]        cic_shift,
  input  logic [5:0][13:0]  mixed,
  output logic [255:0]      dec_data,
  output logic              dec_load
);

  localparam int WIDTH   = 14 + 3*ORDER;
  localparam int PATHS   = 6;
  localparam int QUEUE   = 14;
  localparam int HISTORY = 24*(ORDER - 1) - 1;

  // Path p (lane p/2, I or Q) sends its three decimated values into the
  // queue at entry POSITION[p] - 1; path 0 feeds the comb directly.
  localparam int POSITION [PATHS] = '{0, 3, 6, 9, 12, 14};

  function automatic int queue_writer(input int entry);
    queue_writer = -1;
    for (int path = 1; path < PATHS; path++) begin
      if (POSITION[path] - 1 == entry) begin
        queue_writer = path;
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
  logic               dump_two;   // phase24 = N+1..N+2, lane 2 carries two channels
  logic [4:0]         shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear    <= 1'b0;
      dump     <= 1'b0;
      dump_two <= 1'b0;
      dec_load <= 1'b0;
    end else begin
      clear    <= (phase24 >= 5'(ORDER + 2)) && (phase24 <= 5'(ORDER + 4));
      dump     <= (phase24 >= 5'(ORDER)) && (phase24 <= 5'(ORDER + 2));
      dump_two <= (phase24 >= 5'(ORDER)) && (phase24 <= 5'(ORDER + 1));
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

  // INTEGRATORS
  // Each level keeps the state of a path's three channels in a ring of three
  // registers. Level j runs j-1 cycles behind level 1, so it adds the value
  // that level j-1 has just taken. The last level restarts from zero with
  // every period, so at the period's end it holds the first comb output. Its
  // state is zeroed on the way into the last place of the ring to keep the
  // gate out of the adder's path.
  logic [WIDTH-1:0] integrator [PATHS][ORDER][3];
  logic [WIDTH-1:0] path_sum [PATHS];

  for (genvar path = 0; path < PATHS; path++) begin : g_path

    assign path_sum[path] = integrator[path][ORDER-1][2] + integrator[path][ORDER-2][0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int level = 0; level < ORDER; level++) begin
          for (int stage = 0; stage < 3; stage++) begin
            integrator[path][level][stage] <= '0;
          end
        end
      end else begin
        integrator[path][0][0] <= integrator[path][0][2] + {{(WIDTH-14){mixed[path][13]}}, mixed[path]};
        for (int level = 1; level < ORDER - 1; level++) begin
          integrator[path][level][0] <= integrator[path][level][2] + integrator[path][level-1][0];
        end
        integrator[path][ORDER-1][0] <= path_sum[path];
        for (int level = 0; level < ORDER; level++) begin
          integrator[path][level][1] <= integrator[path][level][0];
        end
        for (int level = 0; level < ORDER - 1; level++) begin
          integrator[path][level][2] <= integrator[path][level][1];
        end
        integrator[path][ORDER-1][2] <= clear ? '0 : integrator[path][ORDER-1][1];
      end
    end

  end

  // QUEUE
  // Entries move one step a cycle toward the comb. A path writes its entry
  // only in its dump cycles, when the value passing there is unused.
  logic [WIDTH-1:0] queue [QUEUE];
  logic [PATHS-1:0] path_write;

  for (genvar path = 0; path < PATHS; path++) begin : g_write
    assign path_write[path] = (path < 4) ? dump : dump_two;
  end

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    localparam int WRITER = queue_writer(entry);

    logic [WIDTH-1:0] upstream;
    logic [WIDTH-1:0] entry_next;

    if (entry == QUEUE - 1) begin : g_top
      assign upstream = '0;
    end else begin : g_inner
      assign upstream = queue[entry+1];
    end

    if (WRITER < 0) begin : g_pass
      assign entry_next = upstream;
    end else begin : g_tap
      assign entry_next = path_write[WRITER] ? path_sum[WRITER] : upstream;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[entry] <= '0;
      end else begin
        queue[entry] <= entry_next;
      end
    end
  end

  // COMBS
  // The N-1 combs after the first reduce to w[k] = C1[k] - S, where S is a
  // binomial sum over the C1 values of the stream's last N-1 periods. S is
  // formed from a history line one cycle ahead, so the comb adds a single
  // subtraction to the latency.
  logic [WIDTH-1:0] head_base;
  logic [WIDTH-1:0] head_addend;
  logic [WIDTH-1:0] first_comb;
  logic [WIDTH-1:0] history [HISTORY];
  logic [WIDTH-1:0] history_sum;
  logic [WIDTH-1:0] history_term;
  logic [WIDTH-1:0] comb_out;

  // Path 0 enters as two operands rather than its sum to keep one carry chain.
  assign head_base   = dump ? integrator[0][ORDER-1][2] : queue[0];
  assign head_addend = dump ? integrator[0][ORDER-2][0] : '0;
  assign first_comb  = dump ? path_sum[0] : queue[0];

  always_comb begin
    history_sum = '0;
    for (int back = 0; back < ORDER - 1; back++) begin
      if (back % 2 == 0) begin
        history_sum = history_sum + WIDTH'(history[22 + 24*back] * WIDTH'(binomial(ORDER - 1, back + 1)));
      end else begin
        history_sum = history_sum - WIDTH'(history[22 + 24*back] * WIDTH'(binomial(ORDER - 1, back + 1)));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < HISTORY; tap++) begin
        history[tap] <= '0;
      end
      history_term <= '0;
      comb_out     <= '0;
    end else begin
      history[0] <= first_comb;
      for (int tap = 1; tap < HISTORY; tap++) begin
        history[tap] <= history[tap-1];
      end
      history_term <= history_sum;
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

  // OUTPUT LINE
  // The line shifts every cycle, and the words of the streams reach their
  // places in the cycle of dec_load. Below order 5 the rounded words wait a
  // few cycles first, so that the last one still arrives on the edge before
  // dec_load. dec_data is valid in that cycle alone.
  localparam int WAIT = 5 - ORDER;

  logic [15:0] waiting [WAIT + 1];
  logic [15:0] line [16];

  assign waiting[0] = rounded;

  for (genvar stage = 1; stage <= WAIT; stage++) begin : g_wait
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[stage] <= '0;
      end else begin
        waiting[stage] <= waiting[stage-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int place = 0; place < 16; place++) begin
        line[place] <= '0;
      end
    end else begin
      for (int place = 0; place < 15; place++) begin
        line[place] <= line[place+1];
      end
      line[15] <= waiting[WAIT];
    end
  end

  for (genvar stream = 0; stream < 16; stream++) begin : g_stream
    assign dec_data[16*stream +: 16] = line[stream_slot(stream)];
  end

endmodule
