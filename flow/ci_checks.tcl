# CI checks on a placed database: constraints of one mode, macros and supplies
# PLACED_ODB=... MODE=func|shift openroad -exit flow/ci_checks.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib*] \
    [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_256x32.lib]] {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

# Constraints as sign-off reads them. A name that matches nothing stops the
# SDC with an error or leaves an STA warning in the log, which the Makefile
# looks for.
set mode $::env(MODE)
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  fail "$mode.sdc: $message"
} else {
  estimate_parasitics -placement
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
  }

  # OpenSTA passes no edge through a clock gate whose enable or test enable is
  # held at 1 (sign-off times those registers), so their loads see no arrival
  # at all. It also counts a register fed only by a reset input under
  # set_max_delay as unconstrained. Endpoints that these explain are counted,
  # and anything else fails. A port without a delay is caught by
  # -no_input_delay.
  set gated_instances {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm GCLK] getNet]
    if {$clock_net == "NULL"} continue
    foreach iterm [$clock_net getITerms] {
      dict set gated_instances [[$iterm getInst] getName] 1
    }
  }
  proc behind_clock_gate {name} {
    global gated_instances
    set inst [file dirname $name]
    return [dict exists $gated_instances [string map {[ \\[ ] \\]} $inst]]
  }

  set gated 0
  set reset_only 0
  set unexplained 0
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There are [0-9]+ (unconstrained endpoints|input ports missing)} $line -> section]} continue
    if {[regexp {^Warning} $line]} {
      fail "$mode: $line"
      set section ""
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {$section eq "input ports missing"} {
      if {$name ni {core_rst_n cfg_rst_n}} { fail "$mode: input $name has no delay" }
      continue
    }
    if {[behind_clock_gate $name]} {
      incr gated
      continue
    }
    set starts [lmap path [find_timing_paths -to [get_pins $name] -unconstrained -endpoint_path_count 20 -group_path_count 20] {
      get_full_name [get_property $path startpoint]
    }]
    set other [lmap start $starts {
      expr {$start in {core_rst_n cfg_rst_n} || [behind_clock_gate $start] ? [continue] : $start}
    }]
    if {![llength $other]} {
      incr reset_only
      continue
    }
    if {[incr unexplained] <= 10} { fail "$mode: unconstrained endpoint $name" }
  }
  if {$unexplained == 0} {
    puts "ok   $mode: no unconstrained endpoint ($gated behind held clock gates, $reset_only fed from them or from reset inputs)"
  } else {
    fail "$mode: $unexplained unconstrained endpoints in all"
  }
  report_tns
  report_wns
}

# macros
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not placed and fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
puts "ok   [llength $macros] macros checked"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins unconnected in all"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures} {
  puts "ci_checks: $failures failures"
  exit 1
}
puts "ci_checks: pass"
