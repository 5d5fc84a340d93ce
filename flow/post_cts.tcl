# After the tree: SRAM clock pins back on the tree, constraints again, then setup and hold repair

# Each SRAM clock pin joins the tree net of the nearest flop that shared its
# clock net before the tree, so that the SRAM is clocked with the flops around it.
set block [ord::get_db_block]
set leaves {}
dict for {name unused} $::sram_clock_flops {
  set inst [$block findInst $name]
  lappend leaves [concat [$inst getLocation] [list [[$inst findITerm CLK] getNet]]]
}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set sram [$block findInst $inst_name]
  lassign [$sram getLocation] x y
  set best ""
  set distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} { set distance $d; set best $net }
  }
  [$sram findITerm $pin_name] connect $best
}

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
set ::env(FLOW_SCAN_FREE) 1
source $::env(PROJECT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
