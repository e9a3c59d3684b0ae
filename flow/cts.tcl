set two_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

load_stage place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook repair
set block [ord::get_db_block]

# CLOCK CELL PLACEMENT
# The test mux stands just north of the receiver's halo above CLK_OUT. Each
# unit gate and each capture inverter stands at the centre of the pins that
# it drives, so that the trunk ends at the unit and the branch starts there.
set rx_clock_pin [[$block findInst $rx_macro] findITerm CLK_OUT]
lassign [$rx_clock_pin getAvgXY] found pin_x pin_y
place_clock_cell u_core_clk_mux/u_mux $pin_x [expr {$pin_y + [ord::microns_to_dbu [expr {$rx_halo + 2.0}]]}]

foreach pattern $unit_clock_cells {
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lassign [load_centre [clock_output $inst]] x y
      place_clock_cell [plain_name $inst] $x $y
    }
  }
}
detailed_placement

# CLOCK TREES
# IHP's fanout limit of 8 binds the tree as well, so leaf clusters hold eight
# sinks at most. The skew bound keeps the builder from spending skew on
# timing. Gates and inverters are not copied, so that every unit keeps the
# one gate that the plan gives it.
# The core clock is defined at the receiver's input, where the builder
# finds one sink and stops. For the build alone it is defined again on
# CLK_OUT with the same period, so that the tree starts there and balances
# the gated branches against the trunk. The constraints are read again below.
set core_period [get_property [get_clocks core_clk] period]
create_clock -name core_clk -period $core_period [get_pins $rx_macro/CLK_OUT]

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -no_gate_clones
report_cts -out_file $build/$stage/cts.rpt

# A clock with few registers can be left without a tree, so each clock net
# that still drives its sinks from a mux or an inverter directly gets one
# buffer of its own.
foreach inst {u_spi_clk_inv/u_inv} {
  set net [clock_output [find_inst $inst]]
  if {[llength [$net getITerms]] > 1 && ![driven_by_buffer $net]} {
    insert_buffer -buffer_cell $cts_leaf_buffer -net [$net getName] \
      -buffer_name spi_clk_n_buf -net_name spi_clk_n_leaf
  }
}

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, which propagates the
# clocks and moves the port budgets to the arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree "after the tree"

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree "after repair"
report_stage_timing
report_hold_buffers
global_connect
check_supply_pins

report_design_summary
save_stage
