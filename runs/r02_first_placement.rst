.. ===========================================================================
.. r02_first_placement.rst    First placement of both levels at W = 12
.. ===========================================================================

R02 First Placement at W = 12
=============================

Both levels were placed on their floorplans (``make place``), the chain in a
134.190 x 139.590 um core from 54% of the R01 area, the top in a
198.558 x 595.620 um die with the four chains in the east column and 8.034 um
channels. Scan flops were swapped in after the floorplan and stitched after the
first global placement.

An earlier trial of the same flow on a previous RTL had shown two problems that
were fixed before this run:

* The flow's post-placement repair does not read the list of barred cells, so it
  swapped cells to SLVT until 27.2% of the chain's instances were SLVT, over the
  25% limit. A hook now applies the list before every repair step, and SLVT is
  left to synthesis.
* The chain's worst path ran from a delay-line memory's read data straight into a
  ripple adder, at -83 ps. The transform now registers the read data first.

Slack per clock after placement timing repair:

=============  =======  ========  =======  =========
Level          sym      half      quarter  fabric
=============  =======  ========  =======  =========
otx_chain      +18.4    +113.1    -        -
flinders_otx   +66.1    +294.8    +287.1   +1,877.8
=============  =======  ========  =======  =========

TNS was 0 on every clock, inside the goal of -45 ps on sym and -90 ps on half.
The chain's 20 worst paths (+18 to +22 ps) run from butterfly outputs and
coefficient registers into the twiddle multipliers; the top's (+66 to
+101 ps) are in the mapper's label extraction. SLVT share was 5.0% in the chain
and 0.3% at the top. The chain's placed utilization was 60.3% of the core: the
54% of the outline counts the synthesized area, and the scan flops, taps and
repair buffers add the rest.

Not checked at this stage: hold, clock tree, routing, parasitics.
