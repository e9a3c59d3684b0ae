set two_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

load_stage place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook repair
set block [ord::get_db_block]

# RESET NETS
# Timing-driven placement strung the resets behind the test muxes into chains
# of up to 27 buffers, which cost the recovery check into the falling-edge
# capture flops 2.5 ns. Those buffers are taken out here, and repair_design
# below builds each net again as a tree within the fanout limit.
set reset_buffers {}
foreach mux {u_chip_rst_mux/u_mux u_dp_rst_mux/u_mux u_rx_rst_mux/u_mux u_shared_rst_mux/u_mux u_spi_rst_mux/u_mux} {
  set nets [list [clock_output [find_inst $mux]]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend reset_buffers [plain_name $inst]
        lappend nets [clock_output $inst]
      }
    }
  }
}
flow_note "[llength $reset_buffers] buffers taken off the reset nets"
if {[llength $reset_buffers] > 0} {
  remove_buffers {*}$reset_buffers
}

# OUTPUT BUS
# Each bus pad and the out_clk pad get one driver of the same kind straight
# from their register, in place of what placement left between them (two
# inverters on the divider's shared output, inverter pairs on the data). The
# nets from register to pad are dont_touch, because repair with both corners
# in one session mixes the corners in out_clk's latency and pads the bus
# for hold that it does not miss.
set bus_ports {}
for {set bit 0} {$bit < [llength [get_ports out_data*]]} {incr bit} {
  lappend bus_ports "out_data\[$bit\]"
}
lappend bus_ports out_strobe out_clk
set bus_driver [[ord::get_db] findMaster $bus_driver_cell]
set bus_inverter [[ord::get_db] findMaster $bus_inverter_cell]
set bus_tap [[ord::get_db] findMaster $bus_tap_cell]

# The cells from a port's own bus register forward to the given cell, found
# by a short search back through its fan-in. The low data bits pass a
# test-mode mux, whose other input is a scan chain's last flop, which can be
# another port's bus register.
proc path_from_register {inst depth pattern} {
  if {[[$inst getMaster] isSequential]} {
    return [expr {[string match $pattern [plain_name $inst]] ? [list $inst] : {}}]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [[$iterm getNet] getFirstOutput]
      if {$source ne "NULL"} {
        set path [path_from_register [$source getInst] [expr {$depth - 1}] $pattern]
        if {[llength $path] > 0} {
          return [concat $path [list $inst]]
        }
      }
    }
  }
  return {}
}

set bus_paths {}
set bus_pads {}
foreach port $bus_ports {
  set pad_input [[find_inst u_pad_$port] findITerm c2p]
  set net [$pad_input getNet]
  set chain {}
  set inversions 0
  while {1} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      flow_fail "the $port pad has no driver"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_inv_*" $master]} {
      break
    }
    if {[string match "sg13g2_inv_*" $master]} {
      incr inversions
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  # A chain with an odd number of inverters behind an inverting gate keeps
  # one inversion: its pad driver is then an inverter of the same drive.
  set inverted [expr {$inversions % 2}]
  # out_data[k] comes from bus_data[k], out_strobe from bus_strobe and
  # out_clk from bus_clk.
  set register [string map {out_ bus_ \[ \\\[ \] \\\]} $port]
  set path [path_from_register $inst 8 "[string map {* {}} $bus_registers_pattern][string range $register 4 end]*"]
  if {[llength $path] == 0} {
    flow_fail "no bus register found behind the $port pad"
  }

  set name [string map {\[ _ \] {}} $port]
  $pad_input disconnect
  set pad_net [odb::dbNet_create $block "bus_pad_$name"]
  set driver [odb::dbInst_create $block [expr {$inverted ? $bus_inverter : $bus_driver}] "bus_drive_$name"]
  [$driver findITerm A] connect $net
  [$driver findITerm [expr {$inverted ? "Y" : "X"}]] connect $pad_net
  $pad_input connect $pad_net
  foreach cell $chain {
    set output [clock_output $cell]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
  }

  # The register keeps only the next cell of its path. Its other loads (the
  # framer's logic on the divider, the next scan flop on the data) move
  # behind a buffer of their own, which repair may change.
  set register [lindex $path 0]
  set register_net [clock_output $register]
  set next [lindex [concat [lrange $path 1 end] [list $driver]] 0]
  set others {}
  foreach iterm [$register_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $next} {
      lappend others $iterm
    }
  }
  set cells [concat [list $driver] [lreverse $path]]
  if {[llength $others] > 0} {
    set tap_net [odb::dbNet_create $block "bus_tapped_$name"]
    set tap [odb::dbInst_create $block $bus_tap "bus_tap_$name"]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$tap findITerm A] connect $register_net
    [$tap findITerm X] connect $tap_net
    lappend cells $tap
  }
  foreach cell $path {
    [clock_output $cell] setDoNotTouch 1
  }
  $pad_net setDoNotTouch 1
  $driver setDoNotTouch 1
  lappend bus_paths $cells
  lappend bus_pads [find_inst u_pad_$port]
}

