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
designed floorplans with positive slack at the slow corner, and the top testbench
passes on the RTL. Clock trees, routing, GDS and the whole sign-off run are open.
Figures below come from commit `fd9ea52` and the runs named; runs are recorded in
[runs/](runs/runs.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Symbol interval at P = 192, back to back | at most 88 half cycles | 88 | bench run `test=workload` |
| Latency, last coded bit to first prefix sample | at most 104 half cycles, equal in all chains | 98 (QPSK with pairing), equal in all chains | bench runs, largest over all |
| Chain size | plan 28,000 cells, locked setting 56,000 | 50,828 cells at W = 11 | R03 |
| Top's own size | plan 13,000 cells, locked setting 26,000 | 10,455 cells | R03 |
| SLVT share per level | at most 25% | chain 4.1%, top 0.1% | R04 |
| Chain utilization | outline from 54% of synthesized area | 54% by construction; 60.2% placed (scan, taps, buffers) | R03, R04 |
| Placed WNS, sym / half | no worse than -45 / -90 ps | chain +19.8 / +145.9, top +45.7 / +380.0 | R04 |
| Insertion delay 595 ps, 714 ps through a divider | | open: no clock tree yet | |
| Skew 100 ps in and across domains | | open: no clock tree yet | |
| Static IR drop, 1.5% per level | | open: no power analysis yet | |
| Setup and hold, func and shift, slow and fast corners | 0 ps | open: no routed layout yet | |
| DRC and LVS | clean | open: no GDS yet | |

Open items, each with its figure, are listed in `signoff/pending`.

## Use

The sign-off command `signoff` is a tool that the project needs; only its
`SIGNOFF PASS` is a sign-off. The other tools and the step each runs are listed in
[tools/README.rst](tools/README.rst). `FLOW_HOME` must name the OpenROAD-flow-scripts
flow folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, the chain's flow through global placement with its constraint, floorplan and equivalence checks, and the early constraint checks of both levels |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, scan, placement and pictures of both levels |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and the bit-exact transmit path
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
