# Times one stage's database at one corner alone, as sign-off does. With both
# corners in one session, the forwarded out_clk mixes their latencies.
set corner $::env(CORNER)
set ::env(LIBS_SLOW) $::env(LIBS_[string toupper $corner])
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

load_stage $stage
set ::clock_tree_built 1
read_constraints
switch $stage {
  cts {
    estimate_parasitics -placement
  }
  groute {
    estimate_parasitics -global_routing
  }
  default {
    read_extracted_parasitics $corner
  }
}

set stage "$stage $corner"
report_clock_tree "at the $corner corner"
flow_note [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# OUTPUT BUS
# Data and strobe must stay within the window around the forwarded out_clk
# edge at the pins.
set bus [get_ports {out_data[*] out_strobe}]
set bus_setup INF
set bus_hold INF
foreach port $bus {
  set bus_setup [expr {min($bus_setup, [get_property $port slack_max])}]
  set bus_hold [expr {min($bus_hold, [get_property $port slack_min])}]
}
flow_note [format "output bus: setup slack %.3f ns, hold slack %.3f ns" $bus_setup $bus_hold]

set folder $::env(BUILD)/$::env(STAGE)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $folder/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $folder/hold_$corner.rpt
report_checks -path_delay min_max -to $bus -format full_clock_expanded > $folder/bus_$corner.rpt
