# ============================================================================
# handoff_timing.tcl    One level's hand-off views in the timer
# ============================================================================

# Settings come from the environment, as scripts/handoff.mk gives them. The
# session reads only what a chip team receives, so the sign-off arrival
# script must never be sourced here, and an SDC that still needs it fails.

set level     $::env(HANDOFF_LEVEL)
set mode      $::env(HANDOFF_MODE)
set corner    $::env(HANDOFF_CORNER)
set sdc       $::env(HANDOFF_SDC)
set out       $::env(HANDOFF_OUT)
set name      ${level}_${mode}_${corner}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc verdict {} {
  global name failures
  if {[llength $failures] == 0} {
    puts "PASS handoff_timing: $name"
    exit 0
  }
  puts "FAIL handoff_timing: $name, [llength $failures] problems, first: [lindex $failures 0]"
  exit 1
}

# ----------------------------------------------------------------------------
# Standalone SDC
# ----------------------------------------------------------------------------

set handle [open $sdc]
set text [read $handle]
close $handle
foreach word {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival otx_port_reference} {
  if {[string first $word $text] >= 0} {
    fail "$sdc still names $word of the sign-off arrival script"
  }
}
if {[llength $failures]} {
  verdict
}

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

# the figures of this mode and corner, in ns
package require json
if {[catch {
  set handle [open $::env(HANDOFF_SIGNOFF)]
  set figures [dict get [json::json2dict [read $handle]] figures]
  close $handle
} message]} {
  fail "no sign-off figures: $message"
  verdict
}
set signoff [dict create]
foreach check {setup hold} {
  set key ${check}_slack_${mode}_$::env(HANDOFF_SIGNOFF_CORNER)_ns
  if {![dict exists $figures $key]} {
    fail "$::env(HANDOFF_SIGNOFF) has no $key"
    verdict
  }
  dict set signoff $check [expr {[dict get $figures $key] * 1000.0}]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the SDC is read counts as a failure, so that a get_*
# that matches nothing cannot pass unseen.
rename ::sta::sta_warn ::sta::handoff_sta_warn
proc ::sta::sta_warn {id message} {
  ::fail "SDC warning $id: $message"
  ::sta::handoff_sta_warn $id $message
}
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}
rename ::sta::sta_warn {}
rename ::sta::handoff_sta_warn ::sta::sta_warn

if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
  fail "$sdc loaded the sign-off arrival script"
}
if {[llength $failures]} {
  verdict
}

# Parasitics are read after the SDC, since a load set after them is timed
# with the reduced net models that were built before it.
read_spef $::env(HANDOFF_SPEF)

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

file mkdir [file dirname $out]
file delete $out.paths.rpt
set report [open $out.rpt w]
puts $report "Hand-off timing of $level, mode $mode, corner $corner"
puts $report "SDC $sdc"
puts $report "Sign-off figures from $::env(HANDOFF_SIGNOFF)"
puts $report ""

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $report [string trim $annotation]
puts $report ""

proc constrained {path_ends} {
  foreach path_end $path_ends {
    if {[$path_end is_unconstrained]} {
      return 0
    }
  }
  return [llength $path_ends]
}

# The timer lists ports and pins by name alike.
proc object_named {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports $name]
  }
  return $found
}

# A port that stops at a clock multiplexer's idle leg reaches no data.
proc clock_leg {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

# The timer's findings, kind first, with the pins or ports after it
set findings [dict create]
foreach {kind flags} {
  input_delay  {1 0 0 0 0 0 0}
  output_delay {0 1 0 0 0 0 0}
  no_clock     {0 0 0 1 0 0 0}
  endpoints    {0 0 0 0 1 0 0}
  loops        {0 0 0 0 0 1 0}
  generated    {0 0 0 0 0 0 1}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    dict lappend findings $kind {*}[lrange $finding 1 end]
  }
}

# Endpoints and ports that the timer lists are accepted only where a path
# delay exception bounds them, or where no path leads to data.
set bounded 0
foreach object [dict get [dict merge {endpoints {}} $findings] endpoints] {
  if {[constrained [find_timing_paths -to [object_named $object] -path_delay max]]} {
    incr bounded
  } else {
    fail "unconstrained endpoint $object"
  }
}
set idle 0
foreach object [dict get [dict merge {input_delay {}} $findings] input_delay] {
  set port [get_ports $object]
  if {[constrained [find_timing_paths -from $port -path_delay max]]} {
    incr bounded
    continue
  }
  set loose [lmap path_end [find_timing_paths -from $port -path_delay max -unconstrained -group_path_count 1000] {
    set pin [get_property $path_end endpoint]
    if {[clock_leg $pin]} continue
    get_full_name $pin
  }]
  if {[llength $loose]} {
    fail "input $object has no input delay and reaches [lindex $loose 0] untimed"
  } else {
    incr idle
  }
}
foreach object [dict get [dict merge {output_delay {}} $findings] output_delay] {
  if {[constrained [find_timing_paths -to [get_ports $object] -path_delay max]]} {
    incr bounded
  } else {
    fail "output $object has no output delay and no bound"
  }
}
foreach kind {no_clock loops generated} {
  foreach object [dict get [dict merge [list $kind {}] $findings] $kind] {
    fail "check_setup $kind: $object"
  }
}
puts $report "Endpoints and ports without a clock relation, bounded by set_max_delay: $bounded"
puts $report "Inputs without input delay that reach only idle clock multiplexer legs: $idle"
puts $report ""

# ----------------------------------------------------------------------------
# Worst slack against sign-off
# ----------------------------------------------------------------------------

proc worst {delay} {
  set path_ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return {}
  }
  set path_end [lindex $path_ends 0]
  return [list [get_property $path_end slack] \
            "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"]
}

# worst setup and hold slack against the sign-off figures
proc compare {parasitics tolerance} {
  global report signoff out
  puts $report "Parasitics $parasitics, tolerance $tolerance ps"
  puts $report [format "%-6s %10s %12s %8s  %s" check "slack ps" "sign-off ps" "diff ps" "worst path"]
  foreach {check delay} {setup max hold min} {
    set result [worst $delay]
    if {![llength $result]} {
      fail "$check: no timed path"
      continue
    }
    lassign $result slack path
    set reference [dict get $signoff $check]
    set difference [expr {$slack - $reference}]
    puts $report [format "%-6s %10.1f %12.1f %8.1f  %s" $check $slack $reference $difference $path]
    if {abs($difference) > $tolerance} {
      fail [format "%s slack %.1f ps with %s parasitics is %.1f ps from the sign-off figure %.1f ps" \
              $check $slack $parasitics $difference $reference]
    }
    if {$slack < 0} {
      fail [format "%s slack %.1f ps is negative" $check $slack]
    }
    report_checks -path_delay $delay -format full_clock_expanded -digits 1 >> $out.paths.rpt
  }
  puts $report ""
}

compare hand-off $::env(HANDOFF_TOLERANCE_PS)

# The sign-off extracts its own parasitics, and where they are at hand the
# same session is timed again with them, which isolates the SDC.
set signoff_spef $::env(HANDOFF_SIGNOFF_SPEF)
if {[file exists $signoff_spef]} {
  read_spef $signoff_spef
  compare sign-off $::env(HANDOFF_SIGNOFF_TOLERANCE_PS)
} else {
  puts $report "No sign-off parasitics at $signoff_spef, so the SDC was not timed with them."
  puts $report ""
}

puts $report "[llength $failures] problems"
close $report
verdict
