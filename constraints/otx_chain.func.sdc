# ============================================================================
# otx_chain.func.sdc    Chain partition, functional mode
# ============================================================================
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Synthesis either keeps the hierarchy (u_clocks/u_half_mux) or flattens it
# into dotted instance names (u_clocks.u_half_mux), so both spellings are tried.
proc otx_leaf_pin {path} {
    set pins [get_pins -quiet $path]
    if {[llength $pins] == 0} {
        set pins [get_pins [string map {/ .} [file dirname $path]]/[file tail $path]]
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name sym -period 909 [get_ports clk_sym]

# The divider output is a sym flop, so the clock is defined after it, on the
# scan mux, where the tree builder can start a branch. The mux select is the
# scan_mode port, held by case analysis, so the divider flop is the only
# register behind the mux output and the clock needs no -combinational master.
create_generated_clock -name half -source [get_ports clk_sym] -divide_by 2 \
    [otx_leaf_pin u_clocks/u_half_mux/u_mux/Y]

set_clock_uncertainty -setup 27.3 [get_clocks sym]
set_clock_uncertainty -hold  8.0  [get_clocks sym]
set_clock_uncertainty -setup 54.6 [get_clocks half]
set_clock_uncertainty -hold  8.0  [get_clocks half]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# In functional mode the scan muxes pass the functional clocks and the scan
# flops take their functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# sym controls from the top's distribution registers
set sym_inputs [get_ports {sync rst_sync strobe}]
set outside [otx_port_reference sym]
set_input_delay {*}$outside -max 450 $sym_inputs
set_input_delay {*}$outside -min 0   $sym_inputs

# half inputs from the top's reader and settings registers
set half_inputs [get_ports {cfg_* tone_*}]
set outside [otx_port_reference half]
set_input_delay {*}$outside -max 900 $half_inputs
set_input_delay {*}$outside -min 0   $half_inputs

# east bus
set half_outputs [get_ports {tx_iq* tx_valid}]
set_output_delay {*}$outside -max 1000 $half_outputs
set_output_delay {*}$outside -min 0    $half_outputs

# Scan ports are idle in this mode. The chain's scan chains start and end on
# sym or half registers, which both meet a sym budget.
set outside [otx_port_reference sym]
set_input_delay  {*}$outside -max 450 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
