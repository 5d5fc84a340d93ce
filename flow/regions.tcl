# SAD halves: columns 0 to 7 above the macro band, 8 to 15 below it

# Global placement alone splits every column across the band, half above and
# half below. A region for each half keeps the columns together during global
# placement, and place.tcl removes it before legalization. The placer keeps
# all other cells out of a region, so each one is only as wide as its columns
# need at 60% fill, starts east of the queue and stops at the MV macro, and
# leaves a strip along the north and south edges for the register block and
# the clock and reset entry.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set edge_strip [expr {round(6.0 * $dbu)}]
set fill 0.6

set band_top [$core yMin]
set band_bottom [$core yMax]
set queue_east [$core xMin]
set mv_west [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *u_win_*g_bank*u_macro [$inst getName]]} {
    set band_top [expr {max($band_top, [$box yMax])}]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
  } elseif {[string match *u_queue* [$inst getName]]} {
    set queue_east [expr {max($queue_east, [$box xMax])}]
  } elseif {[string match *u_mvpred* [$inst getName]]} {
    set mv_west [$box xMin]
  }
}

set columns {north {} south {}}
set areas {north 0.0 south 0.0}
foreach inst [$block getInsts] {
  if {![regexp {^u_sad/g_column\\\[([0-9]+)\\\]} [$inst getName] -> column]} continue
  set half [expr {$column < 8 ? "north" : "south"}]
  dict lappend columns $half $inst
  set master [$inst getMaster]
  dict set areas $half [expr {[dict get $areas $half] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set x0 [expr {$queue_east + round(4.0 * $dbu)}]
foreach half {north south} {
  if {$half eq "north"} {
    set y0 [expr {$band_top + $halo}]
    set y1 [expr {[$core yMax] - $edge_strip}]
  } else {
    set y0 [expr {[$core yMin] + $edge_strip}]
    set y1 [expr {$band_bottom - $halo}]
  }
  set width [expr {round([dict get $areas $half] / $fill / (double($y1 - $y0) / $dbu) * $dbu)}]
  set x1 [expr {min($x0 + $width, $mv_west - $halo)}]

  set region [odb::dbRegion_create $block sad_$half]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region sad_$half]
  foreach inst [dict get $columns $half] {
    $group addInst $inst
  }
  puts [format "Regions: %d column cells (%.0f um2) in sad_%s, %.1f x %.1f um" [llength [dict get $columns $half]] \
    [dict get $areas $half] $half [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}
