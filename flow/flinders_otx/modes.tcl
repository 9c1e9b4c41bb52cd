# ============================================================================
# modes.tcl    The top's constraints for repair: both modes, scan input hold
# ============================================================================

# Both modes at both corners, as at the chain (flow/common/modes.tcl).
source [file join [file dirname [info script]] .. common modes.tcl]

# In shift mode the top's scan inputs count from the mean clock arrival of
# all its registers, which the sym registers set, while the first register
# of each of the top's own chains may sit on the half, quarter or fabric
# tree, up to 110 ps later. The hold of these paths rests on the difference
# of two trees: sign-off of R08 missed the hold from scan_in[51] to
# u_reader1/tone_coef1[15] by 17.9 ps after global route had left it 10.4 ps
# of slack. Part of that gap was the port reference, which the flow then
# picked before the wires had parasitics. Repair here still aims 30 ps
# further at these ports, as margin for the two trees. The sign-off
# constraints are unchanged.
foreach mode {shift_slow shift_fast} {
  set_mode $mode
  set ::port_reference_scenes [list $mode]
  set_input_delay {*}[otx_port_reference scan] -min -30 [get_ports scan_in*]
}
set_mode func
