.. ============================================================================
.. integration.rst    Integration notes for the chip team
.. ============================================================================

==============================
Flinders-OTX Integration Notes
==============================

1 Block
=======

Flinders-OTX is delivered as one hardened block, ``flinders_otx``, that
contains four placed copies of the hardened chain ``otx_chain``. The block is
193.860 x 581.580 um, three times as tall as wide, and each chain is
130.464 x 137.160 um (Flinders-OTX Specification, section 9.3). The block
routes signals on M1 to M7 and carries its supply grid up to M9. The encoder
connects on the west edge, the converter interface on the east edge and the
AHB-Lite fabric on the north edge. Ports, registers and behaviour are defined
in the Flinders-OTX Interface.

2 Clocks and Start-Up
=====================

2.1 Clock Inputs
----------------

The block needs three clocks. ``clk_sym`` (1.1 GHz) comes from the modem PLL
and is the source of the block's half and quarter clocks. ``clk_fabric``
(200 MHz) is asynchronous to it. ``clk_scan`` (100 MHz) is used in shift mode
only. In functional mode ``scan_mode`` and ``scan_en`` must be 0, and in shift
mode both must be 1.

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
4. Raise ``rst_n``. ``rst_fabric_n`` can rise at any time, and AHB transfers
   are served from the fifth fabric edge after it rises.
5. Wait until ``tx_phase`` toggles, which shows that the core has left reset.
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
  While the slave is in reset, every transfer gets ERROR, so none is lost
  (Interface, section 10.2).
* The core leaves reset at most 32 sym cycles after ``rst_n`` rises. The AHB
  slave serves transfers from the fifth fabric edge after ``rst_fabric_n``
  rises.

5 Port Budgets
==============

5.1 Block Ports
---------------

The block's port budgets in functional mode are listed below. Every input is
driven by a BUFx2_ASAP7_75t_R and every output is loaded with 4 fF. Setup
uncertainty is 3% of each period, and hold uncertainty 8 ps. All minimum
delays are 0.

======  =======  ==========  ===========  ====================================================
Edge    Clock    Input (ns)  Output (ns)  Ports
======  =======  ==========  ===========  ====================================================
west    quarter  1.64        1.64         cb_data, cb_valid, cb_last, cb_end, cb_ready, cb_phase
west    sym      0.36                     sync
north   fabric   2.0         2.0          AHB-Lite (hsel to hresp)
east    half                 0.91         tx0 to tx3 buses, tx_phase
======  =======  ==========  ===========  ====================================================

``rst_n`` and ``rst_fabric_n`` are asynchronous. Each reaches only its reset
synchronizer, and its wire delay is bounded to one cycle of the clock it
resets, 0.909 ns and 5.0 ns, with no hold check. The AHB outputs come from
fabric registers, so no path leads from ``rst_fabric_n`` to them. The scan
ports carry no data in functional mode and are bounded to 0.909 ns in the same
way. In shift mode every data port, the scan ports included, has a budget of
4.0 ns in and out against the scan clock.

5.2 Chain Pins
--------------

The chain's pin budgets split each path between the top and the chain. The
external share is the chain's port delay, and the chain keeps what is left of
the period after the setup uncertainty of the capturing clock. The split that
was signed off is listed below, against the chain's own clocks.

==============================  =====  ===========  =============  ==================
Pins                            Clock  Period (ns)  External (ns)  Chain's share (ns)
==============================  =====  ===========  =============  ==================
tone_*, cfg_* (input)           half   1.818        0.90           0.863
sync, strobe, rst_sync (input)  sym    0.909        0.45           0.432
tx_iq, tx_valid (output)        half   1.818        1.00           0.763
scan_in, scan_out (functional)  sym    0.909        0.45           0.432
every data pin (shift)          scan   10.0         4.5            5.2
==============================  =====  ===========  =============  ==================

Both levels clock their registers inside the same arrival windows
(Specification, section 6.1), so the split needs no term for clock skew
between them. The tone and configuration pins are driven by the readers and
settings registers, which sit level with the boundary between two chains.
No route from them is longer than one chain height plus the top column,
about 190 um, so the top keeps half of the half cycle. The sync, strobe and
reset pins are driven by the distribution registers at mid-height of the
west edge. The longest route, to the middle of u_chain0 or u_chain3, is
about 260 um, and the top again keeps half of the sym cycle. The tx output
delay of 1.00 ns is the block's 0.91 ns plus 0.09 ns for the port buffer and
the route across the 7.7 um between the chains' east edges and the block's.
The chain's scan chains start and end on sym or half registers, which both
meet a sym budget, so the scan pins take the sym controls' 0.45 ns. In shift
mode the top's 4.0 ns tester budget grows by 0.5 ns across the top.

