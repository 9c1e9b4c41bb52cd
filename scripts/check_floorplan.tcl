# ============================================================================
# check_floorplan.tcl    Floorplan and scan targets of a placed level
# ============================================================================

# Runs in the layout tool with the flow's environment. CHECK_DB is the
# placed database and CHECK_SCAN the chain record of the scan stitching.
# The targets below are those of the floorplan in the specification: data
# flowing west to east, memories by the logic they serve, pins by side,
# chains in one column, scan chains by domain, and the routing layers of
# each level.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set level [$block getName]
proc um {value} {
  global units
  return [expr {$value / double($units)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_middle [um [expr {([$die yMin] + [$die yMax]) / 2}]]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# pins: pattern, side, and the band of the edge (um from the die's middle,
# or "chain" for the band of the chain with the same index)
if {$level eq "otx_chain"} {
  set target_utilization {0.45 0.70}
  set target_scan_chains 12
  set target_top_layer   M6
  set target_supply_layer M6
  set target_pins {
    {clk_sym      west 5}
    {sync         west 5}
    {strobe       west 5}
    {rst_sync     west 15}
    {scan_*       west 15}
    {cfg_*        west 15}
    {tone_*       west -}
    {tx_*         east -}
  }
  set target_macros {
    {fakeregfile_128x64 R0 east}
    {fakeregfile_64x64  MY west}
  }
  # units: mean cell position as a share of the die, x and y ranges
  set target_units {
    {u_clocks {0.00 0.15} {0.40 0.60}}
    {u_front  {0.00 0.35} {0.00 1.00}}
    {u_out    {0.60 1.00} {0.00 1.00}}
  }
} elseif {$level eq "flinders_otx"} {
  set target_utilization {0.10 0.70}
  set target_scan_chains 8
  set target_top_layer   M7
  set target_supply_layer M9
  set target_pins {
    {clk_sym      west 5}
    {sync         west 5}
    {rst_n        west 5}
    {cb_*         west 100}
    {clk_scan     west 100}
    {scan_*       west 100}
    {h*           north -}
    {clk_fabric   north -}
    {rst_fabric_n north -}
    {tx_phase     east -}
    {tx?_*        east chain}
  }
  set target_macros {
    {otx_chain          R0 east}
    {fakeram7_64x256    MY west}
    {fakeregfile_128x64 MY west}
  }
  set target_units {
    {u_clocks {0.00 0.20} {0.40 0.60}}
    {u_ahb    {0.00 0.35} {0.80 1.00}}
    {u_cb_rx  {0.00 0.35} {0.30 0.70}}
    {u_mapper {0.00 0.35} {0.30 0.70}}
    {u_seq    {0.00 0.35} {0.30 0.70}}
  }
} else {
  fail "no floorplan targets for $level"
  exit 1
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) ne $target_top_layer} {
  fail "routing ends on $::env(MAX_ROUTING_LAYER), the target is $target_top_layer"
}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne $target_supply_layer} {
          fail "supply pin [$bterm getName] on $layer, the target is $target_supply_layer"
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]} {
        fail "pin [$bterm getName] on $layer, above $target_top_layer"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set block_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq "otx_chain"} {
      set block_area [expr {$block_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ($core_area - $block_area)}]
lassign $target_utilization least most
if {$utilization < $least || $utilization > $most} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $least $most]
}
puts [format "utilization %.3f of %.0f um2" $utilization [expr {$core_area - $block_area}]]

# No row, and once the cells are legalized no standard cell, reaches into a
# macro's halo. Before detailed placement (CHECK_UNPLACED_CELLS) the cells
# still stand off their rows and only the rows are judged.
set judge_cells [expr {!([info exists ::env(CHECK_UNPLACED_CELLS)] && $::env(CHECK_UNPLACED_CELLS))}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set left   [expr {[$box xMin] - $halo_x}]
  set right  [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top    [expr {[$box yMax] + $halo_y}]
  set rows_in_halo 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left
        && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      incr rows_in_halo
    }
  }
  if {$rows_in_halo > 0} {
    fail "$rows_in_halo rows reach into the halo of [$macro getName]"
  }
  if {!$judge_cells} {
    continue
  }
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left
        && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      incr intruders
      if {$intruders <= 10} {
        fail "cell [$cell getName] in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells in macro halos"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Orientation and side by master; memories on a row boundary, so that no
# short row is left beside them.
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach target $target_macros {
  lassign $target master_name orient side
  set count 0
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne $master_name} {
      continue
    }
    incr count
    set box [$macro getBBox]
    if {[$macro getOrient] ne $orient} {
      fail "[$macro getName] is [$macro getOrient], the target is $orient"
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($side eq "east") != ($centre > $core_middle_x)} {
      fail "[$macro getName] is not on the $side side"
    }
    if {$master_name ne "otx_chain" && ([$box yMin] - $row_origin) % $row_height != 0} {
      fail "[$macro getName] is off the row boundaries"
    }
  }
  if {$count == 0} {
    fail "no $master_name placed"
  }
}

