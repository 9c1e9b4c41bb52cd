# ============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ============================================================================

# Runs after the first global placement. The level's script sets
# ::scan_port_indices, the bits of scan_in and scan_out that its own chains
# use. Every chain stays inside one clock domain and holds at most
# ::scan_chain_limit flops. The kit's scan flop has only QN, so each stage
# inverts, and the chain file records the order for the shift test.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_limit $::scan_chain_limit
set band_height [expr {round(5.4 * $units)}]

# ----------------------------------------------------------------------------
# Clock root of each scan flop
# ----------------------------------------------------------------------------

# Follows the clock net back through buffers, inverters and clock gates to
# a port or to the first other cell, which for a divided clock is its scan
# multiplexer. A gate passes the clock in shift, so its registers share the
# domain of its clock input.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver == "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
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

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend domains $root $inst
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

set chain_count [llength $::scan_port_indices]
set share [dict create]
set given 0
dict for {root flops} $domains {
  set least [expr {max(1, int(ceil([llength $flops] / double($chain_limit))))}]
  dict set share $root $least
  incr given $least
}
if {$given > $chain_count} {
  utl::error FLW 931 "scan_stitch: [dict size $domains] domains need $given chains, $chain_count ports"
}

# Spare chains go where the chains are longest.
while {$given < $chain_count} {
  set longest ""
  set longest_length 0
  dict for {root flops} $domains {
    set length [expr {[llength $flops] / double([dict get $share $root])}]
    if {$length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr share $longest
  incr given
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each domain is cut into vertical slices, one a chain, and each slice is
# walked in bands of 5.4 um, west to east and back.
proc location_key {inst band_height} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {$y / $band_height}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  return [list $band $x]
}

# A chain must not end on a synchronizer's first stage nor on a flop that
# drives a port, so such flops are moved off the end. Divider flops tap the
# sym tree at its root, some 300 ps ahead of the other registers, so they
# are kept off both ends, where they would break the skew at the scan ports.
proc can_start {inst} {
  return [expr {![string match *_divider* [$inst getName]]}]
}

proc can_end {inst} {
  if {![can_start $inst]} {
    return 0
  }
  if {[string match *stage_first* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net == "NULL" || [llength [$net getBTerms]] == 0}]
}

set chains {}
foreach root [lsort [dict keys $domains]] {
  set by_x {}
  foreach inst [dict get $domains $root] {
    set box [$inst getBBox]
    lappend by_x [list [$box xMin] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set slices [dict get $share $root]
  set total [llength $by_x]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * $total / $slices}]
    set last [expr {($slice + 1) * $total / $slices - 1}]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      set inst [lindex $entry 1]
      lappend keyed [list {*}[location_key $inst $band_height] $inst]
    }
    # lsort is stable, so sorting by x and then by band walks each band
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    for {set end [expr {[llength $ordered] - 1}]} {$end >= 0} {incr end -1} {
      if {[can_end [lindex $ordered $end]]} {
        break
      }
    }
    if {$end < 0} {
      utl::error FLW 932 "scan_stitch: no flop of $root can end a chain"
    }
    set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
    for {set start 0} {$start < [llength $ordered] - 1} {incr start} {
      if {[can_start [lindex $ordered $start]]} {
        break
      }
    }
    set ordered [concat [list [lindex $ordered $start]] [lreplace $ordered $start $start]]
    lappend chains [list $root $ordered]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
    $iterm connect $net
  }
  return $net
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set tied_nets [dict create]
foreach chain $chains port_index $::scan_port_indices {
  lassign $chain root ordered
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    utl::error FLW 933 "scan_stitch: no scan port with index $port_index"
  }

  set source [$scan_in getNet]
  foreach inst $ordered {
    [$inst findITerm SI] connect $source
    set source [output_net $block $inst]
  }

  set old [$scan_out getNet]
  if {$old != "NULL"} {
    $scan_out disconnect
    dict set tied_nets [$old getName] $old
  }
  $scan_out connect $source

  puts $record "chain $port_index clock {$root} length [llength $ordered]"
  foreach inst $ordered {
    puts $record "  [$inst getName]"
  }
  utl::info FLW 934 "scan_stitch: chain $port_index, $root, [llength $ordered] flops"
}
close $record

# The tie cells that held scan_out low are removed once nothing reads them.
dict for {name net} $tied_nets {
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
