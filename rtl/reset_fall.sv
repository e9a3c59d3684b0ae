// Falling-edge release of the reset for flops that capture on the falling edge.
module reset_fall (
  input  logic clk_n,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_fall_n
);

  logic released;

  sg13g2_dfrbp_1 u_release (
    .CLK     (clk_n),
    .D       (1'b1),
    .RESET_B (rst_n),
    .Q       (released),
    .Q_N     ()
  );

  // In test mode the reset passes straight through, so that shifting through
  // the release flop resets nothing.
  clk_mux u_bypass (
    .a   (released),
    .b   (rst_n),
    .sel (test_mode),
    .y   (rst_fall_n)
  );

endmodule
