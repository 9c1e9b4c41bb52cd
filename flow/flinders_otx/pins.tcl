# ============================================================================
# pins.tcl    Top pins by side
# ============================================================================

# The coded-bit link, clock, sync, reset and scan pins sit at mid-height on
# the west edge, the fabric clock and reset among them beside their
# multiplexer and synchronizer. The AHB-Lite pins sit on the north edge
# above the top column, and each chain's sample bus on the east edge level
# with that chain's own east pins. tx_phase leaves through the middle
# channel.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "otx_chain"} {
    lappend chains [list [$inst getName] $inst]
  }
}
set chains [lsort -index 0 $chains]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

set_io_pin_constraint -region left:[expr {$middle - 4.0}]-[expr {$middle + 4.0}] \
  -pin_names [ports_like $block {clk_sym sync rst_n clk_fabric rst_fabric_n}]
set_io_pin_constraint -region left:[expr {$middle - 80.0}]-[expr {$middle + 80.0}] \
  -pin_names [ports_like $block {cb_* clk_scan scan_*}]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# The top column ends where the chains begin.
set column_right [expr {[[[lindex $chains 0 1] getBBox] xMin] / double($units) - 2.0}]
set_io_pin_constraint -region top:[expr {[$die xMin] / double($units) + 2.0}]-$column_right \
  -pin_names [ports_like $block {h*}]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

foreach entry $chains {
  lassign $entry name inst
  regexp {([0-9]+)$} $name -> index
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {[string match tx_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [$box yMin] / double($units))}]
      set high [expr {max($high, [$box yMax] / double($units))}]
    }
  }
  set_io_pin_constraint -region right:[expr {$low - 2.0}]-[expr {$high + 2.0}] \
    -pin_names [ports_like $block [list "tx${index}_*"]]
}

set upper [expr {[[[lindex $chains 1 1] getBBox] yMin] / double($units)}]
set lower [expr {[[[lindex $chains 2 1] getBBox] yMax] / double($units)}]
set_io_pin_constraint -region right:$lower-$upper -pin_names [ports_like $block {tx_phase}]
