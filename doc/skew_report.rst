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
build in ``/var/cache/flinders-otx/release_build`` (the routed build of run R10
at commit 8279024, before the clock gates), on 2026-12-21 06:01 UTC at script
commit a11e914. The session took 46 s and found every register figure within
its limit. Inputs by SHA-256 prefix: otx_chain 6_final.v 0b660ebe1035,
flinders_otx 6_final.v ad84f97343ef, flinders_otx 6_final.spef 1948a537b1c2,
otx_chain 6_final.spef 266fdb41a451.

The domains at the slow corner are listed in the table below.

===========  =====  =========  ========  ======  ====  ===============  ==========  ======
Domain       Chain  Registers  Earliest  Latest  Skew  Insertion limit  Skew limit  Status
===========  =====  =========  ========  ======  ====  ===============  ==========  ======
top sym      -      287        561.0     580.4   19.4  595              100         met
top half     -      1051       599.0     616.2   17.3  714              100         met
top quarter  -      829        578.2     582.2   4.0   714              100         met
top fabric   -      90         251.6     255.1   3.5   595              100         met
chain sym    0      8710       560.2     575.3   14.5  595              100         met
chain half   0      1442       581.4     594.8   12.7  714              100         met
===========  =====  =========  ========  ======  ====  ===============  ==========  ======

The memory clock pins at the slow corner are listed in the table below.

==========  ====  ========  ======  ===============  ======
Domain      Pins  Earliest  Latest  Insertion limit  Status
==========  ====  ========  ======  ===============  ======
top sym     4     591.9     632.3   595              3 over
top half    6     615.5     626.0   714              met
chain sym   32    576.6     585.9   595              met
chain half  16    587.3     608.3   714              met
==========  ====  ========  ======  ===============  ======

The cross-ratio groups at the slow corner are listed in the table below.

======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======
Group                   Launch       Capture      Chain  Pairs  Memory  Capture later  Launch later  Skew  Window  Limit  Status
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======
sym-half                top sym      top half     -      72     0       38.1           -19.7         38.1  55.2    100    met
sym-quarter             top sym      top quarter  -      772    0       17.3           -1.2          17.3  21.2    100    met
sym-quarter             top quarter  top sym      -      12096  0       -1.5           20.8          20.8  21.2    100    met
half-quarter            top half     top quarter  -      9      0       -20.9          26.7          26.7  38.0    100    met
half-quarter            top quarter  top half     -      230    0       32.6           -17.8         32.6  38.0    100    met
strobe request          top quarter  top sym      -      1      0       -1.9           1.9           1.9   21.2    100    met
sym-half in a chain     chain sym    chain half   0      2823   1564    40.5           -10.5         40.5  33.9    100    met
sym-half in a chain     chain half   chain sym    0      211    30      -4.6           22.8          22.8  33.9    100    met
tone and cfg ports      top half     chain half   2      264    0       -6.5           33.6          33.6  34.9    100    met
tx buses                chain half   top half     2      161    0       22.5           -11.9         22.5  34.9    100    met
sync, strobe, rst_sync  top sym      chain sym    0      4      0       -10.2          13.7          13.7  20.2    100    met
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======

No timed register pairs were found from top half to top sym.

.. end generated slow tables

3 Fast Corner
=============

.. begin generated fast tables

Made by ``scripts/skew_report.tcl`` through ``make skew-report``, from the
build in ``/var/cache/flinders-otx/release_build`` (the routed build of run R10
at commit 8279024, before the clock gates), on 2026-12-21 06:01 UTC at script
commit a11e914. The session took 28 s and found every register figure within
its limit. Inputs by SHA-256 prefix: otx_chain 6_final.v 0b660ebe1035,
flinders_otx 6_final.v ad84f97343ef, flinders_otx 6_final.spef 1948a537b1c2,
otx_chain 6_final.spef 266fdb41a451.

The domains at the fast corner are listed in the table below.

===========  =====  =========  ========  ======  ====  ===============  ==========  ======
Domain       Chain  Registers  Earliest  Latest  Skew  Insertion limit  Skew limit  Status
===========  =====  =========  ========  ======  ====  ===============  ==========  ======
top sym      -      287        283.8     302.0   18.3  595              100         met
top half     -      1051       298.8     318.9   20.1  714              100         met
top quarter  -      829        286.3     291.8   5.4   714              100         met
top fabric   -      90         142.2     144.8   2.6   595              100         met
chain sym    0      8710       305.5     320.8   14.2  595              100         met
chain half   0      1442       327.3     338.4   10.1  714              100         met
===========  =====  =========  ========  ======  ====  ===============  ==========  ======

The memory clock pins at the fast corner are listed in the table below.

==========  ====  ========  ======  ===============  ======
Domain      Pins  Earliest  Latest  Insertion limit  Status
==========  ====  ========  ======  ===============  ======
top sym     4     308.6     342.1   595              met
top half    6     310.8     322.6   714              met
chain sym   32    316.9     325.7   595              met
chain half  16    332.4     348.3   714              met
==========  ====  ========  ======  ===============  ======

The cross-ratio groups at the fast corner are listed in the table below.

======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======
Group                   Launch       Capture      Chain  Pairs  Memory  Capture later  Launch later  Skew  Window  Limit  Status
======================  ===========  ===========  =====  =====  ======  =============  ============  ====  ======  =====  ======
sym-half                top sym      top half     -      72     0       23.5           0.9           23.5  35.1    100    met
sym-quarter             top sym      top quarter  -      772    0       5.6            10.5          10.5  15.7    100    met
sym-quarter             top quarter  top sym      -      12096  0       11.0           7.0           11.0  15.7    100    met
half-quarter            top half     top quarter  -      9      0       -18.6          21.0          21.0  32.5    100    met
half-quarter            top quarter  top half     -      230    0       22.4           -9.4          22.4  32.5    100    met
strobe request          top quarter  top sym      -      1      0       10.4           -10.4         10.4  15.7    100    met
sym-half in a chain     chain sym    chain half   0      2823   1564    38.9           -10.7         38.9  31.8    100    met
sym-half in a chain     chain half   chain sym    0      211    30      -8.4           24.8          24.8  31.8    100    met
tone and cfg ports      top half     chain half   1      264    0       36.9           -16.6         36.9  39.7    100    met
tx buses                chain half   top half     1      161    0       -18.9          28.2          28.2  39.7    100    met
sync, strobe, rst_sync  top sym      chain sym    1      4      0       7.8            -7.2          7.8   37.0    100    met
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

4.1 Build Before the Clock Gates
--------------------------------

The figures of sections 2 and 3 are those of run R10, made before the clock
gates were added. All register figures meet their limits at both corners.
At the slow corner the write clock pins of three of the four grid memories
(sym) lie over 595 ps. They are flagged and need a look when the tree is
rebalanced for the gates. Once the gated layout is built, ``make skew-report``
and ``make skew-doc`` give new tables, and this section should be updated.
