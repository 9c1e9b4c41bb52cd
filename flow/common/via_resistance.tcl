# ============================================================================
# via_resistance.tcl    Cut resistances from the kit's RC settings
# ============================================================================

# The kit's extraction rules hold no cut resistances, so each via layer takes
# the resistance that the kit's RC settings give it (set_layer_rc -via, in
# kilohm, the library's unit), set on the technology's cut layer, where the
# extractor reads it. Returns each layer with its old resistance.
proc set_via_resistances {rc_tcl} {
  set tech [ord::get_db_tech]
  set rc_file [open $rc_tcl]
  set previous {}
  foreach line [split [read $rc_file] "\n"] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      continue
    }
    set layer [$tech findLayer $via]
    if {$layer eq "NULL" || $layer eq ""} {
      close $rc_file
      error "the RC settings name via layer $via, which the technology lacks"
    }
    lappend previous $layer [$layer getResistance]
    $layer setResistance [expr {$kohm * 1000.0}]
    puts "cut layer $via: [format %.2f [expr {$kohm * 1000.0}]] ohm"
  }
  close $rc_file
  if {![llength $previous]} {
    error "no via resistance found in $rc_tcl"
  }
  return $previous
}
