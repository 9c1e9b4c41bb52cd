#!/usr/bin/env tclsh
# ============================================================================
# outline.tcl    Chain and die outline from synthesis area
# ============================================================================

# Usage: outline.tcl CHAIN_SYNTH_DIR [TOP_SYNTH_DIR]
# Reads the cell area of the synthesis reports (results.rpt and cells.rpt,
# whose area counts the memories too) and prints the outline that
# the floorplan settings take: the chain core holds its cells and memories
# at 0.54, four chains stand in a column with 8 um channels, and the die is
# three times as tall as wide, the top's own logic filling the west column.

set utilization   0.54
set site          0.054
set row           0.27
set chain_margin  1.08
set channel       8.0
set top_margin    4.32
set aspect        3.0

# memory footprints (um) as in the kit's LEF
set chain_macros [expr {4 * 8.36 * 33.6 + 2 * 8.36 * 28.0}]
set top_macros   [expr {4 * 8.36 * 33.6 + 2 * 33.25 * 46.8}]

proc report_area {folder} {
  set handle [open $folder/results.rpt]
  set text [read $handle]
  close $handle
  if {![regexp -line {^area\s+([0-9.]+)} $text -> area]} {
    error "outline.tcl: no area in $folder/results.rpt"
  }
  regexp -line {^cells\s+([0-9]+)} $text -> cells
  regexp -line {^registers\s+([0-9]+)} $text -> registers

  set handle [open $folder/cells.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([0-9]+)\s+([0-9.]+)\s+(fake\S+)$} $line -> count macro_area name]} {
      set area [expr {$area - $macro_area}]
      set cells [expr {$cells - $count}]
    }
  }
  close $handle
  return [list $area $cells $registers]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

lassign [report_area [lindex $argv 0]] chain_area chain_cells chain_registers
set top_area 0.0
if {[llength $argv] > 1} {
  lassign [report_area [lindex $argv 1]] top_area top_cells top_registers
}

# ----------------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------------

# The top column must hold the top's own cells and memories at the same
# density, and never less than the precoding memory with its halos.
set chain_core [expr {($chain_area + $chain_macros) / $utilization}]
set column_least [expr {33.25 + 2 * 2.16 + 2 * 8.36}]

# Solve for the chain height h with die height H = 4 (h + 2m) + 3 c + 2 t
# and die width H / 3 = w + 2m + column + 2 t, where w = core / h.
set column $column_least
for {set pass 0} {$pass < 20} {incr pass} {
  set low 10.0
  set high 1000.0
  for {set step 0} {$step < 100} {incr step} {
    set height [expr {($low + $high) / 2}]
    set width [expr {$chain_core / $height}]
    set die_height [expr {4 * ($height + 2 * $chain_margin) + 3 * $channel + 2 * $top_margin}]
    set excess [expr {$die_height / $aspect - ($width + 2 * $chain_margin + $column + 2 * $top_margin)}]
    if {$excess > 0} {
      set high $height
    } else {
      set low $height
    }
  }
  set column_need [expr {($top_area + $top_macros) / $utilization / $die_height}]
  if {$column_need <= $column} {
    break
  }
  set column $column_need
}

set core_height [snap $height $row]
set core_width  [snap [expr {$chain_core / $core_height}] $site]
set chain_die_width  [expr {$core_width + 2 * $chain_margin}]
set chain_die_height [expr {$core_height + 2 * $chain_margin}]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Chain origins stay on the 0.048 um M4 track pitch, so the chain pitch is
# the chain height plus a channel of at least 8 um, rounded up to it.
set chain_pitch [snap [expr {$chain_die_height + $channel}] 0.048]
set die_height [snap [expr {3 * $chain_pitch + $chain_die_height + 2 * $top_margin}] $row]
set die_width  [snap [expr {$die_height / $aspect}] $site]
set column     [expr {$die_width - $chain_die_width - 2 * $top_margin}]

puts [format "chain cells %d, registers %d, cell area %.1f um2, memories %.1f um2" \
  $chain_cells $chain_registers $chain_area $chain_macros]
if {$top_area > 0} {
  puts [format "top cells %d, registers %d, cell area %.1f um2, memories %.1f um2" \
    $top_cells $top_registers $top_area $top_macros]
}
puts [format "chain core %.3f x %.3f um (%.0f um2 at %.2f)" \
  $core_width $core_height [expr {$core_width * $core_height}] $utilization]
puts [format "chain DIE_AREA  0 0 %.3f %.3f" $chain_die_width $chain_die_height]
puts [format "chain CORE_AREA %.3f %.3f %.3f %.3f" $chain_margin $chain_margin \
  [expr {$chain_margin + $core_width}] [expr {$chain_margin + $core_height}]]
puts [format "chain pitch %.3f um, channel %.3f um" $chain_pitch [expr {$chain_pitch - $chain_die_height}]]
puts [format "top DIE_AREA  0 0 %.3f %.3f" $die_width $die_height]
# The core reaches 1.08 um from the east edge, so that the east buses'
# port buffers have rows between the chains and their pins.
puts [format "top CORE_AREA %.3f %.3f %.3f %.3f" $top_margin $top_margin \
  [expr {$die_width - $chain_margin}] [expr {$die_height - $top_margin}]]
puts [format "top column about %.3f um" $column]
