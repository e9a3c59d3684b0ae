# MODE
# test_mode high puts scan_clk on the core and SPI trees and takes every reset from rst_n, and
# scan_en high opens every clock gate and selects the scan inputs. rst_n is held inactive by the
# tester while the chains shift, because a reset would clear them.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# The receiver bus is not sampled while the capture flops take their scan inputs, so the
# receiver's clock pin is held still and its launch arcs stay out of shift timing.
set_case_analysis 0 [get_pins u_lvds_rx/DCO_P]

# SCAN CLOCK
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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

# TESTER PORTS
# The tester drives the scan inputs and strobes the scan outputs, which leave on out_data, at half
# the scan period from the scan_clk edge. It holds every other input still while the chains shift
# and strobes no other output, so those ports carry no budget here.
set_input_delay -clock scan_clk -max [expr {$scan_period / 2}] [get_ports scan_in[*]]
set_input_delay -clock scan_clk -min 0.0 [get_ports scan_in[*]]
set_output_delay -clock scan_clk -max [expr {$scan_period / 2}] [get_ports out_data[*]]
set_output_delay -clock scan_clk -min 0.0 [get_ports out_data[*]]

# ASYNCHRONOUS PORTS
# frame_clk enters the DPLL through its two-flop synchroniser and pll_lock is read without a
# clock, so each keeps the bound of one core period that it has in func, and frame_clk has no hold
# check.
set core_period 8.33
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
  set core_period $::env(CORE_PERIOD_NS)
}
set_max_delay $core_period -ignore_clock_latency -from [get_ports frame_clk]
set_false_path -hold -from [get_ports frame_clk]
set_max_delay $core_period -ignore_clock_latency -to [get_ports pll_lock]

# HELD PORTS
# MOSI still reaches its shift register's functional input while the chains shift, and out_clk and
# out_strobe still follow the core. The tester holds MOSI and samples neither output, so each path
# is bounded to one scan period, and MOSI has no hold check.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports spi_mosi]
set_false_path -hold -from [get_ports spi_mosi]
set_max_delay $scan_period -ignore_clock_latency -to [get_ports {out_clk out_strobe}]
