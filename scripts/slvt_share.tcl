# ============================================================================
# slvt_share.tcl    SLVT share of a placed level
# ============================================================================

# Environment: CHECK_LEFS (technology LEF first), CHECK_DEF, CHECK_LIMIT
# (largest share, as a fraction). Well taps, fillers and decaps are left out
# of the count, so the share is that of the cells which carry logic. Macros
# and hardened blocks are not standard cells and are left out too.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set level [$block getName]
set limit $::env(CHECK_LIMIT)

# ----------------------------------------------------------------------------
# Count by threshold flavour
# ----------------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0 other 0]
set physical 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

set logic_cells 0
dict for {flavour count} $counts {
  incr logic_cells $count
}
if {$logic_cells == 0} {
  puts "FAIL slvt_share $level: no standard cells in $::env(CHECK_DEF)"
  exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {L R SL other} {
  set count [dict get $counts $flavour]
  puts [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / $logic_cells}]]
}
puts [format "%-8s %8d" total $logic_cells]
puts [format "%-8s %8d" taps $physical]
puts [format "%-8s %8d" macros $blocks]

set share [expr {double([dict get $counts SL]) / $logic_cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %s: %.1f%% SLVT (%d of %d cells), limit %.1f%%" $verdict $level \
        [expr {100.0 * $share}] [dict get $counts SL] $logic_cells [expr {100.0 * $limit}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
