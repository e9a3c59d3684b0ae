# The deep-buffer derivative: 1024-word SRAMs, 336.46 um tall, whose read
# settles 7.12 to 7.25 ns after the clock at the slow corner (plan, section
# Deep-buffer derivative). Only what differs from flow/settings.tcl stands
# here.

# MACROS
set sram_master      RM_IHPSG13_1P_1024x16_c2_bm_bist

# CLOCK TREE
# The SRAM clocks leave the core clock at the test mux, ahead of the trunk,
# through a root buffer beside the mux and one buffer at the centre of each
# SRAM group, so that the SRAMs run far enough ahead of their read-data
# registers for a one-cycle read.
set sram_clock_source root
set sram_group_buffer sg13g2_buf_16
