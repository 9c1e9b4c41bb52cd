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
build in ``/var/cache/flinders-otx/r14_build`` (the routed build of run R14,
make signoff from a clean clone of commit e63bc2f, release 1.0), on 2026-12-22
03:37 UTC at script commit f15db8c. The session took 39 s and found every
register figure within its limit, and 27 figures with memories over. Inputs by
SHA-256 prefix: otx_chain 6_final.v d32ef261900c, flinders_otx 6_final.v
23cb16fb1ac3, flinders_otx flinders_otx.spef 3f4c902b5d3d, otx_chain
otx_chain.spef 6eb777f1ed25.

The domains at the slow corner are listed in the table below.

===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============================
Domain       Chain  Registers  Earliest  Latest  Skew  With memories  Insertion limit  Skew limit  Status  Memory status
===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============================
top sym      -      289        556.5     560.6   4.0   122.4          595              100         met     4 over insertion, 2 over skew
top half     -      1055       576.2     608.8   32.6  145.8          714              100         met     1 over insertion, 3 over skew
top quarter  -      829        578.9     582.6   3.7   3.7            714              100         met     met
top fabric   -      90         259.6     263.6   4.0   4.0            595              100         met     met
chain sym    0      8729       550.5     585.3   28.3  64.1           595              100         met     20 over insertion
chain half   0      1450       572.8     600.8   21.5  30.9           714              100         met     met
===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============================

The memory clock pins at the slow corner are listed in the table below.

==========  ====  ========  ======  ===============  =======  ===========
Domain      Pins  Earliest  Latest  Insertion limit  Status   Skew status
==========  ====  ========  ======  ===============  =======  ===========
top sym     4     604.1     678.9   595              4 over   2 over
top half    6     596.4     722.0   714              1 over   3 over
chain sym   32    577.8     621.1   595              20 over  met
chain half  16    584.9     610.2   714              met      met
==========  ====  ========  ======  ===============  =======  ===========

The cross-ratio groups at the slow corner are listed in the table below.

======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============
Group                   Launch       Capture      Chain  Pairs  Memory  Capture later  Launch later  Skew  With memories  Window  Limit  Status  Memory status
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============
sym-half                top sym      top half     -      72     0       33.9           -16.7         33.9  33.9           52.3    100    met     met
sym-quarter             top sym      top quarter  -      772    0       24.0           -19.2         24.0  24.0           26.1    100    met     met
sym-quarter             top quarter  top sym      -      12095  0       -21.0          26.0          26.0  26.0           26.1    100    met     met
half-quarter            top half     top quarter  -      9      0       5.3            -4.1          5.3   5.3            29.9    100    met     met
half-quarter            top quarter  top half     -      230    0       10.1           6.2           10.1  10.1           29.9    100    met     met
strobe request          top quarter  top sym      -      1      0       -21.0          21.0          21.0  21.0           26.1    100    met     met
sym-half in a chain     chain sym    chain half   0      2823   1564    15.5           -7.2          15.5  41.3           43.8    100    met     met
sym-half in a chain     chain half   chain sym    0      211    30      -8.8           16.6          16.6  36.6           43.8    100    met     met
tone and cfg ports      top half     chain half   1      265    0       14.0           12.0          14.0  14.0           29.5    100    met     met
tx buses                chain half   top half     2      161    0       10.0           1.3           10.0  10.0           36.0    100    met     met
sync, strobe, rst_sync  top sym      chain sym    1      4      0       9.9            -9.5          9.9   9.9            28.8    100    met     met
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============

No timed register pairs were found from top half to top sym.

.. end generated slow tables

3 Fast Corner
=============

.. begin generated fast tables

Made by ``scripts/skew_report.tcl`` through ``make skew-report``, from the
build in ``/var/cache/flinders-otx/r14_build`` (the routed build of run R14,
make signoff from a clean clone of commit e63bc2f, release 1.0), on 2026-12-22
03:37 UTC at script commit f15db8c. The session took 42 s and found every
register figure within its limit, memory clock pins included. Inputs by SHA-256
prefix: otx_chain 6_final.v d32ef261900c, flinders_otx 6_final.v 23cb16fb1ac3,
flinders_otx flinders_otx.spef 3f4c902b5d3d, otx_chain otx_chain.spef
6eb777f1ed25.

The domains at the fast corner are listed in the table below.

