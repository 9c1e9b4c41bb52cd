# ============================================================================
# skew_report.tcl    Flat insertion delay and skew, one corner
# ============================================================================

# Settings come from the environment, as scripts/skew.mk gives them. The
# domain and group lists hold entries separated by semicolons.
#
# SKEW_DOMAINS  "name clock region kind": region is an instance of
#               SKEW_BLOCKS or "-" for the cells outside every block, and kind
#               is "pin" or "divider", which picks the insertion limit
# SKEW_GROUPS   "name first second direction [capture pattern]": direction
#               is "both" or "forward" (first launches, second captures)
#
# A pin's latency is taken midway between its early and late arrival, which
# leaves out the OCV derate, as the port budgets count it.

set corner       $::env(SKEW_CORNER)
set out          $::env(SKEW_OUT)
set skew_limit   $::env(SKEW_LIMIT_PS)
set limits       [dict create pin $::env(SKEW_PIN_LIMIT_PS) divider $::env(SKEW_DIVIDER_LIMIT_PS)]
set blocks       $::env(SKEW_BLOCKS)
set exclude      $::env(SKEW_EXCLUDE)
set memory_cells $::env(SKEW_MEMORY_CELLS)
set started      [clock seconds]
file mkdir [file dirname $out]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(SKEW_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SKEW_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(SKEW_TOP)

foreach {instance spef} $::env(SKEW_SPEF) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

set ::clock_tree_built 1
foreach sdc $::env(SKEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set loaded [expr {[clock seconds] - $started}]

# ----------------------------------------------------------------------------
# Sinks by domain
# ----------------------------------------------------------------------------

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc region_of {cell_name} {
  foreach block $::blocks {
    if {[string match $block/* $cell_name]} {
      return $block
    }
  }
  return -
}

proc is_memory {cell} {
  set reference [get_property $cell ref_name]
  foreach pattern $::memory_cells {
    if {[string match $pattern $reference]} {
      return 1
    }
  }
  return 0
}

proc entries {text} {
  set lines {}
  foreach line [split $text ";"] {
    if {[string trim $line] ne ""} {
      lappend lines [string trim $line]
    }
  }
  return $lines
}
set domain_lines [entries $::env(SKEW_DOMAINS)]
set group_lines [entries $::env(SKEW_GROUPS)]

# A divided clock's registers are listed under its master too, so a clock
# pin belongs to the clock with the fewest pins that lists it.
set sizes {}
foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -clock_pins]
  lappend sizes [list [llength $pins] [get_name $clock] $pins]
}
set owner [dict create]
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
  lassign $entry count clock_name pins
  foreach pin $pins {
    dict set owner [get_full_name $pin] [list $clock_name $pin]
  }
}

# sink: pin name -> {domain latency kind}, kind is register, memory or divider
set sinks [dict create]
set members [dict create]
set memories [dict create]
set dividers {}
foreach line $domain_lines {
  lassign $line name
  dict set members $name {}
  dict set memories $name {}
}
proc domain_of {clock_name region} {
  foreach line $::domain_lines {
    lassign $line name domain_clock domain_region
    if {$domain_clock eq $clock_name && $domain_region eq $region} {
      return $name
    }
  }
  return ""
}

dict for {pin_name entry} $owner {
  lassign $entry clock_name pin
  set cell [get_cells -of_objects $pin]
  if {[is_memory $cell]} {
    continue
  }
  set cell_name [get_full_name $cell]
  set region [region_of $cell_name]
  set value [latency $pin]
  if {$value eq ""} {
    continue
  }
  if {[regexp -- $exclude $cell_name]} {
    lappend dividers [list $region $clock_name $pin_name $value]
    continue
  }
  set name [domain_of $clock_name $region]
  if {$name ne ""} {
    dict set sinks $pin_name [list $name $value register]
    dict lappend members $name [list $value $pin_name]
  }
}

# The register list names one clock pin of a memory, so the memories' clock
# pins are found from their cells, each with the clock that reaches it.
foreach pattern $memory_cells {
  foreach cell [get_cells -hierarchical * -quiet -filter "ref_name =~ $pattern"] {
    set region [region_of [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set value [latency $pin]
      set clocks [get_property $pin clocks]
      if {$value eq "" || [llength $clocks] != 1} {
        continue
      }
      set name [domain_of [get_name [lindex $clocks 0]] $region]
      if {$name ne ""} {
        dict set sinks [get_full_name $pin] [list $name $value memory]
        dict lappend memories $name [list $value [get_full_name $pin]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

set failures {}
set memory_failures {}
set table [open $out.tsv.part w]
puts $table [join [list build $::env(SKEW_BUILD_DIR) $::env(SKEW_COMMIT) \
                     [clock format $started -gmt 1 -format "%Y-%m-%d %H:%M UTC"]] \t]
set inputs [concat $::env(SKEW_NETLISTS) [lsort -unique [dict values $::env(SKEW_SPEF)]]]
foreach line [split [string trim [exec sha256sum {*}$inputs]] \n] {
  lassign $line sum file
  puts $table [join [list input $file $sum] \t]
}
set report [open $out.rpt w]
puts $report "Flat clock insertion and skew, corner $corner, in ps"
puts $report "Latency is midway between early and late arrival, from the clock's source pin."
puts $report ""
puts $report [format "%-14s %-12s %9s %9s %9s %9s %6s %6s  %s" domain clock registers earliest latest skew \
                insert limit status]

proc judge {value limit} {
  return [expr {$value > $limit ? "over" : "met"}]
}

set summary [dict create]
foreach line $domain_lines {
  lassign $line name clock_name region kind
  set entries [dict get $members $name]
  if {[llength $entries] == 0} {
    lappend failures "domain $name has no registers"
    continue
  }
  set sorted [lsort -real -index 0 $entries]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  set skew [expr {$latest - $earliest}]
  set insertion_limit [dict get $limits $kind]
  set status "[judge $latest $insertion_limit] [judge $skew $skew_limit]"
  dict set summary $name [list $earliest $latest]
  puts $report [format "%-14s %-12s %9d %9.1f %9.1f %9.1f %6s %6s  insertion %s, skew %s" $name $clock_name \
                  [llength $sorted] $earliest $latest $skew $insertion_limit $skew_limit {*}$status]
  puts $table [join [list domain $name $clock_name $region $kind [llength $sorted] \
                       [format %.1f $earliest] [format %.1f $latest] [format %.1f $skew] \
                       $insertion_limit $skew_limit {*}$status] \t]
  if {$latest > $insertion_limit} {
    lappend failures [format "insertion of %s is %.1f ps at %s, over %s" $name $latest \
                        [lindex $sorted end 1] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew of %s is %.1f ps (%s to %s), over %s" $name $skew \
                        [lindex $sorted 0 1] [lindex $sorted end 1] $skew_limit]
  }
}

# ----------------------------------------------------------------------------
# Domains with their memories
# ----------------------------------------------------------------------------

# The limits are read for every sink of a clock, so these figures fail the
# report as the register figures do. A memory pin is over the skew limit
# where it lies more than the limit from the domain's earliest or latest
# sink.
proc counted {count noun} {
  return [expr {$count == 0 ? "met" : "$count $noun[expr {$count == 1 ? "" : "s"}] over"}]
}

puts $report ""
puts $report [format "%-14s %9s %9s %9s %9s %9s %6s %6s  %s" domain memories earliest latest skew registers \
                insert limit status]
set spans [dict create]
foreach line $domain_lines {
  lassign $line name clock_name region kind
  if {![dict exists $summary $name]} {
    continue
  }
  set pins [dict get $memories $name]
  set sorted [lsort -real -index 0 [concat [dict get $members $name] $pins]]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  set skew [expr {$latest - $earliest}]
  lassign [dict get $summary $name] register_earliest register_latest
  set register_skew [expr {$register_latest - $register_earliest}]
  set insertion_limit [dict get $limits $kind]
  set insertion_over 0
  set skew_over 0
  foreach entry $pins {
    set value [lindex $entry 0]
    incr insertion_over [expr {$value > $insertion_limit}]
    incr skew_over [expr {$value - $earliest > $skew_limit || $latest - $value > $skew_limit}]
  }
  dict set spans $name [list $earliest $latest]
  set status "insertion [counted $insertion_over pin], skew [counted $skew_over pin]"
  puts $report [format "%-14s %9d %9.1f %9.1f %9.1f %9.1f %6s %6s  %s" $name [llength $pins] $earliest \
                  $latest $skew $register_skew $insertion_limit $skew_limit $status]
  puts $table [join [list memory_domain $name [llength $pins] [format %.1f $earliest] [format %.1f $latest] \
                       [format %.1f $skew] [format %.1f $register_skew] $insertion_limit $skew_limit \
                       $insertion_over $skew_over] \t]
  if {$skew > $skew_limit && $skew_over > 0} {
    lappend memory_failures [format "skew of %s with its memory pins is %.1f ps (%s to %s), over %s" $name $skew \
                     [lindex $sorted 0 1] [lindex $sorted end 1] $skew_limit]
  }
}

# ----------------------------------------------------------------------------
# Memory and divider clock pins
# ----------------------------------------------------------------------------

puts $report ""
puts $report [format "%-14s %-58s %9s %6s  %s" domain "memory clock pin" latency limit status]
foreach line $domain_lines {
  lassign $line name clock_name region kind
  if {![dict exists $spans $name]} {
    continue
  }
  set insertion_limit [dict get $limits $kind]
  lassign [dict get $spans $name] earliest latest
  foreach entry [lsort -index 1 [dict get $memories $name]] {
    lassign $entry value pin_name
    set insertion [judge $value $insertion_limit]
    set skew [judge [expr {max($value - $earliest, $latest - $value)}] $skew_limit]
    set status "insertion $insertion, skew $skew"
    puts $report [format "%-14s %-58s %9.1f %6s  %s" $name $pin_name $value $insertion_limit $status]
    puts $table [join [list memory $name $pin_name [format %.1f $value] $insertion_limit $insertion $skew] \t]
    if {$insertion eq "over"} {
      lappend memory_failures [format "insertion of memory pin %s is %.1f ps, over %s" $pin_name $value $insertion_limit]
    }
  }
}

puts $report ""
puts $report [format "%-14s %-58s %9s" region "divider clock pin" latency]
foreach entry [lsort -index 2 $dividers] {
  lassign $entry region clock_name pin_name value
  puts $report [format "%-14s %-58s %9.1f" [expr {$region eq "-" ? "top" : $region}] $pin_name $value]
  puts $table [join [list divider $region $pin_name [format %.1f $value]] \t]
}

# ----------------------------------------------------------------------------
# Cross-ratio groups
# ----------------------------------------------------------------------------

# Every timed endpoint from the launch clock to the capture clock is found,
# and each is paired with every register or memory of the launch domain in
# its fan-in. The skew of a pair is the capture latency less the launch
# latency. Across a block boundary the search is held to the block's own
# pins.
proc domain_line {name} {
  foreach line $::domain_lines {
    if {[lindex $line 0] eq $name} {
      return $line
    }
  }
  error "unknown domain $name"
}

proc boundary_pins {launch_region capture_region} {
  if {$launch_region eq $capture_region} {
    return {}
  }
  if {$capture_region ne "-"} {
    return [get_pins $capture_region/* -filter "direction == input"]
  }
  return [get_pins $launch_region/* -filter "direction == output"]
}

# returns {endpoints pairs memory_pairs memory_over register every}, where
# register and every are {capture_late launch_late worst_pair} over the
# register pairs and over all pairs
proc pair_skew {launch capture pattern} {
  lassign [domain_line $launch] launch_name launch_clock launch_region
  lassign [domain_line $capture] capture_name capture_clock capture_region
  set through [boundary_pins $launch_region $capture_region]
  set options [list -path_delay max -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
                 -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $through] > 0} {
    lappend options -through $through
  }
  set endpoints 0
  set pairs 0
  set memory_pairs 0
  set memory_over 0
  foreach part {register every} {
    set capture_late($part) -1e9
    set launch_late($part) -1e9
    set worst($part) {}
    set worst_value($part) -1
  }
  foreach path_end [find_timing_paths {*}$options] {
    set clock_pin [get_full_name [get_property $path_end endpoint_clock_pin]]
    if {![dict exists $::sinks $clock_pin] || [lindex [dict get $::sinks $clock_pin] 0] ne $capture} {
      continue
    }
    if {$pattern ne "" && ![regexp -- $pattern $clock_pin]} {
      continue
    }
    lassign [dict get $::sinks $clock_pin] - capture_latency capture_kind
    set paired 0
    foreach start [get_fanin -to [get_property $path_end endpoint] -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {![dict exists $::sinks $start_name] || [lindex [dict get $::sinks $start_name] 0] ne $launch} {
        continue
      }
      lassign [dict get $::sinks $start_name] - launch_latency launch_kind
      set difference [expr {$capture_latency - $launch_latency}]
      set parts every
      if {"memory" in [list $launch_kind $capture_kind]} {
        incr memory_pairs
        incr memory_over [expr {abs($difference) > $::skew_limit}]
      } else {
        lappend parts register
      }
      foreach part $parts {
        set capture_late($part) [expr {max($capture_late($part), $difference)}]
        set launch_late($part) [expr {max($launch_late($part), -$difference)}]
        if {abs($difference) > $worst_value($part)} {
          set worst_value($part) [expr {abs($difference)}]
          set worst($part) [list $start_name $clock_pin]
        }
      }
      incr pairs
      set paired 1
    }
    incr endpoints $paired
  }
  set result [list $endpoints $pairs $memory_pairs $memory_over]
  foreach part {register every} {
    lappend result [list $capture_late($part) $launch_late($part) $worst($part)]
  }
  return $result
}

proc figure {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

# A group is judged on its register pairs and on all its pairs, memory
# pairs included.
puts $report ""
puts $report [format "%-20s %-12s %-12s %6s %6s %6s %9s %9s %9s %9s %9s  %s" group launch capture ends pairs \
                memory "cap-late" "lau-late" skew "with-mem" window status]
foreach line $group_lines {
  lassign $line name first second direction pattern
  foreach domain [list $first $second] {
    if {![dict exists $summary $domain]} {
      lappend failures "group $name names domain $domain, which has no registers"
      continue
    }
  }
  if {![dict exists $summary $first] || ![dict exists $summary $second]} {
    continue
  }
  set directions [list [list $first $second]]
  if {$direction eq "both"} {
    lappend directions [list $second $first]
  }
  set group_pairs 0
  set group_skew 0.0
  set group_worst {}
  set memory_skew 0.0
  set memory_worst {}
  foreach pair $directions {
    lassign $pair launch capture
    lassign [pair_skew $launch $capture $pattern] endpoints pairs memory_pairs memory_over register every
    lassign $register capture_late launch_late worst
    lassign $every every_capture_late every_launch_late every_worst
    lassign [dict get $summary $launch] launch_early launch_latest
    lassign [dict get $summary $capture] capture_early capture_latest
    set window [expr {max($launch_latest - $capture_early, $capture_latest - $launch_early)}]
    if {$pairs == 0} {
      puts $report [format "%-20s %-12s %-12s %6d %6d %6d %9s %9s %9s %9s %9.1f  no timed pairs" $name \
                      $launch $capture $endpoints 0 0 - - - - $window]
      puts $table [join [list group $name $launch $capture $endpoints 0 0 - - - [format %.1f $window] \
                           $skew_limit - - 0] \t]
      continue
    }

    # register pairs
    set status -
    if {$pairs > $memory_pairs} {
      set skew [expr {max($capture_late, $launch_late)}]
      set status [judge $skew $skew_limit]
      incr group_pairs [expr {$pairs - $memory_pairs}]
      if {$skew > $group_skew} {
        set group_skew $skew
        set group_worst $worst
      }
    } else {
      lassign {- - -} capture_late launch_late skew
    }

    # all pairs
    set every_skew [expr {max($every_capture_late, $every_launch_late)}]
    if {$memory_over > 0 && $every_skew > $memory_skew} {
      set memory_skew $every_skew
      set memory_worst $every_worst
    }
    set text [expr {$status eq "-" ? "no register pairs" : $status}]
    append text ", with memories [counted $memory_over pair]"
    puts $report [format "%-20s %-12s %-12s %6d %6d %6d %9s %9s %9s %9.1f %9.1f  %s" $name $launch $capture \
                    $endpoints $pairs $memory_pairs [figure $capture_late] [figure $launch_late] [figure $skew] \
                    $every_skew $window $text]
    puts $table [join [list group $name $launch $capture $endpoints $pairs $memory_pairs \
                         [figure $capture_late] [figure $launch_late] [figure $skew] [format %.1f $window] \
                         $skew_limit $status [format %.1f $every_skew] $memory_over] \t]
  }
  if {$group_pairs == 0} {
    lappend failures "group $name has no timed register pairs"
  } elseif {$group_skew > $skew_limit} {
    lappend failures [format "skew of group %s is %.1f ps (%s to %s), over %s" $name $group_skew \
                        {*}$group_worst $skew_limit]
  }
  if {$memory_worst ne ""} {
    lappend memory_failures [format "skew of group %s with its memory pairs is %.1f ps (%s to %s), over %s" $name \
                     $memory_skew {*}$memory_worst $skew_limit]
  }
}

puts $report ""
puts $report "memory:   pairs with a memory clock pin at either end"
puts $report "cap-late: capture latency less launch latency, largest over the register pairs"
puts $report "lau-late: launch latency less capture latency, largest over the register pairs"
puts $report "with-mem: the skew over all pairs, memory pairs included"
puts $report "window:   launch domain latest less capture domain earliest, or the reverse, the larger"
puts $report ""
foreach failure $failures {
  puts $report "over: $failure"
}
foreach failure $memory_failures {
  puts $report "over, with memories: $failure"
}
set elapsed [expr {[clock seconds] - $started}]
puts $report "loaded in $loaded s, reported in $elapsed s"
close $report
puts $table [join [list end $corner [llength $failures] $elapsed [llength $memory_failures]] \t]
close $table
file rename -force $out.tsv.part $out.tsv

set handle [open $out.rpt]
puts [read $handle]
close $handle

if {[llength $failures] + [llength $memory_failures] > 0} {
  puts "FAIL skew_report $corner: [llength $failures] register figures and [llength $memory_failures] figures\
    with memories over their limits, see $out.rpt"
  exit 1
}
puts "PASS skew_report $corner: insertion and skew within limits in every domain and group,\
  memory clock pins included"
