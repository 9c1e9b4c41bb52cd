# ============================================================================
# clock_tree.tcl    Clock tree procedures shared by both levels
# ============================================================================

# Hooks are sourced inside a procedure of the flow, so the state that these
# procedures share lives in the global namespace.

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc clock_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Nets and buffers of a tree, from its root net down to the register pins.
proc clock_tree_walk {root_net} {
  set nets {}
  set cells {}
  set front [list $root_net]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![clock_is_buffer $inst]} {
        continue
      }
      set next [clock_output_net $inst]
      if {$next != "NULL" && $next ni $nets && $next ni $front} {
        lappend cells $inst
        lappend front $next
      }
    }
  }
  return [list $nets $cells]
}

# Leaf buffers of a tree: those whose net reaches a register or macro pin.
proc clock_tree_leaves {root_net} {
  lassign [clock_tree_walk $root_net] nets cells
  set leaves {}
  foreach inst $cells {
    set net [clock_output_net $inst]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![clock_is_buffer [$iterm getInst]]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc clock_rename_net {net name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] == "NULL"} {
    $net rename $name
  }
  return [$block findNet $name]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Mean late arrival of the rising clock at the register clock pins of a
# domain, in the session's time unit. The timer can list a divided clock's
# registers under its master too, so a register counts for the clock with
# the fewest registers that lists it. Registers named by the exclusion
# pattern and memories are left out. Derates are off while the tree is tuned, so the
# figure is the slow corner's own delay.
proc clock_mean_arrival {clock_name {exclude {}}} {
  set clock [get_clocks $clock_name]
  set own [all_registers -clock $clock -clock_pins]
  set others {}
  foreach other [all_clocks] {
    if {[get_name $other] eq $clock_name} {
      continue
    }
    set pins [all_registers -clock $other -clock_pins]
    if {[llength $pins] < [llength $own]} {
      foreach pin $pins {
        dict set others [get_full_name $pin] 1
      }
    }
  }
  set sum 0.0
  set count 0
  foreach pin $own {
    set name [get_full_name $pin]
    if {[dict exists $others $name]} {
      continue
    }
    if {$exclude ne "" && [regexp $exclude $name]} {
      continue
    }
    set master [[ord::get_db] findMaster [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
    if {$master != "NULL" && [$master isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 941 "clock_mean_arrival: no registers on clock $clock_name"
  }
  return [expr {$sum / $count}]
}

# Register clock pins of a branch, from its root net through buffers. Clock
# gates end a branch, and memories are left out.
proc clock_branch_pins {root_net} {
  lassign [clock_tree_walk $root_net] nets cells
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [clock_is_buffer $inst] || [clock_is_gate $inst]
          || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] \
                      -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Mean late arrival of the rising clock at a list of pins.
proc clock_pins_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 946 "clock_pins_mean_arrival: no timed pins"
  }
  return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

proc clock_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock gates whose clock pin is on a net.
proc clock_gates_on {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_is_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
    }
  }
  return $gates
}

# Each gate takes the place of a root buffer. A feed buffer is put ahead of
# the root buffer and the gates, so that they share its output and the pin
# or multiplexer ahead keeps a single load. Each gate is placed beside the
# root, upsized to the x4 cell, and its output net is named as a tree root
# of its own. Returns the output net names.
proc clock_gates_to_root {gates root_inst clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  if {[llength $gates] == 0} {
    return {}
  }
  set root_input [$root_inst findITerm A]
  set source_net [$root_input getNet]
  set clock_pins [list [get_pins [$root_inst getName]/A]]
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] != $source_net} {
      $clock_pin disconnect
      $clock_pin connect $source_net
    }
    lappend clock_pins [get_pins [$gate getName]/CLK]
  }
  lassign [$root_inst getLocation] root_x root_y
  set x [expr {double($root_x) / $units}]
  set y [expr {double($root_y) / $units}]
  # A net and a cell never share a name, which netlist readers refuse.
  set feed [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $clock_pins \
              -buffer_name clk_${clock}_feed -net_name clk_${clock}_branches -location [list $x $y]]
  set feed_inst [$block findInst [get_full_name $feed]]
  $feed_inst rename clk_${clock}_feed
  clock_rename_net [clock_output_net $feed_inst] clk_${clock}_branches
  lappend ::clock_feed_cells clk_${clock}_feed
  lappend ::clock_feed_nets clk_${clock}_branches

  set names {}
  set index 0
  foreach gate $gates {
    $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
    $gate setLocation [expr {round(($x + 1.0 + 0.8 * $index) * $units)}] [expr {round(($y - 1.08) * $units)}]
    $gate setPlacementStatus PLACED
    set net [clock_rename_net [clock_output_net $gate] clk_${clock}_gate_$index]
    lappend names [$net getName]
    utl::info FLW 947 [format "clock %s: gate %s at the root, %d loads on %s" $clock [$gate getName] \
                         [expr {[llength [$net getITerms]] - 1}] [$net getName]]
    incr index
  }
  return $names
}

