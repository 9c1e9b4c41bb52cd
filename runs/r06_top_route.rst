.. ===========================================================================
.. r06_top_route.rst    Top clock tree, routing and GDS
.. ===========================================================================

R06 Top Clock Tree and Route
============================

The top level was placed again on the views of the routed chain of R05 and
taken through its clock tree, global and detailed routing, fill, the final
database and the GDS (``make final-flinders_otx``). The clock tree follows
the plan. A balanced trunk of its own carries the sym root from the west
pins to the four chain clock pins. The top's own sym, half, quarter and
fabric registers get trees from the tree builder behind root buffers, and
each tree is then delayed into its arrival window (``clock_roots.tcl`` and
``clock_windows.tcl``). Eleven runs were needed, the last five on the
chain views of R07. The table below gives each,
with the overflow of global routing, the setup and hold slack of the flow's
extraction after routing (sign-off's in run k) and the slow-corner
arrivals from ``make clock-report-flinders_otx``.

=====  ======================================  ========  ==========  =========  ====  ===========  =============
Run    Change                                  Overflow  Setup (ps)  Hold (ps)  DRC   Chain pin    sym registers
=====  ======================================  ========  ==========  =========  ====  ===========  =============
a      first tree                              17,395    -           -          -     -            -
b      port buffer strip east of the chains    0         -9.1        +7.4       0     -            -
c      trunk repeaters, trunk left to itself   0         +1.3        +5.0       0     202 - 205    516 - 532
d      targets raised                          0         -           -          0     247 - 250    590 - 608
e      sym target lowered                      0         -0.9        +7.3       0     249 - 250    559 - 574
f      bump grid on M8 and M9                  0         -2.6        +7.5       0     -            -
g      chain views of R07                      0         +25.8       +10.1      0     245 - 246    565 - 579
h      M8 and M9 twice as dense                0         +15.0       +10.0      0     245 - 250    562 - 577
i      port buffer strip 6.48 um wide          0         -           -          0     252 - 255    559 - 579
j      M5 and M6 at 2.7 um                     0         +11.3       +9.7       0     254 - 256    561 - 583
k      fabric clock pin to the west            0         +28.9       +7.3       0     254 - 255    570 - 583
=====  ======================================  ========  ==========  =========  ====  ===========  =============

Overflow counts the congested gcell edges. The chain pin column gives the
trunk's arrival at the four ``clk_sym`` pins of the chains, whose own sym
registers follow 317 to 335 ps later in the R05 chain and 316 to 330 ps
later in the R07 chain. A dash marks a figure that was not measured.

1 Shift-Mode Hold Across the Trees
----------------------------------

The first tree failed hold by up to 526 ps on 1,675 endpoints, nearly all
in shift mode. There the half, quarter and fabric registers took
``clk_scan`` straight into their multiplexers, about 500 ps ahead of the
sym registers behind their delay line. Each multiplexer's scan input now
taps the sym root's delay line where the arrival matches that tree's
functional arrival (for fabric, where the fabric registers land on the sym
mean), as the chain does for its half clock. One endpoint was left::

  u_clocks/sync_capture$_DFF_P_/SI  required 663.8  actual 200.9  slack -463.0

Its scan input hangs on the output of the half divider's flop, which is
clocked at the root, ahead of every tree, and also drives the divider's own
toggle. Repair would not pad the shared net without slowing the toggle. Each
data load of the two divider flops now has a buffer of its own, and repair
met hold with 1,359 buffers.

2 East Port Buffers
-------------------

Global routing of run a overflowed on 17,395 gcell edges, all at the east
edge between x = 180 and 189 um::

  Tightest area (187.0, 185.8) (189.2, 188.1) um: 169% of what detailed routing can fill

The core ended 0.3 um east of the chains, so the port buffers of the 644
east bus bits stood in the channels, and every bit ran north or south
along the chains' east edge to a channel and back. The core now reaches
1.08 um from the east edge, and the chains stand 3.24 um west of it, so a
strip of rows east of each chain holds its buffers level with its pins
(``scripts/outline.tcl``, ``macro_place.tcl``). Global routing then ended
without overflow and detailed routing without a violation.

3 Trunk and Windows
-------------------

In run b repair had added two slew buffers on each 145 um branch of the
trunk, which made it about 105 ps slower than its estimate and the north
pair of chains about 10 ps later than the south pair. Each branch now has a repeater
halfway, and the trunk's cells and nets are kept from repair. The four pins
then differ by 1.4 ps.

The targets are set on the placement estimate, which the clock report of
the routed top reads 65 ps earlier for the trunk, 20 ps earlier for half
and 10 ps later for quarter. The sym tree is tuned by a delay line of
BUFx2 cells, and the scan inputs of the three multiplexers then load that
line and delay the sym registers by a further 25 ps, so its target sits
close to the window centre. The table below gives run g at the slow
corner for runs g and h.

==========  =================  =================  =================  ==============
Arrival     sym (ps)           half (ps)          quarter (ps)       Chain pin (ps)
==========  =================  =================  =================  ==============
run g       565.4 - 578.9      579.2 - 591.8      573.5 - 579.4      244.7 - 246.2
run h       562.1 - 577.2      593.6 - 610.6      575.3 - 578.7      244.5 - 250.0
window      545 - 590          560 - 630          560 - 630          250
==========  =================  =================  =================  ==============

With the chain's own 315.7 to 330.2 ps (R07), the chains' sym registers
arrive at 560 to 580 ps in run h, inside the same window as the top's. The
skew between sym and half registers is 48.5 ps, between sym and quarter
16.7 ps and between half and quarter 35.3 ps, against a limit of 100 ps.
The report passes at the fast corner too. In run h the south pair of
chains reads 5.5 ps later than the north pair, against 1.4 ps in run g,
with the same trunk cells, so the difference lies in the routed wires.

4 Bump Grid
-----------

The bumps stand in a 50 um array for each rail. In run f the M9 straps
alternated between VDD and VSS every 12.5 um and the M8 straps every
6.25 um, so that each bump lies on a strap of its own net. The top draws
about 2.9 W/mm2, four chains of 71 mW each and its own logic and memories,
and M9 is thin, so in run h both layers were made twice as dense (M9 every
6.25 um and M8 every 3.2 um from run i, both 1.6 um wide). No signal is routed above
M7, so this costs no tracks. ``make bumps-flinders_otx`` writes the feed
points of ``signoff/flinders_otx.bumps.toml`` from the final DEF, five
points on the strap under each 16 um bump (44 VDD and 48 VSS bumps).

5 Port Buffer Slew
------------------

Sign-off of run h failed the slew limit of 0.32 ns on 21 pins, all on the
east bus of ``u_chain0``::

  output666/A  0.320000  0.669306  -0.349306 (VIOLATED)

The bus's 161 pins sit within 24 um of the chain's edge, and the 3.24 um
strip beside them could not hold the port, slew and hold buffers of the
bus. The placer moved them up to 50 um away, and the nets from the chain's
pins ran 230 to 250 um. The strip is now 6.48 um wide, the chains stand
that far west of the core edge, and the same net is 2.5 um long. M8 straps
were spaced 1.6 um, as wide as they are, at the same time.

6 Drop at the Top
-----------------

Sign-off of run h read the top's drop at 1.58% on VDD and 2.13% on VSS,
against 1.5%, worst at the four grid memories::

  fail drop/VSS: 2.1271 % (at most 1.5), 14.9 mV at u_grid1/u_memory/u_macro (8.5, 390.24)

The cause is the one found in the chain (R07). The top's M5 straps ran at
5.4 um, and one strap of each net crossed each 8.36 um grid memory. M5 and
M6 now run at 2.7 um, as in the chain. That run also counted the chains at
no power, because their Liberty views carry none, so the chains' 71.2 mW
each is now given to sign-off in ``signoff/flinders_otx.toml``.

7 Result and What Was Not Checked
---------------------------------

Sign-off was run on run h (``build/pdn/top.signoff1``) and run j
(``build/pdn/top.signoff2``) with ``--only timing,layout``. The table below
gives run j. Every check other than ``ir`` and ``electrical`` passed item
by item and failed only on pending rows that no longer cover a failure.

=============================  ================================================
Figure                         Run j
=============================  ================================================
setup, worst                   +23.3 ps
hold, worst                    +8.4 ps
router violations              0 (routing passes)
power                          329.4 mW with the chains at 71.2 mW each
drop on VDD                    2.12%, 14.8 mV at ``u_chain3`` (limit 1.5%)
drop on VSS                    2.37%, 16.6 mV at ``u_chain2`` (limit 1.5%)
slew                           0.331 ns at ``u_fabric_mux/u_mux/A1`` (0.32)
=============================  ================================================

With the chains' power counted, the worst drop moved from the grid
memories (10.9 mV on VSS) to the chains. Top cells beside the chains drop
3.2 mV at most and 1.1 mV at the median, so the drop lies in the spread of
each bump's current through M8 and M9 to the chains, which draw about
4 W/mm2 under their 50 um bumps. It is not mended. Wider M8 and M9 straps,
or M7 straps at a finer pitch, are the next step, and the deck's rules for
wide metal on M8 and M9 must be read first.

The slew miss was the ``clk_fabric`` pin's net, which ran from the north
edge to the fabric multiplexer at mid-height on the west edge. Run k moves
``clk_fabric`` and ``rst_fabric_n`` beside the other clock and reset pins.
Its clock report meets every window at both corners (sym 569.8 to
582.5 ps, half 588.5 to 607.5 ps, quarter 576.8 to 580.8 ps, chain pins
254.2 to 255.0 ps). Only ``electrical`` and ``slack`` were run on it
(``build/pdn/top.signoff3``), and both passed, with setup at +28.9 ps and
hold at +7.3 ps. Its drop was not measured again. Its grid is that of run
j, so it is expected to fail as run j did.

Not run on the top: DRC, LVS, equivalence, the gate-level bench and the
remaining checks of a whole run. The sign-off ``levels`` check needs a
whole chain run on the R07 GDS, which has not been made.
