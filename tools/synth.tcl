set top     $::env(TOP)
set out     $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)

# LIBRARIES
# Cells come first, so that their units hold, and the macro views last. The
# pad library is the copy of pad_view.py, whose analog pad has no inout pin,
# since such a pin stops the stage sums that guide the equivalence checker.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_thread_count $threads

# Pads are placed by the chip top alone, scan flops and lockup latches come
# in after placement, and clock gates only where the RTL instantiates them.
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_sdf* sg13g2_dllr* sg13g2_dlhr* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# REGISTERS
# Every register of the RTL keeps its name and stored value, so that the
# sign-off rtl check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# HIERARCHY
# Units stay as modules only to name their cells; logic is still optimised
# across their borders, and the netlist is written flat.
set_flatten_separator /
set_keep_hierarchy -all -across

# DESIGN
# The design description's defines, such as the deep-buffer derivative's
# CARAMEL_DEEP, as NAME=VALUE words.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also where synthesis finds one always open.
set_dont_touch [get_cells -hierarchical u_icg]

synthesize -stages $out/stages

# REPORTS
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
