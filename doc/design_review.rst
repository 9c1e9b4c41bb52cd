.. ============================================================================
.. design_review.rst    Review findings on the Flinders-OTX plan
.. ============================================================================

==========================
Flinders-OTX Design Review
==========================

1 Findings
==========

The plan of Flinders-OTX was reviewed before design work, apart from its
writing and from the requirements and the plan alone. Concrete cases were
worked through it, and only faults that could be shown were reported. A
second reading of the revised plan found four more cases. Each fault is listed below
with its failing case, its severity, the fix now in the Specification and the
Interface, and the test or run that covers it. The runs are those of the
Specification, section 8.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Output order against latency. At a 192-sample prefix, sent first from
       a transform that gives x[p + 128q] per sym cycle, beat 15 (samples 440
       to 447) needs the last value of p, 64 half cycles after the first. Sent
       without gaps, the first beat waits 49 half cycles and the latency of
       back-to-back symbols is 138. Sent as produced, a symbol spans 133 half
       cycles against the 113 that the air allows.
     - high
     - The transform reads tones in frequency order through natural-order
       lanes and starts while the grid is written, one strobe lag after the
       first beat. The output buffer reorders, and a symbol is sent without
       gaps once started. Underrun and pacing rules were added. A split
       k = a + 128b was rejected, because every grid write would carry one
       label (336 writes in 176 sym cycles) and each half cycle would need
       eight coefficient groups.
     - latency run at every modulation with and without pairing, chains
       compared, and the reference model's beat-by-beat availability check
   * - 2
     - Dividers held in reset. When ``rst_n`` falls mid-packet and the
       dividers reset with the sym logic, half and quarter stop before any of
       their registers sees the reset. ``cb_ready`` and ``tx*_valid`` stay 1
       through the reset, and framing and pointers keep stale state after it.
     - high
     - Dividers are never reset. The distributed reset lasts at least 8 sym
       cycles, and ``cb_ready`` and ``tx*_valid`` fall within 12 sym cycles of
       ``rst_n``.
     - core reset and fabric reset runs, each with an access in the first
       cycle after, and the four-state reset simulation
   * - 3
     - Chain ports on half timed against sym at the top. The chain's timing
       view times ``tx_iq`` and ``tx_valid`` from ``clk_sym``. Against the
       0.91 ns output delay on half the timer launches on the odd sym edge
       and leaves 0.909 - 0.91 - 0.055 ns before any delay, so all 644 east
       pins fail by about 0.1 ns. A setup-only multicycle on the tone pins
       would move their hold check to +0.909 ns.
     - medium
     - Setup multicycle 2 and hold multicycle 1 at the top on the tone and tx
       paths, each with its reason, backed by the divider phase assertion and
       by flat timing.
     - top timing in func at both corners with the chain views, and flat timing
       across both levels
   * - 4
     - Window overlap needs two reads of one bank. At a 192-sample prefix
       with overlap, the first beat of symbol k+1 needs its own samples 320
       to 327 and samples 0 to 7 of symbol k, which map to the same four
       banks. Each bank has one read port, and back-to-back symbols leave no
       spare read slot.
     - medium
     - The first body samples of each symbol are copied into registers as
       they are read, and the overlap is limited to 16 samples (512
       registers per chain).
     - window run, largest overlap back to back at each prefix, against the
       reference model
   * - 5
     - Placed-cell density too optimistic. At W = 12 the lane delays need
       6,048 registers and the ports about 420 more. At 0.36 um2 each they
       fill 65% of the 3,640 um2 that 0.13 um2 per cell allowed, so the chain
       would place at 63%, not 54%.
     - medium
     - Cell area is estimated from the register count. The first floorplan
       is a 100 x 113.4 um chain in a 164 x 492 um die, recomputed from the
       first synthesis.
     - cell and register counts of the first synthesis, and utilization of the
       placed chain
   * - 6
     - The 64-sample delay stage on the wrong side. With bit-reversed input
       the stage that pairs a with a+1 sees them 64 cycles apart, so the
       64-sample delay belongs to the last stage, far from the delay-line
       memories placed beside the first.
     - medium
     - With natural-order input the 64-sample delay is the first stage, and
       its memories sit beside it at the lanes' west end.
     - slow-corner slack of the first stage's feedback path in the placed
       chain
   * - 7
     - Mapper time for QPSK with pairing. The last beat holds 128 QPSK
       labels, and with pairing each grid's share touches up to ten groups,
       about 6 half cycles against the 4 budgeted.
     - medium
     - The latency budget runs from the strobe, and the mapper's rate of one
       group per sym cycle into each grid sets the time to the last beat.
     - latency run at QPSK with pairing, with the last beat spread over all
       four grids
   * - 8
     - A reset moves the divided clocks' phase. If ``rst_n`` reloads every
       divider on an arbitrary sym cycle, the block's quarter edges move
       against the encoder's, so coded bits are captured while they change,
       and its half edges move against the converter's, until the next sync.
       Neighbouring blocks cannot see it.
     - high
     - Dividers are set only by an honoured sync, never by ``rst_n``. The
       outputs ``cb_phase`` and ``tx_phase`` give the neighbours the phase.
     - core reset run, phase outputs unchanged across ``rst_n``, and the sync run
       over eight resets
   * - 9
     - Output buffer wait. With a 48-sample prefix, samples 471 and 479 have
       p = 87 and 95, which leave the transform at t = 117 and 125 sym
       cycles, about half cycles 58 and 62 after its first output. Emission
       can start only about 62 half cycles after the first output (60 or 61
       at longer prefixes), not 48. The time from the strobe becomes about
       143 half cycles, not 129, and with the earlier strobe timing
       dual-carrier symbols would exceed 104.
     - high
     - The true wait is budgeted, and the reference model derives it
       exactly. The mapper is paced to run only a few sym cycles ahead of
       the transform's read, so the last beat comes as late as its deadline
       allows. Every mode was rechecked against 104, with an estimate of 94
       to 98 half cycles (Specification, section 3.6).
     - latency run
   * - 10
     - Settings of the next packet reach the chains early. The chains have
       one set of ``cfg_*`` pins. A packet that starts right after the
       ``cb_end`` symbol changes modulation, prefix and window while the
       previous packet's last symbol is still in the chains.
     - high
     - After the ``cb_end`` symbol is taken, ``cb_ready`` stays 0 until the
       packet's last sample has left all four chains. The settings change
       only then.
     - settings run, a new packet right after ``cb_end`` with other settings
   * - 11
     - Precoding memory accessed from both sides. The single-port memory is
       read every half cycle during a packet, and nothing arbitrates an AHB
       access against those reads. One of two colliding accesses is lost, so
       a chain gets a wrong coefficient row or the bus gets wrong data.
     - medium
     - An access to the precoding memory while a packet is active gets
       ERROR. An access accepted before a packet's first beat holds that
       beat off until it has finished.
     - AHB run

