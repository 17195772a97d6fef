.. ---------------------------------------------------------------------------
.. design_review.rst : review findings and their coverage
.. ---------------------------------------------------------------------------

=====================================
FRX design review
=====================================

1 First review
==============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a failing case. The plan was fixed for all of them, and the table
gives the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Counted honestly, an in-order flit took 20.4 core cycles, 21.4 with
       its first header in beat 3, against 20 allowed.
     - high
     - Speculative write of beats 0 to 2 to the slot of highest + 1, header
       queue bypass while empty. Budget 16.4 cycles, 19.4 with the header
       in beat 3.
     - workload run, ``FIGURE release_latency_cycles``: 16 cycles, and
       every flit held to its own budget (run record 07)
   * - R2
     - One TLP a data beat gives 5.9 beats a flit for 68-byte payloads
       against 4.5 cycles a flit at line rate, so the window fills.
     - high
     - Packed data stream, split by header length, at most 3.7 beats a
       flit.
     - workload run, ``FIGURE cycles_per_flit``: 3.998 against 4.0
       (run record 07)
   * - R3
     - Replays of six odd flits during a drain push the pool to 13 to 15
       beats, with no bound.
     - high
     - Pool of 12 beats, and the pool's oldest beat takes its bank from
       the read once 8 committed beats wait.
     - replay run (same-parity burst, RTL assertion on overflow, which
       fires with the override removed), release pipeline model (overflow
       without the override at every size up to 7)
   * - R4
     - A second copy of flit 10, arriving before the first is written,
       finds no presence bit, is committed and later released as flit 138.
     - high
     - Pending bit set at commit, duplicate test on pending or present.
     - both models (counterexample without the pending bit), replay run
       (back-to-back duplicates)
   * - R5
     - A reset of rx or core alone leaves the beat FIFO pointers apart and
       the window at 0 against the far end's number.
     - high
     - Reset state crosses the domains, both pointers flushed, rx drops
       to the next beat 0, the pool drops a partial flit, and the receiver
       synchronizes after a core reset.
     - resets run, four-state reset simulation on the routed netlist
   * - R6
     - A bad last flit followed only by NOPs, or a lost replay, is never
       NAKed.
     - high
     - NAK on every bad flit and every gap, a repeat timer, and NOPs that
       carry the last payload number.
     - message model (lost last flit, lost replay), errors and replay runs
   * - R7
     - With scan_en at 1 in shift, every clock gate is held open in the
       timer, which then passes no edge, so the gated registers get no
       hold repair.
     - medium
     - The flow repairs from constraints that leave scan_en and test_mode
       free. Sign-off holds test_mode by case analysis, and scan_en also
       until release 1.4, which times it (row G4).
     - shift rows of the hold table from the routed database: +50.2,
       +26.7 and +10.9 ps at SS, TT and FF in sign-off (run record 07)
   * - R8
     - Sign-off's power count puts about 3.3 W/mm2 on the SRAM band, and
       feeds 50 um apart read 5.6% of drop against 3%.
     - high
     - Drop budgeted from sign-off's power, mesh fed over bump
       footprints, densest straps over the SRAMs, idle SRAM clocks gated.
     - sign-off ir check, fed at the bump footprints: 7.06 mV, 1.01%
       (run record 07); the grid pitch is derived in the floorplan
       document

The lesser findings were fixed in the plan and need no run of their own
beyond the one named.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Failing case
     - Fix and coverage
   * - Reads issued without downstream credit put about 7 beats in flight
       when ready drops, against a two-entry skid buffer.
     - Reads only against credits (back-pressure run).
   * - An APB read of a core counter during a core reset held PREADY low
       for the whole reset.
     - The access completes at once with PSLVERR (resets run).
   * - Core sinks lie 355 um from the west clock pin, about 240 ps of wire
       at SS against the 350 ps insertion limit.
     - Placed trunk on M6 and M7 at double width and spacing (clock tree
       report).
   * - Trees matched at one corner drift apart at FF.
     - Matched within 30 ps at every corner, padding built like the trunk
       (clock tree report).
   * - fab_dat_ready drove about 1,060 enables with 40 ps of slack.
     - Ready pins feed flops only, registered ready and skid buffer
       (back-pressure run, timing report).
   * - The CRC estimate needs heavy XOR sharing, so the total may pass
       60,000 cells.
     - Counted at the first synthesis, DEPTH then set (synthesis record).
   * - The order of a TLP's header and its data was unstated.
     - Header no later than its first data beat (back-pressure run).

2 Second review
===============

