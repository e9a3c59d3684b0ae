set database $::env(CHECK_DB)
set flow [file join [file dirname [info script]] .. flow]
source $flow/common.tcl
source $flow/clocks.tcl

proc flow_fail {message} {
  puts "tree-split: FAIL, $message"
  exit 1
}

if {![file exists $database]} {
  flow_fail "$database is missing"
}
read_db $database
set block [ord::get_db_block]

# BRANCH ROOTS
# The tree builder starts a subtree at CLK_OUT and behind every cell that it
# may not copy: the test mux, the clock gates and the capture inverters.
# Every buffer of the tree belongs to the nearest of these above it.
proc clock_cell_kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match "sg13g2_buf_*" $master] && $pin eq "A"} {
    return buffer
  }
  if {[string match "sg13g2_*lgcp_*" $master] && $pin eq "CLK"} {
    return gate
  }
  if {[string match "sg13g2_inv_*" $master] && $pin eq "A"} {
    return inverter
  }
  if {[string match "sg13g2_mux2_*" $master] && $pin in {A0 A1}} {
    return mux
  }
  return sink
}

proc unit_gate {inst} {
  foreach pattern $::unit_clock_cells {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# Walks one branch from its root net down to the next branch roots, and
# returns its loads, buffers, single-load buffers, leaf nets, the sinks on
# them, and the buffer levels to its deepest and shallowest load.
proc walk_branch {net level} {
  set loads 0
  set registers 0
  set buffers 0
  set single 0
  set leaves 0
  set leaf_sinks 0
  set deepest 0
  set shallowest 1000
  set children {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [clock_cell_kind $iterm]
    set inst [$iterm getInst]
    if {$kind eq "buffer"} {
      set output [clock_output $inst]
      set fanout 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          incr fanout
        }
      }
      incr buffers
      if {$fanout == 1} {
        incr single
      }
      lassign [walk_branch $output [expr {$level + 1}]] sub_loads sub_registers sub_buffers sub_single \
        sub_leaves sub_leaf_sinks sub_deepest sub_shallowest sub_children
      incr loads $sub_loads
      incr registers $sub_registers
      incr buffers $sub_buffers
      incr single $sub_single
      incr leaves $sub_leaves
      incr leaf_sinks $sub_leaf_sinks
      set deepest [expr {max($deepest, $sub_deepest)}]
      set shallowest [expr {min($shallowest, $sub_shallowest)}]
      lappend children {*}$sub_children
      continue
    }
    incr loads
    incr direct
    set deepest [expr {max($deepest, $level)}]
    set shallowest [expr {min($shallowest, $level)}]
    if {$kind eq "sink"} {
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        incr registers
      }
    } else {
      lappend children [list $kind $inst]
    }
  }
  if {$level > 0 && $direct > 0} {
    incr leaves
    incr leaf_sinks $direct
  }
  return [list $loads $registers $buffers $single $leaves $leaf_sinks $deepest $shallowest $children]
}

# Buffers that the fanout limit needs under a root with this many loads:
# each level groups its loads by eight until the root drives eight or fewer.
proc fanout_buffers {loads} {
  set needed 0
  while {$loads > $::cts_cluster_size} {
    set loads [expr {($loads + $::cts_cluster_size - 1) / $::cts_cluster_size}]
    incr needed $loads
  }
  return $needed
}

# TREE
set root [[$block findInst $rx_macro] findITerm CLK_OUT]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  flow_fail "$rx_macro/CLK_OUT drives no net"
}
set file [open $::env(SPLIT_OUT) w]
puts $file "root\tkind\tloads\tregisters\tbuffers\tfanout_buffers\tsingle_load_buffers\tleaf_nets\tleaf_sinks\tdeepest\tshallowest"
set pending [list [list root [$root getNet] CLK_OUT]]
set total 0
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item kind net name
  lassign [walk_branch $net 0] loads registers buffers single leaves leaf_sinks deepest shallowest children
  puts $file [join [list $name $kind $loads $registers $buffers [fanout_buffers $loads] $single $leaves $leaf_sinks \
    $deepest $shallowest] "\t"]
  incr total $buffers
  foreach child $children {
    lassign $child child_kind inst
    if {$child_kind eq "gate"} {
      set child_kind [expr {[unit_gate $inst] ? "unit gate" : "local gate"}]
    }
    lappend pending [list $child_kind [clock_output $inst] [plain_name $inst]]
  }
}
close $file
if {$total == 0} {
  flow_fail "no clock tree, no buffer between $rx_macro/CLK_OUT and the registers"
}
puts "tree-split: $total tree buffers under $rx_macro/CLK_OUT in $database"
