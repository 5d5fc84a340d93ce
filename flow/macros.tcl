# Macro band: window banks in mirrored pairs, queue at the west end, MV row memory at the east end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# the placement grid: sites across, rows up
set site_width 0.054
set row_height 0.27

proc snap {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc macros {pattern} {
  return [lmap inst [instances $pattern] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc flops {insts} {
  return [lmap inst $insts {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]
}

proc bank_index {inst} {
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  return $index
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set banks_p [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} \
  [macros *u_win_p*g_bank*u_ram*u_macro]]
set banks_b [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} \
  [macros *u_win_b*g_bank*u_ram*u_macro]]
set queue_left [macros *u_queue*u_ram_left*]
set queue_right [macros *u_queue*u_ram_right*]
set mv_ram [macros *u_mvpred*u_ram*]
if {[llength $banks_p] != 8 || [llength $banks_b] != 8 || [llength $queue_left] != 1
    || [llength $queue_right] != 1 || [llength $mv_ram] != 1} {
  error "macro band: expected 8 + 8 banks, two queue macros and one MV macro"
}

set bank_master [[lindex $banks_p 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set mv_master [[lindex $mv_ram 0] getMaster]
set mv_width [expr {[$mv_master getWidth] / double($dbu)}]
set mv_height [expr {[$mv_master getHeight] / double($dbu)}]
set queue_height [expr {[[[lindex $queue_left 0] getMaster] getHeight] / double($dbu)}]

# Rows stop a halo short of every macro, and cells may fill 60% of what is left.
set halo $::env(MACRO_ROWS_HALO_X)
set fill 0.6

# Channel width. A channel in each row serves two banks: 64 bank output
# registers with their P/B select, and hold buffers on the banks' inputs, which
# need about 50 ps of hold at every corner (up to five buffers an input).
set flop_area 0.3645
set select_area 0.0875
set buffer_area 0.0729
set buffers_per_input 5
set bank_registers [llength [flops [instances *u_reader*bank_q*]]]
if {$bank_registers == 0} { set bank_registers 512 }
set registers_per_channel [expr {$bank_registers / 8}]
set inputs_per_channel 0
foreach bank [lrange $banks_p 0 1] {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net != "NULL" && [$net getSigType] == "SIGNAL"
        && ![string match *clk* [[$iterm getMTerm] getName]]} {
      set driver_is_tie 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set driver_is_tie 1
        }
      }
      if {!$driver_is_tie} { incr inputs_per_channel }
    }
  }
}
set channel_cells_area [expr {$registers_per_channel * ($flop_area + $select_area)
  + $inputs_per_channel * $buffers_per_input * $buffer_area}]
set channel_width [snap_up [expr {2 * $halo + $channel_cells_area / ($bank_height * $fill)}] [expr {4 * $site_width}]]

# Strip between the rows: the aligned row, its two broadcast copies and the
# two copies of the current row, over the length of the band.
# place_macro moves each macro to put its pins on tracks, so neighbouring
# pairs stand a little apart, back to back.
set pair_width [expr {2 * $bank_width + $channel_width}]
set pair_pitch [snap_up [expr {$pair_width + 0.5}] [expr {4 * $site_width}]]
set band_width [expr {3 * $pair_pitch + $pair_width}]
set strip_registers [llength [flops [concat [instances *u_reader*aligned_q*] [instances u_reader/u_north/*] \
  [instances u_reader/u_south/*] [instances u_queue/u_north/*] [instances u_queue/u_south/*]]]]
set strip_cells_area [expr {$strip_registers * ($flop_area + $select_area)}]
set strip_height [expr {max(10.0, 2 * $halo + $strip_cells_area / ($band_width * $fill))}]
set strip_height [snap_up $strip_height [expr {2 * $row_height}]]

# The loader sits west of the band, between the queue macros and next to the
# fetch pins.
set loader_area [cell_area [instances *u_loader*]]
set band_height [expr {2 * $bank_height + $strip_height}]
set west_width [snap_up [expr {max(4.0, 2 * $halo + $loader_area / ($band_height * $fill))}] [expr {4 * $site_width}]]

set band_x0 [snap [expr {$core_x0 + $west_width}] $site_width $core_x0]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set row_b_y [snap [expr {$centre_y - $strip_height / 2 - $bank_height}] $row_height $core_y0]
set row_p_y [snap [expr {$centre_y + $strip_height / 2}] $row_height $core_y0]

puts [format "Macro band: channel %.3f um (%d registers, %d inputs), strip %.3f um (%d registers), west %.3f um" \
  $channel_width $registers_per_channel $inputs_per_channel $strip_height $strip_registers $west_width]
puts [format "Macro band: %.3f um wide from x %.3f, rows at y %.3f and %.3f" $band_width $band_x0 $row_b_y $row_p_y]

# Window banks. In each pair the even bank faces east and the odd bank west, so
# that both pin edges face the pair's channel. Row B is flipped upside down to
# bring its read data pins next to the strip as well.
for {set pair 0} {$pair < 4} {incr pair} {
  set left_x [snap [expr {$band_x0 + $pair * $pair_pitch}] $site_width $core_x0]
  set right_x [snap [expr {$left_x + $bank_width + $channel_width}] $site_width $core_x0]
  place [lindex $banks_p [expr {2 * $pair}]] $left_x $row_p_y MY
  place [lindex $banks_p [expr {2 * $pair + 1}]] $right_x $row_p_y R0
  place [lindex $banks_b [expr {2 * $pair}]] $left_x $row_b_y R180
  place [lindex $banks_b [expr {2 * $pair + 1}]] $right_x $row_b_y MX
}
set band_x1 [expr {$band_x0 + $band_width}]

# Queue macros north and south of the loader, pins west towards the pixel pins
set queue_x [snap [expr {$core_x0 + $west_width}] $site_width $core_x0]
set gap [expr {2 * $halo + 1.0}]
place [lindex $queue_left 0] $queue_x [snap [expr {$row_p_y + $bank_height + $gap}] $row_height $core_y0] R0
place [lindex $queue_right 0] $queue_x [snap [expr {$row_b_y - $gap - $queue_height}] $row_height $core_y0] MX

# MV row memory east of the band, pins east towards the tracker and the result pins
set mv_x [snap [expr {$band_x1 + $gap}] $site_width $core_x0]
place [lindex $mv_ram 0] $mv_x [snap [expr {$centre_y - $mv_height / 2}] $row_height $core_y0] MY
set east_room [expr {$core_x1 - $mv_x - $mv_width}]
puts [format "Macro band: %.3f um left east of the MV macro for the tracker and mode decision" $east_room]
if {$east_room < 10.0} {
  error "macro band leaves only $east_room um for the tracker"
}
