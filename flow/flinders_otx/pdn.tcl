# ============================================================================
# pdn.tcl    Top power grid, M1 to M9
# ============================================================================

# The top column has the chain's own grid: rails on M1 and M2, M5 straps
# north to south and M6 straps east to west. M7 straps run north to south
# over the whole die and join each chain at its M6 supply straps. M8 and M9
# carry the supply from the bumps down to M7.
#
# The bumps stand in a 50 um array for each rail (scripts/bump_sources.py
# gives their places). The chains draw about 4 W/mm2, and M8 and M9 have
# about the sheet resistance of M7, so a bump's current spreads through
# them only as far as their width allows. No signal is routed above M7, so
# both are as dense as the deck's rules for wide metal let them be: straps
# of 1.9 um (the deck's largest width is 2 um), 1.1 um apart (it asks for
# 1 um beside a wide strap), alternating between VDD and VSS every 3 um. A
# 16 um bump then lies over two or three straps of its own net wherever it
# stands.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# The chains stand in one column, so they share one centre line. The
# sign-off's drop analysis draws a hardened block's whole current at its
# centre, from every supply pin shape (the chain's M6 straps) at the point
# nearest that centre, so current runs along each strap from the nearest M7
# strap of its net. The M7 pairs (VSS first, VDD 1.024 um east) are placed
# so that one pair straddles that centre line, each strap 0.512 um from it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
set chain [$block findInst u_chain0]
if {$chain eq "NULL"} {
  utl::error FLW 973 "pdn: no instance u_chain0 to centre the M7 straps on"
}
set chain_box [$chain getBBox]
set chain_centre [expr {([$chain_box xMin] + [$chain_box xMax]) / 2.0 / $units}]
set m7_offset [expr {fmod($chain_centre - 0.512 - $core_left, 10.8)}]
set m7_offset [expr {round($m7_offset / 0.004) * 0.004}]
set m7_vss [expr {$core_left + $m7_offset + 10.8 * floor(($chain_centre - $core_left - $m7_offset) / 10.8)}]
utl::info FLW 972 [format "pdn: M7 pair at %.3f and %.3f um, about the chain centre %.3f um" \
  $m7_vss [expr {$m7_vss + 1.024}] $chain_centre]

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 run at the chain's pitch of 2.7 um, so that three straps of
# each net cross every grid memory, whose supply is on M4.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.9   -spacing 1.1   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.9   -spacing 1.1   -pitch 6.0  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these layers break the cut spacing rules
# of the kit's deck, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

define_pdn_grid -name chains -voltage_domains CORE -macro -cells {otx_chain}
add_pdn_connect -grid chains -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_64x256} \
  -halo {1.08 0.54 1.08 0.54}

add_pdn_connect -grid memories -layers {M4 M5}
