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