# The tree builder is given the gates' output nets as roots too, so that
# each gated branch gets a tree of its own.
proc clock_tree_args_add_nets {names} {
  set arguments $::env(CTS_ARGS)
  set position [lsearch -exact $arguments -clk_nets]
  if {$position < 0} {
    utl::error FLW 948 "CTS_ARGS has no -clk_nets list"
  }
  incr position
  lset arguments $position [concat [lindex $arguments $position] $names]
  set ::env(CTS_ARGS) $arguments
}

# ----------------------------------------------------------------------------
# Tuning
# ----------------------------------------------------------------------------

# Every cell of a network to the low threshold flavor of the same size.
proc clock_to_low_vt {insts} {
  set db [ord::get_db]
  set swapped 0
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|SL)$} $master_name {_ASAP7_75t_L} low]} {
      continue
    }
    set master [$db findMaster $low]
    if {$master != "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
  return $swapped
}

# Mean arrival of a whole domain, or of the pins of one branch.
proc clock_delay_mean {clock_name exclude pins} {
  if {[llength $pins] > 0} {
    return [clock_pins_mean_arrival $pins]
  }
  return [clock_mean_arrival $clock_name $exclude]
}

# A gated branch takes its delay ahead of the gate, so that the gate sees
# its clock late and the enable, launched by the branch's own registers,
# has the time that it needs to reach the gate.
proc clock_delay_gate {clock_name gate_net target tolerance} {
  set gate "NULL"
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  return [clock_delay_to $clock_name $gate_net $target $tolerance {} [clock_branch_pins $gate_net] $gate]
}

