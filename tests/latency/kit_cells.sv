// Functional models of the kit cells in the chip top, as their Liberty functions give them.
module sg13g2_dfrbp_1 (output logic Q, output wire Q_N, input wire CLK, input wire D, input wire RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_inv_2 (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  logic enable;
  always_latch
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_IOPadIn (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss, input wire pad, output wire p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss, output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadIOVdd (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule

module sg13g2_IOPadIOVss (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule

module sg13g2_IOPadVdd (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule

module sg13g2_IOPadVss (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule
