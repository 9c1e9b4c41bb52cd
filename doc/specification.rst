.. ============================================================================
.. specification.rst    Design specification of Flinders-OTX
.. ============================================================================

==========================
Flinders-OTX Specification
==========================

1 Design
========

Flinders-OTX is the four-chain OFDM transmit baseband of a 60 GHz 802.11ay
modem, built on the ASAP7 PDK. It sends two spatial streams over two
aggregated 2.16 GHz channels. The top level ``flinders_otx`` takes LDPC-coded
bits on a 256-bit valid and ready link, maps them to QPSK, 16-QAM or 64-QAM
labels with optional dual-carrier pairing, and writes them in tone order into
four double-buffered symbol grids. Two memories hold a 2x2 complex precoding
matrix for every four-tone group of each channel, loaded over AHB-Lite
between packets.

One chain partition ``otx_chain`` is hardened once and placed four times, one
for each antenna and channel pair. A chain precodes each tone, inserts pilots,
zeroes the guard and DC tones, runs a 512-point inverse transform at four
samples per sym cycle, and adds the cyclic prefix and window overlap. Both
channels use one prefix and one window setting, so their symbols stay the
same length and aligned, as in the multi-channel transmitter described in
the EPoC overview (reference [1], section Up to 10 Gbit/s).

Every port, register and bit-exact operation is defined in the Flinders-OTX
Interface. This document gives the structure behind them and derives the
main sizes and margins.

2 Clocks, Modes and Resets
==========================

2.1 Clock Structure
-------------------

The clocks and the divider phase rule are defined in the Interface, section
2. The sym clock is the master. Half and quarter are made by counters
clocked by sym whose output register is the clock source, so every divided
clock is in phase with sym by construction and is set only by a sync.

The clock instances are listed below. Their names are fixed because the
constraints refer to them. Generated clocks are defined on the ``u_mux/Y``
pin of each clock multiplexer.

=====  ============================  ==========================  ========================================
Level  Instance                      Module                      Function
=====  ============================  ==========================  ========================================
top    u_clocks                      otx_clocks                  clock and reset block of the top
top    u_clocks/u_sym_mux            otx_clock_mux               clk_sym or clk_scan to the sym root
top    u_clocks/u_fabric_mux         otx_clock_mux               clk_fabric or clk_scan to the fabric root
top    u_clocks/u_half_divider       otx_clock_divider           RATIO 2, SYNC_DELAY 1
top    u_clocks/u_half_mux           otx_clock_mux               half or clk_scan
top    u_clocks/u_quarter_divider    otx_clock_divider           RATIO 4, SYNC_DELAY 1
top    u_clocks/u_quarter_mux        otx_clock_mux               quarter or clk_scan
top    u_clocks/u_reset_sync         otx_reset_sync              rst_n on the sym root
top    u_clocks/u_fabric_reset_sync  otx_reset_sync              rst_fabric_n on the fabric root
chain  u_clocks                      otx_chain_clocks            clock block of the chain
chain  u_clocks/u_half_divider       otx_clock_divider           RATIO 2, SYNC_DELAY 2
chain  u_clocks/u_half_mux           otx_clock_mux               chain half or clk_scan
=====  ============================  ==========================  ========================================

Each clock multiplexer contains two kit cells, ``u_select_inv`` (INVx1) and
``u_mux`` (AO22x2). The chain's ``clk_sym`` pin is its sym root, already
multiplexed at the top. The clock gates behind the roots are given in
section 2.6.

2.2 Sync Distribution
---------------------

``sync`` is captured by a port register at the west edge. The top gates it
with the packet state and sends an honoured sync, registered at both ends and
in exactly one sym cycle, to the top dividers and to the ``sync`` pin of each
chain. SYNC_DELAY gives each divider the number of sym registers between the
port register's output and its own sync input, so the top dividers (fed from
the distribution register) use 1 and the chain divider (fed from the chain's
capture register) uses 2. A divider moves to a new phase only by pausing its
count.

2.3 Reset Distribution
----------------------

``rst_n`` is synchronized once in sym at the top by ``u_reset_sync``, whose two
flops are the only ones in the design with an asynchronous clear. The
synchronized reset is stretched to at least 8 sym cycles and sent, like the
sync, through one top register to every chain's ``rst_sync`` pin in one sym
cycle. Each clock domain registers the distributed reset once more in its own
clock before fanning it out, and uses it as a synchronous reset, since the
kit's scan flop has no asynchronous reset. Shift mode holds both synchronizers
inactive. ``rst_fabric_n`` has its own synchronizer on the fabric root. The
AHB slave takes that synchronizer's output through one more ``otx_bit_sync``,
so its registers, and the bus outputs that they drive, see the fabric reset
only at fabric edges.