Findings 1 to 7 come from the first review and 8 to 11 from the second.
The first review also found the macro
count and sizes, the 3:1 outline with 8 um channels, the pin counts on the
chain and die edges, the clock arrival windows against the insertion and
skew targets, the reach of the sync and the strobe across the die in one sym
cycle, the separate read and write clocks and write mask of the register
files, and the 88-beat symbol at the longest prefix to be sound.

1.1 Clock Gating
----------------

The design was first signed off without clock gates. The clock gates of the
Specification, section 2.6, were reviewed as a change to the architecture,
by working cases through the built design, before they went into the RTL.
Three faults were found, all in the enable rules, and are listed below with
their fixes. Findings 12 to 14 come from this review.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A registered enable loses the first word behind a port. Between
       symbols at P = 192, ``tone_valid`` is low for 24 half cycles and the
       front end drains in about 4, so its gate closes. An enable register
       clocked by the front's own half clock first sees ``tone_valid`` on the
       edge that must take word 0, so the gate opens one edge late. Word 1
       then carries word 0's index, the pilots and DC nulls move by eight
       tones, and guard tones carry data. The link's beat buffer loses the
       first beat of each packet after an idle gap in the same way.
     - high
     - Port and capture registers stay ungated, and each gate sits behind
       them. Its enable takes the registered valid of the stage in front, so
       the gate is open on the edge at which the first word arrives. No enable
       term comes straight from a port.
     - ``wake`` run: the block idles for 800 sym cycles, so that every gate
       is closed, then a packet is sent at once at P = 48, 96 and 192 and
       every symbol, the first included, is compared with the model
   * - 13
     - Output and reader gates have no wake-up term. After reset the output
       buffer is empty and the output gearbox's gate closes, so the
       transform's first output never passes the gearbox and ``tx_valid``
       stays 0. With the output valid added, the packet flag, which is
       queued on ``start`` about 144 sym cycles before any output, still
       misses the first symbol of each packet. The reader sets its read
       state only on its own edge, which is gated, so no word is read.
     - high
     - The output gearbox takes the transform's enable, held longer, and the
       output datapath takes the gearbox's enable or its own busy state. The
       reader's enable includes the strobe request from the ungated
       sequencer. A unit's enable covers every edge on which one of its
       registers would load without the gate.
     - ``wake`` run: the first packet after ``rst_n`` and after
       ``rst_fabric_n``, and after a long gap, at P = 48 back to back with
       window overlap 0, 8 and 16; ``tx*_valid`` rises on the same edge in
       all four chains and at the same latency for each setting
   * - 14
     - A gate on the AHB slave does not fit it. The slave's fabric registers
       load on every address phase, read or write, and its read data register
       loads on reads. A gate opened by an accepted write stays closed for a
       read, so a read of UNDERRUNS after a write of SETTINGS returns
       SETTINGS, and a one-cycle enable misses the address or the data phase
       of a write.
     - high
     - The AHB slave is not gated. The settings bank in half is seven flops,
       below the size that a gate is worth.
     - ``registers`` run with back-to-back reads and writes to different
       addresses (a SETTINGS write and at once an UNDERRUNS read) and
       back-to-back precoding loads

