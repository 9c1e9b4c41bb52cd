.. ============================================================================
.. interface.rst    Ports, registers and arithmetic of Flinders-OTX
.. ============================================================================

======================
Flinders-OTX Interface
======================

1 Block
=======

Flinders-OTX is the transmit baseband of a 60 GHz OFDM modem. It takes
LDPC-coded bits from the encoder, maps them to QPSK, 16-QAM or 64-QAM labels,
precodes two spatial streams for two antennas on each of two aggregated
channels, and sends four sample streams with cyclic prefix and window overlap
to the converter interface. The top level is ``flinders_otx``. It holds the
shared logic and four instances of the chain partition ``otx_chain``, one for
each antenna and channel pair.

The chain instances are assigned as shown below. Chain n serves channel n/2
and antenna n mod 2. The grid index of a stream is 2 x channel + stream.

==========  =======  =======  ========  ===========
Instance    Channel  Antenna  East bus  Grids read
==========  =======  =======  ========  ===========
u_chain0    0        0        tx0       u_grid0, u_grid1
u_chain1    0        1        tx1       u_grid0, u_grid1
u_chain2    1        0        tx2       u_grid2, u_grid3
u_chain3    1        1        tx3       u_grid2, u_grid3
==========  =======  =======  ========  ===========

This document gives everything that is seen at the ports and registers of
both levels. The design behind it, its derivations and the verification plan
are in the Flinders-OTX Specification.

2 Clocks and Phase
==================

2.1 Clocks
----------

The block has five clocks. The names below are used at both levels and in
the constraints.

=======  ==================================  ===========  =========
Clock    Source                              Period (ns)  Frequency
=======  ==================================  ===========  =========
sym      pin ``clk_sym``                     0.909        1.1 GHz
half     sym / 2, one divider at the top     1.818        550 MHz
         and one in each chain
quarter  sym / 4, divider at the top         3.636        275 MHz
fabric   pin ``clk_fabric``, asynchronous    5.0          200 MHz
scan     pin ``clk_scan``, shift mode only   10.0         100 MHz
=======  ==================================  ===========  =========

2.2 Divider Phase
-----------------

