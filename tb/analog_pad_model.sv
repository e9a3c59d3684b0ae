// Simulation model of the analog pad that carries the pad level to padres.
module sg13g2_IOPadAnalog (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss,
  input wire pad,
  inout wire padres
);

  // Every analog pad of this chip is an input to the receiver macro, so one
  // direction is enough, and it avoids the two-way assignment loop that the
  // simulator leaves undriven.
  assign padres = pad;

endmodule
