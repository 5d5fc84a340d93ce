# Macros and power grid unchanged from the start database (START_ODB) to the edited one (EDITED_ODB)

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
set failures 0

foreach variable {START_ODB EDITED_ODB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL $variable names no database"
    exit 1
  }
}

# Macro places and power shapes of one database, as sorted lists
proc snapshot {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  odb::dbDatabase_destroy $database
  return [list [lsort $macros] [lsort $shapes]]
}

lassign [snapshot $::env(START_ODB)] start_macros start_shapes
lassign [snapshot $::env(EDITED_ODB)] edited_macros edited_shapes

if {![llength $start_macros] || ![llength $start_shapes]} {
  fail "the start database has no macros or no power shapes"
}

set moved 0
foreach before $start_macros after $edited_macros {
  if {$before ne $after} {
    if {[incr moved] <= 5} { fail "macro changed: $before -> $after" }
  }
}
if {$moved} {
  fail "$moved macro entries differ"
} else {
  puts "ok   [llength $start_macros] macros in place"
}

if {$start_shapes ne $edited_shapes} {
  set present {}
  foreach shape $edited_shapes {
    dict set present $shape 1
  }
  set only_start 0
  foreach shape $start_shapes {
    if {![dict exists $present $shape]} { incr only_start }
  }
  fail "power grid changed: [llength $start_shapes] shapes before, [llength $edited_shapes] after, $only_start gone"
} else {
  puts "ok   [llength $start_shapes] power grid shapes unchanged"
}

if {$failures} {
  puts "check_frozen: FAIL"
  exit 1
}
puts "check_frozen: PASS"
