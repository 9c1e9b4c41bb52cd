# ============================================================================
# clock_report.tcl    Insertion delay and skew by domain and group
# ============================================================================

# Runs in the layout tool with one corner loaded. The design comes from
# CLOCK_LEFS and CLOCK_DEF, or flat from CLOCK_NETLISTS linked under
# CLOCK_TOP. CLOCK_SPEF holds "INSTANCE FILE" pairs ("-" for the top); without
# it the parasitics are estimated from the placement with CLOCK_RC.
#
# Each of these holds entries separated by semicolons.
# CLOCK_DOMAINS   "name clock pattern": the registers of the clock whose
#                 instance name matches the pattern
# CLOCK_GROUPS    "name domain domain": a cross-ratio path group
# CLOCK_DIVIDERS  "domain pattern": the divider flop of a domain
# CLOCK_WINDOWS   "domain earliest latest", in ps
# CLOCK_SKEW_PS   skew limit of every domain and group
# CLOCK_CORNER    name of the loaded corner; windows bind at CLOCK_WINDOW_CORNER
# CLOCK_OUT       report file
#
# A register's latency is taken midway between its early and late arrival,
# as the port budgets count it. Flops named by CLOCK_EXCLUDE (the dividers)
# and memories are no sinks of a domain.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner  $::env(CLOCK_CORNER)
set exclude [env_or CLOCK_EXCLUDE {_divider}]

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
if {[env_or CLOCK_NETLISTS ""] ne ""} {
  foreach netlist $::env(CLOCK_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $::env(CLOCK_TOP)
} else {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

if {[env_or CLOCK_SPEF ""] ne ""} {
  foreach {instance spef} $::env(CLOCK_SPEF) {
    if {$instance eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register latencies by domain
# ----------------------------------------------------------------------------

# memories by their LEF class, which the timer does not keep
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
proc is_memory {cell} {
  global macro_masters
  if {[catch {get_property [get_lib_cells -of_objects $cell] name} name]} {
    return 0
  }
  return [expr {$name in $macro_masters}]
}

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# A divided clock's registers may be listed under its master too, so a
# register belongs to the clock with the fewest registers that lists it.
set owner [dict create]
set sizes {}
foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -clock_pins]
  lappend sizes [list [llength $pins] [get_name $clock] $pins]
}
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
  lassign $entry count clock_name pins
  foreach pin $pins {
    dict set owner [get_full_name $pin] [list $clock_name $pin]
  }
}

set domains [dict create]
set macros {}
foreach line [split [string trim $::env(CLOCK_DOMAINS)] ";"] {
  lassign $line name clock_name pattern
  dict set domains $name {}
}
dict for {pin_name entry} $owner {
  lassign $entry clock_name pin
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  if {[is_memory $cell]} {
    lappend macros [list $clock_name $pin_name [latency $pin]]
    continue
  }
  if {[regexp $exclude $cell_name]} {
    continue
  }
  foreach line [split [string trim $::env(CLOCK_DOMAINS)] ";"] {
    lassign $line name domain_clock pattern
    if {$domain_clock eq $clock_name && [regexp -- $pattern $cell_name]} {
      set value [latency $pin]
      if {$value ne ""} {
        dict lappend domains $name [list $value $pin_name]
      }
      break
    }
  }
}

set report [open $::env(CLOCK_OUT) w]
puts $report "Clock latency and skew, corner $corner, in ps"
puts $report ""
puts $report [format "%-12s %8s %9s %9s %9s %9s" domain registers earliest mean latest skew]

set window_corner [env_or CLOCK_WINDOW_CORNER slow]
set skew_limit $::env(CLOCK_SKEW_PS)
set summary [dict create]
dict for {name entries} $domains {
  if {[llength $entries] == 0} {
    fail "domain $name has no registers"
    continue
  }
  set sorted [lsort -real -index 0 $entries]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $sorted]}]
  dict set summary $name [list $earliest $mean $latest [lindex $sorted 0 1] [lindex $sorted end 1]]
  puts $report [format "%-12s %8d %9.1f %9.1f %9.1f %9.1f" $name [llength $sorted] \
                  $earliest $mean $latest [expr {$latest - $earliest}]]
  if {$latest - $earliest > $skew_limit} {
    fail [format "skew of %s is %.1f ps, over %.1f (%s to %s)" $name [expr {$latest - $earliest}] \
            $skew_limit [lindex $sorted 0 1] [lindex $sorted end 1]]
  }
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

