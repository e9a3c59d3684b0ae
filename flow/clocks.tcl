proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Stage hooks of the router, if the tool set gives any.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
proc run_hook {point} {
  if {[llength [info commands stage_hook]] > 0} {
    stage_hook $point
  }
}

# CLOCK CELLS
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  flow_fail "clock cell [plain_name $inst] drives nothing"
}

proc load_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    flow_fail "net [$net getName] has no loads"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Every net of a clock network, from a root net down through gates,
# inverters, muxes and buffers to the register pins.
proc clock_network_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {([string match "sg13g2_*lgcp_*" [$master getName]] && $pin eq "CLK") ||
        ([string match "sg13g2_inv_*" [$master getName]] && $pin eq "A") ||
        ([string match "sg13g2_buf_*" [$master getName]] && $pin eq "A") ||
        ([string match "sg13g2_mux2_*" [$master getName]] && $pin in {A0 A1})} {
      set output [clock_output [$iterm getInst]]
      if {[lsearch -exact $nets $output] < 0} {
        lappend nets {*}[clock_network_nets $output]
      }
    }
  }
  return [lsort -unique $nets]
}

# Instances are found by their names as written in the netlist, without the
# escapes that the database keeps.
proc find_inst {name} {
  if {![info exists ::inst_by_name]} {
    foreach inst [[ord::get_db_block] getInsts] {
      set ::inst_by_name([plain_name $inst]) $inst
    }
  }
  if {![info exists ::inst_by_name($name)]} {
    flow_fail "no instance $name"
  }
  return $::inst_by_name($name)
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc place_clock_cell {name x y} {
  set inst [find_inst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc driven_by_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" &&
        [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# INSERTION AND SKEW
# Insertion counts from the receiver's CLK_OUT pin to each register clock
# pin, at the latest corner of the session. A pin on an inverted branch is
# timed from the falling edge there.
proc clock_pin_arrivals {} {
  set reference [get_pins $::rx_macro/CLK_OUT]
  set rise [get_property $reference arrival_max_rise]
  set fall [get_property $reference arrival_max_fall]
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [lsearch [get_property $clocks name] core_clk] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set latency [expr {$arrival - $rise}]
    if {$latency < 0 || $latency > [expr {$arrival - $fall}] && $arrival - $fall >= 0} {
      set latency [expr {$arrival - $fall}]
    }
    lappend arrivals [list [get_full_name $pin] $latency]
  }
  return $arrivals
}

proc report_clock_tree {label} {
  set arrivals [lsort -real -index 1 [clock_pin_arrivals]]
  if {[llength $arrivals] == 0} {
    flow_fail "no register clock pin of core_clk is timed"
  }
  lassign [lindex $arrivals 0] early_pin early
  lassign [lindex $arrivals end] late_pin late
  set ::tree_insertion $late
  set ::tree_skew [expr {$late - $early}]
  flow_note [format "core_clk %s: insertion %.3f to %.3f ns from CLK_OUT over %d registers, skew %.3f ns (earliest %s, latest %s)" \
    $label $early $late [llength $arrivals] $::tree_skew $early_pin $late_pin]
  if {[info exists ::two_corners]} {
    foreach corner {slow fast} {
      report_clock_latency -scenes $corner > $::build/$::env(STAGE)/clock_latency_$corner.rpt
    }
  } else {
    report_clock_latency > $::build/$::env(STAGE)/clock_latency_$::env(CORNER).rpt
  }
}

# SHIFT MODE
# Hold is repaired in the shift mode too, with sign-off's own shift
# constraints timed in scenes of their own beside the functional corners.
# With extracted wires, each scene reads the SPEF files of its corner.
proc add_shift_scenes {{extracted 0}} {
  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach corner {slow fast} {
    set wires {}
    if {$extracted} {
      read_spef -name ${corner}_wires $::build/$::env(STAGE)/$corner.spef
      set wires [list -spef ${corner}_wires]
    }
    define_scene shift_$corner -mode shift -liberty $::env(LIBS_[string toupper $corner]) {*}$wires
  }
  set_scene slow
}

# TIMING
proc report_stage_timing {{label ""}} {
  set suffix [expr {$label eq "" ? "" : "_$label"}]
  set summary $::build/$::stage/summary$suffix.rpt
  set file [open $summary w]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach corner $scenes {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    set line [format "%s%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
      [expr {$label eq "" ? "" : "$label, "}] $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] \
      [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
    puts $file $line
    flow_note $line
  }
  close $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::build/$::stage/setup$suffix.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::build/$::stage/hold$suffix.rpt
}

# Hold cells are the buffers and delay cells that hold repair names, counted
# against all standard cells.
proc report_hold_buffers {} {
  set count 0
  set area 0.0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER" || [lsearch -exact $::fill_cells [$master getName]] >= 0} {
      continue
    }
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total [expr {$total + $size}]
    if {[string match "hold*" [$inst getName]]} {
      incr count
      set area [expr {$area + $size}]
    }
  }
  set share [expr {100.0 * $area / $total}]
  flow_note [format "hold buffers %d, area %.0f um2, %.2f%% of cell area" $count $area $share]
  if {$share > $::hold_area_limit} {
    flow_fail [format "hold buffers take %.2f%% of cell area, over %.1f%%" $share $::hold_area_limit]
  }
}

# ROUTING
# The global router stops the stage on overflow, so a finished route has
# none. The congestion report lists the gcells that overflowed, if any.
proc report_overflow {} {
  set report $::build/$::stage/congestion.rpt
  set cells 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "*overflow*" [string tolower $line]]} {
        incr cells
      }
    }
    close $file
  }
  flow_note "global route overflow: $cells gcells in the congestion report"
  if {$cells > 0} {
    flow_fail "global route left $cells congested gcells"
  }
}

# Counts the violations in a report of the router's checker. With check, the
# checker runs afresh on the database first.
proc route_violations {report {mode ""}} {
  if {$mode eq "check"} {
    drt::check_drc -output_file $report
  }
  if {![file exists $report]} {
    flow_fail "no report of the router's checker at $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
