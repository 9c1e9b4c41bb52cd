.. ===========================================================================
.. r09_strap_offset.rst    Chain strap offset and make signoff from empty
.. ===========================================================================

R09 Chain Strap Offset and Sign-off by make signoff
===================================================

This run mended the M4.S.2 fault that the top's DRC found in the chain's
layout in R08, and ran ``make signoff`` for the first time as one target,
from an empty build folder in a fresh clone. That run found three faults in
the build rules, which were mended on the way. It also added the hand-off
views of both levels.

1 Chain Strap Offset
--------------------

The chain's M5 strap offset (``flow/otx_chain/pdn.tcl``) is searched for the
largest clearance between each memory's pin edge and the nearest strap
pair. Up to R08 only pairs outside a memory were counted, so the search
chose an offset that put a pair 24 to 56 nm inside the west edge of the
output-buffer memories, where its vias land on the memory's M4 supply pins
32 nm from the signal wires' ends. Pairs on both sides of the edge now
count. The offset moved to 2.322 um with every pin edge 0.87 um clear of a
pair, and no grid VIA45 lies within 0.3 um inside any memory pin edge.

The top's DRC draw (``--only drc`` on the working build, identical to the
release build's layout) passed every judged rule, and asked for the pending
row to go::

  FAIL  drc          3 of 4 items passed, 4730 s
        fail pending/rule/M4.S.2: nothing fails under the pending row flinders_otx:drc:rule/M4.S.2: remove the row
        note: the deck ran on 236 of the die's 1180 windows; --seed draws others

The row was removed.

2 Faults Found by make signoff
------------------------------

``make signoff SIGNOFF_ARGS=--record`` was started in a fresh clone with an
empty build folder. It stopped three times, each on a fault of the build
rules that a working build folder had hidden.

=====  ==========================================  =========================================
Step   Fault                                       Fix
=====  ==========================================  =========================================
1      the placed chain's timing model was         ``flow/common/place_views.tcl`` names the
       written with two scenes loaded, which the   slow scene
       layout tool refuses (STA-0103)
2      the top's flow started before the chain's   the top's flow entry depends on the
       fast view existed                           chain's abstract and both views
3      every stage of the top after its netlist    each stage key of the top holds the
       was keyed without the chain's views, and    content of the chain's abstract and
       the top's GDS did not depend on the         views, and the top's GDS depends on the
       chain's GDS                                 chain's GDS
=====  ==========================================  =========================================

The third fault was seen in the working build folder: the chain was rebuilt
with the new strap offset, its abstract was unchanged, so the top kept its
R08 layout timed on the old chain views and a GDS holding the old chain.
From an empty folder both levels are built in order, so the third fault
does not change a clean build. The top's setup slack rose from +22.6 to
+32.5 ps once it was timed and repaired on the chain's new views.

The layout of both levels took about 11 minutes from the empty folder
(synthesis, placement, tree, routing, GDS and views). Its DEFs are
identical to those of the working build folder (same SHA-256 for both
levels), so the checks run on the working build describe the release
layout too.

3 Hand-Off Views
----------------

``make views-flinders_otx`` writes the block's abstract and timing models,
and both levels now have shift-mode models beside the functional ones, each
written in a session with one corner and one mode. ``make handoff``
gathers GDS, LEF, Liberty, netlist, SPEF and constraints of both levels in
``build/handoff`` (Integration Notes, section 8). The sign-off command takes
one model of a hardened block for each corner, so the top's shift-mode
sign-off still times the chains with their functional models; this stays
listed in ``signoff/pending`` (``chain-views-func``).

4 Whole Runs
------------

The first ``make signoff`` ran both layouts and the chain's whole run,
which ended ``SIGNOFF PASS``. Its top run was stopped at once, since the
M4.S.2 row in ``signoff/pending`` would have failed it. After the row was
removed and the top's chain power set to the chain's new figure (71.4 mW,
from 71.368), ``make signoff`` was run again in the same clone and build
folder. It rebuilt nothing and ran both levels whole and the project's
checks.

The chain's run of the second ``make signoff`` (75 minutes at ``-j 8``)::

  PASS  drc          3 of 3 items passed, 3622 s
        note: the deck ran on 40 of the die's 196 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 3922 s
  PASS  mutants      2 of 2 items passed, 4472 s
  figures: ... power_mw=71.368 period_ns=0.909 setup_slack_ns=0.031503 hold_slack_ns=0.009907
  SIGNOFF PASS otx_chain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's run, started after the chain's (100 minutes at ``-j 8``)::

  PASS  slack        42 of 42 items passed, 2011 s
  PASS  ir           2 of 2 items passed, 3657 s
  PASS  mutants      2 of 2 items passed, 4858 s
  PASS  drc          3 of 3 items passed, 5973 s
        note: the deck ran on 236 of the die's 1180 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... power_mw=330.08 period_ns=0.909 setup_slack_ns=0.032541 hold_slack_ns=0.004791
  SIGNOFF PASS flinders_otx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks that ``make signoff`` runs after the two levels all
passed, and the target ended with status 0 after 177 minutes. Both runs
wrote their figures to ``runs/signoff.csv``.

5 Figures
---------

The table gives the sign-off figures of R08 and R09.

=========================  =======================  =======================
Figure                     R08 (chain R07, top b)   R09
=========================  =======================  =======================
chain verdict              PASS                     PASS
chain setup, hold          +29.6 ps, +9.8 ps        +31.5 ps, +9.9 ps
chain drop VDD, VSS        0.66%, 0.62%             0.49%, 0.56%
chain power                71.233 mW                71.368 mW
top verdict                FAIL (drc, levels)       PASS
top setup, hold            +22.6 ps, +1.5 ps        +32.5 ps, +4.8 ps
top drop VDD, VSS          1.07%, 1.30%             1.07%, 1.30%
top power                  329.3 mW                 330.1 mW
top DRC markers            14 (M4.S.2)              0
=========================  =======================  =======================

The project's checks (``make checks``, ``make clock-report-otx_chain
clock-report-flinders_otx``, run by ``make signoff``) passed on the R09
layout:

=======================  ===================================================
Check                    Result
=======================  ===================================================
scan shift               12 chains of the chain level and 56 of the top,
                         each at its recorded length
four-state reset         control outputs known 20 sym cycles after the sync
SLVT share               chain 3.8%, top 0.1% (limit 25%)
chain utilization        54.0% from synthesis (plan 54% +- 1); 62.5% routed
flat timing, func slow   setup +22.8 ps, hold +29.2 ps
flat timing, func fast   setup +315.5 ps, hold +7.6 ps
flat timing, shift slow  setup +616.9 ps, hold +29.2 ps
flat timing, shift fast  setup +807.0 ps, hold +9.6 ps
top clock, slow          sym 561.0 to 580.4 ps, half 599.0 to 616.2 ps,
                         quarter 578.2 to 582.2 ps, chain pins 255.9 to
                         256.5 ps; skew sym-half 55.2, sym-quarter 21.2,
                         half-quarter 38.0 ps
chain clock, slow        sym 311.1 to 325.6 ps, half 331.9 to 344.6 ps from
                         the chain's pin; skew sym-half 33.5 ps
=======================  ===================================================

6 Test Command and What Was Not Run
-----------------------------------

The test command (``.ci/run``) passed from a clean clone of commit
``3e26288`` with an empty HOME in 38 minutes, against its aim of 20
(``ci-time`` in ``signoff/pending``). The chain's DRC covers a draw of 40 of its 196 windows and the
top's 236 of 1,180, as before (``chain-drc-sample`` in ``signoff/pending``).
