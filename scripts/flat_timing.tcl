# ============================================================================
# flat_timing.tcl    Both levels flat, one mode and corner
# ============================================================================

# Settings come from the environment, as scripts/checks.mk gives them. The
# chains' own netlists stand in place of the black box, so the paths across
# the chain boundary run between the true registers on their true clocks.
# FLAT_SPEF pairs an instance with its SPEF, "-" standing for the top, and
# FLAT_ROUTED = 1 propagates the clocks through built trees.

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out     $::env(FLAT_OUT)
set routed  [expr {[info exists ::env(FLAT_ROUTED)] && $::env(FLAT_ROUTED) eq "1"}]
set name    ${mode}_${corner}
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier flinders_otx

foreach {instance spef} $::env(FLAT_SPEF) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

if {$routed} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
if {$routed} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack per clock
# ----------------------------------------------------------------------------

set report [open $out/$name.rpt w]
puts $report "Flat timing, mode $mode, corner $corner, [expr {$routed ? {routed parasitics, propagated clocks} : {placement estimates, ideal clocks}}]"
puts $report ""
puts $report [format "%-12s %-6s %12s %12s %10s" clock check "WNS (ps)" "TNS (ps)" failing]

# Path groups are the clocks, then the exceptions' own groups (set_max_delay
# paths, recovery and removal, clock gating).
set worst [dict create max 1e30 min 1e30]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set first [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    if {[llength $first] == 0} {
      puts $report [format "%-12s %-6s %12s %12s %10s" $group $check - - -]
      continue
    }
    set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0]
    set wns [get_property [lindex $first 0] slack]
    set tns 0.0
    foreach path_end $ends {
      set tns [expr {$tns + [get_property $path_end slack]}]
    }
    puts $report [format "%-12s %-6s %12.1f %12.1f %10d" $group $check $wns $tns [llength $ends]]
    if {$wns < [dict get $worst $delay]} {
      dict set worst $delay $wns
    }
  }
}
puts $report ""
puts $report "report_wns -max: [string trim [with_output_to_variable text {report_wns -max -digits 1}; set text]]"
puts $report "report_tns -max: [string trim [with_output_to_variable text {report_tns -max -digits 1}; set text]]"
puts $report "report_wns -min: [string trim [with_output_to_variable text {report_wns -min -digits 1}; set text]]"
puts $report "report_tns -min: [string trim [with_output_to_variable text {report_tns -min -digits 1}; set text]]"

# ----------------------------------------------------------------------------
# Chain boundary
# ----------------------------------------------------------------------------

# In func mode every boundary path must run between the top's half clock and
# the chain's own half clock. A path still timed against sym means the flat
# constraints did not take the place of the chain view's. The worst path of
# each group is listed, and every ending path is judged.
set problems {}
set boundary_pins {
  inputs  {cfg_* tone_*}
  outputs {tx_*}
}
puts $report ""
puts $report [format "%-9s %-8s %-6s %-12s %-12s %10s %8s" chain pins check launch capture "slack (ps)" ends]
foreach chain {0 1 2 3} {
  dict for {side patterns} $boundary_pins {
    set pins [get_pins [lmap pattern $patterns {string cat u_chain$chain/ $pattern}]]
    if {$mode eq "func"} {
      set expected [expr {$side eq "inputs" ? [list half half_chain$chain] : [list half_chain$chain half]}]
    } else {
      set expected [list scan scan]
    }
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set path_ends [find_timing_paths -path_delay $delay -through $pins -sort_by_slack \
                       -group_path_count 1000000 -endpoint_path_count 1]
      if {[llength $path_ends] == 0} {
        lappend problems "u_chain$chain $side $check: no timed path"
        continue
      }
      set wrong 0
      foreach path_end $path_ends {
        set clocks [list [get_name [get_property $path_end startpoint_clock]] \
                         [get_name [get_property $path_end endpoint_clock]]]
        if {$clocks ne $expected} {
          incr wrong
          set wrong_clocks $clocks
        }
      }
      set path_end [lindex $path_ends 0]
      puts $report [format "%-9s %-8s %-6s %-12s %-12s %10.1f %8d" u_chain$chain $side $check \
                      [get_name [get_property $path_end startpoint_clock]] \
                      [get_name [get_property $path_end endpoint_clock]] \
                      [get_property $path_end slack] [llength $path_ends]]
      if {$wrong > 0} {
        lappend problems "u_chain$chain $side $check: $wrong ends timed [join $wrong_clocks { to }], expected [join $expected { to }]"
      }
    }
  }
}

# every path across the boundary constrained, setup and hold
foreach delay {max min} {
  set path_ends [find_timing_paths -path_delay $delay -unconstrained -group_path_count 1000000 \
                   -endpoint_path_count 1 -through [get_pins {u_chain*/cfg_* u_chain*/tone_* u_chain*/tx_*}]]
  set count 0
  foreach path_end $path_ends {
    if {[get_property $path_end endpoint_clock] eq "" || [get_property $path_end slack] > 1e20} {
      incr count
    }
  }
  if {$count > 0} {
    lappend problems "$count unconstrained [expr {$delay eq "max" ? "setup" : "hold"}] ends across the boundary"
  }
}

# unconstrained ends of the whole design, listed for the record
puts $report ""
puts $report [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}; set text]

foreach problem $problems {
  puts $report "problem: $problem"
}
close $report

# worst path of every group, setup then hold
set paths $out/$name.paths.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $paths
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded >> $paths

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set setup [dict get $worst max]
set hold [dict get $worst min]
set verdict [expr {$setup >= 0 && $hold >= 0 && [llength $problems] == 0 ? "PASS" : "FAIL"}]
set basis [expr {$routed ? "routed" : "placement estimate, ideal clocks"}]
puts [format "%s flat_timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d boundary problems (%s)" \
        $verdict $mode $corner $setup $hold [llength $problems] $basis]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
