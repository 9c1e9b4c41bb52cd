.. ============================================================================
.. skew_report.rst    Clock insertion and skew of both levels
.. ============================================================================

==============================
Flinders-OTX Clock Skew Report
==============================

1 Measurement
=============

1.1 Timing View
---------------

The figures come from flat timing of both levels. The top's routed netlist
is linked with the routed chain netlist in each of its four places, and the
parasitics extracted from each routed level (``flow/common/extract.tcl``,
as the sign-off extracts them) are read in under the same instances. The flat functional constraints (``constraints/flinders_otx.flat.sdc``)
define the top's clocks and each chain's own half clock, and every clock is
propagated through its built tree. Each corner is loaded in a timer session
of its own, with the SS or FF cell libraries. The memories have a typical
view only, which serves both corners.

A pin's latency is taken midway between its early and late arrival, so the
5% OCV derate of the constraints is left out, as in the port budgets. Every
latency counts from the top's clock pin (``clk_sym`` or ``clk_fabric``), through
the trunk, the chain's clock pin and, for a divided clock, its divider.

1.2 Domains
-----------

A register belongs to the clock that reaches its clock pin and to the level
that holds it. The domains are listed in the table below.

===========  =============  ===========================  ===============
Domain       Clock          Registers                    Insertion limit
===========  =============  ===========================  ===============
top sym      sym            the top's own                595
top half     half           the top's own                714
top quarter  quarter        the top's own                714
top fabric   fabric         the top's own                595
chain sym    sym            those of one chain           595
chain half   half_chainN    those of one chain           714
===========  =============  ===========================  ===============

Gated and ungated registers are counted together, and a gated register's
latency runs through its gate, which is not a sink itself. The skew of a
domain is its latest latency less its earliest. The divider registers
(``u_half_divider``, ``u_quarter_divider``) tap the tree early by design, so
they are left out of the domains, and their latency is listed in the report
file.

Every domain is also measured with its memory clock pins counted beside its
registers. The With memories column gives the latest latency less the
earliest over registers and memory pins together, next to the skew over
registers alone. A memory pin is counted over insertion when its latency
exceeds the domain's insertion limit, and over skew when it lies more than
the skew limit from the earliest or the latest sink of its domain, memory
pins included. The memory table gives the range of the memory pins in each
domain with both counts, and the report file names every pin.

1.3 Cross-Ratio Groups
----------------------

For each group, a setup path search finds every endpoint timed from the
launch clock to the capture clock, and the endpoint is paired with every
register or memory of the launch domain in its fan-in. Across the chain
boundary the search runs through the chain's own pins only. The skew of a
pair is its capture latency less its launch latency. The largest value of
each sign is given (Capture later, Launch later) over the register pairs,
and the group skew is the larger of the two. The With memories column gives
the group skew over all pairs, memory pairs included. The groups are listed
in the table below.

======================  ===========  ===========  ====================================
Group                   Launch       Capture      Paths
======================  ===========  ===========  ====================================
sym-half                top sym      top half     both ways
sym-quarter             top sym      top quarter  both ways
half-quarter            top half     top quarter  both ways
strobe request          top quarter  top sym      into the strobe register only
sym-half in a chain     chain sym    chain half   both ways, in each chain
tone and cfg ports      top half     chain half   grid and coefficient reads, settings
tx buses                chain half   top half     ``tx_iq``, ``tx_valid``
sync, strobe, rst_sync  top sym      chain sym    the chain's three sym inputs
======================  ===========  ===========  ====================================

The Memory column counts the pairs with a memory clock pin at either end,
and the Memory status column the memory pairs whose skew exceeds the limit.
The Window column gives the coarser bound, the launch domain's latest
latency less the capture domain's earliest or the reverse, whichever is
larger, over registers alone. A group's skew with memories can therefore
exceed its window.

1.4 Limits and Verdict
----------------------

Insertion is held to 595 ps from the clock pin to every register and to
714 ps through a divider, and skew to 100 ps within each domain and in every
group (Flinders-OTX Specification, section 6.1). The figures with memories
are judged against the same limits, because a clock's targets hold for
every sink, memory clock pins included.

A run fails when a register or memory figure of insertion or skew exceeds
its limit, when a domain has no registers, or when a group has no timed
register pair. The Memory status column gives the pins or pairs over, and
the report file names each figure over its limit on an ``over`` line.

1.5 Running
-----------

The report is made by ``scripts/skew_report.tcl`` and filled into sections 2
and 3 by ``scripts/skew_document.py``, through the targets in the table below.
The tables of sections 2 and 3 are generated, and the rest of this document
is written by hand.

