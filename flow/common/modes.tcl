# ============================================================================
# modes.tcl    Functional and shift constraints for repair
# ============================================================================

# Repair after the tree times both modes at both corners. Shift mode clocks
# every register from the scan clock, and its port budgets count from the
# mean arrival of all registers, so it has hold paths that functional mode
# does not see. The functional constraints stay the mode of commands, so
# the stage writes them as its SDC.
set ::clock_tree_built 1

set_mode func
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC_FILE)

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave every gated register untimed in shift. The
# scan flops' own SE pins take the constant instead of the scan_en port, so
# the gates stay transparent to the timer and their registers are timed.
set scan_flop_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
                         -filter "name == SE"]
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]] > 0 && [llength $scan_flop_enables] > 0} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_flop_enables
}
set_propagated_clock [all_clocks]

set_mode func
