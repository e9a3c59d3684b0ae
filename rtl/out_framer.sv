// Output framer: packs each accepted instant into 11 bus words beside the out_clk divider.
module out_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic        tick_lock,
  input  logic [15:0] y,
  input  logic        y_valid,
  input  logic        y_first,
  output logic        start,
  output logic        overrun,
  output logic [23:0] bus_data,
  output logic        bus_strobe,
  output logic        bus_clk
);

  // ADMISSION
  // A frame waits from its instant until word 0 is on the bus, and for at least
  // 16 cycles, so that the interpolator has read every stream before the next start.
  logic       pending;
  logic [3:0] countdown;
  logic       frame_lock;

  assign start = tick & ~pending;

  // PAYLOAD
  logic [15:0][15:0] payload;
  logic [3:0]        slot;
  logic [3:0]        slot_write;

  assign slot_write = y_first ? 4'd0 : slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
      slot    <= 4'd0;
    end else if (y_valid) begin
      payload[4'd15 - slot_write] <= y;
      slot                        <= slot_write + 4'd1;
    end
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
  assign launch    = ~advance & pending & (countdown == 4'd0);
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
      countdown  <= 4'd0;
      frame_lock <= 1'b0;
      overrun    <= 1'b0;
    end else begin
      bus_clk <= ~bus_clk;
      overrun <= tick & pending;
      if (countdown != 4'd0)
        countdown <= countdown - 4'd1;
      if (start) begin
        pending    <= 1'b1;
        countdown  <= 4'd14;
        frame_lock <= tick_lock;
      end
      if (raise) begin
        if (advance | launch) begin
          bus_data   <= word_data;
          bus_strobe <= launch;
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
