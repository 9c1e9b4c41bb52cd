.. ===========================================================================
.. r13_signoff_parasitics.rst    Whole sign-off with the sign-off's extraction
.. ===========================================================================

R13 Sign-off Parasitics
=======================

In R12 the hand-off timing of the top missed its tolerance at one mode and
corner: the hand-off SPEF, the layout flow's own extraction, timed the
top's worst setup path 10.4 ps under the sign-off figure, while the
sign-off's own parasitics gave the same figure. Each level's parasitics are
now extracted from its final DEF by OpenROAD's extractor with the kit's
rules and via resistances (``flow/common/extract.tcl``, commit ``d393811``),
and the timing views, clock and skew reports, flat timing and the hand-off
read that SPEF. This run repeated ``make signoff`` whole on that flow.

1 How It Ran
------------

The change was first tried on R12's build: the new extraction of both
levels equalled the sign-off's own SPEF byte for byte but for the date line.
``make all`` in the project's folder then rebuilt both levels (12 minutes):
the chain's layout came out as R12's, and its views changed with their
wires, so the top, whose flow reads them, was laid out again, with no router
violation. ``make handoff-sdc`` on that build generated the hand-off SDCs
committed as ``717688f``, and ``make handoff-timing`` with them passed all
eight runs against a sign-off slack run of the new top and R12's chain
sign-off.

The run recorded here is a clean clone of commit ``717688f``, beside the
project's other clones so that the sign-off command could compare the
locked limits, with its build folder linked to an empty folder.
``make signoff SIGNOFF_ARGS=--record`` (8 layout threads, sign-off at
``-j 8``) started at 20:09 UTC on 2026-12-21 and ended with status 0 at
22:18, 2 hours 9 minutes: the layout of both levels to 20:22, the chain's
sign-off to 21:02, the top's to 22:14, then the project's checks. The
netlists and final DEF of both levels have the same SHA-256 as those of the
project's build above (otx_chain ``6_final.v`` d32ef261900c, as in R12;
flinders_otx ``6_final.v`` 23cb16fb1ac3 and ``6_final.def`` b232d9e1c7f9),
and the GDS files differ from them in their time stamps only.

2 Chain
-------

The chain's layout is R12's, and so is every figure of its run (40
minutes)::

  PASS  slack        36 of 36 items passed, 359 s
  PASS  drc          3 of 3 items passed, 1719 s
        note: the deck ran on 40 of the die's 196 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1954 s
  PASS  rtl          7 of 7 items passed, 2379 s
  figures: ... synth_cells=49827 die_area_um2=17894 power_mw=50.992
           period_ns=0.909 setup_slack_ns=0.041496 hold_slack_ns=0.007794
  SIGNOFF PASS otx_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the locked limits and passed; drop 0.46% on VDD
and 0.51% on VSS; the mutation draws caught 26 of 30 (one more proved
equivalent) and 14 of 20, with R12's survivors.

3 Top
-----

