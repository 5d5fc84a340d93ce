# Holds a placed Moonrise-ME and its flow settings to the floorplan and scan targets.
# SYNTH_ODB=... PLACED_ODB=... openroad -exit scripts/check_floorplan.tcl

if {![info exists ::env(SYNTH_ODB)] || ![info exists ::env(PLACED_ODB)]} {
  puts "FAIL set SYNTH_ODB and PLACED_ODB"
  exit 2
}
set synth_file $::env(SYNTH_ODB)
set placed_file $::env(PLACED_ODB)
foreach file [list $synth_file $placed_file flow/config.mk flow/pdn.tcl] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# flow settings
set settings {}
set config [open flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
set expected {CORE_UTILIZATION 48 CORE_ASPECT_RATIO 1.5 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7}
dict for {key value} $expected {
  if {![dict exists $settings $key] || [dict get $settings $key] ne $value} {
    fail "setting $key is [expr {[dict exists $settings $key] ? [dict get $settings $key] : {unset}}], not $value"
  } else {
    pass "setting $key = $value"
  }
}
set pdn [read [open flow/pdn.tcl]]
if {![regexp -line {^define_pdn_grid .*-pins M9\s*$} $pdn]} {
  fail "the power grid does not put its supply pins on M9"
}
foreach layer {M8 M9} {
  if {![regexp -line "^add_pdn_stripe .*-layer $layer " $pdn]} {
    fail "the power grid has no $layer straps"
  }
}

# synthesized area, for the starting utilization
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_block [[$synth_db getChip] getBlock]
set dbu [$synth_block getDbUnitsPerMicron]
set start_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
if {abs($utilization - 48.0) > 1.0} {
  fail [format "starting utilization %.1f%%, not 48%%" $utilization]
} else {
  pass [format "starting utilization %.1f%% (%.0f um2 on %.1f x %.1f um)" $utilization $start_area $core_width $core_height]
}
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.5) > 0.02} {
  fail [format "core aspect %.3f, not 1.5 tall to 1 wide" $aspect]
} else {
  pass [format "core aspect %.3f" $aspect]
}

# macros and their halos
set halo [dict get $settings MACRO_ROWS_HALO_X]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 19} {
  fail "[llength $macros] macros, not 19"
}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  set blocked {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    lappend blocked [[$obstruction getTechLayer] getName]
  }
  foreach layer {M1 M2 M3 M4} {
    if {$layer ni $blocked} { fail "macro [$inst getName] leaves $layer open for routing" }
  }
}

set keepout [expr {round(($halo - 0.01) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $keepout && [$box xMin] < [$mbox xMax] + $keepout
        && [$box yMax] > [$mbox yMin] - $keepout && [$box yMin] < [$mbox yMax] + $keepout} {
      if {[incr intruders] <= 5} { fail "cell [$inst getName] inside the keep-out of [$macro getName]" }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $halo um of a macro"
} elseif {$intruders > 5} {
  fail "$intruders cells inside macro keep-outs in all"
}

# Pin edges follow the orientation: the kit's SRAMs have every signal pin on
# their left edge, which R0 and MX keep on the west side.
proc pins_face {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
proc macros_named {pattern} {
  global macros
  return [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
}

set min_channel 3.0
foreach window {p b} {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [macros_named *u_win_${window}*g_bank*u_macro]]
  if {[llength $row] != 8} {
    fail "window $window has [llength $row] banks, not 8"
    continue
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set left [lindex $row [expr {2 * $pair}]]
    set right [lindex $row [expr {2 * $pair + 1}]]
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {[pins_face $left] ne "east" || [pins_face $right] ne "west"} {
      fail "window $window pair $pair: pins do not face their channel ([$left getOrient], [$right getOrient])"
    } elseif {$channel < $min_channel} {
      fail [format "window %s pair %d: channel %.2f um is narrower than %.1f um" $window $pair $channel $min_channel]
    } else {
      pass [format "window %s pair %d faces a %.2f um channel" $window $pair $channel]
    }
  }
}
set lowest_p [tcl::mathfunc::min {*}[lmap inst [macros_named *u_win_p*] {[$inst getBBox] yMin}]]
set highest_b [tcl::mathfunc::max {*}[lmap inst [macros_named *u_win_b*] {[$inst getBBox] yMax}]]
if {[um [expr {$lowest_p - $highest_b}]] < 8.0} {
  fail "window P is not above window B with a read bus strip between them"
}
foreach inst [concat [macros_named *u_queue*u_ram_left*] [macros_named *u_queue*u_ram_right*]] {
  if {[pins_face $inst] ne "west"} { fail "queue macro [$inst getName] does not face the west pins" }
}
foreach inst [macros_named *u_mvpred*u_ram*] {
  if {[pins_face $inst] ne "east"} { fail "MV macro [$inst getName] does not face the tracker" }
}

# pins
set edges {
  west {pix_* fetch_*}
  east {res_* bits_*}
  north {cfg_*}
  south {core_clk core_rst_n scan_* test_mode}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig [$bterm getSigType]
  if {$sig in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name on [[$box getTechLayer] getName], not M9"
          break
        }
      }
    }
    continue
  }
  set edge ""
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set edge $side }
    }
  }
  if {$edge eq ""} {
    fail "port $name has no edge in the plan"
    continue
  }
  if {![llength [$bterm getBPins]]} {
    if {[incr misplaced] <= 5} { fail "pin $name is not placed" }
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {$layer in {M8 M9}} { fail "signal pin $name on $layer" }
    set on [dict create \
      west [expr {[$box xMin] <= [$die xMin]}] east [expr {[$box xMax] >= [$die xMax]}] \
      south [expr {[$box yMin] <= [$die yMin]}] north [expr {[$box yMax] >= [$die yMax]}]]
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER} || ![dict get $on $edge]} {
      if {[incr misplaced] <= 5} { fail "pin $name is not on the $edge edge" }
    }
  }
}
if {$misplaced == 0} {
  pass "every signal pin on its edge"
} elseif {$misplaced > 5} {
  fail "$misplaced pins off their edges in all"
}

# scan flops, their enables driven from scan_en through buffers only
proc from_scan_enable {net} {
  global scan_enable_nets
  if {[dict exists $scan_enable_nets $net]} { return [dict get $scan_enable_nets $net] }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} { set found 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      if {$input != "NULL"} { set found [from_scan_enable $input] }
    }
  }
  dict set scan_enable_nets $net $found
  return $found
}
set scan_enable_nets {}
set scan_flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDFH* [$master getName]]} {
    if {[incr plain] <= 5} { fail "flop [$inst getName] ([$master getName]) is no scan flop" }
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable == "NULL" || ![from_scan_enable $enable]} {
    if {[incr plain] <= 5} { fail "scan flop [$inst getName] is not on scan_en" }
  } else {
    incr scan_flops
  }
}
if {$plain == 0 && $scan_flops > 0} {
  pass "$scan_flops flops, every one a scan flop on scan_en"
} elseif {$scan_flops == 0} {
  fail "no scan flops"
} elseif {$plain > 5} {
  fail "$plain flops without scan in all"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
