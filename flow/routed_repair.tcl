# Repair on the routed database: edits or timing repair, then a route of the changed nets only

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Sign-off's parasitics, one extraction a corner. The source is set to
# placement first, so that a net that the stage changes is estimated again
# while every other net keeps its extracted parasitics.
est::set_parasitics_src placement
read_spef -corner slow $::env(REPAIR_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(REPAIR_SPEF_DIR)/FF.spef

# Port budgets count from the built tree's mean arrival, as in sign-off.
# scan_en stays free, so that the hold repair covers the shift paths too.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(FLOW_SCAN_FREE) 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

proc worst_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc report_slacks {label} {
  foreach corner {slow fast} {
    puts [format "Repair: %s %s setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
}

# endpoint and slack of every path end at SS below a setup slack
proc setup_ends_below {limit} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $limit \
                      -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $ends
}

# each net's pins, with their cells' masters and places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# each net's wire, as the database encodes it
proc net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set codes {}
  set count [$wire count]
  for {set index 0} {$index < $count} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return $codes
}

# flops (by name, with the pin reached) that the named nets reach through
# logic; clock pins, clock gates and macros are left out
proc reached_flops {names} {
  set block [ord::get_db_block]
  set flops {}
  set seen {}
  set nets [lmap name $names { $block findNet $name }]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[$master findMTerm CLK] ne "NULL"} {
          set pin [[$iterm getMTerm] getName]
          set name [$inst getName]
          if {$pin ne "CLK" && (![dict exists $flops $name] || $pin ni [dict get $flops $name])} {
            dict lappend flops $name $pin
          }
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return $flops
}

proc estimate_nets {names} {
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL"} { error "Repair: no timing net $name" }
    est::estimate_parasitic_net $net
  }
}

report_slacks before
set setup_before [worst_slack slow max]

# cells, pins and wires before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
set pins_before {}
set wires_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
  dict set wires_before [$net getName] [net_wire $net]
}

# REPAIR_ROUTE=full (the default) routes every net again from its guides, as
# release 1.0 did. REPAIR_ROUTE=changed routes only the nets whose pins
# changed, with every other net held (see below); it has not passed on this
# design (trials t3-repair and t4-repair left corner-spacing violations). The
# default is set here rather than in the flow's configuration, so that
# changing it reruns this stage and no other.
set route_mode [expr {[env_var_exists_and_non_empty REPAIR_ROUTE] ? $::env(REPAIR_ROUTE) : "full"}]
if {$route_mode ni {full changed}} {
  error "Repair: REPAIR_ROUTE is $route_mode, not full or changed"
}

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/held_route.tcl

global_route -start_incremental

# The constraints collect registers by name when they are read, so they are
# read again once an edit has added registers (a new staged copy of a
# setting must join the snapshot crossing's exceptions).
if {[env_var_exists_and_non_empty REPAIR_EDITS]} {
  source $::env(REPAIR_EDITS)
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  set edited {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend edited $name
    }
  }
  # The estimate of a single net crashes (in
  # est::EstimateParasitics::computeAverageCutResistance) until the design's
  # parasitics have been estimated once, which the base's repair does in
  # repair_timing before its estimates. So every net is estimated from
  # placement here, sign-off's extraction is read again over it, and the
  # edited nets are estimated again.
  estimate_parasitics -placement
  read_spef -corner slow $::env(REPAIR_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(REPAIR_SPEF_DIR)/FF.spef
  estimate_nets $edited
  puts "Repair: the edit changes [llength $edited] nets, estimated from placement"
  report_slacks edited
  set edit_flops [reached_flops $edited]
  puts "Repair: the edited nets reach [dict size $edit_flops] flops"
}

