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

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_timer_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
            -filter "name == [[$iterm getMTerm] getName]"]
}

proc clock_arrival {iterm} {
  set arrival [get_property [clock_timer_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc clock_location {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Each domain that clocks memories gets a memory root ahead of the windows:
# a copy of its root buffer, beside it and fed from the same net. The
# registers are then tuned with its load in place, and the memories'
# branches hang from its output without slowing the register tree.
proc clock_macro_roots {detached roots} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set ::clock_macro_nets {}
  set ::clock_macro_cells {}
  set ::clock_macro_root [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin_name old_net
    if {[dict exists $::clock_macro_root $old_net]} {
      continue
    }
    if {![dict exists $roots $old_net]} {
      utl::error FLW 944 "clock_macro_roots: no tree for $inst_name/$pin_name (net $old_net)"
    }
    set root [[clock_driver [$block findNet [dict get $roots $old_net]]] getInst]
    regsub {_root$} [$root getName] {} stem
    set memory_root [odb::dbInst_create $block [$root getMaster] ${stem}_memory_root]
    set memory_net [odb::dbNet_create $block ${stem}_memories]
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        [$memory_root findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$memory_root findITerm [[$iterm getMTerm] getName]] connect $memory_net
      }
    }
    lassign [$root getLocation] x y
    $memory_root setLocation $x [expr {$y + round(1.08 * $units)}]
    $memory_root setPlacementStatus PLACED
    lappend ::clock_macro_cells [$memory_root getName]
    lappend ::clock_macro_nets [$memory_net getName]
    dict set ::clock_macro_root $old_net [$memory_net getName]
  }
}

# Nets where the register tree branches below its delay line can feed a
# memory too. Their drivers are the tree builder's buffers, which one more
# buffer input hardly slows, where a delay line buffer would slow every
# register behind it.
proc clock_tap_nets {root_net} {
  lassign [clock_tree_walk $root_net] nets cells
  set taps {}
  foreach net $nets {
    if {[$net getName] in $::clock_macro_nets} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver == "NULL" || ![clock_is_buffer [$driver getInst]]} {
      continue
    }
    set loads 0
    set inner 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![clock_is_buffer $inst]} {
        set inner 0
      } elseif {[$inst getName] ni $::clock_macro_cells} {
        incr loads
      }
    }
    if {$inner && $loads > 1} {
      lappend taps $net
    }
  }
  return $taps
}

# The copy buffer stands just outside the macro edge that holds the pin.
proc clock_macro_location {inst iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [$box xMin]
    set y [$box yMin]
  }
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1.5 : 1.5}]
  return [list [expr {double($x) / $units + $side}] [expr {double($y) / $units}]]
}

# A memory clock branch from a tap net: a copy buffer at the pin, repeaters
# at most the spacing apart, and the last of them at the tap's driver, so
# that the tap sees one buffer input in place of the wire. A pin within a
# quarter of the spacing gets the copy alone, unless a lead buffer is asked
# for. Returns the cells, copy first.
proc clock_macro_branch {tap iterm location copy_cell repeater_cell spacing {lead 0}} {
  set block [ord::get_db_block]
  lassign $location pin_x pin_y
  lassign [clock_location [[clock_driver $tap] getInst]] source_x source_y
  set distance [expr {abs($source_x - $pin_x) + abs($source_y - $pin_y)}]

  $iterm connect $tap
  set copy [insert_buffer -buffer_cell $copy_cell -load_pins [list [clock_timer_pin $iterm]] \
              -buffer_name macro_clock -net_name macro_clock -location $location]
  set cells [list [$block findInst [get_full_name $copy]]]
  if {$distance <= $spacing / 4.0 && !$lead} {
    return $cells
  }

  set segments [expr {max(1, int(ceil($distance / $spacing)))}]
  for {set step [expr {$segments - 1}]} {$step >= 0} {incr step -1} {
    set fraction [expr {double($step) / $segments}]
    set load [get_pins [[lindex $cells end] getName]/A]
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins [list $load] \
                    -buffer_name macro_repeater -net_name macro_repeater \
                    -location [list [expr {$source_x + $fraction * ($pin_x - $source_x)}] \
                                    [expr {$source_y + $fraction * ($pin_y - $source_y)}]]]
    lappend cells [$block findInst [get_full_name $repeater]]
  }
  return $cells
}

