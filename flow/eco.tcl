set two_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

load_stage droute
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook repair
set block [ord::get_db_block]

# EXTRACTED TIMING
# Hold was repaired on estimated wires, so it is timed again on the routed
# ones, in both modes and at both corners.
read_extracted_parasitics {slow fast}
report_clock_tree "on extracted wires"
add_shift_scenes 1
report_stage_timing before_eco

# Each net's pins and the places of their cells, to find the nets whose
# wires the repair makes wrong.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terms [lmap iterm [$net getITerms] {list [$iterm getId] {*}[[$iterm getInst] getLocation]}]
    dict set pins [$net getId] [lsort $terms]
  }
  return $pins
}

# HOLD REPAIR
remove_fillers
set before [net_pins]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set changed 0
dict for {id pins} [net_pins] {
  if {![dict exists $before $id] || [dict get $before $id] ne $pins} {
    set net [odb::dbNet_getNet $block $id]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
flow_note "$changed nets changed by the repair"
if {[catch {global_route -end_incremental -congestion_report_file $build/$stage/congestion.rpt} message]} {
  flow_fail "global route overflows after the repair: $message"
}

# DETAILED ROUTE
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $build/$stage/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -verbose 1
set antennas [check_antennas -report_file $build/$stage/antenna.rpt]
flow_note "$antennas nets break the antenna rules"
set violations [route_violations $build/$stage/route_drc.rpt]
flow_note "$violations router violations"

global_connect
check_supply_pins
report_design_summary
save_stage

# FIGURES
read_extracted_parasitics {slow fast}
foreach corner {slow fast} {
  read_spef -name ${corner}_wires $build/$stage/$corner.spef
}
report_stage_timing
report_hold_buffers
if {$violations > 0 || $antennas > 0} {
  flow_fail "$violations router violations and $antennas antenna nets are left"
}
