# MODE
# test_mode low selects the receiver clock and the synchronised resets, and scan_en low keeps every
# clock gate under its own enable and every scan flop on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CORE CLOCK
# The analog pad has no timing arc from pad to padres, so the clock is also defined on the macro
# pin that padres feeds. Both sources carry the same edge, and the tree is then rooted at CLK_OUT
# through the macro's DCO_P to CLK_OUT arc.
# The period is the 120 MHz grade's unless CORE_PERIOD_NS names another grade's, such as 6.66 ns
# for 50 MS/s ADCs. Every bound below that follows the core clock takes it from here.
set core_period 8.33
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
  set core_period $::env(CORE_PERIOD_NS)
}
create_clock -name core_clk -period $core_period [list [get_ports adc_dco_p] [get_pins u_lvds_rx/DCO_P]]

# OUTPUT BUS CLOCK
# The master is named because the timer otherwise searches the whole fan-in of the divider's
# gated clock for it, which does not finish on this netlist.
set divider [get_pins u_resamp/u_framer/bus_clk*/CLK]
create_generated_clock -name out_clk -source $divider -master_clock core_clk -divide_by 2 [get_ports out_clk]

# SPI CLOCK
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# ALL CLOCKS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Before the tree the timer gives out_clk no latency, while the bus data already pass through
# their pads, so out_clk takes the slow-corner delay of the divider flop and its pad at 10 pF
# as an estimate. The estimates are removed with the tree, because a second reading keeps them.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  unset_clock_latency -source [get_clocks out_clk]
  unset_clock_latency [get_pins u_skew*/u_sram/u_macro/A_CLK]
} else {
  set_clock_latency -source 4.8 [get_clocks out_clk]
  # Each SRAM is clocked ahead of the registers at the leaves, and placement times its pins so.
  # The flow takes the base product's 0.8 ns from the trunk for both products. The derivative's
  # SRAMs lead by 1.6 to 1.9 ns once its tree is built, and SRAM_LEAD_NS=1.6 times its placement
  # so for a report; placed with that lead, its tree came out over the insertion limit (plan,
  # section Clock tree of the derivative).
  set sram_lead 0.8
  if {[info exists ::env(SRAM_LEAD_NS)] && $::env(SRAM_LEAD_NS) ne ""} {
    set sram_lead $::env(SRAM_LEAD_NS)
  }
  set_clock_latency -$sram_lead [get_pins u_skew*/u_sram/u_macro/A_CLK]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set digital_inputs [get_ports {spi_sclk spi_cs_n spi_mosi frame_clk rst_n test_mode scan_en scan_clk scan_in[*]}]
set digital_outputs [get_ports {out_data[*] out_strobe out_clk spi_miso pll_lock}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
# Every port net also carries its 70 um bond pad, which extraction leaves
# out. Its lowest plate and the edges of those above make about 0.15 pF at
# the maximum corner (make bond-pad-load), taken here as 0.2 pF.
set bond_pad_load 0.2
set_load [expr {10.0 + $bond_pad_load}] $digital_outputs
set_load $bond_pad_load $digital_inputs

# ANALOG PADS
# The kit's analog pad model loops its pad pin onto itself through a 1000 ns placeholder arc.
# The pad is a plain wire to the receiver, so the arc is cut to keep that loop out of the timer.
set analog_pads [get_cells {u_pad_adc_* u_pad_rx_*}]
set_disable_timing -from pad -to pad $analog_pads

# The placeholder arc is the same at every corner, so the pad counts as a typical-only view.
set_timing_derate -early 0.90 -cell_delay $analog_pads
set_timing_derate -late 1.10 -cell_delay $analog_pads

# RECEIVER BUS
# RX_DATA is launched by the macro's DCO_P arcs and captured on the falling edge of the channel
# clocks, so it needs no constraint of its own.

# OUTPUT BUS
# Data and strobe change on the core_clk edge that raises out_clk, and are judged against that
# same out_clk edge at the pins. The multicycles move the setup and hold checks onto that edge.
set bus_ports [get_ports {out_data[*] out_strobe}]
set_output_delay -clock out_clk -max -1.5 $bus_ports
set_output_delay -clock out_clk -min 1.5 $bus_ports
set_multicycle_path 0 -setup -start -to $bus_ports
set_multicycle_path -1 -hold -start -to $bus_ports

# SPI PORT
# MOSI and CS_N are sampled on the rising edge. MISO is launched on the falling edge and sampled
# by the host on the next rising edge, so a 13 ns output delay leaves 12 ns from the falling edge.
set_input_delay -clock spi_sclk -max 37.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 2.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 13.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# In mode 0 SCLK is low while CS_N is high, so the first edge after CS_N falls is a rising one
# and the falling-edge flops first clock a full period after it. Their recovery from the CS_N
# reset is moved to that edge, and removal stays where it was.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]

# SPI AND CORE CROSSINGS
# Writes and read requests cross as toggles through two-flop synchronisers with the address and
# data held beside them, and read data come back in a register that the core holds for the
# whole data phase. Every path between the two clocks is bounded to one core period, so held
# data settle before the toggle that qualifies them leaves its synchroniser. Hold is not
# meaningful between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# ASYNCHRONOUS INPUTS
# frame_clk enters the DPLL through a two-flop synchroniser, and rst_n is asserted asynchronously
# and released through the reset synchroniser. Neither has a clock at the board, so each path is
# bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {frame_clk rst_n}]
set_false_path -hold -from [get_ports {frame_clk rst_n}]

# SCAN INPUTS
# The first flop of each chain takes scan_in only while scan_en is high, which this mode holds
# low, so the pad path gets a bound of one scan period, the 40 ns of the shift mode, and no hold
# check. Shift mode times it against scan_clk with the tester's window.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]

# STATUS OUTPUT
# pll_lock changes only when the loop locks or unlocks, and the probe reads it without a clock,
# so its pad path gets a bound of one core period in place of an output delay.
set_max_delay $core_period -ignore_clock_latency -to [get_ports pll_lock]