proc clock_macro_branch_remove {cells iterm} {
  set nets {}
  foreach inst $cells {
    lappend nets [clock_output_net $inst]
  }
  $iterm disconnect
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {$net != "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Each cell in turn takes the candidate size that lands the pin nearest the
# target.
proc clock_macro_size {cells iterm target candidates} {
  set db [ord::get_db]
  foreach cell $cells {
    set best [[$cell getMaster] getName]
    set best_error 1e9
    foreach name $candidates {
      $cell swapMaster [$db findMaster $name]
      estimate_parasitics -placement
      set arrival [clock_arrival $iterm]
      if {$arrival ne "" && abs($arrival - $target) < $best_error} {
        set best $name
        set best_error [expr {abs($arrival - $target)}]
      }
    }
    $cell swapMaster [$db findMaster $best]
  }
  estimate_parasitics -placement
  return [clock_arrival $iterm]
}

# Buffers from a memory clock pin up to its tap net, copy first.
proc clock_macro_path {iterm tap} {
  set cells {}
  set net [$iterm getNet]
  while {$net != "NULL" && $net != $tap} {
    set driver [clock_driver $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return $cells
}

# Each memory clock pin is fed, once the windows are set, from the net that
# lands it nearest its domain's register target. A branching net of the
# ungated tree is taken where one lands within the tolerance: every such
# net earlier than the target, latest first, is tried with a branch of its
# own, and the copy is sized on the best. Otherwise the branch starts at the
# domain's memory root and takes delay buffers behind its lead buffer until
# it reaches the target. Later branches load the memory root and the taps
# of earlier ones, so a pin that has drifted off its target is trimmed at
# the end, by its copy and then by its delay buffers. domains maps
# each memory's old clock net to its tree's root net and the target in the
# session's time unit.
proc clock_attach_macros {detached domains {spacing 50.0} {tolerance 5.0}} {
  set block [ord::get_db_block]
  # A memory clock pin loads its copy with some 25 fF, so the copy is one of
  # the strong buffers, which keeps the pin's edge as sharp as a register's.
  set copy_cell BUFx16f_ASAP7_75t_R
  set copy_cells {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
                  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                   BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set styles [list [list BUFx6f_ASAP7_75t_R $spacing] [list BUFx12f_ASAP7_75t_L [expr {2 * $spacing}]]]
  set planned {}
  estimate_parasitics -placement

  foreach entry $detached {
    lassign $entry inst_name pin_name old_net
    if {![dict exists $domains $old_net] || ![dict exists $::clock_macro_root $old_net]} {
      utl::error FLW 944 "clock_attach_macros: no tree for $inst_name/$pin_name (net $old_net)"
    }
    lassign [dict get $domains $old_net] root_name target
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set pin [clock_timer_pin $iterm]
    set location [clock_macro_location $inst $iterm]

    set taps {}
    foreach net [clock_tap_nets [$block findNet $root_name]] {
      set arrival [clock_arrival [clock_driver $net]]
      if {$arrival ne "" && $arrival < $target} {
        lappend taps [list $net $arrival]
      }
    }
    set best "NULL"
    set best_style {}
    set best_error 1e9
    foreach tap [lrange [lsort -real -decreasing -index 1 $taps] 0 9] {
      foreach style $styles {
        lassign $style repeater_cell step
        set net [lindex $tap 0]
        set cells [clock_macro_branch $net $iterm $location $copy_cell $repeater_cell $step]
        estimate_parasitics -placement
        set arrival [clock_arrival $iterm]
        clock_macro_branch_remove $cells $iterm
        if {$arrival ne "" && abs($arrival - $target) < $best_error} {
          set best $net
          set best_style $style
          set best_error [expr {abs($arrival - $target)}]
        }
      }
    }

    set arrival ""
    if {$best != "NULL" && $best_error <= 2 * $tolerance} {
      lassign $best_style repeater_cell step
      set cells [clock_macro_branch $best $iterm $location $copy_cell $repeater_cell $step]
      set arrival [clock_macro_size [lrange $cells 0 0] $iterm $target $copy_cells]
      if {abs($arrival - $target) > $tolerance} {
        clock_macro_branch_remove $cells $iterm
        set arrival ""
      }
    }

    # The memory root's branch takes the first style that is not late, or
    # the fastest, and delay buffers behind its lead buffer.
    if {$arrival eq ""} {
      set best [$block findNet [dict get $::clock_macro_root $old_net]]
      foreach style $styles {
        lassign $style repeater_cell step
        set cells [clock_macro_branch $best $iterm $location $copy_cell $repeater_cell $step 1]
        estimate_parasitics -placement
        set arrival [clock_arrival $iterm]
        if {$arrival - $target <= $tolerance || $style eq [lindex $styles end]} {
          break
        }
        clock_macro_branch_remove $cells $iterm
      }
      set lead_net [clock_output_net [lindex $cells end]]
      foreach pass {1 2 3} {
        set arrival [clock_delay_to memory $lead_net $target $tolerance {} [list $pin]]
        if {$target - $arrival <= $tolerance} {
          break
        }
      }
      set arrival [clock_macro_size [lrange $cells 0 0] $iterm $target $copy_cells]
    }
    foreach cell $cells {
      lappend ::clock_macro_cells [$cell getName]
      lappend ::clock_macro_nets [[clock_output_net $cell] getName]
    }

    lassign $location pin_x pin_y
    lassign [clock_location [[clock_driver $best] getInst]] source_x source_y
    set distance [expr {abs($source_x - $pin_x) + abs($source_y - $pin_y)}]
    lappend planned [list $inst_name/$pin_name $iterm [lindex $cells 0] $best \
                       [clock_arrival [clock_driver $best]] $distance $target]
  }

  estimate_parasitics -placement
  foreach plan $planned {
    lassign $plan name iterm copy tap tap_arrival distance target
    set path [clock_macro_path $iterm $tap]
    set delays {}
    foreach cell $path {
      if {[$cell getName] ni $::clock_macro_cells} {
        lappend delays $cell
      }
    }
    set arrival [clock_arrival $iterm]
    if {abs($arrival - $target) > $tolerance} {
      set arrival [clock_macro_size [list $copy] $iterm $target $copy_cells]
    }
    if {abs($arrival - $target) > $tolerance && [llength $delays] > 0} {
      set arrival [clock_macro_size $delays $iterm $target $delay_cells]
    }
    foreach cell $delays {
      lappend ::clock_macro_cells [$cell getName]
      lappend ::clock_macro_nets [[clock_output_net $cell] getName]
    }
    utl::info FLW 945 [format "clock pin %s: tap %s at %.1f, %.0f um, %d buffers, copy %s, arrival %.1f, target %.1f" \
                         $name [$tap getName] $tap_arrival $distance [llength $path] \
                         [[$copy getMaster] getName] $arrival $target]
    if {abs($arrival - $target) > $tolerance} {
      utl::warn FLW 968 [format "clock pin %s: arrival %.1f is %.1f from its target %.1f" \
                           $name $arrival [expr {$arrival - $target}] $target]
    }
  }
}
