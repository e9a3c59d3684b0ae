source [file join [file dirname [info script]] common.tcl]

# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $build/synth/$top.v
link_design $top
read_constraints

# CORE SIZE
# The core is sized for the cells as they will be after the scan swap, so
# each plain flop counts with the area of its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
array set twin $scan_twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists twin([$master getName])]} {
    set master [$db findMaster $twin([$master getName])]
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $size}]
  }
}

set site_width  0.48
set track_pitch 0.42
set core_side [expr {sqrt(($cell_area + $macro_area) / ($core_utilization / 100.0))}]
set core_lx [expr {$site_width * round(($die_size - $core_side) / 2.0 / $site_width)}]
set core_ly [expr {$track_pitch * ceil(($pad_offset + $pad_depth + $core_gap_south) / $track_pitch)}]
set core_ux [expr {$die_size - $core_lx}]
set core_uy [expr {$core_ly + $core_side}]
if {$core_uy > $die_size - $pad_offset - $pad_depth - $core_gap_south} {
  flow_fail [format "a core of %.0f um does not fit inside the pad ring" $core_side]
}
flow_note [format "cells with scan %.0f um2, macros %.0f um2, core side %.1f um at %.0f%%" \
  $cell_area $macro_area $core_side $core_utilization]

initialize_floorplan -site $site -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
make_tracks
source [file join [file dirname [info script]] pads.tcl]

# RECEIVER MACRO
# Unrotated at the south centre of the core, so that its pad pins face their
# sites and its data pins face the lane receivers.
set core [$block getCoreArea]
set rx [$block findInst $rx_macro]
if {$rx eq "NULL"} {
  flow_fail "no receiver macro $rx_macro"
}
set rx_master [$rx getMaster]
set rx_width [ord::dbu_to_microns [$rx_master getWidth]]
set rx_height [ord::dbu_to_microns [$rx_master getHeight]]
set rx_x [expr {$site_width * round(($die_size - $rx_width) / 2.0 / $site_width)}]
set rx_y [ord::dbu_to_microns [$core yMin]]
place_macro -macro_name $rx_macro -location [list $rx_x $rx_y] -orientation R0 -exact

