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
set_propagated_clock [all_clocks]

set_mode func
