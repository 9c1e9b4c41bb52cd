# ============================================================================
# pins.tcl    Chain pins by side
# ============================================================================

# Tone words, settings and control come in on the west edge, with clk_sym,
# sync and strobe at its middle. The sample bus leaves on the east edge.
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

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

set_io_pin_constraint -region left:[expr {$middle - 3.0}]-[expr {$middle + 3.0}] \
  -pin_names [ports_like $block {clk_sym sync strobe}]
set_io_pin_constraint -region left:[expr {$middle - 12.0}]-[expr {$middle + 12.0}] \
  -pin_names [ports_like $block {rst_sync scan_mode scan_en scan_in* scan_out* cfg_*}]
set_io_pin_constraint -region left:* \
  -pin_names [ports_like $block {tone_*}]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

# The output buffer banks stand at the north and south ends of the east edge,
# so the bus leaves through the band between them.
set band_bottom [expr {[$die yMin] / double($units)}]
set band_top [expr {[$die yMax] / double($units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($units)}]
  set top [expr {[$box yMax] / double($units)}]
  if {$top < $middle} {
    set band_bottom [expr {max($band_bottom, $top + 2.0)}]
  } else {
    set band_top [expr {min($band_top, $bottom - 2.0)}]
  }
}
set_io_pin_constraint -region right:$band_bottom-$band_top \
  -pin_names [ports_like $block {tx_*}]