=====================================================  =============================================
Command                                                Result
=====================================================  =============================================
``make skew-report SKEW_BUILD=DIR``                    both corners on the routed build in DIR
                                                       (``build`` by default), with ``slow.rpt``,
                                                       ``fast.rpt`` and their tables in ``build/skew``
``make skew-doc SKEW_NOTE='TEXT'``                     sections 2 and 3 from the last report
``make skew-report-demo SKEW_BUILD=DIR``               a 5 ps skew limit, which must fail
=====================================================  =============================================

Chain rows give the worst of the four chains, named in the Chain column.
Their earliest and latest latencies span all four chains, and their skew is
the largest within one chain, as is their skew with memories. The pins and
pairs over a limit are counted over all four chains. The report file lists
every chain. All times
are in ps. Both corners take about two minutes together on four threads.

2 Slow Corner
=============

.. begin generated slow tables

Made by ``scripts/skew_report.tcl`` through ``make skew-report``, from the
build in ``/work/main/build`` (the routed build of run R19), on 2026-12-22
17:57 UTC at script commit d379183. The session took 14 s and found every
register figure within its limit, memory clock pins included. Inputs by SHA-256
prefix: otx_chain 6_final.v 1dcdbfa216e3, flinders_otx 6_final.v 13258d5ef955,
flinders_otx flinders_otx.spef 756af3c73c7c, otx_chain otx_chain.spef
35fb48825cd8.

The domains at the slow corner are listed in the table below.

===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============
Domain       Chain  Registers  Earliest  Latest  Skew  With memories  Insertion limit  Skew limit  Status  Memory status
===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============
top sym      -      289        558.8     567.8   9.1   35.3           595              100         met     met
top half     -      1055       578.5     597.0   18.5  49.7           714              100         met     met
top quarter  -      829        577.4     582.1   4.7   4.7            714              100         met     met
top fabric   -      92         239.6     247.8   8.2   8.2            595              100         met     met
chain sym    0      8729       555.8     587.2   26.4  38.5           595              100         met     met
chain half   0      1450       579.5     603.3   18.8  45.0           714              100         met     met
===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============

The memory clock pins at the slow corner are listed in the table below.

==========  ====  ========  ======  ===============  ======  ===========
Domain      Pins  Earliest  Latest  Insertion limit  Status  Skew status
==========  ====  ========  ======  ===============  ======  ===========
top sym     4     532.6     560.7   595              met     met
top half    6     547.3     589.7   714              met     met
chain sym   32    543.7     571.8   595              met     met
chain half  16    553.3     588.9   714              met     met
==========  ====  ========  ======  ===============  ======  ===========

The cross-ratio groups at the slow corner are listed in the table below.

======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============
Group                   Launch       Capture      Chain  Pairs  Memory  Capture later  Launch later  Skew  With memories  Window  Limit  Status  Memory status
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============
sym-half                top sym      top half     -      72     0       29.8           -13.4         29.8  29.8           38.2    100    met     met
sym-quarter             top sym      top quarter  -      772    0       18.3           -10.6         18.3  18.3           23.3    100    met     met
sym-quarter             top quarter  top sym      -      12095  0       -9.8           19.3          19.3  19.3           23.3    100    met     met
half-quarter            top half     top quarter  -      9      0       -6.9           9.9           9.9   9.9            19.6    100    met     met
half-quarter            top quarter  top half     -      230    0       10.2           1.8           10.2  10.2           19.6    100    met     met
strobe request          top quarter  top sym      -      1      0       -19.3          19.3          19.3  19.3           23.3    100    met     met
sym-half in a chain     chain sym    chain half   0      2823   1564    22.2           -1.6          22.2  22.2           42.5    100    met     met
sym-half in a chain     chain half   chain sym    0      211    30      -12.2          19.8          19.8  41.4           42.5    100    met     met
tone and cfg ports      top half     chain half   2      265    0       -0.9           16.9          16.9  16.9           19.8    100    met     met
tx buses                chain half   top half     2      161    0       7.1            -3.9          7.1   7.1            19.8    100    met     met
sync, strobe, rst_sync  top sym      chain sym    3      4      0       22.1           -22.0         22.1  22.1           28.4    100    met     met
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============

No timed register pairs were found from top half to top sym.

.. end generated slow tables

3 Fast Corner
=============

.. begin generated fast tables

Made by ``scripts/skew_report.tcl`` through ``make skew-report``, from the
build in ``/work/main/build`` (the routed build of run R19), on 2026-12-22
17:57 UTC at script commit d379183. The session took 14 s and found every
register figure within its limit, memory clock pins included. Inputs by SHA-256
prefix: otx_chain 6_final.v 1dcdbfa216e3, flinders_otx 6_final.v 13258d5ef955,
flinders_otx flinders_otx.spef 756af3c73c7c, otx_chain otx_chain.spef
35fb48825cd8.

