.. ===========================================================================
.. r01_first_synthesis.rst    First synthesis of both levels at W = 12
.. ===========================================================================

R01 First Synthesis at W = 12
=============================

Both levels were synthesized at the slow corner against the functional
constraints, the chain alone and the top with the chain as a black box, with
the transform word length W at its planned 12 bits (``make synth``).

=============  ======  =========  ===================  ============
Level          Cells   Registers  Area (um2, all)      Memories
=============  ======  =========  ===================  ============
otx_chain      54,080  10,982     9,891.0              1,591.7
flinders_otx   10,455  2,264      5,563.0              4,235.8
=============  ======  =========  ===================  ============

The chain came out at nearly twice the plan's 28,000 cells. The plan had
estimated the chain from its register count, and the registers are close to
that estimate once the window and pipeline registers are added (10,982 against
about 6,500 plus 1,000 ports and pipeline). The difference is in the
arithmetic: the transform alone is about 38,500 cells, of which the eleven
general complex twiddle multipliers take about 20,000. The top's own logic is
under its estimate of 13,000.

The transform's unit synthesis at each word length gave the cell counts below
(unit runs with registers kept, slow corner, 909 ps).

==  =======  =========  ====================
W   Cells    Registers  Slack by estimate
==  =======  =========  ====================
11  34,348   8,063      +11 ps
12  38,490   8,755      +2 ps
13  42,161   9,469      +4 ps
14  47,102   10,161     +2 ps
==  =======  =========  ====================

Decision. The plan sets W between 11 and 14 to bring the chain nearest 28,000
cells. No W reaches it, and W = 11 comes nearest, so W is set to 11 (run R03).
The planned size is corrected in the specification rather than met by cutting
function.
