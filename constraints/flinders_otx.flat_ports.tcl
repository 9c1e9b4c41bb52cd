# ============================================================================
# flinders_otx.flat_ports.tcl    Port reference of the top in flat timing
# ============================================================================
# Sourced by the flat constraints before the top's own. The top's port
# budgets count from the register whose clock arrival lies nearest the mean
# of the top's own registers (signoff's at_mean_arrival). With the chains'
# netlists linked in, that mean would take in some 40,000 chain registers,
# whose arrival lies about 80 ps later behind the trunk, and move every port
# budget of the top. This reference leaves the chains' registers out, and
# otherwise ranks the registers as at_mean_arrival does.

proc otx_port_reference {clock} {
    set gaps {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set own [dict filter $pins script {pin time} {
            expr {![string match {u_chain[0-3]/*} [get_full_name $pin]]}
        }]
        if {![dict size $own]} continue
        set mean [::clock_arrival::mean $own]
        dict for {pin time} $own { dict lappend gaps $pin [expr {abs($time - $mean)}] }
    }
    if {![dict size $gaps]} { return [list -clock $clock] }
    set ranked [lmap {pin gap} $gaps { list [tcl::mathfunc::max {*}$gap] [get_full_name $pin] $pin }]
    list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}
