// Behavioural model of the serial-LVDS receiver macro, fed from adc_lanes_pkg.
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
  output logic [143:0] RX_DATA,
  output wire          CLK_OUT
);

  real          last_edge_ns;
  real          cycle_ns;
  logic [143:0] sampled;

  initial begin
    last_edge_ns = -1.0;
    RX_DATA = '0;
  end

  assign CLK_OUT = DCO_P;

  // Each edge presents the samples of the cycle that it ends.
  always @(posedge DCO_P) begin
    cycle_ns = adc_lanes_pkg::period_ns;
    if (last_edge_ns >= 0.0 && $realtime - last_edge_ns < 2.0 * cycle_ns)
      cycle_ns = $realtime - last_edge_ns;
    sampled = adc_lanes_pkg::capture($realtime - cycle_ns, cycle_ns);
    last_edge_ns = $realtime;
    adc_lanes_pkg::cfg = CFG;
    adc_lanes_pkg::clock_edges++;
    RX_DATA <= #1.0 sampled;
  end

endmodule
