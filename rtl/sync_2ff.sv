// Two-flop synchroniser built from kit flops so that both stages keep their names.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  sg13g2_dfrbp_1 u_meta (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (meta),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_sync (
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_n),
    .Q       (q),
    .Q_N     ()
  );

endmodule