A second reading of the plan against the requirements gave four more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Flit 0 of a link holds the start of a TLP and fails its CRC. Taking
       up the number of the first good flit puts flit 0 behind the window,
       and the parser reads payload of flit 1 as a header. A core reset
       alone does the same whenever the next flit starts inside a TLP.
     - high
     - Flit type 2, a boundary NOP, is sent only between TLPs and at link
       start. After a core reset the receiver discards payload flits until
       a good boundary NOP and takes up its number plus one.
     - resets run, message model
   * - S2
     - With an ACK per good flit, ACK 12 while 11 is missing frees 11 at a
       cumulative transmitter. A replay of a released flit whose ACK was
       lost is discarded and never ACKed again.
     - high
     - The ACK is cumulative (last number before the first gap) and is
       sent again after every duplicate.
     - replay run, message model
   * - S3
     - In shift, case analysis holds every gate's test enable at 1 and the
       timer passes no edge, so a hold miss between two gated flops on a
       chain is not reported. Since release 1.4 scan_en is free in shift
       (row G4), and the check still runs.
     - medium
     - A shift timing run of the project's own on the routed database,
       with the test enables left free, at every hold corner, which fails
       on any scan flop without a clock.
     - the project's shift timing run (``make check-shift``) on the
       routed database: every scan flop has a clock, and shift hold was
       +12.2 ps at FF on the signed layout (it failed by 17 to 20 ps on an
       earlier layout)
   * - S4
     - A 68-byte write followed only by NOPs leaves one DW in a beat that
       a literal packer never sends.
     - medium
     - A beat that ends a TLP's payload is sent partly filled when no
       further payload DW is available, marked by fab_dat_dwen.
     - errors run (a 68-byte write followed only by NOPs completes),
       workload run

3 Closure review
================

