# Figures of a placed run: utilization, slow-corner timing in func mode, global route and pictures

set flow_dir [file dirname [file normalize [info script]]]

source $::env(SCRIPTS_DIR)/load.tcl
set placed [expr {[info exists ::env(PLACED_NAME)] ? $::env(PLACED_NAME) : "placed.odb"}]
load_design $placed 3_place.sdc
set out $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# func mode as sign-off reads it, with scan_en held low
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# utilization and cell counts
set cell_area 0.0
set macro_area 0.0
set cells 0
set vt_counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr vt_counts $vt }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $out/placed_summary.txt w]
puts $summary [format "core %.1f x %.1f um, cells %d (%.1f um2), macros %.1f um2, utilization %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cells $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $vt_counts {
  puts $summary [format "Vt %-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}

# where each unit and each SAD column landed
set where {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_sad/g_column\\\[([0-9]+)\\\]} $name -> column]} {
    set unit "sad column $column"
  } elseif {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr where "$unit count"
  dict set where "$unit x" [expr {[dict exists $where "$unit x"] ? [dict get $where "$unit x"] + $x : $x}]
  dict set where "$unit y" [expr {[dict exists $where "$unit y"] ? [dict get $where "$unit y"] + $y : $y}]
}
puts $summary "centroids (um from the die's lower left):"
foreach unit [lsort -dictionary -unique [lmap key [dict keys $where] {lrange $key 0 end-1}]] {
  set count [dict get $where "$unit count"]
  puts $summary [format "  %-16s %6d cells at %6.1f %6.1f" $unit $count \
    [expr {[dict get $where "$unit x"] / $count / double($dbu)}] [expr {[dict get $where "$unit y"] / $count / double($dbu)}]]
}

# placement timing
estimate_parasitics -placement
proc slacks {} {
  return [format "WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
puts $summary "placement: [slacks] (func, ideal clocks)"
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -corner slow \
    -fields {slew cap fanout} -digits 1
}
set file [open $out/placed_worst_paths.txt w]
puts $file $paths
close $file

# global route
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 50 -congestion_report_file $out/grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts $summary "global route: [slacks] (func, ideal clocks)"
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -corner slow \
    -fields {slew cap fanout} -digits 1
}
set file [open $out/grt_worst_paths.txt w]
puts $file $paths
close $file
close $summary
puts [exec cat $out/placed_summary.txt]
write_db $::env(RESULTS_DIR)/3_7_grt.odb

# pictures: placement, then routing congestion
if {[gui::enabled]} {
  set die [$block getDieArea]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 700 -area $area $out/placed.png

  # units in colour: SAD north and south, reader, queue and loader, tracker, mode and rate, registers
  set colours {{^u_sad/g_column\\\[[0-7]\\\]} 0 {^u_sad/} 1 {^u_reader/} 2 {^u_(queue|loader)/} 3
    {^u_tracker/} 4 {^u_(mode|rate|mvpred|ctrl)/} 5 {^u_cfg/} 6}
  foreach inst [$block getInsts] {
    foreach {pattern group} $colours {
      if {[regexp $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] $group
        break
      }
    }
  }
  save_image -width 700 -area $area $out/units.png
  gui::clear_highlights -1
  gui::dump_heatmap Routing $out/congestion.csv
  exec python3 $flow_dir/heatmap_png.py $out/congestion.csv $out/congestion.png
}
