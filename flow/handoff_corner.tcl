source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set corner $::env(CORNER)
foreach file [list $::env(HANDOFF_DB) $::env(SDC) $::env(SPEF)] {
  if {![file exists $file]} {
    flow_fail "$file is missing"
  }
}
read_db $::env(HANDOFF_DB)

# CONSTRAINTS
set ::clock_tree_built 1
fail_on_output "constraint matches nothing" {not found|does nothing|matches nothing|no .* match} {
  read_sdc $::env(SDC)
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# Sign-off's extraction leaves two kinds of net without wires: a port's net,
# which meets its pad by overlap, and an output that drives nothing. Any other
# driver without parasitics means that the SPEF is not of this database.
read_spef $::env(SPEF)
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text - count listed partial]} {
  flow_fail "the annotation report cannot be read"
}
set faults {}
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  if {$name eq "" || [llength [get_ports -quiet $name]] > 0} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [llength [get_ports -quiet -of_objects $net]] > 0 || [llength [get_pins -quiet -of_objects $net]] < 2} {
    continue
  }
  lappend faults $name
}
if {[llength $faults] > 0 || $partial > 0} {
  flow_fail "[llength $faults] drivers and $partial partly annotated drivers on routed nets without parasitics\
    in $::env(SPEF), such as [lindex $faults 0]"
}
flow_note "$count drivers without parasitics, all on port nets or driving nothing"