The closure of the signed-off layout of run 07 was reviewed against
sign-off's own parasitics, which gave six more cases. The view check of
release 1.0 gave a seventh, and the hold cells of release 1.1 an eighth.
Each fix is part of the flow or its checks. C1 to C6 are covered by the
release run of release 1.0 (run 09), which rebuilds the layout of run 08c
from a clean checkout, by the release run of release 1.1 (run 11), which
rebuilds the layout of run 10, and by the release run of release 1.2
(run 14), which rebuilds the layouts of runs 13a and 13b. C7 is covered by
runs 11 and 14, and C8 by run 14. Run 17, the clean-checkout build of
commit d1f4e90, ran the same checks and stands beside them, though it was
not declared a release (section 4). Where a later run gives another figure
than an earlier one, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The hold table was read on the router's single extraction and keyed
       the test modes by one clock. It gave +47.8 ps at FF in shift and
       capture where sign-off gave +10.9 ps, and the worst test-mode paths
       (from scan_in and the APB inputs, and the removal check of
       rst_apb_n) fell in no row.
     - high
     - A hold table timed in OpenSTA on sign-off's parasitics of each
       corner, with rows by mode, corner, tree pair and path class. It
       fails where an endpoint's worst path falls in no row, or where its
       hold, output hold or removal slack of a mode and corner lies more
       than 2 ps from sign-off's.
     - ``make hold-table`` in the three release runs and in run 17: 240
       rows, every mode and corner within 0.01 ps of sign-off. Run 14 gives
       +6.6 ps at FF in every mode, where run 11 gave +10.2 ps in func and
       +12.5 ps in shift and capture, and run 09 +7.3 and +13.0 ps. Run 17
       gave +5.9 ps, on an SRAM input (an estimate). The check failed on
       one chain of hold cells that no mode times in run 11 and on two in
       run 09, and passes in runs 14 and 17 (C8).
   * - C2
     - The clock figures (insertion, skew, test-tree match) and the shift
       check were read on the router's one SPEF, not on the parasitics
       that sign-off times.
     - medium
     - ``make check-backend`` and ``make check-shift`` read sign-off's
       parasitics of each corner.
     - the three release runs and run 17, with every scan flop clocked.
       Run 14 gives 311 and 305 ps at SS, widest spread 25.2 ps, test trees
       7.9, 10.4 and 11.4 ps apart and shift hold +6.6 ps at FF, where
       run 11 gave 314 and 305 ps, 27.6 ps, 8.9, 11.3 and 12.4 ps and
       +12.5 ps, and run 09 gave 307 and 302 ps, 26.6 ps, 7.6, 9.8 and
       10.7 ps and +13.2 ps. Run 17 gave 313 and 306 ps, 28.4 ps, 7.9, 10.5
       and 11.6 ps and +8.0 ps.
   * - C3
     - The insertion delay kept 8 ps of margin (342 and 336 ps at SS
       against 350 ps), because one write-pool gate drove 512 registers
       spread over 175 x 120 um.
     - high
     - Clock gates copied by region and size, at most 128 registers on
       each copy.
     - ``make check-backend``: 311 and 305 ps at SS in run 14, where run 11
       gave 314 and 305 ps and runs 08c and 09 gave 307 and 302 ps. Run 17
       gave 313 and 306 ps.
   * - C4
     - The flow kept 25 ps of extra hold margin on the test-mode inputs
       into the APB registers, and no measured difference justified it.
     - low
     - Margin removed. Test-mode hold stays positive on sign-off's
       parasitics.
     - sign-off slack: +6.6 ps at FF in shift and capture in run 14, on a
       scan hop of the write pool, where run 11 gave +12.5 ps and runs 08c
       and 09 gave +13.0 ps. The APB inputs keep +16.7 ps there in run 14
       and kept +17.2 ps in run 11 (hold table). Run 17 gave +5.9 ps, on an
       SRAM input (an estimate), and +16.5 ps on the APB inputs.
   * - C5
     - The floorplan's status had the header-queue SRAM clocks 10 ps after
       their registers. On sign-off's parasitics of run 07 they were 25 to
       32 ps ahead, with 0 and 8 hold cells on their inputs. The gate
       copies of C3 then left the upper one 34 to 38 ps late at SS, with
       155 hold cells (12.5 um2) on its inputs (run 08b).
     - medium
     - The search for an SRAM clock net reaches further towards the trunk
       where nearby nets are late. The upper SRAM is 40 to 46 ps ahead at
       SS with no hold cell on its inputs (run 08c).
     - ``make macro-clocks`` in the three release runs and in run 17:
       every SRAM clock ahead of its registers. The least is 13.1 ps in
       run 14 (clk of bank 1 of u_slice2 at SS), where run 11 gave 12.9 ps
       on the same pin and run 09 gave 9.0 ps (rclk of u_ram_lo). Run 17
       gave 10.3 ps on the same pin as run 14.
   * - C6
     - The design's shortest paths need hold repair where room is least
       (the south strip), and no report showed where the hold cells went.
     - medium
     - Hold cells and utilization by region, and a picture with the hold
       cells drawn apart (``make hold-regions``, ``make hold-picture``).
       The fabric header slots are kept over their pins.
     - ``make hold-regions``: 1,545 hold cells (136.5 um2) in the south
       strip in run 14, of 1,845 in all, where run 11 had 2,671
       (239.0 um2), runs 08c and 09 had 2,446 (219.9 um2) and run 07 had
       2,693 (226.4 um2). Run 17 had 1,512 (134.7 um2) before the timing
       ECO and 1,523 (135.5 um2) after it, of 1,773 and 1,817.
   * - C7
     - The timing views gave the early clock-to-output of fab_hdr[53],
       fab_hdr[58] and fab_hdr[60] 3.1 to 3.7 ps later than the block's
       own timing at 23 fF (run 09). The fenced header region had kept
       the port buffers 10 to 17 um from their pins, on port nets of up
       to 524 ohm.
     - medium
     - The port buffers join the header group and start at their pins
       (run 10).
     - ``make check-views`` in runs 11 and 14: every Liberty view passes,
       at most 0.78, 0.74 and 0.69 ps optimistic at SS, TT and FF in
       run 14 (0.76, 0.70 and 0.68 ps in run 11) against 3 ps allowed, for
       loads up to 25 fF. In run 17 the views passed at 2.85, 2.72 and
       2.98 ps, because the kept setup repair had moved fabric port
       buffers off their pins (D10).
   * - C8
     - Release 1.1 (run 11) carried 3,592 hold cells, and every one is paid
       18 times. 2,169 of them sat on the rx inputs, which kept at least
       35 ps of hold slack at FF, because the tree-repair and global-route
       stages padded ends that already met their margin. The global-route
       stage added 1,474 cells while one end missed. One further hold cell
       sat on the scan_en net, on no path that a sign-off mode timed until
       release 1.4 (row G4), and failed the hold table's count of hold
       cells.
     - medium
     - The tree-repair and global-route stages mend only the ends that
       miss their margin. The flow's test scene left out hold from
       scan_en and test_mode until release 1.4, and now leaves out
       test_mode's alone.
       The ECO stage holds every end to 6 ps of hold on sign-off's
       parasitics and repairs to 8 ps (run 13).
     - run 14: 1,845 hold cells (160.1 um2, 1.27% of the cell
       area) in ``make check-backend``. The rx inputs take 1,406 of them
       and keep 9.4 ps at FF in shift and capture, where run 11 kept
       35.0 ps (hold table). ``make hold-table`` passes, its hold_cells
       and test_pins checks included. Sign-off's hold is +40.3, +20.6 and
       +6.6 ps at SS, TT and FF in func and +37.2, +21.2 and +6.6 ps in
       shift and capture. Run 17 had 1,817 hold cells (158.7 um2, 1.25%),
       1,398 of them on the rx inputs at 9.8 ps, and sign-off's hold of
       +38.6, +19.6 and +5.9 ps in func and +32.0, +19.6 and +5.9 ps in
       shift and capture, under the ECO's target at FF (D9).

4 Review after release 1.2
==========================

The hand-off of release 1.2 (run 14) was reviewed against its layout, its
reports and the documents, which gave eight more cases (D1 to D8). Each fix
is part of the flow or its checks after release 1.2, and runs 15 and 16 or
run 17, the clean-checkout build of commit d1f4e90, cover it where a run
can.