Every half and quarter clock is the registered output of a counter clocked by
sym. Let e0 be the sym rising edge at which the top's sync port register
captures ``sync`` = 1. After an honoured sync, every half divider (the top's
and each chain's) gives rising edges at the sym edges e0 + 2n, and the quarter
divider at e0 + 4n. The dividers have settled at most 8 sym cycles after e0.
Until then the encoder offers no beat, apart from a packet whose first beat
meets the sync (section 11).
Each divider compensates for the register stages by which the sync reaches
it, so all six dividers agree.

A divider changes phase only by pausing its count. No high or low phase is
ever shorter than nominal, which is one sym cycle for half and two sym cycles
for quarter. The dividers are never reset, and ``rst_n`` does not move their
phase. Before the first sync the phase is arbitrary, and it is unknown in a
four-state simulation.

``sync`` must be high for exactly one sym cycle, and successive pulses must be
at least 8 sym cycles apart. A sync is honoured only while no packet is active
(section 5.2). An honoured sync sets STATUS bit 1, which is never cleared.

2.3 Phase Outputs
-----------------

Two outputs give the phase of the divided clocks at the boundary. Each is a
register that is 0 while its clock domain is in reset and otherwise toggles
at every rising edge of its clock.

==========  =======  ==================================================
Output      Domain   Meaning
==========  =======  ==================================================
cb_phase    quarter  changes just after each quarter rising edge, so the sym edges e0 + 4n
tx_phase    half     changes just after each top half rising edge, so the sym edges e0 + 2n
==========  =======  ==================================================

A neighbour compares these with its own copies of the divided clocks. A
change of ``cb_phase`` first seen at one of its sym edges marks the previous
sym edge as a quarter rising edge of the block.

2.4 Modes
---------

In functional mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are
1, and a clock multiplexer at each root (sym, fabric) and after each divider
(top half, top quarter, chain half) selects ``clk_scan``. The chains receive
the selected sym root on their ``clk_sym`` pin. Shift mode also holds both
reset synchronizers inactive. The scan ports are used in shift mode only.
``scan_out`` is tied to 0 in the RTL and driven by the scan chains stitched in
layout.

3 Top-Level Ports
=================

The ports of ``flinders_otx`` are listed below. The clock column names the
clock against which a port is timed.

======================  ===  =====  =======  ==========================================================
Port                    Dir  Width  Clock    Function
======================  ===  =====  =======  ==========================================================
clk_sym                 in   1               master clock, 1.1 GHz
clk_fabric              in   1               AHB clock, 200 MHz
clk_scan                in   1               scan shift clock
sync                    in   1      sym      divider phase pulse from the clock controller
rst_n                   in   1      async    reset of all sym-derived logic, active low
rst_fabric_n            in   1      async    reset of the AHB slave, active low (section 10.2)
scan_mode               in   1               test mode, static
scan_en                 in   1               scan shift enable
scan_in                 in   56     scan     bits [12n+11:12n] to chain n, bits [55:48] to the top's own chains
scan_out                out  56     scan     same assignment as scan_in
cb_data                 in   256    quarter  coded-bit beat
cb_valid                in   1      quarter  beat valid
cb_last                 in   1      quarter  last beat of a symbol
cb_end                  in   1      quarter  last symbol of a packet, read with the symbol's last beat
cb_ready                out  1      quarter  beat is taken when cb_valid and cb_ready are 1 at a quarter rising edge
cb_phase                out  1      quarter  quarter phase (section 2.3)
hsel                    in   1      fabric   AHB-Lite slave select
haddr                   in   16     fabric   byte address
htrans                  in   2      fabric   transfer type
hwrite                  in   1      fabric   write
hsize                   in   3      fabric   transfer size
hburst                  in   3      fabric   not used
hprot                   in   4      fabric   not used
hwdata                  in   32     fabric   write data
hready                  in   1      fabric   bus ready
hrdata                  out  32     fabric   read data
hreadyout               out  1      fabric   slave ready
hresp                   out  1      fabric   0 OKAY, 1 ERROR
tx0_iq .. tx3_iq        out  160    half     eight samples per half cycle
tx0_valid .. tx3_valid  out  1      half     beat valid
tx_phase                out  1      half     half phase (section 2.3)
======================  ===  =====  =======  ==========================================================

Sample j of a beat (j = 0 is the earliest) is carried on ``txN_iq`` with I at
bits [20j+9:20j] and Q at bits [20j+19:20j+10], each 10-bit two's complement.
``txN_iq`` and ``txN_valid`` come straight from the port registers of chain N,
clocked by its half clock. ``txN_iq`` is 0 whenever ``txN_valid`` is 0.

4 Chain Ports
=============

4.1 Port List
-------------

The ports of ``otx_chain`` are listed below. All half-clock ports are
captured or launched by the chain's own half clock, which is in phase with the
top's (section 2.2).

==============  ===  =====  =====  ==========================================================
Port            Dir  Width  Clock  Function
==============  ===  =====  =====  ==========================================================
clk_sym         in   1             sym root, through the top's scan multiplexer
sync            in   1      sym    honoured sync, distributed by the top
rst_sync        in   1      sym    distributed reset, active high
strobe          in   1      sym    symbol start for the transform, one sym cycle high
scan_mode       in   1             as at the top
scan_en         in   1             as at the top
scan_in         in   12     scan   scan chain inputs
scan_out        out  12     scan   scan chain outputs, tied to 0 in the RTL
cfg_modulation  in   2      half   0 QPSK, 1 16-QAM, 2 64-QAM
cfg_prefix      in   2      half   0 48, 1 96, 2 192 samples
cfg_window      in   2      half   0 none, 1 8, 2 16 samples
tone_lab0       in   64     half   eight stream-0 labels of a grid word, label j at [8j+7:8j]
tone_lab1       in   64     half   eight stream-1 labels, same layout
tone_coef       in   128    half   precoding row of this chain's antenna for the two groups of the word
tone_valid      in   1      half   word valid
tone_first      in   1      half   first word of a symbol
tone_packet     in   1      half   with tone_first, the symbol is the first of a packet
tone_pilot      in   1      half   with tone_first, pilot polarity of the symbol (1 negative)
tx_iq           out  160    half   as at the top, from port registers
tx_valid        out  1      half   as at the top, from a port register
==============  ===  =====  =====  ==========================================================

The top forwards only honoured syncs to ``sync``. ``rst_sync`` and ``sync``
reach every chain one sym cycle after the top's distribution register.

4.2 Labels and Coefficients
---------------------------

Each label on ``tone_lab0`` and ``tone_lab1`` has the format below. Label j
of the word belongs to tone m = 8w + j of word w.

=====  ==========================================================
Bits   Field
=====  ==========================================================
[5:0]  label, the M link bits of the tone (M = 2, 4 or 6) in the low bits
[6]    0
[7]    null flag, 1 when the tone must go out as zero (underrun)
=====  ==========================================================

The grid memories store labels with bits [7:6] = 0. The top's reader sets the
null flag on every label of a group that was not written in time.

``tone_coef`` carries two coefficient pairs. Bits [63:0] belong to group 2w
(tones 8w to 8w+3) and bits [127:64] to group 2w+1. Inside a group's 64 bits,
H[a][0] is at [31:0] and H[a][1] at [63:32], where a is the chain's antenna.
Each entry holds I at [15:0] and Q at [31:16], signed Q1.15.

4.3 Strobe and Word Timing
--------------------------

The top launches ``strobe`` from a sym register at a sym edge Es that is also
a quarter rising edge, so the strobe is high at the chain pin during
[Es, Es+1). The reader launches word 0 (``tone_first`` = 1, ``tone_valid`` = 1)
at the half edge Es + 2 and word w at Es + 2 + 2w, for w = 0 to 63, without
gaps. All edges are counted in sym cycles. Timing inside the chain is fixed
from these edges on.

``cfg_modulation``, ``cfg_prefix`` and ``cfg_window`` are stable from at least
8 half cycles before the first ``tone_first`` of a packet until the packet's
last sample has left ``tx_iq``.

5 Coded-Bit Link
================

5.1 Transfers
-------------

A beat is transferred at a quarter rising edge at which ``cb_valid`` and
``cb_ready`` are both 1. The block reads ``cb_data``, ``cb_last`` and
``cb_end`` only at such an edge and places no condition on a beat that is not
taken. ``cb_ready`` is 0 while any of the following holds:

* the quarter domain is in reset,
* the beat buffer is full,
* the beat would be the first of a symbol whose strobe could not follow
  within its lag, because the transform or the output buffer is still busy
  with earlier symbols,
* the symbol that carried ``cb_end`` has been taken and the last sample of
  that packet has not yet left all four chains,
* the beat would be the first of a packet and an access to the precoding
  memory accepted over AHB has not finished.

5.2 Symbols and Packets
-----------------------

The first beat taken while no packet is active starts a packet. At that beat
the block samples SETTINGS (modulation, pairing, prefix and window), which
then hold for the whole packet. A packet is active from its first beat until
the last sample of its last symbol has left all four chains.

The number of beats in a symbol follows from the settings, as the table
below shows. The last beat of a symbol may be partly padding.

========  ===============  ==========  =================  ===============
Mode      Labels per beat  Bits used   Beats, no pairing  Beats, pairing
========  ===============  ==========  =================  ===============
QPSK      128              [255:0]     11 (last: 64)      6 (last: 32)
16-QAM    64               [255:0]     21                 11 (last: 32)
64-QAM    42               [251:0]     32                 16
========  ===============  ==========  =================  ===============

The figure in parentheses is the number of labels in a last beat that is
partly padding.

``cb_last`` must be 1 on exactly the last beat of each symbol. The block
counts beats itself. A symbol in which ``cb_last`` is set on any other beat,
or is missing on its last beat, adds one to FRAMING_ERRORS. An early
``cb_last`` ends nothing, and the symbol ends at its count. ``cb_end`` is read
only on the last beat of a symbol by count, and it makes that symbol the last
of the packet.

5.3 Label Order
---------------

A beat carries floor(256/M) labels of M bits. Label i of the beat is
``cb_data[M*i+M-1 : M*i]``, and the bits above the last label are ignored.
Labels never straddle beats, and bits are taken least significant first.

The labels of a symbol are numbered across its beats. Without pairing, a
symbol carries 1344 labels in the order d = 0 to 335, and for each d one label
for each grid 0, 1, 2 and 3. With dual-carrier pairing (SETTINGS bit 4), a
symbol carries 672 labels in the order d = 0 to 335, and for each d one label
for each stream 0 and 1. The label of stream s is then written to grid s
(channel 0) and to grid 2 + s (channel 1), so both channels carry the same
labels on the same tones. The data index d is defined in section 6.1.

5.4 Pacing
----------

The mapper writes at most one four-tone group per sym cycle into each grid,
in frequency order, and takes a beat only when it needs its labels. It never
runs more than a small fixed margin ahead of the transform's read of the same
group, so that the last beat of a symbol is taken as late as its deadline
allows. Where the link is slower than the grid reads (64-QAM without pairing),
the mapper starts a symbol up to the strobe lag ahead, and that distance shrinks to
that margin by the last group.

The strobe of a symbol follows the quarter edge that took its first beat by a
lag that depends on modulation and pairing. The lag is the smallest for which
the transform never reads a group before it is written while the link runs
at full rate. Its table is in the Flinders-OTX Specification, section 3.6.

5.5 Gaps and Underrun
---------------------

A gap on the link inside a symbol that outlasts the slack becomes an
underrun. The reader sets the null flag on each group of a grid that the
transform reads before the mapper has written it. A data tone with the null
flag on either of its two labels goes out as zero in both chains of the
channel. The symbol goes on, and the mapper goes on writing in frequency
order at its usual rate and does not catch up within the symbol, so every
group whose write completes after its read goes out as zero. UNDERRUNS counts
one for each symbol with at least one such group.

A gap between two symbols of a packet delays the strobe of the later symbol.
The chains then send nothing (``tx*_valid`` = 0) between the two symbols, and
the later symbol's window overlap still uses the earlier symbol's body. This
is not an underrun.

5.6 Latency and Symbol Interval
-------------------------------

The latency of a symbol runs from the quarter edge that takes its last beat
to the half edge at which its first prefix beat appears on ``tx*_iq``, in
half cycles. For the first symbol after a pause this is the edge at which
``tx*_valid`` rises. All four chains emit that beat on the same half edge,
and the latency is at most 104 half cycles at every modulation, pairing,
prefix and window setting.

Symbols of a packet whose beats arrive at full rate leave back to back,
one every P/8 + 64 half cycles for a prefix of P samples (70, 76 or 88).

6 Tone Map
==========

6.1 Tones
---------

The transform has 512 points. The tone index k runs from -256 to 255, and the
frequency order index is m = k + 256. The tones are assigned as shown below.

=======  ==============================================  =====
Class    Tones                                           Count
=======  ==============================================  =====
guard    abs(k) >= 178, so m < 79 or m > 433             157
DC       k = -1, 0, 1                                    3
pilot    k = +-10, +-30, +-50, +-70, +-90, +-110,        16
         +-130, +-150
data     all other tones with abs(k) <= 177              336
=======  ==============================================  =====

Data tones are numbered d = 0 to 335 in ascending k, so d = 0 is k = -177 and
d = 335 is k = 177. Pilots are numbered i = 0 to 15 in ascending k.

6.2 Groups and Grid Words
-------------------------

Group g = floor(m/4), g = 0 to 127, holds four consecutive tones. Grid word
w = floor(m/8), w = 0 to 63, holds groups 2w and 2w+1. The groups that contain
a data tone are g = 19 to 108, in grid words 9 to 54.

6.3 Pilots
----------

Pilot i enters the transform as (+2^(W-3), 0) for even i and (-2^(W-3), 0) for
odd i, negated when the symbol's polarity bit is 1. Pilots are not precoded,
and every chain sends the same pilots. Grid contents at pilot, guard and DC
positions are ignored.

The polarity comes from a 7-bit state s, loaded with 7'b1111111 at the first
symbol of every packet. For each symbol, b = s[6] xor s[3] is the polarity
bit (1 negative) and the state then becomes {s[5:0], b}. The sequence repeats
every 127 symbols. Its first sixteen bits are given below.

======  =  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==
Symbol  0  1  2  3  4  5  6  7  8  9  10  11  12  13  14  15
Bit     0  0  0  0  1  1  1  0  1  1  1   1   0   0   1   0
======  =  =  =  =  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==

7 Points and Precoding
======================

7.1 Point Levels
----------------

The low half of a label's bits gives the in-phase level LI and the high half
gives the quadrature level LQ. QPSK takes I from bit 0 and Q from bit 1,
16-QAM takes I from [1:0] and Q from [3:2], and 64-QAM takes I from [2:0] and
Q from [5:3]. Each axis is Gray mapped as the table below shows.

=====  ==========================================================================
Bits   Codes in ascending order of level, with the level
=====  ==========================================================================
1      0 (-1), 1 (+1)
2      00 (-3), 01 (-1), 11 (+1), 10 (+3)
3      000 (-7), 001 (-5), 011 (-3), 010 (-1), 110 (+1), 111 (+3), 101 (+5), 100 (+7)
=====  ==========================================================================

The levels are not normalized between modulations. Firmware
loads the precoding matrix scaled for the packet's modulation.

7.2 Precoding
-------------

The chain of antenna a on channel c computes, for each data tone in group g,

    Z = H[g][a][0] * X0 + H[g][a][1] * X1

where Xs = LIs + j LQs are the levels of stream s and each entry is
hI + j hQ with 16-bit signed parts. The sums

    Zre = sum over s of (hI * LI - hQ * LQ)

    Zim = sum over s of (hI * LQ + hQ * LI)

are exact in 21-bit two's complement. Their largest magnitude is
4 x 2^15 x 7 = 917,504, below 2^20.

7.3 Transform Input
-------------------

A data tone enters the transform as

    v = sat_W((Z + 2^(20-W)) >>> (21-W))

for the real and the imaginary part, where W is the transform word length
(section 8.1). Guard tones, DC tones and data tones with the null flag on
either label enter as 0. Pilots enter as in section 6.3.

8 Transform and Output Arithmetic
=================================

8.1 Notation
------------

The arithmetic below is bit exact. Every sample is complex with W-bit two's
complement parts. W is 11 (the Specification, section 9.1, gives the reason),
and the arithmetic is defined for 11 to 14. The following
operations are used:

* sat_W(v) limits v to [-2^(W-1), 2^(W-1) - 1].
* A butterfly forms A + B and A - B at W+1 bits and then either scales,
  sat_W((v + 1) >>> 1), or saturates, sat_W(v), as its stage says. The
  scaled form saturates too, because the largest difference, 2^W - 1, would
  otherwise round up to 2^(W-1).
* Multiplication by +j maps (re, im) to (sat_W(-im), re).
* A twiddle multiplication by e^(j theta) uses c = round(2^W cos theta) and
  s = round(2^W sin theta), rounded half away from zero, which take values
  in [-2^W, 2^W]. It gives
  re' = sat_W((re*c - im*s + 2^(W-1)) >>> W) and
  im' = sat_W((re*s + im*c + 2^(W-1)) >>> W).
  A factor with theta = 0 passes the sample unchanged.

8.2 Transform
-------------

The transform computes x[n] = (-1)^n times the inverse DFT of u[m], the
transform input at frequency index m. The factor (-1)^n undoes the half-band
offset of the tone index. The steps are as follows.

1. Split m = 4a + b. Lane b (b = 0 to 3) takes y_b[a] = u[4a + b] for
   a = 0 to 127, in that order.

2. Each lane is a 128-point radix-2^2 decimation in frequency over y[0..127].
   For each stage pair with block size N2 = 128, 32 and 8, with every index
   below local to the block (t for a position):

   a. Stage I (span N2/2). In each block, for i < N2/2, with A = y[i] and
      B = y[i + N2/2], set y[i] = A + B and y[i + N2/2] = A - B.

   b. Multiply by +j the samples with block-local t in [3*N2/4, N2).

   c. Stage II (span N2/4). In each half of the block, at offset o = 0 or
      N2/2, for i < N2/4, with A = y[o+i] and B = y[o+i+N2/4], set
      y[o+i] = A + B and y[o+i+N2/4] = A - B.

   d. Twiddle. With qd = floor(t / (N2/4)), i = t mod (N2/4) and
      r = [0, 2, 1, 3][qd], multiply y[t] by e^(+j 2 pi r i / N2).

   Stage 7 (span 1) then forms A + B and A - B over the pairs (2t, 2t+1).
   The stage pairs are stages 1 and 2 (N2 = 128), 3 and 4 (N2 = 32) and
   5 and 6 (N2 = 8). Stages 1, 3, 5 and 7 scale, and stages 2, 4 and 6
   saturate. Output position t holds Y_b[p] with p = bitrev7(t), and the lane
   emits t = 0 to 127 in order.

3. Lane twiddle. Z_b[p] = Y_b[p] times e^(+j 2 pi b p / 512), as a twiddle
   multiplication. Lane 0 passes unchanged.

4. Combine for each p. Stage C1 scales and gives u0 = Z0 + Z2,
   u2 = Z0 - Z2, u1 = Z1 + Z3, and u3 = Z1 - Z3 multiplied by +j. Stage C2
   saturates and gives x[p] = u0 + u1, x[p+256] = u0 - u1, x[p+128] = u2 + u3 and
   x[p+384] = u2 - u3.

5. Negate every odd n with saturation.

Five stages scale, so the transform's gain is 2^-5 times the unnormalized
inverse DFT sum, apart from rounding and saturation.

8.3 Prefix
----------

A symbol with prefix P (48, 96 or 192 samples) is sent as samples x[512-P]
to x[511] followed by x[0] to x[511], which is P + 512 samples in P/8 + 64
beats of eight. Once its first beat has left, a symbol is sent without gaps.

8.4 Window Overlap
------------------

With an overlap of V samples (0, 8 or 16), the first V prefix samples of
symbol k become, for i = 0 to V-1,

    y[i] = (wu[i] * x_k[512-P+i] + wd[i] * x_(k-1)[i] + 128) >>> 8

with wu[i] = round(256 sin^2(pi (i + 0.5) / (2V))) and wd[i] = 256 - wu[i].
x_(k-1)[i] is body sample i of the previous symbol of the same packet, and 0
for the first symbol of a packet. The last symbol of a packet sends no tail.
All other samples pass unchanged, and the result needs no saturation because
the weights sum to 256. The weights wu are listed below, and wd[i] equals
wu[V-1-i].

=====  ==================================================================
V      wu[0] to wu[V-1]
=====  ==================================================================
8      2, 22, 57, 103, 153, 199, 234, 254
16     1, 6, 15, 29, 47, 68, 91, 115, 141, 165, 188, 209, 227, 241, 250, 255
=====  ==================================================================

8.5 Port Rounding
-----------------

Each I and Q value y goes to the port as sat10((y + 2^(W-11)) >>> (W-10)).

8.6 Formats by Stage
--------------------

The number formats along the data path are summarized below. Q1.15 means
16-bit signed with 15 fraction bits, and an integer format gives its width
in bits.

===========================  =================================  ====================================
Quantity                     Format                             Rounding and overflow
===========================  =================================  ====================================
link label                   M bits, M = 2, 4, 6                none
point levels LI, LQ          odd integers from -7 to +7         exact
precoding entry hI, hQ       Q1.15                              none
precoded Z                   21-bit signed, exact               none
transform input v            W-bit signed                       round half up, saturate
pilot                        +-2^(W-3), 0                       none
butterfly sum                W+1 bits                           scale half up, or saturate
twiddle factors c, s         W+2 bits signed                    half away from zero
twiddle product              W-bit signed                       round half up, saturate
output buffer sample         16-bit signed, sign-extended       none
window weights wu, wd        8-bit unsigned                     result round half up, no overflow
port sample                  10-bit signed                      round half up, saturate
===========================  =================================  ====================================

9 AHB-Lite Slave
================

9.1 Transfers
-------------

The slave follows AHB-Lite. It takes a transfer at a fabric rising edge at
which ``hsel``, ``hready`` and ``htrans[1]`` are 1. NONSEQ and SEQ transfers
are treated alike, and ``hburst`` and ``hprot`` are ignored. IDLE and BUSY
transfers get a zero-wait OKAY. The bus outputs are driven from fabric
registers and change only at fabric rising edges.

Only 32-bit transfers are supported. A transfer with ``hsize`` other than 2,
with ``haddr[1:0]`` other than 0, or to an unmapped address gets the
two-cycle ERROR response and has no effect. Every register except ID sits in
the half domain behind a four-phase request and acknowledge handshake, so
these accesses have wait states whose number is not fixed. ``hrdata`` is
defined in the last cycle of an OKAY read and is not specified otherwise.

9.2 Register Map
----------------

The register map is given below. Addresses are byte addresses on
``haddr[15:0]``. All other addresses are unmapped.

=================  ==============  ===================  ==============================================
Address            Name            Access               Content
=================  ==============  ===================  ==============================================
0x0000             ID              RO                   0x4F54_5801
0x0004             SETTINGS        RW                   packet settings, section 9.3
0x0008             STATUS          RO                   section 9.4
0x000C             UNDERRUNS       RO, write clears     symbols with an underrun
0x0010             SYNCS_IGNORED   RO, write clears     syncs during a packet
0x0014             FRAMING_ERRORS  RO, write clears     symbols with a misplaced cb_last
0x0018             PACKETS         RO, write clears     packets completed
0x1000 to 0x17FF   COEF0           RW                   precoding memory of channel 0
0x1800 to 0x1FFF   COEF1           RW                   precoding memory of channel 1
=================  ==============  ===================  ==============================================

A write to ID or STATUS gets OKAY and changes nothing. A write to a counter
clears it whatever the write data. Each counter is 16 bits wide at [15:0],
saturates at 0xFFFF, and reads bits [31:16] as 0. Bits not listed as fields
read as 0 and ignore writes.

9.3 SETTINGS
------------

SETTINGS holds the settings of the next packet. It is sampled at the first
beat of each packet, so a write during a packet takes effect at the next one.
The fields are listed below. A write that carries a reserved code in any
field gets ERROR and changes no field.

=======  ==========  =====  ===================================================
Bits     Field       Reset  Codes
=======  ==========  =====  ===================================================
[1:0]    modulation  0      0 QPSK, 1 16-QAM, 2 64-QAM, 3 reserved
[4]      pairing     0      0 off, 1 dual-carrier pairing
[9:8]    prefix      0      0 48, 1 96, 2 192 samples, 3 reserved
[13:12]  window      0      0 none, 1 8, 2 16 samples, 3 reserved
=======  ==========  =====  ===================================================

9.4 STATUS and Counters
-----------------------

The status bits are listed below.

====  =============  ========================================================
Bit   Field          Meaning
====  =============  ========================================================
[0]   packet active  from a packet's first beat until its last sample has left all chains
[1]   phase set      undefined from power-up until the first honoured sync, set by it,
                     never cleared, not reset
====  =============  ========================================================

UNDERRUNS counts one for each symbol with at least one group sent as zero.
SYNCS_IGNORED counts each sync pulse that arrives while a packet is active.
FRAMING_ERRORS counts one for each symbol whose ``cb_last`` was not exactly
on its last beat. PACKETS counts one when a packet's last sample has left all
four chains.

9.5 Precoding Memory
--------------------

Each channel has a 64 x 256 memory. Memory word w holds group 2w in bits
[127:0] and group 2w+1 in bits [255:128]. Inside a group's 128 bits, entry
H[a][s] (antenna a, stream s) is at bits 32*(2a+s) + [31:0], with I at [15:0]
and Q at [31:16], signed Q1.15. On the bus, ``haddr[10:5]`` selects the word
and ``haddr[4:2]`` the 32-bit lane. The byte address of entry H[g][a][s] of
channel c is therefore

    0x1000 + 0x800 * c + 16 * g + 8 * a + 4 * s

A write replaces one lane by a read-modify-write of the whole word in the
half domain. A read returns one lane. The memories have no reset, and their
contents survive ``rst_n``. Entries of groups without data tones are never
used.

An access to COEF0 or COEF1 while a packet is active gets ERROR and has no
effect. Otherwise an access and the next packet's first beat can meet in
either order, with one of two outcomes: the access holds the beat off
(``cb_ready`` = 0) until it has finished, and the packet then uses the
memory as the access left it; or the beat starts the packet, and the access
gets ERROR and has no effect.

The order is fixed by the quarter edge at which the beat is first offered
(``cb_valid`` = 1), counted from the fabric edge that takes the access's
address phase, where that address phase comes after ``tx_phase`` first
rises after ``rst_n`` (section 10.1), with no packet active and
``cb_ready`` = 1. If that quarter edge comes more than three fabric cycles
and 10 sym cycles later (24.1 ns at the nominal clocks), the access holds
the beat off. If it comes at that time or earlier, the beat starts the
packet. The request reaches the half domain through a two-flop
synchronizer. A request inside its setup window can be taken a half cycle
later, and the clock trees and the request's path move the boundary at the
pins by up to 0.2 ns (release 1.2's layout, slow and fast corners), so for
a quarter edge within 0.2 ns of that time either outcome can occur.

Register accesses are allowed at any time.

10 Resets
=========

10.1 Core Reset
---------------

``rst_n`` resets every sym-derived domain. Its assertion is asynchronous. It
is synchronized once in sym at the top, stretched so that the distributed
reset is high for at least 8 sym cycles, and distributed like the sync. A low
pulse of one sym cycle or more gives a full reset. Its effects are listed
below.

===============================  ==============================================================
Item                             During rst_n
===============================  ==============================================================
cb_ready                         0 within 12 sym cycles of rst_n falling, until the reset ends
tx0_valid to tx3_valid           0 within 12 sym cycles of rst_n falling, with tx*_iq = 0
cb_phase, tx_phase               0 while their domain is in reset
packet in flight                 abandoned, with every beat taken before cb_ready falls, and no
                                 further samples are sent. After the reset the encoder starts
                                 again at the first beat of a packet.
grids, sequencer, chains         return to idle, with empty pipelines and output buffers
SETTINGS, STATUS[0], counters    return to 0
STATUS[1]                        kept
precoding memories               kept
dividers                         keep running with their phase
sync                             honoured, since no packet is active
AHB access to ID                 OKAY
other AHB accesses               ERROR
===============================  ==============================================================

The sym-derived domains leave reset at most 32 sym cycles after ``rst_n``
rises, since the 8-cycle stretch runs on after the synchronizer releases. ``cb_phase`` and ``tx_phase`` start to toggle when the quarter and the
top half domains leave reset. From then on ``cb_ready`` can rise and a beat
offered at the first quarter edge is taken normally. An AHB access whose
address phase starts after ``tx_phase`` first rises gets its normal response.
One that starts earlier, after ``rst_n`` has risen, gets either ERROR or its
normal response.

10.2 Fabric Reset
-----------------

``rst_fabric_n`` resets the AHB slave alone. The slave sees the pin through
its reset synchronizer and two further flops, so it is in reset from the
third fabric edge after the pin falls to the fourth edge after it rises. Edges
are counted from the first one after the pin changes, and a change inside
the synchronizer's setup window can add one edge. At power-up with the pin
low, the bus outputs are defined from the fifth fabric edge.

While the slave is in reset, every transfer whose address phase it takes gets
the two-cycle ERROR response and has no effect, and an access of its own
that is still in its wait states ends with ERROR. With no data phase of the
slave open, ``hreadyout`` is 1. A transfer taken at the first or second edge
after the pin falls gets its normal response or ERROR. Transfers whose
address phase is at the fifth fabric edge after the pin rises, or later, are
served.

A packet in flight continues, and the half-domain registers keep their
values. A half-domain access whose request had already reached the core
completes there, so a write takes effect, and its result is dropped. One cut
before its request was sent is never made.

11 Concurrent Requests
======================

The outcome wherever two requests can meet on one address or resource is
listed below. Where the order is free, every listed outcome is correct and a
testbench must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AHB access to COEF0 or COEF1 while a packet is active
     - ERROR, no effect on the memory or on the packet.
   * - First beat of a packet offered while a precoding-memory access is in
       progress
     - ``cb_ready`` stays 0 until the access has finished. The packet then
       uses the memory as the access left it.
   * - Precoding-memory access and a packet's first beat in the same few
       cycles
     - Order free (section 9.5). Either the access holds the beat off until
       it has finished and the packet uses the memory as the access left it,
       or the beat starts the packet and the access gets ERROR with no effect.
   * - SETTINGS write during a packet
     - The write completes normally and takes effect at the next packet.
   * - SETTINGS write and a packet's first beat in the same few cycles
     - Order free. The packet runs with either the old or the new settings,
       never a mixture. A write whose response has completed before the quarter
       edge that takes the first beat always applies to that packet.
   * - Counter write and an event of that counter in the same cycle
     - Order free. The counter reads 0 or 1 afterwards.
   * - sync while a packet is active
     - Ignored. SYNCS_IGNORED counts it and the dividers keep their phase.
   * - sync within a sym cycle of the quarter edge that takes a packet's
       first beat
     - Order free. The sync is either honoured, and the packet is sent
       intact after the dividers settle, or ignored and counted.
   * - sync captured by its port register up to 5 sym cycles after the half
       edge at which a packet's last beat appears on ``tx*_iq``
     - Order free. The sync is either honoured, or ignored and counted.
   * - sync while ``rst_n`` is asserted
     - Honoured. The dividers take the new phase.
   * - ``rst_n`` during a packet
     - The packet is abandoned as in section 10.1. The dividers keep their
       phase, so neighbours see no change of ``cb_phase`` or ``tx_phase``
       timing apart from the reset level.
   * - ``rst_n`` during an AHB access to a half-domain register
     - The access ends with ERROR or with its normal response. A precoding
       memory word holds either its old or its new value, and its other
       lanes are unchanged.
   * - ``rst_fabric_n`` during an AHB access
     - Order free. The access ends with ERROR or with its normal response.
       A cut access either completes in the core, with its result dropped, or
       is never made, so a cut write may or may not take effect.
   * - ``rst_fabric_n`` during a packet
     - The packet continues unchanged.
   * - Link gap inside a symbol
     - Groups read before they are written go out as zero, the symbol keeps
       its timing, and UNDERRUNS counts one for the symbol (section 5.5).
   * - Link gap between symbols of a packet
     - The later symbol starts later and the chains send nothing between the
       two symbols (section 5.5).
   * - First beat of a new packet offered right after the ``cb_end`` symbol
     - ``cb_ready`` stays 0 until the last sample of the earlier packet has
       left all four chains. The new packet then samples SETTINGS.
   * - ``cb_end`` on a beat that is not the last of its symbol by count
     - Ignored.
   * - ``cb_last`` early or missing
     - FRAMING_ERRORS counts one for the symbol, which ends at its count.
