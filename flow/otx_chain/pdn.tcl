# ============================================================================
# pdn.tcl    Chain power grid, M1 to M6
# ============================================================================

# Rails on M1 and M2 follow the rows, M5 straps run north to south and M6
# straps east to west across the whole chain. The M6 straps are the block's
# supply pins, which the top joins from M7. The memories have their supply
# on M4 and are joined from the M5 straps that cross them.
#
# The memories draw over half of the chain's power, and their supply is
# only reached through the M5 straps above them. At a pitch of 5.4 um one
# strap of each net crossed an 8.36 um memory, and the drop at the
# delay-line memories read 1.8% on VSS. Both strap layers now run at
# 2.7 um, so three straps of each net cross every memory and each M5 strap
# meets an M6 pin every 2.7 um.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

# The memories' signal pins sit on M4 at one vertical edge. A strap pair
# just outside that edge hems them in with its via stacks down to M2, and
# the router then cannot reach them; a pair just inside it lands vias on the
# memory's M4 supply pins beside the signal wires' ends. The M5 offset is
# chosen so that every pin edge stands clear of the straps on both sides by
# as much as the pitch allows.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
set strap_pitch 2.7
set strap_pair {-0.06 0.252}
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  # pins on the west edge in R0, on the east edge when mirrored
  if {[$inst getOrient] in {MY R180}} {
    lappend pin_edges [list [expr {[$box xMax] / double($units)}] 1]
  } else {
    lappend pin_edges [list [expr {[$box xMin] / double($units)}] -1]
  }
}
set best_offset 0.3
set best_clearance -1.0
for {set step 0} {$step < 100} {incr step} {
  set offset [expr {$step * $strap_pitch / 100.0}]
  set clearance 1e9
  foreach edge $pin_edges {
    lassign $edge x side
    # distance from the edge to the nearest strap pair on either side,
    # negative where a pair covers the edge
    set first [expr {int(floor(($x - $core_left - $offset) / $strap_pitch)) - 1}]
    set gap 1e9
    for {set k $first} {$k <= $first + 2} {incr k} {
      set centre [expr {$core_left + $offset + $k * $strap_pitch}]
      set west [expr {$centre + [lindex $strap_pair 0]}]
      set east [expr {$centre + [lindex $strap_pair 1]}]
      # a pair on either side of the edge counts: outside, its via stacks
      # hem the pins in; inside, its vias land on the memory's M4 supply
      # pins beside the signal wires' ends (M4.S.2)
      set gap [expr {min($gap, max($x - $east, $west - $x))}]
    }
    set clearance [expr {min($clearance, $gap)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
set best_offset [expr {round($best_offset / 0.054) * 0.054}]
utl::info FLW 971 [format "pdn: M5 strap offset %.3f um, memory pin edges %.2f um clear" \
                     $best_offset $best_clearance]

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $best_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {1.08 0.54 1.08 0.54}

add_pdn_connect -grid memories -layers {M4 M5}
