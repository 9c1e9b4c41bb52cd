# ============================================================================
# modes.tcl    Functional and shift constraints for repair
# ============================================================================

# Repair after the tree times both modes at both corners. Shift mode clocks
# every register from the scan clock, and its port budgets count from the
# mean arrival of all registers, so it has hold paths that functional mode
# does not see. The functional constraints stay the mode of commands, so
# the stage writes them as its SDC.
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Port references
# ----------------------------------------------------------------------------

# The sign-off picks each port reference at one corner, on the final wires.
# Given both corners, the constraints' own pick is one register for the two,
# and in the scenes of a new mode it would be made before any wire has a
# parasitic. Each extra mode below therefore holds one corner, every scene
# gets estimated wires before a constraint is read, and this procedure picks
# the register nearest the mean at the scenes of the mode being read.
proc otx_port_reference {clock} {
  set gaps {}
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    if {$scene ni $::port_reference_scenes} {
      continue
    }
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      dict lappend gaps $pin [expr {abs($time - $mean)}]
    }
  }
  if {![dict size $gaps]} {
    return [list -clock $clock]
  }
  set ranked [lmap {pin gap} $gaps {list [tcl::mathfunc::max {*}$gap] [get_full_name $pin] $pin}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
  utl::info FLW 981 [format "scenes %s, clock %s: port reference %s, %.1f ps from the mean" \
                       $::port_reference_scenes $clock $name $offset]
  return [list -clock $clock -reference_pin $pin]
}

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

# The first mode named takes over the default scenes, so func comes first.
set_mode func
set_mode func_fast
define_scene func_fast -mode func_fast -liberty $::env(FAST_LIB_FILES)
set_mode shift_slow
define_scene shift_slow -mode shift_slow -liberty $::env(SLOW_LIB_FILES)
set_mode shift_fast
define_scene shift_fast -mode shift_fast -liberty $::env(FAST_LIB_FILES)

# The routed stage's hook gives the extracted wires in modes_spef.
set_mode func
if {[info exists ::modes_spef]} {
  read_spef $::modes_spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

set ::port_reference_scenes {slow fast}
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode func_fast
set ::port_reference_scenes {func_fast}
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave every gated register untimed in shift. The
# scan flops' own SE pins take the constant instead of the scan_en port, so
# the gates stay transparent to the timer and their registers are timed.
set scan_flop_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
                         -filter "name == SE"]
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]

foreach mode {shift_slow shift_fast} {
  set_mode $mode
  set ::port_reference_scenes [list $mode]
  read_sdc $::env(SHIFT_SDC_FILE)
  if {[llength $clock_gates] > 0 && [llength $scan_flop_enables] > 0} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_flop_enables
  }
  set_propagated_clock [all_clocks]
}

set_mode func
