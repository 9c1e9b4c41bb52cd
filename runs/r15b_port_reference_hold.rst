.. ===========================================================================
.. r15b_port_reference_hold.rst    Port references and routed hold repair
.. ===========================================================================

R15b Port References and Routed Hold Repair
===========================================

In R13 the top's worst hold was +1.2 ps, in shift mode at the fast corner
from the port ``hwrite`` to ``u_ahb/request_write``, while the layout flow
repairs hold to a margin of 10 ps. This record gives the cause, the fix in
the layout flow, and the layout runs that judged it on R13's placement of
both levels. It is not a ``make signoff`` run.

1 Cause
-------

The path was timed on R13's routed top in two timer sessions, each with
the extracted SPEF. With the shift constraints and the fast corner alone,
as the sign-off reads them, the slack was +1.5 ps; the port's reference
register was ``u_core_registers/u_underruns/count[0]``, whose clock arrives
at 285.0 ps. Loaded as the layout flow loads them, the constraints named
``u_coef1/access_read_data[0]`` instead, whose clock arrives at 302.0 ps,
and the slack was 17 ps larger. The rest of the path agreed within 0.5 ps.

The constraints pick the register nearest the mean clock arrival
(``at_mean_arrival``) when they are read. The flow read them in two ways
that the sign-off does not:

* The shift scenes were defined just before the shift constraints were
  read, and had no parasitics yet, and at global route the hook read every
  constraint before any estimate. The pick was made on ideal wires.
* With both corners loaded, one register served both, the one whose worst
  distance from the two means was least. The sign-off picks at each corner
  alone. On R13's top this put the functional sym reference 5.5 ps from the
  fast mean and 9.3 ps from the slow one.

2 Fix
-----

``flow/common/modes.tcl`` now defines every scene first and gives each
scene wires (the placement estimate, or the extracted SPEF after routing)
before a constraint is read. Shift mode has a mode for each corner, and
functional mode a fast mode of its own beside the default one, which stays
the mode of commands. The constraints call ``otx_port_reference``, which
the flow defines as the nearest register to the mean at the scenes of the
mode being read, and which otherwise falls back to ``at_mean_arrival``; the
chain's constraints now call it too, so the sign-off's reading is
unchanged.

With the references matched, the chain's ``scan_in[6]`` path to a delay-line
register read +0.4 ps at sign-off: global route had left it just over 10 ps
on estimated wires, and routing moved its two clock leaves apart. The
detailed route stage therefore ends with a hook (``hold_eco.tcl`` here,
``flow/common/routed_repair.tcl`` since R16, which repairs setup too) that
extracts the routed level as the sign-off does, times every mode on it,
repairs hold to the flow's margin, and routes the changed nets again.

3 Results
---------

Both levels were laid out again from their clock tree stage on R13's
placement (4 threads), and timed by the sign-off command's slack group.
The routed repair added 1,116 hold buffers at the chain (2,160 nets routed
again) and 163 at the top (325 nets), with no router violation at either
level. Its own reading on the extracted wires went from +0.01 to +12.31 ps
at the chain and from +7.61 to +16.27 ps at the top. The sign-off figures
are listed in the table below (ps, worst over modes and corners).

=====================  =======  ============  ============
Figure                 R13      References    With routed
                                alone         repair
=====================  =======  ============  ============
chain setup            +41.5    +35.5         +35.5
chain hold             +7.8     +0.4          +12.3
top setup              +26.7    -             +36.9
top hold               +1.2     -             +16.0
=====================  =======  ============  ============

Every mode and corner of both levels then keeps more than 10 ps of hold by
the sign-off's reading. The top was timed with the chain's shift views in
shift mode (section 4). The chain's setup came out 6 ps lower in both
builds, on a butterfly path of the transform, and the cause of that was
not looked into. A dash marks a figure that was not measured.

4 Chain Views in Shift Mode
---------------------------

The sign-off command takes one timing model of a hardened block for each
corner, so the top's shift mode had read the chain's functional models.
The command also takes a list of corners for each mode, each corner with
its own Liberty. In a scratch copy of the configuration on R13's build,
shift mode was given corners of its own, ``SS_shift`` and ``FF_shift``
with the kit's cells of the same corner and the chain's shift models, and
functional mode kept ``SS``, ``TT`` and ``FF``. The slack group then read
``otx_chain_shift_slow.lib`` and ``otx_chain_shift_fast.lib`` in shift mode
and the functional models in functional mode. Every setup and hold figure
equalled R13's; only the chain pins' pulse width and minimum period in shift
mode changed, as the shift models give the scan clock. The corner, clock,
electrical, parasitics, constraint, exception, power and drop checks passed
with the new corners. A first try that gave the corner list to shift mode
alone timed functional mode at the shift corners too, and failed its
minimum period there. The configuration of release 1.1 takes the corners,
with ``TT_shift`` as well, so that shift mode keeps its typical corner.

5 Not Run
---------

On these builds only the slack, clock and routing groups of the sign-off
command ran. The whole sign-off of the change is the release run.
