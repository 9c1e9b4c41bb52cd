# ============================================================================
# flinders_otx.flat.sdc    Both levels flat, functional mode
# ============================================================================
# Times are in ps and loads in fF. For flat timing of the top with the four
# chains' own netlists linked in, instead of their Liberty views.

# The top's functional constraints hold unchanged, ports and crossings alike,
# with the ports counted from the top's own registers as in its sign-off.
source [file join [file dirname [info script]] flinders_otx.flat_ports.tcl]
source [file join [file dirname [info script]] flinders_otx.func.sdc]

# ----------------------------------------------------------------------------
# Chain clocks
# ----------------------------------------------------------------------------
# Each chain's divider output is defined like the top's, on its scan mux.
foreach chain {0 1 2 3} {
    create_generated_clock -name half_chain$chain -source [get_ports clk_sym] -divide_by 2 \
        [otx_leaf_pin u_chain$chain/u_clocks/u_half_mux/u_mux/Y]
    set_clock_uncertainty -setup 54.6 [get_clocks half_chain$chain]
    set_clock_uncertainty -hold  8.0  [get_clocks half_chain$chain]
}

# The chains' delay-line register files have a typical Liberty view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Chain boundary
# ----------------------------------------------------------------------------
# The boundary paths now end and start at the chains' half registers, on
# their true clocks, so the multicycles that the chains' Liberty views need
# are taken out again.
unset_path_exceptions -setup -through [get_pins {u_chain*/cfg_* u_chain*/tone_*}] -to [get_clocks sym]
unset_path_exceptions -hold  -through [get_pins {u_chain*/cfg_* u_chain*/tone_*}] -to [get_clocks sym]
unset_path_exceptions -setup -through [get_pins u_chain*/tx_*] -to [get_clocks half]
unset_path_exceptions -hold  -through [get_pins u_chain*/tx_*] -to [get_clocks half]
