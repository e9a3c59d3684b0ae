// Serial-LVDS receiver macro, a black box with its pin list alone.
(* blackbox *)
module lvds_rx (
  inout  wire          DCO_P,
  inout  wire          DCO_N,
  inout  wire          FCO_P,
  inout  wire          FCO_N,
  inout  wire  [7:0]   D_P,
  inout  wire  [7:0]   D_N,
  inout  wire          AVDD,
  inout  wire          AVSS,
  input  wire  [19:0]  CFG,
  output wire  [143:0] RX_DATA,
  output wire          CLK_OUT
);
endmodule
