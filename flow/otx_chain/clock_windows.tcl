# ============================================================================
# clock_windows.tcl    Chain clock arrival windows and repair after the tree
# ============================================================================

source [file join [file dirname $::env(DESIGN_CONFIG)] .. common clock_tree.tcl]

set block [ord::get_db_block]
set sym_tree  [$block findNet clk_sym_tree]
set half_tree [$block findNet clk_half_tree]
set mux       [$block findInst {u_clocks/u_half_mux/u_mux}]
set divider   {u_half_divider}
dict for {name value} $::env(CLOCK_TARGETS) {
  set target($name) $value
}

# ----------------------------------------------------------------------------
# Windows at the slow corner
# ----------------------------------------------------------------------------

# Derates are off while the tree is tuned, so that arrivals are the slow
# corner's own. The constraints are read again below and set them back.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

clock_macro_roots $::macro_clock_pins [dict create clk_sym clk_sym_tree $::clock_half_net clk_half_tree]

# The half clock comes through the divider flop, an inverter and the
# multiplexer, about 100 ps behind the sym root, so this path and the half
# tree go to the low threshold flavor when the half registers land late of
# their window.
set half_path [list $mux [$block findInst clk_half_root]]
foreach name $::clock_feed_cells {
  lappend half_path [$block findInst $name]
}
foreach iterm [[[$mux findITerm A1] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    continue
  }
  set inverter [$iterm getInst]
  lappend half_path $inverter
  if {![clock_is_buffer $inverter]} {
    continue
  }
  foreach input [$inverter getITerms] {
    if {![$input isInputSignal]} {
      continue
    }
    foreach source [[$input getNet] getITerms] {
      if {[$source isOutputSignal]} {
        lappend half_path [$source getInst]
      }
    }
  }
}

set half_mean [clock_mean_arrival half]
if {$half_mean > $target(half)} {
  set half_cells [concat $half_path [lindex [clock_tree_walk $half_tree] 1]]
  foreach name $::clock_gate_nets(half) {
    set gate_net [$block findNet $name]
    set half_cells [concat $half_cells [lindex [clock_tree_walk $gate_net] 1]]
  }
  set swapped [clock_to_low_vt $half_cells]
  estimate_parasitics -placement
  utl::info FLW 961 [format "clock half: %d cells to low threshold, mean arrival %.1f to %.1f" \
                       $swapped $half_mean [clock_mean_arrival half]]
}

# Each gated branch and the ungated tree of a domain are delayed to the
# same target on their own registers, so the domain keeps one window.
set tolerance $::env(CLOCK_TOLERANCE)
foreach clock {sym half} {
  foreach name $::clock_gate_nets($clock) {
    foreach pass {1 2} {
      clock_delay_gate $clock [$block findNet $name] $target($clock) $tolerance
    }
  }
}

# The ungated trees are no longer slowed by the memories while they are
# tuned, and one call adds at most eight buffers, so calls repeat until the
# target is met.
foreach pass {1 2 3} {
  set mean [clock_delay_to sym $sym_tree $target(sym) $tolerance $divider [clock_branch_pins $sym_tree]]
  if {$target(sym) - $mean <= $tolerance} {
    break
  }
}
foreach pass {1 2 3} {
  set mean [clock_delay_to half $half_tree $target(half) $tolerance {} [clock_branch_pins $half_tree]]
  if {$target(half) - $mean <= $tolerance} {
    break
  }
}

# ----------------------------------------------------------------------------
# Scan clock of the half multiplexer
# ----------------------------------------------------------------------------

# In shift mode the half registers take the scan clock through the
# multiplexer's second input. That input is moved to the sym tree net whose
# arrival matches the divider output, so half and sym registers keep the
# same skew in both modes and hold repaired in one mode holds in the other.
set divided [get_property [get_pins -of_objects [get_cells [$mux getName]] -filter "name == A1"] arrival_max_rise]
set best "NULL"
set best_gap 1e9
foreach net [lindex [clock_tree_walk [$block findNet clk_sym]] 0] {
  if {[$net getName] in $::clock_macro_nets} {
    continue
  }
  set arrival 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                        -filter "name == [[$iterm getMTerm] getName]"]
      set arrival [get_property $driver_pin arrival_max_rise]
    }
  }
  if {abs($arrival - $divided) < $best_gap} {
    set best $net
    set best_gap [expr {abs($arrival - $divided)}]
  }
}
set scan_input [$mux findITerm B1]
$scan_input disconnect
$scan_input connect $best
utl::info FLW 962 [format "clock half: scan input of the multiplexer on %s, %.1f ps from the divider output" \
                     [$best getName] $best_gap]

# ----------------------------------------------------------------------------
# Memories onto the register trees
# ----------------------------------------------------------------------------

# Each memory clock pin is held to the mean arrival of its domain's
# registers, on a branch of the ungated tree or of the memory root.
estimate_parasitics -placement
clock_attach_macros $::macro_clock_pins \
  [dict create clk_sym [list clk_sym_tree [clock_mean_arrival sym $divider]] \
     $::clock_half_net [list clk_half_tree [clock_mean_arrival half]]] \
  50.0 $tolerance

estimate_parasitics -placement
foreach clock {sym half} {
  utl::info FLW 963 [format "clock %s: mean arrival %.1f, target %.1f" $clock \
                       [clock_mean_arrival $clock $divider] $target($clock)]
}

# The divider flop's output also feeds the next scan stage. That load gets
# a buffer of its own, so hold repair can pad it without touching the clock
# path.
foreach inst $half_path {
  if {![string match *DFF* [$inst getName]]} {
    continue
  }
  set net [clock_output_net $inst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $half_path} {
      lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                       -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] > 0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
      -buffer_name divider_scan -net_name divider_scan
  }
}

# Repair leaves the tuned trees as they are.
set tree_cells {}
foreach inst $half_path {
  lappend tree_cells [$inst getName]
}
foreach root [concat clk_sym clk_half_tree $::clock_feed_nets $::clock_gate_nets(sym) $::clock_gate_nets(half)] {
  foreach inst [lindex [clock_tree_walk [$block findNet $root]] 1] {
    lappend tree_cells [$inst getName]
  }
}
foreach root [concat $::clock_gate_nets(sym) $::clock_gate_nets(half)] {
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells [lsort -unique [concat $tree_cells $::clock_macro_cells]]]

# ----------------------------------------------------------------------------
# Constraints against the built tree, then repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the registers, which
# the constraints find once the tree is built. Both modes are repaired.
source [file join [file dirname $::env(DESIGN_CONFIG)] .. common modes.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
