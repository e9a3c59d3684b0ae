// Clock inverter for the falling-edge capture branches.
module clk_inv (
  input  logic a,
  output logic y
);

  sg13g2_inv_2 u_inv (
    .A (a),
    .Y (y)
  );

endmodule
