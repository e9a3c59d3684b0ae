set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
source $flow/clocks.tcl

proc flow_fail {message} {
  puts "slow clock leaf: FAIL, $message"
  exit 1
}

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# LEAF BUFFER
# The first leaf buffer of the tree by name, one whose loads are all clock
# pins, is swapped for a delay cell with the same pins.
set leaves {}
foreach net [clock_network_nets [[[$block findInst $rx_macro] findITerm CLK_OUT] getNet]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set registers 0
    }
  }
  if {$registers} {
    lappend leaves [plain_name [$driver getInst]]
  }
}
if {[llength $leaves] == 0} {
  flow_fail "no leaf buffer in the tree"
}
set leaf [lindex [lsort $leaves] 0]
[find_inst $leaf] swapMaster $delay_cell
puts "slow clock leaf: $leaf of [llength $leaves] leaf buffers is now [$delay_cell getName]"
write_db $::env(TARGET_DB)
