source [file join [file dirname [info script]] common.tcl]

load_stage scan
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
check_supply_pins

set_voltage_domain -name CORE -power VDD -ground VSS
set ring_width 10.0

# CORE GRID
# Rails on Metal1, straps on TopMetal1 and a TopMetal2 mesh, with a ring on
# both top metals that is fed by the supply pads. Core straps on Metal5 cut
# the Metal1 to TopMetal1 via stacks of the rails beneath them (PDN-0179), so
# Metal5 carries supply over the SRAMs alone and is left to signals elsewhere.
# The core supply pads sit near the die corners, beyond the core's sides, so
# the ring runs just inside the pad ring and the top straps reach out to it.
# The west and east offsets leave room for the VSS pads' layer change. Keep
# -connect_to_pads: without it pdngen reports the macros' grids cut off from
# the rails (PSM-9098).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings 5.0 \
  -pad_offsets {20.0 8.0 20.0 8.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.6 -pitch 64.8 -offset 20.0 -extend_to_core_ring

# The TopMetal2 pairs are spaced and offset so that one VSS and one VDD stripe
# run exactly over the receiver's supply bars, which is where it is fed.
set rx [$block findInst $rx_macro]
set core_box [$block getCoreArea]
foreach net {VSS VDD} {
  set bar [[$rx findITerm $net] getBBox]
  set centre($net) [ord::dbu_to_microns [expr {([$bar yMin] + [$bar yMax]) / 2 - [$core_box yMin]}]]
}
set mesh_width 2.6
set mesh_pitch 64.8
if {$centre(VDD) <= $centre(VSS) + $mesh_width + 5.0} {
  flow_fail "receiver supply bars too close for the TopMetal2 mesh"
}
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$centre(VDD) - $centre(VSS) - $mesh_width}] -starts_with GROUND \
  -offset [expr {fmod($centre(VSS), $mesh_pitch)}] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 stripes cross them
# and rise to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_master -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# RECEIVER GRID
# The receiver's VDD and VSS bars on Metal5 along its north edge are joined
# by TopMetal1 stubs over the bars alone, which meet the TopMetal2 mesh.
define_pdn_grid -name receiver -macro -instances $rx_macro -grid_over_pg_pins \
  -halo {0.0 0.0 0.0 0.0} -voltage_domains CORE
add_pdn_stripe -grid receiver -layer TopMetal1 -width 2.6 -pitch 64.8 -offset 20.0
add_pdn_connect -grid receiver -layers {Metal5 TopMetal1}
add_pdn_connect -grid receiver -layers {TopMetal1 TopMetal2}

pdngen

# PAD STRAPS
# pdngen joins the ring to the pad ring's buses on the west and east sides
# alone, and to none of the supply pins of the north and south pads. Each
# core supply pad therefore gets a strap of the ring's width from its topmost
# core-side pin (TopMetal2 for vdd, TopMetal1 for vss) to its own ring.
# Sign-off reads no cut inside a pad, so every via stands outside the pads.
# A strap that would cross the other ring on its own layer changes layer in
# the gap between the pads and the ring.
set width [ord::microns_to_dbu $ring_width]
set die_box [$block getDieArea]
set pad_edge [ord::microns_to_dbu [expr {$pad_offset + $pad_depth}]]
set tech [ord::get_db_tech]
set other_layer(TopMetal1) [$tech findLayer TopMetal2]
set other_layer(TopMetal2) [$tech findLayer TopMetal1]

set ring_via NULL
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [$box getDX] == $width && [$box getDY] == $width} {
      set ring_via [$box getBlockVia]
    }
  }
}
if {$ring_via eq "NULL"} {
  flow_fail "no ring corner via to reuse for the pad straps"
}

