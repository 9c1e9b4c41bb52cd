.. ===========================================================================
.. r14_release.rst    Release 1.0 sign-off run
.. ===========================================================================

R14 Release 1.0
===============

R14 is the sign-off run of release 1.0, commit ``e63bc2f``: the RTL of
``16c8c93``, the constraints and layout flow of R13, the Makefile's LEF
lists written once, and the pending list with the top's mutation rows as
they stand. Nothing in the design changed from R13, so every difference
from R13 would have been a finding to explain before the release was named.
None was found.

1 How It Ran
------------

A clean clone of ``e63bc2f`` beside the project's other clones, with its
build folder linked to an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record`` at 8 layout threads and ``-j 8`` for the sign-off
command. It started at 01:31 UTC on 2026-12-22 and ended with status 0 at
03:34, 2 hours 3 minutes: both levels to GDS and the hand-off views by
01:44, the chain's sign-off to 02:20, the top's to 03:30, then the
project's checks and clock reports.

Both layouts are R13's, byte for byte. The table below gives the SHA-256
prefixes of the files that ``make handoff`` wrote.

===========================  ============  ============
File                         R13           R14
===========================  ============  ============
``otx_chain.v``              d32ef261900c  d32ef261900c
``flinders_otx.v``           23cb16fb1ac3  23cb16fb1ac3
===========================  ============  ============

2 Sign-Off
----------

The chain passed with the locked limits compared::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 415 s
  PASS  drc          3 of 3 items passed, 1635 s
  PASS  mutants      2 of 2 items passed, 1952 s
  figures: ... synth_cells=49827 die_area_um2=17894 power_mw=50.992
           period_ns=0.909 setup_slack_ns=0.041496 hold_slack_ns=0.007794
  SIGNOFF PASS otx_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top ended open on the mutation draw over all modules alone::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 832 s
  PASS  ir           2 of 2 items passed, 1694 s
  OPEN  mutants      1 of 2 items passed, 2607 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
        [open: tool: the draw over all modules catches 25 of 30 ...]
  PASS  drc          3 of 3 items passed, 4182 s
  figures: ... synth_cells=10501 die_area_um2=1.1275e+05 power_mw=247.42
           period_ns=0.909 setup_slack_ns=0.026702 hold_slack_ns=0.001205
  SIGNOFF OPEN flinders_otx (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Every figure and every item of both reports equals R13's, apart from the
build paths in the item texts and the RTL simulation time (12.2 s against
13.9 s). The top's draw kept R13's survivors (5, 6, 13, 21, 27 over all
modules; 90, 91, 100, 103, 107 in the control draw), every one of the 50
proof logs is empty, and every proof again ran under ``prlimit --cpu=20``
on the same proof netlist (875,216 cells before the checker's merge of
38,569). The figures written to ``runs/signoff.csv`` equal R13's, so the
file is unchanged.

3 Project Checks
----------------

``make checks`` ran in the same target and passed: scan shift through 12
chain and 56 top chains, the four-state reset run, SLVT share (chain 2.5%,
top 0.1%), chain utilization (53.5% from synthesis, 63.4% routed), flat
timing in both modes at both corners (worst setup +25.7 ps, func slow;
worst hold +1.5 ps, shift fast), both clock-gate checks and the eight-reset
run on the RTL. The clock reports of both levels passed at both corners.

4 On the R14 Build
------------------

``make handoff-timing handoff-timing-demo`` passed all eight runs of both
levels, in both modes at the slow and fast corners, each within 4.6 ps of
the sign-off slack (the chain's shift setup at the fast corner; every other
run within 1.3 ps), and each of the demonstration's three bad inputs
failed as it must (12 minutes). ``make handoff``, which ``make signoff``
ends with, wrote every view of both levels into ``build/handoff``: GDS,
LEF, the Liberty models of both modes at the slow, typical and fast
corners, the routed netlist, the SPEF, the SDC of each mode and the top's
chip exception fragment (integration notes, section 8.1). The SDC files
equal those committed in ``constraints/handoff``.

``make check-sync-netlist`` ran the eight-reset run on the routed netlists
of both levels and passed in 32 minutes (1,912 s), with a SYNC table equal
to the RTL's, line for line.

The skew report of the head after 1.0 (``make skew-report``, script
commit ``f15db8c``, which judges the figures with memory clock pins too) on
this build gave R13's register figures, every one within its limit at both
corners, and failed at the slow corner on 27 figures with memory clock pins
(row ``memory-clock-insertion``). Release 1.0's own script lists the memory
pins apart and does not fail on them.

The test command, ``.ci/run`` from a clean clone of ``e63bc2f`` with an
empty HOME, passed in 13 minutes (797 s) beside this run's later checks and
the next run.
