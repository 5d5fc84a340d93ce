# Cell counts and areas by unit after synthesis, with one SAD column and the Vt mix

set odb_file [expr {[llength $argv] ? [lindex $argv 0] : "$::env(RESULTS_DIR)/1_synth.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] == 1} { return "(top)" }
  return [lindex $parts 0]
}

set units {}
set column {}
set vt_counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  set kind [expr {[$master isBlock] ? "macros" : ([$master isSequential] ? "flops" : "logic")}]

  set unit [unit_of $name]
  dict incr units "$unit $kind"
  dict set units "$unit area" [expr {[dict exists $units "$unit area"] ? [dict get $units "$unit area"] + $area : $area}]

  if {[string match {u_sad/g_column\\\[3\\\].*} $name]} {
    dict incr column $kind
    dict set column area [expr {[dict exists $column area] ? [dict get $column area] + $area : $area}]
  }
  if {![$master isBlock]} {
    incr cells
    regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt
    dict incr vt_counts $vt
  }
}

set report [open "$::env(REPORTS_DIR)/synth_cell_counts.txt" w]
puts $report [format "%-16s %8s %8s %7s %10s" unit cells flops macros area_um2]
set names [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]]
foreach unit $names {
  set counts [lmap kind {logic flops macros} {expr {[dict exists $units "$unit $kind"] ? [dict get $units "$unit $kind"] : 0}}]
  lassign $counts logic flops macros
  puts $report [format "%-16s %8d %8d %7d %10.1f" $unit [expr {$logic + $flops}] $flops $macros [dict get $units "$unit area"]]
}
puts $report [format "%-16s %8d" total $cells]
puts $report ""
set column_logic [expr {[dict exists $column logic] ? [dict get $column logic] : 0}]
set column_flops [expr {[dict exists $column flops] ? [dict get $column flops] : 0}]
puts $report [format "one SAD column (g_column\[3\]): %d cells, %d flops, %.1f um2" \
  [expr {$column_logic + $column_flops}] $column_flops [expr {[dict exists $column area] ? [dict get $column area] : 0}]]
dict for {vt count} $vt_counts {
  puts $report [format "Vt %-3s %6d cells  %5.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $report
puts [exec cat "$::env(REPORTS_DIR)/synth_cell_counts.txt"]
