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
# The deep-buffer derivative registers the word apart from its valid flag.
set register ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[plain_name $inst] in {{u_skew[0]/y[0]$_DFF_PN0_} {u_skew[0]/y_word[0]$_DFF_PN0_}}} {
    set register $inst
  }
}
if {$register eq ""} {
  flow_fail "no read-data register of SRAM 0"
}
set leaf [[$register findITerm CLK] getNet]
set pin [$macro findITerm A_CLK]
if {[$pin getNet] ne "NULL"} {
  [$pin getNet] setDoNotTouch 0
}
$pin disconnect
$pin connect $leaf
puts "sram balanced: [plain_name $macro] now clocked from [$leaf getName], the leaf net of [plain_name $register]"
write_db $::env(TARGET_DB)
