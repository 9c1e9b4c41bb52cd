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
parasitics extracted from each routed level are read in under the same
instances. The flat functional constraints (``constraints/flinders_otx.flat.sdc``)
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
Memory clock pins are listed apart. They are held to their domain's
insertion limit and flagged where they exceed it, but they do not fail the
report, because the limit names registers. They are left out of the domain
skew and take part in the group pairs.

1.3 Cross-Ratio Groups
----------------------

For each group, a setup path search finds every endpoint timed from the
launch clock to the capture clock, and the endpoint is paired with every
register or memory of the launch domain in its fan-in. Across the chain
boundary the search runs through the chain's own pins only. The skew of a
pair is its capture latency less its launch latency. The largest value of
each sign is given (Capture later, Launch later), and the group skew is the
larger of the two. The groups are listed in the table below.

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

The Memory column counts the pairs with a memory clock pin at either end.
The Window column gives the coarser bound, the launch domain's latest
latency less the capture domain's earliest or the reverse, whichever is
larger, over registers alone. A group whose pairs include a memory can
therefore exceed its window.

1.4 Limits and Verdict
----------------------

Insertion is held to 595 ps from the clock pin to every register and to
714 ps through a divider, and skew to 100 ps within each domain and in every
group (Flinders-OTX Specification, section 6.1). A run fails when a register
figure of either kind exceeds its limit, when a domain has no registers, or
when a group has no timed pair.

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
the largest within one chain. The report file lists every chain. All times
are in ps. Both corners take about two minutes together on four threads.

2 Slow Corner
=============

.. begin generated slow tables

Made by ``scripts/skew_report.tcl`` through ``make skew-report``, from the
build in ``/work/r12/build`` (the routed build of run R12, a make signoff from
a clean clone of commit 024142f, whose netlists and parasitics have the same
digests as those of R11), on 2026-12-21 16:52 UTC at script commit 0bf6353. The
session took 21 s and found every register figure within its limit. Inputs by
SHA-256 prefix: otx_chain 6_final.v d32ef261900c, flinders_otx 6_final.v
f2bb9b54c69c, flinders_otx 6_final.spef 8d6cf8d464f9, otx_chain 6_final.spef
4778691749fb.

The domains at the slow corner are listed in the table below.

===========  =====  =========  ========  ======  ====  ===============  ==========  ======
Domain       Chain  Registers  Earliest  Latest  Skew  Insertion limit  Skew limit  Status
===========  =====  =========  ========  ======  ====  ===============  ==========  ======
top sym      -      289        554.2     562.9   8.7   595              100         met
top half     -      1055       582.7     611.9   29.1  714              100         met
top quarter  -      829        578.5     583.2   4.7   714              100         met
top fabric   -      90         250.0     252.3   2.3   595              100         met
chain sym    0      8729       546.5     579.7   30.1  595              100         met
chain half   0      1450       569.6     595.9   23.1  714              100         met
===========  =====  =========  ========  ======  ====  ===============  ==========  ======

The memory clock pins at the slow corner are listed in the table below.

==========  ====  ========  ======  ===============  =======
Domain      Pins  Earliest  Latest  Insertion limit  Status
==========  ====  ========  ======  ===============  =======
top sym     4     602.0     680.3   595              4 over
top half    6     599.8     730.5   714              1 over
chain sym   32    573.8     611.9   595              16 over
chain half  16    581.4     601.8   714              met
==========  ====  ========  ======  ===============  =======

The cross-ratio groups at the slow corner are listed in the table below.

======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======
Group                   Launch       Capture      Chain  Pairs  Memory  Capture later  Launch later  Skew  Window  Limit  Status
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======
sym-half                top sym      top half     -      72     0       34.6           -24.3         34.6  57.7    100    met
sym-quarter             top sym      top quarter  -      772    0       23.3           -18.2         23.3  29.0    100    met
sym-quarter             top quarter  top sym      -      12095  0       -17.4          24.0          24.0  29.0    100    met
half-quarter            top half     top quarter  -      9      0       -4.4           6.4           6.4   33.3    100    met
half-quarter            top quarter  top half     -      230    0       12.1           -1.5          12.1  33.3    100    met
strobe request          top quarter  top sym      -      1      0       -23.2          23.2          23.2  29.0    100    met
sym-half in a chain     chain sym    chain half   0      2823   1564    41.0           -10.7         41.0  46.3    100    met
sym-half in a chain     chain half   chain sym    0      211    30      33.7           17.1          33.7  46.3    100    met
tone and cfg ports      top half     chain half   1      265    0       3.4            20.5          20.5  39.1    100    met
tx buses                chain half   top half     2      161    0       16.2           -3.1          16.2  42.2    100    met
sync, strobe, rst_sync  top sym      chain sym    1      4      0       5.0            -4.3          5.0   25.5    100    met
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======

