# ============================================================================
# chain_utilization.tcl    Chain utilization against the planned outline
# ============================================================================

# Environment: CHECK_LEFS (technology LEF first), CHECK_DEF, SYNTH_DIR (the
# synthesis reports), PLAN_UTILIZATION and PLAN_TOLERANCE (fractions).
#
# The outline is set so that the synthesized cells and the memories fill
# PLAN_UTILIZATION of the core, which is what is judged. The placed figure
# counts every placed cell over the core, taps and the area added by scan
# flops, the clock tree and repair included, the same way as the sign-off
# placement figure. Fill cells of a routed layout are listed and left out.
# It is reported with its parts and not judged here, because the floorplan
# check holds it to its own range.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set level [$block getName]
set units [$block getDbUnitsPerMicron]
set plan $::env(PLAN_UTILIZATION)
set tolerance $::env(PLAN_TOLERANCE)

proc area_um2 {master} {
  global units
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# ----------------------------------------------------------------------------
# Synthesized cell area
# ----------------------------------------------------------------------------

# The synthesis area counts the memories at their Liberty area, so they are
# taken out and counted at their placed footprint below.
set handle [open $::env(SYNTH_DIR)/results.rpt]
set text [read $handle]
close $handle
if {![regexp -line {^area\s+([0-9.]+)} $text -> synth_area]} {
  puts "FAIL chain_utilization $level: no area in $::env(SYNTH_DIR)/results.rpt"
  exit 1
}
set handle [open $::env(SYNTH_DIR)/cells.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*[0-9]+\s+([0-9.]+)\s+fake\S+$} $line -> memory_area]} {
    set synth_area [expr {$synth_area - $memory_area}]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Placed area by kind
# ----------------------------------------------------------------------------

set parts [dict create]
foreach kind {scan_flops other_flops buffers ties logic taps macros fill} {
  dict set parts $kind [list 0 0.0]
}
proc add_part {kind area} {
  global parts
  lassign [dict get $parts $kind] count total
  dict set parts $kind [list [expr {$count + 1}] [expr {$total + $area}]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [area_um2 $master]
  if {[$master isBlock]} {
    add_part macros $area
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    add_part fill $area
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    add_part taps $area
  } elseif {[string match SDF* $name]} {
    add_part scan_flops $area
  } elseif {[$master isSequential]} {
    add_part other_flops $area
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    add_part buffers $area
  } elseif {[regexp {^TIE} $name]} {
    add_part ties $area
  } else {
    add_part logic $area
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set macro_area [lindex [dict get $parts macros] 1]
set placed_area 0.0
dict for {kind entry} $parts {
  if {$kind ne "fill"} {
    set placed_area [expr {$placed_area + [lindex $entry 1]}]
  }
}
set filled [expr {[lindex [dict get $parts fill] 0] > 0}]
set synth_utilization [expr {($synth_area + $macro_area) / $core_area}]
set placed_utilization [expr {$placed_area / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-24s %10.1f um2" "core" $core_area]
puts [format "%-24s %10.1f um2" "synthesized cells" $synth_area]
puts [format "%-24s %10.1f um2" "memories" $macro_area]
puts [format "%-24s %9.1f %%" "utilization, synthesis" [expr {100.0 * $synth_utilization}]]
puts ""
puts [format "%-14s %8s %10s %8s" part cells um2 "% core"]
dict for {kind entry} $parts {
  lassign $entry count area
  puts [format "%-14s %8d %10.1f %7.1f%%" $kind $count $area [expr {100.0 * $area / $core_area}]]
}
puts [format "%-14s %8s %10.1f %7.1f%%" placed "" $placed_area [expr {100.0 * $placed_utilization}]]
puts [format "placed cells %.1f%% above synthesis" \
        [expr {100.0 * ($placed_area - $macro_area - $synth_area) / $synth_area}]]

set verdict [expr {abs($synth_utilization - $plan) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s chain_utilization %s: %.1f%% from synthesis, plan %.0f%% +- %.1f, %s %.1f%% (%s)" \
        $verdict $level [expr {100.0 * $synth_utilization}] [expr {100.0 * $plan}] \
        [expr {100.0 * $tolerance}] [expr {$filled ? "routed" : "placed"}] [expr {100.0 * $placed_utilization}] \
        [expr {$filled ? "fill left out" : "before clock tree and routing"}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
