// Resampler: frame-clock loop, Farrow interpolator and output framer.
module resampler (
  input  logic         clk,
  input  logic         farrow_clk,
  input  logic         framer_clk,
  input  logic         rst_n,
  input  logic         shared_rst_n,
  input  logic         scan_en,
  input  logic [4:0]   phase24,
  input  logic         frame_clk,
  input  logic [4:0]   kp,
  input  logic [4:0]   ki,
  input  logic         frame_strobe,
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
  logic        datapath_rst_n;

  // The loop keeps tracking while the datapath is held in reset.
  assign datapath_rst_n = rst_n & shared_rst_n;

  dpll u_dpll (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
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
    .rst_n    (datapath_rst_n),
    .scan_en  (scan_en),
    .dec_data (dec_data),
    .dec_load (dec_load),
    .start    (start),
    .mu       (mu),
    .y        (y),
    .y_valid  (y_valid),
    .y_first  (y_first)
  );

  out_framer u_framer (
    .clk          (framer_clk),
    .payload_clk  (clk),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en),
    .tick         (tick),
    .tick_lock    (tick_lock),
    .y            (y),
    .y_valid      (y_valid),
    .y_first      (y_first),
    .frame_strobe (frame_strobe),
    .start        (start),
    .overrun      (overrun),
    .bus_data     (bus_data),
    .bus_strobe   (bus_strobe),
    .bus_clk      (bus_clk)
  );

endmodule
