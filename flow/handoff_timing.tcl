source [file join [file dirname [info script]] handoff_corner.tcl]

set mode $::env(MODE)
set reports $build/$stage

# CONSTRAINTS AS APPLIED
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -digits 4 $::env(SDC_OUT)
}

# WORST PATHS
# One path an endpoint, the worst, sorted by the kind of check at its end.
# Output and latch checks count with setup and hold.
foreach kind {setup hold recovery removal} {
  set ends($kind) {}
}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set role [$end check_role]
    if {$role in {recovery removal}} {
      set kind $role
    } else {
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
    }
    lappend ends($kind) [list [expr {1e9 * [$end slack]}] $end $side]
  }
}

set line "$mode $corner:"
foreach kind {setup hold recovery removal} {
  set sorted [lsort -real -index 0 $ends($kind)]
  set tns 0.0
  set violators 0
  foreach entry $sorted {
    set slack [lindex $entry 0]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr violators
    }
  }
  set file [open $reports/${kind}_$corner.rpt w]
  if {[llength $sorted] == 0} {
    puts $file "$mode $corner: no $kind check in this mode"
    append line " $kind none,"
  } else {
    set wns [lindex $sorted 0 0]
    puts $file [format "%s %s: %s WNS %.3f ns, TNS %.3f ns, %d endpoints, %d violating. The worst %d follow." \
      $mode $corner $kind $wns $tns [llength $sorted] $violators [expr {min(10, [llength $sorted])}]]
    append line [format " %s WNS %.3f TNS %.3f," $kind $wns $tns]
  }
  foreach entry [lrange $sorted 0 9] {
    lassign $entry slack end side
    with_output_to_variable text {
      report_checks -to [$end pin] -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text - shown] || abs($shown - $slack) > 0.0006} {
      flow_fail "the $kind report to [get_full_name [$end pin]] is not the worst path of that endpoint"
    }
    puts $file ""
    puts -nonewline $file $text
  }
  close $file
}

# SIGN-OFF FIGURES
# Sign-off's own setup and hold slacks of this mode and corner stand beside
# these in the summary.
set signoff "sign-off"
set file [open $::env(SIGNOFF_REPORT)]
set json [read $file]
close $file
foreach kind {setup hold} {
  if {![regexp "\"${kind}_slack_${mode}_${corner}_ns\": (-?\[0-9.eE+-\]+)" $json - value]} {
    flow_fail "no figure ${kind}_slack_${mode}_${corner}_ns in $::env(SIGNOFF_REPORT)"
  }
  append signoff [format " %s %.3f" $kind $value]
}
set line "[string trimright $line ,] ns ($signoff);"

# CLOCK TREE
set file [open $reports/clock_$corner.rpt w]
if {$mode eq "func"} {
  set arrivals [lsort -real -index 1 [clock_pin_arrivals]]
  if {[llength $arrivals] == 0} {
    flow_fail "no register clock pin of core_clk is timed"
  }
  lassign [lindex $arrivals 0] early_pin early
  lassign [lindex $arrivals end] late_pin late
  puts $file [format "core_clk from %s/CLK_OUT: insertion %.3f to %.3f ns over %d registers, skew %.3f ns (limits %.2f and %.2f ns)" \
    $rx_macro $early $late [llength $arrivals] [expr {$late - $early}] $insertion_limit $skew_limit]
  puts $file "earliest $early_pin, latest $late_pin"
  puts $file "The timer's own latency report below takes $rx_macro/DCO_P for a clock pin, so its core_clk skew is not the tree's."
  append line [format " CLK_OUT insertion %.3f skew %.3f ns;" $late [expr {$late - $early}]]
} else {
  puts $file "$rx_macro/CLK_OUT is held by case analysis in this mode, so the tree is timed from scan_clk alone."
  append line " CLK_OUT held;"
}
puts $file ""
close $file
report_clock_latency -digits 3 >> $reports/clock_$corner.rpt

# PORT BUDGETS
# Ports are measured at their pins, against the budgets of the integration
# notes (section Port budgets).
proc worst_end {args} {
  set end [lindex [sta::find_timing_paths {*}$args -sort_by_slack] 0]
  if {$end eq ""} {
    flow_fail "no path $args"
  }
  return $end
}

proc path_text {end side} {
  with_output_to_variable text {
    report_checks -from [get_property $end startpoint] -to [$end pin] -path_delay $side -format full_clock_expanded -digits 3
  }
  return $text
}