# Each analog pad must sit below the macro pin that it feeds, in the same order.
set last_pad -1
set last_pin -1
foreach entry $pad_order(IO_SOUTH) {
  if {![info exists pad_of_port($entry)]} {
    continue
  }
  set pad $pad_of_port($entry)
  set inner [$pad findITerm padres]
  if {$inner eq "NULL" || [$inner getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$inner getNet] getITerms] {
    if {[$iterm getInst] eq $rx} {
      set pin_x [lindex [$iterm getAvgXY] 1]
      set pad_x [lindex [[$pad getBBox] xMin] 0]
      if {$pin_x <= $last_pin || $pad_x <= $last_pad} {
        flow_fail "south pad $entry is out of the order of the macro pins"
      }
      set last_pin $pin_x
      set last_pad $pad_x
    }
  }
}

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  flow_fail "[llength $srams] SRAMs, not 8"
}
proc sram_of_channel {channel} {
  foreach inst $::srams {
    if {[string match "u_skew\\\[$channel\\\]/*" [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  flow_fail "no SRAM for channel $channel"
}

set sram_master_db [$db findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
set core_lx_um [ord::dbu_to_microns [$core xMin]]
set core_ly_um [ord::dbu_to_microns [$core yMin]]
set core_ux_um [ord::dbu_to_microns [$core xMax]]
set core_uy_um [ord::dbu_to_microns [$core yMax]]

if {$sram_arrangement eq "west_north"} {
  # Channels 0 to 3 stand at the west core edge in facing pairs, the lower one
  # mirrored, so that each pair shares one pin channel. Channels 4 to 7 stand
  # along the north edge with their pins facing south into the core.
  set y $core_ly_um
  foreach {lower upper} $west_channels {
    place_macro -macro_name [[sram_of_channel $lower] getName] -location [list $core_lx_um $y] -orientation MX -exact
    set y [expr {$y + $sram_height + $sram_channel}]
    place_macro -macro_name [[sram_of_channel $upper] getName] -location [list $core_lx_um $y] -orientation R0 -exact
    set y [expr {$y + $sram_height + $sram_gap}]
  }

  set row_width [expr {[llength $north_channels] * $sram_width + ([llength $north_channels] - 1) * $sram_gap}]
  set x [expr {$site_width * round(($core_lx_um + $core_ux_um - $row_width) / 2.0 / $site_width)}]
  set y [expr {$core_uy_um - $sram_height}]
  foreach channel $north_channels {
    place_macro -macro_name [[sram_of_channel $channel] getName] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $sram_width + $sram_gap}]
  }
} elseif {$sram_arrangement eq "beside_rx"} {
  # Four SRAMs stand on each side of the receiver at the south core edge,
  # flush with the west and east edges, in two columns of facing pairs: the
  # lower one mirrored, so that each pair shares a pin channel whose mouth
  # faces the lanes above the receiver and the column gap. Their clock pins
  # then lie within 0.8 mm of the test mux.
  set block_width [expr {2 * $sram_width + $sram_gap}]
  set rx_box [$rx getBBox]
  if {$core_lx_um + $block_width + $sram_halo > [ord::dbu_to_microns [$rx_box xMin]]} {
    flow_fail [format "the SRAM blocks need %.1f um beside the receiver, the core leaves %.1f" \
      [expr {$block_width + $sram_halo}] [expr {[ord::dbu_to_microns [$rx_box xMin]] - $core_lx_um}]]
  }
  set columns [list $core_lx_um [expr {$core_lx_um + $sram_width + $sram_gap}] \
    [expr {$core_ux_um - $block_width}] [expr {$core_ux_um - $sram_width}]]
  foreach {lower upper} $sram_columns x $columns {
    place_macro -macro_name [[sram_of_channel $lower] getName] -location [list $x $core_ly_um] -orientation MX -exact
    place_macro -macro_name [[sram_of_channel $upper] getName] \
      -location [list $x [expr {$core_ly_um + $sram_height + $sram_channel}]] -orientation R0 -exact
  }
} else {
  flow_fail "sram_arrangement is west_north or beside_rx, not $sram_arrangement"
}

# MACRO CHECKS
# Every macro lies inside the core, on the manufacturing grid, and clear of
# every other macro with its halo.
set grid [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      flow_fail "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
    }
  }
}
set halo_dbu [ord::microns_to_dbu $sram_halo]
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] + $halo_dbu && [$b xMin] < [$a xMax] + $halo_dbu &&
        [$a yMin] < [$b yMax] + $halo_dbu && [$b yMin] < [$a yMax] + $halo_dbu} {
      flow_fail "macros [$first getName] and [$second getName] overlap within their halos"
    }
  }
}

# SRAM EDGES
# The kit wants 0.22 um between a Metal1 wire and the SRAM's wide Metal1
# along its edge (M1.e), which the router's spacing rules do not hold. A
# Metal1 blockage 0.3 um wider than each SRAM keeps the wires 0.48 um away.
set metal1 [[$db getTech] findLayer Metal1]
set margin [ord::microns_to_dbu $sram_metal1_margin]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# HALOS AND ROWS
# Rows under and beside the macros are cut, and the receiver's halo is also a
# hard blockage, so that no cell comes within 30 um of it.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set rx_box [$rx getBBox]
set halo_rx [ord::microns_to_dbu $rx_halo]
set blockage [odb::dbBlockage_create $block \
  [expr {[$rx_box xMin] - $halo_rx}] [expr {max([$core yMin], [$rx_box yMin] - $halo_rx)}] \
  [expr {[$rx_box xMax] + $halo_rx}] [expr {[$rx_box yMax] + $halo_rx}]]

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_summary
save_stage