The dividers are never reset. If a reset reloaded them, the block's quarter
and half edges would move against the encoder's and the converter's copies of
those clocks until the next sync. Keeping the phase through ``rst_n`` is
checked by the testbench through the phase outputs.

2.4 Clock Crossings
-------------------

Half and quarter are made by flops clocked by sym, so in any zero-delay
simulation their edges come a delta after the sym flops have updated. The RTL
follows these rules so that simulation and timing agree:

* A signal launched by a sym flop and captured by a half or quarter flop
  changes only on sym edges that are not edges of the capturing clock. It is
  launched on the other edges, using a sym-domain copy of the phase, or it is
  derived in the capturing domain. Its timing is then an ordinary path of one
  sym cycle.
* Half or quarter into sym, half to quarter and back, and top half to chain
  half and back, are ordinary synchronous paths.
* The fabric domain is asynchronous to all others. Its register requests
  cross into half by a four-phase handshake, and every level that crosses
  goes through ``otx_bit_sync``, whose two flops are ``stage_first`` and
  ``stage_second``.
* The testbench drives inputs a fixed delay after the clock edge and samples
  outputs just before an edge.

2.5 Modes
---------

The design has two modes. In func, ``scan_mode`` and ``scan_en`` are 0. In
shift both are 1, and every register is clocked by ``clk_scan`` through the
multiplexers of section 2.1. The design is full scan. Scan chains stay inside
one level and one clock domain and hold at most 1,000 registers each, so shift
paths never cross clock trees. The chain has 12 scan chains and the top 8.

2.6 Clock Gates
---------------

Each busy unit has a clock gate at the root of its branch of the tree. Every
gate is an instance ``u_clock_gate`` (``u_clock_gate_half`` and
``u_clock_gate_sym`` in ``u_out``) of the wrapper ``otx_clock_gate`` in
``rtl/common``, which holds the kit's integrated clock gate (ICGx2). Its test
enable is ``scan_en``, so every gate passes its clock in shift mode. Gates are
never cascaded, and no gate sits ahead of a divider, a clock multiplexer or a
chain's ``clk_sym`` pin, so the dividers keep their phase and the chains stay
in step.

The gates are listed below. The register counts are those of the RTL at
W = 11.

=====  ====================  =====  ==========================================================  =========
Level  Gate                  Clock  Open while                                                  Registers
=====  ====================  =====  ==========================================================  =========
chain  u_front               half   registered ``tone_valid``, or a word in either tone stage   528
chain  u_gear_in             sym    the front's valid pipeline, stages 1 to 3                   88
chain  u_xform               sym    ``start``, or a count of 280 cycles loaded on each start    all
chain  u_gear_out            sym    the transform's enable, held 2 sym cycles longer            280
chain  u_out (half)          half   the output gearbox's enable, a word, beat or mix valid,     642
                                    or a symbol pending in the buffer
chain  u_out (sym)           sym    as the half gate of ``u_out``                               267
top    u_mapper              sym    a beat in the link queue, a packet active, or the           263
                                    mapper's own work (a beat in use, a grid write, pacing)
top    u_reader0, u_reader1  half   strobe request, request seen, read active, lookup           404 each
                                    valid or ``tone_valid``
=====  ====================  =====  ==========================================================  =========

An enable must be high on every edge at which a register of its unit would
load a new value without the gate, the first edge of new work included. Port
and capture registers therefore stay ungated, and each enable is taken from
registers: the registered valid or start of the ungated stage in front, or the
enable of the gated unit that feeds it, together with the unit's own busy
state. No enable term comes straight from a port.

Resets are synchronous, so a gated register sees a reset only while its
clock runs. Every enable is forced high while its domain's reset is asserted
and for two cycles of that domain after it ends, and an assertion in each
gated unit checks that the enable is high in every cycle of reset. A closed
unit holds its state, and nothing outside it reads a value that changes only
on a closed clock.

