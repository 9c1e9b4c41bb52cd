# ============================================================================
# handoff_exceptions.tcl    Block exceptions in a stand-in chip
# ============================================================================

# Settings come from the environment, as scripts/handoff.mk gives them. A
# stand-in chip instantiates the block as u_otx by its functional view, with
# the encoder and converter as virtual quarter and half clocks at its ports.
# The exceptions fragment must move the setup check of each boundary group
# by the expected number of sym cycles and leave its hold check where it was.

set out     $::env(EXCEPTIONS_OUT)
set period  909.0
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# ----------------------------------------------------------------------------
# Stand-in chip
# ----------------------------------------------------------------------------

# The block's ports as its netlist declares them, each tied to a chip port
set declarations {}
set handle [open $::env(EXCEPTIONS_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port]} {
    lappend declarations [list $direction [string trim $range] $port]
  } elseif {[llength $declarations] && [regexp {^\s*wire} $line]} {
    break
  }
}
close $handle

file mkdir [file dirname $out]
set handle [open $out.chip.v w]
puts $handle "module otx_chip ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
foreach entry $declarations {
  lassign $entry direction range port
  puts $handle "  $direction $range $port;"
}
puts $handle "  flinders_otx u_otx ([join [lmap entry $declarations {format .%s(%s) [lindex $entry 2] [lindex $entry 2]}] {, }]);"
puts $handle "endmodule"
close $handle

foreach lef $::env(EXCEPTIONS_LEFS) {
  read_lef $lef
}
foreach library $::env(EXCEPTIONS_LIBS) {
  read_liberty $library
}
read_verilog $out.chip.v
link_design otx_chip

create_clock -name chip_sym    -period $period       [get_ports clk_sym]
create_clock -name chip_fabric -period 5000          [get_ports clk_fabric]
create_clock -name encoder_quarter -period [expr {4 * $period}]
create_clock -name converter_half  -period [expr {2 * $period}]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_input_delay  0 -clock encoder_quarter [get_ports {cb_data* cb_valid cb_last cb_end}]
set_output_delay 0 -clock encoder_quarter [get_ports {cb_ready cb_phase}]
set_output_delay 0 -clock converter_half  [get_ports {tx*_iq* tx*_valid tx_phase}]

# ----------------------------------------------------------------------------
# Slack through each group, before and after the fragment
# ----------------------------------------------------------------------------

# group, pins and the sym cycles that setup must gain
set groups {
  link_in  {cb_data* cb_valid cb_last cb_end}  3
  link_out {cb_ready cb_phase}                 3
  east     {tx*_iq* tx*_valid tx_phase}        1
}

proc worst {pins delay} {
  set path_ends [find_timing_paths -through [get_pins [lmap pin $pins {string cat u_otx/ $pin}]] \
                   -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $path_ends] == 0} {
    return ""
  }
  return [get_property [lindex $path_ends 0] slack]
}

set before [dict create]
foreach {group pins cycles} $groups {
  foreach delay {max min} {
    dict set before $group $delay [worst $pins $delay]
  }
}

rename ::sta::sta_warn ::sta::exceptions_sta_warn
proc ::sta::sta_warn {id message} {
  ::fail "SDC warning $id: $message"
  ::sta::exceptions_sta_warn $id $message
}
set otx_instance  u_otx
set otx_sym_clock chip_sym
if {[catch {source $::env(EXCEPTIONS_SDC)} message]} {
  fail "reading $::env(EXCEPTIONS_SDC): $message"
}
rename ::sta::sta_warn {}
rename ::sta::exceptions_sta_warn ::sta::sta_warn

set report [open $out.rpt w]
puts $report "Block exceptions in a stand-in chip, $::env(EXCEPTIONS_SDC)"
puts $report ""
puts $report [format "%-9s %-6s %12s %12s %10s %10s" group check "before ps" "after ps" "moved ps" "expected"]
foreach {group pins cycles} $groups {
  foreach {check delay expected} [list setup max [expr {$cycles * $period}] hold min 0.0] {
    set old [dict get $before $group $delay]
    set new [worst $pins $delay]
    if {$old eq "" || $new eq ""} {
      fail "$group $check: no timed path through the block's pins"
      continue
    }
    set moved [expr {$new - $old}]
    puts $report [format "%-9s %-6s %12.1f %12.1f %10.1f %10.1f" $group $check $old $new $moved $expected]
    if {abs($moved - $expected) > 0.5} {
      fail [format "%s %s slack moved by %.1f ps, not %.1f ps" $group $check $moved $expected]
    }
  }
}
puts $report ""
puts $report "[llength $failures] problems"
close $report

if {[llength $failures]} {
  puts "FAIL handoff_exceptions: [llength $failures] problems, first: [lindex $failures 0]"
  exit 1
}
puts "PASS handoff_exceptions: three boundary groups, setup moved and hold kept"
