# ============================================================================
# bus_output_paths.tcl    Paths from the fabric reset to the AHB outputs
# ============================================================================

# Settings come from the environment, as scripts/checks.mk gives them. Every
# path is searched, constrained or not, from rst_fabric_n and from the
# clock pins of the fabric reset synchronizer to hreadyout, hresp and hrdata.
# The AHB outputs must come from fabric registers only.

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design flinders_otx
read_sdc $::env(PATHS_SDC)

# the synchronizer's asynchronous clear is searched through to its outputs
set sta_preset_clear_arcs_enabled 1

set outputs [get_ports {hreadyout hresp hrdata*}]
set synchronizer [get_cells -quiet -filter {ref_name =~ DFF*} {u_clocks/u_fabric_reset_sync/stage_n*}]
if {[llength $outputs] != 34 || [llength $synchronizer] != 2} {
  puts "FAIL bus_output_paths: found [llength $outputs] of 34 outputs and [llength $synchronizer] of 2 synchronizer flops"
  exit 1
}

# report and count
set found 0
set report [open $::env(PATHS_REPORT) w]
foreach {name from} [list rst_fabric_n [get_ports rst_fabric_n] synchronizer $synchronizer] {
  foreach delay {max min} {
    set paths [find_timing_paths -from $from -to $outputs -unconstrained -path_delay $delay \
                 -group_path_count 100 -endpoint_path_count 100]
    set count [llength $paths]
    puts $report "from $name, $delay delay: $count paths"
    foreach path $paths {
      puts $report "  [get_full_name [$path pin]]"
    }
    incr found $count
  }
}
close $report

if {$found == 0} {
  puts "PASS bus_output_paths: no path from rst_fabric_n or its synchronizer to hreadyout, hresp or hrdata"
} else {
  puts "FAIL bus_output_paths: $found paths from rst_fabric_n or its synchronizer to the AHB outputs, see $::env(PATHS_REPORT)"
  exit 1
}
