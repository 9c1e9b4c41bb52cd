.. ===========================================================================
.. r03_word_length.rst    Word length 11 and the recomputed outline
.. ===========================================================================

R03 Word Length 11 and Outline
==============================

After R01, W was set to 11 and both levels were synthesized again
(``make synth``). The outline was then recomputed from the new areas by
``scripts/outline.tcl``.

=============  ======  =========  ==================  ==========
Level          Cells   Registers  Cell area (um2)     Memories
=============  ======  =========  ==================  ==========
otx_chain      50,828  10,154     7,759.0             1,591.7
flinders_otx   10,455  2,264      1,427.4             4,235.8
=============  ======  =========  ==================  ==========

The chain lost 3,252 cells and 828 registers against R01. Its core at 0.54 is
17,321 um2, which gives the outline below (from ``outline.tcl``).

==============  ========================  ========================
Item            R02 (W = 12)              R04 (W = 11)
==============  ========================  ========================
chain die       135.270 x 140.670 um      130.464 x 137.160 um
chain pitch     148.704 um                145.200 um
channel         8.034 um                  8.040 um
top die         198.558 x 595.620 um      193.860 x 581.580 um
top column      about 54.6 um             about 54.8 um
==============  ========================  ========================
