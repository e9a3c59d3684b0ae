// Frame-clock phase loop, output instants and their fractional phase.
module dpll
  import caramel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  phase24,
  input  logic        frame_clk,
  input  logic [4:0]  kp,
  input  logic [4:0]  ki,
  output logic [31:0] theta,
  output logic        lock,
  output logic        frame_missing,
  output logic        tick,          // cycle after the output instant
  output logic        tick_lock,     // lock in the instant's cycle
  output logic [15:0] mu             // changes four cycles after tick
);

  localparam logic [31:0] F_MIN = DPLL_F0 - (DPLL_F0 >> 3);
  localparam logic [31:0] F_MAX = DPLL_F0 + (DPLL_F0 >> 3);

  // FRAME-CLOCK EDGE
  logic       frame_sync;
  logic       frame_prev;
  logic [1:0] settle;
  logic       rise;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_clk),
    .q     (frame_sync)
  );

  // The synchroniser output is not trusted until both stages have taken the pad,
  // so that a frame clock already high at reset release is not taken for an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_prev <= 1'b0;
      settle     <= 2'd0;
    end else begin
      frame_prev <= frame_sync;
      if (settle != 2'd3)
        settle <= settle + 2'd1;
    end
  end

  assign rise = frame_sync & ~frame_prev & (settle == 2'd3);

  // MISSING FRAME CLOCK
  logic [7:0] quiet;
  logic       missing_now;

  assign missing_now = ~rise & (quiet == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet         <= 8'd0;
      frame_missing <= 1'b0;
    end else begin
      if (rise)
        quiet <= 8'd0;
      else
        quiet <= quiet + 8'd1;
      if (rise)
        frame_missing <= 1'b0;
      else if (missing_now)
        frame_missing <= 1'b1;
    end
  end

  // EDGE ADMISSION
  // An edge that arrives while the previous one is still being applied waits in
  // held, so that its error is measured on the corrected phase.
  logic valid_a;
  logic valid_b;
  logic held;
  logic busy;
  logic take;

  assign busy = valid_a | valid_b;
  assign take = (rise | held) & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held <= 1'b0;
    else
      held <= (rise | held) & busy;
  end

  // ERROR CAPTURE
  // The frequency step is shifted as the error is taken, to keep the shifter
  // out of the cycle of the 33-bit subtraction.
  logic [31:0]        error;
  logic signed [31:0] error_ki;
  logic [4:0]         kp_a;
  logic               acquire;
  logic               error_clk;

  clk_gate u_error_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_a <= 1'b0;
    else
      valid_a <= take;
  end

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error    <= 32'd0;
      error_ki <= 32'sd0;
      kp_a     <= 5'd0;
    end else begin
      error    <= theta;
      error_ki <= signed'(theta) >>> ki;
      kp_a     <= kp;
    end
  end

  // CORRECTION
  logic signed [31:0] error_s;
  logic signed [31:0] error_kp;
  logic               error_huge;
  logic               error_small;
  logic               error_large;
  logic               acquire_a;
  logic [31:0]        phase_step;
  logic [32:0]        freq_sub;

  assign error_s     = signed'(error);
  assign error_kp    = error_s >>> kp_a;
  assign error_huge  = (error_s >= 32'sd1073741824) || (error_s <= -32'sd1073741824);
  assign error_small = (error_s < 32'sd134217728) && (error_s > -32'sd134217728);
  assign error_large = (error_s >= 32'sd268435456) || (error_s <= -32'sd268435456);
  assign acquire_a   = acquire | error_huge;
  assign phase_step  = acquire_a ? error : unsigned'(error_kp);

  logic [31:0] freq;

  assign freq_sub = {1'b0, freq} - {error_ki[31], unsigned'(error_ki)};

  logic        valid_b_acq;
  logic [31:0] adjust;
  logic [32:0] freq_next;
  logic        good_b;
  logic        bad_b;
  logic        step_clk;
  logic        adjust_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b     <= 1'b0;
      valid_b_acq <= 1'b0;
    end else begin
      valid_b     <= valid_a;
      valid_b_acq <= valid_a & acquire_a;
    end
  end

  clk_gate u_step_gate (
    .clk     (clk),
    .en      (valid_a),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_next <= 33'd0;
      good_b    <= 1'b0;
      bad_b     <= 1'b0;
    end else begin
      freq_next <= freq_sub;
      good_b    <= ~acquire_a & error_small;
      bad_b     <= error_large;
    end
  end

  // The phase step is applied for exactly one cycle, so the register also
  // loads in the cycle after valid_a to return to zero. Edges are taken at
  // least three cycles apart, so valid_a is low in that cycle.
  clk_gate u_adjust_gate (
    .clk     (clk),
    .en      (valid_a | valid_b),
    .test_en (scan_en),
    .gclk    (adjust_clk)
  );

  always_ff @(posedge adjust_clk or negedge rst_n) begin
    if (!rst_n)
      adjust <= 32'd0;
    else
      adjust <= valid_a ? phase_step : 32'd0;
  end

  // PHASE AND FREQUENCY
  logic [31:0] theta_next;
  logic [31:0] freq_clamped;

  assign theta_next = theta + freq - adjust;

  always_comb begin
    if (freq_next[32])
      freq_clamped = F_MIN;
    else if (freq_next[31:0] < F_MIN)
      freq_clamped = F_MIN;
    else if (freq_next[31:0] > F_MAX)
      freq_clamped = F_MAX;
    else
      freq_clamped = freq_next[31:0];
  end

  logic freq_load;
  logic freq_clk;

  assign freq_load = valid_b & ~valid_b_acq;

  clk_gate u_freq_gate (
    .clk     (clk),
    .en      (freq_load),
    .test_en (scan_en),
    .gclk    (freq_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      theta <= 32'd0;
    else
      theta <= theta_next;
  end

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n)
      freq <= DPLL_F0;
    else
      freq <= freq_clamped;
  end

  // ACQUISITION AND LOCK
  logic [2:0] good_count;
  logic [1:0] bad_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire    <= 1'b1;
      lock       <= 1'b0;
      good_count <= 3'd0;
      bad_count  <= 2'd0;
    end else if (missing_now) begin
      acquire    <= 1'b1;
      lock       <= 1'b0;
      good_count <= 3'd0;
      bad_count  <= 2'd0;
    end else begin
      if (valid_a)
        acquire <= 1'b0;
      if (valid_b) begin
        if (!good_b)
          good_count <= 3'd0;
        else if (good_count != 3'd7)
          good_count <= good_count + 3'd1;
        if (!bad_b)
          bad_count <= 2'd0;
        else if (bad_count != 2'd3)
          bad_count <= bad_count + 2'd1;
        if (good_b && good_count == 3'd7)
          lock <= 1'b1;
        else if (bad_b && bad_count == 2'd3)
          lock <= 1'b0;
      end
    end
  end

  // OUTPUT INSTANTS
  // The quarter after an acquisition is taken from the loaded phase one cycle
  // later; that cycle cannot be an instant, because the quarter is then nq - 1.
  logic quarter_reload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quarter_reload <= 1'b0;
    else
      quarter_reload <= valid_b_acq;
  end

  logic [1:0]  quarter;
  logic [1:0]  ahead;
  logic [1:0]  next_quarter;
  logic        tick_now;
  logic [29:0] remainder;
  logic [4:0]  position;

  assign quarter  = theta[31:30];
  assign ahead    = quarter - next_quarter;
  assign tick_now = ~ahead[1] & ~quarter_reload;

  logic instant_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_quarter <= 2'd1;
      tick         <= 1'b0;
      tick_lock    <= 1'b0;
    end else begin
      if (tick_now | quarter_reload)
        next_quarter <= quarter + 2'd1;
      tick      <= tick_now;
      tick_lock <= lock;
    end
  end

  // FRACTIONAL PHASE
  // Each stage loads only in the cycle that carries an instant, and mu is
  // read only from that pipeline slot.
  clk_gate u_instant_gate (
    .clk     (clk),
    .en      (tick_now),
    .test_en (scan_en),
    .gclk    (instant_clk)
  );

  always_ff @(posedge instant_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 30'd0;
      position  <= 5'd0;
    end else begin
      remainder <= (ahead == 2'd0) ? theta[29:0] : 30'd0;
      position  <= phase24 + 5'd1;
    end
  end

  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic [20:0] triple;
  logic [4:0]  position_1;
  logic [15:0] sub;
  logic [20:0] span;
  logic [16:0] scaled;
  logic        triple_clk;
  logic        span_clk;
  logic        scaled_clk;
  logic        mu_clk;

  assign sub = (triple[20:16] != 5'd0) ? 16'hFFFF : triple[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= tick;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  clk_gate u_triple_gate (
    .clk     (clk),
    .en      (tick),
    .test_en (scan_en),
    .gclk    (triple_clk)
  );

  always_ff @(posedge triple_clk or negedge rst_n) begin
    if (!rst_n) begin
      triple     <= 21'd0;
      position_1 <= 5'd0;
    end else begin
      triple     <= 21'(({2'b00, remainder} + {1'b0, remainder, 1'b0}) >> 11);
      position_1 <= position;
    end
  end

  clk_gate u_span_gate (
    .clk     (clk),
    .en      (valid_1),
    .test_en (scan_en),
    .gclk    (span_clk)
  );

  always_ff @(posedge span_clk or negedge rst_n) begin
    if (!rst_n)
      span <= 21'd0;
    else
      span <= {position_1, 16'd0} - {5'd0, sub};
  end

  clk_gate u_scaled_gate (
    .clk     (clk),
    .en      (valid_2),
    .test_en (scan_en),
    .gclk    (scaled_clk)
  );

  always_ff @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n)
      scaled <= 17'd0;
    else
      scaled <= 17'((33'(span) * 33'd2731) >> 16);
  end

  clk_gate u_mu_gate (
    .clk     (clk),
    .en      (valid_3),
    .test_en (scan_en),
    .gclk    (mu_clk)
  );

  always_ff @(posedge mu_clk or negedge rst_n) begin
    if (!rst_n)
      mu <= 16'd0;
    else
      mu <= scaled[16] ? 16'hFFFF : scaled[15:0];
  end

endmodule
