# ============================================================================
# handoff_reference.tcl    Reference registers of the port budgets
# ============================================================================

# Settings come from the environment, as scripts/handoff.mk gives them. The
# routed level is read at the slow, typical and fast corners at once with
# the sign-off SDC, which sources the sign-off arrival script. For every
# clock that the SDC budgets ports against, the register that script picks
# is written out with the mean arrival and that register's arrival at each
# corner, in ps.

set corners {slow typical fast}
set out     $::env(REFERENCE_OUT)

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(REFERENCE_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(REFERENCE_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(REFERENCE_NETLIST)
link_design $::env(REFERENCE_LEVEL)
read_spef $::env(REFERENCE_SPEF)

# ----------------------------------------------------------------------------
# Sign-off constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
if {[info commands at_mean_arrival] eq ""} {
  puts "FAIL handoff_reference: $::env(REFERENCE_SDC) did not load the sign-off arrival script"
  exit 1
}

# In shift mode the sign-off SDC holds scan_en at 1, and this timer then
# passes no clock through the clock gates, whose registers would drop out of
# the mean that the sign-off counts them in. The constant moves to the scan
# flops, as in the hand-off SDC (REFERENCE_SCAN_ENABLE holds those lines).
if {$::env(REFERENCE_SCAN_ENABLE) ne ""} {
  unset_case_analysis [get_ports scan_en]
  source $::env(REFERENCE_SCAN_ENABLE)
}

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

set handle [open $out.part w]
puts $handle [join {clock pin corner mean_ps pin_ps} \t]
foreach clock $::env(REFERENCE_CLOCKS) {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    puts "FAIL handoff_reference: no reference register for $clock, the arrival script gave '$words'"
    exit 1
  }
  set pin [lindex $words 3]
  set label [get_full_name $pin]
  lassign [::clock_arrival::measure $clock] clock_name latencies means
  foreach corner $corners {
    set pin_time [dict get $latencies $pin $corner]
    puts $handle [join [list $clock $label $corner [ps [dict get $means $corner]] [ps $pin_time]] \t]
  }
}
close $handle
file rename -force $out.part $out
puts "PASS handoff_reference: [llength $::env(REFERENCE_CLOCKS)] clocks of $::env(REFERENCE_LEVEL)"
