# SRAM READ SLACK
# Each SRAM is clocked ahead of its read-data registers, and its read must
# keep at least the margin below at the slow corner with the tree built
# (Caramel-RX plan, section SRAM timing at 6.66 ns). Reads a tree-stage
# database with placement parasitics, or a later one with its SPEF.
set database $::env(CHECK_DB)
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set margin 0.1
set flow [file join [file dirname [info script]] .. flow]
source $flow/common.tcl
source $flow/clocks.tcl

proc flow_fail {message} {
  puts "sram-reads: FAIL, $message"
  exit 1
}

proc flow_note {message} {
  puts "sram-reads: $message"
}

if {![file exists $database]} {
  flow_fail "$database is missing"
}
read_db $database
set ::clock_tree_built 1
read_constraints
if {$parasitics eq ""} {
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  flow_fail "$parasitics is missing"
}

set period [get_property [get_clocks core_clk] period]
set faults {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros [plain_name $inst]
  }
}
if {[llength $macros] != 8} {
  flow_fail "[llength $macros] SRAMs found, 8 expected"
}
foreach macro [lsort $macros] {
  set clock_pin [get_pins [string map {[ \\[ ] \\]} $macro]/A_CLK]
  set paths [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    flow_fail "no read path from $macro"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set sram_clock [get_property $clock_pin arrival_max_rise]
  set capture [get_property [get_pins [string map {[ \\[ ] \\]} [regsub {/D$} $endpoint /CLK]]] arrival_min_rise]
  flow_note [format "%s at %.2f ns: read slack %+.3f ns to %s, SRAM clock %.3f ns, capture clock %.3f ns" \
    $macro $period $slack $endpoint $sram_clock $capture]
  if {$slack < $margin} {
    lappend faults [format "%s keeps %+.3f ns" $macro $slack]
  }
}
if {[llength $faults] > 0} {
  flow_fail "reads under +$margin ns: [join $faults {, }]"
}
puts "sram-reads: PASS, every SRAM read keeps +$margin ns or more at [format %.2f $period] ns"