Run 17 gave SIGNOFF PASS, and all nine checks of the project's own passed,
but two cases found after it (D9 and D10) kept it from being declared a
release. Hold at FF is +5.9 ps in every mode, 0.1 ps under the block's
target of 6 ps, on an end that read +7.6 ps before the timing ECO, which
did not repair it. The kept setup repair of the tree-repair stage moved
fabric output port buffers as far as 30 um from their pins, and the timing
views' early clock-to-output ran up to 2.98 ps late at FF, against the
3 ps that the view check allows (0.69 ps in release 1.2), and up to
14.57 ps above 25 fF (3.64 ps in release 1.2). Release 1.2 stays the
declared release and the hand-off. The fixes of D9 and D10 are in the
flow, and no clean-checkout build has run them yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The timing ECO decided whether a mode and corner failed on its own
       timing alone. On the same parasitics it read hold at TT 0.7 ps above
       sign-off in the ECO case of run 14, so a scene that sign-off failed
       by less than that would have passed unrepaired.
     - medium
     - A scene fails on sign-off's own figure of the filled layout as well
       as on the stage's reading (floorplan document, section 9.3).
     - run 15: a planted miss read -82.8 ps by sign-off and -94.2 ps by the
       stage was mended. In run 17 sign-off read +2.3 ps at FF on the filled
       layout and the stage +3.0 ps, and both failed the FF scenes.
   * - D2
     - The timing ECO counted only the nets of the cells that it changed. In
       run 14 its incremental route gave new wires to 109 nets against the
       84 counted, and 20 of the 25 left out were clock nets
       (core_trunk_11_net, rx_trunk_34_net). The floorplan document and the
       integration notes said that every other net, and so every clock tree,
       kept its wires.
     - medium
     - Every net whose wires changed is counted and listed
       (16_eco_nets.rpt), with the clock nets apart, and the documents say
       that the incremental route can move any net.
     - run 17: the timing ECO gave new wires to 151 nets for 44 hold cells,
       the 88 nets of the new cells and 63 others, 40 of them clock nets. A
       comparison of the DEFs finds 4 more nets whose wires moved within the
       same length, shape count and bounding box, which the count misses
       (floorplan document, section 9.5).
   * - D3
     - No release layout had missed setup, so the setup repair of the timing
       ECO had never run.
     - medium
     - ``make eco-setup-case`` moves the worst setup path of a copy of the
       first ECO round's layout to the regular threshold and runs the stage
       on it. A
       cell whose repair changed only its threshold keeps its wires.
     - run 15: a planted miss of -82.8 ps at SS was mended by 3 threshold
       changes, with 7 nets rerouted and no router violation, and sign-off's
       timing passed with +24.9 ps. The case is not part of
       ``make signoff``.
   * - D4
     - The setup margins of the tree-repair and global-route stages (10 and
       5 ps) rested on no measured difference. Their estimates read setup
       below sign-off's, and with its 10 ps the tree repair of release 1.2
       took back its whole setup repair.
     - low
     - No setup margin at either stage. The hold, slew and load margins
       stay, each with the measured spread that it covers (floorplan
       document, section 9.1).
     - run 16: every end under 80 ps on the global-route estimate read at
       least 6 ps more at sign-off. In run 17 the tree repair kept its setup
       repair (+39.4 ps at SS on its estimate) and added 1,757 hold cells at
       792 ends, against 1,782 at 797 in run 14. Sign-off's setup at SS was
       +60.9 ps, against +50.7 ps in release 1.2.
   * - D5
     - Six gated trees of release 1.2 spanned more than one spine step of
       80 um, the widest 107.5 um (u_slice2.u_write_gate.u_icg_west).
     - low
     - None to the tree. Splitting every share to 72 um (run 16a) put all
       trees within a step but cost 483 more hold cells (2,328 against
       1,845) and no insertion delay (314 against 311 ps on core), so the
       span is reported by ``make check-backend`` as a note.
     - run 16a. In run 17 ``make check-backend`` notes 177 gated trees, 5 of
       them over 80 um, the widest 105.0 um
       (u_slice2.u_write_gate.u_icg_west).
   * - D6
     - The reset X check passed a run in which an APB access never
       completed, because it counted such an access as a note.
     - medium
     - The check fails on an APB access that does not complete within 32 APB
       cycles, and on a log without that count. ``make reset-xcheck-bad``
       also plants an unanswered access.
     - run 17: the reset X check passes on the RTL and the routed netlist,
       with 20 APB accesses completed and none timed out.
       ``make reset-xcheck-bad`` on the placed netlist of release 1.2,
       which run 17 placed again unchanged, fails the planted log on "1 APB
       accesses did not complete", beside the faulty RTL and netlist.
   * - D7
     - The documents disagreed on an APB access whose setup phase falls in
       the first two APB cycles after rst_apb_n rises. The design-for-test
       document said that it is never answered, while the interface document
       has it answered one APB cycle late.
     - low
     - Documents corrected to the interface document (commit 6984c1e).
     - run 17: the testbench's resets run passes in sign-off's bench check,
       and the reset X check sees the access after the APB reset answered
       (FRX design for test, section 4).
   * - D8
     - Hold cells by region were reported only for the final layout, so the
       cells that the timing ECO adds could not be told from those of the
       flow.
     - low
     - ``make hold-regions`` reports the filled layout before the ECO as
       well as the final one (hold_regions_15_fill.rpt and
       hold_regions_17_final.rpt).
     - run 17: 1,773 hold cells before the ECO and 1,817 after it, 1,512 and
       1,523 of them in the south strip. The ECO put 33 of its 44 cells in
       the band (floorplan document, section 5).
   * - D9
     - The timing ECO's incremental route took an end that the stage did
       not repair below the block's hold target. In run 17
       u_slice0.wr_data_q[74] into wd_in[74] of u_slice0.u_bank1.u_macro
       read +7.6 ps at FF on the filled layout and +5.9 ps on the final
       layout, and wd_in[12] of the same SRAM went from +7.7 to +5.98 ps
       (both estimates). The stage judged only the layout before its
       repair, so the loss was seen first in the whole sign-off.
     - medium
     - The ECO stage runs a second round on sign-off's timing of the first
       round's layout, mends any end that then misses, and keeps the
       database where nothing misses (commit 9e84808, floorplan document,
       section 9.1).
     - run 18, the second round on a copy of run 17's build: 8 hold cells
       added, 43 nets rerouted (21 clock nets), no router violation, and
       sign-off's hold at FF +7.6 ps in every mode (slack and electrical
       checks only).
   * - D10
     - The port buffers left their pins under the kept setup repair. In
       run 17 the tree-repair stage moved output10728 of fab_hdr[30] from
       (145.9, 2.4) to (163.3, 13.2) um and output10157 of fab_dat[10]
       11.0 um east. The timing views' early clock-to-output ran up to
       2.98 ps late at FF, against 3 ps allowed and 0.69 ps in release 1.2,
       and up to 14.57 ps above 25 fF, against 3.64 ps.
     - medium
     - Every port buffer is held (dont_touch) from the tree-repair stage
       on (commit 956ed48, floorplan document, section 3).
     - run 19, run 17's build repeated from the tree-repair stage on with
       the buffers held: every port buffer at its pin, and the views at
       most 0.79, 0.73 and 0.73 ps optimistic at SS, TT and FF (``make
       check-views``), with setup +67.0 ps and hold +7.5 ps at sign-off
       (slack and electrical checks only).

