set two_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

load_stage groute
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook repair

# DETAILED ROUTE
# Fill cells go in first, so that the router sees the rows as they will be.
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $build/$stage/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -verbose 1

# A second round of antenna repair, only where the routes still break the
# rules, and the touched nets routed again.
set antennas [check_antennas -report_file $build/$stage/antenna.rpt]
if {$antennas > 0} {
  flow_note "$antennas nets break the antenna rules after the first route"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement -verbose
  detailed_route -output_drc $build/$stage/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1
  set antennas [check_antennas -report_file $build/$stage/antenna.rpt]
}
flow_note "$antennas nets break the antenna rules"

# ROUTER CHECK
set violations [route_violations $build/$stage/route_drc.rpt]
flow_note "$violations router violations"

# The database and the DEF are written before extraction, which drops the
# router's patches.
global_connect
check_supply_pins
report_design_summary
save_stage

# FIGURES
# Port nets meet their pads' pins by overlap alone, which the extractor
# counts as open.
read_extracted_parasitics {slow fast}
report_clock_tree "after detailed route"
report_stage_timing
report_hold_buffers
if {$violations > 0 || $antennas > 0} {
  flow_fail "$violations router violations and $antennas antenna nets are left"
}
