// Complex mixer with three lanes of two multipliers, one channel per lane and cycle.
module mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot,
  input  logic [95:0]        samples,     // instant n in cycles 3n+3 to 3n+5
  input  logic signed [13:0] cosine,
  input  logic signed [13:0] minus_sine,
  output logic [5:0][13:0]   mixed        // lane l: I at 2l, Q at 2l+1
);

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane

    // OPERAND SELECT
    logic signed [11:0] operand;
    logic signed [11:0] late_sample;

    // Lane 2 has no third channel, so it mixes zero in slot 2.
    if (lane < 2) begin : g_late
      assign late_sample = samples[12*(6 + lane) +: 12];
    end else begin : g_idle
      assign late_sample = '0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operand <= '0;
      end else begin
        case (slot)
          2'd0:    operand <= samples[12*lane +: 12];
          2'd1:    operand <= samples[12*(3 + lane) +: 12];
          default: operand <= late_sample;
        endcase
      end
    end

    // PRODUCTS
    logic signed [25:0] product_i;
    logic signed [25:0] product_q;

    assign product_i = 26'(operand) * 26'(cosine);
    assign product_q = 26'(operand) * 26'(minus_sine);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mixed[2*lane]     <= '0;
        mixed[2*lane + 1] <= '0;
      end else begin
        mixed[2*lane]     <= 14'((product_i + 26'sd1024) >>> 11);
        mixed[2*lane + 1] <= 14'((product_q + 26'sd1024) >>> 11);
      end
    end

  end

endmodule