5 Review of release 1.2 for the 18 copies
=========================================

Release 1.2 was reviewed for what a chip team needs from a block that is
placed 18 times, which gave four more cases (E1 to E4), and the first
build with spares gave a fifth (E5). Release 1.3 (run 23, the release run
of commit 00b42e5) carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The layout had no spare cells. A logic fix after tape-out in 18
       copies can be made in metal only where spare gates already sit in
       the base layers near the logic, so any fix would have needed new
       masks for every layer.
     - high
     - 87 spare groups of 17 cells (1.53% of the logic area when placed,
       1.43% of the final) are placed after the scan stitch and before the
       clock tree, by logic area and within 18 um of every logic cell and
       clock root, none in the south pin strip (FRX floorplan and power
       grid, section 10). ``make check-spares`` checks kinds, regions,
       reach, ties and outputs, and the scan and hold checks leave spares
       out by name.
     - run 23: ``make check-spares`` passes on the final layout, and its
       planted case fails on five items. Run 20, the first layout with
       spares, missed the 25 um reach by 1.6 um at the rx clock root.
   * - E2
     - No power figure existed for shift and capture, so the chip could not
       budget test power and IR for 18 copies that shift together.
     - medium
     - A shift run of the bench, outside its listed runs, and one sign-off
       configuration each for shift and capture, run with their power and
       ir checks by ``make test-power`` (FRX integration notes, section
       9.3).
     - run 23: shift and capture power and drop of the release layout.
   * - E3
     - No release had been signed with sign-off's release bars, so the
       record of its figures was never compared in a release run.
     - medium
     - ``make signoff RELEASE=1`` runs sign-off with ``--release`` in
       place of ``--record``, on a clean checkout of the commit that holds
       the candidate's record.
     - run 23: SIGNOFF PASS with the record check applied.
   * - E4
     - Sign-off's DRC drew 87 of the 435 windows of the die in the release
       run, favouring windows with more wires, so most lighter windows had
       never been checked.
     - medium
     - ``make drc-seeds`` runs sign-off's drc with further seeds side by
       side on the final layout, and scripts/drc_windows.py maps the
       windows that each run drew and lists those never drawn by region.
     - run 23: the release draw and twelve further seeds of the release
       layout found no marker, but together drew 277 of the 435 windows
       (63.7%), short of the four fifths asked. 158 windows were never
       drawn, 105 of them over the SRAMs (run record 23). The miss stands.
   * - E5
     - The router's repair moves cells off the supply rails that sag most,
       and dont_touch does not stop it. In run 21 it took 680 of the 1,307
       port buffers off their placed sites, up to 39.6 um, and the timing
       views' early clock-to-output ran up to 5.3 ps late.
     - medium
     - Every port buffer is fixed in place (FIRM) beside dont_touch from
       the tree-repair stage on (FRX floorplan and power grid, section 3).
     - run 23: ``make check-views`` passes on the release views.