# Delays a tree until its registers' mean arrival reaches the target, by
# buffers placed right behind the driver of its root net, each new one
# ahead of the last. Each buffer takes the candidate size that lands
# nearest the target, and buffers are added while the domain stays early by
# more than the tolerance.
proc clock_delay_to {clock_name root_net target tolerance {exclude {}} {pins {}} {gate "NULL"}} {
  set db [ord::get_db]
  set candidates {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
                  BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
                  BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  estimate_parasitics -placement
  set mean [clock_delay_mean $clock_name $exclude $pins]
  set added 0
  while {$target - $mean > $tolerance && $added < 8} {
    set driver "NULL"
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set location {}
    if {$driver != "NULL"} {
      lassign [$driver getLocation] x y
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
    }
    if {$gate != "NULL"} {
      lassign [$gate getLocation] x y
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      set buffer [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [get_pins [$gate getName]/CLK] \
                    -buffer_name ${clock_name}_gate_delay -net_name ${clock_name}_gate_delayed \
                    -location [list [expr {double($x) / $units}] [expr {double($y) / $units + 1.08}]]]
    } else {
      set buffer [insert_buffer -buffer_cell [lindex $candidates 0] -net [$root_net getName] \
                    -buffer_name ${clock_name}_delay -net_name ${clock_name}_delayed {*}$location]
    }
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set best ""
    set best_error 1e9
    foreach name $candidates {
      $inst swapMaster [$db findMaster $name]
      estimate_parasitics -placement
      set error [expr {abs($target - [clock_delay_mean $clock_name $exclude $pins])}]
      if {$error < $best_error} {
        set best $name
        set best_error $error
      }
    }
    $inst swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    set mean [clock_delay_mean $clock_name $exclude $pins]
    incr added
    utl::info FLW 942 [format "clock %s: delay %s at the root, mean arrival %.1f, target %.1f" \
                         $clock_name $best $mean $target]
  }
  if {$mean - $target > $tolerance} {
    utl::warn FLW 943 [format "clock %s: mean arrival %.1f is later than its target %.1f" \
                         $clock_name $mean $target]
  }
  return $mean
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# Clock pins of the memories are taken off their nets before the tree is
# built, so that the tree builder does not give them a tree of their own.
proc clock_detach_macros {pin_names} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [[$iterm getMTerm] getName] ni $pin_names} {
        continue
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Each memory clock pin gets a buffer of its own, a copy of the nearest
# leaf buffer of its domain's register tree, fed from the same net and
# placed at the pin. The memory is then clocked with the registers around
# it, and its pin load stays off the registers' leaf.
proc clock_attach_macros {detached domains {repeat_beyond 160.0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set leaves_of [dict create]
  dict for {old_net root} $domains {
    dict set leaves_of $old_net [clock_tree_leaves [$block findNet $root]]
  }
  foreach entry $detached {
    lassign $entry inst_name pin_name old_net
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {![dict exists $leaves_of $old_net]} {
      utl::error FLW 944 "clock_attach_macros: no tree for $inst_name/$pin_name (net $old_net)"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set nearest "NULL"
    set nearest_distance 1e18
    foreach leaf [dict get $leaves_of $old_net] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set feed "NULL"
    foreach leaf_pin [$nearest getITerms] {
      if {[$leaf_pin isInputSignal]} {
        set feed [$leaf_pin getNet]
      }
    }
    $iterm connect $feed
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]
    # the pin is on the west or east edge; the buffer goes just outside it
    set box [$inst getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1.5 : 1.5}]
    set location [list [expr {double($x) / $units + $side}] [expr {double($y) / $units}]]
    set copy [insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [list $pin] \
                -buffer_name macro_clock -net_name macro_clock -location $location]
    utl::info FLW 945 "clock pin $inst_name/$pin_name fed beside leaf [$nearest getName]"

    # A leaf far from the pin, as on a tree of few registers, gets repeaters
    # every 50 um along the way beyond the given distance, so the slew at the
    # copy stays in its limit.
    set source "NULL"
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source == "NULL"} {
      continue
    }
    lassign [$source getLocation] source_x source_y
    lassign $location pin_x pin_y
    set source_x [expr {double($source_x) / $units}]
    set source_y [expr {double($source_y) / $units}]
    set distance [expr {abs($source_x - $pin_x) + abs($source_y - $pin_y)}]
    set hops [expr {$distance > $repeat_beyond ? int($distance / 50.0) : 0}]
    set load [get_full_name $copy]
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set fraction [expr {double($hop) / ($hops + 1)}]
      set repeater [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $load/A] \
                      -buffer_name macro_repeater -net_name macro_repeater \
                      -location [list [expr {$pin_x + $fraction * ($source_x - $pin_x)}] \
                                      [expr {$pin_y + $fraction * ($source_y - $pin_y)}]]]
      set load [get_full_name $repeater]
    }
    if {$hops > 0} {
      utl::info FLW 949 [format "clock pin %s/%s: %d repeaters over %.0f um" $inst_name $pin_name $hops $distance]
    }
  }
}
