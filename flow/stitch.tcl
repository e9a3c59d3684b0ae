source [file join [file dirname [info script]] common.tcl]

load_stage gplace
set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pad_core_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  flow_fail "no pad on port $port"
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan_q"]
  }
  return [$output getNet]
}

# SCAN FLOPS
# A flop is falling-edge when a clock inverter drives its clock pin, and its
# clock group is the net on that pin: a gated branch, the trunk or the SPI clock.
set scan_masters {}
foreach {plain scan} $scan_twins {
  lappend scan_masters $scan
}
set falling {}
set rising {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set driver [driver_of $clock]
  if {$driver eq "NULL"} {
    flow_fail "scan flop [plain_name $inst] has an undriven clock"
  }
  set edge rise
  if {[string match "sg13g2_inv*" [[[$driver getInst] getMaster] getName]]} {
    set edge fall
  }
  set location [$inst getLocation]
  set record [list $inst [$clock getName] $edge [lindex $location 0] [lindex $location 1]]
  set group([$inst getName]) [$clock getName]
  set edge_of([$inst getName]) $edge
  if {$edge eq "fall"} {
    lappend falling $record
  } else {
    lappend rising $record
  }
}
set total [expr {[llength $falling] + [llength $rising]}]
flow_note "[llength $falling] falling-edge and [llength $rising] rising-edge scan flops"

# Orders the flops of each clock group west to east by the group's centre,
# and inside a group in a serpentine over strips of 20 um.
proc serpentine {records} {
  set strip [ord::microns_to_dbu 20.0]
  foreach record $records {
    lassign $record inst clock edge x y
    lappend members($clock) $record
    lappend sum_x($clock) $x
  }
  set order {}
  foreach clock [array names members] {
    set sum 0.0
    foreach x $sum_x($clock) {
      set sum [expr {$sum + $x}]
    }
    set mean [expr {$sum / [llength $sum_x($clock)]}]
    lappend order [list $clock $mean]
  }
  set result {}
  foreach entry [lsort -real -index 1 $order] {
    set keyed {}
    foreach record $members([lindex $entry 0]) {
      lassign $record inst clock edge x y
      set row [expr {$y / $strip}]
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $record $row $key]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend result [lindex $item 0]
    }
  }
  return $result
}

# CHAIN ASSIGNMENT
# The falling-edge flops come first in the chains, a share in each from west
# to east.
# The rising-edge flops are cut into bands from south to north that fill each
# chain up to an equal length.
set falling [lsort -integer -index 3 $falling]
set rising [lsort -integer -index 4 $rising]
set length [expr {int(ceil($total / double($scan_chains)))}]
set falling_share [expr {int(ceil([llength $falling] / double($scan_chains)))}]
set next_rising 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set heads [lrange $falling [expr {$chain * $falling_share}] [expr {($chain + 1) * $falling_share - 1}]]
  set count [expr {$length - [llength $heads]}]
  if {$chain == $scan_chains - 1} {
    set count [expr {[llength $rising] - $next_rising}]
  }
  set band [lrange $rising $next_rising [expr {$next_rising + $count - 1}]]
  incr next_rising [llength $band]
  # One rising-edge flop leads each chain. The tester drives scan_in up to
  # half a period after the rising edge, which a falling-edge head would take
  # with no margin; the falling-edge flops follow it, half a period later.
  set members {}
  set ordered [serpentine $band]
  foreach record [concat [lrange $ordered 0 0] [serpentine $heads] [lrange $ordered 1 end]] {
    lappend members [lindex $record 0]
  }

  set chain_members($chain) $members
}

# SYNCHRONISERS
# A synchroniser's first stage may feed its second stage and nothing else, so
# each first stage moves into the chain of its second stage, right ahead of it.
set moved 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set first_stage 0
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      set first_stage 1
    }
  }
  if {!$first_stage} {
    continue
  }
  set second [$block findInst [string map $sync_second_stage [$inst getName]]]
  if {$second eq "NULL"} {
    flow_fail "synchroniser stage $name has no second stage"
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set index [lsearch -exact $chain_members($chain) $inst]
    if {$index >= 0} {
      set chain_members($chain) [lreplace $chain_members($chain) $index $index]
    }
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set index [lsearch -exact $chain_members($chain) $second]
    if {$index >= 0} {
      set chain_members($chain) [linsert $chain_members($chain) $index $inst]
      incr moved
    }
  }
}
flow_note "$moved synchroniser first stages placed ahead of their second stages"

# STITCHING
# Where a chain passes to another clock group on the same edge, a lockup
# latch that is open while the launching clock is low holds the data for the
# half period that covers the skew between the groups. From the falling-edge
# heads to the rising-edge flops the half period is there already.
set lockup [$db findMaster $lockup_master]
set tie [$db findMaster sg13g2_tiehi]
set report [open $build/$stage/chains.tsv w]
puts $report "chain\tposition\tinstance\tmaster\tclock\tedge"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [pad_core_net scan_in\[$chain\] p2c]
  set loads {}
  foreach iterm [$scan_in getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set feed $scan_in
  set previous NULL
  set position 0
  foreach inst $chain_members($chain) {
    if {$previous ne "NULL" && $group($previous) ne $group([$inst getName]) &&
        $edge_of($previous) eq $edge_of([$inst getName])} {
      set launcher [$block findInst $previous]
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup $name]
      set tie_cell [odb::dbInst_create $block $tie "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset"]
      [$tie_cell findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$launcher findITerm CLK] getNet]
      [$latch findITerm D] connect $feed
      set feed [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $feed
      foreach cell [list $latch $tie_cell] {
        $cell setLocation {*}[$launcher getLocation]
        $cell setPlacementStatus PLACED
      }
      puts $report "$chain\t$position\t$name\t$lockup_master\t[[[$launcher findITerm CLK] getNet] getName]\tlow"
      incr position
      incr lockups
    }
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $feed
    set feed [output_net $inst]
    puts $report "$chain\t$position\t[plain_name $inst]\t[[$inst getMaster] getName]\t$group([$inst getName])\t$edge_of([$inst getName])"
    incr position
    set previous [$inst getName]
  }

  # The test mux of out_data[chain] read the scan-in pad until now, and reads
  # the chain's last flop from here on.
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  flow_note "chain $chain: [llength $chain_members($chain)] flops, head [plain_name [lindex $chain_members($chain) 0]], tail [plain_name [lindex $chain_members($chain) end]]"
}
close $report
flow_note "$lockups lockup latches"

# New cells join the supply nets by the rules of the grid stage.
global_connect
check_supply_pins

report_design_summary
save_stage
