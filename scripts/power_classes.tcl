set power_dir [file normalize $::env(POWER_DIR)]
set out_file [file normalize $::env(CLASSES_OUT)]
set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
source $flow/clocks.tcl

proc flow_fail {message} {
  puts "power-classes: FAIL, $message"
  exit 1
}

# INPUTS OF THE POWER RUN
# The run's own script names its libraries, layout, parasitics and activity,
# so this session reads exactly what the run read.
set run_script [file join $power_dir power.tcl]
if {![file exists $run_script]} {
  flow_fail "$run_script is missing"
}
namespace eval ::so {}
set handle [open $run_script]
set text [read $handle]
close $handle
foreach name {libs odb spef annotate} {
  if {![regexp -line "^set ::so::$name .*\$" $text line]} {
    flow_fail "$run_script sets no ::so::$name"
  }
  eval $line
}
foreach file [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate [file join $power_dir ports.sdc]]] {
  if {![file exists $file]} {
    flow_fail "$file, read by the power run, is missing"
  }
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $power_dir
source ports.sdc
source $::so::annotate
set scene [sta::cmd_scene]

# CLOCK NETWORK
# Roots are the receiver's CLK_OUT and the core side of the SPI and scan clock
# pads. Every standard cell that drives a net below them, up to the register
# pins, is a clock cell.
set block [ord::get_db_block]
set roots [list [[[$block findInst $rx_macro] findITerm CLK_OUT] getNet]]
foreach port {spi_sclk scan_clk} {
  set pad_net [[$block findBTerm $port] getNet]
  foreach iterm [$pad_net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend roots [$other getNet]
      }
    }
  }
}
set clock_nets {}
foreach root $roots {
  lappend clock_nets {*}[clock_network_nets $root]
}
set clock_nets [lsort -unique $clock_nets]

array set clock_net {}
array set clock_cell {}
foreach net $clock_nets {
  set clock_net([string map {\\ {}} [$net getName]]) 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "CORE*" [[[$iterm getInst] getMaster] getType]]} {
      set clock_cell([plain_name [$iterm getInst]]) 1
    }
  }
}

# REGISTER CLOCK PINS
# A register is a cell with a register clock pin that is not itself a clock
# cell, so clock gates stay in the clock network.
set registers {}
set clock_cells {}
set unreached 0
array set register_cap {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  if {[info exists clock_cell($name)]} {
    lappend clock_cells [list $inst $name]
    continue
  }
  set clock_pin ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_register_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq "" || [$clock_pin net] eq "NULL"} {
    continue
  }
  lappend registers [list $inst $name $clock_pin]
  set net_name [string map {\\ {}} [get_full_name [$clock_pin net]]]
  if {![info exists clock_net($net_name)]} {
    puts "off the clock network: $name on $net_name"
    incr unreached
  }
  if {![info exists register_cap($net_name)]} {
    set register_cap($net_name) 0.0
  }
  set register_cap($net_name) [expr {$register_cap($net_name) + [get_property [$clock_pin liberty_port] capacitance]}]
}

# BASELINE
# Every instance is summed again here, and the reader compares the sum with
# the run's own table, so that a stale or foreign file cannot be mixed in.
set table [open $out_file w]
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set total [expr {$total + [lindex [sta::instance_power $inst $scene] 3]}]
}
puts $table "SOURCE\t$power_dir"
puts $table "TOTAL_W\t$total"
puts $table "CLOCK_ROOTS\t[llength $roots]"
puts $table "CLOCK_NETS\t[llength $clock_nets]"
puts $table "UNREACHED\t$unreached"

# Switching power of a clock cell splits by capacitance between the register
# clock pins on its net and the rest (wire and the next cells' pins).
foreach cell $clock_cells {
  lassign $cell inst name
  set power [sta::instance_power $inst $scene]
  set share 0.0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "output" || [$pin net] eq "NULL"} {
      continue
    }
    set net_name [string map {\\ {}} [get_full_name [$pin net]]]
    set net_cap [[$pin net] capacitance $scene max]
    if {[info exists register_cap($net_name)] && $net_cap > 0.0} {
      set share [expr {min($register_cap($net_name) / $net_cap, 1.0)}]
    }
  }
  puts $table "CLOCK\t$name\t[expr {$share * [lindex $power 1]}]"
}

# CLOCK-PIN INTERNAL POWER
# With every other pin of the registers held still, what internal power is
# left is drawn by their clock pins alone. Each pin keeps its duty, because
# the Liberty tables of the clock pin depend on the state of D and Q.
# The duties are read before any is set, since each setting makes the next
# reading propagate the activity again.
set held {}
foreach register $registers {
  lassign $register inst name clock_pin
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {$pin ne $clock_pin && ![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach register $registers {
  lassign $register inst name clock_pin
  puts $table "REGISTER\t$name\t[lindex [sta::instance_power $inst $scene] 0]"
}
close $table
puts "power-classes: [llength $clock_cells] clock cells on [llength $clock_nets] nets, [llength $registers] registers, $unreached off the clock network"
