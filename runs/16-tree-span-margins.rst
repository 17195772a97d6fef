.. ---------------------------------------------------------------------------
.. 16-tree-span-margins.rst : gated tree span, repair margins, setup trace
.. ---------------------------------------------------------------------------

================================================
Run 16: gated tree span and the repair margins
================================================

Three questions were taken up on the layout of release 1.2 (run 14): why
setup at SS fell from +75.8 ps in release 1.1 to +50.7 ps, how far the
flow's estimates stand from sign-off's figures, which sets its repair
margins, and what it costs to keep every gated tree within one spine step
of the trunk. Run 16a is a whole flow to the ECO stage with the tree split
and the setup margins removed. Runs 16b to 16d repeat the tree-repair stage
alone.

Setup from release 1.1 to 1.2
=============================

Both releases start from the same clock tree (the DEFs of 11_cts have the
same MD5 sum). The only input of the tree-repair stage that differs is the
test scene's constraints, which no longer time hold from scan_en and
test_mode. That change alone sends the router's setup repair down another
path: in release 1.1 it kept 29,382 resized cells, while in release 1.2 it
ended worse than it began and took every change back. A rerun of the
stage with the scripts of release 1.1 and only the new test constraints
gave release 1.2's result, row for row.

The global-route stage then started from another design. In release 1.1
its later repair steps were all taken back and it ended at +65.9 ps on its
own estimate. In release 1.2 it kept them, changing the threshold of 10,122
cells and rebuilding 130 logic cones, and ended at +20.7 ps against its
5 ps margin. Nothing on the worst path changed after global routing. On the
worst path of release 1.2 (u_rx_in.in_data[330] to
u_rx_crc.data_part_q[60]), the clocks are the same as in release 1.1 to
0.4 ps, and the whole loss is in the cells: the launching flop drives a
long net directly, and six CRC cells are regular threshold instead of low
or super-low. The loss is spread over the design (mean -95 ps in u_rob_ctl,
-50 ps in u_rx_crc over the end points under 300 ps), and the SLVT share
fell from 12.0 to 10.5%.

Estimates against sign-off
==========================

Each stage's estimate was compared with sign-off's extraction of the final
layout, pin by pin and end point by end point, on the build of run 14.
Slew and load are the ratio of sign-off's figure to the estimate, on the
pins above half their slew limit (sign-off slew over 160 ps) and the
drivers above a quarter of their load limit.

======================== ========== ========== ========== ========== ==========
Figure                   Stage      Pins       Median     95th pct   Worst
======================== ========== ========== ========== ========== ==========
slew, ratio              tree       2,206      1.12       1.33       1.61
load, ratio              tree       520        1.12       1.34       1.53
slew, ratio              route      2,253      0.99       1.15       1.44
load, ratio              route      601        1.00       1.15       1.42
======================== ========== ========== ========== ========== ==========

Setup and hold are sign-off's slack on the filled layout less the
global-route estimate, on the 2,000 worst end points, in ps.

============================== ========== ========== ========== ==========
End points                     Median     5th pct    95th pct   Worst
============================== ========== ========== ========== ==========
setup at SS, all               +14.6      -2.5       +42.3      -15.1
setup at SS, estimate < 80 ps  +32.4                            +6.1
hold at FF, estimate < 15 ps   +0.1       -4.1                  -8.3
============================== ========== ========== ========== ==========

Every end point that the estimate put under 80 ps of setup read at least
6 ps better at sign-off, so neither stage's setup margin covers a measured
difference, and both are now zero. The hold margin of the global-route
stage (5 ps) covers all but the worst few ends, which the ECO stage mends;
the worst were the write-data inputs of u_slice1.u_bank1, 11 to 14.5 ps
below the estimate at sign-off. The tree stage's slew and load margin
(10%) covers the median; sign-off kept 95 ps of slew slack and 8.8 fF of
load slack.

Run 16a: every gated tree within a spine step
=============================================

The gate-copy rule of the tree stage copies a gate for each region that
holds enough of its registers. Six gated trees of release 1.2 still spanned
more than the spine step of 80 um, the widest 107.5 um behind
u_slice2.u_write_gate.u_icg_west. Run 16a also halved every share wider
than 72 um, with both setup margins at zero, and ran the flow to the ECO
stage and its views.

=========================== ============ ============
Figure                      Run 14       Run 16a
=========================== ============ ============
gate copies                 139          171
gated trees over 80 um      6            0
widest gated tree (um)      107.5        71.1
insertion core / rx (ps)    311 / 305    314 / 305
skew (ps)                   25.2         28.9
hold ends at tree repair    797          893
hold cells at tree repair   1,782        2,229
hold cells, final           1,845        2,328
hold area, final (um2)      160.1        189.3
setup SS before ECO (ps)    +50.7        +42.0
hold FF before ECO (ps)     +2.4         +0.2
cells added by the ECO      42           59
=========================== ============ ============

The copies put every tree within the step but did not shorten the
insertion delay. The hold cells rose by 483. At the tree repair, 118 more
ends were scan hops in the write pool, between registers of one gate that
now hang on different copies, whose trees are balanced only coarsely.

Runs 16b to 16d: the tree-repair stage alone
============================================

============ ============ ============== =============== ============
Run          Clock tree   Setup margin   Setup repair    Hold cells
============ ============ ============== =============== ============
16b          run 16a      10 ps          kept            2,227
16c          run 16a      none run       -               2,222
16d          run 14       0              kept            1,757
run 14       run 14       10 ps          taken back      1,782
============ ============ ============== =============== ============

The hold cells follow the clock tree, not the setup repair. Run 16d, the
tree of release 1.2 with no setup margin, kept the setup repair (+39.4 ps
on its estimate) and needed 1,757 hold cells.

Decision
========

Hold cells count once in each of the 18 ports, and the split bought no
insertion delay, so the gate-copy rule stays that of release 1.2. The span
of each gated tree is reported by ``make check-backend`` as a note, and
not judged. Both setup margins are removed, and the other margins carry the
figures above where they are set.

Not run
=======

Run 16a had no whole sign-off, only sign-off's timing of the filled layout
that the ECO stage runs. The hold-repair options of the router were not
varied. No rule that keeps a gate's copies on one scan chain segment was
tried.
