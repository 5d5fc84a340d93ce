# Clock tree setup

# Clock wires run on M5 and above, whose resistance is far below the
# platform's estimate for clock nets.
set_wire_rc -clock -layer M5

# The SRAMs would otherwise share a macro tree that runs ahead of the flops.
# Their clock pins are taken off the tree here and hung on the register tree by
# post_cts.tcl.
# The flops on the same clock net are kept, so that the SRAMs join a leaf of
# their own clock's tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
set ::sram_clock_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      foreach other [$net getITerms] {
        if {[string match SDFH* [[[$other getInst] getMaster] getName]]} {
          dict set ::sram_clock_flops [[$other getInst] getName] 1
        }
      }
      $iterm disconnect
    }
  }
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"

# The registers behind the stream ports get a tree of their own, hung at the
# root through one buffer. The tree builder balances it against the rest as it
# does a clock gate's tree, so that the port registers see the clock near the
# mean arrival that the port budgets count from. Hung on leaves of the main
# tree instead, they came 80 to 130 ps late at the die's edges.
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(pix|fetch|res|bits)_} [$bterm getName]] || [$bterm getNet] == "NULL"} continue
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set todo [list [$bterm getNet]]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[$inst findITerm CLK] != "NULL"} {
        dict set port_registers [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] != "NULL"} {
          lappend todo [$other getNet]
        }
      }
    }
  }
}
set x 0
set y 0
dict for {name inst} $port_registers {
  lassign [$inst getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
set count [dict size $port_registers]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] port_clock_root]
$root setLocation [expr {$x / $count}] [expr {$y / $count}]
$root setPlacementStatus PLACED
set port_net [odb::dbNet_create $block port_clk]
$port_net setSigType CLOCK
[$root findITerm A] connect [[$block findBTerm core_clk] getNet]
[$root findITerm Y] connect $port_net
dict for {name inst} $port_registers {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $port_net
}
global_connect
detailed_placement
set ::port_register_names [dict keys $port_registers]
puts "Clock: $count port registers on a tree of their own"
