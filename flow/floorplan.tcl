# Outline fixed at RTL freeze: 48% starting utilization, 1.5 tall to 1 wide

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze, from the frozen RTL's synthesized area
# at 48% utilization and 1.5 tall to 1 wide, with widths in steps of 8 sites
# and heights in steps of 2 rows so that the power rails and the macro band
# stay symmetric. The margin is a whole number of rows and sites.
set width 138.672
set height 207.900
set margin 2.16

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(MAKE_TRACKS)

set report [open $::env(REPORTS_DIR)/2_floorplan_outline.txt w]
puts $report [format "standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um (%.1f um2), utilization %.1f%%" $width $height \
  [expr {$width * $height}] [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/2_floorplan_outline.txt]
