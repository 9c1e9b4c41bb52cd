# ============================================================================
# place_views.tcl    Placed views, timing and floorplan figures
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEWS_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set out $::env(VIEWS_DIR)
file mkdir $out
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

write_def $out/$stage.def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $out/$stage.v
file copy -force $::env(RESULTS_DIR)/$stage.sdc $out/$stage.sdc
if {[file exists $::env(RESULTS_DIR)/scan_chains.txt]} {
  file copy -force $::env(RESULTS_DIR)/scan_chains.txt $out/scan_chains.txt
}

# ----------------------------------------------------------------------------
# Setup slack by clock
# ----------------------------------------------------------------------------

set report [open $out/$stage.timing.rpt w]
puts $report [format "%-10s %12s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $worst] == 0} {
    puts $report [format "%-10s %12s %12s %10s" $name - - -]
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -path_group $name \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path_end slack]}]
    incr failing
  }
  puts $report [format "%-10s %12.1f %12.1f %10d" $name $wns $tns $failing]
}

# worst paths with their ends
puts $report ""
puts $report [format "%-8s %-60s %s" "slack" startpoint endpoint]
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19] {
  puts $report [format "%-8.1f %-60s %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $out/$stage.paths.rpt

# ----------------------------------------------------------------------------
# Area, utilization and threshold shares
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set flavor_count [dict create L 0 R 0 SL 0]
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr instance_count
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavor_count $flavor
  }
}

set figures [open $out/$stage.figures.rpt w]
puts $figures [format "core area          %10.1f um2" $core_area]
puts $figures [format "cell area          %10.1f um2" $cell_area]
puts $figures [format "macro area         %10.1f um2" $macro_area]
puts $figures [format "utilization        %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $figures [format "instances          %10d" $instance_count]
dict for {flavor count} $flavor_count {
  puts $figures [format "%-18s %10.1f %%" "${flavor}VT share" [expr {100.0 * $count / max(1, $instance_count)}]]
}
close $figures

# ----------------------------------------------------------------------------
# Abstract of a hardened level
# ----------------------------------------------------------------------------

if {[info exists ::env(ABSTRACT_DIR)] && $::env(ABSTRACT_DIR) ne ""} {
  file mkdir $::env(ABSTRACT_DIR)
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene slow $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_slow.lib
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
