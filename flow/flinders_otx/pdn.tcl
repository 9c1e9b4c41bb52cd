# ============================================================================
# pdn.tcl    Top power grid, M1 to M9
# ============================================================================

# The top column has the chain's own grid: rails on M1 and M2, M5 straps
# north to south and M6 straps east to west. M7 straps run north to south
# over the whole die and join each chain at its M6 supply straps. M8 and M9
# carry the supply from the bumps down to M7.
#
# The bumps stand in a 50 um array for each rail, the VDD bumps 18.75 um
# east of the die centre and the VSS bumps 18.75 um east and 25 um north of
# them (mirrored by scripts/bump_sources.py). M9 straps alternate between
# VDD and VSS every 6.25 um, so that every bump lies on a strap of its own
# net. No signal is routed above M7, so M8 and M9 carry supply alone and
# are dense: a bump's current spreads through them, since M9 is thin.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 run at the chain's pitch of 2.7 um, so that three straps of
# each net cross every grid memory, whose supply is on M4.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 2.0

# first VDD strap, a whole number of 12.5 um steps from the die centre less
# 6.25 um, inside the core
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $units}]
set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
set bump_strap_width 1.6
set first_vdd [expr {$die_centre - 6.25 - 12.5 * floor(($die_centre - 6.25 - $core_left - $bump_strap_width / 2.0) / 12.5)}]
set bump_strap_offset [expr {round(($first_vdd - $core_left) / 0.004) * 0.004}]
utl::info FLW 972 [format "pdn: first M9 strap (VDD) centred at %.3f um" $first_vdd]
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing [expr {6.25 - $bump_strap_width}] \
  -pitch 12.5 -offset $bump_strap_offset -starts_with POWER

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
