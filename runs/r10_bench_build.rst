.. ===========================================================================
.. r10_bench_build.rst    Bench build time and sign-off on the new bench
.. ===========================================================================

R10 Bench Build Time
====================

The test command had taken 38 minutes from a clean clone in R09, against
its aim of 20. This run found the cause in the bench's build, mended it,
ran the test command again from a clean clone and repeated ``make signoff``
on the R09 layout with the new bench. It also ran further DRC draws of
both levels.

1 Cause
-------

In the sign-off command's bench check of R09, the simulator's translation
took 14 s and the C++ build of the bench about 14 minutes. All but 50 s of
that went into one file, which held the bench's main initial block as one
function of 89,000 lines. The simulator had inlined each task at its call
sites, and the AHB transfer, with its wait-state loops and
messages, was copied 161 times through the register tasks.
The mutation check builds the bench a second time with the mutants in it,
so the bench's build counted twice in the test command.

2 Fix
-----

One process of the bench now drives the AHB bus. A caller hands it the
request and waits until the transfer has ended, so the transfer's code
exists once. The request and the completion fall in the same time step as
the transfer did before, and every run's log is unchanged apart from file
paths and run times, figures included (interval 88, latency 92, workload
from 39,479 to 43,564 ns). The function checks were also moved beside the
chain's flow in the test command, since they need no layout.

=========================================  ==============  ==============
Figure                                     R09             R10
=========================================  ==============  ==============
bench's main C++ file                      6.1 MB          2.4 MB
its compile                                about 12 min    67 s
top's function checks (lock to mutants)    about 31 min    14.5 min
test command from a clean clone            38 min          15 min
chain's whole sign-off run, ``-j 8``       75 min          43 min
=========================================  ==============  ==============

Both clean-clone runs of the test command had an empty HOME and a sign-off
run of R10 beside them. With the new bench alone (commit ``8279024``) the
test command took 23 minutes, and with the function checks beside the flow
(commit ``dad7b87``) 15 minutes. The mutation check (14 minutes) is now its
longest part. A last clean-clone run of commit ``bddd556``, with the
machine otherwise idle, took 14 minutes (835 s). The mutation draw kept
the same survivors at both levels.

3 Sign-off
----------

``make signoff SIGNOFF_ARGS=--record`` ran in the release clone, whose
build folder held the R09 layout. No layout input had changed, so it rebuilt
nothing and ran both levels whole and the project's checks.

The chain's run (43 minutes at ``-j 8``)::

  PASS  drc          3 of 3 items passed, 2071 s
        note: the deck ran on 40 of the die's 196 windows; --seed draws others
  PASS  gatesim      22 of 22 items passed, 2315 s
  PASS  mutants      2 of 2 items passed, 2580 s
  PASS  ir           2 of 2 items passed, 2601 s
  figures: ... power_mw=71.368 period_ns=0.909 setup_slack_ns=0.031503 hold_slack_ns=0.009907
  SIGNOFF PASS otx_chain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's run, started after the chain's (84 minutes at ``-j 8``)::

  PASS  gatesim      22 of 22 items passed, 1022 s
  PASS  slack        42 of 42 items passed, 1057 s
  PASS  ir           2 of 2 items passed, 1870 s
  PASS  mutants      2 of 2 items passed, 2288 s
  PASS  drc          3 of 3 items passed, 4912 s
        note: the deck ran on 236 of the die's 1180 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... power_mw=330.08 period_ns=0.909 setup_slack_ns=0.032541 hold_slack_ns=0.004791
  SIGNOFF PASS flinders_otx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks then passed as in R09, and the target ended with
status 0 after 128 minutes. Every figure of both runs equals R09's: the
slacks above, drop 0.49% and 0.56% in the chain and 1.07% and 1.30% at the
top, power 71.368 and 330.08 mW, coverage 97.9% of lines and 96.4% of
branches at the top, and mutation draws of 90% and 93.3%. The clock
reports and flat timing gave R09's figures too. ``runs/signoff.csv`` was
rewritten with the same values.

4 Further DRC Draws
-------------------

A whole run's DRC checks a draw of windows, 40 of the chain's 196 and 236
of the top's 1,180, and ``--seed`` draws others. Nineteen further draws of
the chain ran on the R10 layout (seeds 2 to 14 and 21 to 26, at ``-j 6``
to ``-j 8``, about 12 minutes each), each with
``signoff run signoff/otx_chain.toml --only drc --seed N``. Every one
passed, seed 2 for example::

  PASS  drc          3 of 3 items passed, 717 s
        note: the deck ran on 40 of the die's 196 windows; --seed draws others

``scripts/drc_windows.py`` counted the distinct windows of the twenty draws,
the whole run's included. The draws overlap more than independent uniform
draws would, and the count rose slowly after the tenth (folders shortened)::

  build/signoff/otx_chain: 40 windows, 40 not in an earlier draw
  build/drc_draws/otx_chain.seed2: 40 windows, 30 not in an earlier draw
  ...
  build/drc_draws/otx_chain.seed26: 40 windows, 1 not in an earlier draw
  distinct windows: 179

So 179 of the chain's 196 windows are now checked, and 17 are not.

One further draw of the top (seed 2, ``-j 7``, 81 minutes) passed as
well, and brought the top to 375 of its 1,180 windows (139 of its 236 were
new)::

  PASS  drc          3 of 3 items passed, 4846 s
        note: the deck ran on 236 of the die's 1180 windows; --seed draws others

The draws were run by shell loops with the commands above; ``make
drc-draws-otx_chain drc-draws-flinders_otx`` holds the same commands and
seeds, and was not itself run.

5 What Was Not Run
------------------

``make signoff`` was not run from an empty build folder in this run; it
reused the R09 layout, whose inputs had not changed, as the unchanged
figures confirm. The test command's times were taken with sign-off runs
beside it on the same machine, so an idle machine may be faster. The 17
chain windows and 805 top windows outside the draws were not checked.
