# ============================================================================
# extract.tcl    Parasitics of a routed level, as the sign-off extracts them
# ============================================================================

# Reads the level's final DEF with the technology, cell and block LEFs and
# extracts its wires with the kit's extraction rules. The rules hold no cut
# resistances, so each via layer takes the resistance that the kit's RC
# settings give it (set_layer_rc -via, in kilohm, the library's unit), set
# on the technology's cut layer, where the extractor reads it. The timing
# views and the hand-off take this SPEF.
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

set tech [ord::get_db_tech]
set rc_file [open $::env(EXTRACT_RC_TCL)]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL" || $layer eq ""} {
      puts "Error: the RC settings name via layer $via, which the technology lacks"
      exit 1
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    puts "cut layer $via: [format %.2f [expr {$kohm * 1000.0}]] ohm"
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  puts "Error: no via resistance found in $::env(EXTRACT_RC_TCL)"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extracted [llength [[ord::get_db_block] getNets]] nets to $::env(EXTRACT_SPEF)"
