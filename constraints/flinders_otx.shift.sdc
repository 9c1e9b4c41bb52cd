# ============================================================================
# flinders_otx.shift.sdc    Top level, scan shift mode
# ============================================================================
# Times are in ps and loads in fF, the units of the ASAP7 libraries. The four
# chains are hardened blocks, timed here by their Liberty views.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# In shift mode every root and divider mux selects clk_scan, and the chains
# receive it on their clk_sym pins through the sym root mux.
create_clock -name scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 300.0 [get_clocks scan]
set_clock_uncertainty -hold  8.0   [get_clocks scan]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# In shift mode the clock muxes select the scan clock, the reset synchronizers
# hold their outputs inactive and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The grid register files and the precoding RAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# The budgets count from the mean arrival of the top's own registers, as the
# top's sign-off reads it with the chains as hardened blocks. Flat timing
# links the chains' registers in, and defines this procedure before it
# reads this file, so that the reference stays the same register. The
# layout flow defines it to pick the reference at the corners of one mode.
if {[info commands otx_port_reference] eq ""} {
    proc otx_port_reference {clock} { at_mean_arrival $clock }
}

# Every data port is timed against the scan clock, the scan ports for the
# chains and the functional ones because the tester holds them during shift.
set shift_inputs [get_ports {sync cb_data* cb_valid cb_last cb_end hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in*}]
set shift_outputs [all_outputs]
set outside [otx_port_reference scan]
set_input_delay  {*}$outside -max 4000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n still clears the sym reset synchronizer, now clocked by scan, whose
# output shift mode holds inactive. Only the wire delay is bounded.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the release, so no hold relation to scan exists.
set_false_path -hold -from [get_ports rst_n]

# rst_fabric_n clears only the fabric reset synchronizer, now clocked by scan,
# whose output shift mode holds inactive. Only the wire delay is bounded.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_fabric_n]
# The synchronizer resolves the release, so no hold relation to scan exists.
set_false_path -hold -from [get_ports rst_fabric_n]
