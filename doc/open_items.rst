.. ===========================================================================
.. open_items.rst    Open items under passing checks
.. ===========================================================================

============================
Flinders-OTX Open Items
============================

The items below are open but fail no check: corners that the testbench does
not reach, mutants that survive a draw which meets its bar, and limits of
what a passing layout check measures. The sign-off's pending list
(``signoff/pending``) holds only what fails, the top's mutation draw over
all modules with its survivors. The mutants are those of run R18, whose
top draws number them after the AHB slave's new mutation points, and the
layout figures are those of R19.

1 Testbench
===========

The interface cases that the testbench leaves open are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Reason
   * - ``coef-race``
     - The bench demands that a precoding write win where the packet's first beat is first offered 27.2 ns after the write's address phase, and accepts either order where both are offered in the same cycle. The boundary of Interface 9.5 (three fabric cycles and 10 sym cycles, 24.1 ns) is not checked: the offer lies 3.1 ns past it, so a design whose boundary came up to 3.1 ns later, or any time earlier, passes. The 27.2 ns were measured by a monitor of the offer time added to the registers test for one probe (seeds 1 to 25, the same in each) on the RTL of release 1.2; the monitor is not committed.
   * - ``framing-count``
     - FRAMING_ERRORS is only checked on symbols with one mismatch each, since the count for several in one symbol is not specified.
   * - ``underrun-partial``
     - Underruns are made only by gaps between groups that outlast the transform's read, so a group caught while it is written is never judged.
   * - ``short-gap``
     - The absorbed gap is one quarter cycle at QPSK; the largest gap that every modulation absorbs is not stated and not measured.
   * - ``sync-in-reset``
     - A sync sent during rst_n, 12 or more sym cycles after it fell, is taken as honoured; the specification does not say so in words.
   * - ``access-at-reset``
     - An AHB access already in its wait states when rst_n falls is not tested, as its response is not specified.
   * - ``readonly-writes``
     - Writes to ID and STATUS are not tested, as their response is not specified.
   * - ``stretch-in-reset``
     - Divider stretching is seen only for syncs outside reset, because cb_phase and tx_phase are held at 0 during rst_n.
   * - ``scan-shift``
     - Shift mode is not run here (scan_mode and scan_en stay 0); the scan shift simulation covers it.
   * - ``interrupted-write``
     - A SETTINGS write cut by rst_fabric_n may show as written or as never sent, since the bench cannot see whether it reached the core. One answered OKAY must show as written.
   * - ``fabric-reset-window``
     - rst_fabric_n changes 1 ns after a fabric edge in every run, so the extra edge that a change inside the synchronizer's setup window can add is never exercised.
   * - ``fabric-error-waits``
     - A transfer taken while the slave is in reset must get ERROR, but wait states ahead of that ERROR are accepted as for any other response, and a cut access is only bounded by the bench's limit of 200 fabric cycles.
   * - ``core-reset-access``
     - Interface 10.1 allows ERROR or the normal response for an access after rst_n rises and before tx_phase first rises, but the bench's start-up and its access in the first cycle after rst_n demand the normal response there, so a correct design could fail the bench.
   * - ``ready-outside-reset``
     - The bench demands hreadyout 1 at every address phase with no transfer of the block in flight, and hresp 0 in fabric reset with no data phase of the block open; Interface 10.2 states the first only in fabric reset and neither states the second.

2 Mutants and Enable Terms
==========================

The survivors of passing draws (the chain's draws and the top's control draw) and the enable terms that no run isolates are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Reason
   * - ``mutant-90``
     - A survivor of the mutation check: the chain's half divider count stuck at 1; with a ratio of 2 the next count always equals the next reference phase, so no port can show it.
   * - ``mutant-91``
     - A survivor: the reader reloads read_symbol every half cycle; the symbol index changes only after the last word's read, so no port can show it.
   * - ``mutant-102``
     - A survivor: the window's high-half tail capture stuck on; beat 1 overwrites it in the same symbol, so no port can show it.
   * - ``mutant-107``
     - A survivor of the top's control draw in R14 and R16, which R18's draw no longer holds: the reader's gate enable without its reset terms; a reset while the reader's gate is closed leaves its registers as its last work left them, and every bench run, the reset runs included, passes, since the reader takes its state from the strobe request before it reads; this was not proved.
   * - ``mutant-chain-2``
     - A chain-level survivor: bit 6 of the stage-6 counter inverted; the counter is read only at 1 and 127, which the changed sequence hits on the same cycles, so no port can show it.
   * - ``mutant-chain-100``
     - A chain-level survivor: reset_launch inverted; the wrong value exists only between half edges, where zero-delay simulation cannot show it, and only a timing-aware gate simulation could.
   * - ``mutant-chain-19``
     - A chain-level survivor: the half clock multiplexer's select stuck at 0; it changes only shift mode, whose outputs the interface does not specify beyond the scan chains.
   * - ``mutant-chain-gates``
     - Chain-level survivors in the clock gates' enables (4, 5, 91, 93, 97, 98, 105): terms inverted or stuck so that a gate stays open longer, or a term that another always covers (the output gearbox's two-cycle hold, the output buffer's busy state); they change only power, so no port can show them.
   * - ``gate-enable-terms``
     - Taking one term out of an enable was tried by hand on the RTL (not a committed check): without the front's registered tone_valid, the output gearbox's hold, the mapper's queue count or packet term, or the reader's tone_valid or request term, every bench run still passes; word 0 and word 63 of a symbol are guard tones, so a front gate that opens one edge late loses only zeros, and the other terms are covered by terms beside them, but neither was proved.

3 Layout Checks
===============

The limits of the passing drop and DRC checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Reason
   * - ``ir-block-centre``
     - The top's drop analysis draws each chain's current at the chain's centre, from each M6 supply pin strap at the point nearest it, and an M7 pair of the top straddles that line; a chain's real current, spread along its straps, is not what the top's figure measures.
   * - ``chain-drc-sample``
     - The sign-off command's DRC checks a draw of windows, 40 of the chain's 196 and 236 of the top's 1,180 in a whole run, so a sparse fault can lie outside the draw, as the M4.S.2 fault at the chain's output-buffer memories did in R08; release 1.2 laid both levels out again, and on its layout (R19) each level has its whole run's draw alone, passing; no further draw was run on it, so 156 of the chain's windows and 944 of the top's were not checked there (release 1.1's further draws covered 135 of the chain's windows on a chain built from the same inputs).
