.. ============================================================================
.. integration.rst    Integration notes for the chip team
.. ============================================================================

==============================
Flinders-OTX Integration Notes
==============================

1 Block
=======

Flinders-OTX is delivered as one hardened block, ``flinders_otx``, that
contains four placed copies of the hardened chain ``otx_chain``. The block is a
rectangle three times as tall as wide, planned at 164 x 492 um until the first
synthesis fixes it (Flinders-OTX Specification, section 5). It routes signals
on M1 to M7 and carries its supply grid up to M9. The encoder connects on the
west edge, the converter interface on the east edge and the AHB-Lite fabric
on the north edge. Ports, registers and behaviour are defined in the
Flinders-OTX Interface.

2 Clocks and Start-Up
=====================

2.1 Clock Inputs
----------------

The block needs three clocks. ``clk_sym`` (1.1 GHz) comes from the modem PLL and
is the source of the block's half and quarter clocks. ``clk_fabric`` (200 MHz) is
asynchronous to it. ``clk_scan`` (100 MHz) is used in shift mode only, with
``scan_mode`` held at 1. In functional mode ``scan_mode`` and ``scan_en`` must be
0.

2.2 Sync
--------

One sync pulse from the clock controller sets the phase of every divider in
the block. It must also set the encoder's quarter clock and the converter's
half clock, by the same rule, so that all copies of a divided clock rise on
the same sym edges. The pulse is one sym cycle high, and pulses are at least
8 sym cycles apart. The block honours a sync only while no packet is active.
A sync during a packet is ignored and counted in SYNCS_IGNORED, because
moving the phase in mid-packet would break the air timing. A neighbour that
honours the same pulse then moves away from the block's phase, which the
phase outputs show (section 3). The clock controller should therefore sync
only between packets, or while ``rst_n`` is low.

2.3 Start-Up Sequence
---------------------

The start-up sequence is as follows:

1. Start ``clk_sym`` and ``clk_fabric`` with ``rst_n`` and ``rst_fabric_n`` low.
2. Send one sync pulse.
3. Keep ``rst_n`` low for at least 8 sym cycles after the pulse, while the
   dividers settle.
4. Raise ``rst_n``. ``rst_fabric_n`` can rise at any time.
5. Wait until ``tx_phase`` toggles, which shows that the core has left reset.
   STATUS bit 1 reads 1 once the phase has been set.
6. Load the precoding memories and SETTINGS over AHB.
7. Start the first packet on the link.

Before the first sync the divider phase is arbitrary. Later resets keep the
phase, so they need no new sync.

3 Phase Outputs
===============

``cb_phase`` and ``tx_phase`` give the phase of the block's quarter and half
clocks at the boundary. Each toggles at every rising edge of its clock and is
0 while its domain is in reset. The encoder and the converter interface
compare them with their own copies of the divided clocks.

A neighbour that samples ``cb_phase`` with its own quarter clock sees it
alternate at every edge when both clocks are in phase. A neighbour with a sym
clock finds the block's quarter rising edges as the sym edges just before
each change of ``cb_phase``. ``tx_phase`` works the same way on half. A
mismatch means that the two dividers were not set by the same sync, and it is
cleared by a sync between packets. Across a ``rst_n`` the outputs stop at 0 and
then resume with the same phase.

The link budgets of section 5 assume that the encoder's quarter clock is in
phase with the block's. The converter budgets assume the same of the half
clock.

4 Reset Sequencing
==================

The block has two independent resets, and neither needs the other. Their
effects are defined in the Interface, section 10. The points that matter for
integration are these:

* ``rst_n`` can be asserted at any time. A low pulse of one sym cycle or more
  gives a full reset of at least 8 sym cycles inside the block. The packet in
  flight is abandoned, and ``cb_ready`` and ``tx*_valid`` fall within 12 sym
  cycles.
* SETTINGS and the counters return to 0 on ``rst_n``, so firmware writes
  SETTINGS again before the next packet. The precoding memories keep their
  contents.
* During ``rst_n`` every AHB access except to ID gets ERROR. ID can be read to
  probe the block.
* ``rst_fabric_n`` resets only the AHB slave. A packet in flight continues.
* The core leaves reset at most 32 sym cycles after ``rst_n`` rises. The AHB
  slave serves transfers from the fourth fabric edge after ``rst_fabric_n``
  rises.

5 Port Budgets
==============

5.1 Block Ports
---------------

The block's port budgets are listed below. Each delay counts from the mean
clock arrival at the block's port registers. Every port is driven by a
BUFx2_ASAP7_75t_R and loaded with 4 fF. Setup uncertainty is 3% of each
period, and hold uncertainty 8 ps.

======  =======  ==========  ===========  ====================================================
Edge    Clock    Input (ns)  Output (ns)  Ports
======  =======  ==========  ===========  ====================================================
west    quarter  1.64        1.64         cb_data, cb_valid, cb_last, cb_end, cb_ready, cb_phase
west    sym      0.36                     sync
north   fabric   2.0         2.0          AHB-Lite (hsel to hresp)
east    half                 0.91         tx0 to tx3 buses, tx_phase
======  =======  ==========  ===========  ====================================================

``rst_n`` and ``rst_fabric_n`` are asynchronous. The scan ports are timed in
shift mode only.

5.2 Chain Pins
--------------

The chain's pin budgets split each path between the top and the chain. They
are listed below, against the chain's own clocks.

=======  ==========  ===========  =============  ===========================
Clock    Input (ns)  Output (ns)  Chain's share  Pins
=======  ==========  ===========  =============  ===========================
half     1.00                     0.76 ns        tone and cfg pins
sym      0.60                     0.28 ns        sync, strobe, rst_sync
half                 1.00         0.76 ns        tx_iq, tx_valid
scan     3.00        3.00                        scan_in, scan_out, shift only
=======  ==========  ===========  =============  ===========================