These registers stay ungated: the dividers, clock multiplexers, reset
synchronizers, sync and reset capture and distribution, the strobe registers
at both ends, the phase outputs, the settings and port registers, the link's
beat slots (which capture ``cb_data`` on the accepting edge and are the
link's port registers), the sequencer, the coefficient memories' access
logic, the AHB slave and its settings bank, and the enable logic itself. The
slave's fabric registers load on every address phase, read or write, and its
settings bank in half is seven flops, too small for a gate. The memories'
clock pins stay on the ungated clocks, since the layout places each one
beside a leaf of its domain's tree, and their enables are low while idle.

The mapper's registers are clocked by the sym root and use quarter and half
phase enables, so its gate is on sym. The output gearbox has only sym
registers, so it has one gate.

In the layout each gate takes the place of the root buffer of its unit's
branch, beside the domain's root, and is the root of a tree of its own. Each
branch is delayed to its domain's arrival target on its own registers, so
gated and ungated registers of a domain share the windows and skew targets of
section 6.

3 Units and Pipeline
====================

3.1 Top Units
-------------

The units of the top are listed below.

=============  ================  ============================================================
Unit           Clock             Function
=============  ================  ============================================================
u_clocks       sym               scan multiplexers, dividers, sync and reset distribution
u_cb_rx        quarter           link port registers, beat buffer, symbol and packet framing
u_mapper       quarter, sym      label extraction, stream and channel order, pairing, one group per sym cycle into each grid
u_grid0..3     sym / half        double-buffered symbol grids, grid = 2 x channel + stream
u_coef0..1     half              precoding memory of each channel
u_reader0..1   half              one grid word per stream and one coefficient word per half cycle to the two chains of a channel
u_seq          quarter, sym      symbol admission, strobe lag, buffer swap, strobe to all chains
u_ahb          fabric, half      AHB-Lite slave, registers, handshake into half
=============  ================  ============================================================

3.2 Chain Units
---------------

The units of a chain are listed below, in the order of the data flow.

===========  ==============  ============================================================
Unit         Clock           Function
===========  ==============  ============================================================
u_clocks     sym             chain divider, scan multiplexer, sync and reset capture
u_front      half            port registers, label to point, precoding, pilots, guard and DC zeroing
u_gear_in    half to sym     two groups per half cycle to one group per sym cycle
u_xform      sym             512-point inverse transform, four 128-point lanes and a combine
u_gear_out   sym to half     four samples per sym cycle to eight per half cycle
u_out        half, sym       output buffer, prefix, window overlap, port rounding, port registers
===========  ==============  ============================================================

3.3 Transform
-------------

The transform splits each tone index as m = 4a + b. One four-tone group (one a,
b = 0 to 3) enters per sym cycle in frequency order. Lane b is a 128-point
radix-2^2 single-path delay-feedback pipeline with natural input order, so it
emits its outputs in bit-reversed order. A lane twiddle and a four-point
combine then give x[p + 128q], q = 0 to 3, in each sym cycle. The arithmetic
is defined in the Interface, section 8.

The first lane stage needs a delay of 64 samples. Those delays are held in
two 64x64 register files, ``u_delay01`` for lanes 0 and 1 and ``u_delay23`` for
lanes 2 and 3, used as circular delay lines and placed beside the first
stage. All shorter delays (32 down to 1 sample) are registers, which is
252 complex samples or 6,048 registers at W = 12. Multipliers are pipelined
over two sym cycles. The delay lines shift in every cycle and each stage's
control restarts on ``start``, so a symbol drains while the next one enters.

The transform's interface inside the chain is listed below. All its signals
are on sym.

============  ===  =====  ==========================================================
Signal        Dir  Width  Function
============  ===  =====  ==========================================================
clk           in   1      sym
reset         in   1      synchronous reset
start         in   1      one-cycle pulse with group a = 0 of a symbol on in_data
in_data       in   8W     sample b (tone 4a + b) re at [2bW +: W], im at [(2b+1)W +: W]
out_first     out  1      one-cycle pulse with the first output (t = 0) of a symbol
out_valid     out  1      high for the 128 outputs of a symbol
out_data      out  8W     x[p + 128q] re at [2qW +: W], im at [(2q+1)W +: W], p = bitrev7(t)
============  ===  =====  ==========================================================

After ``start``, groups a = 1 to 127 follow in the next 127 cycles without
gaps. Starts are at least 128 cycles apart. The odd-sample negation is
applied inside. The latency from ``start`` to ``out_first`` is fixed and is
exported as the localparam LATENCY. Because the first output needs all 128
input groups, LATENCY is 128 sym cycles plus the pipeline, about 140 sym
cycles (estimate, replaced by the RTL's LATENCY).

3.4 Output Buffer
-----------------

The output buffer reorders the transform's output and adds the prefix. It
holds two symbols in four 128x64 register files. Each word holds two samples
n and n + 64 (n mod 128 < 64) as 16-bit I and Q, and the word sits in bank
(n + floor(n/128)) mod 4. With this assignment the four words written in a
half cycle and the eight samples read in a half cycle fall evenly on the four
banks. Writes are on half and reads on sym, one word per bank per sym cycle.

The window overlap needs body samples 0 to V-1 of the previous symbol in the
same beats as the new symbol's first prefix samples, and a bank has only one
read port. The first 16 body samples of each symbol are therefore copied into
registers as they are read, which is 512 registers per chain.

Once a symbol's first beat has left, the symbol is sent without gaps.
Emission therefore starts only when every later beat can follow from samples
already written (section 3.6).

3.5 Symbol Interval
-------------------

A symbol with prefix P occupies P + 512 samples, so it leaves the port in
P/8 + 64 half cycles at eight samples per beat. The transform takes a symbol
every 128 sym cycles, which is 64 half cycles. The link needs the most time at
64-QAM without pairing, 32 beats in 32 quarter cycles, which is also 64 half
cycles. The port is therefore the limit at every setting, and symbols of a
packet leave back to back every P/8 + 64 half cycles.

The resulting intervals are listed below. Their strobe spacings are whole
quarter cycles, so every strobe falls on a quarter rising edge.

========  ======================  ====================
Prefix P  Interval (half cycles)  Strobe spacing (sym)
========  ======================  ====================
48        70                      140
96        76                      152
192       88                      176
========  ======================  ====================

At P = 192 the chain finishes a symbol every 88 half cycles, against the 113
that the air interface allows, a margin of 25 half cycles.

3.6 Strobe Lag and Latency
--------------------------

The transform starts while the grid is still being written. The mapper
writes the groups of a symbol in frequency order, and the strobe follows the
symbol's first accepted beat by a lag that is set for each modulation and
pairing, so that the transform never reads a group before it is written.
The latency target is measured from the last beat, so it is met by taking
the last beat as late as its deadline allows and by a fixed time from the
strobe to the first prefix beat.

The time from the strobe S to the first prefix beat at the east port is
budgeted below in half cycles. The wait before emission is the time until
every beat of the symbol can follow without a gap.

================================================================  ==============
Step                                                              Half cycles
================================================================  ==============
word launch, chain port register, front end and input gearbox      7
transform input, 128 groups at one per sym cycle                  64
lane pipelines, twiddle and combine, to the first output           6
wait before emission, P = 48, 96, 192                             62, 61, 60
output buffer write                                                1
buffer read, output gearbox, window and port register              4
total from S, P = 48, 96, 192                                     144, 143, 142
================================================================  ==============

The wait follows from the output order. The transform gives x[p + 128q] at
t = bitrev7(p) sym cycles after its first output, so sample n is produced in
half cycle floor(bitrev7(n mod 128)/2) after that output and can be read in
the next one. Beat j of the symbol leaves j half cycles after the first
beat, so the wait is the largest, over all beats, of the half cycle in which
the beat's last sample can be read minus j. The bound is set by beat 1 at
every prefix. At P = 48 beat 1 holds samples 472 to 479, and sample 479
(n mod 128 = 95) comes at t = 125, in half cycle 62, which gives a wait of
62. At P = 96 the last sample of beat 1 (431) comes at t = 122, and at
P = 192 (sample 335) at t = 121, which give 61 and 60. The output buffer's
write adds one half cycle.

The time from S to the last beat follows from the grid deadlines. Group g is
read from its grid at the half edge Es + 2 floor(g/2) (in sym cycles from the
strobe edge Es), one half cycle before its word is launched. Its write must
be complete and flagged about two sym cycles earlier, so its deadline is
Es + 2 floor(g/2) - 2. The last data group, g = 108, is due at Es + 106. The
first data group, g = 19, is due at Es + 16, so the 19 guard groups give about
8 half cycles of slack at a symbol's start.

The last beat of a symbol holds the labels of the highest data tones. It
starts at d = 320 (k = 162, group 104) for QPSK and 16-QAM, at d = 325
(group 105) for 64-QAM without pairing and at d = 315 (group 103) with it.
With a mapper pipeline of 6 sym cycles from the accepting edge to the first
grid write, the mapper a few sym cycles ahead of the read, and the beat
taken just before it is needed, the last beat is taken 46 to 48 half cycles
after the strobe. The latency is then about 144 - 46 = 98 half cycles at
P = 48.

The link is slower than the grid reads only at 64-QAM without pairing. There
its 32 beats span 124 sym cycles at full rate, while the data groups are read
within 92 sym cycles, so the first beat must come about 7 quarter cycles
before the strobe. The mapper then writes the first groups up to about 40 sym
cycles ahead of their read, and that distance shrinks to the normal margin by the
last group. In every other mode a beat holds labels for more than four
groups of each grid, so the link can deliver faster than the mapper writes.
The lag is then the minimum that the sequencer needs, and pacing holds back
the beats.

The lag and latency for each mode are listed below, as the reference
model's timing tables derive them with the link at full rate. The model
finds for each mode the mapper margin and the smallest lag that avoid an
underrun and give the latest last beat. It still uses the pipeline depths
of the budget above (front end 7 and lane 6 half cycles, mapper 6 sym
cycles), so the figures are estimates until the model is rerun with the
depths of the RTL. The testbench's latency figure is the final check.

==========  ========  ========  ====================  ============  =============================
Mode        Pairing   Beats     Lag (quarter cycles)  Margin (sym)  Latency at P = 48, 96, 192
==========  ========  ========  ====================  ============  =============================
QPSK        off       11        1                     2             98, 97, 96
16-QAM      off       21        1                     6             96, 95, 94
64-QAM      off       32        7                     40            96, 95, 94
QPSK        on        6         1                     2             98, 97, 96
16-QAM      on        11        1                     2             98, 97, 96
64-QAM      on        16        1                     2             98, 97, 96
==========  ========  ========  ====================  ============  =============================

The margin is how far the mapper may run ahead of the grid read. The
estimated margin against the limit of 104 half cycles is 6 to 10 half
cycles. All four chains run from one strobe through identical
pipelines with dividers in phase, so their latencies are equal by
construction, and the testbench asserts it.

Admission follows from the same figures. ``cb_ready`` admits a symbol's first
beat only at a quarter edge from which the strobe, one lag later, is at least
one strobe spacing (section 3.5) after the previous strobe. No symbol then
waits in a grid, and the second grid buffer is free when the mapper reaches
it.

4 Memories
==========

The design holds 30 SRAM macros, each behind a wrapper module in
``rtl/common``. They are listed below.

==================  =====  ======================  ===========  ================================================
Macro               Count  Where                   Clocks       Organization
==================  =====  ======================  ===========  ================================================
fakeregfile_128x64  4      top grids u_grid0..3    sym / half   two buffers of 64 words, word w holds tones 8w to 8w+7 as 8-bit labels, written one group per sym cycle with a half-word mask, read one word per half cycle
fakeram7_64x256     2      top u_coef0..1          half         word w holds groups 2w and 2w+1 (Interface, section 9.5)
fakeregfile_128x64  16     chain output buffer     half / sym   four banks per chain (section 3.4)
fakeregfile_64x64   8      chain delay lines       sym / sym    64-sample first-stage delay of two lanes per memory
==================  =====  ======================  ===========  ================================================

Each macro sits in a wrapper in ``rtl/common`` as ``u_macro``. The wrappers
and the macro pins they drive are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Wrapper
     - Wrapper ports
     - Macro pins
   * - otx_regfile_128x64, otx_regfile_64x64
     - write_clk, write_enable, write_address, write_data, write_mask,
       read_clk, read_enable, read_address, read_data
     - wclk, wen_in, waddr_in, wdata_in[63:0], wmask_in[63:0], rclk, ren_in,
       raddr_in, rdata_out[63:0]
   * - otx_ram_64x256
     - clk, enable, write_enable, address, write_data, read_data
     - clk, ce_in, we_in, addr_in[5:0], wd_in[255:0], rd_out[255:0]

The register files have separate write and read clocks and a bit write mask
(1 writes the bit). Their read is synchronous, and the data changes about
218 ps after the read clock edge for the address presented before it, while
the read enable is 1. The 64x256 memory has one port. A write replaces the
whole word, and a read during a write returns the old data. The kit ships no usable model for these macros, so the project writes its own
behavioural models, matched to the Liberty pins. Their Liberty is typical
only, so a 10% derate applies and every timing figure near a macro is an
estimate.

5 Floorplan
===========

5.1 Chain Outline
-----------------

The outline is computed from the chain's content at 54% utilization. Cell
area is estimated from the register count, because registers dominate the
chain. The estimate is listed below. It counts the 6,048 lane delay registers
and about 420 port registers, each with the area of the kit's smallest scan
flop (SDFHx1, 1.35 x 0.27 um).

=============================================  ======  ==========  ==========
Content                                        Count   Each (um2)  Area (um2)
=============================================  ======  ==========  ==========
scan registers, lane delays and ports          6,500   0.3645      2,369
other cells                                    21,500  0.10        2,150
fakeregfile_128x64 (8.36 x 33.6 um)            4       280.9       1,124
fakeregfile_64x64 (8.36 x 28.0 um)             2       234.1       468
total                                                              6,111
=============================================  ======  ==========  ==========

At 54% the chain core is 6,111 / 0.54 = 11,317 um2. The chain width w and the
die follow from the 3:1 aspect ratio of the die. With 8 um channels, 7.2 um
north and south margins, a 55 um top column, a 5 um west margin and a 4 um east
margin, the die is

    height H = 4 A / w + 3 x 8 + 2 x 7.2

    width  W = w + 55 + 5 + 4 = H / 3

so 3 w^2 + 153.6 w - 4 A = 0, and A = 11,317 um2 gives w = 99.9 um. The chain
is therefore 100 x 113.4 um (420 rows of 0.27 um) at 53.9% utilization, and
the die is 164 x 492 um.

The register count is the weakest input. It leaves out the 512 window
registers and the pipeline registers of the butterflies, multipliers and
gearboxes, so the first synthesis is expected to raise it. Each 1,000
registers more add about 490 um2 of chain core, which is 4.9 um of chain
height and 20 um of die height. The outline is recomputed with the same
equation from the first synthesis's cell area, and then frozen with the RTL.

5.2 Top Column
--------------

The top column is 55 um wide. That width holds one channel cluster side by
side, a 64x256 memory (33.25 um) and two 128x64 register files (8.36 um each),
with room for halos. The column is 477.6 um tall, which is 26,270 um2. Its
content is estimated at about 6,200 um2 (4,236 um2 of macros and about 13,000
cells), so the top places at about 25%. The spare area takes the wide buses
from the link to the mapper and from the readers to the chains.

The top's placement follows the data flow:

* The coded-bit, clock, sync, reset and scan pins sit at mid-height on the
  west edge, beside u_cb_rx, u_mapper, u_seq and u_clocks.
* The channel 0 cluster (u_grid0, u_grid1, u_coef0, u_reader0) sits level
  with the boundary between u_chain0 and u_chain1, and the channel 1 cluster
  level with the boundary between u_chain2 and u_chain3. No grid read then
  travels more than one chain height.
* The AHB pins and u_ahb sit at the north end.
* The east buses leave each chain's east edge, and the top's port buffers
  sit in the east margin (7.7 um in the implemented floorplan).

5.3 Chain Column
----------------

The four chains stand in a column on the east side, north to south u_chain0
to u_chain3, all in R0, so their pins line up with their buses. Inside a
chain, data flows west to east. The tone, configuration and control pins are
on the west edge, with ``clk_sym``, ``sync`` and ``strobe`` at its middle, and
``tx_iq`` and ``tx_valid`` are on the east edge. The lanes are placed in stage
order, the delay-line memories beside the first lane stage, and the output
buffer memories in two columns near the east edge with their pins facing
west. Macros sit flush with row edges, because short rows beside a macro get
no taps.

5.4 Pin Counts
--------------

The pin counts per edge are listed below. Each is well below the track count
of its edge.

=====================  =====  ======  ====================================================
Edge                   Pins   Length  Content
=====================  =====  ======  ====================================================
chain west             296    113 um  tone and cfg pins, clk_sym, sync, rst_sync, strobe, scan
chain east             161    113 um  tx_iq, tx_valid
die west               381    492 um  coded-bit link, cb_phase, clocks, sync, resets, scan
die north              97     164 um  AHB-Lite
die east               645    492 um  four buses of 161 pins, each in front of its chain, and tx_phase
=====================  =====  ======  ====================================================

6 Clock Tree
============

6.1 Arrival Windows
-------------------

The clock arrival windows at the slow corner, measured from the top's
``clk_sym`` pin, are 545 to 590 ps for sym registers and 560 to 630 ps for half
and quarter registers, at both levels. The table below checks them against the
insertion and skew targets.

=========================================  ======  ========  =======
Check                                      Target  Window    Margin
=========================================  ======  ========  =======
sym insertion, pin to flop                 595     590       5
half and quarter insertion, via divider    714     630       84
skew within sym                            100     45        55
skew within half or quarter                100     70        30
skew between top half and chain half       100     70        30
skew between sym and half or quarter       100     85        15
=========================================  ======  ========  =======

All figures are in ps. The cross-ratio skew is the widest distance between
the two windows, 630 - 545 ps. The sync, the strobe and the distributed reset
run between sym registers, so they see at most 45 ps of skew across the full
height.

The sym trunk runs from ``clk_sym`` at mid-height on the west edge to the top's
own sinks and to the four chain clock pins with equal delay. The trunk is
given 250 ps to each chain pin, so inside a chain the sym registers are
clocked 295 to 340 ps after its pin and the half registers 310 to 380 ps. The
chain divider sits at the clock pin and taps the tree before the sym
branches, so the divider's own register and multiplexer delay are hidden in
the difference between the half tree and the sym tree below the tap.

The gearbox paths between sym and a chain's half clock lose any mismatch of
the two windows directly. A sym register launching into a half register can
see the capture clock up to 85 ps late, so such paths need at least that
much minimum delay for hold, and the launch rule of section 2.4 leaves them a
full sym cycle for setup.

7 Power Plan
============

7.1 Grid
--------

Chains route on M1 to M6 and carry their supply pins on M6 straps. The top
routes signals on M1 to M7, joins the chains from M7 straps, and carries its
own grid up to M9, fed from a bump array at 50 um pitch given to the drop
analysis as power sources. The SRAMs are counted at 3 mW (128x64), 2 mW
(64x64) and 4 mW (64x256), which is 16 mW for each chain and 20 mW for the
top's own macros.

As built (run R09), the chain's M5 and M6 straps run at a pitch of 2.7 um.
The M5 offset keeps every strap pair at least 0.87 um from the pin edge of
each memory, on both sides of it.
The top's M7 straps (0.544 um, a VSS and VDD pair every 10.8 um) run north
to south, M8 and M9 carry 1.9 um straps alternating between the nets every
3 um, and the bumps are 16 um pads, each joined to the M9 straps of its net
beneath it (``scripts/bump_sources.py``).

7.2 IR-Drop Split
-----------------

The static drop limit is 3% per rail, from the bump to every cell. A chain
cell sees the drop of the top grid, from the bump to the chain's M6 pins,
plus the drop of the chain grid, from those pins to the cell. The two add,
so the limit is shared between the levels as listed below.

======  ===========  ================  ==========================================
Level   Share        At 0.70 V (mV)    Path
======  ===========  ================  ==========================================
top     1.5%         10.5              bumps to the chain pins and the top's cells
chain   1.5%         10.5              M6 pins to every chain cell
total   3.0%         21.0              bump to the worst chain cell
======  ===========  ================  ==========================================

The drop analysis runs at the typical corner. The split is even because the
chain's current flows on the thin layers M1 to M6 under dense logic, while
the top's larger current runs on M7 to M9 between bumps 50 um apart. In the
kit's extraction M7 to M9 have about the sheet resistance of M6 (0.4 ohm a
square), so the top's straps there are made as wide as the rules let them
be. Each level's drop is checked against its share by that level's sign-off
run.

8 Verification Plan
===================

8.1 Reference Model
-------------------

A bit-exact reference model is written from the Interface before the RTL. It
maps coded-bit beats and settings to the samples of every port beat, and it
holds the timing model of section 3.6. From that timing model it derives the
strobe lag table, the output-buffer wait for each prefix, the deadline of
each group and the expected latency for each mode. Given the quarter edges at
which beats were taken, it predicts which groups an underrun sends as zero.

8.2 Testbench
-------------

The self-checking top-level testbench is written from the Interface,
independently of the RTL. It tests the chains where they stand
and compares every port beat with the reference model. It asserts that every
divider is in phase after a sync, that all four chains emit each symbol on
the same half edge, and the port rules of the Interface. Its AHB bus has a
second slave, so ``hready`` follows ``hreadyout`` only while the block owns
the data phase. Every run prints
``FIGURE latency N``, the largest latency of the run in half cycles. The
workload run also prints ``FIGURE symbol_interval N``, the half cycles between
symbol starts in steady state, and gives the activity for the power analysis.

The runs are listed below.

==================  ==============================================================================
Run                 Content
==================  ==============================================================================
workload            back-to-back 64-QAM packets at P = 192 with a 16-sample overlap, full link rate
latency             every modulation with and without pairing, back to back, last beats spread over all grids
window              the largest overlap with back-to-back symbols at each prefix length
core reset          rst_n mid-packet, phase outputs unchanged across it, a beat and an AHB access in the first cycle after
fabric reset        rst_fabric_n mid-access and mid-packet, transfers taken in the reset and at each of the first three fabric edges after the fall and five after the rise
sync                eight resets with the sync at different offsets, then a packet each, and syncs during a packet
ahb                 register map, sizes, alignment, reserved codes, counter clears, COEF access during a packet, COEF access before a first beat
settings            a new packet right after the cb_end symbol, with other settings
link errors         a gap inside a symbol, a gap between symbols, cb_last early and missing, cb_end off its beat
wake                packets after every gate has closed at each prefix, and the first packet after each reset and after a gap, at P = 48 with overlaps 0, 8 and 16
==================  ==============================================================================

Every run ends with a digest of all output ports over the run. With
``+gates_open`` the RTL runs with ``scan_en`` at 1, which opens every clock
gate, and the digests of each run with and without the gates must be equal.
The ``idle`` run, which is not a sign-off run, leaves the block idle with its
clocks running, for the idle power.

8.3 Project Scripts
-------------------

The project's own scripts check the targets that the sign-off command does not
measure:

* insertion delay and skew by domain and by cross-ratio group at both corners,
* SLVT share per level, at most 25% of instances,
* chain utilization against section 5.1,
* flat timing across both levels in every mode and corner,
* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after
  reset,
* every bench run on the RTL with the clock gates held open, with the
  output digests compared, and every gate's enable stuck at 0 (which a run
  must catch) and at 1 (which changes only power),
