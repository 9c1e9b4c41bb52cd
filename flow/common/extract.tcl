# ============================================================================
# extract.tcl    Parasitics of a routed level, as the sign-off extracts them
# ============================================================================

# Reads the level's final DEF with the technology, cell and block LEFs and
# extracts its wires with the kit's extraction rules and the cut resistances
# of its RC settings (via_resistance.tcl). The timing views and the hand-off
# take this SPEF.
#
# Settings, from the environment:
#   EXTRACT_LEFS    technology LEF first, then cell and block LEFs
#   EXTRACT_DEF     the level's final DEF
#   EXTRACT_RULES   extraction rules of the kit
#   EXTRACT_RC_TCL  the kit's RC settings, read for the via resistances only
#   EXTRACT_SPEF    SPEF to write

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_RC_TCL EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: extract.tcl needs $name"
    exit 1
  }
}

foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

source [file join [file dirname [info script]] via_resistance.tcl]
if {[catch {set_via_resistances $::env(EXTRACT_RC_TCL)} message]} {
  puts "Error: $message"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extracted [llength [[ord::get_db_block] getNets]] nets to $::env(EXTRACT_SPEF)"
