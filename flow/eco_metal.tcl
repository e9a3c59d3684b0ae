set two_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [ord::dbu_to_microns [$wire getLength]]
}

proc find_or_fail {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    flow_fail "no [string tolower $kind] $name in the base database"
  }
  return $object
}

set cells_before [cell_places]

# PATCH
# Each row puts one pin on a net. Used spares leave their tie nets, and pins
# that the change takes over leave the nets they were on. Names are escaped
# as the database keeps them.
set file [open $::env(ECO_CONNECTIONS)]
set rows [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file

global_route -start_incremental
set changed {}
set created 0
foreach row $rows {
  lassign [split $row "\t"] inst_name pin net_name
  set inst [find_or_fail Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "no pin $pin on $inst_name"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set changed [$old getName] $old
  }
  if {$net_name eq ""} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {/ \\/ [ \\[ ] \\]} $net_name]]
    $net setSigType SIGNAL
    incr created
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set changed [$net getName] $net
  $inst setDoNotTouch 1
}
flow_note "[llength $rows] pins connected, $created new nets, [dict size $changed] nets changed"

# Tie nets that the used spares left keep their mark.
dict for {name net} $changed {
  if {[string match "$spare_prefix\_*_low" $name] || [string match "$spare_prefix\_*_high" $name]} {
    $net setDoNotTouch 1
  }
}

set lengths_before {}
dict for {name net} $changed {
  dict set lengths_before $name [wire_length $net]
}
if {[catch {global_route -end_incremental -congestion_report_file $build/$stage/congestion.rpt} message]} {
  flow_fail "global route overflows after the patch: $message"
}

# HELD WIRING
# The router moves wires of other nets to make way, dont_touch or not, and
# opens rings of wire wherever it finds them, so every other signal net is
# made special for the route, with its shapes as special wires, and gets its
# own wire back after it.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$shape getBox]
      odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  $wire detach
  $net setSpecial
  return [list $net $wire $swire]
}

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET} || [dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend held [hold_wire $net]
  }
}
flow_note "[llength $held] other nets held as special wiring"

# DETAILED ROUTE
set eco_layers $::env(ECO_LAYERS)
set eco_net_names [dict keys $changed]
run_hook eco_layers

set eco_route_options {}
run_hook eco_route
detailed_route -output_drc $build/$stage/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -verbose 1 {*}$eco_route_options
set antennas [check_antennas -report_file $build/$stage/antenna.rpt]

# Antennas left after the route are bridged in metal and routed again.
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  flow_note "$antennas nets break the antenna rules, metal repair round $round"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
  detailed_route -output_drc $build/$stage/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1 {*}$eco_route_options
  set antennas [check_antennas -report_file $build/$stage/antenna.rpt]
}
flow_note "$antennas nets break the antenna rules"
set violations [route_violations $build/$stage/route_drc.rpt]
flow_note "$violations router violations in the route"

foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

# The checker runs again on the whole database with its own wires back.
set violations [route_violations $build/$stage/route_drc.rpt check]
flow_note "$violations router violations on the whole database"

# CELLS AND WIRES
# No cell may be added, removed, moved, turned or resized.
set cells_after [cell_places]
set moved {}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $place} {
    lappend moved $name
  }
}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  flow_fail "[llength $moved] cells added, removed, moved or resized, such as [lrange $moved 0 4]"
}
flow_note "[dict size $cells_after] cells, none added, removed, moved or resized"
check_placement -verbose

set file [open $build/$stage/eco_wires.tsv w]
puts $file "net\tbefore_um\tafter_um"
dict for {name net} $changed {
  puts $file [format "%s\t%.2f\t%.2f" [string map {\\ {}} $name] [dict get $lengths_before $name] [wire_length $net]]
}
close $file

global_connect
check_supply_pins
report_design_summary
save_stage
write_sdc $build/$stage/$top.sdc

# FIGURES
# Port nets meet their pads' pins by overlap alone, which the extractor
# counts as open. The typical corner is written for the clock check only.
read_extracted_parasitics {slow fast} {typ}
report_clock_tree "after the change"
report_stage_timing
if {$violations > 0 || $antennas > 0} {
  flow_fail "$violations router violations and $antennas antenna nets are left"
}
