.. ===========================================================================
.. r12_gated_signoff.rst    Whole sign-off of the gated design from a clean clone
.. ===========================================================================

R12 Gated Sign-off
==================

R11 built the gated design from an empty folder, but the machine was
stopped during the top's sign-off. This run repeated ``make signoff`` whole,
in a clean clone with an empty build folder, to give the top's verdict and
figures, and ran the hand-off and record steps of the release on its
layout.

1 How It Ran
------------

A first attempt, in a clean clone of commit ``a8367af``, built both levels
and passed the chain's sign-off, and was stopped with the machine during the
top's run. Its layout is the one that the skew report names. The run
recorded here is the second attempt: a clean clone of commit ``024142f`` (the
same sources and flow; the commit between changed only the skew report's
generator), placed beside the project's other clones so that the sign-off
command could compare the locked limits, with its build folder linked to an
empty folder.

``make all bumps-flinders_otx`` (8 layout threads) built both levels to GDS,
their abstracts, timing views and hand-off folder in 9 minutes (14:46 to
14:55 UTC on 2026-12-21), with no router violation at either level. The
final netlists and parasitics of both levels have the SHA-256 digests that
the skew report lists for the first attempt and R11 (otx_chain ``6_final.v``
d32ef261900c, flinders_otx ``6_final.v`` f2bb9b54c69c, and the parasitics
4778691749fb and 8d6cf8d464f9): the flow repeats exactly at a fixed thread
count, so the layout is R11's.

``make signoff SIGNOFF_ARGS=--record`` then ran the sign-off command on the
chain and on the top at ``-j 8``, one after the other, and the project's
checks after them.

2 Chain
-------

The chain's run took 43 minutes (14:55 to 15:38)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 333 s
  PASS  drc          3 of 3 items passed, 1736 s
        note: the deck ran on 40 of the die's 196 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 1739 s
  PASS  ir           2 of 2 items passed, 1852 s
  PASS  mutants      2 of 2 items passed, 2032 s
  PASS  rtl          7 of 7 items passed, 2582 s
  PASS  goals        1 of 1 items passed, 0 s
  figures: ... synth_cells=49827 die_area_um2=17894 core_area_um2=17321
           cell_area_um2=9311.5 wire_length_um=2.5318e+05 power_mw=50.992
           period_ns=0.909 setup_slack_ns=0.041496 hold_slack_ns=0.007794
           timed_endpoints=41920 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS otx_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals R11's. The lock check compared the locked limits and
passed, and the outline goal (at most 17,895 um2) passed with 17,894 um2.
The mutation draws kept R11's survivors: 2, 4, 5 and 19 over all modules
(26 of 30) and 91, 93, 97, 98, 100 and 105 in control logic (14 of 20), each
in a row of ``signoff/pending``.

3 Top
-----

