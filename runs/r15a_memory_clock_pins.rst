.. ===========================================================================
.. r15a_memory_clock_pins.rst    Memory clock pins inside their windows
.. ===========================================================================

R15a Memory Clock Pins
======================

The skew report of R13 flagged 25 memory clock pins over their domain's
insertion limit at the slow corner. This layout run moved every memory
clock pin of both levels to its domain's register arrival. It was built in
a working clone whose build folder was seeded with R13's placed levels, and
it is not a ``make signoff`` run.

1 Cause
-------

Each memory clock pin was fed beside the nearest leaf of its domain's
ungated tree, before the windows were set. The gates leave those trees few
registers, so the nearest leaf was often the tree's first buffer near the
clock root. At the chain's clock tree stage the sym memories hung on one
BUFx12f net through 37 to 153 um of unbuffered wire, and landed 19 to 66 ps
after the sym registers' mean. At the top the grid write clocks took
BUFx6f repeaters from the last buffer of the sym delay line, and landed 44
to 119 ps after the sym mean. Grid 3's read clock, 160 um from its leaf,
landed 147 ps after the half mean.

2 Change
--------

The memory pins are now hung once the windows are set
(``clock_macro_roots`` and ``clock_attach_macros`` in
``flow/common/clock_tree.tcl``).

* Each domain that clocks memories gets a memory root ahead of tuning, a
  copy of its root buffer fed from the same net. Its input load is tuned
  with the registers, and the memory branches below it leave the register
  tree alone.
* A branching net of the ungated tree below its delay line is tried first,
  with repeaters every 50 um (BUFx6f) or every 100 um (BUFx12f, LVT), and is
  kept where it lands the pin within the tolerance of the domain's mean.
* Otherwise the branch starts at the memory root with a lead buffer, and
  delay buffers go behind the lead until the pin reaches the mean.
* The copy at the pin is a strong buffer (x12f to x24), since the memory
  clock pin is a 25 fF load. Pins that later branches move off their target
  are trimmed at the end by their copy and their delay buffers.
* Without the memories on them while they are tuned, the ungated trees
  need more delay than one call adds, so the tuning calls repeat until the
  target is met.

The tree step prints one line per memory pin, for example::

  clock pin u_grid3/u_memory/u_macro/wclk: tap clk_sym_memories at 129.1, 183 um,
    14 buffers, copy BUFx16f_ASAP7_75t_R, arrival 574.8, target 575.2

3 Results
---------

The chain was laid out from its clock tree stage on, and the top from its
floorplan, since its flow reads the chain's new views. Neither level has a
router violation. The memory pins by domain, from ``make skew-report`` on
R13's build and on this build, are listed in the table below (latency in ps
from the top's clock pin, chains 0 to 3 together).

===========  ======  ===================  ===================  ===============
Domain       Corner  R13 memory pins      This run             Registers now
===========  ======  ===================  ===================  ===============
top sym      slow    604.1 to 678.9       528.5 to 544.3       551.8 to 560.0
top half     slow    596.4 to 722.0       545.8 to 590.5       583.9 to 597.8
chain sym    slow    577.8 to 621.1       542.3 to 572.0       555.8 to 588.0
chain half   slow    584.9 to 610.2       554.3 to 589.2       579.4 to 605.3
top sym      fast    297.6 to 337.3       272.0 to 277.4       281.6 to 290.9
top half     fast    301.1 to 370.4       270.5 to 305.3       297.2 to 308.1
chain sym    fast    314.2 to 354.9       300.0 to 314.5       310.4 to 329.9
chain half   fast    337.0 to 358.6       319.6 to 335.4       331.1 to 348.1
===========  ======  ===================  ===================  ===============

No memory pin is flagged at either corner, and every register figure and
group meets its limit. The widest span of a domain's registers and
memories is 52 ps (top half, slow). The top's sym skew is 8.3 ps (4.0 in
R13) and its half skew 13.9 ps (32.6). The chains' sym registers reach
588.0 ps (585.3 in R13), since the top's new trunk brings chains 2 and 3
10 ps later. The top's fabric tree came out three levels deeper on the new
placement, at 304.6 to 313.1 ps (259.6 to 263.6).

Long branches read faster after extraction than the placement estimate
has them, some 9 ps for each 45 um segment, where the registers' mean reads
18 to 24 ps earlier in all (chain, slow corner). The farthest memories
therefore land up to 38 ps before their domain's earliest register (grid
3's read clock at the top). The targets are not corrected for this.

Timing changed as listed in the table below. The flat figures are the worst
of both levels (``make check-flat``), and the chain's are from the
sign-off command's slack group alone.

=================================  ===========  ===========
Figure                             R13          This run
=================================  ===========  ===========
chain slack, setup                 +41.5        +33.1
chain slack, hold                  +7.8         +2.0
flat func slow, setup              +25.7        +21.3
flat func slow, hold               +17.8        +11.4
flat func fast, hold               +8.9         +2.0
flat shift fast, hold              +1.5         +2.0
=================================  ===========  ===========

The chain's worst setup path is now a read of ``u_xform/u_delay23``, whose
clock moved to the sym mean. Its worst hold path, ``u_front/valid_capture``
to a scan input in ``u_front``, has the clock arrivals of R13 within 3.4 ps
at both ends, but lost R13's hold buffer: the global route estimate read it
at +13.2 ps, above the repair's 10 ps margin. The top's worst setup path,
``u_cb_rx/packet_pairing`` to the mapper, has R13's clock arrivals within
2.6 ps and a data path 9 ps longer on the new placement. The top's clock
change alone, laid out on R13's chain views and placement, gave +29.4 ps
setup and +17.8 ps hold flat, and +8.9 ps in shift at the fast corner.

4 Not Run
---------

The whole sign-off was not run on this build. DRC, LVS, power and drop,
the electrical and clock checks, the top's sign-off slack and the hand-off
timing are unchecked. The worst memory clock pin edge in flat timing is
21.2 ps at the typical corner and 31.1 ps at the slow one, and no pin of
either level breaks the Liberty slew limit there.
