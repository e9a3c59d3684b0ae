# Ports of eco/revision2.sv bound to release 1.1's final netlist. An input
# takes a net, an output either names its new net or takes over pins, each
# from the net it was on. Each net named here is wired on Metal1 to Metal3
# alone, so that rerouting it leaves the upper metal masks as they are.
#
# Some nets stand in for others of the same function that have Metal4 wire:
# the clock leaf has 7 sinks, under the fanout limit of 8 (soft_rst's leaf
# has 8), the reset net comes from the same reset mux as soft_rst's through
# another buffer branch, and wr_data[1] and rd_addr[6:4] == 0 are taken
# from their hold buffer chains.
#
# port            kind  final netlist                was
clk               net   clknet_leaf_39__1156_
rst_n             net   net8224
ctrl_write        net   u_regs/_1152_
write_bit1        net   net10997
addr_0            net   u_regs/rd_addr[0]
addr_1            net   u_regs/rd_addr[1]
addr_3_2_zero     net   u_regs/_0025_
addr_6_4_zero     net   net11470
addr_info_half    net   u_regs/_0192_
read_bit1         net   u_regs/_0282_
read_bit8_n       net   u_regs/_0364_
read_bit9         net   u_regs/_0378_
strobe_next       net   u_resamp/u_framer/_1073_
word_load         net   u_resamp/u_framer/_0023_
frame_strobe      name  u_regs/frame_strobe
read_bit1_new     pin   u_regs/_1445_/A              u_regs/_0282_
read_bit8_new_n   pin   u_regs/_1529_/A              u_regs/_0364_
read_bit9_new     pin   u_regs/_1541_/A1             u_regs/_0378_
strobe_next_new   pin   u_resamp/u_framer/bus_strobe$_DFFE_PN0P_/D  u_resamp/u_framer/_1073_

# The register's input mux stands in set 28, about 200 um from the register,
# so that the CTRL write strobe meets hold in the shift mode, where it is
# launched from the SPI side of scan_clk.
frame_strobe$_DFFE_PN0P_/D  place  spare_28_mux2_0