6 Review of the metal-only change of release 1.3.1
==================================================

Release 1.3.1 is a functional change of release 1.3 made in metal alone
through its spare cells. Cases F1 to F3 were found in release 1.3 and its
documents, and F4 to F7 in the plan for the change before the work.
Release 1.3.1 (run 26, the release run of commit dbce8c8) carries every
fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - No change had been routed through the spares, so the claim that a
       fix in the 18 copies needs metal masks alone rested on nothing.
     - high
     - Release 1.3.1 refuses writes to ID and STATUS and raises the ID
       revision through 8 spares of two groups, routed on M1 to M4 with
       every other wire held (FRX floorplan and power grid, section 10.6).
     - run 26: sign-off's frozen check keeps pins, pin order, outline,
       placement, base layers, clock tree and every layer from V4 up, and
       finds no cell added, removed, resized or moved.
   * - F2
     - The hold table printed sign-off's folder as the build machine
       resolves the build link, so runs 09, 11, 14 and 23 quote a path
       of the machine and not of the checkout.
     - low
     - The table prints the folder as the checkout names it. The quoted
       output of those runs stays as printed, with a note.
     - run 26: the hold table's sessions line names build/signoff/frx_eco.
   * - F3
     - Review row E4 gave run 23's draws as its cover without saying that
       they reached 63.7% of the die against the four fifths asked.
     - low
     - Row E4 states the miss, as the README does.
     - this table, row E4.
   * - F4
     - A patched testbench alone reads the run data of tests/cases at the
       project's root, so it would expect release 1.3's ID and no error on
       a write to ID, and fail.
     - medium
     - make eco-src applies the patches to a copy and writes its cases
       with the patched model into the copy, which the patched bench reads.
     - run 26: every listed run passes on the patched RTL and netlists.
   * - F5
     - A configuration that changes only files.synth still names release
       1.3's RTL and bench, so rtl, bench, gatesim, coverage and mutants
       would judge the changed layout against release 1.3.
     - medium
     - signoff/frx_eco.toml names its own design description
       (eco/design.json) with the patched RTL, bench and data, and shares
       modes, macros, scan and crossings with frx.toml through
       signoff/frx_common.toml.
     - run 26: rtl and gatesim pass on the changed netlist against the
       patched RTL.
   * - F6
     - A DRC draw that must reach every changed window has no end, since
       sign-off draws a fifth of the windows by wire density.
     - low
     - The release draw and six further seeds are run on the changed GDS,
       and scripts/drc_windows.py lists which changed windows were drawn.
       An undrawn changed window is written down as not checked by the
       DRC deck.
     - run 26 and the seeds 13 to 18 (run record 26).
   * - F7
     - A base checked only against itself can differ from the masks that
       were handed off.
     - medium
     - The change starts only from a base whose final DEF has release
       1.3's SHA-256 (eco/base.sha256). A base that differs stops the
       build, and sign-off's frozen check against a reference DEF shows
       the difference.
     - run 26: the clean checkout rebuilt release 1.3's final DEF to the
       byte. A base changed by one character fails (make eco-base-bad).

7 Review of release 1.4
=======================

