# Maps the logic of a metal-only change onto the spare cell types alone.
set out $::env(ECO_MAP_OUT)

read_liberty $::env(ECO_MAP_LIB)
set_dont_use [get_lib_cells *]
unset_dont_use $::env(ECO_MAP_CELLS)
set_thread_count 1

# The new register keeps its name and polarity, as in the resynthesized
# netlist, and constants come from tie cells, of which every spare set has two.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port
set_port_buffer -none

read_rtl -top $::env(ECO_MAP_TOP) {*}$::env(ECO_MAP_RTL)
synthesize -goal area

report_cell_usage > [file rootname $out].cells.rpt
write_netlist -flat $out
