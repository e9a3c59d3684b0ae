# SET GEOMETRY
set spare_margin      12.0          ;# um, half a set's footprint and some room
set spare_row_width   16.0          ;# um of cells in each row of a set
set spare_sample_step 5.0           ;# um between the core points that are measured

# FREE CORE
# Macros with their halos and the hard blockages, in microns
proc spare_blocked_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set halo [expr {[$inst getName] eq $::rx_macro ? $::rx_halo : $::sram_halo}]
    set box [$inst getBBox]
    lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  return $boxes
}

proc spare_core {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc spare_free {x y margin} {
  lassign $::spare_core_box lx ly ux uy
  if {$x < $lx + $margin || $x > $ux - $margin || $y < $ly + $margin || $y > $uy - $margin} {
    return 0
  }
  foreach box $::spare_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

# Lines at the margin inside the core and outside each blocked box
proc spare_edges {} {
  set margin $::spare_margin
  lassign $::spare_core_box lx ly ux uy
  set xs [list [expr {$lx + $margin}] [expr {$ux - $margin}]]
  set ys [list [expr {$ly + $margin}] [expr {$uy - $margin}]]
  foreach box $::spare_boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {$x0 - $margin}] [expr {$x1 + $margin}]
    lappend ys [expr {$y0 - $margin}] [expr {$y1 + $margin}]
  }
  return [list $xs $ys]
}