# The chains stand in one column, u_chain0 at the north, with channels of
# 8 to 10 um, and each channel's precoding memory lies level with the
# boundary between its two chains.
set chain_boxes {}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {[[$macro getMaster] getName] eq "otx_chain"} {
    lappend chain_boxes [$macro getBBox]
  }
}
if {$level eq "flinders_otx"} {
  for {set index 1} {$index < [llength $chain_boxes]} {incr index} {
    set upper [lindex $chain_boxes [expr {$index - 1}]]
    set lower [lindex $chain_boxes $index]
    set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
    if {$channel < 8.0 - 1e-6 || $channel > 10.0 + 1e-6} {
      fail [format "channel of %.3f um above chain %d" $channel $index]
    }
    if {[$upper xMin] != [$lower xMin]} {
      fail "chain $index is not in the column"
    }
  }
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    regexp {u_coef([0-9])} [$macro getName] -> channel_index
    set upper [lindex $chain_boxes [expr {2 * $channel_index}]]
    set lower [lindex $chain_boxes [expr {2 * $channel_index + 1}]]
    set boundary [expr {([$upper yMin] + [$lower yMax]) / 2}]
    set box [$macro getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs([um [expr {$centre - $boundary}]]) > 5.0} {
      fail "[$macro getName] is not level with the boundary of its chains"
    }
  }
}

# ----------------------------------------------------------------------------
# Units by data flow
# ----------------------------------------------------------------------------

# The mean position of each unit's cells, as a share of the die, lies in its
# target range: the clock unit at the clock pin, the front end in the west
# and the output buffer in the east of a chain; at the top the AHB slave at
# the north and the coded-bit path at mid-height.
foreach target $target_units {
  lassign $target unit x_range y_range
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $cells {
    if {[regexp "^${unit}\[\\\\/\]" [$inst getName]]} {
      set box [$inst getBBox]
      set x_sum [expr {$x_sum + double([$box xMin] - [$die xMin]) / [$die dx]}]
      set y_sum [expr {$y_sum + double([$box yMin] - [$die yMin]) / [$die dy]}]
      incr count
    }
  }
  if {$count == 0} {
    fail "unit $unit has no cells"
    continue
  }
  set x [expr {$x_sum / $count}]
  set y [expr {$y_sum / $count}]
  lassign $x_range x_low x_high
  lassign $y_range y_low y_high
  if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
    fail [format "unit %s stands at (%.2f, %.2f) of the die, outside its target" $unit $x $y]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { return [list west [$box yMin]] }
    if {[$box xMax] >= [$die xMax]} { return [list east [$box yMin]] }
    if {[$box yMax] >= [$die yMax]} { return [list north [$box xMin]] }
    if {[$box yMin] <= [$die yMin]} { return [list south [$box xMin]] }
  }
  return [list none 0]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set matched 0
  foreach target $target_pins {
    lassign $target pattern side band
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    lassign [pin_side $bterm] placed where
    if {$placed ne $side} {
      fail "pin $name is on the $placed edge, the target is $side"
    } elseif {$band eq "chain"} {
      regexp {^tx([0-9])} $name -> index
      set box [lindex $chain_boxes $index]
      if {$where < [$box yMin] || $where > [$box yMax]} {
        fail "pin $name is not level with u_chain$index"
      }
    } elseif {$band ne "-" && abs([um $where] - $die_middle) > $band} {
      fail [format "pin %s is %.1f um from the middle of the edge, the target is %s" \
        $name [expr {[um $where] - $die_middle}] $band]
    }
    break
  }
  if {!$matched} {
    fail "pin $name has no target side"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The record gives each chain's clock and flops in order; the database must
# join them the same way, scan_in to SI, QN to the next SI, the last QN to
# scan_out, through buffers and inverters that repair may have added.
# Follows a net back through buffers and inverters to the flop pin or port
# that drives it.
proc scan_source {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver == "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return "undriven"
}

set record [open $::env(CHECK_SCAN)]
set chains {}
foreach line [split [read $record] "\n"] {
  if {[regexp {^chain (\d+) clock \{(.*)\} length (\d+)$} $line -> index clock length]} {
    lappend chains [list $index $clock $length {}]
  } elseif {[regexp {^\s+(\S.*)$} $line -> flop]} {
    lset chains end 3 [concat [lindex $chains end 3] [list $flop]]
  }
}
close $record

if {[llength $chains] != $target_scan_chains} {
  fail "[llength $chains] scan chains, the target is $target_scan_chains"
}
set stitched [dict create]
foreach chain $chains {
  lassign $chain index clock length flops
  if {$length > 1000 || [llength $flops] != $length} {
    fail "scan chain $index holds $length flops"
  }
  if {[string match *stage_first* [lindex $flops end]]} {
    fail "scan chain $index ends on a synchronizer's first stage"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in == "NULL"} {
    fail "scan chain $index has no scan_in port"
    continue
  }
  foreach flop $flops {
    dict incr stitched $flop
  }
  set expected "port scan_in\[$index\]"
  foreach flop $flops {
    set inst [$block findInst $flop]
    if {$inst == "NULL"} {
      fail "scan chain $index: no flop $flop"
      break
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source ne $expected} {
      fail "scan chain $index breaks before $flop, whose SI comes from $source"
      break
    }
    set expected "pin $flop/QN"
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out == "NULL" || [scan_source [$scan_out getNet]] ne $expected} {
    fail "scan chain $index does not end on scan_out\[$index\]"
  }
}

# every scan flop of the level is on exactly one chain
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set count [expr {[dict exists $stitched [$inst getName]] ? [dict get $stitched [$inst getName]] : 0}]
    if {$count != 1} {
      fail "scan flop [$inst getName] is on $count chains"
    }
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $level"
  exit 1
}
puts "check_floorplan: $level meets its floorplan and scan targets"
