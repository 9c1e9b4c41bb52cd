.. ===========================================================================
.. r16_release.rst    Release 1.1 sign-off run
.. ===========================================================================

R16 Release 1.1
===============

R16 is the sign-off run of release 1.1. It holds the changes of R15 (the
memory clock pins of R15a, the port references and routed hold repair of
R15b, the shift-mode corners of the top's sign-off) and the routed repair
of setup and slew that R15's top showed to be missing. The RTL is unchanged
(``16c8c93``).

1 How It Ran
------------

A clean clone of commit ``abd21c0`` beside the project's other clones, with
its build folder linked to an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record`` at 8 layout threads and ``-j 8`` for the sign-off
command. It started at 04:53 UTC on 2026-12-22 and ended at 07:17, 2 hours 24
minutes, with every check of both levels passing but the top's mutation
tool row: both levels to GDS and the hand-off views by 05:13, the chain's
sign-off to 06:00, the top's to 07:15, then the project's checks and clock
reports. The machine also ran the chain's DRC draws, the
idle power runs, the eight-reset netlist run and the test command beside it,
so its sign-off took longer than R14's.

Both levels were laid out again. The chain came out as in R15 up to its
routed repair, which found no setup path under its 5 ps margin, repaired
hold as in R15 (1,095 buffers) and, behind the electrical repair, added 119
more; 2,716 nets were routed again, and the router ended with no
violation. Its own reading on the extracted wires was +26.1 ps of setup and
+12.5 ps of hold. The top, laid out again on the new chain views, came out
differently from R15's: its routed repair read +17.3 ps of setup before and
after, and repaired hold from +5.1 to +13.6 ps (156 and 8 buffers, 1,165
nets routed again, no violation).

2 Chain
-------

The chain passed, with the locked limits compared::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed, 1842 s
  PASS  mutants      2 of 2 items passed, 2176 s
  figures: ... power_mw=51.212 period_ns=0.909 setup_slack_ns=0.031462 hold_slack_ns=0.012392
  SIGNOFF PASS otx_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every mode and corner keeps more than the flow's 10 ps of hold: 12.4 ps at
the fast corner in both modes, 19.8 at typical and 35.1 at slow. Setup is
+31.5 ps (R14: +41.5), on a butterfly-to-twiddle path of the transform,
and +271.6 ps at the fast corner. The drop is R14's (0.46% VDD, 0.51%
VSS), and the mutation draws caught 26 of 30 (one more proved equivalent)
and 14 of 20, with R14's survivors.

3 Top
-----

The top ended open on the mutation draw over all modules alone, as in R14::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 538 s
  PASS  electrical   13 of 13 items passed, 909 s
  PASS  slack        42 of 42 items passed, 914 s
  PASS  corners      14 of 14 items passed, 914 s
  PASS  ir           2 of 2 items passed, 1736 s
  OPEN  mutants      1 of 2 items passed, 2527 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
        [open: tool: the draw over all modules catches 25 of 30 ...]
  PASS  drc          3 of 3 items passed, 4502 s
  figures: ... synth_cells=10501 die_area_um2=1.1275e+05 power_mw=247.51
           period_ns=0.909 setup_slack_ns=0.032832 hold_slack_ns=0.013359
  SIGNOFF OPEN flinders_otx (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup is +32.8 ps (R14: +26.7), from ``u_cb_rx/packet_pairing``
to the mapper, and its worst hold +13.4 ps (R14: +1.2), inside the mapper;
every mode and corner keeps more than 10 ps of hold. The hwrite path that
set R14's hold is no longer among the worst. Shift mode was timed at
``SS_shift``, ``TT_shift`` and ``FF_shift`` with the chain's shift views,
and passed; the chain pins' minimum-period slack there is 8.13 ns at the
slow corner (9.13 ns in R14 on the functional views). The drop is R14's (1.07% VDD, 1.29% VSS), the workload power
247.5 mW (R14: 247.4, the chains taken at 51.0 mW each), and the mutation
draws kept R14's survivors.

The tool row ``flinders_otx:mutants:all`` stays open at version 1.6d, with
the same CPU limit of 20 s and empty proof logs.

4 Project Checks and Hand-Off
-----------------------------

``make checks`` ran in the same target and passed: scan shift through 12
chain and 56 top chains, the four-state reset run, SLVT share (chain 2.7%,
top 0.0%), chain utilization (53.5% from synthesis, 63.0% routed), flat
timing in both modes at both corners (worst setup +28.3 ps, func slow;
worst hold +12.4 ps, func and shift fast), both clock-gate checks and the
eight-reset run on the RTL. The clock reports of both levels passed at both
corners.

The skew report (``make skew-report``) on this build passed at both
corners with the memory clock pins counted: no register, memory pin or
memory pair over its limit. The memory pins by domain are listed in the
table below (ps, slow corner, all four chains together in the chain rows).
The widest domain with its memories is 51.8 ps (top sym), whose memory
pins land up to 52 ps before its registers: the long memory branches read
faster after extraction than on the placement estimate that planned them
(R15a, section 3).

===========  ===================  ===================  ===================
Domain       R14 memory pins      R16 memory pins      R16 registers
===========  ===================  ===================  ===================
top sym      604.1 to 678.9       510.5 to 534.6       554.6 to 562.3
top half     596.4 to 722.0       534.1 to 579.8       574.9 to 583.3
chain sym    577.8 to 621.1       541.0 to 569.2       553.2 to 584.6
chain half   584.9 to 610.2       550.7 to 586.3       576.9 to 600.7
===========  ===================  ===================  ===================

The eight-reset run on R16's routed netlists (``make check-sync-netlist``,
pointed at this build) passed in 40 minutes (2,424 s) with a SYNC table
equal to the RTL's. The hand-off SDCs were generated again on this layout
(``make handoff-sdc``, commit ``0cebb87``); only their reference registers
and mean arrivals changed. ``make handoff-timing handoff-timing-demo`` with them, pointed at
this build, passed all eight runs, each within 5.0 ps of the sign-off slack
(the top's functional setup at the fast corner, a port path; every internal
path agrees exactly), with the top's shift runs on the chain's shift views
and compared with the sign-off's shift corners, and the three bad inputs
failed. ``make handoff`` in the run wrote every view of both levels; its
SDC files were those of commit ``abd21c0``, and a build of the release
commit copies the regenerated ones.

Power when idle (``signoff/*.idle.toml``, ``--only power``) was 48.10 mW
for the chain and 247.16 mW for the top with its chains taken at 51.0 mW
each, so the block with idle chains draws 235.6 mW (R14: 234.5).

The test command, ``.ci/run`` from a clean clone of ``0cebb87`` with an
empty HOME, passed in 17 minutes (1,009 s) beside this run.