# The nearest free spot lies on an edge or a corner of the blocked area, so
# only the crossings of those edges are tried.
proc spare_nearest_free {x y} {
  set margin $::spare_margin
  lassign [spare_edges] xs ys
  lappend xs $x
  lappend ys $y
  set best {}
  foreach spot_x $xs {
    foreach spot_y $ys {
      if {![spare_free $spot_x $spot_y $margin]} {
        continue
      }
      set distance [expr {hypot($spot_x - $x, $spot_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $spot_x $spot_y]
      }
    }
  }
  if {$best eq {}} {
    flow_fail "no free spot for a spare set near ($x, $y)"
  }
  return [lrange $best 1 2]
}

# Free core points on a square grid
proc spare_samples {step} {
  lassign $::spare_core_box lx ly ux uy
  set samples {}
  for {set x $lx} {$x <= $ux} {set x [expr {$x + $step}]} {
    for {set y $ly} {$y <= $uy} {set y [expr {$y + $step}]} {
      if {[spare_free $x $y 0.0]} {
        lappend samples $x $y
      }
    }
  }
  return $samples
}

# Manhattan distance to the nearest spot
proc spare_distances {samples spots} {
  set distances {}
  foreach {x y} $samples {
    set nearest Inf
    foreach {spot_x spot_y} $spots {
      set distance [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
  }
  return $distances
}

# SET SPOTS
# Sets stand on every other corner of a grid that starts and ends on the
# core's edges, a checkerboard that reaches every point within one grid
# pitch, the reach or a little less. Macros push some sets aside, so wherever
# free core is then farther from every set than the reach less the margin,
# which is left for legalisation, another set is added.
proc spare_spots {} {
  set pitch $::spare_reach
  set target [expr {$::spare_reach - $::spare_margin}]
  lassign $::spare_core_box lx ly ux uy
  set columns [expr {int(ceil(($ux - $lx) / $pitch))}]
  set rows [expr {int(ceil(($uy - $ly) / $pitch))}]
  set step_x [expr {($ux - $lx) / $columns}]
  set step_y [expr {($uy - $ly) / $rows}]
  set spots {}
  for {set row 0} {$row <= $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
      lassign [spare_nearest_free [expr {$lx + $column * $step_x}] [expr {$ly + $row * $step_y}]] x y

      # Two spots that a macro pushes to the same place count once.
      set taken 0
      foreach {other_x other_y} $spots {
        if {abs($x - $other_x) + abs($y - $other_y) < $pitch / 2.0} {
          set taken 1
        }
      }
      if {!$taken} {
        lappend spots $x $y
      }
    }
  }
  set grid_sets [expr {[llength $spots] / 2}]

  # FILL
  set samples [spare_samples [expr {2.0 * $::spare_sample_step}]]
  set distances [spare_distances $samples $spots]
  while {1} {
    set uncovered {}
    set worst {}
    set worst_distance 0.0
    foreach {x y} $samples distance $distances {
      if {$distance > $target} {
        lappend uncovered $x $y
        if {$distance > $worst_distance} {
          set worst_distance $distance
          set worst [list $x $y]
        }
      }
    }
    if {[llength $uncovered] == 0} {
      break
    }

    # Spots are tried on a grid around the worst point and on the edges of
    # the blocked area, where a narrow channel may have its only free spots.
    # Of those that reach the most, the one farthest from other sets wins.
    lassign $worst worst_x worst_y
    set xs {}
    set ys {}
    set step [expr {2.0 * $::spare_sample_step}]
    for {set offset -$pitch} {$offset <= $pitch} {set offset [expr {$offset + $step}]} {
      lappend xs [expr {$worst_x + $offset}]
      lappend ys [expr {$worst_y + $offset}]
    }
    lassign [spare_edges] edge_xs edge_ys
    lappend xs {*}$edge_xs
    lappend ys {*}$edge_ys
    set best {}
    foreach spot_x $xs {
      foreach spot_y $ys {
        if {abs($spot_x - $worst_x) + abs($spot_y - $worst_y) > $target || ![spare_free $spot_x $spot_y $::spare_margin]} {
          continue
        }
        set reached 0
        foreach {x y} $uncovered {
          if {abs($x - $spot_x) + abs($y - $spot_y) <= $target} {
            incr reached
          }
        }
        set clearance Inf
        foreach {x y} $spots {
          set clearance [expr {min($clearance, abs($x - $spot_x) + abs($y - $spot_y))}]
        }
        if {$best eq {} || $reached > [lindex $best 0] ||
            ($reached == [lindex $best 0] && $clearance > [lindex $best 3])} {
          set best [list $reached $spot_x $spot_y $clearance]
        }
      }
    }
    if {$best eq {}} {
      flow_fail "no free spot for a spare set within $target um of ($worst_x, $worst_y)"
    }
    lassign $best reached spot_x spot_y
    lappend spots $spot_x $spot_y
    set distances [lmap {x y} $samples distance $distances {
      expr {min($distance, abs($x - $spot_x) + abs($y - $spot_y))}
    }]
  }
  flow_note "[expr {[llength $spots] / 2}] spare sets, $grid_sets of them on the grid"

  # Numbered from south to north, then west to east
  set ordered {}
  foreach {x y} $spots {
    lappend ordered [list $x $y]
  }
  return [lsort -real -index 1 [lsort -real -index 0 $ordered]]
}

# SET CONTENTS
# Every input is tied low but those of the NOR gates, which are tied high, so
# that the series stack of each gate is off. Outputs stay open.
proc spare_tie_level {kind} {
  return [expr {$kind eq "nor2" ? "high" : "low"}]
}

proc spare_create {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no spare master $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc spare_tie {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      $iterm connect $net
    }
  }
}

proc spare_width {members} {
  set width 0.0
  foreach inst $members {
    set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }
  return $width
}

proc insert_spare_cells {} {
  set block [ord::get_db_block]
  set ::spare_core_box [spare_core]
  set ::spare_boxes [spare_blocked_boxes]
  lassign $::spare_core_box lx ly ux uy
  set site_width 0.48
  set row_height 3.78

  set index 0
  set cells 0
  set area 0.0
  foreach spot [spare_spots] {
    lassign $spot centre_x centre_y
    set prefix [format "%s_%02d" $::spare_prefix $index]

    set nets {}
    set members {}
    foreach {level tie_master pin} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
      set net [odb::dbNet_create $block "${prefix}_$level"]
      set tie [spare_create "${prefix}_tie$level" $tie_master]
      [$tie findITerm $pin] connect $net
      dict set nets $level $net
      lappend members $tie
    }
    foreach {kind master_name count} $::spare_mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [spare_create "${prefix}_${kind}_$copy" $master_name]
        spare_tie $inst [dict get $nets [spare_tie_level $kind]]
        lappend members $inst
      }
    }

    # A dont_touch net takes no new pins, so the mark comes last.
    dict for {level net} $nets {
      $net setDoNotTouch 1
    }

    # The set is laid out in short rows around its spot, on the site grid,
    # and legalised with every other cell.
    set rows [expr {int(ceil([spare_width $members] / $::spare_row_width))}]
    set x_start [expr {$centre_x - $::spare_row_width / 2.0}]
    set x $x_start
    set row 0
    foreach inst $members {
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      if {$x + $width > $x_start + $::spare_row_width + 0.01 && $x > $x_start} {
        set x $x_start
        incr row
      }
      set y [expr {$centre_y + ($row - $rows / 2.0) * $row_height}]
      set site_x [expr {$lx + $site_width * round(($x - $lx) / $site_width)}]
      set site_y [expr {$ly + $row_height * round(($y - $ly) / $row_height)}]
      $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $site_y]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set x [expr {$x + $width}]
      incr cells
      set area [expr {$area + $width * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    }
    incr index
  }
  flow_note [format "spare cells %d in %d sets, area %.0f um2" $cells $index $area]
}

