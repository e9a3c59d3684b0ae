// Revision 2 logic over the nets of release 1.1's final netlist, built from spare cells.
module revision2 (
  input  logic clk,             // ungated core clock, a leaf of u_regs
  input  logic rst_n,           // chip reset, as u_regs/soft_rst takes it
  input  logic ctrl_write,      // write to CTRL
  input  logic write_bit1,      // wr_data[1]
  input  logic addr_0,          // rd_addr[0]
  input  logic addr_1,          // rd_addr[1]
  input  logic addr_3_2_zero,   // rd_addr[3:2] == 0
  input  logic addr_6_4_zero,   // rd_addr[6:4] == 0
  input  logic addr_info_half,  // rd_addr[6:4] == 0 and rd_addr[1:0] == 1
  input  logic read_bit1,       // read value, bit 1
  input  logic read_bit8_n,     // INFO term of read value bit 8, low when taken
  input  logic read_bit9,       // read value, bit 9
  input  logic strobe_next,     // next state of bus_strobe in release 1.1
  input  logic word_load,       // framer loads a word at this edge
  output logic frame_strobe,
  output logic read_bit1_new,
  output logic read_bit8_new_n,
  output logic read_bit9_new,
  output logic strobe_next_new
);

  logic read_info;
  logic read_ctrl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_strobe <= 1'b0;
    end else if (ctrl_write) begin
      frame_strobe <= write_bit1;
    end
  end

  // READ BACK
  // INFO reads 0x0283: bit 8 loses its INFO term and bit 9 gains one. CTRL
  // reads FRAME_STROBE at bit 1, where release 1.1 read 0 for CTRL.
  assign read_info       = addr_info_half & addr_3_2_zero;
  assign read_ctrl       = addr_6_4_zero & addr_3_2_zero & addr_1 & ~addr_0;
  assign read_bit1_new   = read_ctrl ? frame_strobe : read_bit1;
  assign read_bit8_new_n = read_bit8_n | read_info;
  assign read_bit9_new   = read_bit9 | read_info;

  // FRAMER
  // Release 1.1 strobes word 0 alone; with FRAME_STROBE set every loaded
  // word is strobed too.
  assign strobe_next_new = strobe_next | (frame_strobe & word_load);

endmodule