No timed register pairs were found from top half to top sym.

.. end generated slow tables

3 Fast Corner
=============

.. begin generated fast tables

Made by ``scripts/skew_report.tcl`` through ``make skew-report``, from the
build in ``/work/r12/build`` (the routed build of run R12, a make signoff from
a clean clone of commit 024142f, whose netlists and parasitics have the same
digests as those of R11), on 2026-12-21 16:52 UTC at script commit 0bf6353. The
session took 22 s and found every register figure within its limit. Inputs by
SHA-256 prefix: otx_chain 6_final.v d32ef261900c, flinders_otx 6_final.v
f2bb9b54c69c, flinders_otx 6_final.spef 8d6cf8d464f9, otx_chain 6_final.spef
4778691749fb.

The domains at the fast corner are listed in the table below.

===========  =====  =========  ========  ======  ====  ===============  ==========  ======
Domain       Chain  Registers  Earliest  Latest  Skew  Insertion limit  Skew limit  Status
===========  =====  =========  ========  ======  ====  ===============  ==========  ======
top sym      -      289        272.8     292.3   19.5  595              100         met
top half     -      1055       297.1     310.4   13.2  714              100         met
top quarter  -      829        287.8     293.3   5.5   714              100         met
top fabric   -      90         129.0     133.9   4.9   595              100         met
chain sym    0      8729       299.5     319.8   18.5  595              100         met
chain half   0      1450       325.8     340.0   12.4  714              100         met
===========  =====  =========  ========  ======  ====  ===============  ==========  ======

The memory clock pins at the fast corner are listed in the table below.

==========  ====  ========  ======  ===============  ======
Domain      Pins  Earliest  Latest  Insertion limit  Status
==========  ====  ========  ======  ===============  ======
top sym     4     295.6     338.6   595              met
top half    6     305.1     373.7   714              met
chain sym   32    309.8     345.7   595              met
chain half  16    333.2     349.5   714              met
==========  ====  ========  ======  ===============  ======

The cross-ratio groups at the fast corner are listed in the table below.

======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======
Group                   Launch       Capture      Chain  Pairs  Memory  Capture later  Launch later  Skew  Window  Limit  Status
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======
sym-half                top sym      top half     -      72     0       27.1           -7.8          27.1  37.6    100    met
sym-quarter             top sym      top quarter  -      772    0       19.1           3.8           19.1  20.5    100    met
sym-quarter             top quarter  top sym      -      12095  0       3.8            18.9          18.9  20.5    100    met
half-quarter            top half     top quarter  -      9      0       -4.9           6.3           6.3   22.5    100    met
half-quarter            top quarter  top half     -      230    0       14.7           -5.1          14.7  22.5    100    met
strobe request          top quarter  top sym      -      1      0       -18.0          18.0          18.0  20.5    100    met
sym-half in a chain     chain sym    chain half   0      2823   1564    36.5           -12.3         36.5  38.7    100    met
sym-half in a chain     chain half   chain sym    0      211    30      17.1           22.6          22.6  38.7    100    met
tone and cfg ports      top half     chain half   0      265    0       38.0           -22.4         38.0  42.9    100    met
tx buses                chain half   top half     0      161    0       -26.7          34.5          34.5  42.9    100    met
sync, strobe, rst_sync  top sym      chain sym    0      4      0       28.5           -27.9         28.5  46.9    100    met
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======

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

The figures of sections 2 and 3 are those of run R11, the first layout with
the clock gates. Every register figure meets its limit at both corners. At
the slow corner 21 memory clock pins lie over their domain's insertion
limit: the four grid write clocks at the top (602 to 680 ps), the read clock
of grid 3 (731 ps against 714), and in each chain the read clocks of two
output buffer banks and both clocks of one delay-line memory (up to 612 ps).
The memories are fed beside the leaves of their domain's ungated tree,
which the gates have left with few registers, and the top's grid write
clocks take repeaters over 100 to 200 um. The memories' paths are timed by
the sign-off command with these latencies, and pass. The memory clock pins
are flagged here and listed as open in the project's pending list, since
the insertion limit names registers.
