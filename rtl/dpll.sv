// Frame-clock phase loop, output instants and their fractional phase.
module dpll
  import caramel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  logic [31:0] error;
  logic [4:0]  kp_a;
  logic [4:0]  ki_a;
  logic        acquire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      error   <= 32'd0;
      kp_a    <= 5'd0;
      ki_a    <= 5'd0;
    end else begin
      valid_a <= take;
      if (take) begin
        error <= theta;
        kp_a  <= kp;
        ki_a  <= ki;
      end
    end
  end

  // CORRECTION
  logic signed [31:0] error_s;
  logic signed [31:0] error_kp;
  logic signed [31:0] error_ki;
  logic               error_huge;
  logic               error_small;
  logic               error_large;
  logic               acquire_a;
  logic [31:0]        phase_step;
  logic [32:0]        freq_sub;

  assign error_s     = signed'(error);
  assign error_kp    = error_s >>> kp_a;
  assign error_ki    = error_s >>> ki_a;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b     <= 1'b0;
      valid_b_acq <= 1'b0;
      adjust      <= 32'd0;
      freq_next   <= 33'd0;
      good_b      <= 1'b0;
      bad_b       <= 1'b0;
    end else begin
      valid_b     <= valid_a;
      valid_b_acq <= valid_a & acquire_a;
      adjust      <= valid_a ? phase_step : 32'd0;
      if (valid_a) begin
        freq_next <= freq_sub;
        good_b    <= ~acquire_a & error_small;
        bad_b     <= error_large;
      end
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= 32'd0;
      freq  <= DPLL_F0;
    end else begin
      theta <= theta_next;
      if (valid_b & ~valid_b_acq)
        freq <= freq_clamped;
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_quarter <= 2'd1;
      tick         <= 1'b0;
      tick_lock    <= 1'b0;
      remainder    <= 30'd0;
      position     <= 5'd0;
    end else begin
      if (tick_now | quarter_reload)
        next_quarter <= quarter + 2'd1;
      tick      <= tick_now;
      tick_lock <= lock;
      remainder <= (ahead == 2'd0) ? theta[29:0] : 30'd0;
      position  <= phase24 + 5'd1;
    end
  end

  // FRACTIONAL PHASE
  // The product by 2731 is split over two stages as 85 * 32 + 11.
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic [20:0] triple;
  logic [4:0]  position_1;
  logic [15:0] sub;
  logic [20:0] span;
  logic [27:0] upper;
  logic [24:0] lower;
  logic [16:0] scaled;

  assign sub     = (triple[20:16] != 5'd0) ? 16'hFFFF : triple[15:0];
  assign scaled  = 17'(({upper, 5'd0} + 33'(lower)) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1    <= 1'b0;
      valid_2    <= 1'b0;
      valid_3    <= 1'b0;
      triple     <= 21'd0;
      position_1 <= 5'd0;
      span       <= 21'd0;
      upper      <= 28'd0;
      lower      <= 25'd0;
      mu         <= 16'd0;
    end else begin
      valid_1    <= tick;
      valid_2    <= valid_1;
      valid_3    <= valid_2;
      triple     <= 21'(({2'b00, remainder} + {1'b0, remainder, 1'b0}) >> 11);
      position_1 <= position;
      span       <= {position_1, 16'd0} - {5'd0, sub};
      upper      <= 28'(span) * 28'd85;
      lower      <= 25'(span) * 25'd11;
      if (valid_3)
        mu <= scaled[16] ? 16'hFFFF : scaled[15:0];
    end
  end

endmodule
