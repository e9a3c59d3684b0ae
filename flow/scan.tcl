source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# Every scan flop takes its enable from the scan_en pad, as the clock gates do.
set enable_net NULL
set port [$block findBTerm scan_en]
foreach iterm [[$port getNet] getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isPad]} {
    set enable_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$enable_net eq "NULL"} {
  flow_fail "no core net behind the scan_en pad"
}

# FLOP SWAP
# Each plain flop is rebuilt as its scan twin under the same name, with the
# same connections. The scan data pin reads the flop's own output until the
# chains are stitched after global placement.
array set twin $scan_twins
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists twin($plain)]} {
    continue
  }
  set scan_master [$db findMaster $twin($plain)]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$inst findITerm SCD] connect [$output getNet]
  [$inst findITerm SCE] connect $enable_net
  incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
  if {[info exists twin([[$inst getMaster] getName])]} {
    incr plain_left
  }
}
if {$swapped == 0 || $plain_left > 0} {
  flow_fail "$swapped flops swapped, $plain_left plain flops left"
}
flow_note "$swapped flops swapped to scan flops"

report_design_summary
save_stage