# Drive of the edit's cells. A patch cell that Yosys and ABC mapped for area
# can take over a net that a stronger cell drove: in run rel12's background
# skip a NAND2x1 took the 36 loads of an OR2x2's net, and sign-off read 0.37
# ns of slew at SS there against the 0.32 of Liberty. Each new logic cell
# whose output net reaches a slew above drive_slew_bound at any pin, on the
# placement estimate, is sized up within its function and flavour, one step
# at a time; the bound leaves room for an estimate that reads low. The
# stage stops if a cell is still over with its largest size.
set drive_slew_bound 250.0
proc net_slew_max {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc bigger_masters {master} {
  if {![regexp {^(.+)x([0-9]+(p[0-9]+)?)_ASAP7_75t_(R|L|SL)$} $master -> base size - flavour]} {
    return {}
  }
  set current [string map {p .} $size]
  set found {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\[0-9\]+(p\[0-9\]+)?)_ASAP7_75t_${flavour}\$" $name -> other]} continue
    # the flow's bar on cells (flow/Makefile DONT_USE): no xp or x1p sizes
    if {[regexp {x1p|xp} $name]} continue
    set value [string map {p .} $other]
    if {$value > $current} { lappend found [list $value $name] }
  }
  return [lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }]
}
if {[info exists ::eco_new]} {
  set sized 0
  foreach inst $::eco_new {
    if {[[$inst getMaster] isSequential]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    if {$output eq ""} continue
    set sta_net [sta::find_net [$output getName]]
    set slew [net_slew_max $sta_net]
    if {$slew <= $drive_slew_bound} continue
    set start_master [[$inst getMaster] getName]
    set start_slew $slew
    foreach bigger [bigger_masters $start_master] {
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      set names {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend names [[$iterm getNet] getName] }
      }
      estimate_nets $names
      set slew [net_slew_max $sta_net]
      if {$slew <= $drive_slew_bound} break
    }
    puts [format "Repair: %s sized from %s to %s for its net %s, slew %.1f ps, %.1f ps before" \
      [$inst getName] $start_master [[$inst getMaster] getName] [$output getName] $slew $start_slew]
    if {$slew > $drive_slew_bound} {
      error "Repair: [$inst getName] drives [$output getName] at $slew ps of slew with its largest size"
    }
    incr sized
  }
  puts "Repair: $sized cells of the edit sized up for their loads"
  # A swap by the database leaves the estimator's record of changed nets
  # open, and repair_timing then stops (EST-0104, run rel12-eco's second
  # start). The estimate and the extraction are therefore read again as after
  # the edit.
  if {$sized} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(REPAIR_SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(REPAIR_SPEF_DIR)/FF.spef
    estimate_nets $edited
  }
  report_slacks "drive repaired"
}
if {[env_var_exists_and_non_empty REPAIR_TRIAL_STOP]} {
  puts "Repair: trial stop after the edit's drive repair"
  exit 0
}

