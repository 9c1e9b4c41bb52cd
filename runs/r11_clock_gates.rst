.. ===========================================================================
.. r11_clock_gates.rst    Clock gates in both levels, and their closure
.. ===========================================================================

R11 Clock Gates
===============

The design of R10 had no clock gates, although the requirements have the
clock gates bypassed in shift. This run added the gates of the
Specification, section 2.6, closed both levels again with them, and ran
``make signoff`` from a clean clone with an empty build folder.

1 Change
--------

Eight gates went into the RTL through the wrapper ``otx_clock_gate``: six
in each chain (front end and output datapath on half, input and output
gearboxes, transform and output datapath on sym) and three at the top
(mapper on sym, each reader on half). Every enable is taken from registers,
is forced high in its domain's reset and for two cycles after it, and has an
assertion for the reset rule. The review cases of the change (findings 12 to
14 of the Design Review) are covered by the new ``wake`` run and by
back-to-back transfers in the ``registers`` run. The RTL is otherwise
unchanged: the bench's interval (88), latency (92 at the workload, 98 at
most) and every run's output digest are equal to those of the ungated RTL.

The mapper's registers are clocked by sym, so its gate is on sym, not on
quarter as the plan's table has it. The link's beat slots load ``cb_data`` on
the accepting edge and are the link's port registers, so they stay ungated.
The output gearbox has sym registers only, and has one gate.

2 Clock Tree
------------

Three layouts decided the tree's structure.

* A gate placed on the pin's net loaded the chain's ``clk_sym`` pin, whose
  driver the constraints give as BUFx2, and moved every sym arrival 33 ps
  and the divider 55 ps later. A feed buffer now drives each root buffer and
  the gates of its domain, so the pin keeps one load as before.
* A gate ahead of a long delay line left the mapper's enable path, launched
  at 589 ps, 420 ps to reach the gate: setup missed by 152 ps
  (``u_mapper/position[1]`` to the gate's ENA). The delay of a gated branch
  now goes ahead of its gate, so the gate sees its clock late.
* With the mapper gated, the top's own sym tree keeps 26 registers, and the
  grid memories' write clocks, fed 100 to 200 um from its leaves by a
  BUFx2 at the end of the delay line, missed the 320 ps slew limit by up to
  11 ps. Memory clock pins at the top take repeaters every 50 um beyond
  60 um.

Each gate replaces a root buffer beside its domain's root, and roots a tree
of its own; the tree builder is given the gates' output nets as roots.
Every branch is delayed to its domain's arrival target on its own
registers. The gated sym branches of a chain are small trees behind delay
lines and landed up to 20 ps after the large ones, so the chain's sym
target is 10 ps lower; at the top the coefficient read registers on the
small ungated half tree landed 33 ps after the half mean, so the top's half
target is 15 ps lower.

3 Figures
---------

R11 ran ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``6a08d2d`` with an empty build folder. The layout of both levels took about
13 minutes at 8 threads, with no router violation left at either level.

The chain's sign-off passed (27 checks; the lock check had nothing to compare
in that clone's folder)::

  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... synth_cells=49827 die_area_um2=17894 power_mw=50.992
           setup_slack_ns=0.041496 hold_slack_ns=0.007794
  SIGNOFF PASS otx_chain

Chain figures of R11: setup +41.5 ps and hold +7.8 ps over both modes and
three corners, power 50.992 mW at the workload (71.368 mW in R10), of which
46.3 mW is the memories' and 1.03 mW the clock tree's, drop 0.463% on VDD and
0.509% on VSS, mutation draws of 86.7% (26 of 30) over all modules and 70%
(14 of 20) in control logic, and DRC on the whole run's draw of 40 of the
196 windows.

The top's run had passed size, structure, design, equiv, crossings,
coverage, electrical, slack, corners, placement, power, bench, rtl,
gatesim, macros, clocks, constrained, exceptions and sdc when the machine
was stopped, and its DRC, mutation, drop and levels checks had not ended.
Its figures and verdict come from run R12, which repeated the whole target
on a layout built from the same inputs.

Two checks of the project ran on the R11 layout before the stop:

* ``make check-sync-netlist`` passed: the eight-reset run on the routed
  netlists of both levels gave the RTL's SYNC table (resets 0 to 7: offsets
  12 to 47, every divider phase 0, first prefix sample at half cycles 184 to
  190, latency 98 in all four chains).
* ``make skew-report skew-doc`` wrote the skew report from this layout's
  flat timing at the slow and fast corners (Skew Report, which names its
  build).

4 What Was Not Run
------------------

The top's DRC, mutation, drop and levels checks did not end in R11, nor
did ``make checks`` on this layout; R12 ran them. The idle runs of both
levels (``signoff/*.idle.toml``, power only) did run on this layout: the
chain drew 47.854 mW idle, and the top 328.59 mW with each chain still taken
at R10's 71.4 mW.
