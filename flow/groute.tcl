set two_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

load_stage cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook repair
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# TRACKS
# The default tracks miss the cells' grid, so every signal layer takes the
# site width across and a ninth of the row height along the rows.
foreach name $track_layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# RECEIVER ANTENNA CELLS
# The receiver's abstract has no antenna areas, so the router cannot see what
# its pins can take. A diode stands beside each input that core logic drives
# and beside each cell that the receiver drives. Pins wired to the analog pads
# are protected by the pads' own diodes.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  set name "rx_antenna_$::diodes"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

set rx [$block findInst $rx_macro]
set rx_box [$rx getBBox]
set halo [ord::microns_to_dbu [expr {$rx_halo + 1.0}]]
foreach iterm [$rx getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set on_pad 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] isPad]} {
      set on_pad 1
    }
  }
  if {$on_pad} {
    continue
  }
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    add_diode $net $x [expr {[$rx_box yMax] + $halo}]
  } else {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $rx} {
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
flow_note "$diodes antenna cells at the receiver's pins"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $build/$stage/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -guide_file $build/$stage/$top.guide} message]} {
  flow_fail "global route overflows: $message (see $congestion)"
}
estimate_parasitics -global_routing
report_clock_tree "at global route"
report_stage_timing before_repair

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
report_clock_tree "after setup repair"
add_shift_scenes
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
  flow_fail "global route overflows after repair: $message (see $congestion)"
}
check_placement -verbose

# ANTENNAS
estimate_parasitics -global_routing
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
flow_note "[check_antennas -report_file $build/$stage/antenna.rpt] nets break the antenna rules on global routes"

# FIGURES
estimate_parasitics -global_routing
report_overflow
report_stage_timing
report_hold_buffers
global_connect
check_supply_pins

report_design_summary
save_stage
