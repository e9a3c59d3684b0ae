set corner $::env(CORNER)
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
set flow [file join [file dirname [info script]] .. flow]
source $flow/common.tcl
source $flow/clocks.tcl

proc flow_fail {message} {
  puts "clock-check: FAIL at the $::corner corner, $message"
  exit 1
}

proc flow_note {message} {
  puts "clock-check $::corner: $message"
}

foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    flow_fail "$file is missing"
  }
}
read_db $database

# TREE BUFFERS
# A database without the tree still times, with the registers on the bare
# gated nets and an insertion that looks small, so the tree is counted first.
set root [[[ord::get_db_block] findInst $rx_macro] findITerm CLK_OUT]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  flow_fail "$rx_macro/CLK_OUT drives no net"
}
set buffers 0
foreach net [clock_network_nets [$root getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
}
if {$buffers == 0} {
  flow_fail "no clock tree, no buffer between $rx_macro/CLK_OUT and the registers"
}

# TIMING
set ::clock_tree_built 1
read_constraints
read_spef $parasitics
report_clock_tree "at the $corner corner"

# SRAM CLOCKS
# The SRAMs are clocked from the trunk ahead of their read-data registers on
# purpose (plan, section SRAM timing at 6.66 ns), so their clock pins stand
# outside the insertion and skew limits, which are taken over register and
# latch clock pins. They are listed apart, and each must be clocked.
set reference [get_property [get_pins $rx_macro/CLK_OUT] arrival_max_rise]
set sram_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [plain_name $inst]
  set arrival [get_property [get_pins [string map {[ \\[ ] \\]} $name]/A_CLK] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    flow_fail "the clock pin of $name is not clocked"
  }
  puts [format "clock-check %s: SRAM clock %s/A_CLK at %.3f ns from CLK_OUT, outside the limits by design" \
    $corner $name [expr {$arrival - $reference}]]
  incr sram_pins
}
if {$sram_pins != 8} {
  flow_fail "$sram_pins SRAM clock pins found, 8 expected"
}

set faults {}
if {$::tree_insertion > $insertion_limit} {
  lappend faults [format "insertion %.3f ns over %.2f ns" $::tree_insertion $insertion_limit]
}
if {$::tree_skew > $skew_limit} {
  lappend faults [format "skew %.3f ns over %.2f ns" $::tree_skew $skew_limit]
}
if {[llength $faults] > 0} {
  flow_fail [join $faults ", "]
}
puts [format "clock-check: PASS at the %s corner, insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f), %d tree buffers" \
  $corner $::tree_insertion $insertion_limit $::tree_skew $skew_limit $buffers]
