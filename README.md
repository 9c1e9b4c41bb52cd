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

The picture shows the routed top level of run R06: the four chains in the east
column (u_chain0 north), the grids and precoding memories of each channel level
with the chain boundaries in the west column, supply wires left out.

## Status

The design is **not signed off**. Both levels are routed to GDS. Setup and hold
are met in both modes at every corner at both levels, and the clock trees meet
their windows. The top testbench passes on the RTL, with the coverage and
mutation bars met at the top. Open: the top's static IR drop (2.12% and 2.37%
against 1.5%), DRC, LVS, equivalence and gate-level simulation of the routed top,
and a whole sign-off run of the chain on its final grid. Figures below come from
commit `a973917` and the runs named; runs are recorded in
[runs/](runs/runs.rst), and every open item is listed in `signoff/pending`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Symbol interval at P = 192, back to back | at most 88 half cycles | 88 | bench run `test=workload` |
| Latency, last coded bit to first prefix sample | at most 104 half cycles, equal in all chains | 98 (QPSK with pairing), equal in all chains | bench runs, largest over all |
| Chain size | plan 28,000 cells (corrected to 51,000), locked setting 56,000 | 50,828 cells at W = 11 | R03 |
| Top's own size | plan 13,000 cells, locked setting 26,000 | 10,455 cells | R03 |
| SLVT share per level | at most 25% | chain 4.1%, top 0.1% | R04 |
| Chain utilization | outline from 54% of synthesized area | 54% by construction; 63.3% routed (scan, taps, buffers) | R03, R05 |
| Setup and hold, chain, func and shift, slow/typical/fast | 0 ps | setup +29.6 ps, hold +9.8 ps | R07 |
| Setup and hold, top, func and shift, slow/typical/fast | 0 ps | setup +28.9 ps, hold +7.3 ps | R06 k |
| Insertion delay, pin to register | 595 ps | top sym 569.8-582.5 ps; chain sym registers about 570-585 ps | R06 k, R07 |
| Insertion delay through a divider | 714 ps | top half 588.5-607.5, quarter 576.8-580.8 ps | R06 k |
| Skew within a domain and across ratios | 100 ps | sym-half 48.5, sym-quarter 16.7, half-quarter 35.3 ps; in a chain 31.7 ps across | R06 h, R05 |
| Static IR drop, chain | 1.5% | 0.66% VDD, 0.62% VSS | R07 |
| Static IR drop, top | 1.5% | 2.12% VDD, 2.37% VSS: open | R06 j |
| Routing | clean | 0 router violations at both levels | R06, R07 |
| DRC and LVS, chain | clean | pass (R05 layout; R07 changed only its grid and is not rerun) | whole chain run on R05 |
| DRC and LVS, top | clean | open: not run | |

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
| `make final-flinders_otx bumps-flinders_otx` | the top's clock tree, routing, GDS and bump feed points |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, utilization, flat timing |
| `make signoff` | every level to GDS, then the sign-off command at both levels and the project's checks (not yet run as one target) |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the bit-exact transmit path
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
