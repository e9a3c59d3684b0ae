source [file join [file dirname [info script]] common.tcl]

load_stage pdn
read_constraints
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

report_design_summary
save_stage
