source [file join [file dirname [info script]] handoff_corner.tcl]

# TIMING MODEL
# The constraints come without the board's driving cells, so that the model's
# inputs are timed with whatever drives them where the chip is used.
set model $::env(MODEL)
set library [file rootname [file tail $model]]
write_timing_model -library_name $library -cell_name $top $model

# READ BACK
read_liberty $model
set cell [get_lib_cells -quiet $library/$top]
if {[llength $cell] != 1} {
  flow_fail "$model holds no cell $top"
}
set ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output bidirect tristate}} {
    lappend ports [get_full_name $port]
  }
}
set pins [lmap pin [get_lib_pins -quiet $library/$top/*] {get_full_name $pin}]
set missing {}
foreach port $ports {
  if {[lsearch -exact $pins $port] < 0} {
    lappend missing $port
  }
}
if {[llength $missing] > 0 || [llength $pins] != [llength $ports]} {
  flow_fail "$model has [llength $pins] pins for [llength $ports] ports, missing [lrange $missing 0 4]"
}

# Every output of the chip is driven from a clock, so each must have an arc.
set timed {}
foreach arcs [$cell timing_arc_sets] {
  lappend timed [get_full_name [$arcs to]]
}
set bare {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "output" && [lsearch -exact $timed [get_full_name $port]] < 0} {
    lappend bare [get_full_name $port]
  }
}
if {[llength $bare] > 0} {
  flow_fail "$model has no arc to [join $bare {, }]"
}
flow_note "timing model $library: [llength $pins] pins, [llength [$cell timing_arc_sets]] arc sets"