if {$corner eq $window_corner && [env_or CLOCK_WINDOWS ""] ne ""} {
  puts $report ""
  puts $report [format "%-12s %9s %9s %9s %9s" domain "from" "to" earliest latest]
  foreach line [split [string trim $::env(CLOCK_WINDOWS)] ";"] {
    lassign $line name from to
    if {![dict exists $summary $name]} {
      fail "window of unknown domain $name"
      continue
    }
    lassign [dict get $summary $name] earliest mean latest first last
    puts $report [format "%-12s %9.1f %9.1f %9.1f %9.1f" $name $from $to $earliest $latest]
    if {$earliest < $from} {
      fail [format "%s register %s at %.1f ps, before its window from %.1f" $name $first $earliest $from]
    }
    if {$latest > $to} {
      fail [format "%s register %s at %.1f ps, after its window to %.1f" $name $last $latest $to]
    }
  }
}

# ----------------------------------------------------------------------------
# Cross-ratio groups
# ----------------------------------------------------------------------------

# The skew of a group is the widest distance between its two windows, the
# most that a path between them can see.
if {[env_or CLOCK_GROUPS ""] ne ""} {
  puts $report ""
  puts $report [format "%-24s %-12s %-12s %9s" group launch capture skew]
  foreach line [split [string trim $::env(CLOCK_GROUPS)] ";"] {
    lassign $line name first second
    if {![dict exists $summary $first] || ![dict exists $summary $second]} {
      fail "group $name names an unknown domain"
      continue
    }
    lassign [dict get $summary $first] first_early first_mean first_late
    lassign [dict get $summary $second] second_early second_mean second_late
    set skew [expr {max($first_late - $second_early, $second_late - $first_early)}]
    puts $report [format "%-24s %-12s %-12s %9.1f" $name $first $second $skew]
    if {$skew > $skew_limit} {
      fail [format "skew of group %s is %.1f ps, over %.1f" $name $skew $skew_limit]
    }
  }
}

# ----------------------------------------------------------------------------
# Dividers and memories
# ----------------------------------------------------------------------------

if {[env_or CLOCK_DIVIDERS ""] ne ""} {
  puts $report ""
  puts $report [format "%-12s %-48s %9s %9s" domain divider tap "to mean"]
  foreach line [split [string trim $::env(CLOCK_DIVIDERS)] ";"] {
    lassign $line name pattern
    set found 0
    foreach pin [get_pins -hierarchical */CLK] {
      set cell_name [get_full_name [get_cells -of_objects $pin]]
      if {![regexp -- $pattern $cell_name]} {
        continue
      }
      set tap [latency $pin]
      set mean [lindex [dict get $summary $name] 1]
      puts $report [format "%-12s %-48s %9.1f %9.1f" $name $cell_name $tap [expr {$mean - $tap}]]
      set found 1
    }
    if {!$found} {
      fail "no divider flop matches $pattern"
    }
  }
}

set macros {}
foreach cell [get_cells -hierarchical *] {
  if {![is_memory $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set value [latency $pin]
      if {$value ne ""} {
        lappend macros [list - [get_full_name $pin] $value]
      }
    }
  }
}
if {[llength $macros] > 0} {
  puts $report ""
  puts $report [format "%-8s %-60s %9s" clock "memory clock pin" latency]
  foreach entry [lsort -index 1 $macros] {
    lassign $entry clock_name pin_name value
    puts $report [format "%-8s %-60s %9.1f" $clock_name $pin_name $value]
  }
}
close $report

set handle [open $::env(CLOCK_OUT)]
puts [read $handle]
close $handle

if {$failures > 0} {
  puts "FAIL clock_report: $failures limits missed at the $corner corner, see $::env(CLOCK_OUT)"
  exit 1
}
puts "PASS clock_report: windows and skew met at the $corner corner"
