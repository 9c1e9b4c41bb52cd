.. ===========================================================================
.. r07_chain_grid.rst    Chain power grid for the static drop
.. ===========================================================================

R07 Chain Power Grid
====================

The whole sign-off run of the R05 chain measured its static drop at the
workload's power for the first time. The chain draws 71.5 mW, of which
46.3 mW is in its six memories: 8.0 mW for each delay-line memory and
7.6 mW for each output-buffer memory, their Liberty power with the
specification's 2 and 3 mW added. VDD passed at 1.35% (9.4 mV) and VSS
failed the chain's limit of 1.5%::

  fail drop/VSS: 1.7959 % (at most 1.5), 12.6 mV at u_xform/u_delay01/u_macro (33.394, 121.92)

1 Cause
-------

The six worst nodes were the six memories, the delay-line memories
first. Logic cells dropped 4.6 mV at most and 0.34 mV at the median. A
memory's supply is on M4 and is reached only through the M5 straps that
cross it. With M5 straps at a pitch of 5.4 um, the 8.36 um wide delay-line
memory ``u_delay01`` was crossed by two VDD straps (one at its edge, with a
single cut to each pin) and by a single VSS strap, so all of its 8 mW
passed through one column of 19 vias and one M5 strap on VSS.

2 Change
--------

The M5 and M6 straps now run at a pitch of 2.7 um (``flow/otx_chain/pdn.tcl``).
Three straps of each net cross every memory, each M5 strap meets an M6
supply pin every 2.7 um, and the chain's supply pins double from 25 to 50
a net. The strap offset search keeps the memory pin edges 2.2 um clear at
the new pitch. Variants were compared first on the routed chain with the
flow's own drop analysis at its default activity, which is far above the
workload's.

=====================================  ==============  ==============
Grid                                   VDD (mV)        VSS (mV)
=====================================  ==============  ==============
M5 5.4 um, M6 5.4 um (R05)             28.1            29.5
M5 2.7 um, M6 5.4 um                   17.2            17.7
M5 1.8 um, M6 5.4 um                   12.6            13.5
M5 2.7 um, M6 2.7 um                   15.3            15.9
=====================================  ==============  ==============

The pitch of 1.8 um was not taken, because it left the memory pin edges
only 0.47 um from a strap pair.

3 Result
--------

The chain was taken through the flow again from the power grid
(``make final-otx_chain views-otx_chain``) and routed with no violation.
Sign-off was run for ``ir``, ``power``, ``grid``, ``routing`` and ``slack``
on a trial layout of this grid, whose final database and DEF are identical
to those that the Makefile then built. All five passed item by item and
failed only on pending rows that no longer cover a failure. The table
below compares the two grids, R05 from the whole run.

==========================  ==============  ==============
Figure                      R05             R07
==========================  ==============  ==============
drop on VDD (%)             1.35            0.66
drop on VSS (%)             1.80            0.62
power (mW)                  71.5            71.2
setup, slow corner (ps)     +39.7           +29.6
hold, fast corner (ps)      +8.0            +9.8
router violations           0               0
signal wire (um)            252,888         250,480
==========================  ==============  ==============

Setup lost 10 ps with the new placement. The clock report still meets the
chain's windows, with sym at 315.7 to 330.2 ps and half at 331.1 to
346.7 ps at the slow corner.

Not run on this layout: DRC, LVS, equivalence, the gate-level bench and
the other checks of a whole run. The chain's abstract and timing views were
written again, so the top was rebuilt on them (R06). The M6 supply pins
doubled, and the top's M7 straps join each of them.
