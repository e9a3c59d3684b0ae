set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
source $flow/clocks.tcl

proc flow_note {message} {
  puts "hold-check: $message"
}

proc flow_fail {message} {
  puts "hold-check: FAIL, $message"
  exit 1
}

set layout $::env(CHECK_DEF)
if {![file exists $layout]} {
  flow_fail "$layout is missing"
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $layout

# CELLS COUNTED
# Tap and end cells go with the fill cells, out of the cell area.
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend fill_cells [$master getName]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    incr cells
  }
}
if {$cells == 0} {
  flow_fail "no standard cells in $layout"
}

report_hold_buffers
puts "hold-check: PASS, hold buffers under $hold_area_limit% of the area of $cells standard cells in $layout"
