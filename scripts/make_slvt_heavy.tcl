# A copy of a routed design with every third LVT cell swapped for its SLVT twin,
# to show that check_layout.tcl rejects an SLVT share over the limit.
read_db $::env(FINAL_ODB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
  if {[incr index] % 3} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD_ODB)
