# PAD ORDER
# One entry a site, 30 sites of 80 um a side, south and north from west to
# east, east and west from south to north. A dash leaves the site to I/O
# fillers. Supply pads are named by instance, signal pads by their port.
set pad_order(IO_SOUTH) {
  u_vdd_s0 - u_vss_s0 -
  adc_d_p[0] adc_d_n[0] adc_d_p[1] adc_d_n[1] adc_d_p[2] adc_d_n[2] adc_d_p[3] adc_d_n[3]
  adc_fco_p adc_fco_n rx_avdd rx_avss adc_dco_p adc_dco_n
  adc_d_p[4] adc_d_n[4] adc_d_p[5] adc_d_n[5] adc_d_p[6] adc_d_n[6] adc_d_p[7] adc_d_n[7]
  - u_vdd_s1 - u_vss_s1
}

# The east side is full, so its supply pads abut the output pads.
set pad_order(IO_EAST) {
  out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5]
  u_iovdd_e0 u_iovss_e0
  out_data[6] out_data[7] out_data[8] out_data[9] out_data[10] out_data[11]
  out_strobe out_clk
  out_data[12] out_data[13] out_data[14] out_data[15] out_data[16] out_data[17]
  u_iovdd_e1 u_iovss_e1
  out_data[18] out_data[19] out_data[20] out_data[21] out_data[22] out_data[23]
}

set pad_order(IO_WEST) {
  - u_vdd_w0 - u_vss_w0 -
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en scan_clk test_mode
  - u_iovdd_w0 - u_iovss_w0 -
  rst_n frame_clk pll_lock spi_sclk spi_cs_n spi_mosi spi_miso
  - u_vdd_w1 - u_vss_w1 - -
}

set pad_order(IO_NORTH) {
  - - - - - u_vdd_n0 - u_vss_n0 - - - - - -
  u_iovdd_n0 - u_iovss_n0 - - - - - u_vdd_n1 - u_vss_n1 - - - - -
}

# PAD LOOKUP
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isPad]} {
      set pad_of_port([$bterm getName]) [$iterm getInst]
    }
  }
}

proc pad_instance {entry} {
  if {[info exists ::pad_of_port($entry)]} {
    return $::pad_of_port($entry)
  }
  set inst [[ord::get_db_block] findInst $entry]
  if {$inst eq "NULL"} {
    flow_fail "no pad for $entry"
  }
  return $inst
}

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

set ring_start [expr {$pad_offset + $pad_depth}]
set placed 0
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  if {[llength $pad_order($row)] != 30} {
    flow_fail "$row lists [llength $pad_order($row)] sites, not 30"
  }
  set index 0
  foreach entry $pad_order($row) {
    if {$entry ne "-"} {
      set inst [pad_instance $entry]
      place_pad -row $row -location [expr {$ring_start + $pad_pitch * $index}] [$inst getName]
      incr placed
    }
    incr index
  }
}

set pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    incr pads
  }
}
if {$placed != $pads} {
  flow_fail "$placed pads in the pad order, $pads in the netlist"
}

# BOND PADS
# Each pad gets the platform's 70 um bond pad in the band that the pad offset
# keeps free between the pad and the seal ring, centred on the pad's 80 um and
# abutting its outer edge.
set bonded {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend bonded $inst
  }
}
place_bondpad -bond $bond_master -offset {5.0 -70.0} $bonded

# Ring supplies are named before the pads are joined by abutment, so that
# the ring takes the chip's supply nets and not nets of its own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners $corner_master
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment
remove_io_rows

# A supply pad's bond pad lies on the pad's supply metal, so its pin joins
# that supply, which global connection leaves to power pins.
set bond_supply {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set bond_count 0
foreach inst $bonded {
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    flow_fail "no bond pad on [$inst getName]"
  }
  incr bond_count
  set master [[$inst getMaster] getName]
  if {[dict exists $bond_supply $master]} {
    [$bond findITerm pad] connect [$block findNet [dict get $bond_supply $master]]
  }
}

# Each port sits on its pad's pin where the bond pad joins it. Its shape is
# kept on Metal5, the top signal layer, where the pad pin has a shape of its
# own, so that no signal net reaches above the routing layers. The terminal
# placer also puts a pin on each bond pad, which is taken off again, so that
# every port has one pin.
place_io_terminals u_pad_*/pad
set bond_boxes {}
foreach inst $bonded {
  set box [[$block findInst IO_BOND_[$inst getName]] getBBox]
  lappend bond_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set pin [$bpin getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach bond $bond_boxes {
      lassign $bond x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        odb::dbBPin_destroy $bpin
        break
      }
    }
  }
}
set pin_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$pin_layer getRoutingLevel]} {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $pin_layer {*}$rect
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] != 1} {
    flow_fail "port [$bterm getName] has [llength [$bterm getBPins]] pins, not one"
  }
}

flow_note "$placed pads placed, $bond_count bond pads"
