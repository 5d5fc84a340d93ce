# Scan flops: every DFFHQN becomes the SDFH of its size and Vt

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# swapMaster needs equal pin lists, so each flop is made again under its own
# name. This runs ahead of macro placement, a step that writes no SDC: the
# session's exceptions lose the old flops, while the floorplan's SDC names
# them again for the stages after. Until the chains are stitched, the scan input takes the flop's own
# data, so that shift captures as functional mode does and no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} $name -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master == "NULL"} {
    error "no scan flop for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net != "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "Scan: $swapped flops swapped for SDFH"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]
      && ![$master isBlock]} {
    error "Scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}
