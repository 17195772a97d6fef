.. ---------------------------------------------------------------------------
.. 27-candidate.rst : candidate of release 1.4, recorded
.. ---------------------------------------------------------------------------

==============================================
Run 27: candidate of release 1.4
==============================================

Release 1.4 is a new layout of release 1.3.1's RTL with three faults
mended (FRX design review, section 7): flits discarded ahead of the window
now keep the gap open, the transmit-layer valids and ``apb_pready`` are
gated by their domain's reset state, and ``scan_en`` is timed in shift and
capture. Four layouts led to the candidate. Each was built from synthesis
by ``make views gds`` and signed off in a folder of its own.

Run 27a (the tree of commit 9390aa0, with the new constraints) gave a die
of 285.174 x 146.88 um. The floorplan sized the core from the area, and the
new netlist's 9,823.6 um2 of cells, 11.6 um2 more than release 1.3's,
rounded the core to 528 rows in place of 520. Sign-off failed three
checks:

.. code-block:: text

   FAIL  sdc    limits/func: set_max_delay: 5 (at most 0.8889)
   FAIL  goals  die_area_um2: 41886 (at most 41873)
   ERROR ir     drop/VSS: power.sources: ['M9', 283.93, 31.5] lies on no wire of VSS

The outline is now fixed at the released block's core of 520 rows by 5,278
sites (commit e3b833e), because the chip places the block 18 times, and the
new netlist fills it to 54.03%. The 5 ns bound from rst_apb_n to
apb_pready, which had kept the APB output budget of 4500 ps from asking
for -3611 ps, became a false path with its reason (commit 576700d): the
reset pin has no relation to the APB clock.

Run 27b (commit e3b833e) kept the outline. Its sign-off was stopped by the
machine's memory when the next layout's timing runs started beside it, so
it gave no verdict, and the own checks ran without sign-off's report. Two
of them failed on their own:

.. code-block:: text

   FAIL reach       farthest logic cell 28.1 um from a spare of its kind (at most 25.0 um), ...
                    BUFx2_ASAP7_75t_R 28.1 um at macro_clock_pad12928
   FAIL liberty_SS  5 arcs off: apb_paddr[11] hold fall to clk_apb: 19.62 in the view, -11.90 timed, ...

The pad sits beside the clock pin of the upper header-queue SRAM, in the
north-east corner, where no logic stood when the spares were placed. The
spares stage now counts every SRAM clock pin as a place to reach (commit
8885588). The view writer timed two pins of one gate on one net as
switching together, which took 15.6 ps off an AO32x1 and 17.1 ps off an
AO332x1 on the hold path from apb_paddr to apb_pslverr. A circuit
simulation of the two cells at SS (the kit's extracted netlists in ngspice)
gives 6.9 and 8.1 ps for both pins switching, and the check times one pin
at a time, as sign-off does. The views are now written with the pins timed
one at a time, and the check allows 3 ps either way (commits 7a8d454 and
cd34065). The three views then agree with the check within 1.26 ps.

Run 27c (commit 576700d) was stopped at its ECO stage, since run 27 shares
its flow inputs up to the spares stage and repeats its filled layout.

Run 27 built commit cd34065 with ``make signoff`` from synthesis. The whole
sign-off gave SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable), and all twelve steps passed. Its
record, runs/signoff.csv, was committed as commit a901025, the release
commit of release 1.4.

The table compares the candidate with release 1.3 (run 23).

=============================== ============ ============
Figure                          Run 23       Run 27
=============================== ============ ============
synthesized cells               55,471       55,702
setup SS, func (ps)             +67.5        +58.7
hold func SS / TT / FF (ps)     42.1/19.8/7.8 39.3/21.7/7.7
hold shift and capture (ps)     40.0/21.8/7.8 35.5/17.5/7.7
scan_en ends timed, test modes  0            19,070
scan_en hold SS / TT / FF (ps)  not timed    35.5/24.0/17.5
hold cells                      2,023        1,636
hold cell area (um2)            172.2        141.3
hold cells on the rx inputs     1,595        1,307
cell area (um2)                 12,797       12,825
power, func (mW)                79.9         79.3
static IR drop (%)              0.76         0.80
insertion delay core / rx (ps)  309 / 301    316 / 305
skew (ps)                       22.7         37.5
spare groups, farthest cell     87, 21.5 um  88, 21.9 um
view pessimism SS (ps)          20.03        1.26
=============================== ============ ============

The ECO stage's first round read -1.3 ps of hold at FF on the filled layout
and repaired it to +7.7 ps, and the second found nothing to repair. The
scan_en tree needed no hold cell: its worst hold is +17.5 ps at FF, at the
APB reset synchronizer's first flop.

The paths that the reset gating adds were measured on sign-off's
parasitics at SS, without the ports' drive and load, through the reset
synchronizers' clear arcs: rst_apb_n to apb_pready 487 ps, rst_core_n to
tx_ack_valid 442 ps, tx_rack_valid 440 ps, tx_fc_valid 441 ps,
fab_hdr_valid 387 ps and fab_dat_valid 411 ps. With the output budgets
(4500, 320 and 400 ps) the valid outputs fall within one core period, and
apb_pready within 4.99 ns.

Sign-off's timer, like the view check, times the two pins of such a gate
one at a time. The simulation above shows that the cells are 7 to 8 ps
faster when both switch, so a hold path through one of them is that much
optimistic at SS. 11,046 cells of the run's netlist, spares aside, have two
inputs on one net, most of them AO32x1 and OA332x1. This is listed, not
mended.

Not checked in run 27: DRC beyond sign-off's own draw of 87 windows (no
further seeds were drawn), and the shift and capture timing of the
equivalence checker's own job, which is inconclusive on routed netlists.
