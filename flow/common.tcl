source [file join [file dirname [info script]] settings.tcl]

set top   $::env(TOP)
set build $::env(BUILD)
set stage $::env(STAGE)
file mkdir $build/$stage

# CORNERS
# Stages from the clock tree on set two_corners before sourcing this file, and
# then time and repair at the slow and the fast corner together.
if {[info exists two_corners] && $two_corners} {
  define_corners slow fast
  foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
  }
}

proc flow_fail {message} {
  puts "FLOW FAIL $::stage: $message"
  exit 1
}

proc flow_note {message} {
  puts "STAGE $::stage: $message"
}

# Runs the commands, prints what they print, and fails the stage if that
# holds the pattern.
proc fail_on_output {label pattern commands} {
  with_output_to_variable text {
    uplevel 1 $commands
  }
  puts -nonewline $text
  set hits [regexp -all -inline -line "^.*(?:$pattern).*$" $text]
  if {[llength $hits] > 0} {
    flow_fail "$label: [join $hits {; }]"
  }
}

proc load_stage {previous} {
  read_db $::build/$previous/$::top.odb
}

proc save_stage {} {
  write_db $::build/$::stage/$::top.odb
  write_def $::build/$::stage/$::top.def
  write_verilog -remove_cells [list $::bond_master] $::build/$::stage/$::top.v
}

# CONSTRAINTS
# A constraint that matches nothing, and an endpoint that no constraint
# times, stop the flow. The constraints form the func mode, so that naming
# the shift mode after the tree adds it beside func and does not take the
# place of the timer's default mode.
proc read_constraints {} {
  fail_on_output "constraint matches nothing" {not found|does nothing|matches nothing|no .* match} {
    read_sdc -mode func $::env(FUNC_SDC)
  }
  source $::env(RC_SETUP)
}

# Ports of the analog pads carry no digital timing and are passed over, as
# are ports that a clock is defined on. An endpoint that the check names but
# that has a slack (a bound by set_max_delay alone) is timed and passes.
proc check_constraints {} {
  set passed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadAnalog"} {
        lappend passed [$bterm getName]
      }
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend passed [get_full_name $source]
    }
  }
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  }
  puts -nonewline $text
  set faults {}
  foreach line [split $text "\n"] {
    set item [string trim $line]
    if {![string match "  *" $line] || $item eq "" || [lsearch -exact $passed $item] >= 0} {
      continue
    }
    set object [get_pins -quiet $item]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $item]
    }
    if {[llength $object] == 1 && [get_property $object slack_max] ne "INF"} {
      continue
    }
    lappend faults $item
  }
  if {[regexp {unclocked|no clock|not connected} $text] || [llength $faults] > 0} {
    flow_fail "unconstrained or unclocked: [join $faults {, }]"
  }
}

# PARASITICS
# The extractor counts the pin shapes of a pad and of its bond pad on every
# layer as plates over the substrate, about 1.6 pF a port net, where the bond
# pad's lowest plate makes about 0.15 pF. Those nets have no wires, and
# sign-off's extraction leaves them unannotated, so their entries are dropped
# here too and the constraints carry the bond pad's load.
proc drop_bond_pad_nets {text} {
  set kept {}
  set dropped 0
  foreach part [split [string map [list "\n*D_NET " "\x01*D_NET "] $text] "\x01"] {
    if {[string match {\*D_NET *} $part] && [string first "*D $::bond_master" $part] >= 0} {
      incr dropped
      continue
    }
    lappend kept $part
  }
  flow_note "$dropped port nets left without parasitics"
  return [join $kept "\n"]
}

# Extracted wires reach the timer only through a SPEF file. Each corner reads
# its own copy, with the capacitance of the kit's nominal rules scaled as
# sign-off scales it for that corner.
proc read_extracted_parasitics {corners {written {}}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  set folder $::build/$::env(STAGE)
  write_spef $folder/nominal.spef
  set file [open $folder/nominal.spef]
  set text [read $file]
  close $file
  set text [drop_bond_pad_nets $text]
  foreach corner [concat $corners $written] {
    set scale [dict get $::capacitance_scale $corner]
    set file [open $folder/$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    if {$corner ni $corners} {
      continue
    }
    if {[llength $corners] > 1} {
      read_spef -corner $corner $folder/$corner.spef
    } else {
      read_spef $folder/$corner.spef
    }
  }
  file delete $folder/nominal.spef
}

# SUPPLY PINS
# Every supply pin of every instance must sit on a net after global_connect.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    flow_fail "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
  }
}

proc report_design_summary {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  flow_note [format "cells %d, cell area %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $area $macro_area $core_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
}
