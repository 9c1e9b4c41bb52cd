# ============================================================================
# flinders_otx.flat_shift.sdc    Both levels flat, shift mode
# ============================================================================
# Times are in ps and loads in fF. For flat timing of the top with the four
# chains' own netlists linked in, instead of their Liberty views. In shift
# mode every root and divider multiplexer selects clk_scan, at both levels,
# so the top's shift constraints cover the chains' registers too.

source [file join [file dirname [info script]] flinders_otx.flat_ports.tcl]
source [file join [file dirname [info script]] flinders_otx.shift.sdc]
