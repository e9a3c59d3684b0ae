// Slot and decimation-period position counters of the core timeline.
module slot_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rephase,          // frame-lane word boundary that sets the grid
  input  logic       rephase_late,     // that boundary was complete a cycle earlier
  output logic [1:0] slot,
  output logic [1:0] slot_next,        // slot of the next cycle
  output logic [4:0] phase24
);

  // REPHASE
  // The cycle after a rephase is slot 1, or slot 2 for a boundary that was
  // complete a cycle earlier, so the counters skip zero, one or two cycles
  // there. The position skips with the slot and stays a multiple of three
  // apart from it.
  logic [1:0] target;
  logic [3:0] skip_sum;
  logic [1:0] skip;
  logic [5:0] position_sum;
  logic [4:0] position_next;

  assign target   = rephase_late ? 2'd2 : 2'd1;
  assign skip_sum = 4'd5 + 4'(target) - 4'(slot);
  assign skip     = 2'(skip_sum % 4'd3);

  assign position_sum  = 6'(phase24) + 6'd1 + 6'(skip);
  assign position_next = (position_sum >= 6'd24) ? 5'(position_sum - 6'd24) : position_sum[4:0];

  always_comb begin
    if (rephase) begin
      slot_next = target;
    end else if (slot == 2'd2) begin
      slot_next = 2'd0;
    end else begin
      slot_next = slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase24 <= 5'd0;
    end else if (rephase) begin
      phase24 <= position_next;
    end else if (phase24 == 5'd23) begin
      phase24 <= 5'd0;
    end else begin
      phase24 <= phase24 + 5'd1;
    end
  end

endmodule
