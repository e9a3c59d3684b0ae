# The deep-buffer derivative: 1024-word SRAMs, 336.46 um tall, whose read
# settles 7.12 to 7.25 ns after the clock at the slow corner (plan, section
# Deep-buffer derivative). Only what differs from flow/settings.tcl stands
# here.

# MACROS
# Four SRAMs on each side of the receiver, in columns of facing pairs
# (lower, upper) from the west core edge to the east one.
set sram_master      RM_IHPSG13_1P_1024x16_c2_bm_bist
set sram_arrangement beside_rx
set sram_columns     {0 1 2 3 4 5 6 7}

# CORE
# The smallest core whose sides leave room for a block of four SRAMs beside
# the receiver.
set core_utilization 54.0

# CLOCK TREE
# The SRAM clocks leave CLK_OUT through a test mux of their own, ahead of the
# trunk, and reach each facing pair through a group buffer and one pair
# buffer, so that the SRAMs run far enough ahead of their read-data
# registers for a one-cycle read.
set sram_clock_source receiver
set sram_groups      {west {0 1 2 3} east {4 5 6 7}}
set sram_group_buffer sg13g2_buf_16
set sram_pair_buffer sg13g2_buf_8
set sram_capture_delay sg13g2_buf_1   ;# ahead of each SRAM's read-data gates
