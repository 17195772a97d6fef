.. ---------------------------------------------------------------------------
.. 29-candidate.rst : candidate of release 1.5, recorded
.. ---------------------------------------------------------------------------

==============================================
Run 29: candidate of release 1.5
==============================================

Release 1.5 is release 1.4's design with two faults mended (FRX design
review, section 8). A NAK pointer now NAKs every missing flit inside the
window, so the link returns to line rate after a window overflow (H1). The
path from rst_apb_n to apb_pready is timed through the synchronizers' clear
arcs with a 5000 ps bound to the port, which leaves the block 500 ps after
the 4500 ps APB output budget (H2). The link model and the unit tests of
the new rule found H3 and H4 before layout, and the bench now checks that
every repeated ACK follows a duplicate (H6). H5, the rate with 3% of copies
damaged, stays open.

Two trial layouts of the new RTL were built with release 1.4's constraints
by ``make final``, without a sign-off. The first gave setup +57.4 ps and
hold +6.8 ps after the ECO stage. The second, with the fixes of the walk
of received (commit acd7b4c) and of a bad flit's NAK (commit f084a2d),
gave +26.3 and +8.2 ps. Its ECO stage's sign-off timing reported the slack
check failed, and the candidate's build replaced its reports, so the
failing item was not kept.

Run 29 built commit 42351b9 with ``make signoff`` from synthesis. The
ECO stage's first round read +5.2 ps of hold at FF on the filled layout
and repaired it to +7.6 ps with 44 hold cells and one resized cell. It
rerouted 92 nets, 4 of them clock nets of the core tree that the repair
did not touch, and the second round found nothing to repair. Its sign-off
timing also found the pending row of release 1.4's reset miss with
nothing left under it, and commit a6d8a2b removed that row before the
whole sign-off.

The whole sign-off gave SIGNOFF OPEN. Its one open item is the constraint
check's refusal of the 5000 ps bound, listed as a tool row:

.. code-block:: text

   OPEN  sdc          33 of 34 items passed, 1817 s
           fail limits/func: set_max_delay: 5 (at most 0.8889) [open: tool: ...]
   SIGNOFF OPEN frx (not signed off): 26 passed; open: sdc; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

``make check-reset-out`` stands in for that check and passed, with the
path through the APB synchronizer's clear at 368.9 ps against 500 ps at
SS. Sign-off's setup timing of the functional mode reads the same 131.1 ps
of slack. The lock check found no locked copy of the limits beside the
checkout, so the limits were not compared with it.

Two of the twelve own checks failed, on faults of the checks themselves:

.. code-block:: text

   FAIL sdc_func             line 4048 is not an SDC command (set)
   FAIL chains shift: 0 of 8 scan chains follow scan_in in the workload

The functional constraints set the timer variable
sta_preset_clear_arcs_enabled to 1, which the view writer copies into the
functional SDC file, and the view check took every statement that is not
an SDC command for an error. It now accepts that one variable (commit
d131397). The bench's shift run assumed chains of 2,361 flops, where this
layout stitched eight chains of 2,363, so no chain seemed to follow its
scan input (commit ab07734). On the same layout both checks then passed:
the three Liberty views within 2.87 ps optimistic and 1.67 ps pessimistic
at SS, and the shift and capture power of 51.3 and 42.0 mW with every
chain following its scan input. Run record commit 2f1755c holds the
figures of runs/signoff.csv.

The table compares the candidate with release 1.4's candidate (run 27).

=============================== ============== ==============
Figure                          Run 27         Run 29
=============================== ============== ==============
sign-off                        PASS, 28       OPEN, 26 (sdc)
synthesized cells               55,702         55,963
setup SS, func, core / rx (ps)  +58.7 / +77.5  +38.3 / +55.2
setup TT / FF, func (ps)        not noted      +145.9 / +193.2
setup shift and capture (ps)    not noted      +1251.0
hold func SS / TT / FF (ps)     39.3/21.7/7.7  39.5/21.1/7.6
hold shift and capture (ps)     35.5/17.5/7.7  22.2/18.0/7.6
rst_apb_n to apb_pready, SS     547.6          368.9
(ps, bound 500)
scan_en ends timed, test modes  19,070         19,095
scan_en hold SS / TT / FF (ps)  35.5/24.0/17.5 22.2/19.4/12.1
ECO cells added / resized       47 / 8         44 / 1
ECO nets rerouted, clock nets   107, 0         92, 4
hold cells                      1,636          1,898
hold cell area (um2)            141.3          164.5
hold cells on the rx inputs     1,307          1,529
placed cells                    not noted      69,619
cell area (um2)                 12,825         12,877
power, func (mW)                79.3           80.7
static IR drop (%)              0.80           0.80
insertion delay core / rx (ps)  316 / 305      316 / 306
skew (ps)                       37.5           29.1
spare groups, farthest cell     88, 21.9 um    87, 20.2 um
scan chains                     7 x 2,362,     8 x 2,363
                                1 x 2,361
view error SS, optimistic /     0.96 / 1.26    2.87 / 1.67
pessimistic (ps)
=============================== ============== ==============

The setup slack at SS fell by 20.4 ps on core. The worst path now runs
from received_ptr to highest_next in rob_ctl, two registers that release
1.5 also takes into acknak for the NAK pointer. The loss was not traced
further. The 547.6 ps of run 27 was measured on its layout by the reset
output check once that check was written.

Not checked in run 29: DRC beyond sign-off's own draw of 87 windows (no
further seeds were drawn), the equivalence checker's own job on the routed
netlist, and a comparison of the limits with their locked copy. The
clean-checkout release run of the same tree is run 30.
