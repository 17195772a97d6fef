.. ---------------------------------------------------------------------------
.. 12-eco-case.rst : the ECO stage on a planted hold miss
.. ---------------------------------------------------------------------------

=======================================
Run 12: the ECO stage on a planted miss
=======================================

No build since run 08 has given the timing ECO stage a miss to repair, so
its repair path had never run. This run plants one in a copy of the filled
layout and lets the stage mend it. The design itself is not changed: the
copy lives in build/flow/eco_case, and ``make eco-case`` makes it again.

Planted case
============

tests/cases/eco_hold_miss.tcl reads a copy of 15_fill.odb of release 1.1,
finds the hold cells between the port buffer of rx_dat[128] and its input
flop u_rx_in.in_data[128], takes them out and removes the wires of the
joined net. It found and removed three cells (hold17892, hold16909 and
hold16908). Sign-off's timing of the copy (``signoff run --only slack``)
then failed hold on that one path, and on no other, in shift and capture
at every corner.

======== ========== ==========
Corner   Shift      Capture
         (ps)       (ps)
======== ========== ==========
SS       -13.6      -13.6
TT       -14.4      -14.4
FF       -16.2      -16.2
======== ========== ==========

Runs
====

Run 12a was the stage as released. Its hold repair found one failing end
but inserted 217 hold cells and resized 8 cells. The incremental detailed
route ended with no violation after three iterations, and sign-off's timing
of the result passed, with the same worst figures as the release layout
(hold +10.2 ps in func and +12.5 ps in shift and capture at FF, setup
+75.8 ps at SS). The summary counted 14 nets routed again, but the repair
had already taken the wires off 210 nets that it changed, which the count
left out.

The router's hold repair keeps slack in hand at ends that meet the margin,
unless it is told to repair only the ends that miss it ("Tools of the frx
flow", section 5). The stage now passes that option through its hook, and
counts every net of a new, resized or moved cell, with or without wires
left.

Run 12b repeated the stage on the same planted copy and its sign-off
parasitics with those changes. It inserted 2 hold cells, on the failing
path alone, and routed 3 nets again, with no router violation. The table
gives the stage's summaries.

================ ========== ==========
Figure           Run 12a    Run 12b
================ ========== ==========
cells added      217        2
cells changed    8          0
nets rerouted    14         3
router DRC       0          0
stage time (s)   120        142
================ ========== ==========

Sign-off's timing of the result of run 12b passed in every mode and corner.
The mended path is the worst hold path of shift and capture, at +9.9 ps at
FF, above the stage's 2 ps margin, where the release layout had +33.8 ps on
it with three cells.

======== ========== ========== ========== ========== ========== ==========
Mode     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
         (ps)       (ps)       (ps)       (ps)       (ps)       (ps)
======== ========== ========== ========== ========== ========== ==========
func         +75.8     +168.7     +212.5      +44.0      +20.6      +10.2
shift      +1314.1    +1420.2    +1476.7      +42.0      +21.3       +9.9
capture    +1314.1    +1420.2    +1476.7      +42.0      +21.3       +9.9
======== ========== ========== ========== ========== ========== ==========

Run 12c was ``make eco-case`` from the start at commit 88b6a4a: the
planted copy, sign-off's timing of it (1,082 s), the stage (137 s) and
sign-off's timing after it (997 s). The target passed. The stage added the
same 2 cells, routed 3 nets again with no violation, and wrote a DEF equal
byte for byte to that of run 12b, and sign-off's slack was that of the
table above.

With no miss, the changed stage keeps the release layout as it is: run
on the release database, it found no failing scene, and its DEF equals
that of 15_fill byte for byte.

Not run
=======

A setup miss was not planted, so the stage's setup repair has still not
run. The whole sign-off was not run on the mended copies, only its slack
check. The tree and global-route stages still pad hold beyond their
margins; the same option there would change the release layout, and was
not tried.
