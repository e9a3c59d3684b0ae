# Bad case of the SRAM read check: a copy of a database whose first SRAM
# takes its clock from the leaf net of one of its own read-data registers,
# a branch that the tree builder balanced, instead of from the trunk.
set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
source $flow/clocks.tcl

proc flow_fail {message} {
  puts "sram balanced: FAIL, $message"
  exit 1
}

read_db $::env(SOURCE_DB)
set macro [find_inst {u_skew[0]/u_sram/u_macro}]
set register [find_inst {u_skew[0]/y[0]$_DFF_PN0_}]
set leaf [[$register findITerm CLK] getNet]
set pin [$macro findITerm A_CLK]
if {[$pin getNet] ne "NULL"} {
  [$pin getNet] setDoNotTouch 0
}
$pin disconnect
$pin connect $leaf
puts "sram balanced: [plain_name $macro] now clocked from [$leaf getName], the leaf net of [plain_name $register]"
write_db $::env(TARGET_DB)
