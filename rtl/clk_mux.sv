// Clock multiplexer, b when sel is high.
module clk_mux (
  input  logic a,
  input  logic b,
  input  logic sel,
  output logic y
);

  sg13g2_mux2_2 u_mux (
    .A0 (a),
    .A1 (b),
    .S  (sel),
    .X  (y)
  );

endmodule
