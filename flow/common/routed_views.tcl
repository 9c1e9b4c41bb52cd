# ============================================================================
# routed_views.tcl    Timing view and abstract of a routed level
# ============================================================================

# One corner is loaded in each session. With several, every view would
# carry the slow corner's clock to output times.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model carries the tree's delay from the clock pin, and no source
# latency of its own.
set_clock_latency -source 0 [all_clocks]

set view $::env(VIEW_NAME)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $view $::env(VIEW_DIR)/$view.lib

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
