# Moonrise-ME functional mode

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Test mode is off in operation: resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in operation. The flow sets FLOW_SCAN_FREE to leave scan_en
# free, so that its hold repair also covers the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc

# asynchronous resets
# Each reset input is sampled only by its domain's reset_sync. Bounded to one
# core period so that both domains see a release within a cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# No hold check on an asynchronous input into a synchronizer.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# pixel stream
set pix_in [get_ports {pix_valid pix_first pix_data[*]}]
set_input_delay {*}$core_edge -max 550 $pix_in
set_input_delay {*}$core_edge -min 0 $pix_in
set_output_delay {*}$core_edge -max 550 [get_ports pix_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pix_ready]

# fetch stream
set fetch_in [get_ports {fetch_valid fetch_first fetch_frame[*] fetch_data[*]}]
set_input_delay {*}$core_edge -max 400 $fetch_in
set_input_delay {*}$core_edge -min 0 $fetch_in
set_output_delay {*}$core_edge -max 400 [get_ports fetch_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fetch_ready]

# result stream
set res_out [get_ports {res_valid res_last res_data[*]}]
set_input_delay {*}$core_edge -max 400 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 400 $res_out
set_output_delay {*}$core_edge -min 0 $res_out

# bit-count feedback
set bits_in [get_ports {bits_valid bits_first bits_count[*]}]
set_input_delay {*}$core_edge -max 550 $bits_in
set_input_delay {*}$core_edge -min 0 $bits_in
set_output_delay {*}$core_edge -max 550 [get_ports bits_ready]
set_output_delay {*}$core_edge -min 0 [get_ports bits_ready]

# register port
set cfg_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 4500 $cfg_in
set_input_delay {*}$cfg_edge -min 0 $cfg_in
set_output_delay {*}$cfg_edge -max 4500 $cfg_out
set_output_delay {*}$cfg_edge -min 0 $cfg_out

# scan chains
# In operation the chains are idle: scan_en holds every flop on its data input,
# so no register samples scan_in and scan_out carries no data. The limits give
# the scan ports budgets only in shift mode, so once the chains are stitched
# the ports get the one-period bound of an asynchronous port instead, without a
# hold check. Before the stitch they connect to nothing, and the flow leaves
# scan_en free; both get shift-like budgets, so that the flow's hold repair
# reaches the first and last flop of every chain.
set scan_stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[1]}]]]
if {$scan_stitched && ![info exists ::env(FLOW_SCAN_FREE)]} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
  set cfg_scan_in [get_ports {scan_in[0]}]
  set cfg_scan_out [get_ports {scan_out[0]}]
  set_input_delay {*}$cfg_edge -max 2000 $cfg_scan_in
  set_input_delay {*}$cfg_edge -min 0 $cfg_scan_in
  set_output_delay {*}$cfg_edge -max 2000 $cfg_scan_out
  set_output_delay {*}$cfg_edge -min 0 $cfg_scan_out

  set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_input_delay {*}$core_edge -max 200 $core_scan_in
  set_input_delay {*}$core_edge -min 0 $core_scan_in
  set_output_delay {*}$core_edge -max 200 $core_scan_out
  set_output_delay {*}$core_edge -min 0 $core_scan_out
}