# Scan inputs. The chains are stitched ahead of the clock tree
# (flow/scan_stitch.tcl), after the placement stage has buffered the ports, so
# each scan_in port first reaches its chain's first flop directly. Hold repair
# puts a delay cell there on most chains, but not on every one (run rel12
# left scan_in[0] on a flop's SI pin), and every port needs a buffer of its
# own. A scan input whose net reaches any cell but a buffer or delay cell gets
# a buffer beside its pin here, ahead of the timing repair; on a database that
# has them already (the ECO steps), this changes nothing. Chain 0's first flop
# lies in the register block, about 250 um from its pin on the south edge, and
# one BUFx4 at the pin drove that wire with a slew of 0.39 ns at SS (limit
# 0.32 ns; the resumed run rel12). So the wire from the pin buffer to the loads
# is cut into pieces of at most scan_segment um by repeaters placed along it,
# first along x from the pin, then along y.
set scan_port_buffer BUFx4_ASAP7_75t_L
set scan_segment 80.0
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set scan_buffered {}
proc port_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
    if {[get_property $pin direction] eq "input"} { lappend loads $pin }
  }
  return $loads
}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "Repair: [$bterm getName] is not connected" }
  set loads [$net getITerms]
  if {![llength $loads]} { error "Repair: [$bterm getName] reaches no cell" }
  set direct 0
  set load_x 0.0
  set load_y 0.0
  foreach iterm $loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} { set direct 1 }
    lassign [[$iterm getInst] getLocation] x y
    set load_x [expr {$load_x + $x / double($dbu) / [llength $loads]}]
    set load_y [expr {$load_y + $y / double($dbu) / [llength $loads]}]
  }
  if {!$direct} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} { error "Repair: [$bterm getName] has no placed pin" }
  set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2 * $dbu) / double($dbu)}]
  set run_x [expr {$load_x - $pin_x}]
  set run_y [expr {$load_y - $pin_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set pieces [expr {max(1, int(ceil($length / $scan_segment)))}]
  # repeaters from the loads back towards the pin, then the port's own buffer
  for {set piece [expr {$pieces - 1}]} {$piece >= 0} {incr piece -1} {
    set along [expr {$length * $piece / $pieces}]
    if {$along <= abs($run_x)} {
      set x [expr {$pin_x + ($run_x < 0 ? -$along : $along)}]
      set y $pin_y
    } else {
      set x $load_x
      set y [expr {$pin_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
    }
    insert_buffer -buffer_cell $scan_port_buffer -load_pins [port_loads $net] \
      -buffer_name scan_in_buffer -location [list $x $y]
  }
  puts [format "Repair: %s buffered at its pin, %.1f um to its loads, %d buffers" \
    [$bterm getName] $length $pieces]
  lappend scan_buffered [$bterm getName]
}
foreach name $scan_buffered {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $scan_port_buffer} {
    error "Repair: $name does not reach one $scan_port_buffer after buffering"
  }
}
puts "Repair: [llength $scan_buffered] scan inputs buffered at their pins: $scan_buffered"

# The platform bars the HB delay cells with its other small cells. Hold
# repair gets them back, since one of them replaces two or three buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -setup -skip_pin_swap -verbose
report_slacks "setup repaired"

# An edit may name D nets that hold repair must leave alone; afterwards each
# must still reach its flop's D pin from the edit's own cell.
set kept_off {}
if {[info exists ::eco_hold_keep_off] && [llength $::eco_hold_keep_off]} {
  foreach entry $::eco_hold_keep_off {
    lassign $entry name flop
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    lappend kept_off [list $name $flop [$driver getName]]
  }
  set_dont_touch [get_nets [lmap entry $kept_off { lindex $entry 0 }]]
  puts "Repair: hold repair keeps off [llength $kept_off] nets"
}

# Hold repair keeps a setup floor at SS: the worst setup slack of the start
# database. No endpoint may end below the floor, or below its own slack where
# that was already lower. The resizer's own test weighs the hold shortfall at
# FF against the setup slack, while a delay cell costs two to three times as
# much at SS, so the floor is checked again on the result.
set setup_floor [expr {max(0.0, $setup_before)}]
set floor_ends [setup_ends_below $setup_floor]
puts [format "Repair: setup floor %.1f ps at SS, %d endpoints below it before hold repair" \
  $setup_floor [dict size $floor_ends]]

# A placement estimate of a single net is off by up to 40% of its wire
# capacitance either way (on trial t5-eco's database, one in ten nets of two
# to twelve pins had less than 0.62 of it in sign-off's extraction), and on
# trial t5-eco one edited path
# (res_ready to u_mode/res_data[52]) read +8.0 ps of hold at FF estimated
# and -2.2 ps extracted. So a flop whose hold paths below the higher margin
# pass through an edited net is repaired to REPAIR_EDIT_HOLD_MARGIN above the
# stage's margin, given as a hold uncertainty on its clock pin for the hold
# repair only. A pin's uncertainty replaces the clock's (8 ps in the
# constraints), which the first such flop's slack must show.
set edit_clock_pins {}
if {[info exists edit_flops] && [dict size $edit_flops] && [env_var_exists_and_non_empty REPAIR_EDIT_HOLD_MARGIN]} {
  set extra $::env(REPAIR_EDIT_HOLD_MARGIN)
  set edit_margin [expr {$::env(REPAIR_HOLD_MARGIN) + $extra}]
  set edited_sta {}
  foreach name $edited {
    dict set edited_sta [get_full_name [sta::find_net $name]] 1
  }
  set reached_pins {}
  dict for {name pins} $edit_flops {
    foreach pin $pins {
      set sta_pin [sta::find_pin $name/$pin]
      if {$sta_pin eq "NULL"} { error "Repair: no pin $name/$pin on an edited flop" }
      lappend reached_pins $sta_pin
    }
  }
  # flop name and one endpoint pin of each path through an edited net
  set margin_flops {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $reached_pins \
                        -slack_max $edit_margin -group_path_count 100000 -endpoint_path_count 10] {
      set endpoint [get_property $path_end endpoint]
      set flop [get_full_name [$endpoint instance]]
      if {[dict exists $margin_flops $flop]} continue
      foreach point [get_property $path_end points] {
        # a port's own pin has no net inside the design
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net] && $net ne "NULL" && [dict exists $edited_sta [get_full_name $net]]} {
          dict set margin_flops $flop $endpoint
          break
        }
      }
    }
  }
  dict for {flop endpoint} $margin_flops {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $flop]/CLK]
    if {$pin eq "NULL"} { error "Repair: no clock pin on edited flop $flop" }
    lappend edit_clock_pins $pin
  }
  if {[llength $edit_clock_pins]} {
    set probe [lindex [dict values $margin_flops] 0]
    set probe_slack [get_property $probe slack_min]
    set_clock_uncertainty -hold [expr {8 + $extra}] $edit_clock_pins
    set shift [expr {$probe_slack - [get_property $probe slack_min]}]
    if {abs($shift - $extra) > 0.01} {
      error "Repair: an edited flop's hold slack moved by $shift ps, not $extra ps, with its pin uncertainty"
    }
  }
  puts "Repair: [llength $edit_clock_pins] flops with hold paths through edited nets repaired to $edit_margin ps"
}
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $setup_floor \
  -skip_pin_swap -verbose
