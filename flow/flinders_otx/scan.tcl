# ============================================================================
# scan.tcl    Scan chains of the top level
# ============================================================================

# The top's own eight chains use scan_in[55:48] and scan_out[55:48]; bits
# 47 to 0 pass through to the chains, twelve to each.
set ::scan_port_indices {48 49 50 51 52 53 54 55}
set ::scan_chain_limit 1000

source [file join [file dirname $::env(DESIGN_CONFIG)] .. common scan_stitch.tcl]
