// Demodulator: shared NCO, three-lane complex mixer and time-shared CIC decimator.
module demod #(
  parameter int ORDER = caramel_pkg::CIC_ORDER
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slot,
  input  logic [4:0]   phase24,
  input  logic [31:0]  theta,
  input  logic [5:0]   nco_mult,
  input  logic [4:0]   cic_shift,
  input  logic [95:0]  samples,
  output logic [255:0] dec_data,
  output logic         dec_load
);

  logic signed [13:0] cosine;
  logic signed [13:0] minus_sine;
  logic [5:0][13:0]   mixed;

  nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot       (slot),
    .theta      (theta),
    .nco_mult   (nco_mult),
    .cosine     (cosine),
    .minus_sine (minus_sine)
  );

  mixer u_mixer (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot       (slot),
    .samples    (samples),
    .cosine     (cosine),
    .minus_sine (minus_sine),
    .mixed      (mixed)
  );

  cic #(
    .ORDER (ORDER)
  ) u_cic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .phase24   (phase24),
    .cic_shift (cic_shift),
    .mixed     (mixed),
    .dec_data  (dec_data),
    .dec_load  (dec_load)
  );

endmodule
