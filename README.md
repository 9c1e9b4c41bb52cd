# Flinders-OTX

Flinders-OTX is the four-chain OFDM transmit baseband of a 60 GHz 802.11ay modem on
the ASAP7 PDK. It takes LDPC-coded bits on a 256-bit valid/ready link, maps them to
QPSK, 16-QAM or 64-QAM labels with optional dual-carrier pairing, and sends two
spatial streams over two aggregated 2.16 GHz channels. Each of four identical chain
partitions precodes, inserts pilots, runs a 512-point inverse transform at four
samples per 1.1 GHz cycle and adds the cyclic prefix and window overlap, giving eight
10-bit I/Q samples per 550 MHz cycle to the converter. The top level (`flinders_otx`)
holds the shared logic, 6 SRAMs and the four placed copies of `otx_chain` (24 SRAMs).

<img src="doc/images/flinders_otx_routed.png" alt="flinders_otx routed" width="130">

The picture shows the routed top level of run R19 (release 1.2), with the clock gates: the four chains in
the east column (u_chain0 north), the grids and precoding memories of each channel level
with the chain boundaries in the west column, supply wires left out
(`make doc-images`).

## Status

**Release 1.2 is commit `a302155`. The chain partition `otx_chain` is signed
off; the top `flinders_otx` is not.** Run R19, one `make signoff` from a
clean clone of `5683b00` with an empty build folder, ended `SIGNOFF PASS`
for the chain (28 checks passed, the locked limits compared) and `SIGNOFF
OPEN` for the top (28 passed, open: mutants)
([runs/r19_release.rst](runs/r19_release.rst)). The release commit adds to
`5683b00` the hand-off SDCs generated on R19's layout, the skew report made
on it, documents, the pending list's new mutant numbers and the run
records; the README names it in the commit after it. Later commits change
documents and comments only: the README, one sentence of Interface 10.2,
the precoding access against a packet's first beat in Interface 9.5 and
row 3 of section 11 (now the boundary that the RTL fixes, three fabric
cycles and 10 sym cycles), the open items, one testbench comment and the
wording of the mutation tool row, which a run of the mutation group alone
after the release left at 25 of 30 with the same survivors. Releases 1.0,
1.1 and 1.2 each build from their own commit.

### Release 1.2

- Commit `a302155`, run R19 ([runs/r19_release.rst](runs/r19_release.rst)),
  after run R17, stopped on the project's skew report, and run R18, whose
  project clock report failed
  ([runs/r17_fabric_reset.rst](runs/r17_fabric_reset.rst),
  [runs/r18_signoff.rst](runs/r18_signoff.rst)).
- RTL: frozen at `16c8c93` but for one change, `a26bc85`, whose reason is
  given in its commit message. The AHB slave answered a transfer taken
  while `rst_fabric_n` held it in reset OKAY and lost it, and drove
  `hreadyout`, `hresp` and `hrdata` from the fabric reset synchronizer and
  the pin between fabric edges. It now sees the reset through two more
  flops, answers every transfer taken in reset with ERROR, and drives the
  three outputs from registers (Interface, section 10.2).
- Signed off: the chain, `SIGNOFF PASS` in R19. Its inputs are release
  1.1's, and it gave release 1.1's timing figures exactly.
- Not signed off: the top, open on the mutation draw over all modules alone
  (25 of 30, the tool row `flinders_otx:mutants:all`, as in releases 1.0 and
  1.1).
- Changes from 1.1:
  - The AHB slave's mend above. The testbench now models a second slave on
    the bus and checks every transfer taken around `rst_fabric_n`; its
    fabric reset run fails with 20 errors on the RTL before the mend.
  - A project check, `make check-bus-paths`, finds no path from
    `rst_fabric_n` or its synchronizer to the AHB outputs on the routed
    top (179 on a top synthesized from the RTL before the mend).
  - The top's clock targets: the trunk aims 5 ps under its window centre
    and the top's sym tree 10 ps over its centre. On R17's layout, the first
    on the mend, the chains' sym registers reached 596.3 ps against the
    595 ps insertion limit, and on R18's the top's ungated sym registers
    began at 540.3 ps, under the plan's 545 ps window; on R19's the chains'
    sym registers read 555.8 to 587.2 ps and the top's 558.8 to 567.8 ps.
  - Interface and integration notes state six port behaviours that were
    left open: the mapper after a link gap, a sync at the end of a packet,
    a precoding access against a first beat, beats taken as `rst_n` falls,
    STATUS bit 1 before the first sync, and the link while the dividers
    settle.
- The layout is a new run of both levels (the chain came out as in
  release 1.1, byte for byte); no ECO script or metal patch was written.
