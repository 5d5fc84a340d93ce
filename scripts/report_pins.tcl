# Pins of a routed Moonrise-ME by port group, edge and layer
# FINAL_ODB=... openroad -exit scripts/report_pins.tcl

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# The edge that a shape touches, or "inside" for the supply straps over the core
proc edge_of {box die} {
  foreach {edge distance} [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]] {
    if {$distance == 0} {
      return $edge
    }
  }
  return inside
}

set pins {}
set shapes {}
set spans {}
foreach bterm [$block getBTerms] {
  set group [regsub {\[\d+\]$} [$bterm getName] ""]
  set places {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box $die]
      set place "$group [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName]"
      dict incr shapes $place
      lappend places $place
      set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      dict lappend spans $place $along
    }
  }
  if {![llength $places]} {
    lappend places "$group [string tolower [$bterm getIoType]] none none"
    dict incr shapes [lindex $places 0] 0
  }
  foreach place [lsort -unique $places] {
    dict incr pins $place
  }
}

# span: first and last pin centre along the edge, in um from the south-west corner
set dbu [$block getDbUnitsPerMicron]
puts [format "%-12s %-6s %-7s %-6s %5s %6s  %s" group dir edge layer pins shapes span]
foreach key [lsort [dict keys $pins]] {
  set along [lsort -integer [dict get $spans $key]]
  set span [format "%.3f to %.3f" [expr {[lindex $along 0] / double($dbu)}] [expr {[lindex $along end] / double($dbu)}]]
  puts [format "%-12s %-6s %-7s %-6s %5d %6d  %s" {*}$key [dict get $pins $key] [dict get $shapes $key] $span]
}
