# ============================================================================
# macro_place.tcl    Chain memories placed by data flow
# ============================================================================

# Data flows west to east. The delay-line memories sit beside the first lane
# stage with their pins facing east into the lanes, u_delay01 at the north
# edge (lanes 0 and 1) and u_delay23 at the south edge. The four output
# buffer banks stand in two columns at the east edge with their pins facing
# west, one bank at the north and one at the south edge of each column, so
# that the port registers and the east pins have the middle between them.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right  [expr {[$core xMax] / double($units)}]
set core_top    [expr {[$core yMax] / double($units)}]

# Origins on the 2.16 um grid put every M4 pin of these macros on an M4
# track and every macro edge on a row boundary (0.27 um rows, 0.048 um M4).
set site_width 0.054
set macro_grid 2.16

# Front end and gearbox take the west share of the core ahead of the lanes.
set front_share 0.22

# Channel between the bank columns: tapped rows (14 um) plus the row halos.
set bank_channel 16.2

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc place_macro_at {inst x y orient units} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 911 [format "macro %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

proc grid_floor {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc grid_ceil {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# The memories' M4 pins are 0.024 um wide at one vertical edge. The router
# reaches them from below only where an M3 track (0.036 um pitch from
# 0.009) crosses a pin, and where an M5 track (0.048 um from 0.012) runs
# through the pins it stacks their vias onto that one track, which then
# shorts. x steps west by sites until the pin edge has the first and not
# the second.
proc pin_track_x {x width orient} {
  set pin_width 0.024
  for {set step 0} {$step < 16} {incr step} {
    set left [expr {$x - $step * 0.054}]
    set pin_left [expr {$orient eq "MY" ? $left + $width - $pin_width : $left}]
    set m3 [expr {fmod(0.009 - $pin_left + 10000 * 0.036, 0.036)}]
    set m5 [expr {fmod(0.012 - $pin_left + 10000 * 0.048, 0.048)}]
    if {$m3 < $pin_width - 0.006 && ($m5 < 0.003 || $m5 > 0.045)} {
      return $left
    }
  }
  utl::error FLW 919 "macro_place: no site near $x suits the memory pins"
}

# ----------------------------------------------------------------------------
# Delay lines beside the first lane stage
# ----------------------------------------------------------------------------

set delay_lines [macros_of $block fakeregfile_64x64]
if {[llength $delay_lines] != 2} {
  utl::error FLW 912 "macro_place: expected 2 delay-line memories, found [llength $delay_lines]"
}
set master [[lindex $delay_lines 0] getMaster]
set delay_width  [expr {[$master getWidth] / double($units)}]
set delay_height [expr {[$master getHeight] / double($units)}]

set delay_x [grid_floor [expr {$core_left + $front_share * ($core_right - $core_left)}] $core_left $site_width]
set north_y [grid_floor [expr {$core_top - $delay_height}] 0 $macro_grid]
set south_y [grid_ceil $core_bottom 0 $macro_grid]
set delay_x [pin_track_x $delay_x $delay_width MY]
place_macro_at [lindex $delay_lines 0] $delay_x $north_y MY $units
place_macro_at [lindex $delay_lines 1] $delay_x $south_y MY $units

# ----------------------------------------------------------------------------
# Output buffer banks at the east edge
# ----------------------------------------------------------------------------

set banks [macros_of $block fakeregfile_128x64]
if {[llength $banks] != 4} {
  utl::error FLW 913 "macro_place: expected 4 output buffer banks, found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set bank_width  [expr {[$master getWidth] / double($units)}]
set bank_height [expr {[$master getHeight] / double($units)}]

set east_x [grid_floor [expr {$core_right - $bank_width}] $core_left $site_width]
set west_x [grid_floor [expr {$east_x - $bank_channel - $bank_width}] $core_left $site_width]
set north_y [grid_floor [expr {$core_top - $bank_height}] 0 $macro_grid]
set south_y [grid_ceil $core_bottom 0 $macro_grid]
set east_x [pin_track_x $east_x $bank_width R0]
set west_x [pin_track_x $west_x $bank_width R0]
place_macro_at [lindex $banks 0] $west_x $north_y R0 $units
place_macro_at [lindex $banks 1] $west_x $south_y R0 $units
place_macro_at [lindex $banks 2] $east_x $north_y R0 $units
place_macro_at [lindex $banks 3] $east_x $south_y R0 $units

# ----------------------------------------------------------------------------
# Clock unit at the clock pin
# ----------------------------------------------------------------------------

# The chain's divider, scan multiplexer and sync and reset capture stand at
# clk_sym in the middle of the west edge, so that the divider taps the sym
# tree before it branches. An inclusive region holds them there.
set clock_half_size 6.0
set middle [expr {($core_bottom + $core_top) / 2.0}]
set region [odb::dbRegion_create $block clocks_west]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $units)}] \
  [expr {round(($middle - $clock_half_size) * $units)}] \
  [expr {round(($core_left + 2 * $clock_half_size) * $units)}] \
  [expr {round(($middle + $clock_half_size) * $units)}]
set members 0
foreach inst [$block getInsts] {
  # flattened names hold the hierarchy as an escaped divider
  if {[regexp {^u_clocks[\\/]} [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
utl::info FLW 918 "region clocks_west holds $members cells"
