// Free-running slot and decimation-period position counters of the core timeline.
module slot_counter (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] slot,
  output logic [4:0] phase24
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (slot == 2'd2) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase24 <= 5'd0;
    end else if (phase24 == 5'd23) begin
      phase24 <= 5'd0;
    end else begin
      phase24 <= phase24 + 5'd1;
    end
  end

endmodule
