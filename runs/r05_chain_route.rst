.. ===========================================================================
.. r05_chain_route.rst    Chain clock tree, routing and views
.. ===========================================================================

R05 Chain Clock Tree and Route
==============================

The chain of R04 was taken through the clock tree, global and detailed
routing, filler cells, the final database, the GDS and its timing views
(``make final-otx_chain views-otx_chain``). Six runs were needed. The table
below gives each, with setup and hold from the flow's repair after global
routing in runs a to d, and from sign-off (``--only timing,layout``) on
extracted parasitics in runs e and f.

=====  =====================================  ==========  =========  ========  ====
Run    Change                                 Setup (ps)  Hold (ps)  Overflow  DRC
=====  =====================================  ==========  =========  ========  ====
a      first route                            +23.1       +10.2      0         617
b      M5 straps moved off the memory pins    +22.9       +10.0      0         638
c      east banks on an M3 track              +23.4       +10.0      0         619
d      east banks off the M5 track            +30.3       +10.0      0         0
e      memory clock buffers, targets raised   +43.4       -12.7      0         0
f      divider tap, shift mode repaired       +39.7       +8.0       0         0
=====  =====================================  ==========  =========  ========  ====

Setup is the worst functional slack at the slow corner, hold the worst of
either mode at any corner. Runs a to d carry the flow's hold margin of
10 ps, and their hold is that of functional mode alone.

1 Memory Pin Access
-------------------

Runs a to c left about 620 violations, all on M4 along the west edge of the
two east output-buffer banks (``g_bank[2]``, ``g_bank[3]``)::

  Violations left: 323 Metal Spacing on M4, 117 Short on M4, 112 Lef58EolKeepOut on M4
    27 at ( 120.96 126.82 ) - ( 121.11 128.14 ): pins or wires hemmed in by obstructions or supply wires

The west banks, with the same pins and orientation, routed clean. Moving the
M5 straps away from the pin edge changed nothing, and neither did placing the
east banks so that an M3 track crosses their pins. The difference was the M5
track grid. At x = 121.014 and 120.960 an M5 track runs through the middle
of every 0.024 um pin, the router stacks the pins' vias onto that one track,
and the wires short. At the west banks' x = 96.444 the track falls on the pin
edge. ``macro_place.tcl`` now steps each memory west by sites until an M3
track crosses its pins and no M5 track lies inside them (east banks at
x = 120.636), and the route closed with no violation. The strap offset search
in ``pdn.tcl`` was kept, since it also keeps the strap via stacks 2.3 um clear
of every pin edge.

2 Clock Arrival Windows
-----------------------

The trees are tuned into their windows at the clock tree step, on placement
estimates. Extraction after routing reads them earlier than the estimate by
26 ps (half) to 41 ps (sym), so the targets were raised. In run d the
memories also hung on the registers' leaf buffers and made those leaves
late. Each memory clock pin now gets a copy of its nearest leaf buffer. The
table below gives the slow-corner arrivals from ``make clock-report-otx_chain``.

==================================  ===============  ===============  ========
Run                                 sym (ps)         half (ps)        sym-half
==================================  ===============  ===============  ========
d, targets 317 / 345                276.6 - 324.3    312.7 - 330.5    54.0
e, memory buffers, targets 345/373  299.7 - 326.3    344.9 - 358.0    58.2
f, targets 358 / 371                317.5 - 335.2    336.6 - 349.2    31.7
==================================  ===============  ===============  ========

The windows inside the chain are 295 to 340 ps (sym) and 310 to 380 ps
(half). Run d missed the sym window and its 45 ps width. Run f meets both,
with sym 4.8 ps inside its upper edge. At the fast corner run f reads
169.5 to 184.7 ps (sym) and 192.3 to 203.4 ps (half), 33.9 ps across.

3 Shift-Mode Hold
-----------------

Run e repaired functional mode only and failed hold in shift mode::

  fail hold/shift/FF: -0.012694 ns (at least 0), cfg_modulation[0] to u_front/modulation[0]$_DFF_P_/D;
       251 of 20723 endpoints miss, by 2.331 ns in all

In shift mode every register is on the scan clock, and the half inputs count
from the mean arrival of all registers, about 20 ps ahead of the half
registers. Repair after the tree and after global routing now times both
modes at both corners (``flow/common/modes.tcl``). Run f passes hold in both
modes at every corner, the least being +8.0 ps (functional, fast).

4 Divider Tap
-------------

Run e also failed ``clocks``, because the two divider flops sat on the
``clk_sym`` pin's own net (``clk_sym: drives 2 registers with no tree
between``). They now hang on a buffer of their own at the pin.

5 Result and What Was Not Checked
---------------------------------

Run f has 58,589 placed cells (9,279 um2) and 63.3% utilization of the
17,321 um2 core. Repair added 3,476 hold buffers. Global routing ended without
overflow at 21.8% of the tracks, and detailed routing with no violation
(252,888 um of wire on M2 to M6). Sign-off passed placement, macros, grid,
routing, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions item by item, and failed each of them only on a pending row that
no longer covers a failure.

Power and drop were not judged: the chain's bench does not build, because
its file list holds the precoding memory wrapper without a view of
``fakeram7_64x256``. The flow's own estimate at its default activity read a
worst drop of 31 mV on VDD and 33 mV on VSS (5%, against the chain's 1.5%).
DRC, LVS, equivalence and the gate-level bench were not run on this layout.
