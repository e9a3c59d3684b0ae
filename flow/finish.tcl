set two_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

load_stage eco
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# FILL
# Rows were filled before detailed routing. Any gap left is filled here with
# the same plain fill cells, never with decap cells, which break M1.b.
filler_placement $fill_cells
check_placement -verbose
set fills 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_decap*" $master]} {
    flow_fail "decap cell [$inst getName] in the rows"
  }
  if {[string match "sg13g2_fill_*" $master]} {
    incr fills
  }
}
flow_note "$fills fill cells"

global_connect
check_supply_pins

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
report_design_summary
save_stage
write_sdc $build/$stage/$top.sdc

# FIGURES
set violations [route_violations $build/$stage/route_drc.rpt check]
flow_note "$violations router violations on the final database"
flow_note "[check_antennas -report_file $build/$stage/antenna.rpt] nets break the antenna rules"
# Port nets meet their pads' pins by overlap alone, which the extractor
# counts as open. The typical corner is written for the clock check only.
read_extracted_parasitics {slow fast} {typ}
report_clock_tree "final"
report_stage_timing
report_hold_buffers
if {$violations > 0} {
  flow_fail "$violations router violations on the final database"
}
