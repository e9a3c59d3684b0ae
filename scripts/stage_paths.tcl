set corner $::env(CORNER)
set mode $::env(MODE)
set timed_stage $::env(TIMED_STAGE)
set database $::env(CHECK_DB)
set ::env(LIBS_SLOW) $::env(LIBS_[string toupper $corner])
set flow [file join [file dirname [info script]] .. flow]
source $flow/common.tcl
source $flow/clocks.tcl

proc flow_fail {message} {
  puts "stage-paths: FAIL, $message"
  exit 1
}

if {![file exists $database]} {
  flow_fail "$database is missing"
}
read_db $database

# CONSTRAINTS
# Placement is timed with ideal clocks, as the flow times it there.
if {$timed_stage ne "place"} {
  set ::clock_tree_built 1
}
if {$mode eq "shift"} {
  set ::env(FUNC_SDC) $::env(SHIFT_SDC)
}
read_constraints

# PARASITICS
switch $timed_stage {
  place - cts {
    estimate_parasitics -placement
  }
  groute {
    estimate_parasitics -global_routing
  }
  default {
    set spef [file join [file dirname $database] $corner.spef]
    if {![file exists $spef]} {
      flow_fail "$spef is missing"
    }
    read_spef $spef
  }
}

# SUMMARY
set folder $::env(BUILD)/$::env(STAGE)
set file [open $folder/summary_${mode}_$corner.tsv w]
puts $file "stage\tmode\tcorner\tclock\tperiod_ns\tcheck\twns_ns\ttns_ns\tfailing_endpoints"
set clock [dict get {func core_clk shift scan_clk} $mode]
set period [get_property [get_clocks $clock] period]
foreach {check min_max} {setup max hold min} {
  puts $file [format "%s\t%s\t%s\t%s\t%.2f\t%s\t%.3f\t%.3f\t%d" $timed_stage $mode $corner $clock $period $check \
    [sta::worst_slack -$min_max] [sta::total_negative_slack -$min_max] [sta::endpoint_violation_count $min_max]]
}
close $file

# Insertion and skew are read as the clock check reads them, from CLK_OUT to
# the register clock pins.
if {$timed_stage ne "place" && $mode eq "func"} {
  report_clock_tree "$timed_stage at the $corner corner"
  set file [open $folder/clock_$corner.tsv w]
  puts $file "stage\tcorner\tinsertion_ns\tskew_ns"
  puts $file [format "%s\t%s\t%.3f\t%.3f" $timed_stage $corner $::tree_insertion $::tree_skew]
  close $file
}

# PATHS
# One path for each endpoint: the worst of every group, and every endpoint
# whose slack lies under the limit. Input pins are shown, so that each net's
# delay stands on a line of its own.
set options {-endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {input_pins net cap} -digits 4}
report_checks -path_delay max -group_path_count 30 {*}$options > $folder/worst_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 100000 -slack_max $::env(PATHS_SLACK) {*}$options \
  > $folder/near_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 {*}$options > $folder/hold_${mode}_$corner.rpt

# NET LOADS
# The timer counts the load that a wire puts on its driver in the cell's
# delay, so the wire's share of each net's capacitance is written as well.
if {$mode eq "func" && $corner eq "slow"} {
  set file [open $folder/nets_${mode}_$corner.tsv w]
  puts $file "net\twire_ff\ttotal_ff"
  set scene [sta::cmd_scene]
  foreach net [get_nets -hierarchical *] {
    puts $file [format "%s\t%.4f\t%.4f" [get_full_name $net] \
      [expr {1e15 * [$net wire_capacitance $scene max]}] [expr {1e15 * [$net capacitance $scene max]}]]
  }
  close $file
}
puts "stage-paths: $timed_stage $mode $corner done"
