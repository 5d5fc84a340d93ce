# Holds a routed Moonrise-ME to the targets that sign-off does not measure:
# final utilization, SLVT share, clock insertion delay and skew.
# FINAL_ODB=... openroad -exit scripts/check_layout.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

if {![info exists ::env(FINAL_ODB)] || ![file readable $::env(FINAL_ODB)]} {
  puts "FAIL set FINAL_ODB to a readable routed database"
  exit 1
}
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# slow corner views: cells in all three flavours and the SRAMs
set libraries {}
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
if {[llength $libraries] != 17} {
  puts "FAIL found [llength $libraries] of 17 slow-corner libraries under $platform"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization: logic and macros over the core, fill and decap left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set utilization [expr {100.0 * $used / $core_area}]
set utilization_limit 70.0
if {$utilization > $utilization_limit} {
  fail [format "final utilization %.1f%%, over %.0f%%" $utilization $utilization_limit]
} else {
  pass [format "final utilization %.1f%% (%.0f um2 on %.0f um2)" $utilization $used $core_area]
}
if {$cells == 0} {
  fail "no standard cells found"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > 28.0} {
    fail [format "SLVT share %.1f%% of %d cells, over 28%%" $share $cells]
  } else {
    pass [format "SLVT share %.1f%% (%d of %d cells)" $share $slvt $cells]
  }
}

# clock arrival at the core_clk registers, extracted wires, slow corner
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# The timer sees the extracted values only once they are read back as SPEF.
set spef [file join [file dirname $::env(FINAL_ODB)] check_layout.spef]
write_spef $spef
read_spef $spef
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure core_clk] name pins means
set arrivals {}
dict for {pin corners} $pins {
  dict for {corner time} $corners { lappend arrivals [sta::time_sta_ui $time] }
}
if {[llength $arrivals] < 1000} {
  fail "only [llength $arrivals] core_clk register clock pins timed"
} else {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set insertion_limit 450.0
  set spread_limit 150.0
  if {$mean > $insertion_limit} {
    fail [format "core_clk insertion delay %.1f ps at SS, over %.0f ps" $mean $insertion_limit]
  } else {
    pass [format "core_clk insertion delay %.1f ps at SS (mean of %d registers)" $mean [llength $arrivals]]
  }
  if {$spread > $spread_limit} {
    fail [format "core_clk register arrival spread %.1f ps at SS, over %.0f ps" $spread $spread_limit]
  } else {
    pass [format "core_clk register arrival spread %.1f ps at SS" $spread]
  }
}

if {$failures} {
  puts "check_layout: $failures failures"
  exit 1
}
puts "check_layout: pass"