set file [open $reports/ports_$corner.rpt w]
set paths {}
if {$mode eq "func"} {
  # Output bus. The out_clk edge at the port is the capture clock's arrival
  # with the pessimism of the shared clock path given back, as in the
  # project's own bus check.
  set window 1.5
  set early_margin INF
  set late_margin INF
  puts $file "Output bus: data changes against the out_clk edge at the pins in ns, later positive, and the margins to $window ns"
  puts $file [format "%-14s %10s %10s %12s %12s" port latest earliest "late margin" "early margin"]
  foreach port [get_ports {out_data[*] out_strobe}] {
    set offsets {}
    foreach side {max min} {
      set end [worst_end -to $port -path_delay $side]
      lappend offsets [expr {1e9 * ([$end data_arrival_time] - [$end target_clk_arrival] - [$end check_crpr])}]
    }
    lassign $offsets latest earliest
    set early_margin [expr {min($early_margin, $window + $earliest)}]
    set late_margin [expr {min($late_margin, $window - $latest)}]
    puts $file [format "%-14s %10.3f %10.3f %12.3f %12.3f" [get_full_name $port] $latest $earliest \
      [expr {$window - $latest}] [expr {$window + $earliest}]]
  }
  puts $file [format "output bus: data within %.3f ns before and %.3f ns after the out_clk edge,\
    margin %.3f ns early and %.3f ns late against %.1f ns" \
    [expr {$window - $early_margin}] [expr {$window - $late_margin}] $early_margin $late_margin $window]
  append line [format " bus margin %.3f early %.3f late ns;" $early_margin $late_margin]

  # MISO is launched on the falling SCLK edge and must be valid 12 ns after
  # it. The timer names that edge either way.
  set miso_valid 12.0
  set end [worst_end -to [get_ports spi_miso] -path_delay max]
  set text [path_text $end max]
  if {![regexp -line {^\s*\S+\s+(-?[0-9.]+)\s+clock spi_sclk(?: \(fall edge\)|' \(rise edge\))$} $text - launch]} {
    flow_fail "spi_miso is not launched on the falling edge of spi_sclk"
  }
  set valid [expr {1e9 * [$end data_arrival_time] - $launch}]
  set hold [expr {1e9 * [[worst_end -to [get_ports spi_miso] -path_delay min] slack]}]
  puts $file [format "spi_miso: valid %.3f ns after the falling SCLK edge, margin %.3f ns against %.1f ns, hold slack %.3f ns" \
    $valid [expr {$miso_valid - $valid}] $miso_valid $hold]
  append line [format " MISO valid %.3f ns;" $valid]
  lappend paths $text

  # MOSI and CS_N are held 2 ns and set up 13 ns at the pin by the host.
  foreach name {spi_mosi spi_cs_n} {
    set setup [worst_end -from [get_ports $name] -path_delay max]
    set hold [worst_end -from [get_ports $name] -path_delay min]
    puts $file [format "%s: setup slack %.3f ns, hold slack %.3f ns with 2 ns of hold and 13 ns of setup at the pin" \
      $name [expr {1e9 * [$setup slack]}] [expr {1e9 * [$hold slack]}]]
    if {$name eq "spi_mosi"} {
      append line [format " MOSI hold slack %.3f ns" [expr {1e9 * [$hold slack]}]]
    }
    lappend paths [path_text $hold min]
  }
} else {
  # The tester drives and samples every port at half the scan period.
  foreach {label kind} {inputs -from outputs -to} {
    set ports [expr {$label eq "inputs" ? [all_inputs] : [all_outputs]}]
    set slacks {}
    foreach side {max min} {
      set end [worst_end $kind $ports -path_delay $side]
      lappend slacks [expr {1e9 * [$end slack]}]
      lappend paths [path_text $end $side]
    }
    puts $file [format "%s against scan_clk: setup slack %.3f ns, hold slack %.3f ns with 20 ns budgets" $label {*}$slacks]
    append line [format " %s setup %.3f hold %.3f ns," $label {*}$slacks]
  }
  set line [string trimright $line ,]
}
foreach text $paths {
  puts $file ""
  puts -nonewline $file $text
}
close $file

set file [open $reports/summary_$corner.txt w]
puts $file [string trimright $line ";"]
close $file
flow_note $line
