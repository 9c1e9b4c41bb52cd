# ============================================================================
# macro_place.tcl    Chains and channel clusters placed by data flow
# ============================================================================

# The four chains stand in a column at the east edge, u_chain0 at the north,
# all in R0, with channels of at least 8 um. Each channel's precoding memory
# sits at the west edge level with the boundary between its two chains, with
# its two grids directly north and south of it, all with their pins facing
# east towards the readers and the chains.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right  [expr {[$core xMax] / double($units)}]
set core_top    [expr {[$core yMax] / double($units)}]

# Chain origins on the M4 and M5 track pitch (0.048 um) and the site width
# (0.054 um) keep their pins on the top's tracks; memory origins on the
# 2.16 um grid put their M4 pins on tracks and their edges on row boundaries.
set chain_grid  0.432
set track_pitch 0.048
set macro_grid  2.16
set channel     8.0
set memory_gap  2.16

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

proc grid_floor {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc grid_ceil {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc size_of {inst units} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains [macros_of $block otx_chain]
if {[llength $chains] != 4} {
  utl::error FLW 914 "macro_place: expected 4 chains, found [llength $chains]"
}
lassign [size_of [lindex $chains 0] $units] chain_width chain_height

# A strip east of the chains holds the port buffers of the east buses.
set east_strip 6.48
set chain_x [grid_floor [expr {$core_right - $east_strip - $chain_width}] $chain_grid]
set chain_pitch [grid_ceil [expr {$chain_height + $channel}] $track_pitch]
set south_y [grid_ceil $core_bottom $track_pitch]
if {$south_y + 3 * $chain_pitch + $chain_height > $core_top + 1e-6} {
  utl::error FLW 915 "macro_place: four chains at a pitch of $chain_pitch um do not fit the core"
}

set chain_bottoms {}
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$south_y + (3 - $index) * $chain_pitch}]
  place_macro_at [lindex $chains $index] $chain_x $y R0 $units
  lappend chain_bottoms $y
}

# mid-channel between chains 0 and 1, and between chains 2 and 3
set boundary_01 [expr {[lindex $chain_bottoms 0] - ($chain_pitch - $chain_height) / 2.0}]
set boundary_23 [expr {[lindex $chain_bottoms 2] - ($chain_pitch - $chain_height) / 2.0}]

# ----------------------------------------------------------------------------
# Channel clusters
# ----------------------------------------------------------------------------

set coefficients [macros_of $block fakeram7_64x256]
set grids [macros_of $block fakeregfile_128x64]
if {[llength $coefficients] != 2 || [llength $grids] != 4} {
  utl::error FLW 916 "macro_place: expected 2 precoding memories and 4 grids"
}
lassign [size_of [lindex $coefficients 0] $units] coefficient_width coefficient_height
lassign [size_of [lindex $grids 0] $units] grid_width grid_height
set memory_x [grid_ceil $core_left $macro_grid]

foreach channel_index {0 1} boundary [list $boundary_01 $boundary_23] {
  set coefficient_y [grid_floor [expr {$boundary - $coefficient_height / 2.0}] $macro_grid]
  place_macro_at [lindex $coefficients $channel_index] $memory_x $coefficient_y MY $units

  # grid 2c (stream 0) to the north, grid 2c + 1 (stream 1) to the south
  set grid_north_y [grid_ceil [expr {$coefficient_y + $coefficient_height + $memory_gap}] $macro_grid]
  set grid_south_y [grid_floor [expr {$coefficient_y - $memory_gap - $grid_height}] $macro_grid]
  place_macro_at [lindex $grids [expr {2 * $channel_index}]] $memory_x $grid_north_y MY $units
  place_macro_at [lindex $grids [expr {2 * $channel_index + 1}]] $memory_x $grid_south_y MY $units
}

# ----------------------------------------------------------------------------
# AHB slave at the north
# ----------------------------------------------------------------------------

# u_ahb is held to the north end of the top column, beside its pins, by an
# inclusive region: its cells go nowhere else, while other cells may still
# use the space. The region starts above channel 0's northern grid.
set ahb_bottom 0.0
foreach grid $grids {
  set ahb_bottom [expr {max($ahb_bottom, [[$grid getBBox] yMax] / double($units) + $memory_gap)}]
}
set ahb_right [expr {$chain_x - $memory_gap}]
set region [odb::dbRegion_create $block ahb_north]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $units)}] [expr {round($ahb_bottom * $units)}] \
  [expr {round($ahb_right * $units)}] [expr {round($core_top * $units)}]
set members 0
foreach inst [$block getInsts] {
  # flattened names hold the hierarchy as an escaped divider
  if {[regexp {^u_ahb[\\/]} [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
utl::info FLW 917 [format "region ahb_north (%.3f %.3f %.3f %.3f) holds %d cells" \
  $core_left $ahb_bottom $ahb_right $core_top $members]

# ----------------------------------------------------------------------------
# Clock unit at the west pins
# ----------------------------------------------------------------------------

# The scan multiplexers, dividers and the sync and reset distribution stand
# beside clk_sym, sync and rst_n at mid-height on the west edge, where the
# sym trunk starts.
set clock_half_size 12.0
set middle [expr {($core_bottom + $core_top) / 2.0}]
set region [odb::dbRegion_create $block clocks_west]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $units)}] \
  [expr {round(($middle - $clock_half_size) * $units)}] \
  [expr {round(($core_left + 2 * $clock_half_size) * $units)}] \
  [expr {round(($middle + $clock_half_size) * $units)}]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks[\\/]} [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
utl::info FLW 918 "region clocks_west holds $members cells"