The top's run took 68 minutes (15:38 to 16:46), after the chain's::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  coverage     3 of 3 items passed, 437 s
  PASS  bench        16 of 16 items passed, 985 s
  PASS  slack        42 of 42 items passed, 1007 s
  PASS  gatesim      24 of 24 items passed, 1104 s
  PASS  clocks       19 of 19 items passed, 1287 s
  PASS  ir           2 of 2 items passed, 1471 s
  PASS  lvs          7 of 7 items passed, 1540 s
  OPEN  mutants      1 of 2 items passed, 2442 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
  PASS  drc          3 of 3 items passed, 4069 s
        note: the deck ran on 236 of the die's 1180 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... synth_cells=10501 die_area_um2=1.1275e+05 core_area_um2=1.0798e+05
           cell_area_um2=2216.5 wire_length_um=2.7004e+05 power_mw=247.35
           period_ns=0.909 setup_slack_ns=0.040218 hold_slack_ns=0.010603
           timed_endpoints=14756 exceptions=26 excepted_endpoints=3912
  SIGNOFF OPEN flinders_otx (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but the mutation draw over all modules, whose failure is
the tool row ``flinders_otx:mutants:all`` (section 5). The control draw
caught 15 of 20 (75%). The other figures of the top: setup +40.2 ps and
hold +10.6 ps over both modes and three corners, drop 1.06% on VDD (7.45 mV)
and 1.29% on VSS (9.05 mV), both at grid memories, power 247.35 mW at the
workload with each chain taken at its 51.0 mW (330.08 mW in R10, with the
chains at 71.4 mW), coverage 97.9% of lines and 96.4% of branches, and the
outline goal met at 112,745 um2 (at most 112,746).

The project's checks then ran in the same target and all passed, which
ended it with status 0 at 16:50::

  PASS scan_shift otx_chain: 12 chains, each at its recorded length, 938 shift cycles [1 s]
  PASS scan_shift flinders_otx: 56 chains, each at its recorded length, 938 shift cycles [2 s]
  PASS reset_x flinders_otx: control outputs known from 20 sym cycles after the sync [0 s]
  PASS slvt_share otx_chain: 2.5% SLVT (1458 of 58638 cells), limit 25.0% [1 s]
  PASS slvt_share flinders_otx: 0.1% SLVT (22 of 17596 cells), limit 25.0% [2 s]
  PASS chain_utilization otx_chain: 53.5% from synthesis, plan 54% +- 1.0, routed 63.4% (fill left out) [1 s]
  PASS flat_timing func slow: setup WNS 28.1 ps, hold WNS 16.7 ps, 0 boundary problems (routed) [22 s]
  PASS flat_timing func fast: setup WNS 328.6 ps, hold WNS 8.4 ps, 0 boundary problems (routed) [20 s]
  PASS flat_timing shift slow: setup WNS 561.7 ps, hold WNS 16.7 ps, 0 boundary problems (routed) [14 s]
  PASS flat_timing shift fast: setup WNS 780.4 ps, hold WNS 8.4 ps, 0 boundary problems (routed) [13 s]
  PASS gates_open: 12 runs pass gated and open with equal digests [34 s]
  PASS gate_stuck: 8 gates, each caught stuck at 0 and passing stuck at 1 [102 s]
  PASS clock_report: windows and skew met at the slow corner [7 s]
  PASS clock_report: windows and skew met at the fast corner [6 s]

(The clock reports of both levels each gave a slow and a fast line.) The
whole target, layout included, took 2 hours 4 minutes. ``runs/signoff.csv``
was rewritten by the run's ``--record`` and is committed with this record.

The skew report was made again from this build (``make skew-report
skew-doc``, 43 s for both corners) and gave R11's figures: every register
figure within its limit at both corners, and 21 memory clock pins over
their domain's insertion limit at the slow corner
(``memory-clock-insertion``).

Hand-Off Timing
~~~~~~~~~~~~~~~

``make handoff-sdc`` measured the reference registers on this build, and
``make handoff-timing`` timed each level with the generated hand-off SDC in
the open timer, in sessions that never source the sign-off arrival script.
The first timing of the chain's shift mode failed at both corners: the
generated SDC put the shift constant on the scan flops'
SE pins and left scan_en's path to the clock gates' test enables untimed
(seven findings), and the chain's worst setup read 30.5 ps under the
sign-off figure, since the reference session, holding scan_en at 1, passed
no clock through the gates and left their registers out of the mean. With
the constant moved the same way in the reference session and scan_en's
remaining path bounded by one scan period (commit ``0bf6353``), the chain's
reference moved from 344.4 to 318.0 ps at the slow corner, beside the
sign-off's own.

With that, in ps (sign-off, then the hand-off SPEF, then the sign-off's
parasitics)::

  otx_chain     func   slow   setup 41.5 / 36.5 / 41.5        hold 17.8 / 16.7 / 17.8
  otx_chain     func   fast   setup 264.6 / 262.1 / 263.9     hold 7.8 / 7.7 / 7.6
  otx_chain     shift  slow   setup 4671.8 / 4668.8 / 4670.0  hold 17.8 / 16.7 / 17.8
  otx_chain     shift  fast   setup 4948.6 / 4951.1 / 4951.6  hold 8.9 / 8.4 / 8.9
  flinders_otx  func   slow   setup 40.2 / 29.8 / 40.2        hold 40.4 / 40.0 / 40.4
  flinders_otx  func   fast   setup 376.0 / 374.8 / 374.6     hold 10.8 / 10.4 / 10.8
  flinders_otx  shift  slow   setup 565.5 / 567.3 / 565.5     hold 27.4 / 30.9 / 27.9
  flinders_otx  shift  fast   setup 778.6 / 783.1 / 778.6     hold 10.6 / 10.4 / 10.0

Seven of the eight mode and corner runs pass. The top's func run at the
slow corner fails: with the hand-off SPEF, the flow's own extraction, its
worst setup reads 10.4 ps under the sign-off figure, over the check's
tolerance of 10 ps, while with the sign-off's parasitics it reads the same.
That failing check stays as it is and is listed in ``signoff/pending``
(``handoff-spef-top``). With the sign-off's parasitics every figure lies
within 3.0 ps of the sign-off's; no run found an unconstrained endpoint or
a constraint that matches nothing. The top's hand-off timing ran at commit
``0bf6353`` with the top's shift SDC generated with the fix.

``make handoff-timing-demo`` then passed on this build: each of its bad
inputs failed the timing session as it must, the chain's sign-off SDC on
its naming of the arrival script, a hand-off SDC with a renamed reference
pin on the timer's warning that the pin is not found, and the top's
functional SDC without its scan input bound on unconstrained endpoints.

4 Eight-Reset Record
--------------------

The bench's ``sync_offsets`` run applies rst_n eight times, each with sync
at another sym offset, and prints for each reset the sync offset, its offset
modulo 4 (moved), the phase of the top's quarter divider (cb_phase), of the
top's half divider (tx_phase) and of each chain's half divider (tx0 to tx3),
each counted from the sym edge that captures sync, then the half cycle of
each chain's first prefix sample after that edge, and each chain's latency.

``make check-sync-rtl`` ran it on the RTL in the simulator (2 s, commit
``68ac237``)::

  SYNC  reset  offset  moved  cb_phase  tx_phase  tx0 tx1 tx2 tx3   first beat after e0 (half)   latency
  SYNC      0      12      0         0         0    0   0   0   0      186    186    186    186    98  98  98  98
  SYNC      1      17      1         0         0    0   0   0   0      188    188    188    188    98  98  98  98
  SYNC      2      22      2         0         0    0   0   0   0      184    184    184    184    98  98  98  98
  SYNC      3      27      3         0         0    0   0   0   0      186    186    186    186    98  98  98  98
  SYNC      4      32      0         0         0    0   0   0   0      188    188    188    188    98  98  98  98
  SYNC      5      37      1         0         0    0   0   0   0      190    190    190    190    98  98  98  98
  SYNC      6      42      2         0         0    0   0   0   0      186    186    186    186    98  98  98  98
  SYNC      7      47      3         0         0    0   0   0   0      186    186    186    186    98  98  98  98

``make check-sync-netlist`` ran the same bench run on the routed netlists of
both levels from this run's build, the top's ``6_final.v`` with the chains'
``6_final.v``, the kit's cell models and the memories' models, in the
simulator with every register starting from a random two-state value (the
dividers have no reset), at commit ``024142f`` (2,399 s, 2 simulator
threads). It passed, and its SYNC lines are the RTL's, line for line once
runs of spaces are taken as one::

  PASS sync_netlist: the eight-reset run passes on the routed netlists, record in .../sync/netlist.sync.txt [2399 s]
  SYNC      0      12      0         0         0    0   0   0   0      186    186    186    186    98  98  98  98
  ...
  SYNC      7      47      3         0         0    0   0   0   0      186    186    186    186    98  98  98  98

What the netlist run shows: the routed netlists, with their scan muxes,
clock gates, tree buffers and repair cells, realign every divider from any
start state in the same sym cycles as the RTL, and give the same first
sample and latency in all four chains after each of the eight resets. What
it does not show: the run has no cell or wire delays (the cells' timing
blocks are left out, and only a fixed 10 ps on every register output orders
the zero-delay clock tree's events), so it says nothing about when the
divided clocks arrive across the block's height. That is covered by flat timing of both levels at the slow
and fast corners (``make checks``) and by the skew report's cross-level
groups (Skew Report, sections 2 and 3).

5 Tool Rows Tried Again
-----------------------

Both rows of ``signoff/pending`` whose reason starts with 'tool:' were tried
again at version 1.6d.

* ``flinders_otx:mutants:all``: the top's run above drew the same 30
  mutants and kept the same five survivors (5, 6, 13, 21 and 27). Each proof
  that would replace a survivor ran as ``prlimit --cpu=20`` around the
  checker, which had not read the whole top with its four chains when the
  limit stopped it: every proof log is empty, and no mutant was proved
  equivalent. The test command's run (below) gave the same. In the chain's
  own run, the same rule proved one mutant equivalent.
* ``chain-views-func``: a scratch copy of the top's configuration took the
  chain's model paths from a variable that the shift mode sets to
  ``_shift`` (``vars = { chain_mode = "_shift" }`` under that mode), and ran
  ``signoff run ... --only slack`` on this build (313 s, passed). The shift
  mode's timer scripts carry ``chain_mode`` = ``_shift`` among their
  variables, yet list ``otx_chain_slow.lib`` and ``otx_chain_fast.lib``, the
  functional models, at the slow and fast corners. The scratch copy was not
  committed.

Test Command
~~~~~~~~~~~~

``.ci/run`` ran in a clean clone of commit ``561cbb4``, outside the
project's folder so that no lock could be found, with an empty HOME and a
bare environment, beside the chain's sign-off of this run. It passed in 16
minutes (974 s). The lock check had nothing to compare there, since the
test command runs without the locked limits, and the top's function checks
ended open only on the mutation row above, as in every run since the gates.

6 Further DRC Draws
-------------------

A whole run's DRC checks a draw of windows, 40 of the chain's 196 and 236
of the top's 1,180, and ``--seed`` draws others. On this layout, after the
sign-off, ``make drc-draws-otx_chain`` ran seventeen further draws of the
chain in three batches beside each other (``DRC_SEEDS_otx_chain`` set to 2 to
9, 10 to 14 and 21 to 24, at ``-j 4`` each, 12 to 17 minutes a draw), and
``make drc-draws-flinders_otx`` one of the top (seed 2, ``-j 7``, 77
minutes). Every draw passed, for example::

  PASS  drc          3 of 3 items passed, 716 s
        note: the deck ran on 40 of the die's 196 windows; --seed draws others

Each batch counted its own windows at its end; ``scripts/drc_windows.py``
was then run once over the whole run's draw and all seventeen (lines
shortened)::

  build/signoff/otx_chain: 40 windows, 40 not in an earlier draw
  build/drc_draws/otx_chain.seed2: 40 windows, 28 not in an earlier draw
  ...
  build/drc_draws/otx_chain.seed24: 40 windows, 1 not in an earlier draw
  distinct windows: 174

  build/signoff/flinders_otx: 236 windows, 236 not in an earlier draw
  build/drc_draws/flinders_otx.seed2: 236 windows, 137 not in an earlier draw
  distinct windows: 373

So 174 of the chain's 196 windows and 373 of the top's 1,180 are checked on
the gated layout, and 22 and 807 are not. Seeds 25 and 26 of the chain's
list were not run.

7 What Was Not Run
------------------

* The idle power runs (``signoff/*.idle.toml``) were not repeated: they ran
  on the R11 layout, which this run rebuilt byte for byte, with the same
  bench. The block's idle figure adds four chains at their idle power to the
  top's own idle power (Integration Notes, section 10).
* ``make doc-images`` was not run: the README's picture is R11's layout,
  which is this one.
* Seeds 25 and 26 of the chain's DRC list were not run (section 6).
* The eight-reset run on the RTL and its bad input (``make check-sync-rtl
  demo-sync``) ran at commit ``68ac237`` in the project's own folder, not in
  this run's clone; ``make checks`` of this run, at ``024142f``, did not
  hold them yet.
* No release was named: the top's verdict is open.
