.. ===========================================================================
.. r04_placement_w11.rst    Placement of both levels at W = 11
.. ===========================================================================

R04 Placement at W = 11
=======================

Both levels were placed again on the outline of R03 (``make place``), with the
same scripts as R02.

=============  =======  ========  =======  =========
Level          sym      half      quarter  fabric
=============  =======  ========  =======  =========
otx_chain      +19.8    +145.9    -        -
flinders_otx   +45.7    +380.0    +321.7   +1,904.9
=============  =======  ========  =======  =========

TNS was 0 on every clock. The chain placed at 60.2% of its 17,321 um2 core
(56,620 instances, cell area 8,833 um2 with scan flops, taps and buffers), with
4.1% SLVT; the top's own logic has 0.1% SLVT. The worst chain paths are still
the coefficient registers and stage-6 butterflies into the twiddle multipliers
(+19.8 to +26 ps); the top's are the mapper's label extraction (+45.7 ps).

Not checked at this stage: hold, clock tree, routing, parasitics.