if {[llength $edit_clock_pins]} {
  unset_clock_uncertainty -hold $edit_clock_pins
  set worst_edit 1e9
  dict for {flop endpoint} $margin_flops {
    set worst_edit [expr {min($worst_edit, [get_property $endpoint slack_min])}]
  }
  puts [format "Repair: worst hold of those flops %.1f ps, estimated" $worst_edit]
}
report_slacks "hold repaired"
if {[llength $kept_off]} {
  unset_dont_touch [get_nets [lmap entry $kept_off { lindex $entry 0 }]]
  foreach entry $kept_off {
    lassign $entry name flop driver
    set net [[[$block findInst $flop] findITerm D] getNet]
    set now [[$net getFirstOutput] getInst]
    if {[$net getName] ne $name || [$now getName] ne $driver} {
      error "Repair: hold repair buffered $name, which it had to keep off"
    }
  }
}

# A tolerance of 1 ps covers the load that a delay cell on a side branch
# adds to a shared driver.
set below_floor 0
dict for {pin slack} [setup_ends_below $setup_floor] {
  set bound $setup_floor
  if {[dict exists $floor_ends $pin]} { set bound [expr {min($bound, [dict get $floor_ends $pin])}] }
  if {$slack < $bound - 1.0} {
    puts [format "Repair: %s setup %.1f ps at SS, below its bound %.1f ps" $pin $slack $bound]
    report_checks -path_delay max -scenes slow -to $pin -format full_clock_expanded
    incr below_floor
  }
}
if {$below_floor} {
  error "Repair: hold repair took $below_floor endpoints below the setup floor"
}

# Hold endpoints left below zero are reported with their clock arrivals, so
# that the cause (a late capture clock, a path shared with a setup-critical
# one) can be read off.
set hold_misses 0
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    incr hold_misses
    puts [format "Repair: hold miss at %s on %s, %.1f ps" $corner \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  report_checks -path_delay min -scenes $corner -slack_max 0 -group_path_count 20 \
    -format full_clock_expanded
}
puts "Repair: $hold_misses hold endpoints below zero after hold repair"

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# added, resized and moved cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}
set removed 0
dict for {name entry} $before {
  if {![dict exists $names $name] && ![string match FILLER* $name]} { incr removed }
}
puts "Repair: $added cells added, $resized resized, $moved moved, $removed removed"

# nets whose pins changed, moved or are new
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
puts "Repair: [llength $changed] nets with changed pins"
global_route -end_incremental

# The repaired design timed before its route: global-route estimates for the
# changed nets, sign-off's extraction for all others.
est::set_parasitics_src global_routing
estimate_nets $changed
report_slacks estimated