===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============
Domain       Chain  Registers  Earliest  Latest  Skew  With memories  Insertion limit  Skew limit  Status  Memory status
===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============
top sym      -      289        273.2     290.7   17.4  64.1           595              100         met     met
top half     -      1055       289.8     308.9   19.2  80.6           714              100         met     met
top quarter  -      829        288.5     292.9   4.3   4.3            714              100         met     met
top fabric   -      90         135.9     138.9   3.0   3.0            595              100         met     met
chain sym    0      8729       303.6     328.0   19.2  46.0           595              100         met     met
chain half   0      1450       329.6     346.6   11.7  23.7           714              100         met     met
===========  =====  =========  ========  ======  ====  =============  ===============  ==========  ======  =============

The memory clock pins at the fast corner are listed in the table below.

==========  ====  ========  ======  ===============  ======  ===========
Domain      Pins  Earliest  Latest  Insertion limit  Status  Skew status
==========  ====  ========  ======  ===============  ======  ===========
top sym     4     297.6     337.3   595              met     met
top half    6     301.1     370.4   714              met     met
chain sym   32    314.2     354.9   595              met     met
chain half  16    337.0     358.6   714              met     met
==========  ====  ========  ======  ===============  ======  ===========

The cross-ratio groups at the fast corner are listed in the table below.

======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============
Group                   Launch       Capture      Chain  Pairs  Memory  Capture later  Launch later  Skew  With memories  Window  Limit  Status  Memory status
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  =============  ======  =====  ======  =============
sym-half                top sym      top half     -      72     0       20.8           -4.6          20.8  20.8           35.7    100    met     met
sym-quarter             top sym      top quarter  -      772    0       15.2           0.8           15.2  15.2           19.6    100    met     met
sym-quarter             top quarter  top sym      -      12095  0       0.4            17.8          17.8  17.8           19.6    100    met     met
half-quarter            top half     top quarter  -      9      0       1.4            -0.2          1.4   1.4            20.4    100    met     met
half-quarter            top quarter  top half     -      230    0       13.1           2.2           13.1  13.1           20.4    100    met     met
strobe request          top quarter  top sym      -      1      0       -16.8          16.8          16.8  16.8           19.6    100    met     met
sym-half in a chain     chain sym    chain half   0      2823   1564    26.9           -10.7         26.9  37.6           37.7    100    met     met
sym-half in a chain     chain half   chain sym    0      211    30      -12.2          22.4          22.4  22.4           37.7    100    met     met
tone and cfg ports      top half     chain half   1      265    0       49.5           -31.0         49.5  49.5           56.8    100    met     met
tx buses                chain half   top half     1      161    0       -36.7          44.0          44.0  44.0           56.8    100    met     met
sync, strobe, rst_sync  top sym      chain sym    1      4      0       35.0           -34.6         35.0  35.0           54.8    100    met     met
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

The figures of sections 2 and 3 are those of run R13, the first layout whose
parasitics are extracted as the sign-off extracts them (R11 and R12, on the
layout flow's own extraction, flagged 21 pins). Every register figure meets
its limit at both corners. At the slow corner 25 memory clock pins lie over
their domain's insertion limit: the four grid write clocks at the top (604
to 679 ps), the read clock of grid 3 (722 ps against 714), in chains 0 and 1
the read clocks of all four output buffer banks and both clocks of one
delay-line memory (598 to 621 ps), and in chains 2 and 3 the read clocks of
two banks and both clocks of that memory (606 to 615 ps).
The memories are fed beside the leaves of their domain's ungated tree,
which the gates have left with few registers, and the top's grid write
clocks take repeaters over 100 to 200 um. The memories' paths are timed by
the sign-off command with these latencies, and pass.

Counted with their memory pins, two domains exceed the skew limit at the
slow corner. The skew of top sym is 122.4 ps, from its earliest register to
the write clocks of grids 0 and 3, and that of top half is 145.8 ps, from
its earliest register to the read clock of grid 3, which also lies over
100 ps from the clock of coefficient memory 0 and the read clock of grid 1.
Every other figure with memories is within its skew limit at both corners.
The memory pairs of the chains' sym-half group give 41.3 ps at the slow
corner, against 16.6 ps over the register pairs, and no memory pair
exceeds 100 ps. These pins are flagged here and listed as open in the
project's pending list.
