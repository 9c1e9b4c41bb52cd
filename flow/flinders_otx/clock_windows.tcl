# ============================================================================
# clock_windows.tcl    Top clock arrival windows and repair after the tree
# ============================================================================

source [file join [file dirname $::env(DESIGN_CONFIG)] .. common clock_tree.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
dict for {name value} $::env(CLOCK_TARGETS) {
  set target($name) $value
}
set tolerance $::env(CLOCK_TOLERANCE)
set dividers {u_(half|quarter)_divider}

# ----------------------------------------------------------------------------
# Windows at the slow corner
# ----------------------------------------------------------------------------

# Derates are off while the trees are tuned, and the constraints read below
# set them back.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

clock_macro_roots $::macro_clock_pins \
  [dict create $::clock_mux_net(sym) clk_sym_tree $::clock_mux_net(half) clk_half_tree \
     $::clock_mux_net(quarter) clk_quarter_tree]

proc chain_pin_arrivals {} {
  set arrivals {}
  foreach index {0 1 2 3} {
    lappend arrivals [get_property [get_pins u_chain${index}/clk_sym] arrival_max_rise]
  }
  return $arrivals
}

proc mean_of {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# The trunk is delayed at its root, ahead of the split, so that every chain
# gets the same added delay.
unset_dont_touch [get_cells $::clock_trunk_cells]
unset_dont_touch [get_nets $::clock_trunk_nets]
set candidates {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set mean [mean_of [chain_pin_arrivals]]
set added 0
while {$target(trunk) - $mean > $tolerance && $added < 8} {
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net clk_trunk \
                -buffer_name trunk_delay -net_name trunk_delayed \
                -location [lmap value [[$block findInst clk_trunk_root] getLocation] {expr {double($value) / $units + 1.0}}]]
  set inst [$block findInst [get_full_name $buffer]]
  set best ""
  set best_error 1e9
  foreach name $candidates {
    $inst swapMaster [$db findMaster $name]
    estimate_parasitics -placement
    set error [expr {abs($target(trunk) - [mean_of [chain_pin_arrivals]])}]
    if {$error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  $inst swapMaster [$db findMaster $best]
  lappend ::clock_trunk_cells [$inst getName]
  estimate_parasitics -placement
  set mean [mean_of [chain_pin_arrivals]]
  incr added
  utl::info FLW 964 [format "clock trunk: delay %s, mean chain pin arrival %.1f, target %.1f" \
                       $best $mean $target(trunk)]
}
utl::info FLW 965 "clock trunk: chain pin arrivals [lmap value [chain_pin_arrivals] {format %.1f $value}]"

# The top's own sym tree arrives some 360 ps ahead of its target, now that
# the grid memories no longer load it while it is tuned. One call adds at
# most eight delay buffers, so calls repeat until the target is met.
foreach pass {1 2 3 4} {
  set mean [clock_delay_to sym [$block findNet clk_sym_tree] $target(sym) $tolerance $dividers \
              [clock_branch_pins [$block findNet clk_sym_tree]]]
  if {$target(sym) - $mean <= $tolerance} {
    break
  }
}
foreach clock {half quarter} {
  clock_delay_to $clock [$block findNet clk_${clock}_tree] $target($clock) $tolerance {} \
    [clock_branch_pins [$block findNet clk_${clock}_tree]]
}

# Each gated branch is delayed to its domain's target on its own registers,
# ahead of its gate. The mapper's branch is a small tree some 300 ps shorter
# than the target, which takes more delay buffers than one call adds.
foreach clock {sym half quarter} {
  foreach name $::clock_gate_nets($clock) {
    foreach pass {1 2} {
      clock_delay_gate $clock [$block findNet $name] $target($clock) $tolerance
    }
  }
}

# ----------------------------------------------------------------------------
# Scan clocks of the derived roots
# ----------------------------------------------------------------------------

# In shift mode the half, quarter and fabric registers take the scan clock
# through their multiplexer's second input. That input moves to the net of
# the sym root's delay line that keeps each tree's functional arrival, so
# every register sees the scan clock within the functional windows and
# shift paths between the trees hold. The fabric tree has no window of its
# own and is matched to the sym registers' mean arrival. The trunk's nets
# are left alone to keep the chains balanced.
estimate_parasitics -placement
set sym_mean [clock_mean_arrival sym $dividers]
set fabric_mean [clock_mean_arrival fabric]
set sym_nets {}
foreach net [lindex [clock_tree_walk [$block findNet $::clock_mux_net(sym)]] 0] {
  if {[$net getName] in $::clock_macro_nets} {
    continue
  }
  set arrival ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[$iterm getInst] getName] in $::clock_trunk_cells} {
        break
      }
      set driver_pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                        -filter "name == [[$iterm getMTerm] getName]"]
      set arrival [get_property $driver_pin arrival_max_rise]
    }
  }
  if {$arrival ne ""} {
    lappend sym_nets [list $net $arrival]
  }
}
foreach clock {half quarter fabric} {
  set mux [$block findInst u_clocks/u_${clock}_mux/u_mux]
  set functional [get_property [get_pins -of_objects [get_cells [$mux getName]] -filter "name == A1"] \
                    arrival_max_rise]
  set wanted $functional
  if {$clock eq "fabric"} {
    set wanted [expr {$functional + $sym_mean - $fabric_mean}]
  }
  set best "NULL"
  set best_gap 1e9
  foreach entry $sym_nets {
    lassign $entry net arrival
    if {abs($arrival - $wanted) < $best_gap} {
      set best $net
      set best_gap [expr {abs($arrival - $wanted)}]
    }
  }
  set scan_input [$mux findITerm B1]
  $scan_input disconnect
  $scan_input connect $best
  utl::info FLW 962 [format "clock %s: scan input of the multiplexer on %s, %.1f ps from %.1f" \
                       $clock [$best getName] $best_gap $wanted]
}

