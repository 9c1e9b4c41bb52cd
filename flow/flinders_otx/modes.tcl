# ============================================================================
# modes.tcl    The top's constraints for repair: both modes, scan input hold
# ============================================================================

# Both modes at both corners, as at the chain (flow/common/modes.tcl).
source [file join [file dirname [info script]] .. common modes.tcl]

# In shift mode the top's scan inputs count from the mean clock arrival of
# all its registers, which the sym registers set, while the first register
# of each of the top's own chains may sit on the half, quarter or fabric
# tree, up to 110 ps later. The hold of these paths rests on the difference
# of two trees, which the estimates at global route read up to 28 ps off the
# extracted layout: sign-off of R08 a missed hold from scan_in[51] to
# u_reader1/tone_coef1[15] by 17.9 ps after global route had left it 10.4 ps
# of slack. Repair here therefore aims 30 ps further at these ports. The
# sign-off constraints are unchanged.
set_mode shift
set_input_delay {*}[otx_port_reference scan] -min -30 [get_ports scan_in*]
set_mode func
