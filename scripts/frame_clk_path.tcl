# Cells on the frame clock's input path, from its pad to the first register,
# and how many of them the hold repair added. Antenna diodes on the way are
# not counted.
set layout $::env(CHECK_DEF)
if {![file exists $layout]} {
  puts "frame-clk-path: FAIL, $layout is missing"
  exit 1
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

set pad [$block findInst u_pad_frame_clk]
if {$pad eq "NULL"} {
  puts "frame-clk-path: FAIL, no pad u_pad_frame_clk in $layout"
  exit 1
}
set net [[$pad findITerm p2c] getNet]

# FOLLOW THE BUFFER CHAIN
set cells 0
set hold 0
set chain {}
while {1} {
  set next ""
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match "sg13g2_antenna*" [[$inst getMaster] getName]]} {
      continue
    }
    incr loads
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [string match "sg13g2_dly*" [[$inst getMaster] getName]]} {
      set next $inst
    } else {
      set sink "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if {$next eq "" || $loads != 1} {
    break
  }
  incr cells
  if {[string match "hold*" [$next getName]]} {
    incr hold
  }
  lappend chain [[$next getMaster] getName]
  foreach iterm [$next getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}
if {![info exists sink]} {
  puts "frame-clk-path: FAIL, the path from u_pad_frame_clk ends at no register"
  exit 1
}
set counts {}
foreach master [lsort -unique $chain] {
  lappend counts "[llength [lsearch -all -exact $chain $master]] $master"
}
set kinds ""
if {$cells > 0} {
  set kinds " ([join $counts {, }])"
}
puts "frame-clk-path: $cells buffers between the pad and $sink, $hold of them from hold repair$kinds"

# PATH TIMING
# The path's delay at the slow corner against its bound in func, with wire
# loads estimated from placement.
if {[info exists ::env(LIBS)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  source $::env(RC_SETUP)
  read_sdc $::env(CHECK_SDC)
  estimate_parasitics -placement
  set path [lindex [find_timing_paths -from [get_ports frame_clk] -path_delay max] 0]
  if {$path eq ""} {
    puts "frame-clk-path: FAIL, no timed path from frame_clk"
    exit 1
  }
  puts [format "frame-clk-path: slow corner, %s: arrival %.3f ns, slack %.3f ns" [file tail $::env(CHECK_SDC)] \
    [get_property $path arrival] [get_property $path slack]]
}