# Each register, the cells of its path and its pad driver stand in a row at
# the core's east edge, level with the pad, so that every path to a pad
# is as short as the out_clk path.
set core [$block getCoreArea]
foreach path $bus_paths pad $bus_pads {
  lassign [[$pad findITerm c2p] getAvgXY] found pad_x pad_y
  set x [$core xMax]
  foreach cell $path {
    set x [expr {$x - [[$cell getMaster] getWidth]}]
    $cell setLocation $x $pad_y
    $cell setPlacementStatus PLACED
  }
}
flow_note "[llength $bus_paths] bus registers with their pad drivers placed level with their pads"

# CLOCK CELL PLACEMENT
# The test mux stands just north of the receiver's halo above CLK_OUT. Each
# unit gate and each capture inverter stands at the centre of the pins that
# it drives, so that the trunk ends at the unit and the branch starts there.
set rx_clock_pin [[$block findInst $rx_macro] findITerm CLK_OUT]
lassign [$rx_clock_pin getAvgXY] found pin_x pin_y
place_clock_cell u_core_clk_mux/u_mux $pin_x [expr {$pin_y + [ord::microns_to_dbu [expr {$rx_halo + 2.0}]]}]
if {$sram_clock_source eq "receiver"} {
  set core_mux [find_inst u_core_clk_mux/u_mux]
  place_clock_cell u_sram_clk_mux/u_mux [expr {$pin_x - [[[find_inst u_sram_clk_mux/u_mux] getMaster] getWidth]}] \
    [expr {$pin_y + [ord::microns_to_dbu [expr {$rx_halo + 2.0}]]}]
}

foreach pattern $unit_clock_cells {
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lassign [load_centre [clock_output $inst]] x y
      place_clock_cell [plain_name $inst] $x $y
    }
  }
}

# LOCAL GATES
# Every other clock gate stands at the centre of the registers that it
# drives too, so that its branch is the gate and its leaf buffers
# (plan, section Clock tree).
set local_gates 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match $clock_gate_masters [[$inst getMaster] getName]]} {
    continue
  }
  if {![matches_any $name $unit_clock_cells]} {
    lassign [load_centre [clock_output $inst]] x y
    place_clock_cell $name $x $y
    incr local_gates
  }
}
flow_note "$local_gates local clock gates placed at the centre of their registers"

# WEST BRANCH
# The register file's and the DPLL's local gates hang on the core clock
# directly, with no unit gate above them, and their registers sit at the
# west edge. They get a trunk branch of their own there: one buffer at the
# centre of those gates, which the tree builder reaches like a unit gate
# (plan, section Clock tree; design review, finding 36).
set core_net [clock_output [find_inst u_core_clk_mux/u_mux]]
set west_pins {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match $clock_gate_masters [[$inst getMaster] getName]] &&
      [matches_any [plain_name $inst] $west_branch_units]} {
    lappend west_pins $iterm
  }
}
if {[llength $west_pins] == 0} {
  flow_fail "no clock gate of the register file or the DPLL on the core clock"
}
set west_net [odb::dbNet_create $block clk_west]
$west_net setSigType CLOCK
set west_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clk_west_buf]
foreach iterm $west_pins {
  $iterm disconnect
  $iterm connect $west_net
}
[$west_buffer findITerm A] connect $core_net
[$west_buffer findITerm X] connect $west_net
lassign [load_centre $west_net] x y
$west_buffer setLocation $x $y
$west_buffer setPlacementStatus PLACED
flow_note "[llength $west_pins] clock gates of the register file and the DPLL on a trunk branch of their own"

