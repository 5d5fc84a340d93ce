# Picture of a routed run with the units in colour

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# The finish stage's own final_routing picture shows the wires.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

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
