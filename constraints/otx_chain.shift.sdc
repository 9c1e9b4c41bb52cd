# ============================================================================
# otx_chain.shift.sdc    Chain partition, scan shift mode
# ============================================================================
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# In shift mode the top's sym root mux selects clk_scan, so the scan clock
# arrives on clk_sym, and the half mux passes it on instead of the divider.
create_clock -name scan -period 10000 [get_ports clk_sym]

set_clock_uncertainty -setup 300.0 [get_clocks scan]
set_clock_uncertainty -hold  8.0   [get_clocks scan]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# In shift mode the half mux selects the scan clock and every scan flop takes
# its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical Liberty view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# The layout flow defines this procedure before it reads this file, to pick
# the reference at the corners of one mode.
if {[info commands otx_port_reference] eq ""} {
    proc otx_port_reference {clock} { at_mean_arrival $clock }
}

# Every data port is timed against the scan clock, the scan ports for the
# chains and the functional ones because the tester holds them during shift.
set shift_inputs [get_ports {sync rst_sync strobe cfg_* tone_* scan_in*}]
set shift_outputs [get_ports {tx_iq* tx_valid scan_out*}]
set outside [otx_port_reference scan]
set_input_delay  {*}$outside -max 4500 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 4500 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs
