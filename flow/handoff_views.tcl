source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF)
set work $build/$stage
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# NETLISTS
# Cells with no signal pin (fill, I/O fill, corners, supply pads) are left out,
# as sign-off leaves them out of its own netlists. The netlist with supply pins
# keeps the supply pads, which hold the chip's supply ports.
set physical {}
set supply_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists seen([$master getName])]} {
    continue
  }
  set seen([$master getName]) 1
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals > 0} {
    continue
  }
  if {[$master getType] eq "PAD_POWER"} {
    lappend supply_pads [$master getName]
  } else {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [concat $physical $supply_pads] $handoff/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff/$top.pg.v
flow_note "netlists without [lsort $physical], the one without supply pins also without [lsort $supply_pads]"

# PINS AT THE BOND EDGE
# The database keeps the signal pins on Metal5, and the VDD and VSS pins where
# the core grid is fed, for the router and sign-off. The abstract gives each
# port a pin on every pad of its own instead, on the TopMetal2 strip along the
# pad's outer edge, where a bond pad meets it. The GDS has no bond pads. This
# session never writes the database back.
set bond_layer TopMetal2
set pads 0
set bonds {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  incr pads
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0 || [[$box getTechLayer] getName] ne $bond_layer} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $rect
        lappend found [list [lindex [$net getBTerms] 0] $rect]
      }
    }
  }
  if {[llength $found] != 1} {
    flow_fail "pad [$inst getName] has [llength $found] $bond_layer shapes on a port's net at its outer edge, not one"
  }
  lappend bonds {*}$found
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
set layer [[ord::get_db_tech] findLayer $bond_layer]
set expected [open $work/pins.tsv w]
foreach bond $bonds {
  lassign $bond bterm rect
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
  set microns [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $value}]
  puts $expected [join [list [$bterm getName] $bond_layer {*}$microns] "\t"]
}
close $expected

set bare {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend bare [$bterm getName]
  }
}
if {[llength $bare] > 0} {
  flow_fail "ports on no pad: $bare"
}
flow_note "[llength [$block getBTerms]] ports with [llength $bonds] pins on $pads pads"

# ABSTRACT
write_abstract_lef $work/$top.raw.lef