The tone path runs from a reader register in the top to a chain port
register in one half cycle (1.818 ns). The top's part covers clock to output
and a route of up to one chain height plus the top column, about 170 um. The
chain's share is what is left after 55 ps of setup uncertainty.

The sync, strobe and reset paths run from the top's distribution registers
to capture registers beside the chain's clock pin in one sym cycle (0.909 ns).
The longest route, to u_chain0 or u_chain3, is about 210 um, so the top takes
0.60 ns. The chain's capture registers sit at the pin.

The tx output delay of 1.00 ns is the block's 0.91 ns plus 0.09 ns for the
port buffer and the short route across the 4 um east margin. The chain keeps
0.76 ns for clock to output and its own route to the east edge.

6 Multicycle Paths
==================

6.1 At the Chain Boundary
-------------------------

The chain's timing views time every pin against ``clk_sym``, although its port
registers run on the chain's half clock. The divider phase rule keeps that
clock in phase with the top's half clock, so the true paths take one half
cycle, 1.818 ns. Against the view the timer would use the nearest sym edge,
0.909 ns. At the east port that leaves 0.909 - 0.91 - 0.055 ns before any
delay, so all 644 bus pins would fail. The top's constraints therefore carry
the exceptions below, each with its reason beside it.

=====  ====  ==================  =====================================================
Setup  Hold  Counted in          Path
=====  ====  ==================  =====================================================
2      1     capture clock, sym  top half registers to the chain's tone and cfg pins
2      1     launch clock, sym   chain's tx_iq and tx_valid pins to the top's tx ports
=====  ====  ==================  =====================================================

Each setup multicycle has its hold multicycle. A setup multicycle alone
would move the hold check one sym cycle later, to +0.909 ns, and hide real
hold violations. The sync, strobe and reset pins are true one-sym-cycle paths
and carry no exception.

The exceptions rest on the dividers being in phase. The testbench asserts
that every divider is in phase after a sync, and flat timing across both
levels checks these paths with the true clocks in every mode and corner.

6.2 At the Block Boundary
-------------------------

The block makes its half and quarter clocks inside, so its timing views time
the link and converter ports against its clock input ``clk_sym``. A chip that times the block by its
views needs the same kind of exception on those paths, as listed below. A
chip that times the block flat, with the generated clocks, needs none.

=====  ====  ==================  =====================================================
Setup  Hold  Counted in          Path
=====  ====  ==================  =====================================================
4      3     capture clock, sym  encoder quarter registers to cb_data, cb_valid, cb_last, cb_end
4      3     launch clock, sym   cb_ready and cb_phase to encoder quarter registers
2      1     launch clock, sym   tx buses and tx_phase to converter half registers
=====  ====  ==================  =====================================================

7 Floorplan Constraints
=======================

The block's floorplan places the chains and pins as follows. Chip-level
routing must stay clear of the block's layers and area.

* The four chains stand in a column on the east side, north to south u_chain0
  to u_chain3, all in R0, with 8 um channels between them (the limit is 10 um).
  The top column is 55 um wide on the west side.
* The coded-bit, clock, sync, reset and scan pins sit at mid-height on the west
  edge. The AHB pins sit on the north edge. Each east bus leaves in front of
  its chain, and ``tx_phase`` at mid-height of the east edge.
* Chains use M1 to M6 inside their outlines. The top may cross a chain only
  on M7. The block uses no signal layer above M7.
* Chain supply pins are M6 straps, joined by the top's M7 straps. The top's
  grid reaches M9 and expects bumps at 50 um pitch. The static drop budget is
  1.5% for the block's top level and 1.5% for the chains (Specification,
  section 7).
* The sym trunk reaches the four chain clock pins with equal delay, 250 ps of
  the insertion budget. ``clk_sym`` enters at mid-height of the west edge and
  must not be moved without rebalancing the trunk.

8 Hand-Off Views
================

The views of both levels are built from a clean checkout by ``make
handoff``, which ``make all`` and ``make signoff`` end with, and are
gathered in ``build/handoff/LEVEL``. They are listed below.

============  ======================================================  =====================================
View          Content                                                 File
============  ======================================================  =====================================
GDS           layout; the block's holds the four chains merged        ``LEVEL.gds``
LEF           abstract with pins, supply pins and obstructions        ``LEVEL.lef``
Liberty       timing model in functional mode at the slow, typical    ``lib/LEVEL_CORNER.lib``
              and fast corners
Liberty       timing model in shift mode at the same corners          ``lib/LEVEL_shift_CORNER.lib``
netlist       routed Verilog netlist; the block's names the chains    ``LEVEL.v``
              as cells
SPEF          parasitics of the routed level, its own nets only       ``LEVEL.spef``
SDC           constraints by mode, with the reason of every           ``LEVEL.func.sdc``,
              exception                                               ``LEVEL.shift.sdc``
============  ======================================================  =====================================

Each timing model is written in a session of its own, with one corner and
one mode loaded, from the constraints without their port driver, because
the model would otherwise count the driver into every arc. The block's
models are written on the chain's models of the same mode and corner. In
shift mode a model times every pin against the scan clock, which enters the
block at ``clk_scan`` and a chain at ``clk_sym``. The SPEF holds one set of
RC values, which the flow's extraction uses at every corner.

The block's own sign-off times the chains by their functional models in
both modes, since it takes one model of a hardened block for each corner.
Flat timing across both levels checks the chain boundary in shift mode on
the true clocks.

The SRAM macros have typical Liberty only, and timing near them is derated by
10%, so figures near a macro are estimates. Figures that still rest on the
plan rather than on a run are listed in the Specification, section 9.
