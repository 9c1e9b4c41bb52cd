.. ===========================================================================
.. r15_release.rst    First sign-off run of the changes after 1.0
.. ===========================================================================

R15 Changes After 1.0
=====================

R15 was meant as the sign-off run of release 1.1: the memory clock pins
planned in the clock scripts (R15a), the port references picked as the
sign-off picks them and hold repaired once more on the routed wires (R15b),
and the top's sign-off with corners of its own for shift mode. The RTL is
unchanged (``16c8c93``). The chain passed; the top missed setup by 7.3 ps
and the slew limit at one hold buffer, so the run was stopped during the
top's sign-off, and R16 repeated it with the fixes.

1 How It Ran
------------

A clean clone of commit ``3c0feaf`` beside the project's other clones, with
its build folder linked to an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record`` at 8 layout threads and ``-j 8`` for the sign-off
command, from 03:34 UTC on 2026-12-22. Both levels were laid out again by
03:54, and the chain's sign-off ended at 04:31. The top's sign-off was
stopped at 04:51, after its slack group had failed; its mutation, DRC and
drop checks had not ended.

The routed hold repair added 1,095 hold buffers at the chain (2,130 nets
routed again; its own reading on the extracted wires went from +1.89 to
+12.52 ps) and 159 at the top (317 nets; +11.47 to +12.59 ps), with no
router violation at either level. The flow's port reference messages
(FLW-0981) named a register for every clock and mode at every stage of
both levels.

2 Chain
-------

The chain passed, with the locked limits compared::

  PASS  slack        36 of 36 items passed, 261 s
  PASS  drc          3 of 3 items passed, 1527 s
  PASS  mutants      2 of 2 items passed, 1872 s
  figures: ... power_mw=51.211 period_ns=0.909 setup_slack_ns=0.031462 hold_slack_ns=0.012392
  SIGNOFF PASS otx_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every mode and corner keeps more than 10 ps of hold (12.4 ps at the fast
corner in both modes, 19.8 at typical, 35.1 at slow). Setup fell from
+41.5 to +31.5 ps, on a butterfly-to-twiddle path of the transform. The
chain's workload power rose from 50.99 to 51.21 mW, and its idle power
(``signoff/otx_chain.idle.toml``) was 48.10 mW, against 47.9 on R11's
layout.

3 Top
-----

The top failed its electrical and slack groups::

  FAIL  electrical   11 of 13 items passed, 1144 s
        fail slew/func/SS: 1 pins over; worst hold8791/Y 0.3467 ns (at most 0.32)
        fail slew/shift/SS_shift: 1 pins over; worst hold8791/Y 0.3467 ns (at most 0.32)
  FAIL  slack        41 of 42 items passed, 1145 s
        fail setup/func/SS: -0.007286 ns (at least 0), u_cb_rx/packet_modulation[0]$_DFFE_PP_/QN
             to u_mapper/extract_symbol[1]$_DFFE_PP_/D; 3 of 6637 endpoints miss, by 0.01482 ns in all

The path runs from the quarter domain into the mapper's gated sym branch.
The top was laid out again from its floorplan, since its flow reads the
chain's new views, and its sym registers came out at 548.2 to 559.3 ps
after extraction at the slow corner (R14: 556.5 to 560.6), while the
quarter registers lay at 581.7 to 584.8 (R14: 578.9 to 582.6), so the
quarter-to-sym paths lost up to 8 ps against R14. Global route had left
them above its setup margin on estimated wires.

The routed repair of the flow then gained a setup pass ahead of hold, to
5 ps on the extracted wires (commit ``a8fa58b``), so that the flow repairs
setup against what the sign-off times, as it already did hold. The slew
miss was a buffer of the routed hold repair, which had run after the
flow's last electrical repair, so the routed repair now ends with the
electrical repair at the flow's margins and a second hold pass (commit
``abd21c0``). R16 is the sign-off run of that commit.

Every other check of the top that had ended passed, among them the
clocks, corners (14 of 14, with the shift corners) and constraint groups. The skew report on this build passed at both corners
with the memory clock pins counted: no memory pin over its insertion limit,
and the widest domain with its memories 48.6 ps (top sym, slow).

4 Not Run
---------

The top's mutation draw, DRC, LVS and drop checks, the project's checks and
the hand-off checks were not run on this build. Three further DRC draws of
the chain (seeds 2, 3 and 4) passed on it, but its layout is not released.
