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

# PINS ON THE BOND PADS
# The database keeps the signal pins on Metal5, and the VDD and VSS pins where
# the core grid is fed, for the router and sign-off. The abstract gives each
# port a pin on every bond pad of its own instead, over the bond pad's
# passivation opening, which lies 2.135 um inside its edge in the cell's GDS.
# This session never writes the database back.
set bond_layer TopMetal2
set opening_inset [ord::microns_to_dbu 2.135]
set pads 0
set bonds {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  incr pads
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    flow_fail "pad [$inst getName] has no bond pad"
  }
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    flow_fail "bond pad [$bond getName] is on no port's net"
  }
  set box [$bond getBBox]
  set rect [odb::Rect]
  $rect init [expr {[$box xMin] + $opening_inset}] [expr {[$box yMin] + $opening_inset}] \
    [expr {[$box xMax] - $opening_inset}] [expr {[$box yMax] - $opening_inset}]
  lappend bonds [list [lindex [$net getBTerms] 0] $rect]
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