# Ring side of a net that faces the pad: {layer near far}, in depth from the
# pad ring's core edge.
proc ring_side {net side} {
  set block [ord::get_db_block]
  set edge [ord::microns_to_dbu [expr {$::pad_offset + $::pad_depth}]]
  set die [[$block getDieArea] xMax]
  set found {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      switch $side {
        south {set near [expr {[$box yMin] - $edge}]; set far [expr {[$box yMax] - $edge}]; set long [expr {[$box getDX] > [$box getDY]}]}
        north {set near [expr {$die - $edge - [$box yMax]}]; set far [expr {$die - $edge - [$box yMin]}]; set long [expr {[$box getDX] > [$box getDY]}]}
        west  {set near [expr {[$box xMin] - $edge}]; set far [expr {[$box xMax] - $edge}]; set long [expr {[$box getDY] > [$box getDX]}]}
        east  {set near [expr {$die - $edge - [$box xMax]}]; set far [expr {$die - $edge - [$box xMin]}]; set long [expr {[$box getDY] > [$box getDX]}]}
      }
      if {$long && ($found eq {} || $near < [lindex $found 1])} {
        set found [list [$box getTechLayer] $near $far]
      }
    }
  }
  return $found
}

# Rectangle across the pad's centre line between two depths from the pad
# ring's core edge (negative depths lie inside the pad).
proc strap_box {side centre from to} {
  set die [[[ord::get_db_block] getDieArea] xMax]
  set edge [ord::microns_to_dbu [expr {$::pad_offset + $::pad_depth}]]
  set half [expr {$::width / 2}]
  set low [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  switch $side {
    south {return [list [expr {$centre - $half}] [expr {$edge + $low}] [expr {$centre + $half}] [expr {$edge + $high}]]}
    north {return [list [expr {$centre - $half}] [expr {$die - $edge - $high}] [expr {$centre + $half}] [expr {$die - $edge - $low}]]}
    west  {return [list [expr {$edge + $low}] [expr {$centre - $half}] [expr {$edge + $high}] [expr {$centre + $half}]]}
    east  {return [list [expr {$die - $edge - $high}] [expr {$centre - $half}] [expr {$die - $edge - $low}] [expr {$centre + $half}]]}
  }
}

proc add_via {swire box} {
  lassign $box x1 y1 x2 y2
  odb::dbSBox_create $swire $::ring_via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

# A pad's own supply pin is the one that reaches its bond side.
proc bonded {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape yMin] == 0} {
        return 1
      }
    }
  }
  return 0
}

# Strap pieces and vias of one pad pin for a strap centred at middle, as
# {layer rect} lists.
proc strap_pieces {side middle pin_layer pin_far ring_layer ring_near ring_far crossed_near} {
  set pieces {}
  set vias {}
  if {$crossed_near < $ring_near && $pin_layer eq $ring_layer} {
    set turn [list $::gap [expr {$::gap + $::width}]]
    lappend pieces [list $pin_layer [strap_box $side $middle $pin_far [lindex $turn 1]]]
    lappend pieces [list $::other_layer([$pin_layer getName]) [strap_box $side $middle [lindex $turn 0] $ring_far]]
    lappend vias [strap_box $side $middle {*}$turn]
  } else {
    lappend pieces [list $pin_layer [strap_box $side $middle $pin_far $ring_far]]
  }
  if {[lindex $pieces end 0] ne $ring_layer} {
    lappend vias [strap_box $side $middle $ring_near $ring_far]
  }
  return [list $pieces $vias]
}

# A piece must keep clear of the other net's wires and vias on its layer,
# and a via of the net's own vias, whose cuts would not line up.
proc near {box rect} {
  lassign $rect x1 y1 x2 y2
  expr {[$box xMin] < $x2 + $::gap && [$box xMax] > $x1 - $::gap && [$box yMin] < $y2 + $::gap && [$box yMax] > $y1 - $::gap}
}

proc clear_of {net other pieces vias} {
  set block [ord::get_db_block]
  foreach piece [concat $pieces [lmap via $vias {list TopMetal1 $via}] [lmap via $vias {list TopMetal2 $via}]] {
    lassign $piece layer rect
    set name [expr {[string match "TopMetal?" $layer] ? $layer : [$layer getName]}]
    foreach wire [[$block findNet $other] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || $name ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$box getTechLayer] getName] ne $name} {
          continue
        }
        if {[near $box $rect]} {
          return 0
        }
      }
    }
  }
  foreach rect $vias {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] && [near $box $rect]} {
          return 0
        }
      }
    }
  }
  return 1
}

