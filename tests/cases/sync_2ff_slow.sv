// Synchroniser of eight stages in place of two, as a bad input for the latency bench.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [7:0] stages;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stages <= '0;
    else stages <= {stages[6:0], d};

  assign q = stages[7];

endmodule
