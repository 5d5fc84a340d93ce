# Moonrise-ME scan shift mode

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Shift mode: every flop takes its scan input, and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds for the whole of scan shift.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# cfg_clk ports: register port and scan chain 0
set cfg_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[0]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*] scan_out[0]}]
set_input_delay {*}$cfg_edge -max 2000 $cfg_in
set_input_delay {*}$cfg_edge -min 0 $cfg_in
set_output_delay {*}$cfg_edge -max 2000 $cfg_out
set_output_delay {*}$cfg_edge -min 0 $cfg_out

# core_clk ports: streams and scan chains 1 to 7
set core_in [get_ports {pix_valid pix_first pix_data[*] fetch_valid fetch_first fetch_frame[*] fetch_data[*]
  res_ready bits_valid bits_first bits_count[*]
  scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {pix_ready fetch_ready res_valid res_last res_data[*] bits_ready
  scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 2000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 2000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# resets
# In shift the tester holds both resets steady, and with scan_en high every
# flop takes its scan input, so the synchronizers' first stages ignore what
# reaches their data pins. The reset pins are therefore timed as asynchronous
# inputs, as in operation: bounded to one core period, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
