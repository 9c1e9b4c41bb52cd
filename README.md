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

The picture shows the routed top level of runs R13 and R14 (one layout), with the clock gates: the four chains in
the east column (u_chain0 north), the grids and precoding memories of each channel level
with the chain boundaries in the west column, supply wires left out
(`make doc-images`).

## Status

**Release 1.0 is commit `e63bc2f`. The chain partition `otx_chain` is signed
off; the top `flinders_otx` is not.** Run R14, one `make signoff` from a
clean clone of `e63bc2f` with an empty build folder, ended `SIGNOFF PASS`
for the chain (28 checks passed, the locked limits compared) and `SIGNOFF
OPEN` for the top (28 passed, open: mutants), with every figure of R13
([runs/r14_release.rst](runs/r14_release.rst)). The head after 1.0 holds
the changes of release 1.1, listed below, whose run is not recorded yet;
release 1.0 builds from its own commit.

### Release 1.0

- Commit `e63bc2f`, RTL frozen at `16c8c93`, run R14.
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
- Passed on the R14 build as well: the project's checks (`make checks`), the
  eight-reset run on the routed netlists, the hand-off timing in all eight
  mode and corner runs with its bad inputs failing, and `make handoff`, which
  wrote every view of both levels (listed in the integration notes, section
  8.1).
- Open in `signoff/pending`, each with its reason: 25 memory clock pins over
  their domain's insertion limit at the slow corner
  (`memory-clock-insertion`), the top's drop analysis drawing each chain's
  current at its centre (`ir-block-centre`), DRC windows outside the draws
  (`chain-drc-sample`: 179 of the chain's 196 and 470 of the top's 1,180
  checked), the chains timed by their functional models in the top's shift
  mode (`chain-views-func`, a tool row), enable terms that no run isolates
  (`gate-enable-terms`), the mutation survivors, and interface corners that
  the testbench does not reach.
- A known weakness that fails nothing: the top's hold margin in shift mode
  at the fast corner is +1.2 ps (hwrite to u_ahb/request_write), where the
  layout flow aims at 10 ps. Its cause, the flow's port reference, is fixed
  for release 1.1.

The last state signed off at both levels is run R10, at commit `8279024`,
without clock gates.

### After release 1.0

- Memory clock pins are planned in the clock scripts from the tree's
  structure, each hung from a memory root or a branch of its domain's
  ungated tree and sized by its measured arrival
  ([runs/r15a_memory_clock_pins.rst](runs/r15a_memory_clock_pins.rst), run R15a).
- The layout flow picks each port reference as the sign-off does, at the
  corners of one mode and on wires with parasitics, and repairs hold once
  more on the routed wires, extracted as the sign-off extracts them.
- The top's sign-off gives shift mode corners of its own, so that the chains
  are timed there by their shift-mode views.
- The skew report gives every figure with the memory clock pins counted, and
  a memory pin over its limit fails it.