if {$route_mode eq "full"} {
  # Every net is routed again from its guides, the changed ones from their
  # new guides and all others from their own.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/7_repair_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/repair_maze.log -droute_end_iter 64 -verbose 1
} else {
  # Only the nets with changed pins are routed, every other net is held as
  # special wiring (flow/held_route.tcl). The router does not weigh every
  # rule between its new wires and held shapes (corner spacing on M2 and M3
  # was missed in trial t3-repair), so after each route the held nets are
  # released and the router's own checker (drt::check_drc) reads the boxes
  # of the routed nets, in a session of its own (flow/check_route.tcl). A kept net that
  # shares a violation with a net routed here, or that the router itself
  # reports, is routed in the next round with all others from this one, up
  # to three rounds. Such a violation left after the last round stops the
  # stage. The checker also reports markers on nets that no route here
  # touched, or on routed nets alone (645 of the 652 on trial t3-repair's
  # database); those are counted, not acted on.
  set reroute $changed
  set drc_report $::env(REPORTS_DIR)/7_repair_route_drc.rpt
  for {set round 0} {1} {incr round} {
    foreach name $reroute {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set held {}
    set shapes 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      incr shapes [hold_net $net]
      dict set held [$net getName] $net
    }
    puts "Repair: route round $round, [llength $reroute] nets routed,\
      [dict size $held] held as special wiring ($shapes shapes)"
    file delete -force $drc_report
    # The router keeps its design between runs in a session; pin access
    # reads it again from the database.
    if {$round > 0} { pin_access }
    utl::teeFileBegin $::env(LOG_DIR)/7_repair_route_$round.log
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/repair_maze.log \
      -droute_end_iter 64 -verbose 1
    utl::teeFileEnd
    dict for {name net} $held {
      release_net $net
    }
    set check_report $::env(REPORTS_DIR)/7_repair_check_$round.rpt
    set check_odb $::env(RESULTS_DIR)/7_repair_check.odb
    write_db $check_odb
    set ::env(CHECK_ODB) $check_odb
    set ::env(CHECK_REPORT) $check_report
    set ::env(CHECK_NETS) $::env(RESULTS_DIR)/7_repair_check_nets.txt
    set handle [open $::env(CHECK_NETS) w]
    puts $handle [join $reroute \n]
    close $handle
    exec $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) -exit \
      $flow_dir/check_route.tcl >@ stdout 2>@ stderr
    file delete $check_odb
    if {![file exists $check_report]} { error "Repair: the route check wrote no report" }
    # nets that this stage routed, or whose wires differ from the start's
    set routed_here {}
    foreach name $reroute { dict set routed_here $name 1 }
    set violations 0
    set start_violations 0
    set next {}
    set reports [list $drc_report [report_groups $drc_report] $check_report [report_groups $check_report]]
    foreach {report groups} $reports {
      foreach group $groups {
        set ours 0
        set kept {}
        foreach name $group {
          if {[dict exists $routed_here $name]} { set ours 1; continue }
          set net [$block findNet $name]
          if {$net ne "NULL" && [dict exists $wires_before $name] \
                && [dict get $wires_before $name] ne [net_wire $net]} {
            dict set routed_here $name 1
            set ours 1
            continue
          }
          lappend kept $name
        }
        # The router judged its own wires against each other, against the
        # cells and against itself; what it may have missed is a rule
        # between a wire routed here and a held one.
        if {$report eq $check_report && (!$ours || ![llength $kept])} {
          incr start_violations
          continue
        }
        if {!$ours} { incr start_violations; continue }
        incr violations
        foreach name $kept {
          if {[lsearch -exact $next $name] < 0} { lappend next $name }
        }
      }
    }
    puts "Repair: route round $round, $violations violations on nets routed here,\
      $start_violations others, [llength $next] kept nets to route next"
    if {!$violations || ![llength $next] || $round == 2} break
    foreach name $next {
      puts "Repair: kept net $name routed in the next round"
      lappend reroute $name
    }
  }
  if {$violations} {
    error "Repair: $violations violations left on nets routed here, see $drc_report and $check_report"
  }
}
if {![design_is_routed]} {
  error "Repair: nets left without routes"
}

# nets that kept their pins but not their wires
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[lsearch -exact $changed $name] >= 0 || ![dict exists $wires_before $name]} continue
  if {[dict get $wires_before $name] ne [net_wire $net]} {
    incr rerouted
    if {$rerouted <= 50} { puts "Repair: $name routed again, its pins unchanged" }
  }
}
puts "Repair: [llength $changed] nets with changed pins routed, $rerouted other nets routed again"
check_antennas -report_file $::env(REPORTS_DIR)/7_repair_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
