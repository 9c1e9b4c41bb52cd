# ============================================================================
# scan.tcl    Scan chains of the chain partition
# ============================================================================

# Twelve chains on scan_in[11:0] and scan_out[11:0], as the chain's ports give.
set ::scan_port_indices {0 1 2 3 4 5 6 7 8 9 10 11}
set ::scan_chain_limit 1000

source [file join [file dirname $::env(DESIGN_CONFIG)] .. common scan_stitch.tcl]
