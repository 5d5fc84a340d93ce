# Pin edges: streams in from the west, results and bit counts east, registers north, clock, reset and scan south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

proc ports {args} {
  set found {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
  }
  return $found
}

# Streams at the band's west end, near the queue and the loader
set_io_pin_constraint -pin_names [ports pix_* fetch_*] \
  -region left:[expr {$centre_y - 60}]-[expr {$centre_y + 60}]

# Results and bit counts next to the tracker and mode decision
set_io_pin_constraint -pin_names [ports res_* bits_*] \
  -region right:[expr {$centre_y - 40}]-[expr {$centre_y + 40}]

# Register port above the register block. The northern SAD region takes the
# north edge's centre, so the block lands in the north-east corner, between
# that region and the east edge.
set register_x [expr {$die_width - 30}]
set_io_pin_constraint -pin_names [ports cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*] \
  -region top:[expr {$register_x - 28}]-[expr {$die_width - 3}]

# Scan ports beside the clock and reset
set_io_pin_constraint -pin_names [ports scan_* test_mode] \
  -region bottom:[expr {$centre_x - 30}]-[expr {$centre_x + 30}]

# Core clock and reset at the south edge's centre, register clock and reset
# in the middle of the register pins
place_pin -pin_name cfg_clk -layer M5 -location [list [expr {$register_x - 1.0}] $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name cfg_rst_n -layer M5 -location [list [expr {$register_x + 1.0}] $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name core_clk -layer M5 -location [list [expr {$centre_x - 1.0}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$centre_x + 1.0}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
