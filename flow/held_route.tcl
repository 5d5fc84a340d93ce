# Route of the changed nets with every other net held.
#
# The router's incremental mode takes every routed net into each of its
# workers in the first pass, and a worker stops with DRT-1231 when a kept
# wire ends on a pin's shape inside the worker while all of that pin's access
# points lie outside it. Scan flops have an M2 bar across the cell on SE, SI
# and D, and kept wires often meet the bar at the end away from the pin's
# access points, so the first pass stopped at such pins of unchanged SAD
# flops (trials t1-repair and t2-repair). Here the held nets are made special
# for the route, with their wires copied as special wiring: the router then
# sees them as fixed shapes, like the power grid, and routes only the
# changed nets. After the route the copies are removed and the nets are
# regular again, with their wires as they were.

# every shape of a net's wire as special wiring of the net
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0
  # every segment and via of every path, as drawn
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [odb::dbWirePathShape_point_get $path_shape]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  # The router reads every net's guides and stops (DRT-0218) on a special
  # net's, so they are kept aside until the net is released.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set ::held_guides([$net getName]) $guides
  $net clearGuides
  # The router rewrites the wires of all nets at its end, so the net's own
  # wire is detached until the net is released.
  set ::held_wires([$net getName]) $wire
  $wire detach
  # The router's pin access skips a special net's pins, and the access
  # points that the database still holds for them would be written back as
  # stale ones, which crashes the router at its end (dbITerm::setAccessPoint).
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  $net setSpecial
  return $shapes
}

# the held net regular again, its special copy removed, with its own wire
# again or, for a net to be routed again, with none
proc release_net {net {drop_wire 0}} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach entry $::held_guides([$net getName]) {
    lassign $entry layer via_layer x1 y1 x2 y2 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  unset ::held_guides([$net getName])
  set wire $::held_wires([$net getName])
  unset ::held_wires([$net getName])
  if {$drop_wire} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
  }
}

# the nets of each violation in a report of the router or its checker, one
# list a violation
proc report_groups {report} {
  set groups {}
  if {![file exists $report]} { return $groups }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    # names keep their escapes (g_column\[1\]), so the line is not read as
    # a Tcl list
    set group {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend group $name
    }
    lappend groups $group
  }
  close $handle
  return $groups
}

# the box around every segment and via of a net's wire, or {} without one
proc net_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set box {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![llength $box]} {
        set box $corners
      } else {
        lassign $box x1 y1 x2 y2
        lassign $corners a1 b1 a2 b2
        set box [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
      }
    }
  }
  return $box
}
