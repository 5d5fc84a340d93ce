# Setup repair after detailed placement; hold waits for the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set flow_dir [file dirname [file normalize [info script]]]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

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
write_db $::env(RESULTS_DIR)/3_place.odb
write_db $::env(RESULTS_DIR)/placed.odb