* the eight-reset run on the routed netlists of both levels,
* the floorplan and scan targets of the placed design (utilization,
  keep-outs, pin sides, macro orientation, scan chains, routing layers).

8.4 Sign-off
------------

Each level has its configuration, ``signoff/flinders_otx.toml`` and
``signoff/otx_chain.toml``, which include the locked limit files of the same
names. The modes are func and shift, and the corners slow and fast. The locked
limits hold the symbol interval to 88 and the largest latency to 104 half
cycles. CI runs the lock, design and bench checks, the flow through global
placement with an equivalence check of its netlist, and the early check on
every level.

9 Word Length, Size and Measured Figures
========================================

9.1 Word Length
---------------

The plan set the transform word length W to 12 and allowed 11 to 14, to be fixed
after the first synthesis so that the chain comes nearest 28,000 cells. The first
synthesis (run R01) gave 54,080 cells at W = 12. The estimate had counted
registers, which came close to it, but not the transform's eleven general
complex twiddle multipliers, which take about 20,000 cells. No W in the range
reaches 28,000, and W = 11 comes nearest, so W is 11. At W = 11 the chain has
50,828 cells and 10,154 registers (run R03).

The planned size is corrected to 51,000 cells for the chain and 10,500 for the
top's own logic. The function is not reduced to meet the old estimate.

