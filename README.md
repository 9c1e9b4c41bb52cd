# Flinders-OTX

Flinders-OTX is the four-chain OFDM transmit baseband of a 60 GHz 802.11ay modem on
the ASAP7 PDK. It takes LDPC-coded bits on a 256-bit valid/ready link, maps them to
QPSK, 16-QAM or 64-QAM labels with optional dual-carrier pairing, and sends two
spatial streams over two aggregated 2.16 GHz channels. Each of four identical chain
partitions precodes, inserts pilots, runs a 512-point inverse transform at four
samples per 1.1 GHz cycle and adds the cyclic prefix and window overlap, giving eight
10-bit I/Q samples per 550 MHz cycle to the converter. The top level (`flinders_otx`)
holds the shared logic, 6 SRAMs and the four placed copies of `otx_chain` (24 SRAMs).

<img src="doc/images/flinders_otx_placed.png" alt="flinders_otx placed" width="130">

The picture shows the placed top level of run R04: the four chains in the east
column, the grids and precoding memories of each channel level with the chain
boundaries in the west column.

## Status

The design is **not signed off**. Both levels are synthesized and placed on their
designed floorplans, the chain is routed to GDS with setup and hold met in both
modes at every corner, and the top testbench passes on the RTL with the mutation
check's bars met. The top level's clock tree, routing and GDS, the chain's static IR
drop, and a whole sign-off run at each level are open. Figures below come from
commit `dd7c29c` and the runs named; runs are recorded in [runs/](runs/runs.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Symbol interval at P = 192, back to back | at most 88 half cycles | 88 | bench run `test=workload` |
| Latency, last coded bit to first prefix sample | at most 104 half cycles, equal in all chains | 98 (QPSK with pairing), equal in all chains | bench runs, largest over all |
| Chain size | plan 28,000 cells (corrected to 51,000), locked setting 56,000 | 50,828 cells at W = 11 | R03 |
| Top's own size | plan 13,000 cells, locked setting 26,000 | 10,455 cells | R03 |
| SLVT share per level | at most 25% | chain 4.1%, top 0.1% | R04 |
| Chain utilization | outline from 54% of synthesized area | 54% by construction; 63.3% routed (scan, taps, buffers) | R03, R05 |
| Setup and hold, chain, func and shift, slow/typical/fast | 0 ps | setup +39.7 ps, hold +8.0 ps | R05, sign-off timing |
| Setup and hold, top | 0 ps | open: placed only (sym +45.7 ps, ideal clocks) | R04 |
| Chain clock windows (inside the chain) | sym 295-340 ps, half 310-380 ps | sym 317.5-335.2, half 336.6-349.2 ps | R05, clock report |
| Skew in and across domains | 100 ps | chain: sym 17.7, half 12.6, across 31.7 ps; top open | R05 |
| Insertion delay 595 ps, 714 ps through a divider | from the top's pin | open: the top has no clock tree yet | |
| Static IR drop, 1.5% per level | 1.5% | open: the flow's estimate on the chain reads about 5% | R05 |
| Chain routing and LVS | clean | 0 router violations; LVS traced clean | R05 |
| DRC | clean | open: not yet judged | |

Open items, each with its figure, are listed in `signoff/pending`.

## Use

The sign-off command `signoff` is a tool that the project needs; only its
`SIGNOFF PASS` is a sign-off. The other tools and the step each runs are listed in
[tools/README.rst](tools/README.rst). `FLOW_HOME` must name the OpenROAD-flow-scripts
flow folder.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 35 minutes): the model's self-test, the four-state reset simulation, the chain's flow through global placement with its constraint, floorplan and equivalence checks, the early constraint checks of both levels, and the sign-off command's lock, design, bench, coverage and mutation checks |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, scan, placement and pictures of both levels |
| `make final-otx_chain views-otx_chain` | the chain's clock tree, routing, GDS and timing views |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, flat timing |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the bit-exact transmit path
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
