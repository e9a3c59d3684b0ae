// Resampler: frame-clock loop, Farrow interpolator and output framer.
module resampler (
  input  logic         clk,
  input  logic         farrow_clk,
  input  logic         framer_clk,
  input  logic         rst_n,
  input  logic [4:0]   phase24,
  input  logic         frame_clk,
  input  logic [4:0]   kp,
  input  logic [4:0]   ki,
  input  logic [255:0] dec_data,
  input  logic         dec_load,
  output logic [31:0]  theta,
  output logic         lock,
  output logic         frame_missing,
  output logic         overrun,
  output logic [23:0]  bus_data,
  output logic         bus_strobe,
  output logic         bus_clk
);

  logic        tick;
  logic        tick_lock;
  logic [15:0] mu;
  logic        start;
  logic [15:0] y;
  logic        y_valid;
  logic        y_first;

  dpll u_dpll (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase24       (phase24),
    .frame_clk     (frame_clk),
    .kp            (kp),
    .ki            (ki),
    .theta         (theta),
    .lock          (lock),
    .frame_missing (frame_missing),
    .tick          (tick),
    .tick_lock     (tick_lock),
    .mu            (mu)
  );

  farrow u_farrow (
    .clk      (farrow_clk),
    .rst_n    (rst_n),
    .dec_data (dec_data),
    .dec_load (dec_load),
    .start    (start),
    .mu       (mu),
    .y        (y),
    .y_valid  (y_valid),
    .y_first  (y_first)
  );

  out_framer u_framer (
    .clk        (framer_clk),
    .rst_n      (rst_n),
    .tick       (tick),
    .tick_lock  (tick_lock),
    .y          (y),
    .y_valid    (y_valid),
    .y_first    (y_first),
    .start      (start),
    .overrun    (overrun),
    .bus_data   (bus_data),
    .bus_strobe (bus_strobe),
    .bus_clk    (bus_clk)
  );

endmodule
