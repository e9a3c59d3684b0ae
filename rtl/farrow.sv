// Cubic Farrow interpolator over the 16 decimated streams, one stream a cycle.
module farrow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] dec_data,
  input  logic         dec_load,
  input  logic         start,       // cycle after the output instant, at least 19 cycles apart
  input  logic [15:0]  mu,          // valid four cycles after start
  output logic [15:0]  y,
  output logic         y_valid,
  output logic         y_first      // with stream 0
);

  // READ SEQUENCE
  // Streams are read in the 16 cycles from three cycles after start.
  logic [1:0] lead;
  logic       reading;
  logic [3:0] stream;
  logic       last_read;
  logic       claimed;

  assign last_read = reading & (stream == 4'd15);
  assign claimed   = start | (|lead) | (reading & ~last_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead    <= 2'd0;
      reading <= 1'b0;
      stream  <= 4'd0;
    end else begin
      lead <= {lead[0], start};
      if (lead[1]) begin
        reading <= 1'b1;
        stream  <= 4'd0;
      end else if (reading) begin
        reading <= ~last_read;
        stream  <= stream + 4'd1;
      end
    end
  end

  // STAGED SAMPLE
  // A load is held here until the history may shift. A load that falls between
  // an instant and the last read of its streams waits for that read, so that
  // every stream is read as it was at the instant and no fifth sample is kept.
  logic         staged_clk;
  logic [255:0] staged;
  logic         waiting;
  logic         late;
  logic         shift;

  clk_gate u_staged_gate (
    .clk     (clk),
    .en      (dec_load),
    .test_en (scan_en),
    .gclk    (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n)
      staged <= '0;
    else
      staged <= dec_data;
  end

  assign shift = waiting & (late ? last_read : ~start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      late    <= 1'b0;
    end else if (dec_load) begin
      waiting <= 1'b1;
      late    <= claimed;
    end else if (shift) begin
      waiting <= 1'b0;
      late    <= 1'b0;
    end else if (start) begin
      late <= waiting;
    end
  end

  // HISTORY
  logic        history_clk;
  logic [63:0] history [16];   // {x_-1, x0, x1, x2}

  clk_gate u_history_gate (
    .clk     (clk),
    .en      (shift),
    .test_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++)
        history[s] <= '0;
    end else begin
      for (int s = 0; s < 16; s++)
        history[s] <= {history[s][47:0], staged[16*s +: 16]};
    end
  end

  // FETCH
  // The history holds from start to the last read, so each stream is also
  // fetched two cycles before its read. The fetch takes the cubic sum of its
  // taps as far as two rows without a carry, the next cycle adds their low
  // bits, and the read adds the high bits.
  logic [15:0]        fetch;       // stream read two cycles later, one-hot
  logic               fetching;
  logic               fetch_clk;
  logic [63:0]        ahead;
  logic signed [18:0] rows [6];
  logic signed [18:0] partial [4];
  logic [18:0]        first_majority [2];
  logic [18:0]        middle_majority;
  logic [18:0]        last_majority;
  logic signed [18:0] middle_sum;
  logic signed [18:0] middle_carry;
  logic signed [18:0] cubic_sum;
  logic signed [18:0] cubic_carry;

  assign fetching = (|lead) | (reading & (stream < 4'd14));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fetch <= 16'd0;
    else if (start)
      fetch <= 16'd1;
    else if (fetching)
      fetch <= {fetch[14:0], 1'b0};
  end

  always_comb begin
    ahead = '0;
    for (int s = 0; s < 16; s++)
      ahead = ahead | ({64{fetch[s]}} & history[s]);
  end

  // tap_2 - tap_m1 + 3 (tap_0 - tap_1), each negation an inversion and a
  // carry-in of 1: two go into the free low bits of the carries, the third
  // into the low sum.
  assign rows[0] = 19'(signed'(ahead[15:0]));
  assign rows[1] = ~19'(signed'(ahead[63:48]));
  assign rows[2] = 19'(signed'(ahead[47:32])) <<< 1;
  assign rows[3] = 19'(signed'(ahead[47:32]));
  assign rows[4] = ~(19'(signed'(ahead[31:16])) <<< 1);
  assign rows[5] = ~19'(signed'(ahead[31:16]));

  for (genvar half = 0; half < 2; half++) begin : g_first
    assign partial[2*half]      = rows[3*half] ^ rows[3*half+1] ^ rows[3*half+2];
    assign first_majority[half] = (rows[3*half] & rows[3*half+1]) | (rows[3*half] & rows[3*half+2]) |
                                  (rows[3*half+1] & rows[3*half+2]);
    assign partial[2*half+1]    = {first_majority[half][17:0], 1'b1};
  end

  assign middle_sum      = partial[0] ^ partial[1] ^ partial[2];
  assign middle_majority = (partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2]);
  assign middle_carry    = {middle_majority[17:0], 1'b0};
  assign last_majority   = (middle_sum & middle_carry) | (middle_sum & partial[3]) | (middle_carry & partial[3]);

  clk_gate u_fetch_gate (
    .clk     (clk),
    .en      (fetching),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      cubic_sum   <= '0;
      cubic_carry <= '0;
    end else begin
      cubic_sum   <= middle_sum ^ middle_carry ^ partial[3];
      cubic_carry <= {last_majority[17:0], 1'b0};
    end
  end

  // LOW SUM
  // The +1 of the third negation enters the low bits.
  logic        adding;
  logic        adding_clk;
  logic [10:0] low_add;
  logic [9:0]  cubic_low;
  logic        cubic_low_carry;
  logic [8:0]  cubic_sum_high;
  logic [8:0]  cubic_carry_high;

  assign adding  = lead[1] | (reading & ~last_read);
  assign low_add = {1'b0, cubic_sum[9:0]} + {1'b0, cubic_carry[9:0]} + 11'd1;

  clk_gate u_adding_gate (
    .clk     (clk),
    .en      (adding),
    .test_en (scan_en),
    .gclk    (adding_clk)
  );

  always_ff @(posedge adding_clk or negedge rst_n) begin
    if (!rst_n) begin
      cubic_low        <= '0;
      cubic_low_carry  <= 1'b0;
      cubic_sum_high   <= '0;
      cubic_carry_high <= '0;
    end else begin
      cubic_low        <= low_add[9:0];
      cubic_low_carry  <= low_add[10];
      cubic_sum_high   <= cubic_sum[18:10];
      cubic_carry_high <= cubic_carry[18:10];
    end
  end

  // TAPS
  // The read keeps the three taps that the other sums need, and those sums
  // are formed a stage later, in the cycle of the cubic product.
  logic [63:0]        window;
  logic signed [18:0] cubic_s;
  logic signed [15:0] tap_m1_s;
  logic signed [15:0] tap_0_s;
  logic signed [15:0] tap_1_s;
  logic               valid_s;
  logic               first_s;
  logic               sums_clk;

  assign window = history[stream];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s <= 1'b0;
      first_s <= 1'b0;
    end else begin
      valid_s <= reading;
      first_s <= reading & (stream == 4'd0);
    end
  end

  // PIPELINE GATES
  // The datapath stages load only while their stream carries a valid sample,
  // and mu only with stream 0.
  clk_gate u_sums_gate (
    .clk     (clk),
    .en      (reading),
    .test_en (scan_en),
    .gclk    (sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      cubic_s  <= '0;
      tap_m1_s <= '0;
      tap_0_s  <= '0;
      tap_1_s  <= '0;
    end else begin
      cubic_s  <= signed'({cubic_sum_high + cubic_carry_high + 9'(cubic_low_carry), cubic_low});
      tap_m1_s <= signed'(window[63:48]);
      tap_0_s  <= signed'(window[47:32]);
      tap_1_s  <= signed'(window[31:16]);
    end
  end

  // CUBIC PRODUCT
  // The two cubic sums share one product by 10923: with d = x1 - x_-1 the
  // c1 sum is 3d minus the c3 sum, and 3 * 10923 = 32769.
  logic signed [32:0] cubic_p;
  logic signed [16:0] diff_p;
  logic signed [16:0] c2_p;
  logic signed [15:0] c0_p;
  logic               valid_p;
  logic               first_p;
  logic [15:0]        mu_1;
  logic               product_clk;
  logic               mu_1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p <= 1'b0;
      first_p <= 1'b0;
    end else begin
      valid_p <= valid_s;
      first_p <= first_s;
    end
  end

  clk_gate u_product_gate (
    .clk     (clk),
    .en      (valid_s),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      cubic_p <= '0;
      diff_p  <= '0;
      c2_p    <= '0;
      c0_p    <= '0;
    end else begin
      cubic_p <= 33'(cubic_s) * 33'sd10923 + 33'sd32768;
      diff_p  <= 17'(19'(tap_1_s) - 19'(tap_m1_s));
      c2_p    <= 17'((19'(tap_m1_s) - 19'sd2 * 19'(tap_0_s) + 19'(tap_1_s) + 19'sd1) >>> 1);
      c0_p    <= tap_0_s;
    end
  end

  clk_gate u_mu_1_gate (
    .clk     (clk),
    .en      (first_s),
    .test_en (scan_en),
    .gclk    (mu_1_clk)
  );

  always_ff @(posedge mu_1_clk or negedge rst_n) begin
    if (!rst_n)
      mu_1 <= 16'd0;
    else
      mu_1 <= mu;
  end

  // HORNER STEP 1
  // h2 needs no clamp, because |c3| <= 43691 and |c2| <= 65535 keep the sum
  // inside 18 bits.
  logic signed [16:0] c3;
  logic signed [17:0] c1;
  logic signed [17:0] h2_high;

  assign c3      = cubic_p[32:16];
  assign c1      = 18'(((35'(diff_p) * 35'sd32769 - 35'(cubic_p)) >>> 16) + 35'sd1);
  assign h2_high = 18'((34'(c3) * 34'(signed'({1'b0, mu_1})) + (34'(c2_p) <<< 16)) >>> 16);

  logic signed [17:0] h2;
  logic signed [17:0] c1_h;
  logic signed [15:0] c0_h;
  logic               valid_h;
  logic               first_h;
  logic [15:0]        mu_2;
  logic               step_1_clk;
  logic               mu_2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_h <= 1'b0;
      first_h <= 1'b0;
    end else begin
      valid_h <= valid_p;
      first_h <= first_p;
    end
  end

  clk_gate u_step_1_gate (
    .clk     (clk),
    .en      (valid_p),
    .test_en (scan_en),
    .gclk    (step_1_clk)
  );

  always_ff @(posedge step_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      h2   <= '0;
      c1_h <= '0;
      c0_h <= '0;
    end else begin
      h2   <= h2_high;
      c1_h <= c1;
      c0_h <= c0_p;
    end
  end

  clk_gate u_mu_2_gate (
    .clk     (clk),
    .en      (first_p),
    .test_en (scan_en),
    .gclk    (mu_2_clk)
  );

  always_ff @(posedge mu_2_clk or negedge rst_n) begin
    if (!rst_n)
      mu_2 <= 16'd0;
    else
      mu_2 <= mu_1;
  end

  // HORNER STEP 2
  logic signed [18:0] h1_high;
  logic signed [17:0] h1_sat;

  assign h1_high = 19'((35'(h2) * 35'(signed'({1'b0, mu_2})) + (35'(c1_h) <<< 16)) >>> 16);
  assign h1_sat  = (h1_high > 19'sd131071) ? 18'sd131071 :
                   (h1_high < -19'sd131072) ? -18'sd131072 : h1_high[17:0];

  logic signed [17:0] h1;
  logic signed [15:0] c0_g;
  logic               valid_g;
  logic               first_g;
  logic [15:0]        mu_3;
  logic               step_2_clk;
  logic               mu_3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_g <= 1'b0;
      first_g <= 1'b0;
    end else begin
      valid_g <= valid_h;
      first_g <= first_h;
    end
  end

  clk_gate u_step_2_gate (
    .clk     (clk),
    .en      (valid_h),
    .test_en (scan_en),
    .gclk    (step_2_clk)
  );

  always_ff @(posedge step_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      h1   <= '0;
      c0_g <= '0;
    end else begin
      h1   <= h1_sat;
      c0_g <= c0_h;
    end
  end

  clk_gate u_mu_3_gate (
    .clk     (clk),
    .en      (first_h),
    .test_en (scan_en),
    .gclk    (mu_3_clk)
  );

  always_ff @(posedge mu_3_clk or negedge rst_n) begin
    if (!rst_n)
      mu_3 <= 16'd0;
    else
      mu_3 <= mu_2;
  end

  // HORNER STEP 3
  logic signed [18:0] y_high;
  logic               output_clk;

  assign y_high = 19'((35'(h1) * 35'(signed'({1'b0, mu_3})) + (35'(c0_g) <<< 16)) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_first <= 1'b0;
    end else begin
      y_valid <= valid_g;
      y_first <= first_g;
    end
  end

  clk_gate u_output_gate (
    .clk     (clk),
    .en      (valid_g),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)
      y <= 16'd0;
    else
      y <= (y_high > 19'sd32767) ? 16'h7FFF :
           (y_high < -19'sd32768) ? 16'h8000 : y_high[15:0];
  end

endmodule
