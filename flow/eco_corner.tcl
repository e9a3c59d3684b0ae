# Times a final database and its extraction at one corner alone, in the
# functional and the shift mode, as sign-off does.
set corner $::env(CORNER)
set ::env(LIBS_SLOW) $::env(LIBS_[string toupper $corner])
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

read_db $::env(TIMING_DB)
set ::clock_tree_built 1

# MODES
# The first scene takes the place of the default one, so each mode is read
# under its own name and gets a scene of its own.
read_sdc -mode func $::env(FUNC_SDC)
source $::env(RC_SETUP)
read_spef -name wires $::env(TIMING_SPEF)
define_scene func -mode func -liberty $::env(LIBS_SLOW) -spef wires
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift -mode shift -liberty $::env(LIBS_SLOW) -spef wires
set_scene func

set label $::env(TIMING_LABEL)
set folder $build/$stage
foreach scene [sta::scenes] {
  set name [$scene name]
  flow_note [format "%s %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $name $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
foreach scene {func shift} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $folder/${label}_${scene}_setup_$corner.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $folder/${label}_${scene}_hold_$corner.rpt
}

# CHANGED NETS
if {[info exists ::env(TIMING_NETS)] && $::env(TIMING_NETS) ne ""} {
  set nets [get_nets $::env(TIMING_NETS)]
  foreach scene {func shift} {
    report_checks -scenes $scene -path_delay min_max -through $nets -group_path_count 20 -format full_clock_expanded \
      > $folder/${label}_${scene}_patch_$corner.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${label}_limits_$corner.rpt
