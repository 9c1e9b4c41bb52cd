.. ===========================================================================
.. r18_signoff.rst    Sign-off on the new trunk, stopped by the clock report
.. ===========================================================================

R18 Sign-Off on the New Trunk
=============================

R18 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``d57f3ca`` (the AHB slave's mend with the trunk aimed at 310 ps) and
an empty build folder, at 8 layout threads and ``-j 8``, from 16:20 to
17:29 UTC on 2026-12-22 (68 minutes). Both levels came out byte-identical
to the same commit's layout in the main build (top ``6_final.v`` sha256
``a7ab3b7cd597``); the chain is R16's.

1 Sign-Off
----------

The chain passed, with R16's figures::

  figures: ... power_mw=51.207 period_ns=0.909 setup_slack_ns=0.031462 hold_slack_ns=0.012392
  SIGNOFF PASS otx_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top ended open on the mutation tool row alone::

  OPEN  mutants      1 of 2 items passed, 1728 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  figures: ... synth_cells=10463 ... power_mw=247.52 period_ns=0.909 setup_slack_ns=0.037937 hold_slack_ns=0.015505
  SIGNOFF OPEN flinders_otx (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The draw over all modules kept R16's five survivors, now numbered 5, 6, 13,
22 and 28, since the slave's new mutation points shift the later numbers.
The control draw caught 16 of 20 (R16: 15); its survivors are 90, 91, 102
and 105, and its three mutants of the slave (96, 97, 106) were caught by
the core reset run.

2 Project Checks
----------------

``make checks`` passed in the same target, the new path check included::

  PASS bus_output_paths: no path from rst_fabric_n or its synchronizer to hreadyout, hresp or hrdata

The top's clock report then failed at the slow corner::

  sym               289     540.3     558.2     561.3      21.0
  sym              545.0     590.0     540.3     561.3
  FAIL clock_report: 1 limits missed at the slow corner

The top's sym registers read a mean of 558.2 ps against the flow's target
of 568 ps, and the 26 registers of the ungated branch (``u_clocks``,
``u_mapper/reset_after``) began at 540.3 ps, under the window's 545 ps;
R16's read 554.6 to 562.3 ps. Nothing fails at the requirement's limits
(595 ps of insertion, 100 ps of skew), but the window is the plan's and
the check is the project's, so the run does not stand for the release.

The sym target was raised to 578 ps (``5683b00``). On that layout the
top's clock report passes at both corners with sym at 558.8 to 567.8 ps
(mean 565.9), the skew report passes at both corners, and the sign-off
command's timing groups pass with setup +24.9 ps and hold +15.9 ps. That
layout is R19's.
