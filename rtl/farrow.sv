// Cubic Farrow interpolator over the 16 decimated streams, one stream a cycle.
module farrow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] dec_data,
  input  logic         dec_load,
  input  logic         start,       // cycle after the output instant
  input  logic [15:0]  mu,          // valid four cycles after start
  output logic [15:0]  y,
  output logic         y_valid,
  output logic         y_first      // with stream 0
);

  // HISTORY
  // A fifth, older sample is kept because a load can fall inside the 16 cycles
  // that the streams are read in; streams read after it take the window one back.
  logic [4:0][15:0] history [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++)
        history[s] <= '0;
    end else if (dec_load) begin
      for (int s = 0; s < 16; s++)
        history[s] <= {history[s][3:0], dec_data[16*s +: 16]};
    end
  end

  // STREAM SEQUENCE
  logic       load_prev;
  logic       shifted;
  logic       armed;
  logic       reading;
  logic [3:0] stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_prev <= 1'b0;
      shifted   <= 1'b0;
      armed     <= 1'b0;
      reading   <= 1'b0;
      stream    <= 4'd0;
    end else begin
      load_prev <= dec_load;
      if (start)
        shifted <= load_prev | dec_load;
      else
        shifted <= shifted | dec_load;
      armed <= start;
      if (armed) begin
        reading <= 1'b1;
        stream  <= 4'd0;
      end else if (reading) begin
        stream <= stream + 4'd1;
        if (stream == 4'd15)
          reading <= 1'b0;
      end
    end
  end

  // TAPS
  logic [4:0][15:0] window;
  logic [15:0]      tap_m1;
  logic [15:0]      tap_0;
  logic [15:0]      tap_1;
  logic [15:0]      tap_2;
  logic             valid_t;
  logic             first_t;

  assign window = history[stream];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_t <= 1'b0;
      first_t <= 1'b0;
      tap_m1  <= 16'd0;
      tap_0   <= 16'd0;
      tap_1   <= 16'd0;
      tap_2   <= 16'd0;
    end else begin
      valid_t <= reading;
      first_t <= reading & (stream == 4'd0);
      tap_m1  <= shifted ? window[4] : window[3];
      tap_0   <= shifted ? window[3] : window[2];
      tap_1   <= shifted ? window[2] : window[1];
      tap_2   <= shifted ? window[1] : window[0];
    end
  end

  // SUMS
  logic signed [19:0] wide_m1;
  logic signed [19:0] wide_0;
  logic signed [19:0] wide_1;
  logic signed [19:0] wide_2;
  logic signed [19:0] sum1_in;
  logic signed [18:0] sum3_in;
  logic signed [19:0] sum2_in;

  assign wide_m1 = 20'(signed'(tap_m1));
  assign wide_0  = 20'(signed'(tap_0));
  assign wide_1  = 20'(signed'(tap_1));
  assign wide_2  = 20'(signed'(tap_2));
  assign sum1_in = 20'sd6 * wide_1 - 20'sd2 * wide_m1 - 20'sd3 * wide_0 - wide_2;
  assign sum3_in = 19'(wide_2 - wide_m1 + 20'sd3 * wide_0 - 20'sd3 * wide_1);
  assign sum2_in = wide_m1 - 20'sd2 * wide_0 + wide_1 + 20'sd1;

  logic signed [19:0] sum1;
  logic signed [18:0] sum3;
  logic signed [17:0] c2_s;
  logic signed [15:0] c0_s;
  logic               valid_s;
  logic               first_s;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s <= 1'b0;
      first_s <= 1'b0;
      sum1    <= '0;
      sum3    <= '0;
      c2_s    <= '0;
      c0_s    <= '0;
    end else begin
      valid_s <= valid_t;
      first_s <= first_t;
      sum1    <= sum1_in;
      sum3    <= sum3_in;
      c2_s    <= 18'(sum2_in >>> 1);
      c0_s    <= signed'(tap_0);
    end
  end

  // COEFFICIENTS
  // The product by 10923 is split over two stages as 85 * 128 + 43, with the
  // rounding constant in the lower part.
  logic signed [26:0] upper1;
  logic signed [26:0] lower1;
  logic signed [25:0] upper3;
  logic signed [25:0] lower3;
  logic signed [17:0] c2_p;
  logic signed [15:0] c0_p;
  logic               valid_p;
  logic               first_p;
  logic [15:0]        mu_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p <= 1'b0;
      first_p <= 1'b0;
      mu_0    <= 16'd0;
      upper1  <= '0;
      lower1  <= '0;
      upper3  <= '0;
      lower3  <= '0;
      c2_p    <= '0;
      c0_p    <= '0;
    end else begin
      valid_p <= valid_s;
      first_p <= first_s;
      if (first_s)
        mu_0 <= mu;
      upper1  <= 27'(sum1) * 27'sd85;
      lower1  <= 27'(sum1) * 27'sd43 + 27'sd32768;
      upper3  <= 26'(sum3) * 26'sd85;
      lower3  <= 26'(sum3) * 26'sd43 + 26'sd32768;
      c2_p    <= c2_s;
      c0_p    <= c0_s;
    end
  end

  logic signed [34:0] scaled1;
  logic signed [33:0] scaled3;

  assign scaled1 = (35'(upper1) <<< 7) + 35'(lower1);
  assign scaled3 = (34'(upper3) <<< 7) + 34'(lower3);

  logic signed [17:0] c1_k;
  logic signed [17:0] c3_k;
  logic signed [17:0] c2_k;
  logic signed [15:0] c0_k;
  logic               valid_k;
  logic               first_k;
  logic [15:0]        mu_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_k <= 1'b0;
      first_k <= 1'b0;
      c1_k    <= '0;
      c3_k    <= '0;
      c2_k    <= '0;
      c0_k    <= '0;
      mu_1    <= 16'd0;
    end else begin
      valid_k <= valid_p;
      first_k <= first_p;
      c1_k    <= 18'(scaled1 >>> 16);
      c3_k    <= 18'(scaled3 >>> 16);
      c2_k    <= c2_p;
      c0_k    <= c0_p;
      if (first_p)
        mu_1 <= mu_0;
    end
  end

  // HORNER STEP 1
  // Each 18 x 16 product is taken as two 18 x 8 halves and summed with the
  // coefficient in the next stage.
  logic signed [26:0] upper_m1;
  logic signed [26:0] lower_m1;
  logic signed [17:0] c2_m1;
  logic signed [17:0] c1_m1;
  logic signed [15:0] c0_m1;
  logic               valid_m1;
  logic               first_m1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_m1 <= 1'b0;
      first_m1 <= 1'b0;
      upper_m1 <= '0;
      lower_m1 <= '0;
      c2_m1    <= '0;
      c1_m1    <= '0;
      c0_m1    <= '0;
    end else begin
      valid_m1 <= valid_k;
      first_m1 <= first_k;
      upper_m1 <= c3_k * signed'({1'b0, mu_1[15:8]});
      lower_m1 <= c3_k * signed'({1'b0, mu_1[7:0]});
      c2_m1    <= c2_k;
      c1_m1    <= c1_k;
      c0_m1    <= c0_k;
    end
  end

  logic signed [35:0] h2_sum;
  logic signed [19:0] h2_high;
  logic signed [17:0] h2_sat;

  assign h2_sum  = (36'(upper_m1) <<< 8) + 36'(lower_m1) + (36'(c2_m1) <<< 16);
  assign h2_high = 20'(h2_sum >>> 16);
  assign h2_sat  = (h2_high > 20'sd131071) ? 18'sd131071 :
                   (h2_high < -20'sd131072) ? -18'sd131072 : h2_high[17:0];

  logic signed [17:0] h2;
  logic signed [17:0] c1_a1;
  logic signed [15:0] c0_a1;
  logic               valid_a1;
  logic               first_a1;
  logic [15:0]        mu_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a1 <= 1'b0;
      first_a1 <= 1'b0;
      h2       <= '0;
      c1_a1    <= '0;
      c0_a1    <= '0;
      mu_2     <= 16'd0;
    end else begin
      valid_a1 <= valid_m1;
      first_a1 <= first_m1;
      h2       <= h2_sat;
      c1_a1    <= c1_m1;
      c0_a1    <= c0_m1;
      if (first_m1)
        mu_2 <= mu_1;
    end
  end

  // HORNER STEP 2
  logic signed [26:0] upper_m2;
  logic signed [26:0] lower_m2;
  logic signed [17:0] c1_m2;
  logic signed [15:0] c0_m2;
  logic               valid_m2;
  logic               first_m2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_m2 <= 1'b0;
      first_m2 <= 1'b0;
      upper_m2 <= '0;
      lower_m2 <= '0;
      c1_m2    <= '0;
      c0_m2    <= '0;
    end else begin
      valid_m2 <= valid_a1;
      first_m2 <= first_a1;
      upper_m2 <= h2 * signed'({1'b0, mu_2[15:8]});
      lower_m2 <= h2 * signed'({1'b0, mu_2[7:0]});
      c1_m2    <= c1_a1;
      c0_m2    <= c0_a1;
    end
  end

  logic signed [35:0] h1_sum;
  logic signed [19:0] h1_high;
  logic signed [17:0] h1_sat;

  assign h1_sum  = (36'(upper_m2) <<< 8) + 36'(lower_m2) + (36'(c1_m2) <<< 16);
  assign h1_high = 20'(h1_sum >>> 16);
  assign h1_sat  = (h1_high > 20'sd131071) ? 18'sd131071 :
                   (h1_high < -20'sd131072) ? -18'sd131072 : h1_high[17:0];

  logic signed [17:0] h1;
  logic signed [15:0] c0_a2;
  logic               valid_a2;
  logic               first_a2;
  logic [15:0]        mu_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a2 <= 1'b0;
      first_a2 <= 1'b0;
      h1       <= '0;
      c0_a2    <= '0;
      mu_3     <= 16'd0;
    end else begin
      valid_a2 <= valid_m2;
      first_a2 <= first_m2;
      h1       <= h1_sat;
      c0_a2    <= c0_m2;
      if (first_m2)
        mu_3 <= mu_2;
    end
  end

  // HORNER STEP 3
  logic signed [26:0] upper_m3;
  logic signed [26:0] lower_m3;
  logic signed [15:0] c0_m3;
  logic               valid_m3;
  logic               first_m3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_m3 <= 1'b0;
      first_m3 <= 1'b0;
      upper_m3 <= '0;
      lower_m3 <= '0;
      c0_m3    <= '0;
    end else begin
      valid_m3 <= valid_a2;
      first_m3 <= first_a2;
      upper_m3 <= h1 * signed'({1'b0, mu_3[15:8]});
      lower_m3 <= h1 * signed'({1'b0, mu_3[7:0]});
      c0_m3    <= c0_a2;
    end
  end

  logic signed [35:0] y_sum;
  logic signed [19:0] y_high;

  assign y_sum  = (36'(upper_m3) <<< 8) + 36'(lower_m3) + (36'(c0_m3) <<< 16);
  assign y_high = 20'(y_sum >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_first <= 1'b0;
      y       <= 16'd0;
    end else begin
      y_valid <= valid_m3;
      y_first <= first_m3;
      y       <= (y_high > 20'sd32767) ? 16'h7FFF :
                 (y_high < -20'sd32768) ? 16'h8000 : y_high[15:0];
    end
  end

endmodule
