# ============================================================================
# final_rc.tcl    Resistance of the bump layers for the final report
# ============================================================================

# Values of the kit's extraction rules, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