- Passed on the R19 layout as well: the project's checks, the eight-reset
  run on the routed netlists (the RTL's table), the skew report at both
  corners, the hand-off timing of both levels in all eight mode and corner
  runs with its bad inputs failing, and `make handoff`. The test command
  passed from a clean clone of `c776805` with an empty HOME in 702 s.
- Open in `signoff/pending`: the top's mutation draw over all modules with
  its five survivors, each with its reason. Items open under passing checks
  are listed with their figures in [doc/open_items.rst](doc/open_items.rst),
  among them the testbench's limits around the fabric reset and DRC
  windows outside the draws of the new layout.
- Known weaknesses that fail nothing: the chain's setup slack is +31.5 ps
  (+41.5 in release 1.0), and the top's +24.9 ps (+32.8 in release 1.1); the top's half memory clock pins land up to
  31 ps before their domain's registers, inside the limits; the top's
  sign-off still takes each chain at its R11 power of 51.0 mW, 0.2 mW under
  R19's; the flow's port reference falls back to the bare clock if none of
  its mode's scenes has a register of that clock, which R19's logs show did
  not happen; and no further DRC draw was run on this layout.

### Release 1.1

- Commit `0cebb87`, RTL frozen at `16c8c93`, run R16.
- Signed off: the chain, `SIGNOFF PASS` in R16.
- Not signed off: the top, open on the mutation draw over all modules alone
  (25 of 30, the tool row `flinders_otx:mutants:all`, as in release 1.0).
- Changes from 1.0:
  - Memory clock pins are planned in the clock scripts from the tree's
    structure, each hung from a memory root or a branch of its domain's
    ungated tree and sized by its measured arrival (run R15a). Every memory
    clock pin of both levels now lies within its domain's insertion limit
    and within 100 ps of its domain's registers at both corners; R14 had 25
    pins over at the slow corner.
  - The layout flow picks each port reference as the sign-off does, at the
    corners of one mode and on wires with parasitics, and repairs setup,
    slew and hold once more on the routed wires, extracted as the sign-off
    extracts them (runs R15b and R15). The top's worst hold went from
    +1.2 ps to +13.4 ps, and every mode and corner of both levels keeps the
    flow's 10 ps of hold by the sign-off's reading.
  - The top's sign-off gives shift mode corners of its own, so that the
    chains are timed there by their shift-mode views (`chain-views-func`
    left the pending list).
  - The skew report gives every figure with the memory clock pins counted
    beside the register figure, and a memory pin or pair over its limit
    fails it.
- Passed on the R16 build as well: the project's checks, the eight-reset
  run on the routed netlists, the skew report at both corners, the hand-off
  timing of both levels in all eight mode and corner runs with its bad inputs
  failing, and `make handoff`. The test command passed from a clean clone
  of `0cebb87` in 1,009 s.
- Open in `signoff/pending`: the top's mutation draw over all modules
  (`flinders_otx:mutants:all`, 25 of 30) with its five survivors, each with
  its reason. Items open under passing checks are listed with their figures
  in [doc/open_items.rst](doc/open_items.rst): DRC windows outside the draws
  of the new layout (`chain-drc-sample`: 135 of the chain's 196 and 236 of
  the top's 1,180 checked), the top's drop analysis drawing each chain's
  current at its centre (`ir-block-centre`), enable terms that no run
  isolates (`gate-enable-terms`), the survivors of passing draws, and
  interface corners that the testbench does not reach.
- Known weaknesses that fail nothing: the chain's setup slack fell from
  +41.5 to +31.5 ps; the top's memory clock pins land up to 52 ps before
  their domain's registers (top sym, slow), inside the limits; the top's
  sign-off still takes each chain at its R11 power of 51.0 mW, 0.2 mW under
  R16's; and the flow's port reference falls back to the bare clock if none
  of its mode's scenes has a register of that clock, which R16's logs show
  did not happen at any stage.

### Release 1.0

- Commit `e63bc2f`, RTL frozen at `16c8c93`, run R14
  ([runs/r14_release.rst](runs/r14_release.rst)), a clean-clone `make
  signoff` that repeated R13's layout and figures byte for byte.
- Signed off: the chain, `SIGNOFF PASS` in R14.
- Not signed off: the top. Every check passed but the mutation draw over all
  modules, which caught 25 of 30 mutants against a bar of 85%. The five
  survivors were each read against the RTL and the interface specification
  for a test from the specification, and none was found (rows `mutant-5`,
  `mutant-6`, `mutant-13-103` and `mutant-21-27` of `signoff/pending`).
  The command replaces such a survivor only by an equivalence proof, and it
  runs every proof at the top under a CPU limit of 20 s on a netlist of the
  whole top with its four chains (689,190 cells after the checker's own
  preparation), so every proof ends undecided with an empty log. This is a
  fault of the command, listed as the tool row `flinders_otx:mutants:all`.
  What stands in: the chain's own draws with their proofs (`SIGNOFF PASS`
  at the chain) and the project's stuck-gate check (`make
  check-gate-stuck`).
- Passed on the R14 build as well: the project's checks, the eight-reset run
  on the routed netlists (1,912 s, the RTL's table), the hand-off timing in
  all eight mode and corner runs within 4.6 ps with its bad inputs failing,
  and `make handoff`, which wrote every view of both levels (integration
  notes, section 8.1). The test command passed from a clean clone of
  `e63bc2f` in 797 s.
- Open then, besides the rows above: 25 memory clock pins over their
  domain's insertion limit at the slow corner, the chains timed by their
  functional models in the top's shift mode (a tool row then), DRC on 179 of
  the chain's 196 windows and 470 of the top's 1,180, and a top hold margin
  of +1.2 ps in shift mode at the fast corner.

The last state signed off at both levels is run R10, at commit `8279024`,
without clock gates.

Figures below come from run R19 (commit `5683b00`, release 1.2) unless a
row names another; those of releases 1.0 and 1.1 are in their records. Runs
are recorded in [runs/](runs/runs.rst) with the sign-off figures in
`runs/signoff.csv`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Symbol interval at P = 192, back to back | at most 88 half cycles | 88 | bench run `test=workload`, R19 |
| Latency, last coded bit to first prefix sample | at most 104 half cycles, equal in all chains | 98, equal in all chains | bench runs, largest over all, R19 |
| Chain outline (goal) | at most 17,895 um2 | 130.464 x 137.160 um, 17,894 um2 | chain sign-off, R19 |
| Block outline (goal) | at most 112,746 um2 | 193.860 x 581.580 um, 112,745 um2 | top sign-off, R19 |
| Chain size | plan 28,000 cells (corrected to 51,000), locked setting 56,000 | 49,827 cells at W = 11 | chain sign-off, R19 |
| Top's own size | plan 13,000 cells, locked setting 26,000 | 10,463 cells | top sign-off, R19 |
| SLVT share per level | at most 25% | chain 2.7% (1,590 of 58,299 cells), top 0.0% (0 of 17,585) | `make checks`, R19 |
| Chain utilization | outline from 54% of synthesized area | 53.5% from synthesis; 63.0% routed (scan, taps, tree, repair; fill left out) | `make checks`, R19 |
| Setup and hold, chain, func and shift, slow/typical/fast, clock gating included | 0 ps | setup +31.5 ps, hold +12.4 ps | chain sign-off, R19 |
| Setup and hold, top, func and shift, slow/typical/fast, clock gating included | 0 ps | setup +24.9 ps, hold +15.9 ps | top sign-off, R19 |
| Flat timing, both levels, func and shift, slow and fast | 0 ps | worst setup +23.3 ps (func slow), worst hold +12.4 ps (func and shift fast) | `make checks`, R19 |
| Insertion delay, pin to register, slow / fast | 595 ps | top sym 558.8-567.8 / 279.8-294.2 ps; chain sym 555.8-587.2 / 311.6-330.7 ps | skew report, R19 layout |
| Insertion delay through a divider, slow / fast | 714 ps | top half 578.5-597.0 / 295.1-307.6, quarter 577.4-582.1 / 287.6-292.6; chain half 579.5-603.3 / 333.0-348.6 ps | skew report, R19 layout |
| Memory clock pins, slow / fast | their domain's insertion limit | top sym 532.6-560.7 / 270.3-285.4, top half 547.3-589.7 / 272.5-306.7; chain sym 543.7-571.8 / 302.2-315.4, chain half 553.3-588.9 / 320.8-336.9 ps | skew report, R19 layout |
| Skew within a domain, slow / fast | 100 ps | over registers at most 26.4 / 14.7 ps (chain sym); with memory clock pins at most 49.7 / 35.1 ps (top half) | skew report, R19 layout |
| Skew across ratios and levels, slow / fast | 100 ps | over register pairs at most 29.8 / 46.6 ps (top sym-half / top half to chain half); with memory pairs at most 41.4 / 46.6 ps | [skew report](doc/skew_report.rst), R19 layout |
| Static IR drop, chain | 1.5% | 0.46% VDD (3.24 mV), 0.51% VSS (3.56 mV) | chain sign-off, R19 |
| Static IR drop, top | 1.5% | 1.07% VDD (7.45 mV), 1.29% VSS (9.05 mV), worst at the grid memories; the analysis draws each chain's current at its centre (`ir-block-centre` in [doc/open_items.rst](doc/open_items.rst)) | top sign-off, R19 |
| Power at the workload | - | chain 51.2 mW (51.0 in R14, 71.4 before the gates); block with chains 247.5 mW (247.4 in R14, 330.1 before), the chains taken at 51.0 mW each | sign-off, R19 (R14; before: R10) |
| Power when idle, clocks running | - | chain 48.1 mW (47.9 in release 1.0); block with chains 235.6 mW (234.5) | `signoff/*.idle.toml` on the R19 layout |
| Hand-off timing against sign-off, both levels, func and shift, slow and fast | within 6 ps (project check) | all 8 runs pass, within 3.6 ps (the chain's shift fast setup, a port path; the internal paths agree exactly); the top's shift runs take the chain's shift views, as its sign-off does | `make handoff-timing` on the R19 build |
| AHB outputs from the fabric reset | no path (Interface, section 10.2) | no path from `rst_fabric_n` or its synchronizer to `hreadyout`, `hresp`, `hrdata` | `make check-bus-paths`, R19 |
| Routing | clean | 0 router violations at both levels | sign-off, R19 |
| DRC and LVS, chain | clean | pass; DRC on 40 of the chain's 196 windows, the whole run's draw | chain sign-off, R19 |
| DRC and LVS, top | clean | pass; DRC on 236 of the top's 1,180 windows, the whole run's draw | top sign-off, R19 |
| Mutation draw | at least 85% (all), 70% (control) | chain 86.7% and 70%; top 83.3% (25 of 30, open: `flinders_otx:mutants:all`) and 80% | sign-off, R19 |
| Coverage (lines / branches) | at least 90% | top 97.95% / 96.46% | top sign-off, R19 |

## Use

The sign-off command `signoff` is a tool that the project needs; only its
`SIGNOFF PASS` is a sign-off. The other tools and the step each runs are listed in
[tools/README.rst](tools/README.rst). `FLOW_HOME` must name the OpenROAD-flow-scripts
flow folder.

| Command | What it does |
|---|---|
| `make ci` | the test command (.ci/run passed in 11 minutes (632 s) from a clean clone of `cb760a0` with an empty HOME, which differs from the head only in this line and a paragraph of the runs table, in 634 s from `4871654`, and in 702 s from `c776805`, which differs from the release commit only in documents, run records and the pending list's mutant numbers; 17 minutes (1,009 s) at the release 1.1 commit `0cebb87` and 13 minutes (797 s) at the release 1.0 commit `e63bc2f`, each beside other runs): the model's self-test, the four-state reset simulation, the chain's flow through global placement with its constraint, floorplan and equivalence checks and the early constraint checks of both levels, and beside them the sign-off command's lock, design, bench, coverage and mutation checks |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, scan, placement and pictures of both levels |
| `make final-otx_chain views-otx_chain` | the chain's clock tree, routing, GDS, abstract and timing models in both modes |
| `make final-flinders_otx bumps-flinders_otx views-flinders_otx` | the top's clock tree, routing, GDS, bump feed points, abstract and timing models in both modes |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, the standalone constraints and the chip's exception fragment of both levels in `build/handoff` |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, flat timing, clock gates held open and stuck, the eight-reset run on the RTL, and no path from the fabric reset to the AHB outputs |
| `make checks-demo` | each of the project's own checks once on a bad input, which it must fail |
| `make clock-report-otx_chain clock-report-flinders_otx` | insertion delay and skew by domain and ratio group at the slow and fast corners |
| `make skew-report skew-doc` | insertion delay and skew of both levels from flat timing, cross-level groups included, at the slow and fast corners, into [doc/skew_report.rst](doc/skew_report.rst) |
| `make checks-gates` | every bench run on the RTL with the clock gates held open, digests compared, and every gate stuck at 0 and at 1, with their bad inputs |
| `make check-sync-rtl check-sync-netlist` | the eight-reset run on the RTL (seconds) and on the routed netlists of both levels (32 minutes on the R14 build, 18 minutes on the R19 layout) |
| `make handoff-sdc handoff-timing` | the standalone hand-off constraints from the final layout, and both levels timed with them in the open timer at the slow and fast corners |
| `make doc-images` | the README's picture of the routed top |
| `make signoff` | every level to GDS, then the sign-off command at both levels and the project's checks (65 minutes from an empty build folder in R19, at 8 threads; 2 hours 3 minutes in R14) |
| `make drc-draws-otx_chain drc-draws-flinders_otx` | after `make signoff`, the sign-off command's DRC on a level once more for each of its seeds (`DRC_SEEDS_otx_chain`, `DRC_SEEDS_flinders_otx`), each on another draw of windows, and the count of windows that all draws covered |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the bit-exact transmit path
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/skew_report.rst](doc/skew_report.rst): insertion delay and skew by domain and cross-ratio group, both levels, slow and fast corners
- [doc/open_items.rst](doc/open_items.rst): items open under passing checks, with their figures and reasons
- [runs/runs.rst](runs/runs.rst): the layout and sign-off runs, each with its record
