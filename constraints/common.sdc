# Moonrise-ME constraints shared by the func and shift modes

proc registers_on {clock pattern} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register on $clock matches $pattern"
  }
  return $found
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their own arcs get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]

# settings snapshot, cfg_clk to core_clk
# Synthesis names the staging registers after the register block's set_*
# outputs, so they are found as the block's core_clk registers.
set snapshot [registers_on cfg_clk *snapshot_*]
set staged [registers_on core_clk u_cfg/*]

# The snapshot holds still from the settings request to its acknowledge, and the
# core samples it only after the synchronized request, so the path needs no
# cycle relation. It is bounded to one core period instead.
set_max_delay 1000 -ignore_clock_latency -from $snapshot -to $staged
# No hold check across the snapshot crossing, for the same reason.
set_false_path -hold -from $snapshot -to $staged

# statistics, core_clk to cfg_clk
set stat_hold [registers_on core_clk *stat_hold_*]
set statistics [registers_on cfg_clk u_cfg/*]

# The held figures stay still from the statistics request to its acknowledge,
# and cfg_clk samples them only after the synchronized request.
set_max_delay 1000 -ignore_clock_latency -from $stat_hold -to $statistics
# No hold check across the statistics crossing, for the same reason.
set_false_path -hold -from $stat_hold -to $statistics

# request and acknowledge synchronizers
set core_syncs [registers_on core_clk *u_sync_*]
set cfg_syncs [registers_on cfg_clk *u_sync_*]

# Level signals from cfg_clk into the core's two-flop synchronizers, which
# resolve metastability. Bounded to one core period so that the skew between
# handshake levels stays below a cycle.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock cfg_clk -cells] -to $core_syncs
# No hold check on an asynchronous level into a synchronizer.
set_false_path -hold -from [all_registers -clock cfg_clk -cells] -to $core_syncs

# Level signals from the core into the cfg_clk synchronizers, bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock core_clk -cells] -to $cfg_syncs
# No hold check on an asynchronous level into a synchronizer.
set_false_path -hold -from [all_registers -clock core_clk -cells] -to $cfg_syncs
