# Hand-off netlist, SPEF and the SDC of one mode, timed at one corner in OpenSTA

proc emit {args} {
  puts "views\t[join $args \t]"
}

set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
source [file dirname [info script]]/../flow/kit_liberty.tcl
foreach library [kit_liberty $::env(FLOW_HOME)/platforms/asap7 $corner] {
  read_liberty $library
}

read_verilog $views/moonrise_me.v
link_design moonrise_me
foreach port [get_ports *] {
  emit port [get_property $port name] [get_property $port direction]
}

read_sdc $views/moonrise_me_$::env(MODE).sdc
read_spef $views/moonrise_me.spef

# parasitics on every driven net
# Unused SRAM outputs and the tree's dummy loads drive nothing, so they are
# listed as unannotated too. They are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read report_parasitic_annotation"
}
set floating 0
set listed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "cannot find the unannotated driver $name"
  }
  set net [$pin net]
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 1} {
    incr floating
  } else {
    puts "unannotated: $name"
  }
}
if {$listed != $unannotated + $partial} {
  error "report_parasitic_annotation listed $listed drivers, counted [expr {$unannotated + $partial}]"
}
emit annotation [expr {$unannotated - $floating}] $partial $floating

# worst setup and hold, in ns as sign-off reports them
# A path end is freed by the next search, worst_slack included, so it is read first.
set_cmd_units -time ns
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $delay path"
  }
  set end [lindex $ends 0]
  set path [list [format %.6f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  emit worst $delay [format %.6f [worst_slack -$delay]] {*}$path
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout}

emit end
