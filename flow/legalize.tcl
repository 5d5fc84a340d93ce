# CI: legalize the global placement, so that the checks see cells in rows and out of the keep-outs

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/place.tcl
detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/placed.odb