9.2 Figures From Runs
---------------------

Several figures of this document were first estimates. The table below gives
each with the run that replaced it, or says that it is still open.

===================================  ==============================  ==================================================
Figure                               Estimate                        Measured (run)
===================================  ==============================  ==================================================
transform LATENCY                    about 140 sym cycles            144 sym cycles (transform RTL)
output-buffer wait                   62, 61, 60 half cycles          matched by the chain RTL, emission 140 to 142 half
                                                                     cycles after the strobe (chain unit bench)
latency per mode                     94 to 98 half cycles            90 to 98 half cycles, largest 98 at QPSK with
                                                                     pairing (top testbench, every run)
symbol interval at P = 192           88 half cycles                  88 half cycles (testbench run workload)
chain outline                        100 x 113.4 um                  die 130.464 x 137.160 um (R03)
die outline                          164 x 492 um                    193.860 x 581.580 um (R03)
clock arrival windows                section 6.1                     met: top sym 561.0 to 580.4 ps, half 599.0 to
                                                                     616.2 ps, quarter 578.2 to 582.2 ps, chain pins
                                                                     255.9 to 256.5 ps; chain sym 311.1 to 325.6 ps
                                                                     from its pin (R09)
IR drop                              1.5% per level                  chain 0.49% VDD, 0.56% VSS; top 1.07% VDD,
                                                                     1.30% VSS (R09)
===================================  ==============================  ==================================================

9.3 RTL Freeze
--------------

The RTL was frozen at commit ``7d33608`` for runs R08 to R10. The runs that
called for the changes before that freeze were the top's gate-level
sign-off run (the chain's assertions judged before a reset had acted, run
R08) and, before it, the sign-off mutation check, whose front end read the
precoding lane's variable part-select differently. The clock gates of
section 2.6, which the requirements ask for and the design lacked, opened
the RTL again, with the review of that change (Design Review, findings 12
to 14). The RTL is frozen again at commit ``16c8c93``, the last change to
``rtl/``, on which run R11 built both levels from an empty folder. Every
later change to ``rtl/`` needs a reason from a report, a review or a
failing test, named in its commit.

The die outline follows from the chain's synthesized content at 54%
utilization by the equation of section 5.1, with the margins and channels
of the implemented floorplan (chain core 17,321 um2, run R03): the chain
die is 130.464 x 137.160 um and the die 193.860 x 581.580 um, width to
height 1:3.

10 References
=============

[1] EPoC: The Upcoming IEEE P802.3bn Standard for EPON Protocol over Coax,
Overview and Impact. Section Up to 10 Gbit/s, on combining several OFDM
channels with one cyclic prefix and window setting.