Release 1.4 is a new layout of the RTL of release 1.3.1 with three faults
mended: flits discarded ahead of the window were never NAKed (G1, G2),
valid outputs and ``apb_pready`` stayed high for one edge of a reset (G3),
and the switch of ``scan_en`` was timed in no mode (G4). The new window
rule was then reviewed against the requirements and the specification
alone, which gave G5 to G13. Release 1.4 is run 28, the release run of the
candidate of run 27.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With the fabric stalled, flits 130 to 301 arrive ahead of the
       window and are discarded with no effect on any pointer. Once the
       window has drained, received equals highest + 1, no gap is open,
       and a far end without a replay timer of its own keeps 172 flits
       that nothing asks for. The same happens when flits arrive ahead of
       a window that waits for a replay.
     - high
     - highest moves to every good flit or NOP number at a lead below 512,
       ahead of the window too, so the gap stays open and each missing
       flit is NAKed in turn (specification, sections 3.1 and 3.2).
     - runs stall and linerate, which fail on release 1.3.1's RTL ("no
       NAK of 130 within 4000 core cycles", "no NAK of 316"); unit tests
       of flit_dec and rob_ctl with their planted faults; the link model.
   * - G2
     - With received ahead of release, the far end may send up to 639
       numbers past release. A new flit at a distance of 512 or more was
       taken as a duplicate, ACKed again and lost.
     - high
     - A flit is judged by its lead from received: a lead of 512 or more
       is a duplicate, and the distance from release only tells the window
       from the space ahead of it (specification, section 3.1).
     - the second part of run stall; the flit_dec unit test (lead 511
       against 512, across the wrap).
   * - G3
     - rst_core_n falls a third of a core cycle after tx_ack_valid,
       tx_rack_valid or tx_fc_valid rose, and the valid is still high at
       the next edge. rst_apb_n falls half an APB cycle after a setup
       phase, and apb_pready is high at the next edge.
     - high
     - The four outputs are gated by their domain's reset state, which the
       pin asserts at once, as the fabric valids were. Sign-off times the
       valid outputs' paths from rst_core_n within one core period with
       their output budgets. apb_pready's path from rst_apb_n is bounded
       to 500 ps after its output budget, through the synchronizer's clear
       (FRX integration notes, section 6).
     - run resets, whose check at every edge fails on release 1.3.1's
       RTL; unit tests of acknak, flit_dec and apb_regs; make
       check-reset-out.
   * - G4
     - shift.sdc and capture.sdc held scan_en by case analysis and the
       layout's test scene had no hold check from it, so a flop whose
       clock arrives late could take functional data at the last shift
       edge.
     - high
     - scan_en is free in both test modes and timed against the test
       clock with its 4000 / 0 ps budget, and the layout repairs its hold.
       test_mode keeps its case analysis, as static through a test.
     - the hold table's test_pins check, which fails on release 1.3.1's
       constraints (0 of 19,062 pins timed); sign-off's slack in shift and
       capture.
   * - G5
     - After a stall, the far end runs 511 flits past received and every
       new flit lands ahead of the window. Each round trip then stores one
       replay and discards one new flit, so under sustained traffic the
       link recovers at one flit a round trip.
     - high
     - mended in release 1.5 (H1).
     - section 8.
   * - G6
     - With NAK_INTERVAL 0 and a far end without a replay timer, a NAK
       that is lost or whose replay meets a full window is never sent
       again.
     - high
     - The specification (section 3.2) states that such a far end needs
       the repeats.
     - text only.
   * - G7
     - While the window is full, every NAK names the flit just past it,
       whose replay is discarded and counted out of window.
     - medium
     - Since release 1.5 neither the NAK pointer nor a repeat NAKs anything
       while the window is full, and each freed slot is NAKed at once
       (specification, section 3.2). A bad flit's NAK still names
       received there.
     - run stall; the rob_ctl unit test's full-window case.
   * - G8
     - A bad NOP while no gap is open gives a NAK of received, a number
       that the far end may not have sent.
     - medium
     - none. A bad flit's number cannot be read (specification, section
       3.2), and the far end ignores a NAK of a number that it holds no
       flit for.
     - open.
   * - G9
     - The text let received advance over every pending or present slot,
       around the whole window.
     - high
     - Section 3.1 stops received at the end of the window, as the RTL's
       walk does at next_seq (assertion received_lead <= 128).
     - text; rob_ctl's assertions in every run.
   * - G10
     - A core reset while the far end is inside a long TLP with a full
       replay buffer never resynchronizes.
     - high
     - none. The specification (section 3.4) names the far end's retrain
       as the recovery.
     - open (README).
   * - G11
     - A NAK_INTERVAL of a few cycles repeats the same NAK every cycle or
       two.
     - medium
     - Since release 1.5 the specification (section 9.2) asks for an
       interval of 0 or at least 128 core cycles, because each repeat also
       sends the NAK pointer back to received.
     - text only; no test runs a shorter interval.
   * - G12
     - A core reset in the middle of a TLP that the fabric has partly
       taken leaves the fabric with a cut TLP.
     - medium
     - none in the design. The FRX integration notes (section 6) ask for
       the fabric to be reset with the core.
     - text only.
   * - G13
     - A NOP's number after a replay was unclear, and a boundary NOP that
       carried a replayed number would resynchronize in a TLP.
     - low
     - Section 2.2 says that a NOP carries the last new payload number,
       replays not counted.
     - text only.
   * - G14
     - The link model found that an ACK lost on the way back is never sent
       again while received stands still, so a far end without a timer at
       its limit of 512 flits waits for good.
     - high
     - none in this release. Either the far end must recover a lost ACK
       by its own means, or the block must repeat its last ACK; both
       change the protocol that the far end follows.
     - open (README); the link model's case link_lost_ack.

8 Review of release 1.5
=======================

