# After the tree: far registers, scan chains, SRAM clock pins on early branches, constraints again, then setup and hold repair

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

set clock_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc clock_arrival_at {pin_name corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

proc clock_buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
      return $inst
    }
  }
  return ""
}

# Far registers
# The tree builder places some leaf buffers at the centre of a cluster that
# holds dummy loads, up to 60 um from the registers they clock, and the clock
# slew on that wire broke the limit at the registers. Registers more than
# leaf_reach from their leaf's driver get a buffer beside them, fed from the
# leaf buffer's input, so that they are not clocked a buffer later.
set leaf_reach [expr {30 * [$block getDbUnitsPerMicron]}]
set far_buffers 0
set far_registers 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} { lappend far $iterm }
  }
  if {![llength $far]} continue

  set x 0
  set y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set buffer [odb::dbInst_create $block $clock_buffer_master far_clock_buffer_$far_buffers]
  $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block far_clock_$far_buffers]
  $branch setSigType CLOCK
  set feed $net
  if {[string match BUF* [[$driver getMaster] getName]]} { set feed [[$driver findITerm A] getNet] }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  incr far_buffers
  incr far_registers [llength $far]
}
global_connect
puts "Clock: $far_registers registers on $far_buffers far leaves moved to buffers beside them"

# The chains are stitched once the leaves are known (scan_stitch.tcl).
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the
# branch of the nearest flop that shared its clock net before the tree, some
# levels above the flop's leaf. The SRAMs then see the clock ahead of the flops
# around them, so that the skew covers most of the 50 ps hold that their
# inputs ask for. The branch is the lowest one whose buffer switches at least
# sram_early plus sram_buffer_delay ahead of the flops' mean arrival at the
# fast corner, where hold binds. sram_buffer_delay also covers the load that
# the new buffers add to their branch. Hung straight on a branch, the SRAM
# pins' load and wire made the branch and every flop below it late.
set sram_early 30.0
set sram_buffer_delay 30.0
set fast_mean [mean_clock_arrival core_clk fast]

set leaves {}
dict for {name unused} $::sram_clock_flops {
  set inst [$block findInst $name]
  lappend leaves [concat [$inst getLocation] [list [[$inst findITerm CLK] getNet]]]
}
set sram_pins {}
foreach entry $::sram_clock_pins {
  dict lappend sram_pins {*}$entry
}

set sram_branches {}
set index 0
dict for {inst_name pin_names} $sram_pins {
  set sram [$block findInst $inst_name]
  set pin_box [[$sram findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set net ""
  set distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y leaf_net
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} { set distance $d; set net $leaf_net }
  }

  set levels 0
  while {$levels < 5} {
    set driver [clock_buffer_driver $net]
    if {$driver eq ""} break
    if {[clock_arrival_at [$driver getName]/Y fast] <= $fast_mean - $sram_early - $sram_buffer_delay} break
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getBTerms]]} break
    set net $parent
    incr levels
  }

  set buffer [odb::dbInst_create $block $clock_buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach pin_name $pin_names {
    [$sram findITerm $pin_name] connect $branch
  }
  lappend sram_branches [list $inst_name $pin_names $buffer $levels]
  incr index
}
global_connect

# The new buffers load their branches, so an SRAM that still sees the clock
# less than sram_early ahead is moved one level further up.
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set fast_mean [mean_clock_arrival core_clk fast]
  set moved 0
  set updated {}
  foreach branch $sram_branches {
    lassign $branch inst_name pin_names buffer levels
    set net [[$buffer findITerm A] getNet]
    set driver [clock_buffer_driver $net]
    if {[clock_arrival_at $inst_name/[lindex $pin_names 0] fast] > $fast_mean - $sram_early && $driver ne ""} {
      set parent [[$driver findITerm A] getNet]
      if {![llength [$parent getBTerms]]} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $parent
        incr levels
        incr moved
      }
    }
    lappend updated [list $inst_name $pin_names $buffer $levels]
  }
  set sram_branches $updated
  puts "Clock: $moved SRAM buffers moved one level up"
  if {!$moved} break
}

# Port budgets count from the mean arrival of the built tree. The SDC is read
# once only, because OpenSTA can't replace an input delay that has a reference pin.
set ::clock_tree_built 1
set ::env(FLOW_SCAN_FREE) 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# SRAM clock arrivals against the flops
set fast_mean [mean_clock_arrival core_clk fast]
set slow_mean [mean_clock_arrival core_clk slow]
puts [format "Clock: core_clk flops' mean arrival %.1f ps slow, %.1f ps fast" $slow_mean $fast_mean]
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  puts [format "Clock: core_clk registers at %s from %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach branch $sram_branches {
  lassign $branch inst_name pin_names buffer levels
  set net [[[$buffer findITerm A] getNet] getName]
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $inst_name/[lindex $pin_names 0]] vertices] 0] rise]
  puts [format "Clock: %s from %s, %d levels up, %.1f ps slow, %.1f ps fast" $inst_name $net $levels \
    [sta::time_sta_ui [dict get $arrivals core_clk slow]] [sta::time_sta_ui [dict get $arrivals core_clk fast]]]
}
report_clock_skew
report_worst_slack -min
report_worst_slack -max

# The platform bars the HB delay cells with its other small cells. Hold
# repair gets them back, since one of them replaces two or three buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

set cells_before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts "Repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added after the tree"

# port registers against the mean
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  set times [lmap name $::port_register_names {clock_arrival_at $name/CLK $corner}]
  puts [format "Clock: port registers at %s, %.1f to %.1f ps from the mean" $corner \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}

# hold buffers, in total and in front of the SRAM inputs
set hold_total 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} { incr hold_total }
}
set hold_sram 0
dict for {inst_name pin_names} $sram_pins {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} continue
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![regexp {(^|/)hold[0-9]+$} [$driver getName]]} break
      incr hold_sram
      set net [[lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
    }
  }
}
puts "Repair: $hold_total hold buffers, $hold_sram of them in front of SRAM inputs"
