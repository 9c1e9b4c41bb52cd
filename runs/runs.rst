.. ===========================================================================
.. runs.rst    Table of the layout and synthesis runs
.. ===========================================================================

Runs
====

Every run that decided something is listed below, with a record of its own
beside this file. Slacks are at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, the uncertainty of the specification and 5% derates, as the flow reports
them after its placement timing repair. Hold, overflow and DRC are not measured
before the clock tree and routing, and are shown as a dash.

=====  =========================  ===============  ==========  ========  ======  ========  =====  ============================
Run    Change                     Stage reached    WNS (ps)    TNS (ps)  Hold    Overflow  DRC    Area (um2, cells/macros)
=====  =========================  ===============  ==========  ========  ======  ========  =====  ============================
R01    first synthesis, W = 12    synthesis        see record  -         -       -         -      chain 8,299 / 1,592
R02    first placement, W = 12    placement        +18.4 sym   0         -       -         -      chain core 18,437
R03    W = 11, outline redone     synthesis        see record  -         -       -         -      chain 7,759 / 1,592
R04    placement at W = 11        placement        +19.8 sym   0         -       -         -      chain core 17,321
R05    chain tree and route       chain GDS        +39.7       0         +8.0    0         0      chain cells 9,279
R06    top tree and route         top GDS          +28.9       0         +7.3    0         0      top core 107,976
R07    chain grid at 2.7 um       chain GDS        +29.6       0         +9.8    0         0      -
R08    top grid, scan input hold  both GDS, whole  +22.6       0         +1.5    0         14     top core 107,976
R09    chain strap offset         make signoff     +32.5       0         +4.8    0         0      top core 107,976
R10    bench build time           make signoff     +32.5       0         +4.8    0         0      top core 107,976
R11    clock gates                both GDS         +40.2       0         +7.8    0         0      top core 107,976
R12    whole sign-off, gated      make signoff     +40.2       0         +7.8    0         0      top core 107,976
R13    sign-off's extraction      make signoff     +26.7       0         +1.2    0         0      top core 107,976
R14    release 1.0                make signoff     +26.7       0         +1.2    0         0      top core 107,976
R15a   memory clock pins          both GDS         +33.1       0         +2.0    0         0      top core 107,976
R15b   port references, hold      both GDS         +35.5       0         +12.3   0         0      top core 107,976
R15    changes after 1.0          make signoff     -7.3        -14.8     +12.3   0         0      top core 107,976
R16    release 1.1                make signoff     +31.5       0         +12.4   0         0      top core 107,976
R17    AHB slave mend             make signoff     see record  0         -       0         0      top core 107,976
R18    trunk target               make signoff     +31.5       0         +12.4   0         0      top core 107,976
R19    release 1.2                make signoff     +24.9       0         +12.4   0         0      top core 107,976
=====  =========================  ===============  ==========  ========  ======  ========  =====  ============================

R08 gives the top (R08 b); its DRC count is the top's sign-off, whose
markers lie in the chain's layout (R07). R08 also holds the first whole
sign-off runs of both levels.

R09 gives the top, and is the first ``make signoff`` run as one target,
with both levels passing; the chain's setup and hold were +31.5 and +9.9 ps.
Its figures are those recorded in ``signoff.csv`` beside this file.

R10 repeated ``make signoff`` on the R09 layout with a bench that builds in
about a minute, and gave the same figures. It also ran further DRC draws of
both levels.

R11 added the clock gates and built both levels from an empty folder; the
machine was stopped during the top's sign-off. R12 repeated ``make signoff``
from a clean clone and built the same layout, byte for byte: the chain
passed, and the top ended open on its mutation draw, a tool row. Their slack
and hold are the worst of both levels (the top's setup, the chain's hold);
R11's top figures are R12's, measured on the same layout.
R13 extracted each level's parasitics as the sign-off extracts them, for
the timing views, the project's timing checks and the hand-off, and
repeated ``make signoff`` from a clean clone: the chain's layout is R12's,
and the top, whose flow reads the chain's views, was laid out again. The
chain passed with R12's figures, and the top ended open on the same tool
row; its setup and hold (+26.7 and +1.2 ps) are the worst of both levels.
R14 repeated ``make signoff`` from a clean clone of the release 1.0 commit
with nothing changed in the design, and built R13's layout and figures
again, byte for byte; the figures of R13 and R14 were those recorded in
``signoff.csv`` until R16.
R15a and R15b were layout runs in working clones, on R13's placement of
both levels: R15a planned the memory clock pins (the chain's figures are
given, from its sign-off slack group alone), and R15b matched the port
references and added the routed hold repair (the chain's setup and hold,
the top's hold +16.0 ps). R15 ran ``make signoff`` on both changes: the
chain passed, and the top missed setup by 7.3 ps and the slew limit at one
hold buffer, and was stopped. R16 added setup and electrical repair to the
routed repair and ran ``make signoff`` again.
R17 laid out the AHB slave's mend and was stopped during the chain's
sign-off when the skew report found the chains' sym registers at up to
596.3 ps, over the 595 ps limit. R18 aimed the trunk lower and ran ``make
signoff``: the chain passed, the top ended open on the mutation tool row
alone, and the project's clock report failed on the top's ungated sym
registers, from 540.3 ps against the 545 ps window. R19 raised the top's
sym target and passed every target; its figures are those now recorded in
``signoff.csv`` (the worst setup is the top's, the worst hold the
chain's).

After R19, the sign-off command's mutation group was run alone on the top
(``signoff run signoff/flinders_otx.toml --only mutants``, version 1.6d, on
``d61d6f1``, 466 s), to try the tool row again; it gave R19's result, 25 of
30 caught (bar 85%), survivors 5, 6, 13, 22 and 28, control survivors 90,
91, 102 and 105, every proof under a 20 s CPU limit with an empty log, and
ended ``SIGNOFF PARTIAL`` with mutants open. The tool row of
``signoff/pending`` names it; no layout was made.

From R05 on, slack and hold are the sign-off command's, on extracted
parasitics in both modes at every corner. Slack per clock and level is given
in each record. Areas are the synthesis
area without memories and the memories' own, or a level's core area at
placement.