Figures below come from run R14 (commit `e63bc2f`) unless a row names
another; R14 repeated R13's layout byte for byte and every sign-off figure
of R13. Runs are recorded in [runs/](runs/runs.rst) with the sign-off
figures in `runs/signoff.csv`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Symbol interval at P = 192, back to back | at most 88 half cycles | 88 | bench run `test=workload`, R14 |
| Latency, last coded bit to first prefix sample | at most 104 half cycles, equal in all chains | 98 (QPSK with pairing), equal in all chains | bench runs, largest over all, R14 |
| Chain outline (goal) | at most 17,895 um2 | 130.464 x 137.160 um, 17,894 um2 | chain sign-off, R14 |
| Block outline (goal) | at most 112,746 um2 | 193.860 x 581.580 um, 112,745 um2 | top sign-off, R14 |
| Chain size | plan 28,000 cells (corrected to 51,000), locked setting 56,000 | 49,827 cells at W = 11 | chain sign-off, R14 |
| Top's own size | plan 13,000 cells, locked setting 26,000 | 10,501 cells (10,491 logic cells) | top sign-off, R14 |
| SLVT share per level | at most 25% | chain 2.5% (1,458 of 58,638 cells), top 0.1% (19 of 18,255) | `make checks`, R14 |
| Chain utilization | outline from 54% of synthesized area | 53.5% from synthesis; 63.4% routed (scan, taps, tree, repair; fill left out) | `make checks`, R14 |
| Setup and hold, chain, func and shift, slow/typical/fast, clock gating included | 0 ps | setup +41.5 ps, hold +7.8 ps | chain sign-off, R14 |
| Setup and hold, top, func and shift, slow/typical/fast, clock gating included | 0 ps | setup +26.7 ps, hold +1.2 ps | top sign-off, R14 |
| Flat timing, both levels, func and shift, slow and fast | 0 ps | worst setup +25.7 ps (func slow), worst hold +1.5 ps (shift fast) | `make checks`, R14 |
| Insertion delay, pin to register, slow / fast | 595 ps | top sym 556.5-560.6 / 273.2-290.7 ps; chain sym 550.5-585.3 / 303.6-328.0 ps | skew report, R14 build |
| Insertion delay through a divider, slow / fast | 714 ps | top half 576.2-608.8 / 289.8-308.9, quarter 578.9-582.6 / 288.5-292.9; chain half 572.8-600.8 / 329.6-346.6 ps | skew report, R14 build |
| Skew within a domain, slow / fast | 100 ps | at most 32.6 / 19.2 ps (top half at the slow corner; top half and chain sym at the fast); with memory clock pins counted, top sym 122.4 ps and top half 145.8 ps at the slow corner are over, and the report fails there (`memory-clock-insertion` in `signoff/pending`), at most 80.6 ps at the fast | skew report, R14 build |
| Skew across ratios and levels, slow / fast | 100 ps | at most 33.9 / 49.5 ps over register pairs (top sym-half / top half to chain half); with memory pairs, at most 41.3 / 49.5 ps (sym-half in a chain / top half to chain half) | [skew report](doc/skew_report.rst), R14 build |
| Static IR drop, chain | 1.5% | 0.46% VDD (3.24 mV), 0.51% VSS (3.56 mV) | chain sign-off, R14 |
| Static IR drop, top | 1.5% | 1.06% VDD (7.45 mV), 1.29% VSS (9.05 mV), worst at the grid memories; the analysis draws each chain's current at its centre (`ir-block-centre` in `signoff/pending`) | top sign-off, R14 |
| Power at the workload | - | chain 51.0 mW (71.4 mW before the gates); block with chains 247.4 mW (330.1 mW before), the chains taken at 51.0 mW each | sign-off, R14 (before: R10) |
| Power when idle, clocks running | - | chain 47.9 mW (70.3 mW before); block with chains 234.5 mW (325.5 mW before) | `signoff/*.idle.toml`: the chain on its R11 layout, which R12 and R13 repeat byte for byte; the top on the R13 layout, which R14 repeats byte for byte (before: R10 layout) |
| Hand-off timing against sign-off, both levels, func and shift, slow and fast | within 6 ps (project check) | all 8 runs pass, within 4.6 ps (port paths; the internal paths agree exactly), the same with the sign-off's parasitics; in R12, on the layout flow's own extraction, the top's func slow setup was 10.4 ps under | `make handoff-timing` on the R14 build |
| Routing | clean | 0 router violations at both levels | sign-off, R14 |
| DRC and LVS, chain | clean | pass; DRC on 179 of the chain's 196 windows in twenty draws (seventeen of them on R12's build, the same layout) | chain sign-off, R14, with further DRC draws on the same layout |
| DRC and LVS, top | clean | pass; DRC on 470 of the top's 1,180 windows in three draws | top sign-off, R14, with two further DRC draws on the same layout (R13) |
| Mutation draw | at least 85% (all), 70% (control) | chain 86.7% and 70%; top 83.3% (25 of 30, open: `flinders_otx:mutants:all`) and 75% | sign-off, R14 |
| Coverage (lines / branches) | at least 90% | top 97.9% / 96.4% | top sign-off, R14 |

## Use

The sign-off command `signoff` is a tool that the project needs; only its
`SIGNOFF PASS` is a sign-off. The other tools and the step each runs are listed in
[tools/README.rst](tools/README.rst). `FLOW_HOME` must name the OpenROAD-flow-scripts
flow folder.

| Command | What it does |
|---|---|
| `make ci` | the test command (.ci/run took 13 minutes (797 s) from a clean clone of the release 1.0 commit `e63bc2f` with an empty HOME, beside other runs; 14 minutes (857 s) at `4a9bcc1` on an idle machine): the model's self-test, the four-state reset simulation, the chain's flow through global placement with its constraint, floorplan and equivalence checks and the early constraint checks of both levels, and beside them the sign-off command's lock, design, bench, coverage and mutation checks |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, scan, placement and pictures of both levels |
| `make final-otx_chain views-otx_chain` | the chain's clock tree, routing, GDS, abstract and timing models in both modes |
| `make final-flinders_otx bumps-flinders_otx views-flinders_otx` | the top's clock tree, routing, GDS, bump feed points, abstract and timing models in both modes |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, the standalone constraints and the chip's exception fragment of both levels in `build/handoff` |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, flat timing, clock gates held open and stuck, the eight-reset run on the RTL |
| `make checks-demo` | each of the project's own checks once on a bad input, which it must fail |
| `make clock-report-otx_chain clock-report-flinders_otx` | insertion delay and skew by domain and ratio group at the slow and fast corners |
| `make skew-report skew-doc` | insertion delay and skew of both levels from flat timing, cross-level groups included, at the slow and fast corners, into [doc/skew_report.rst](doc/skew_report.rst) |
| `make checks-gates` | every bench run on the RTL with the clock gates held open, digests compared, and every gate stuck at 0 and at 1, with their bad inputs |
| `make check-sync-rtl check-sync-netlist` | the eight-reset run on the RTL (seconds) and on the routed netlists of both levels (32 minutes on the R14 build) |
| `make handoff-sdc handoff-timing` | the standalone hand-off constraints from the final layout, and both levels timed with them in the open timer at the slow and fast corners |
| `make doc-images` | the README's picture of the routed top |
| `make signoff` | every level to GDS, then the sign-off command at both levels and the project's checks (2 hours 3 minutes from an empty build folder in R14, at 8 threads) |
| `make drc-draws-otx_chain drc-draws-flinders_otx` | after `make signoff`, the sign-off command's DRC on a level once more for each of its seeds (`DRC_SEEDS_otx_chain`, `DRC_SEEDS_flinders_otx`), each on another draw of windows, and the count of windows that all draws covered |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the bit-exact transmit path
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/skew_report.rst](doc/skew_report.rst): insertion delay and skew by domain and cross-ratio group, both levels, slow and fast corners
- [runs/runs.rst](runs/runs.rst): the layout and sign-off runs, each with its record