5.3 Port References
-------------------

Every budget of both levels counts from the clock's arrival at one reference
register of the level, the register whose arrival lies nearest the mean
arrival of that clock's registers at the slow, typical and fast corners.
Memories, dividers and clock gates are not counted. The hand-off SDC names
that register with ``-reference_pin``, and gives the mean arrival and the
register's distance from it beside each. A chip timer then needs no script
beyond the SDC, and a budget still counts from the same register when the
chip's clock tree lies ahead of the block's. The reference registers are
measured again on every layout.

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
the link and converter ports against its clock input ``clk_sym``. A chip that
times the block by its views needs the same kind of exception on those paths,
as listed below. A chip that times the block flat, with the generated clocks,
needs none.

=====  ====  ==================  =====================================================
Setup  Hold  Counted in          Path
=====  ====  ==================  =====================================================
4      3     capture clock, sym  encoder quarter registers to cb_data, cb_valid, cb_last, cb_end
4      3     launch clock, sym   cb_ready and cb_phase to encoder quarter registers
2      1     launch clock, sym   tx buses and tx_phase to converter half registers
=====  ====  ==================  =====================================================

The exceptions are delivered as ``flinders_otx.chip_exceptions.sdc``, for
functional mode. It is sourced after the chip's clocks, with the Tcl variable
``otx_instance`` set to the block's instance path and ``otx_sym_clock`` to the
chip clock at its ``clk_sym`` pin. In shift mode the views time every pin
against the scan clock, and these paths need no exception. The encoder's
quarter clock and the converter's half clock must follow the divider phase
rule of section 2.2.

7 Floorplan Constraints
=======================

The block's floorplan places the chains and pins as follows. The block's
abstract obstructs M1 to M9 over its whole outline, so chip-level signal
routing must go around it.

* The four chains stand in a column on the east side, north to south u_chain0
  to u_chain3, all in R0, at a pitch of 145.2 um, which leaves channels of
  8.04 um between them (the floorplan allows 8 to 10 um). Their west edges
  stand 55.728 um from the block's west edge, and the top's own logic and
  macros fill the column west of them.
* The clock, sync and reset pins, ``clk_fabric`` and ``rst_fabric_n``
  included, sit within 4 um of mid-height on the west edge. The coded-bit and
  scan pins sit within 80 um of mid-height on the same edge. The AHB pins sit
  on the north edge above the top column. Each east bus leaves in front of
  its chain, and ``tx_phase`` leaves at mid-height of the east edge. Pins are
  on M4 at the west and east edges and on M5 at the north edge.
* Chains use M1 to M6 inside their outlines. The top may cross a chain only
  on M7. The block uses no signal layer above M7.
* Chain supply pins are M6 straps, joined by the top's M7 straps. The block's
  supply pins are M9 straps, and the top's grid expects bumps at 50 um pitch.
  The static drop budget is 1.5% for the block's top level and 1.5% for the
  chains (Specification, section 7.2).
* The sym trunk reaches the four chain clock pins with equal delay, 250 ps of
  the insertion budget. ``clk_sym`` enters at mid-height of the west edge and
  must not be moved without rebalancing the trunk.

8 Hand-Off Views
================

8.1 Files
---------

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
SPEF          parasitics of the routed level, its own nets only,      ``LEVEL.spef``
              extracted as the sign-off extracts them
SDC           constraints by mode, with the reason of every           ``LEVEL.func.sdc``,
              exception and the reference registers written out       ``LEVEL.shift.sdc``
SDC           block boundary exceptions for chip timing by the        ``flinders_otx.chip_exceptions.sdc``
              views (section 6.2), block only
============  ======================================================  =====================================

For release 1.0 (commit ``e63bc2f``), run R14's ``make handoff`` wrote the
files in the table below, all from the routed layout of that run.

=====================  =========================================  =========================================
View                   ``build/handoff/otx_chain``                ``build/handoff/flinders_otx``
=====================  =========================================  =========================================
GDS                    ``otx_chain.gds``                          ``flinders_otx.gds``
LEF                    ``otx_chain.lef``                          ``flinders_otx.lef``
Liberty, functional    ``lib/otx_chain_slow.lib``,                ``lib/flinders_otx_slow.lib``,
                       ``lib/otx_chain_typical.lib``,             ``lib/flinders_otx_typical.lib``,
                       ``lib/otx_chain_fast.lib``                 ``lib/flinders_otx_fast.lib``
