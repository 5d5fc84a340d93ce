# A copy of a routed design with its first macro moved up by one row, to show
# that check_frozen.tcl rejects a moved macro.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + 270}]
  $inst setPlacementStatus FIRM
  puts "moved [$inst getName] from $x $y"
  break
}
write_db $::env(BAD_ODB)