The top's run took 71 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 291 s
  PASS  coverage     3 of 3 items passed, 351 s
  PASS  slack        42 of 42 items passed, 949 s
  PASS  gatesim      24 of 24 items passed, 1016 s
  PASS  clocks       19 of 19 items passed, 1301 s
  PASS  ir           2 of 2 items passed, 1568 s
  PASS  lvs          7 of 7 items passed, 1590 s
  PASS  routing      5 of 5 items passed, 1691 s
  OPEN  mutants      1 of 2 items passed, 2392 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
  PASS  drc          3 of 3 items passed, 4281 s
        note: the deck ran on 236 of the die's 1180 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... synth_cells=10501 die_area_um2=1.1275e+05 cell_area_um2=2272.4
           wire_length_um=2.7092e+05 power_mw=247.42 period_ns=0.909
           setup_slack_ns=0.026702 hold_slack_ns=0.001205
  SIGNOFF OPEN flinders_otx (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but the mutation draw over all modules, the tool row
``flinders_otx:mutants:all``: the same five survivors (5, 6, 13, 21, 27),
and every proof that would replace one ran under ``prlimit --cpu=20`` and
left an empty log. The control draw caught 15 of 20 (75%).

The new top layout gives setup +26.7 ps (func, slow corner, from
u_cb_rx/packet_pairing to u_mapper/position[2]; +40.2 ps in R12) and hold
+1.2 ps (shift, fast corner, from the port hwrite to u_ahb/request_write;
+10.6 ps in R12). That hold path is a fabric input timed in shift mode
against the scan clock's port reference, a register of the top's half tree,
while its capture register sits on the fabric tree 37 ps later. The layout
flow's hold repair aims at 10 ps of margin (``HOLD_SLACK_MARGIN``), which
this path does not keep by the sign-off's reading; why the flow's own
reading of it differed was not looked into. The drop is 1.06% on VDD (7.45 mV)
and 1.29% on VSS (9.05 mV), as in R12, power 247.42 mW at the workload with
each chain at 51.0 mW, coverage 97.9% of lines and 96.4% of branches, and
the outline goal met at 112,745 um2.

The project's checks then ran in the same target and all passed::

  PASS scan_shift otx_chain: 12 chains, each at its recorded length, 938 shift cycles [2 s]
  PASS scan_shift flinders_otx: 56 chains, each at its recorded length, 938 shift cycles [2 s]
  PASS reset_x flinders_otx: control outputs known from 20 sym cycles after the sync [0 s]
  PASS slvt_share otx_chain: 2.5% SLVT (1458 of 58638 cells), limit 25.0% [1 s]
  PASS slvt_share flinders_otx: 0.1% SLVT (19 of 18255 cells), limit 25.0% [2 s]
  PASS chain_utilization otx_chain: 53.5% from synthesis, plan 54% +- 1.0, routed 63.4% (fill left out) [1 s]
  PASS flat_timing func slow: setup WNS 25.7 ps, hold WNS 17.8 ps, 0 boundary problems (routed) [24 s]
  PASS flat_timing func fast: setup WNS 328.2 ps, hold WNS 8.9 ps, 0 boundary problems (routed) [27 s]
  PASS flat_timing shift slow: setup WNS 575.3 ps, hold WNS 17.8 ps, 0 boundary problems (routed) [14 s]
  PASS flat_timing shift fast: setup WNS 778.7 ps, hold WNS 1.5 ps, 0 boundary problems (routed) [12 s]
  PASS gates_open: 12 runs pass gated and open with equal digests [25 s]
  PASS gate_stuck: 8 gates, each caught stuck at 0 and passing stuck at 1 [112 s]
  PASS sync_rtl: the eight-reset run passes on the RTL, record in build/checks/sync/rtl.sync.txt [4 s]
  PASS clock_report: windows and skew met at the slow corner [8 s]
  PASS clock_report: windows and skew met at the fast corner [...]

(The clock reports of both levels each gave a slow and a fast line.)
``runs/signoff.csv`` was rewritten by the run's ``--record`` and is
committed with this record.

4 On This Layout
----------------

Skew Report
~~~~~~~~~~~

``make skew-report skew-doc SKEW_BUILD=/work/r13/build`` wrote the skew
report from this build (32 and 28 s): every register figure within its
limit at both corners, the worst skew within a domain 32.6 ps (top half,
slow), across ratios and levels 49.5 ps (top half to chain half, fast), and
25 memory clock pins over their domain's insertion limit at the slow corner
(``memory-clock-insertion``; 21 in R12 on the flow's own extraction).

Hand-Off Timing
~~~~~~~~~~~~~~~

``make handoff-sdc HANDOFF_BUILD=/work/r13/build`` measured the reference
registers on this build and generated hand-off SDCs equal, byte for byte, to
those committed at ``717688f``, which had been generated on the project's
build. ``make handoff-timing handoff-timing-demo`` on this build then timed
each level with them in the open timer, in sessions that never source the
sign-off arrival script, with the hand-off SPEF and again with the sign-off's
own parasitics. In ps (sign-off, then hand-off)::

  otx_chain     func   slow   setup 41.5 / 41.5        hold 17.8 / 17.8
  otx_chain     func   fast   setup 264.6 / 263.3      hold 7.8 / 8.0
  otx_chain     shift  slow   setup 4671.8 / 4671.6    hold 17.8 / 17.8
  otx_chain     shift  fast   setup 4948.6 / 4953.1    hold 8.9 / 8.9
  flinders_otx  func   slow   setup 26.7 / 26.7        hold 35.4 / 35.4
  flinders_otx  func   fast   setup 367.2 / 367.1      hold 10.8 / 10.8
  flinders_otx  shift  slow   setup 581.3 / 581.3      hold 22.1 / 22.1
  flinders_otx  shift  fast   setup 781.4 / 781.4      hold 1.2 / 1.4

All eight runs pass, within 4.6 ps of the sign-off (the tolerance is now
6 ps for both SPEFs), with no unconstrained endpoint and no constraint that
matches nothing; the sign-off's parasitics gave the same figures, as the
SPEF is the same extraction. The differences are port paths, where the
hand-off SDC holds one reference register for all corners. The demo's three
bad inputs failed as they must::

  PASS demo handoff_timing: the bad input fails as it must [0 s]
      FAIL handoff_timing: otx_chain_func_slow, 3 problems, first: constraints/otx_chain.func.sdc still names /opt/signoff of the sign-off arrival script
  PASS demo handoff_timing: the bad input fails as it must [15 s]
      FAIL handoff_timing: otx_chain_func_slow, 2 problems, first: SDC warning 363: pin '...line[30][1]$_DFF_P_/CLK_MISSING' not found.
  PASS demo handoff_timing: the bad input fails as it must [48 s]
      FAIL handoff_timing: flinders_otx_func_slow, 112 problems, first: unconstrained endpoint u_ahb/request_write_data[7]$_DFFE_PP_/SI

The miss of R12 (``handoff-spef-top``) is closed and its row taken out of
``signoff/pending``.

Eight-Reset Record
~~~~~~~~~~~~~~~~~~

``make checks`` ran the eight-reset run on the RTL (above). ``make
check-sync-netlist`` ran it on the routed netlists of the project's build,
whose netlists are this run's (2,318 s, 4 simulator threads): it passed,
and its SYNC lines are R12's netlist lines byte for byte, and the RTL
run's of this target line for line once runs of spaces are taken as one (offsets 12 to 47, every divider at phase 0, first prefix sample at
half cycles 184 to 190 after the capturing edge, latency 98 in all chains).

Idle Power
~~~~~~~~~~

``signoff run signoff/flinders_otx.idle.toml --only power`` on the
project's build, whose layout is this run's, gave 247.05 mW with each chain
taken at 51.0 mW, so the top's own logic draws 43.05 mW idle; with the
chains at their own idle power of 47.854 mW (R11's run on the chain layout
that R12 and R13 repeat), the block draws 234.5 mW idle (234.4 mW on the
R12 layout).

Further DRC Draw
~~~~~~~~~~~~~~~~

The top's layout is new, so R12's further draw of the top no longer
covers it. ``signoff run signoff/flinders_otx.toml --only drc --seed N`` ran
two further draws on the project's build, whose layout is this run's: seed
2 (``-j 4``, 99 minutes beside the other runs of this section) and seed 3
(``-j 5``, 99 minutes). Both passed::

  PASS  drc          3 of 3 items passed, 5928 s
        note: the deck ran on 236 of the die's 1180 windows; --seed draws others
  PASS  drc          3 of 3 items passed, 5939 s
        note: the deck ran on 236 of the die's 1180 windows; --seed draws others

``scripts/drc_windows.py`` over this run's draw and those two::

  /work/r13/build/signoff/flinders_otx: 236 windows, 236 not in an earlier draw
  build/drc_draws/flinders_otx.seed2: 236 windows, 131 not in an earlier draw
  build/drc_draws/flinders_otx.seed3: 236 windows, 103 not in an earlier draw
  distinct windows: 470

So 470 of the top's 1,180 windows are checked on this layout, and 710 are
not.

The chain's layout is R12's, so R12's seventeen further draws stand for
it. Seeds 25 and 26 of the chain's list, not run in R12, ran on the
project's build (``-j 4``, 14 and 15 minutes) and passed; counted over this
run's draw, R12's seventeen and these two::

  /work/r13/build/signoff/otx_chain: 40 windows, 40 not in an earlier draw
  /work/r12/build/drc_draws/otx_chain.seed2: 40 windows, 28 not in an earlier draw
  ...
  build/drc_draws/otx_chain.seed25: 40 windows, 3 not in an earlier draw
  build/drc_draws/otx_chain.seed26: 40 windows, 2 not in an earlier draw
  distinct windows: 179

So 179 of the chain's 196 windows are checked, and 17 are not.

5 What Was Not Run
------------------

* The chain's further DRC draws of R12 were not repeated: its layout is R12's.
* The chain's idle power was not repeated, for the same reason.
* No release was named: the top's verdict is open on the tool row.