# ----------------------------------------------------------------------------
# Memories onto the register trees
# ----------------------------------------------------------------------------

# The top's own sym tree keeps only 26 registers once the mapper is gated,
# so the grid memories' write clocks, 100 to 200 um from it, hang from the
# sym memory root with delay of their own.
estimate_parasitics -placement
clock_attach_macros $::macro_clock_pins \
  [dict create $::clock_mux_net(sym) [list clk_sym_tree [clock_mean_arrival sym $dividers]] \
     $::clock_mux_net(half) [list clk_half_tree [clock_mean_arrival half]] \
     $::clock_mux_net(quarter) [list clk_quarter_tree [clock_mean_arrival quarter]]] \
  50.0 $tolerance

estimate_parasitics -placement
foreach clock {sym half quarter fabric} {
  utl::info FLW 963 [format "clock %s: mean arrival %.1f, target %.1f" $clock \
                       [clock_mean_arrival $clock $dividers] [expr {[info exists target($clock)] ? $target($clock) : 0}]]
}
utl::info FLW 965 "clock trunk: chain pin arrivals [lmap value [chain_pin_arrivals] {format %.1f $value}]"

# Each divider's output flop also feeds its own toggle and the next scan
# stage. Each of those loads gets a buffer of its own, off the clock path,
# so that hold repair can pad the scan stage without slowing the toggle. The
# flops are clocked some 500 ps ahead of the sym registers.
foreach iterm [[$block findNet clk_divider] getITerms] {
  set inst [$iterm getInst]
  if {![regexp {/clk_div\$} [$inst getName]]} {
    continue
  }
  set loads {}
  foreach load [[clock_output_net $inst] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set next [clock_output_net [$load getInst]]
    set clock_path 0
    if {$next != "NULL" && [clock_is_buffer [$load getInst]]} {
      foreach sink [$next getITerms] {
        if {[string match *_mux/u_mux [[$sink getInst] getName]]} {
          set clock_path 1
        }
      }
    }
    if {!$clock_path} {
      lappend loads [get_pins -of_objects [get_cells [[$load getInst] getName]] \
                       -filter "name == [[$load getMTerm] getName]"]
    }
  }
  foreach load $loads {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $load] \
      -buffer_name divider_data -net_name divider_data
  }
  utl::info FLW 966 "clock: [llength $loads] data loads of [$inst getName] behind buffers of their own"
}

# Repair leaves the tuned trees as they are.
set tree_cells $::clock_trunk_cells
set gate_nets [concat $::clock_gate_nets(sym) $::clock_gate_nets(half) $::clock_gate_nets(quarter) \
                 $::clock_gate_nets(fabric)]
foreach root [concat clk_sym_tree clk_half_tree clk_quarter_tree clk_fabric_tree $::clock_feed_nets $gate_nets] {
  foreach inst [lindex [clock_tree_walk [$block findNet $root]] 1] {
    lappend tree_cells [$inst getName]
  }
}
foreach root $gate_nets {
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_cells [[$iterm getInst] getName]
    }
  }
}
foreach name [concat clk_sym_root clk_half_root clk_quarter_root clk_fabric_root clk_divider_tap $::clock_feed_cells] {
  lappend tree_cells $name
}
set_dont_touch [get_cells [lsort -unique [concat $tree_cells $::clock_macro_cells]]]
set trunk_nets {}
foreach name $::clock_trunk_cells {
  lappend trunk_nets [[clock_output_net [$block findInst $name]] getName]
}
set_dont_touch [get_nets $trunk_nets]

# ----------------------------------------------------------------------------
# Constraints against the built tree, then repair
# ----------------------------------------------------------------------------

source [file join [file dirname $::env(DESIGN_CONFIG)] modes.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
