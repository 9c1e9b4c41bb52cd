.. ===========================================================================
.. r17_fabric_reset.rst    AHB slave mend, first sign-off run
.. ===========================================================================

R17 AHB Slave Fabric Reset
==========================

R17 is the first layout and sign-off run on the AHB slave's mend (commit
``a26bc85``), the one change to the RTL since its freeze at ``16c8c93``.

1 Cause and Fix
---------------

The slave's state machine stayed in its reset branch while the
synchronized fabric reset was high, which covers the whole time that
``rst_fabric_n`` is low and the two fabric edges after it rises. Every
address phase taken then was dropped, and the output multiplexer answered it
OKAY from the reset values. On a bus with a second slave, where ``hready``
is not the block's own ``hreadyout``, a SETTINGS write at either of the
first two edges after the rise, or while the pin was low, was lost, and a
read returned 0 with OKAY. The multiplexer also drove ``hreadyout``,
``hresp`` and ``hrdata`` from the synchronizer's asynchronously cleared
output and from the pin itself, so they changed between fabric edges.

The slave now takes the synchronizer's output through two more flops
(``u_ahb/u_reset_bus_sync``), answers every transfer taken while it sees the
reset with the two-cycle ERROR, ends an access of its own in its wait
states with ERROR, and drives the three outputs from its registers. The
testbench models a second slave on the bus and checks every transfer taken
around ``rst_fabric_n`` (commit ``b657bd5``). On the RTL before the mend
its fabric reset run fails with 20 errors, among them::

  fabric reset: SETTINGS write at fabric edge 9 after rst_fabric_n falls got OKAY, not ERROR
  fabric reset: SETTINGS read at fabric edge 10 after rst_fabric_n falls got OKAY with 0x00000000, the register holds 0x00001202
  fabric reset: SETTINGS write at fabric edge 1 after rst_fabric_n falls got OKAY, but SETTINGS reads 0x00001202, not 0x00002010

and all twelve runs pass on the mend. The project's new check
(``make check-bus-paths``) searches the top netlist for any path, with the
synchronizer's clear arcs enabled, from ``rst_fabric_n`` or the
synchronizer's flops to the AHB outputs:

=============================  ==================  ==================
Netlist                        from rst_fabric_n   from synchronizer
=============================  ==================  ==================
synthesized, before the mend   39                  70 (max), 70 (min)
routed, R17                    0                   0
=============================  ==================  ==================

2 Run
-----

A clean clone of commit ``db39db5`` ran ``make signoff
SIGNOFF_ARGS=--record`` at 8 layout threads from an empty build folder,
starting at 15:56 UTC on 2026-12-22. Both levels came out byte-identical to
the same commit's layout in the main build (top ``6_final.v`` sha256
``ad6e13ea90d6``, chain ``1dcdbfa216e3``); the chain is R16's chain, whose
hand-off constraints came out unchanged. On that build the sign-off
command's timing groups passed at the top (42 slack items), and the
chain's sign-off passed every group it reached before the stop.

The skew report on the same build failed at the slow corner::

  chain3_sym     sym   8729     569.9     596.3      26.4    595    100  insertion over, skew met
  over: insertion of chain3_sym is 596.3 ps at u_chain3/u_gear_in/group_data[66]$_DFF_P_/CLK, over 595

The top's trunk loop had added one BUFx4_ASAP7_75t_R and ended at a mean
chain pin arrival of 320.5 ps at placement, 5.5 ps over its target of 315,
since the trunk's delay comes in whole buffers; after routing the chains'
sym registers read 562.7 to 596.3 ps (R16: 553.2 to 584.6). The run was
stopped during the chain's sign-off, at 16:09, and nothing of it was
recorded in ``signoff.csv``.

The trunk target was lowered to 310 ps (``d57f3ca``): the loop then adds
one BUFx4_ASAP7_75t_L and ends at 307.9 ps, and on the routed top the skew
report passes at both corners with the chains' sym registers at 552.3 to
581.4 ps. That layout is R18's.
