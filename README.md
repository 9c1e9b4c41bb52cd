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

The picture shows the routed top level of run R08 b: the four chains in the east
column (u_chain0 north), the grids and precoding memories of each channel level
with the chain boundaries in the west column, supply wires left out
(`make doc-images`).

## Status

The design is **not signed off**. The chain partition `otx_chain` has a whole
sign-off run that ends `SIGNOFF PASS` (its layout R07), but the top's whole run
(R08 b) ends `SIGNOFF FAIL` on two items:

- DRC: 14 markers of rule M4.S.2 at the output-buffer memories' pins inside
  `u_chain2`, where the chain's grid lands a supply via 32 nm from a signal wire's
  end. The fault is in the chain's layout, in every copy; the chain's own run
  checked a sample of 40 of its 196 windows that missed it, so the chain's PASS
  stands on a sample that misses a known fault. Next: the chain's strap offset
  search must count straps just inside each memory's pin edge, then both levels
  run whole again.
- levels: the top's run started while the chain's run was going; run afterwards
  with `--only levels` it passes. A whole top run after the chain's is needed.

Everything else passes at both levels in func and shift at every corner: timing,
clock trees, static IR drop (the top now at 1.07% and 1.30%), LVS, equivalence,
gate-level simulation, crossings, coverage and mutation. RTL is frozen at commit
`7d33608`. Figures below come from commit `c82b833` and the runs named; runs are
recorded in [runs/](runs/runs.rst) with the sign-off figures in
`runs/signoff.csv`, and every open item and known weakness is listed in
`signoff/pending`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Symbol interval at P = 192, back to back | at most 88 half cycles | 88 | bench run `test=workload` |
| Latency, last coded bit to first prefix sample | at most 104 half cycles, equal in all chains | 98 (QPSK with pairing), equal in all chains | bench runs, largest over all |
| Chain size | plan 28,000 cells (corrected to 51,000), locked setting 56,000 | 50,822 cells at W = 11 | chain sign-off, R08 |
| Top's own size | plan 13,000 cells, locked setting 26,000 | 10,445 cells (10,435 without buffers and ties) | top sign-off, R08 b |
| SLVT share per level | at most 25% | chain 4.3%, top 0.0% | `make checks`, R07 and R08 b |
| Chain utilization | outline from 54% of synthesized area | 54.0% from synthesis; 62.3% routed (scan, taps, tree, repair; fill left out) | `make checks`, R07 |
| Setup and hold, chain, func and shift, slow/typical/fast | 0 ps | setup +29.6 ps, hold +9.8 ps | chain sign-off, R07 |
| Setup and hold, top, func and shift, slow/typical/fast | 0 ps | setup +22.6 ps, hold +1.5 ps | top sign-off, R08 b |
| Flat timing, both levels, func and shift, slow and fast | 0 ps | worst setup +13.1 ps (func slow), worst hold +0.9 ps (shift fast) | `make checks`, R07 and R08 b |
| Insertion delay, pin to register | 595 ps | top sym 565.6-583.4 ps; chain sym 315.7-330.2 ps behind its pin at 255.1-258.5 ps | clock reports, R08 b and R07 |
| Insertion delay through a divider | 714 ps | top half 594.3-610.4, quarter 583.9-591.9 ps | clock report, R08 b |
| Skew within a domain and across ratios | 100 ps | sym-half 44.9, sym-quarter 26.3, half-quarter 26.6 ps; in a chain, sym-half 31.0 ps | clock reports, R08 b and R07 |
| Static IR drop, chain | 1.5% | 0.66% VDD, 0.62% VSS | chain sign-off, R07 |
| Static IR drop, top | 1.5% | 1.07% VDD (7.5 mV), 1.30% VSS (9.1 mV), worst at the grid memories; the analysis draws each chain's current at its centre (`ir-block-centre` in `signoff/pending`) | top sign-off, R08 b |
| Power at the workload | - | chain 71.2 mW; top 329.3 mW with the chains | sign-off, R07 and R08 b |
| Routing | clean | 0 router violations at both levels | sign-off, R07 and R08 b |
| DRC and LVS, chain | clean | pass on the chain's own draw of 40 of its 196 windows; the top's draw found M4.S.2 markers in the chain's layout (see Status) | chain sign-off, R07 |
| DRC and LVS, top | clean | LVS pass; DRC open: 14 markers of M4.S.2 in the chain layout (see Status) | top sign-off, R08 b |
| Mutation draw | at least 85% | chain 90% (27 of 30, 3 equivalent); top 93.3% (28 of 30) | sign-off |

## Use

The sign-off command `signoff` is a tool that the project needs; only its
`SIGNOFF PASS` is a sign-off. The other tools and the step each runs are listed in
[tools/README.rst](tools/README.rst). `FLOW_HOME` must name the OpenROAD-flow-scripts
flow folder.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 40 minutes: .ci/run took 40 from a clean clone with an empty HOME in R08, on a loaded machine): the model's self-test, the four-state reset simulation, the chain's flow through global placement with its constraint, floorplan and equivalence checks, the early constraint checks of both levels, and the sign-off command's lock, design, bench, coverage and mutation checks |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, scan, placement and pictures of both levels |
| `make final-otx_chain views-otx_chain` | the chain's clock tree, routing, GDS, abstract and timing models in both modes |
| `make final-flinders_otx bumps-flinders_otx views-flinders_otx` | the top's clock tree, routing, GDS, bump feed points, abstract and timing models in both modes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of both levels in `build/handoff` |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, flat timing |
| `make checks-demo` | each of the project's own checks once on a bad input, which it must fail |
| `make clock-report-otx_chain clock-report-flinders_otx` | insertion delay and skew by domain and ratio group at the slow and fast corners |
| `make doc-images` | the README's picture of the routed top |
| `make signoff` | every level to GDS, then the sign-off command at both levels and the project's checks (its steps were run one by one in R08, not yet as one target from an empty build folder) |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the bit-exact transmit path
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