set feeds {}
set straps 0
set gap [ord::microns_to_dbu 2.0]
set step [ord::microns_to_dbu 0.5]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "PAD_POWER"} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $pad_edge} {
    set side south
  } elseif {[$box yMin] >= [$die_box yMax] - $pad_edge} {
    set side north
  } elseif {[$box xMax] <= $pad_edge} {
    set side west
  } else {
    set side east
  }
  set start [expr {$side in {south north} ? [$box xMin] : [$box yMin]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS} || ![bonded $iterm]} continue
    set other [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]

    # Topmost core-side pin shape, as depths from the pad's core edge
    set pin {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {[$shape yMin] < [$master getHeight] / 2} continue
        if {$pin eq {} || [$layer getRoutingLevel] > [[lindex $pin 0] getRoutingLevel]} {
          set pin [list $layer [expr {[$shape yMax] - [$master getHeight]}] [expr {[$shape yMin] - [$master getHeight]}] [$shape xMin] [$shape xMax]]
        }
      }
    }
    if {$pin eq {}} {
      flow_fail "[$inst getName] has no core-side [$iterm getMTerm] pin"
    }
    lassign $pin pin_layer pin_near pin_far pin_low pin_high
    if {$pin_low + $pin_high != [$master getWidth]} {
      flow_fail "[$inst getName]: the core-side [[$iterm getMTerm] getName] pin is not centred"
    }
    lassign [ring_side [$net getName] $side] ring_layer ring_near ring_far
    lassign [ring_side $other $side] crossed_layer crossed_near crossed_far

    # The strap takes the place nearest the pad's centre that is clear of
    # the other net, since pdngen's own pad straps cross some of these pins.
    set placed 0
    set reach [expr {($pin_high - $pin_low - $width) / 2}]
    for {set try 0} {($try + 1) / 2 * $step <= $reach} {incr try} {
      set middle [expr {$start + [$master getWidth] / 2 + ($try % 2 ? -1 : 1) * ($try + 1) / 2 * $step}]
      lassign [strap_pieces $side $middle $pin_layer $pin_far $ring_layer $ring_near $ring_far $crossed_near] pieces vias
      if {[clear_of [$net getName] $other $pieces $vias]} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      flow_fail "no room for a strap from [$inst getName]/[[$iterm getMTerm] getName] to the ring"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach piece $pieces {
      lassign $piece layer rect
      odb::dbSBox_create $swire $layer {*}$rect STRIPE
      incr straps
    }
    foreach via $vias {
      add_via $swire $via
    }
    lappend feeds [list $net $pin_layer [strap_box $side $middle $pin_far $pin_near]]
  }
}
flow_note "$straps pad straps"

# SUPPLY PORTS
# Each supply net is a port of the chip with one pin on every pad of its
# own. VDD and VSS pins lie where their straps meet the pads, which is where
# sign-off feeds the grid. IOVDD and IOVSS have no wires beyond the pad ring,
# so their pins lie on the bond side, as those of the signal pads.
foreach name {VDD VSS IOVDD IOVSS} {
  set net [$block findNet $name]
  set port [odb::dbBTerm_create $net $name]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  set ports($name) $port
}
foreach feed $feeds {
  lassign $feed net layer rect
  set pin [odb::dbBPin_create $ports([$net getName])]
  odb::dbBox_create $pin $layer {*}$rect
  $pin setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "PAD_POWER"} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getNet] getName]
    if {$name ni {IOVDD IOVSS} || ![bonded $iterm]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape yMin] != 0 || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $rect
        set pin [odb::dbBPin_create $ports($name)]
        odb::dbBox_create $pin [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}
foreach name {VDD VSS IOVDD IOVSS} {
  set count [llength [$ports($name) getBPins]]
  if {$count == 0} {
    flow_fail "no pad pin for the $name port"
  }
  flow_note "$name port: $count pins"
}

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
check_supply_pins

report_design_summary
save_stage
