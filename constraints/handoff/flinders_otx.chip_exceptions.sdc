# ============================================================================
# flinders_otx.chip_exceptions.sdc    Block boundary multicycles for chip timing
# ============================================================================
# For a chip that times flinders_otx by its Liberty views in functional mode.
# Set otx_instance to the block's instance path and otx_sym_clock to the
# chip clock that reaches its clk_sym pin, then source this file after the
# chip's clocks. A chip that times the block flat needs none of it.

set otx_pins_link_in  [get_pins [lmap pin {cb_data* cb_valid cb_last cb_end} {string cat $otx_instance/ $pin}]]
set otx_pins_link_out [get_pins [lmap pin {cb_ready cb_phase} {string cat $otx_instance/ $pin}]]
set otx_pins_east     [get_pins [lmap pin {tx*_iq* tx*_valid tx_phase} {string cat $otx_instance/ $pin}]]

# ----------------------------------------------------------------------------
# Coded-bit link, quarter
# ----------------------------------------------------------------------------
# The views time the link pins against clk_sym, but the block captures and
# launches them with its quarter registers, which the sync rule keeps in
# phase with the encoder's quarter clock. A link path therefore takes one
# quarter cycle, four sym cycles.
set_multicycle_path -setup -end 4 -through $otx_pins_link_in -to [get_clocks $otx_sym_clock]
# Hold returns to the launch edge, as between two quarter registers.
set_multicycle_path -hold  -end 3 -through $otx_pins_link_in -to [get_clocks $otx_sym_clock]

# cb_ready and cb_phase leave the block's quarter registers on a quarter
# edge, so the launch edge lies three sym cycles before the one the view
# suggests.
set_multicycle_path -setup -start 4 -from [get_clocks $otx_sym_clock] -through $otx_pins_link_out
# Hold stays on the capture edge, as between two quarter registers.
set_multicycle_path -hold  -start 3 -from [get_clocks $otx_sym_clock] -through $otx_pins_link_out

# ----------------------------------------------------------------------------
# Converter buses, half
# ----------------------------------------------------------------------------
# The tx buses and tx_phase leave the chains' and the top's half registers,
# in phase with the converter's half clock, so the launch edge lies one sym
# cycle before the one the view suggests.
set_multicycle_path -setup -start 2 -from [get_clocks $otx_sym_clock] -through $otx_pins_east
# Hold stays on the capture edge, as between two half registers.
set_multicycle_path -hold  -start 1 -from [get_clocks $otx_sym_clock] -through $otx_pins_east
