# Picture of an ECO step's routed run with the step's cells in colour

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# patch cells and new flops, as the edit names them
set edits [open $::env(ECO_EDITS)]
set count 0
foreach line [split [read $edits] \n] {
  if {[regexp {^set inst \[eco_cell \S+ (.+)\]$} $line -> name]} {
    set colour 4
  } elseif {[regexp {^set inst \[eco_flop \{([^\}]+)\}} $line -> name]} {
    set colour 0
  } else {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { error "picture: no instance $name" }
  gui::highlight_inst [$inst getName] $colour
  incr count
}
close $edits
puts "picture: $count cells of the edit highlighted"
save_image -width 700 -area $area $::env(REPORTS_DIR)/eco_cells.png
