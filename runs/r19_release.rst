.. ===========================================================================
.. r19_release.rst    Release 1.2 sign-off run
.. ===========================================================================

R19 Release 1.2
===============

R19 is the sign-off run of release 1.2. It holds the AHB slave's mend of
R17 (``a26bc85``, with its testbench, path check and documents), the
trunk target of R18 and the top's sym target that R18's clock report
asked for (``5683b00``).

1 How It Ran
------------

A clean clone of commit ``5683b00`` with its build folder linked to an empty
folder ran ``make signoff SIGNOFF_ARGS=--record`` at 8 layout threads and
``-j 8`` for the sign-off command, from 18:03 to 19:09 UTC on 2026-12-22
(65 minutes), and every target passed. Both levels came out byte-identical
to the same commit's layout in the main build (top ``6_final.v`` sha256
``13258d5ef955``, chain ``1dcdbfa216e3``, R16's chain netlist), and their
SPEF files equal the main build's but for the date line. The eight-reset
netlist run, the hand-off SDCs and the skew report were made on the main
build for that reason.

2 Sign-Off
----------

The chain passed with R16's timing, the locked limits compared::

  figures: ... power_mw=51.207 period_ns=0.909 setup_slack_ns=0.031462 hold_slack_ns=0.012392
  SIGNOFF PASS otx_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top ended open on the mutation tool row alone::

  OPEN  mutants      1 of 2 items passed, 1730 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  figures: ... synth_cells=10463 ... power_mw=247.53 period_ns=0.909 setup_slack_ns=0.024931 hold_slack_ns=0.015865
  SIGNOFF OPEN flinders_otx (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup is +24.9 ps (R16: +32.8), from
``u_cb_rx/packet_modulation[0]`` to ``u_mapper/advance_request`` (R18,
with the sym tree 10 ps earlier: +37.9; the path's change was not
analysed), and its worst hold +15.9 ps at the fast corner in both
modes (R16: +13.4). The drop is R16's (1.07% VDD, 1.29% VSS), the
workload power 247.5 mW (the chains taken at 51.0 mW each), line and
branch coverage 97.95% and 96.46%, and the largest latency 98 half
cycles. The draws kept R18's survivors: 5, 6, 13, 22 and 28 over all
modules, and 90, 91, 102 and 105 in the control draw (16 of 20). The tool
row ``flinders_otx:mutants:all`` stays open at version 1.6d with its CPU
limit of 20 s.

3 Project Checks and Hand-Off
-----------------------------

``make checks`` passed in the same target: scan shift through 12 chain and
56 top chains, the four-state reset run, SLVT share (chain 2.7%, top
0.0%), chain utilization (53.5% from synthesis, 63.0% routed), flat timing
in both modes at both corners (worst setup +23.3 ps, func slow; worst hold
+12.4 ps, func and shift fast), both clock-gate checks, the eight-reset run
on the RTL and the new path check::

  PASS bus_output_paths: no path from rst_fabric_n or its synchronizer to hreadyout, hresp or hrdata

The clock reports of both levels passed at both corners; the top's sym
registers read 558.8 to 567.8 ps at the slow corner. The skew report passed
at both corners with the memory clock pins counted:

===========  ===================  ===================  ===================
Domain       R16 registers        R19 registers        R19 memory pins
===========  ===================  ===================  ===================
top sym      554.6 to 562.3       558.8 to 567.8       532.6 to 560.7
top half     574.9 to 583.3       578.5 to 597.0       547.3 to 589.7
chain sym    553.2 to 584.6       555.8 to 587.2       543.7 to 571.8
chain half   576.9 to 600.7       579.5 to 603.3       553.3 to 588.9
===========  ===================  ===================  ===================

(ps, slow corner, all four chains together in the chain rows.)

The eight-reset run on the routed netlists (``make check-sync-netlist``)
passed in 1,092 s with a SYNC table equal to the RTL's; it runs the bench
with its new second slave on the netlists. The hand-off SDCs were
generated again on this layout (``c776805``); only the top's reference
registers and mean arrivals changed. ``make handoff-timing
handoff-timing-demo``, with ``HANDOFF_BUILD`` set to the R19 build, passed
all eight runs,
within 3.6 ps of the sign-off slack (the chain's shift setup at the fast
corner, a port path), and the three bad inputs failed. ``make handoff`` in
the run wrote every view with the SDC files of ``5683b00``; a build of the
release commit copies the regenerated ones.

Power when idle (``signoff/*.idle.toml``, ``--only power`` on the R19
build) was 48.10 mW for the chain and 247.18 mW for the top with its
chains taken at 51.0 mW each, so the block with idle chains draws
235.6 mW, as in R16.

The test command, ``.ci/run`` from a clean clone of ``c776805`` with an
empty HOME, passed in 702 s.

4 Not Run
---------

No further DRC draw was run on this layout: each level has its whole run's
draw alone (40 of the chain's 196 windows, 236 of the top's 1,180), both
passing.
