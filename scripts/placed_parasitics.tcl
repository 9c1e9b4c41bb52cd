# ============================================================================
# placed_parasitics.tcl    Placement-estimated SPEF of one level
# ============================================================================

# Environment: CHECK_LEFS (technology LEF first), CHECK_LIBS, CHECK_DEF,
# CHECK_RC (the platform's layer resistance and capacitance script) and
# CHECK_SPEF, the file to write. Until a level is routed, this SPEF stands in
# for the extracted one in flat timing. ASAP7 has one set of wire values, so
# one file serves both corners.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_RC)

estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
if {![file exists $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
  puts "FAIL placed_parasitics: no SPEF written to $::env(CHECK_SPEF)"
  exit 1
}
puts "placed_parasitics: [file size $::env(CHECK_SPEF)] bytes in $::env(CHECK_SPEF)"