# SRAM CLOCKS
# Each SRAM runs ahead of its read-data registers (plan, sections SRAM timing
# at 6.66 ns and Deep-buffer derivative). The pins leave the core clock here,
# so that the tree builder neither sees nor balances them. From the trunk,
# each SRAM gets one buffer beside its clock pin, which joins its channel
# gate's trunk net once the tree is built. From the root, the pins wait for
# their group's buffer at the test mux.
set sram_clock_buffers {}
set sram_clock_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [plain_name $inst]
  if {![regexp {^u_skew\[([0-7])\]/} $name found channel]} {
    flow_fail "SRAM $name belongs to no channel"
  }
  set pin [$inst findITerm A_CLK]
  $pin disconnect
  lappend sram_clock_pins [list $channel $pin]
  if {$sram_clock_source ne "trunk"} {
    continue
  }
  set net [odb::dbNet_create $block sram_clk_$channel]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clk_buf_$channel]
  [$buffer findITerm X] connect $net
  $pin connect $net
  # The buffer stands just outside the halo, level with the pin.
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]
  set y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? [$box yMin] - $gap - [[$buffer getMaster] getHeight] : [$box yMax] + $gap}]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  lappend sram_clock_buffers [list $channel $buffer $net]
}
if {[llength $sram_clock_pins] != 8} {
  flow_fail "[llength $sram_clock_pins] SRAM clock pins found, 8 expected"
}
if {$sram_clock_source eq "receiver"} {
  set sram_mux_input [[find_inst u_sram_clk_mux/u_mux] findITerm A0]
  set rx_clock_net [$sram_mux_input getNet]
  $sram_mux_input disconnect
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
set bus_leaves {}
foreach path $bus_paths {
  foreach cell $path {
    if {[[$cell getMaster] isSequential]} {
      lappend bus_leaves [[[$cell findITerm CLK] getNet] getName]
    }
  }
}
set bus_leaves [lsort -unique $bus_leaves]
flow_note "bus registers on [llength $bus_leaves] leaf nets: $bus_leaves"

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

# The SRAM clock buffers join their channel gates' trunk nets. The wire to
# the SRAM is longer than the tree builder sized the net's driver for, so a
# buffer that drives it is swapped for the largest one, which keeps the
# channel gate's branch at the arrival that the tree was balanced to.
set trunk_driver [[ord::get_db] findMaster $cts_root_buffer]
if {$sram_clock_source eq "trunk"} {
  foreach item $sram_clock_buffers {
    lassign $item channel buffer net
    set trunk [[[find_inst "u_gate_ch\[$channel\]/u_icg"] findITerm CLK] getNet]
    [$buffer findITerm A] connect $trunk
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    set driver [[$trunk getFirstOutput] getInst]
    if {[string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      $driver swapMaster $trunk_driver
    }
  }
  flow_note "8 SRAMs clocked from their channel gates' trunk nets"
} elseif {$sram_clock_source eq "receiver"} {
  # The SRAMs' own test mux takes CLK_OUT ahead of the tree's root buffer and
  # the core clock's mux. One group buffer beside it drives each group of
  # four, and one buffer in each pin channel drives the facing pair's clock
  # pins, so that they see a sharp edge (plan, section Deep-buffer
  # derivative).
  $sram_mux_input connect $rx_clock_net
  set sram_mux [find_inst u_sram_clk_mux/u_mux]
  set sram_net [clock_output $sram_mux]
  $sram_net setSigType CLOCK
  set group_master [[ord::get_db] findMaster $sram_group_buffer]
  set pair_master [[ord::get_db] findMaster $sram_pair_buffer]
  lassign [$sram_mux getLocation] x mux_y
  array set pin_of {}
  foreach item $sram_clock_pins {
    lassign $item channel pin
    set pin_of($channel) $pin
  }
  foreach {group channels} $sram_groups {
    set x [expr {$x - [$group_master getWidth]}]
    set group_net [odb::dbNet_create $block sram_clk_$group]
    $group_net setSigType CLOCK
    set group_buffer [odb::dbInst_create $block $group_master sram_clk_${group}_buf]
    [$group_buffer findITerm A] connect $sram_net
    [$group_buffer findITerm X] connect $group_net
    $group_buffer setLocation $x $mux_y
    $group_buffer setPlacementStatus PLACED
    foreach {lower upper} $channels {
      set pair_net [odb::dbNet_create $block sram_clk_${lower}_$upper]
      $pair_net setSigType CLOCK
      set pair_buffer [odb::dbInst_create $block $pair_master sram_clk_buf_${lower}_$upper]
      [$pair_buffer findITerm A] connect $group_net
      [$pair_buffer findITerm X] connect $pair_net
      $pin_of($lower) connect $pair_net
      $pin_of($upper) connect $pair_net
      lassign [$pin_of($lower) getAvgXY] found lower_x lower_y
      lassign [$pin_of($upper) getAvgXY] found upper_x upper_y
      $pair_buffer setLocation $lower_x [expr {($lower_y + $upper_y - [$pair_master getHeight]) / 2}]
      $pair_buffer setPlacementStatus PLACED
      $pair_buffer setDoNotTouch 1
      $pair_net setDoNotTouch 1
    }
    $group_buffer setDoNotTouch 1
    $group_net setDoNotTouch 1
  }
  $sram_net setDoNotTouch 1
  flow_note "8 SRAMs clocked from their own test mux on CLK_OUT, through a group buffer and a buffer a facing pair"

  # The gates of each SRAM's read-data and register-port data registers take
  # their clock one delay cell later, which the read needs and the insertion
  # limit still allows.
  set delayed 0
  foreach item $sram_clock_pins {
    lassign $item channel pin
    foreach gate {u_output_gate u_access_gate} {
      set clock_pin "u_skew\[$channel\]/$gate/u_icg/CLK"
      set inst [insert_buffer -buffer_cell $sram_capture_delay -load_pins [get_pins $clock_pin] \
        -buffer_name sram_capture_delay_${channel}_$gate -net_name sram_capture_clk_${channel}_$gate]
      lassign [[find_inst "u_skew\[$channel\]/$gate/u_icg"] getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr delayed
    }
  }
  flow_note "$delayed read-data register gates behind a $sram_capture_delay"
} else {
  flow_fail "sram_clock_source is trunk or receiver, not $sram_clock_source"
}

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, which propagates the
# clocks and moves the port budgets to the arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree "after the tree"

# SPI TREE DELAY
# In shift mode the SPI flops run on scan_clk beside the core flops, and
# the SPI tree is far shallower than the core tree. Shift mode's hold repair
# then pads every path between the two, which func bounds to one core period
# (plan, section Where release 2.0 stands). Delay
# buffers at the SPI tree's root bring its mean latency below its mux to
# within 0.1 ns of the core tree's below its mux. SPI port timing has tens
# of nanoseconds to spare for the latency.
proc tree_latency {mux} {
  set root [clock_output [find_inst $mux]]
  set nets [list $root]
  set sinks {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[plain_name $inst]/CLK"
      } elseif {[string match "sg13g2_buf_*" $master] || ([string match "sg13g2_*lgcp_*" $master] &&
                [[$iterm getMTerm] getName] eq "CLK")} {
        lappend nets [clock_output $inst]
      }
    }
  }
  set start [get_property [get_pins $mux/X] arrival_max_rise]
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [get_property [get_pins [string map {[ \\[ ] \\]} $sink]] arrival_max_rise] - $start}]
  }
  return [expr {$sum / [llength $sinks]}]
}

set core_latency [tree_latency u_core_clk_mux/u_mux]
set spi_root [clock_output [find_inst u_spi_clk_mux/u_mux]]
set spi_delays 0
while {[set spi_latency [tree_latency u_spi_clk_mux/u_mux]] < $core_latency - 0.1} {
  if {$spi_delays == $spi_delay_limit} {
    flow_fail [format "SPI tree %.3f ns against the core tree's %.3f ns after %d delay buffers" \
      $spi_latency $core_latency $spi_delays]
  }
  insert_buffer -buffer_cell $spi_delay_buffer -net [$spi_root getName] \
    -buffer_name spi_clk_delay_$spi_delays -net_name spi_clk_delay_net_$spi_delays
  incr spi_delays
  estimate_parasitics -placement
}
flow_note [format "SPI tree %.3f ns below its mux with %d delay buffers at its root, core tree %.3f ns" \
  $spi_latency $spi_delays $core_latency]

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
report_clock_tree "after setup repair"
add_shift_scenes
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing
report_hold_buffers
global_connect
check_supply_pins

report_design_summary
save_stage