Release 1.5 mends two faults of release 1.4: the link rate after a window
overflow (H1) and the untimed fall of ``apb_pready`` after ``rst_apb_n``
(H2). The link model and the unit tests of the new NAK rule found H3 and H4
before layout. H5 and H6 are what the new rule and bound leave open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - After the window overflows (a fabric stall of 4 us, or a replay lost
       twice), a far end at its limit of 512 sends each new flit ahead of
       the window, and NAKs named received only, so one discarded flit was
       recovered each round trip: 2.4 flits/us acknowledged where 250 came
       before.
     - high
     - A NAK pointer NAKs every missing flit inside the window in sequence
       order, each slot as soon as the drain frees it, and a repeat sends it
       back to received (specification, sections 3.2 and 9.1).
     - the closed-loop far-end phases of runs stall and linerate (at least
       200 flits/us 20 to 30 us after the disturbance, 250.0 measured,
       2.4 on release 1.4's RTL); the link model's pointer properties; the
       acknak and rob_ctl unit tests with 16 new planted faults; the bench's
       NAK faults.
   * - H2
     - ``apb_pready`` is promised low 5 ns after ``rst_apb_n`` falls, which
       leaves the block 500 ps before the APB output budget. The path was a
       false path and took 547.6 ps at SS with the port's drive and load on
       release 1.4's layout.
     - high
     - The functional constraints time the path through the
       synchronizers' clear arcs and bound it to 500 ps at the output of
       the port's driver, as a probe (section 9, I1). The layout repairs it.
     - ``make check-reset-out``, which fails on release 1.4's constraints;
       sign-off's slack of the functional mode.
   * - H3
     - A bad flit's NAK of received, due in the cycle of the pointer's NAK
       of a later flit, let the pointer step over that flit, which then
       waited for the next repeat.
     - medium
     - The pointer stays on its flit unless it stands on received
       (specification, section 3.2).
     - the link model (link_bad_skip); the acknak unit test's bad flit in a
       run of ten NAKs, with fault bad_skip.
   * - H4
     - A repeat that fell due in the cycle in which the slot of received
       turned pending NAKed a flit that had arrived, since recv_settled
       falls a cycle later.
     - low
     - Messages also wait in the first cycle of a walk of received.
     - the acknak unit test, with fault walk_blind.
   * - H5
     - With 3% of flit copies damaged and round trips of 300 to 430 ns the
       link carries 67.7 flits/us. A lost replay of a flit above received
       is asked for again only once received has reached it and one NAK
       interval has passed, about 1.4 us, in which the window overflows.
     - medium
     - none in this release. Re-NAKing a flit whose later neighbour's
       replay has arrived first would find such a loss within a round
       trip, but adds a rule.
     - run linerate's error phase (at least 20 flits/us).
   * - H6
     - An ACK that repeats the last one without a duplicate was not seen by
       any run (surviving mutant 103 in acknak's ack_req).
     - medium
     - The bench checks that every repeated ACK follows a duplicate.
     - the bench's ack_flood fault.

9 Review of release 1.5's sign-off
==================================

Release 1.5 met its reset figure but wrote the bound in a form that
sign-off's constraint check refuses (I1). Writing it as a probe bound
brought two faults of the tools' handling of probes to light (I2, I3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The bound of H2 was a set_max_delay of 5000 ps to the port
       apb_pready, above the specification's limit of one core period on
       set_max_delay, so sign-off's constraint check failed and the block
       was not signed off.
     - high
     - The bound is the block's 500 ps, from rst_apb_n to the output of
       apb_pready's port driver, whose delay holds the port's load, given
       with -probe so that the clocked path from the APB registers still
       reaches the port. The pair has a false path at the port, where the
       reset pins' bound would have the output budget taken off it.
       Synthesis leaves the bound out, since it reads the constraints
       before the driver exists.
     - sign-off's sdc, constrained, exceptions and slack checks; ``make
       check-reset-out`` (the bound's 500 ps, the clocked path through the
       driver, and the path to the port itself with its wire), which fails
       on release 1.4's constraints and on the bound without -probe.
   * - I2
     - OpenSTA's write_sdc writes the probe bound without -probe, and a
       timer that reads the functional view then ends every path at the
       driver's output: apb_pready had no timed path in that view.
     - high
     - The view writer notes each probe bound as it reads the constraints
       and puts -probe back into the written file.
     - ``make check-views`` (an output with a delay and no timed path
       fails, and the view must equal the project's constraints);
       views_bad.tcl plants the dropped -probe.
   * - I3
     - The router's setup repair misjudges the probe end: its last step
       read +0.5 ps there and its full timing -51.5 ps, so it took the
       step back and set the end apart. The hold repair of the reset
       pins' removal checks in the test modes then left the path 9.7 ps
       short at sign-off after the ECO stage.
     - medium
     - The clock-tree repair and the ECO stage repair that path alone,
       timing each change in full: its cells from the synchronizer on take
       the fastest threshold of their size, then the driver larger sizes.
     - sign-off's slack of the functional mode; ``make check-reset-out``.
