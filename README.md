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

The picture shows the routed top level of run R09, which R10 kept: the four chains in the east
column (u_chain0 north), the grids and precoding memories of each channel level
with the chain boundaries in the west column, supply wires left out
(`make doc-images`).

## Status

Both levels are **signed off** at run R10: one `make signoff` run, on the
layout that R09 built from an empty folder and with the bench of commit
`8279024`, ended `SIGNOFF PASS` for the chain partition `otx_chain` (27
checks passed) and for the top `flinders_otx` (29 passed, the chain judged
by its own run), and every project check passed. Both levels pass in func
and shift at every corner: timing, clock trees, static IR drop, DRC on the
command's draw of windows, LVS, equivalence, gate-level simulation,
crossings, coverage and mutation. RTL is frozen at commit `7d33608`.
Figures below come from commit `8279024` and the runs named; runs are
recorded in [runs/](runs/runs.rst) with the sign-off figures in
`runs/signoff.csv`.

Open items and known weaknesses are listed in `signoff/pending`. Among them:

- DRC at both levels checks a draw of windows. With further draws in R10,
  all passing, 179 of the chain's 196 windows and 375 of the top's 1,180 are
  checked, and the rest are not (`chain-drc-sample`).
- The top's drop analysis draws each chain's current at its centre
  (`ir-block-centre`).
- The sign-off command times the chains at the top by their functional
  models in shift mode too, since it takes one model of a block for each
  corner; flat timing in shift mode stands in (`chain-views-func`, a tool
  limit).
- Mutation survivors and untested corners of the interface, each with its
  reason.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Symbol interval at P = 192, back to back | at most 88 half cycles | 88 | bench run `test=workload`, top sign-off, R10 |
| Latency, last coded bit to first prefix sample | at most 104 half cycles, equal in all chains | 98 (QPSK with pairing), equal in all chains | bench runs, largest over all, top sign-off, R10 |
| Chain size | plan 28,000 cells (corrected to 51,000), locked setting 56,000 | 50,822 cells at W = 11 | chain sign-off, R10 |
| Top's own size | plan 13,000 cells, locked setting 26,000 | 10,445 cells (10,435 without buffers and ties) | top sign-off, R10 |
| SLVT share per level | at most 25% | chain 3.8%, top 0.1% | `make checks`, R10 |
| Chain utilization | outline from 54% of synthesized area | 54.0% from synthesis; 62.5% routed (scan, taps, tree, repair; fill left out) | `make checks`, R10 |
| Setup and hold, chain, func and shift, slow/typical/fast | 0 ps | setup +31.5 ps, hold +9.9 ps | chain sign-off, R10 |
| Setup and hold, top, func and shift, slow/typical/fast | 0 ps | setup +32.5 ps, hold +4.8 ps | top sign-off, R10 |
| Flat timing, both levels, func and shift, slow and fast | 0 ps | worst setup +22.8 ps (func slow), worst hold +7.6 ps (func fast) | `make checks`, R10 |
| Insertion delay, pin to register | 595 ps | top sym 561.0-580.4 ps; chain sym 311.1-325.6 ps behind its pin at 255.9-256.5 ps | clock reports, R10 |
| Insertion delay through a divider | 714 ps | top half 599.0-616.2, quarter 578.2-582.2 ps | clock report, R10 |
| Skew within a domain and across ratios | 100 ps | sym-half 55.2, sym-quarter 21.2, half-quarter 38.0 ps; in a chain, sym-half 33.5 ps | clock reports, R10 |
| Static IR drop, chain | 1.5% | 0.49% VDD, 0.56% VSS | chain sign-off, R10 |
| Static IR drop, top | 1.5% | 1.07% VDD (7.5 mV), 1.30% VSS (9.1 mV), worst at the grid memories; the analysis draws each chain's current at its centre (`ir-block-centre` in `signoff/pending`) | top sign-off, R10 |
| Power at the workload | - | chain 71.4 mW; top 330.1 mW with the chains | sign-off, R10 |
| Routing | clean | 0 router violations at both levels | sign-off, R10 |
| DRC and LVS, chain | clean | pass; DRC on 179 of the chain's 196 windows in twenty draws, and on the chain's copies in the top's draws | chain and top sign-off with further DRC draws, R10 |
| DRC and LVS, top | clean | pass; DRC on 375 of the top's 1,180 windows in two draws | top sign-off with a further DRC draw, R10 |
| Mutation draw | at least 85% | chain 90% (27 of 30, 3 equivalent); top 93.3% (28 of 30) | sign-off, R10 |

## Use

The sign-off command `signoff` is a tool that the project needs; only its
`SIGNOFF PASS` is a sign-off. The other tools and the step each runs are listed in
[tools/README.rst](tools/README.rst). `FLOW_HOME` must name the OpenROAD-flow-scripts
flow folder.

| Command | What it does |
|---|---|
| `make ci` | the test command (.ci/run took 14 minutes from a clean clone of commit `bddd556` with an empty HOME, the machine otherwise idle): the model's self-test, the four-state reset simulation, the chain's flow through global placement with its constraint, floorplan and equivalence checks and the early constraint checks of both levels, and beside them the sign-off command's lock, design, bench, coverage and mutation checks |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, scan, placement and pictures of both levels |
| `make final-otx_chain views-otx_chain` | the chain's clock tree, routing, GDS, abstract and timing models in both modes |
| `make final-flinders_otx bumps-flinders_otx views-flinders_otx` | the top's clock tree, routing, GDS, bump feed points, abstract and timing models in both modes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of both levels in `build/handoff` |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, flat timing |
| `make checks-demo` | each of the project's own checks once on a bad input, which it must fail |
| `make clock-report-otx_chain clock-report-flinders_otx` | insertion delay and skew by domain and ratio group at the slow and fast corners |
| `make doc-images` | the README's picture of the routed top |
| `make signoff` | every level to GDS, then the sign-off command at both levels and the project's checks (about 2 hours with the layout built; R10) |
| `make drc-draws-otx_chain drc-draws-flinders_otx` | after `make signoff`, the sign-off command's DRC on a level once more for each of its seeds (`DRC_SEEDS_otx_chain`, `DRC_SEEDS_flinders_otx`), each on another draw of windows, and the count of windows that all draws covered |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the bit-exact transmit path
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
