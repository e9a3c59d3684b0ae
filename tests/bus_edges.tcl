set corner $::env(CORNER)
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
source [file join [file dirname [info script]] .. flow common.tcl]

set run "[file tail [file dirname $database]] database at the $corner corner"
set window 1.5                      ;# ns either side of the out_clk edge at its port

proc flow_fail {message} {
  puts "bus-edges: FAIL, $::run, $message"
  exit 1
}

foreach file [concat $database $parasitics] {
  if {![file exists $file]} {
    flow_fail "$file is missing"
  }
}
read_db $database

# A database with extracted wires has its clock tree, so its clocks are
# propagated. The placed one is timed with ideal clocks and estimated wires.
set ::clock_tree_built [expr {$parasitics ne ""}]
read_constraints
if {$::clock_tree_built} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# WORST PATHS
# The timer gives the launch edge only in its report, so both edges are read
# from the report's clock lines, and the report is matched to the path object.
proc worst_path {port delay} {
  set name [get_full_name $port]
  set end [lindex [find_timing_paths -to $port -path_delay $delay -sort_by_slack] 0]
  if {$end eq ""} {
    flow_fail "$name has no $delay path"
  }
  with_output_to_variable text {
    report_checks -to $port -path_delay $delay -format full_clock_expanded -digits 3
  }
  puts -nonewline $::report $text
  set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $text]
  lassign $edges - launch launch_clock launch_edge - capture capture_clock capture_edge
  if {![$end is_output_delay] || [llength $edges] != 8
      || "$launch_clock $launch_edge $capture_clock $capture_edge" ne "core_clk rise out_clk rise"} {
    flow_fail "$name has no $delay check from core_clk to the rising edge of out_clk"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time$} $text - arrival]
      || abs($arrival - 1e9 * [$end data_arrival_time]) >= 0.0005} {
    flow_fail "the $delay report of $name is not the worst path"
  }

  # The out_clk edge at the port is the capture clock's arrival with the
  # pessimism of the shared clock path given back and no uncertainty.
  set edge [expr {[$end target_clk_arrival] + [$end check_crpr]}]
  return [list $launch $capture [expr {1e9 * ([$end data_arrival_time] - $edge)}]]
}

set report [open $build/$stage/bus_paths.rpt w]
set ports [get_ports {out_data[*] out_strobe}]
if {[llength $ports] == 0} {
  flow_fail "no bus ports in the database"
}

set early_margin INF
set late_margin INF
foreach port $ports {
  set name [get_full_name $port]
  lassign [worst_path $port max] setup_launch setup_capture late
  lassign [worst_path $port min] hold_launch hold_capture early

  # LAUNCHING EDGE
  set verdict PASS
  foreach {check launch capture} [list setup $setup_launch $setup_capture hold $hold_launch $hold_capture] {
    if {abs($launch - $capture) >= 0.0005} {
      lappend faults($check) [format "%s launch %.3f ns, capture %.3f ns" $name $launch $capture]
      set verdict FAIL
    }
  }
  puts [format "bus-edges %s edges: setup launch %.3f capture %.3f ns, hold launch %.3f capture %.3f ns, %s" \
    $name $setup_launch $setup_capture $hold_launch $hold_capture $verdict]

  # WINDOW AT THE PORT
  # Before the tree the bus registers drive their pads unbuffered and out_clk
  # has only an estimated latency, so the window is shown but judged only on
  # a database with its clock tree and extracted wires.
  set early_margin [expr {min($early_margin, $window + $early)}]
  set late_margin [expr {min($late_margin, $window - $late)}]
  set verdict [expr {$early >= -$window && $late <= $window ? "PASS" : "FAIL"}]
  if {!$::clock_tree_built} {
    set verdict "not judged before the clock tree"
  }
  puts [format "bus-edges %s window: earliest %.3f ns, latest %.3f ns from the out_clk edge, margin %.3f ns early and %.3f ns late, %s" \
    $name $early $late [expr {$window + $early}] [expr {$window - $late}] $verdict]
  if {$verdict eq "FAIL"} {
    lappend faults(window) [format "%s earliest %.3f ns, latest %.3f ns" $name $early $late]
  }
}
close $report

set summary {}
foreach {kind text} [list setup "setup launch and capture on different edges" hold "hold launch and capture on different edges" \
                          window "data outside $window ns of the out_clk edge"] {
  if {[info exists faults($kind)]} {
    lappend summary "$text at [llength $faults($kind)] of [llength $ports] ports ([lindex $faults($kind) 0])"
  }
}
if {[llength $summary] > 0} {
  flow_fail [join $summary ", "]
}
if {$::clock_tree_built} {
  puts [format "bus-edges: PASS, %s, %d ports, setup and hold on the launching edge, margin %.3f ns early and %.3f ns late" \
    $run [llength $ports] $early_margin $late_margin]
} else {
  puts [format "bus-edges: PASS, %s, %d ports, setup and hold on the launching edge, window not judged before the clock tree" \
    $run [llength $ports]]
}
