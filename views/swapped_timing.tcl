set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $::env(SRAM)

# LAYOUT
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
               $kit/sg13g2_sram/lef/$sram.lef views/lvds_rx.lef $platform/lef/bondpad_70x70.lef] {
  read_lef $lef
}
read_def $::env(DEF)

# CORNERS
# Each corner in a session of its own would do as well; one session keeps the two reports side
# by side, and no generated clock is reported here.
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SWAPPED)/lvds_rx_slow.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $::env(SWAPPED)/lvds_rx_fast.lib
foreach corner {slow fast} {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} { read_spef -corner $corner $::env($name) }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# CAPTURE PATHS
set capture [get_pins -of_objects [get_nets -of_objects [get_pins u_lvds_rx/RX_DATA[*]]] -filter "direction == input"]
set failed 0
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -corner $corner -path_delay $side -to $capture -group_path_count 1000 -endpoint_path_count 1]
    set worst none
    if {[llength $paths]} { set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] }
    puts "receiver capture, views of $::env(SWAPPED), $corner corner, [dict get {max setup min hold} $side]: [llength $paths] paths, worst slack $worst"
    if {$worst eq "none" || $worst < 0} { set failed 1 }
    report_checks -corner $corner -path_delay $side -to $capture -format full_clock_expanded -digits 3
  }
}
if {$failed} {
  puts "receiver capture: FAIL"
  exit 1
}
puts "receiver capture: PASS"