# SET CHECK
# After legalisation every set must be whole and tied as built, and every
# free core point must lie within the reach of a set's centre.
proc check_spare_cells {} {
  set block [ord::get_db_block]
  set ::spare_core_box [spare_core]
  set ::spare_boxes [spare_blocked_boxes]
  set expected [dict create tielow sg13g2_tielo tiehigh sg13g2_tiehi]
  foreach {kind master_name count} $::spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      dict set expected ${kind}_$copy $master_name
    }
  }

  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "^$::spare_prefix\_(\\d+)_(\\w+)\$" [$inst getName] found set_name member]} {
      dict lappend members $set_name [list $member $inst]
    }
  }
  set faults {}
  set centres {}
  set spread 0.0
  foreach set_name [lsort [dict keys $members]] {
    set found {}
    set sum_x 0.0
    set sum_y 0.0
    set places {}
    foreach entry [dict get $members $set_name] {
      lassign $entry member inst
      set name [$inst getName]
      dict set found $member 1
      if {![dict exists $expected $member] || [[$inst getMaster] getName] ne [dict get $expected $member]} {
        lappend faults "$name is [[$inst getMaster] getName]"
        continue
      }
      if {![$inst isDoNotTouch] || ![$inst isPlaced]} {
        lappend faults "$name is not placed or not dont_touch"
      }
      if {[string match "tie*" $member]} {
        set level [string range $member 3 end]
        set wanted "$::spare_prefix\_${set_name}_$level"
      } else {
        set wanted "$::spare_prefix\_${set_name}_[spare_tie_level [regsub {_\d+$} $member {}]]"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set tied [expr {[$mterm getIoType] eq "INPUT" || [string match "tie*" $member]}]
        if {$tied && ($net_name ne $wanted || ![$net isDoNotTouch])} {
          lappend faults "$name/[$mterm getName] is on '$net_name', not on the dont_touch net $wanted"
        } elseif {!$tied && $net_name ne ""} {
          lappend faults "$name/[$mterm getName] drives $net_name"
        }
      }
      set box [$inst getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend places $x $y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    foreach member [dict keys $expected] {
      if {![dict exists $found $member]} {
        lappend faults "$::spare_prefix\_${set_name}_$member is missing"
      }
    }
    set count [expr {[llength $places] / 2}]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lappend centres $centre_x $centre_y
    foreach {x y} $places {
      set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "[llength $faults] spare cell faults, such as [join [lrange $faults 0 4] {; }]"
  }
  if {[dict size $members] == 0} {
    flow_fail "no spare cells"
  }

  set samples [spare_samples $::spare_sample_step]
  set worst 0.0
  set worst_at {}
  foreach {x y} $samples distance [spare_distances $samples $centres] {
    if {$distance > $worst} {
      set worst $distance
      set worst_at [format "(%.0f, %.0f)" $x $y]
    }
  }
  flow_note [format "%d spare sets whole and tied, free core within %.0f um of a set's centre (worst at %s), cells within %.0f um of their centre" \
    [dict size $members] $worst $worst_at $spread]
  if {$worst > $::spare_reach} {
    flow_fail [format "free core at %s is %.0f um from the nearest spare set, over %.0f um" $worst_at $worst $::spare_reach]
  }
}
