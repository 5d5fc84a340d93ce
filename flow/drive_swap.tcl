# Trial, run by hand and not part of any make target: drive-strength repair
# after an ECO step's route. A pin over the Liberty
# slew limit at SS gets its net's driver swapped to the SLVT cell of the same
# function and size. The two flavours share footprint and pins, so placement
# and routing stay as they are; only the GDS is written again.
#
# Parasitics come from an extraction of the routed database with the
# platform's rules, or from DRIVE_SPEF_DIR (SS.spef, FF.spef) when that is set.
# The script exits with status 1 if a pin is still over after the swaps, or if
# a violating pin's driver has no SLVT twin. On run rel12's background-skip
# step it left 20 of 36 pins over (see that run's record), so the ECO steps
# need a stronger driver, which moves cells and wires, and this script is
# kept only as the record of that trial:
#
#   make -C flow orfs-run RUN=final-eco RUN_SCRIPT=$PWD/flow/drive_swap.tcl \
#     RUN_LOG_NAME_STEM=drive_swap DRIVE_INPUT_ODB=<routed odb> \
#     DRIVE_OUTPUT_ODB=<output odb> DRIVE_SPEF_DIR=<sign-off parasitics folder>

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DRIVE_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(DRIVE_SPEF_DIR)] && $::env(DRIVE_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(DRIVE_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(DRIVE_SPEF_DIR)/FF.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/drive_swap.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# pins over the slew limit at the slow corner, as "pin slew limit" triples
proc slew_violators {} {
  set report $::env(RESULTS_DIR)/drive_swap_slew.rpt
  report_check_types -max_slew -violators -scenes slow > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend found [list $pin $slew $limit]
    } elseif {[regexp {VIOLATED} $line]} {
      puts "Drive: unparsed line: $line"
      exit 1
    }
  }
  return $found
}

set before [slew_violators]
puts "Drive: [llength $before] pins over the slew limit at SS before the swaps"
set swapped {}
foreach entry $before {
  lassign $entry pin slew limit
  puts "Drive: over: $pin slew $slew, limit $limit"
  set sta_pin [get_pins $pin]
  set net [get_nets -of_objects $sta_pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "Drive: $pin has no driving cell pin"
    exit 1
  }
  set inst_name [get_full_name [get_cells -of_objects $driver]]
  if {[dict exists $swapped $inst_name]} { continue }
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    puts "Drive: the driver $inst_name ($master) of $pin has no faster flavour"
    exit 1
  }
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    puts "Drive: no master $twin for $inst_name"
    exit 1
  }
  $inst swapMaster $twin_master
  dict set swapped $inst_name [list $master $twin]
  puts "Drive: $inst_name $master -> $twin"
}
puts "Drive: [dict size $swapped] cells swapped"

# A driver's output transition grows with its input's: where a swapped
# driver still leaves a pin over, the cells that drive its inputs are
# swapped as well, once.
proc swap_one {inst_name why} {
  global swapped block
  if {[dict exists $swapped $inst_name]} { return }
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    puts "Drive: $inst_name ($master), $why, has no faster flavour"
    return
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  dict set swapped $inst_name [list $master $twin]
  puts "Drive: $inst_name $master -> $twin ($why)"
}
set again [slew_violators]
set drivers {}
foreach entry $again {
  set net [get_nets -of_objects [get_pins [lindex $entry 0]]]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
}
foreach inst_name [dict keys $drivers] {
  foreach input [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} { continue }
    set source [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$source eq ""} { continue }
    swap_one [get_full_name [get_cells -of_objects $source]] "drives [get_full_name $input]"
  }
}
puts "Drive: [dict size $swapped] cells swapped in all"

set after [slew_violators]
foreach entry $after {
  puts "Drive: still over: [join $entry { }]"
}
puts "Drive: [llength $after] pins over the slew limit at SS after the swaps"
puts [format "Drive: slow setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
puts [format "Drive: fast setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
if {[llength $after]} {
  exit 1
}
write_db $::env(DRIVE_OUTPUT_ODB)
