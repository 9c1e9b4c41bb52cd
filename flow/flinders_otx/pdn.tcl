# ============================================================================
# pdn.tcl    Top power grid, M1 to M9
# ============================================================================

# The top column has the chain's own grid: rails on M1 and M2, M5 straps
# north to south and M6 straps east to west. M7 straps run north to south
# over the whole die and join each chain at its M6 supply straps. M8 and M9
# carry the supply from the bumps down to M7.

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
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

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
