source [file join [file dirname [info script]] common.tcl]

load_stage scan
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
check_supply_pins

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, straps on TopMetal1 and a TopMetal2 mesh, with a ring on
# both top metals that is fed by the supply pads. Core straps on Metal5 cut
# the Metal1 to TopMetal1 via stacks of the rails beneath them (PDN-0179), so
# Metal5 carries supply over the SRAMs alone and is left to signals elsewhere.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.6 -pitch 64.8 -offset 20.0 -extend_to_core_ring

# The TopMetal2 pairs are spaced and offset so that one VSS and one VDD stripe
# run exactly over the receiver's supply bars, which is where it is fed.
set rx [$block findInst $rx_macro]
set core_box [$block getCoreArea]
foreach net {VSS VDD} {
  set bar [[$rx findITerm $net] getBBox]
  set centre($net) [ord::dbu_to_microns [expr {([$bar yMin] + [$bar yMax]) / 2 - [$core_box yMin]}]]
}
set mesh_width 2.6
set mesh_pitch 64.8
if {$centre(VDD) <= $centre(VSS) + $mesh_width + 5.0} {
  flow_fail "receiver supply bars too close for the TopMetal2 mesh"
}
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$centre(VDD) - $centre(VSS) - $mesh_width}] -starts_with GROUND \
  -offset [expr {fmod($centre(VSS), $mesh_pitch)}] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 stripes cross them
# and rise to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_master -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# RECEIVER GRID
# The receiver's VDD and VSS bars on Metal5 along its north edge are joined
# by TopMetal1 stubs over the bars alone, which meet the TopMetal2 mesh.
define_pdn_grid -name receiver -macro -instances $rx_macro -grid_over_pg_pins \
  -halo {0.0 0.0 0.0 0.0} -voltage_domains CORE
add_pdn_stripe -grid receiver -layer TopMetal1 -width 2.6 -pitch 64.8 -offset 20.0
add_pdn_connect -grid receiver -layers {Metal5 TopMetal1}
add_pdn_connect -grid receiver -layers {TopMetal1 TopMetal2}

pdngen

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
check_supply_pins

report_design_summary
save_stage
