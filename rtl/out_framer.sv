// Output framer: packs each accepted instant into 11 bus words beside the out_clk divider.
module out_framer (
  input  logic        clk,
  input  logic        payload_clk,    // ungated core clock for the payload gates
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tick,
  input  logic        tick_lock,
  input  logic [15:0] y,
  input  logic        y_valid,
  input  logic        y_first,
  input  logic        frame_strobe,   // strobe every word of a frame
  output logic        start,
  output logic        overrun,
  output logic [23:0] bus_data,
  output logic        bus_strobe,
  output logic        bus_clk
);

  // ADMISSION
  // A frame waits from its instant until word 0 is on the bus, and for at least
  // 18 cycles, so that starts are 19 or more cycles apart. The interpolator
  // needs that gap to release a held load between the reads of two instants.
  logic       pending;
  logic [4:0] countdown;
  logic       frame_lock;

  assign start = tick & ~pending;

  // PAYLOAD
  // Every sample word has a clock gate of its own, opened only in the cycle
  // that writes it. The gates take the ungated core clock to keep the payload
  // flops one gate deep, level with the rest of the tree. y_valid can be high
  // on the one edge where the framer clock has already stopped for a channel
  // disable, and the shared reset clears that write right after it.
  logic [15:0][15:0] payload;
  logic [3:0]        slot;
  logic [3:0]        slot_write;

  assign slot_write = y_first ? 4'd0 : slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot <= 4'd0;
    else if (y_valid)
      slot <= slot_write + 4'd1;
  end

  for (genvar index = 0; index < 16; index++) begin : g_payload
    logic        write;
    logic        word_clk;
    logic [15:0] sample;

    assign write = y_valid & (slot_write == 4'(15 - index));

    clk_gate u_word_gate (
      .clk     (payload_clk),
      .en      (write),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n)
        sample <= '0;
      else
        sample <= y;
    end

    assign payload[index] = sample;
  end

  // WORD SELECTION
  logic [3:0]   seq;
  logic         sending;
  logic [3:0]   word;
  logic         raise;
  logic         launch;
  logic         advance;
  logic [3:0]   word_next;
  logic [383:0] frame;
  logic [23:0]  word_data;

  assign raise     = ~bus_clk;
  assign advance   = sending & (word != 4'd10);
  assign launch    = ~advance & pending & (countdown == 5'd0);
  assign word_next = launch ? 4'd0 : word + 4'd1;
  assign frame     = {seq, frame_lock, 3'b101, payload, 120'd0};
  assign word_data = frame[383 - 24*word_next -: 24];

  // BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_clk    <= 1'b0;
      bus_data   <= 24'd0;
      bus_strobe <= 1'b0;
      sending    <= 1'b0;
      word       <= 4'd0;
      seq        <= 4'd0;
      pending    <= 1'b0;
      countdown  <= 5'd0;
      frame_lock <= 1'b0;
      overrun    <= 1'b0;
    end else begin
      bus_clk <= ~bus_clk;
      overrun <= tick & pending;
      if (countdown != 5'd0)
        countdown <= countdown - 5'd1;
      if (start) begin
        pending    <= 1'b1;
        countdown  <= 5'd17;
        frame_lock <= tick_lock;
      end
      if (raise) begin
        if (advance | launch) begin
          bus_data   <= word_data;
          bus_strobe <= launch | frame_strobe;
          word       <= word_next;
          sending    <= 1'b1;
        end else begin
          bus_data   <= 24'd0;
          bus_strobe <= 1'b0;
          sending    <= 1'b0;
        end
        if (launch) begin
          pending <= 1'b0;
          seq     <= seq + 4'd1;
        end
      end
    end
  end

endmodule
