# Setup repair after detailed placement; hold waits for the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set flow_dir [file dirname [file normalize [info script]]]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

# test_mode is held by case analysis, so neither port buffering nor
# repair_design touches it, and the one pin on the south edge drives the reset
# synchronizers at both the south and the north edge. It gets a strong buffer
# beside its pin and a small one beside each synchronizer.
set synchronizers {}
foreach pin [get_pins -of_objects [get_nets test_mode]] {
  if {[get_property $pin direction] ne "input"} continue
  dict lappend synchronizers [lindex [split [get_full_name $pin] /] 0] $pin
}
dict for {name pins} $synchronizers {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $pins]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -buffer_name test_mode_buffer \
    -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}
lassign [[[ord::get_db_block] findBTerm test_mode] getFirstPinLocation] found pin_x pin_y
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net test_mode -buffer_name test_mode_buffer \
  -location [list [expr {$pin_x / double($dbu)}] [expr {max($pin_y, [$core yMin]) / double($dbu) + 0.5}]]

# Legalize, with the new buffers on the supplies
source $flow_dir/place.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# The clock tree stage starts from 3_place.odb, so the repaired design goes there too.
# It is read from 3_5_place_dp.odb, so that a second run does not repair twice.
write_db $::env(RESULTS_DIR)/3_place.odb
write_db $::env(RESULTS_DIR)/placed.odb