The same review found the enable timing of the gates, the insertion delay
with a gate in place of a root buffer, the forced enable in reset, the test
enable on ``scan_en`` in shift and the equal latency of all chains to be
sound.

2 Status of the Covering Tests and Runs
=======================================

The tests and runs named above are those of the top testbench (runs given
by their ``+test`` name), the reference model's timing script, and the layout
runs of the run record. Their state at the time of writing is listed below.
Rows 12 to 14 were added with the clock gates and run in R11 and again in
R12 to R16, R18 and R19, where every bench run of rows 1 to 11 passed again. The layout figures of rows 3 and 6
are from the runs that they name.

=======  ==========================================================  ===========================================
Finding  Test or run                                                 Result
=======  ==========================================================  ===========================================
1        ``qpsk``, ``qam16``, ``qam64``, ``workload``;               pass, largest latency 98 half cycles, all
         the model's availability check                              chains equal; model check passes
2        ``core_reset``, ``fabric_reset``; four-state reset check    pass; pass
3        top timing with the chain views; flat timing script         pass: sign-off slack of the routed top in
                                                                     both modes at every corner, with the
                                                                     chain's views of the same mode (R19); flat
                                                                     timing of both routed levels in func and
                                                                     shift at the slow and fast corners, no
                                                                     boundary problem, worst hold +12.4 ps (R19)   
4        ``prefixes`` (V = 16 back to back at each prefix)           pass
5        first synthesis and placement (runs R01 to R04)             done: outline recomputed, W = 11
6        slack of the first stage in the routed chain (runs R05,     met, every chain path has at least
         R07, R09, R12, R13, R16, R19)                               +31.5 ps of setup slack (R19)
7        ``qpsk`` with pairing                                       pass, latency 98
8        ``core_reset`` and ``sync_offsets`` with the always-on      pass
         phase check
9        ``qpsk``, ``qam16``, ``qam64``                              pass, largest latency 98
10       ``framing`` (prefix 192, then 48, then 192 after cb_end)    pass
11       ``registers`` (precoding access during a packet)            pass
12       ``wake`` (idle until every gate is closed, then P = 48,     pass in the sign-off bench of R19, every
         96 and 192); every gate stuck at 0 (``make                  symbol equal to the model; each gate stuck
         checks-gates``)                                             at 0 fails ``wake``
13       ``wake`` (first packet after each reset and after a gap,    pass in R19, all four ``tx*_valid`` rise on
         overlap 0, 8 and 16)                                        one edge, latency equal within each setting
14       ``registers`` (back-to-back reads and writes)               pass in R19
=======  ==========================================================  ===========================================
