// Reset synchroniser with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage;

  sg13g2_dfrbp_1 u_stage (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n),
    .Q       (stage),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_release (
    .CLK     (clk),
    .D       (stage),
    .RESET_B (rst_n),
    .Q       (rst_sync_n),
    .Q_N     ()
  );

endmodule
