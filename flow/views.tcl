# Hand-off views of a routed Moonrise-ME
# VIEW=layout writes LEF, netlist and SPEF, VIEW=sdc MODE=func|shift the
# constraints, and VIEW=liberty CORNER=SS|TT|FF one timing model. Each corner
# runs in a session of its own, because a session with several corners gave
# the fast model the slow clock-to-output.

set final_odb $::env(FINAL_ODB)
set out $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source [file dirname [info script]]/kit_liberty.tcl
foreach library [kit_liberty $platform $corner] {
  read_liberty $library
}
read_db $final_odb
source $platform/setRC.tcl

# write_timing_model gives the supplies as plain input pins. They are turned
# into pg_pins, so that the model's VDD and VSS agree with the LEF's power and
# ground pins.
proc supplies_as_pg_pins {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "views: no nom_voltage in $file"
  }
  set count 0
  foreach {supply type level} [list VDD primary_power $voltage VSS primary_ground 0] {
    set pattern "pin\\(\"$supply\"\\) \{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\}"
    incr count [regsub $pattern $text "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}" text]
    regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map($supply, $level);" text
  }
  if {$count != 2} {
    error "views: $count of the supply pins VDD and VSS found in $file"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# Parasitics from the platform's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# The timer sees the extracted values only once they are read back as SPEF.
write_spef $out/moonrise_me_$corner.spef
read_spef $out/moonrise_me_$corner.spef

switch $::env(VIEW) {
  layout {
    write_abstract_lef -bloat_occupied_layers $out/moonrise_me.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/moonrise_me.v
    file rename -force $out/moonrise_me_$corner.spef $out/moonrise_me.spef
    set written [list $out/moonrise_me.lef $out/moonrise_me.v $out/moonrise_me.spef]
  }
  sdc {
    set ::clock_tree_built 1
    source constraints/$::env(MODE).sdc
    write_sdc -no_timestamp $out/moonrise_me_$::env(MODE).sdc
    file delete $out/moonrise_me_$corner.spef
    set written [list $out/moonrise_me_$::env(MODE).sdc]
  }
  liberty {
    # Clocks only: the port budgets stay out of the model, and so does a
    # driving cell on the clock ports, which it would count into every arc.
    create_clock -name core_clk -period 1000 [get_ports core_clk]
    create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_propagated_clock [all_clocks]
    write_timing_model -library_name moonrise_me_$corner $out/moonrise_me_$corner.lib
    supplies_as_pg_pins $out/moonrise_me_$corner.lib
    file delete $out/moonrise_me_$corner.spef
    set written [list $out/moonrise_me_$corner.lib]
  }
  default {
    error "VIEW must be layout, sdc or liberty"
  }
}

# Some writers only warn when they have nothing to write.
foreach file $written {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file was not written"
  }
}
