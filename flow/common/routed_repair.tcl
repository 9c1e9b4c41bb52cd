# ============================================================================
# routed_repair.tcl    Timing repair on the extracted routed wires
# ============================================================================

# Global route leaves each path its margins on estimated wires, and the
# routed wires of the clock trees move leaf arrivals by up to 10 ps at the
# fast corner and more at the slow one. This hook extracts the routed level
# as the sign-off does, times both modes on it, repairs setup and then hold
# to the flow's margins, and routes the changed nets again.

source [file join [file dirname [info script]] via_resistance.tcl]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

proc extract_routed {spef} {
  set previous [set_via_resistances $::env(EXTRACT_RC_TCL)]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $spef
  foreach {layer resistance} $previous {
    $layer setResistance $resistance
  }
}

set ::modes_spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
extract_routed $::modes_spef
source $::env(MODES_TCL)
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pins, cells and places before the repair, to find the nets that it
# changes. A resized cell's pins move with its master.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      [$inst getOrient] {*}[$inst getLocation]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set before [net_shapes]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose

# A hold buffer can take a long wire from its driver: in R15 one broke the
# slew limit at the top. The electrical repair follows, and hold is
# repaired again behind it.
repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

set changed 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 982 "repair on routed wires: $changed nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

if {$changed > 0} {
  detailed_route {*}$::all_args
  extract_routed $::modes_spef
  read_spef $::modes_spef
  report_worst_slack -max
  report_worst_slack -min
}
