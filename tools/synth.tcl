# ============================================================================
# synth.tcl    Synthesis of one level at the slow corner
# ============================================================================

# Arguments are name=value words: top, files, sdc, libs, out, threads, and
# optionally blackbox (modules kept as hardened blocks).
foreach word $argv {
  set split [string first = $word]
  set option([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}
if {![info exists option(blackbox)]} {
  set option(blackbox) {}
}
file mkdir $option(out)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $option(threads)

# Standard cells come first, so their time unit (ps) holds, and the macros last.
read_liberty {*}$option(libs)

# DFFHQx4 has no scan twin, scan flops are placed by the layout flow, and
# the x1p/xp cells are barred as in the platform. The clock gates are the
# RTL's own instances, and none is inferred.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Register handling
# ----------------------------------------------------------------------------

# Registers keep their names and polarity so that register-level checks can
# pair them with the RTL; equal and constant registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach module $option(blackbox) {
  read_rtl -blackbox $module
}
read_rtl -top $option(top) -ignore_assertions {*}[split [string trim [read [open $option(files)]]] "\n"]
read_sdc -read_dir /opt/signoff $option(sdc)

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------

synthesize -stages $option(out)/stages

report_results
report_results > $option(out)/results.rpt
stat > $option(out)/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $option(out)/paths.rpt

write_netlist $option(out)/$option(top).next.v
