# The router's own checker on a routed database, in a session of its own
# (flow/routed_repair.tcl runs it between its route rounds): in the session
# that routed, the checker reads the router's design as it was during the
# route, with the held nets as special wiring, and sees none of their rules.
# It reads the tiles of the die that the nets routed there, 2 um wider, meet;
# the whole die at once took 34 GB and did not fit beside the routing
# session.
source [file dirname [file normalize [info script]]]/held_route.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set handle [open $::env(CHECK_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "Check: no net $name" }
  set box [net_box $net]
  if {![llength $box]} { error "Check: net $name has no wire" }
  lassign $box x1 y1 x2 y2
  lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                   [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
# The die in tiles of at most 40 um a side; a tile is read where a routed
# net's box meets it. Boxes merged across the die grew to the whole die.
set die [$block getDieArea]
set step [expr {40 * [$block getDbUnitsPerMicron]}]
set columns [expr {int(ceil(double([$die dx]) / $step))}]
set rows [expr {int(ceil(double([$die dy]) / $step))}]
set tiles {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set t1 [expr {[$die xMin] + $i * $step}]
    set u1 [expr {[$die yMin] + $j * $step}]
    set t2 [expr {min([$die xMax], $t1 + $step)}]
    set u2 [expr {min([$die yMax], $u1 + $step)}]
    foreach box $boxes {
      lassign $box a1 b1 a2 b2
      if {$a1 <= $t2 && $t1 <= $a2 && $b1 <= $u2 && $u1 <= $b2} {
        lappend tiles [list $t1 $u1 $t2 $u2]
        break
      }
    }
  }
}
set boxes $tiles
set report [open $::env(CHECK_REPORT) w]
set count 0
set index 0
foreach box $boxes {
  set file $::env(CHECK_REPORT).$index
  drt::check_drc -box $box -output_file $file -marker_name route_check_$index
  incr count [[$block findMarkerCategory route_check_$index] getMarkerCount]
  if {[file exists $file]} {
    set part [open $file]
    puts -nonewline $report [read $part]
    close $part
    file delete $file
  }
  incr index
}
close $report
puts "Check: [llength $names] nets in [llength $boxes] tiles of $columns x $rows, $count markers in $::env(CHECK_REPORT)"
