# Hand-off LEF and Liberty model of one corner, read back into OpenROAD

proc emit {args} {
  puts "views\t[join $args \t]"
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIBERTY)

# abstract
set master [[ord::get_db] findMaster moonrise_me]
if {$master eq "NULL"} {
  error "no LEF master moonrise_me"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
emit lef_master [$master getType] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  emit lef_pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] $shapes
}

# timing model, bus members one by one
set cell [sta::find_liberty_cell moonrise_me]
if {$cell eq "NULL"} {
  error "no Liberty cell moonrise_me"
}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      emit lib_pin [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    emit lib_pin [$port name] [sta::liberty_port_direction $port]
  }
}
$ports finish

foreach arcs [$cell timing_arc_sets] {
  if {[$arcs from] eq "NULL"} {
    continue
  }
  emit lib_arc [[$arcs from] bus_name] [[$arcs to] bus_name] [$arcs role]
}

# top netlist with one instance
read_verilog $::env(VIEWS_TOP)
link_design views_top
foreach pin [get_pins u_me/*] {
  emit instance_pin [get_property $pin lib_pin_name] [get_property $pin direction]
}
foreach port [get_ports *] {
  emit top_port [get_property $port name] [get_property $port direction]
}

# Ideal clocks at the top, because the model's arcs hold the clock tree. Every
# other port gets a zero budget against both clocks.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set data_in [lsearch -all -inline -not -exact [all_inputs] [get_ports core_clk]]
set data_in [lsearch -all -inline -not -exact $data_in [get_ports cfg_clk]]
foreach clock {core_clk cfg_clk} {
  set_input_delay 0 -clock $clock -add_delay $data_in
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Each clock must capture at some model input and launch from some model
# output, at both path delays.
set inputs {}
set outputs {}
foreach pin [get_pins u_me/*] {
  switch [get_property $pin direction] {
    input { lappend inputs $pin }
    output { lappend outputs $pin }
  }
}

# Path ends live only until the next search, so each set is read at once.
set_cmd_units -time ns
foreach delay {max min} {
  foreach {side property} {to endpoint_clock from startpoint_clock} {
    if {$side eq "to"} {
      set ends [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    }
    set found {}
    foreach end $ends {
      set clock [get_property $end $property]
      if {$clock in {"" NULL}} {
        continue
      }
      dict lappend found [get_property $clock name] \
        [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    foreach clock {core_clk cfg_clk} {
      set paths [expr {[dict exists $found $clock] ? [lsort -real -index 0 [dict get $found $clock]] : {}}]
      emit path $clock $side $delay [llength $paths] {*}[lindex $paths 0]
    }
  }
}
report_checks -through [get_pins u_me/*] -group_path_count 1 -format end

emit end
