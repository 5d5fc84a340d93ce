# Scan chains by placement and clock leaf: chain 0 on cfg_clk, chains 1 to 7 on core_clk

# Each chain runs up and down columns of its own strip of the core, from its
# scan input to its scan output. SDFH has only QN, so every chain inverts from
# one flop to the next; the test patterns allow for it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width 8.0

proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc by_y {a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }

# Flops that share a clock leaf are kept together, so that nearly every scan
# path joins two flops with the same clock arrival and needs no hold buffer. The
# leaves are visited up the first column, down the next, and so on, by their
# centre; an even count of columns brings the chain back to the south edge,
# where the scan pins are. Before the tree every flop of a clock shares one net
# and the order is by location alone.
proc leaf_centre {flops} {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set count [llength $flops]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc serpentine {flops column_width dbu} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {net members} $leaves {
    if {[llength $members] > 64} {
      foreach inst $members { lappend groups [list {*}[$inst getLocation] [list $inst]] }
    } else {
      lappend groups [list {*}[leaf_centre $members] $members]
    }
  }

  set groups [lsort -integer -index 0 $groups]
  set x0 [lindex $groups 0 0]
  set x1 [lindex $groups end 0]
  set columns [expr {2 * max(1, round(($x1 - $x0) / double($dbu) / $column_width / 2))}]
  set count [llength $groups]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set part [lsort -integer -index 1 [lrange $groups $first $last]]
    if {$column % 2} { set part [lreverse $part] }
    foreach group $part {
      set members [lsort -command by_y [lindex $group 2]]
      if {$column % 2} { set members [lreverse $members] }
      lappend order {*}$members
    }
  }
  return $order
}

# A chain must not end on a synchronizer or reset synchronizer flop, whose
# output would reach the scan output untimed across the crossing.
proc synchronizer {inst} {
  set name [$inst getName]
  expr {[string match *u_sync_* $name] || [string match *reset_sync* $name]}
}

proc output_net {inst index} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_chain_${index}_[$inst getId]]
    $iterm connect $net
  }
  return $net
}

# chain contents
set core_flops [scan_flops core_clk]
set cfg_flops [scan_flops cfg_clk]
set chains [list [serpentine $cfg_flops $column_width $dbu]]
set core_flops [lsort -command by_x $core_flops]
set core_count [llength $core_flops]
for {set strip 0} {$strip < 7} {incr strip} {
  set first [expr {$strip * $core_count / 7}]
  set last [expr {($strip + 1) * $core_count / 7 - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last] $column_width $dbu]
}

# every scan flop in exactly one chain
set seen {}
foreach chain $chains {
  foreach inst $chain {
    if {[dict exists $seen [$inst getName]]} { error "Scan: [$inst getName] is on both clocks" }
    dict set seen [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    error "Scan: [$inst getName] is on neither clock"
  }
}

# Chain 0 runs west to east over the register block; the core strips are
# handed to chains 1 to 7 in the order of their scan pins along the south edge.
set pins {}
for {set index 1} {$index <= 7} {incr index} {
  lappend pins [list $index [lindex [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] 1]]
}
set pin_order [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
set ordered [lrepeat 8 {}]
lset ordered 0 [lindex $chains 0]
foreach index $pin_order strip {0 1 2 3 4 5 6} {
  lset ordered $index [lindex $chains [expr {$strip + 1}]]
}

# stitch
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set report {}
for {set index 0} {$index < 8} {incr index} {
  set chain [lindex $ordered $index]
  if {[synchronizer [lindex $chain end]]} {
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      if {![synchronizer [lindex $chain $i]]} break
    }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst $index]
  }

  # The scan output's tie cell goes. The port gets a buffer of its own beside
  # its pin, since the last flop's output net also feeds logic.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "Scan: scan_out\[$index\] is driven by [[$iterm getInst] getName], not a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  $port disconnect
  odb::dbNet_destroy $tied

  lassign [$port getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x, $core_x0), $core_x1 - [$port_buffer_master getWidth])}]
  set y [expr {min(max($pin_y, $core_y0), $core_y1 - [$port_buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net

  set clock [expr {$index == 0 ? "cfg_clk" : "core_clk"}]
  lappend report [format "%d %s %d %s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

set report_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report_file "chain clock length first last"
foreach line $report {
  puts $report_file $line
  puts "Scan: chain $line"
}
close $report_file
