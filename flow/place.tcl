source [file join [file dirname [info script]] common.tcl]

load_stage stitch
read_constraints
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]
insert_spare_cells

# REPAIR AND LEGALISATION
# The scan enable and other wide nets get their buffer trees here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_spare_cells

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/$stage/setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/$stage/hold.rpt
report_worst_slack -max > $build/$stage/summary.rpt
report_tns >> $build/$stage/summary.rpt
flow_note [format "worst setup slack %.3f ns, total negative slack %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]

global_connect
check_supply_pins

report_design_summary
save_stage