Liberty, shift         ``lib/otx_chain_shift_slow.lib``,          ``lib/flinders_otx_shift_slow.lib``,
                       ``lib/otx_chain_shift_typical.lib``,       ``lib/flinders_otx_shift_typical.lib``,
                       ``lib/otx_chain_shift_fast.lib``           ``lib/flinders_otx_shift_fast.lib``
netlist                ``otx_chain.v``                            ``flinders_otx.v``
SPEF                   ``otx_chain.spef``                         ``flinders_otx.spef``
SDC                    ``otx_chain.func.sdc``,                    ``flinders_otx.func.sdc``,
                       ``otx_chain.shift.sdc``                    ``flinders_otx.shift.sdc``
chip exceptions        none                                       ``flinders_otx.chip_exceptions.sdc``
=====================  =========================================  =========================================

The netlists are those of R13, byte for byte (SHA-256 prefixes
``d32ef261900c`` and ``23cb16fb1ac3``), and the SDC files equal those
committed in ``constraints/handoff``.

Release 1.1 (commit ``0cebb87``) delivers the same files from the layout of
run R16 (netlist SHA-256 prefixes ``1dcdbfa216e3`` for the chain and
``f9b09cc45f87`` for the block), with the SDC files generated again on that
layout. Release 1.2 delivers them from the layout of run R19 (the chain's
netlist R16's, byte for byte, and ``13258d5ef955`` for the block), with the
block's SDC files generated again; the chain's came out unchanged.

The SPEF is extracted from the level's final DEF by OpenROAD's extractor
with the kit's extraction rules and the kit's via resistances
(``flow/common/extract.tcl``), the settings of the sign-off's own
extraction; on the layout of R12 both levels' SPEF equalled the sign-off's
but for the date line. The timing models, the clock and skew reports and
flat timing are made on the same SPEF. The layout flow's own extraction,
which was handed off until R12 and timed the block's worst setup path
10.4 ps slower than the sign-off, now serves the flow's own report only.

Each timing model is written in a session of its own, with one corner and
one mode loaded, from the constraints without their port driver, because
the model would otherwise count the driver into every arc. The block's
models are written on the chain's models of the same mode and corner. In
shift mode a model times every pin against the scan clock, which enters the
block at ``clk_scan`` and a chain at ``clk_sym``.

The block's own sign-off times the chains by their models of the same mode:
its shift mode has corners of its own, each with the chain's shift model.
Until release 1.0 it took the functional models in both modes. Flat timing
across both levels checks the chain boundary in both modes on the true
clocks as well.

The SRAM macros have typical Liberty only, and timing near them is derated by
10%, so figures near a macro are estimates. Figures that still rest on the
plan rather than on a run are listed in the Specification, section 9.

8.2 Constraints
---------------

The hand-off SDC of each level and mode is generated from the sign-off SDC
by ``make handoff-sdc``, which measures the reference registers of section
5.3 on the final layout and writes them into ``constraints/handoff``. The
sign-off SDC finds them itself through a script of the sign-off installation,
which a chip team does not have. Every other line, exceptions and reasons
included, is copied unchanged. The files are generated again after each
layout, before ``make handoff`` copies them.

``make handoff-timing`` reads each level as it is handed off (netlist, SPEF,
macro views, the chain's views at the top and the hand-off SDC) in OpenROAD's
timer, in a session that never loads that script. It times both modes at the
slow and fast corners and fails on an SDC that still names that script, on a
warning while the SDC is read (an object that matches nothing), on an endpoint
or port that is neither timed nor bounded by ``set_max_delay``, and on
negative slack. The worst setup and hold slack must lie within 6 ps of the
sign-off figures. Where the sign-off's own parasitics are at hand, the session
is timed again with them, to the same tolerance. ``make
handoff-timing-demo`` shows that the sign-off SDC, a renamed reference
register and the top's functional SDC without its scan input bound each fail.
``HANDOFF_BUILD=DIR`` points these targets at another build folder, which they
only read.

The worst slack of the layout of run R19 (release 1.2) is compared below in
ps, against that run's sign-off, with the hand-off SDC. The top's shift
runs take the chain's shift views and compare with the sign-off's shift
corners.

============  =====  ======  =========  ========  =========  ========
Level         Mode   Corner  Setup,     Setup,    Hold,      Hold,
                             sign-off   hand-off  sign-off   hand-off
============  =====  ======  =========  ========  =========  ========
otx_chain     func   slow    31.5       31.5      35.1       35.1
otx_chain     func   fast    271.6      270.5     12.4       12.4
otx_chain     shift  slow    4717.9     4717.6    35.1       35.1
otx_chain     shift  fast    4969.1     4972.7    12.4       12.4
flinders_otx  func   slow    24.9       24.9      49.1       49.1
flinders_otx  func   fast    387.6      388.8     15.9       15.9
flinders_otx  shift  slow    898.6      898.6     49.1       49.1
flinders_otx  shift  fast    902.3      902.3     15.9       15.9
============  =====  ======  =========  ========  =========  ========

The internal paths agree exactly. Port paths differ by up to 3.6 ps,
because the hand-off SDC holds one reference register for all corners,
while the sign-off picks one at each corner. Unloaded driver pins, such as
unused memory outputs and tie cells, carry no parasitics in the SPEF. In
R12 the hand-off SPEF was the layout flow's own extraction, which read the
block's worst setup slack 10.4 ps under the sign-off figure.

In shift mode the sign-off SDC holds ``scan_en`` at 1. A timer passes no
clock through a clock gate whose test enable is held at 1, so the hand-off
SDC puts that constant on the scan flops' SE pins instead (and, at the top,
on the chains' ``scan_en`` pins), and bounds what is left of ``scan_en``,
its path to the gates' test enables, by one scan period. The chip holds
``scan_en`` at 1 through shift, as before.

9 Clock Gates
=============

The block gates the clocks of its busy units: the mapper, the two readers,
and in each chain the front end, both gearboxes, the transform and the
output datapath (Specification, section 2.6). Each gate is an instance of
``otx_clock_gate`` around the kit's integrated clock gate, with ``scan_en``
as its test enable, so that every gate passes its clock in shift mode. The
chip must hold ``scan_en`` at 0 in functional mode, where each gate follows
its own enable, and at 1 throughout shift. No gate sits ahead of a divider,
a clock multiplexer or a chain's ``clk_sym`` pin, so the dividers keep their
phase and the chains stay in step.

The gates are internal to the block, and their enable timing (clock-gating
setup and hold) is signed off with the block in both modes at every corner.
A chip that times the block by its views needs nothing more for them. Each
gate sits at the root of its unit's branch, and the clock arrival windows of
the Specification, section 6.1, hold for gated and ungated registers alike.

10 Power
========

The power of the block at the workload and when idle is listed below, before
and after the clock gates, at the typical corner with the activity of the
bench. The workload is the bench's ``workload`` run, back-to-back 64-QAM
packets at P = 192. Idle is the ``idle`` run, 20,000 sym cycles with the
clocks running and no packet or register access (``signoff/*.idle.toml``).
The workload figures with the gates are those of the sign-off in runs R13
(release 1.0, which R14 repeated), R16 (release 1.1) and R19 (release 1.2).
The idle figures of release 1.0 were measured on the chain's layout of R11,
which R12 to R14 rebuilt byte for byte, and on the top's layout of R13;
those of release 1.1 on the layout of R16, and those of release 1.2 on the
layout of R19.

===========================  ======================  ======================  ======================  ======================
Figure                       Before the gates (R10)  Release 1.0 (R13)       Release 1.1 (R16)       Release 1.2 (R19)
===========================  ======================  ======================  ======================  ======================
chain, workload              71.4 mW                 51.0 mW                 51.2 mW                 51.2 mW
chain, idle                  70.3 mW                 47.9 mW                 48.1 mW                 48.1 mW
block with chains, workload  330.1 mW                247.4 mW                247.5 mW                247.5 mW
block with chains, idle      325.5 mW                234.5 mW                235.6 mW                235.6 mW
===========================  ======================  ======================  ======================  ======================

The memory clock branches of release 1.1 raised the chain's clock tree power
from 1.03 to 1.26 mW at the workload. The top's sign-off takes each chain at
51.0 mW, its figure of R11, so its block figures of releases 1.1 and 1.2
are 0.8 mW low against the chain's own 51.2 mW.

The block's idle figures add four chains at their own idle power to the
top's own idle power, because the top's power analysis takes each chain's
power as a fixed figure (its workload power). Most of the power is the
memories' own, as their Liberty views state it: 46.3 of the chain's 51.2 mW
at the workload in release 1.1. The gates stop the delay-line memories and
the transform's registers between symbols.