The domains at the fast corner are listed in the table below.

===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============
Domain       Chain  Registers  Earliest  Latest  Skew  With memories  Insertion limit  Skew limit  Status  Memory status
===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============
top sym      -      289        279.8     294.2   14.4  23.9           595              100         met     met
top half     -      1055       295.1     307.6   12.6  35.1           714              100         met     met
top quarter  -      829        287.6     292.6   5.0   5.0            714              100         met     met
top fabric   -      92         131.1     143.4   12.3  12.3           595              100         met     met
chain sym    0      8729       311.6     330.7   14.7  24.0           595              100         met     met
chain half   0      1450       333.0     348.6   11.1  23.3           714              100         met     met
===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============

The memory clock pins at the fast corner are listed in the table below.

==========  ====  ========  ======  ===============  ======  ===========
Domain      Pins  Earliest  Latest  Insertion limit  Status  Skew status
==========  ====  ========  ======  ===============  ======  ===========
top sym     4     270.3     285.4   595              met     met
top half    6     272.5     306.7   714              met     met
chain sym   32    302.2     315.4   595              met     met
chain half  16    320.8     336.9   714              met     met
==========  ====  ========  ======  ===============  ======  ===========

The cross-ratio groups at the fast corner are listed in the table below.

======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============
Group                   Launch       Capture      Chain  Pairs  Memory  Capture later  Launch later  Skew  With memories  Window  Limit  Status  Memory status
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============
sym-half                top sym      top half     -      72     0       24.9           -5.8          24.9  24.9           27.8    100    met     met
sym-quarter             top sym      top quarter  -      772    0       9.9            5.5           9.9   9.9            12.7    100    met     met
sym-quarter             top quarter  top sym      -      12095  0       6.4            11.5          11.5  11.5           12.7    100    met     met
half-quarter            top half     top quarter  -      9      0       -11.8          13.3          13.3  13.3           20.0    100    met     met
half-quarter            top quarter  top half     -      230    0       13.8           -6.2          13.8  13.8           20.0    100    met     met
strobe request          top quarter  top sym      -      1      0       -11.5          11.5          11.5  11.5           12.7    100    met     met
sym-half in a chain     chain sym    chain half   0      2823   1564    20.4           -11.6         20.4  20.4           32.5    100    met     met
sym-half in a chain     chain half   chain sym    0      211    30      -12.7          20.6          20.6  33.2           32.5    100    met     met
tone and cfg ports      top half     chain half   3      265    0       46.6           -33.7         46.6  46.6           53.5    100    met     met
tx buses                chain half   top half     3      161    0       -35.9          40.5          40.5  40.5           53.5    100    met     met
sync, strobe, rst_sync  top sym      chain sym    3      4      0       40.5           -40.4         40.5  40.5           50.9    100    met     met
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============

No timed register pairs were found from top half to top sym.

.. end generated fast tables

4 Scope
=======

The report covers the functional mode. Shift mode, the typical corner and
falling clock edges are not measured. The pairs are taken from the
structural fan-in of each timed endpoint, so a launch register whose only
path to the endpoint is a false path still counts, which can only raise a
group's skew. The fabric domain has no cross-ratio group, because its
crossings to half and sym are asynchronous and bounded by maximum delay.

4.1 Memory Clock Pins
---------------------

The figures of sections 2 and 3 are those of run R19 (release 1.2). Every
register and memory figure meets its limit at both corners. Each memory
clock pin is hung from a memory root beside its domain's root buffer or
from a branching net of the ungated tree, and its buffers are chosen by
its arrival against the domain's register mean on the placement estimate.
The long memory branches read faster after extraction than on that
estimate, so the memory pins land before their registers: the top's half
memories at 547.3 to 589.7 ps against registers at 578.5 to 597.0 ps at
the slow corner, which gives the widest domain with its memories, 49.7 ps.
In release 1.1 (run R16) the earliest of the top's sym memories came 44 ps
before the earliest register (510.5 to 534.6 against 554.6 to 562.3 ps),
for a span of 51.8 ps.

In release 1.0 (runs R13 and R14) the memories were fed beside the leaves
of their domain's ungated tree, which the gates had left with few
registers, and at the slow corner 25 memory clock pins lay over their
domain's insertion limit (the top's grid write clocks at 604 to 679 ps,
grid 3's read clock at 722 ps against 714, and chain read and delay-line
clocks at 598 to 621 ps). Counted with their memory pins, top sym then
spanned 122.4 ps and top half 145.8 ps.
