.. ---------------------------------------------------------------------------
.. 15-eco-setup-case.rst : the ECO stage on a planted setup miss
.. ---------------------------------------------------------------------------

==============================================
Run 15: the ECO stage on a planted setup miss
==============================================

No layout since the first release has missed setup at sign-off, so the
setup repair of the timing ECO stage had never run. This run plants a setup
miss in a copy of the final layout of release 1.2 (run 14) and lets the
stage mend it. The design is not changed: ``make eco-setup-case`` makes the
copy in build/flow/eco_setup_case and runs the stage and sign-off's timing
on it.

The run also tried two changes of the stage. It now decides that a scene
fails on sign-off's own figure of the filled layout as well as on its own
reading (the ECO case of run 14 read hold at TT 0.7 ps above sign-off on
the same parasitics). It counts every net whose wires changed, touched by
the repair or not, and lists them in reports/16_eco_nets.rpt. Run 15b also
keeps the wires of a cell whose repair changed only its threshold.

Planted case
============

tests/cases/eco_setup_miss.tcl reads the copy, times the worst path from
u_rx_in.in_data[330] to u_rx_crc.data_part_q[60] (the worst setup path of
the release) on the router's extraction, and moves every gate of that path
from the low or super-low threshold to the regular one. Three gates moved
(rebuffer16611, an INVx2 with 12 loads, _18449_, an AO32x2, and
u_rx_crc._08566_, an XNOR2x2). The cells keep their outline and pins, so no
wire changed.

========================================= ==========
Figure                                    Setup SS
                                          (ps)
========================================= ==========
router's extraction, before planting      +39.5
router's extraction, after planting       -106.2
sign-off's timing of the planted copy     -82.8
the stage's reading on sign-off's SPEF    -94.2
========================================= ==========

Sign-off's timing of the planted copy failed setup at SS in func only, with
4 of 39,212 end points missing by 109.1 ps in all. Hold was that of the
release, +6.6 ps at FF, at the block's target.

Runs
====

Run 15a was the stage with the new failing rule and net count. Its setup
repair found 5 failing end points and changed the threshold of 3 cells,
with no cell added. The hold repair did not run, because no scene was under
the 6 ps target in sign-off's figures or in the stage's reading. The stage
then took the wires off the 9 nets of the changed cells, routed them again
with 3 neighbours and no violation, and sign-off's timing of the result
passed every item.

Run 15b repeated the stage on the same copy and sign-off timing with the
wires of the threshold-only changes kept. The router's first detailed pass
found 6 markers on the changed cells and rerouted 7 nets to clear them,
with no violation left. Sign-off's timing passed every item.

=================== ========== ==========
Figure              Run 15a    Run 15b
=================== ========== ==========
cells added         0          0
cells changed       3          3
threshold only      (not kept) 3
nets touched        9          0
nets rerouted       12         7
clock nets          0          0
router DRC          0          0
stage time (s)      180        141
=================== ========== ==========

Sign-off's timing after each run gave the following worst slack. The setup
path is the planted one in both runs. Run 15b moved rebuffer16611 and
u_rx_crc._08566_ to the low threshold, not back to super-low, because the
repair stops at zero slack on its own reading, which was +5.5 ps at SS.

======== ========== ========== ========== ==========
Run      Setup SS   Setup TT   Setup FF   Hold FF
         (ps)       (ps)       (ps)       (ps)
======== ========== ========== ========== ==========
15a      +31.0      +156.2     +200.2     +6.6
15b      +24.9      +156.2     +200.2     +6.6
======== ========== ========== ========== ==========

Each sign-off timing run took about 20 minutes at 9 jobs (1,416 s for the
planted copy, 1,179 s and 1,222 s after the two runs).

Not run
=======

The stage's setup repair ran on one planted path. A miss spread over many
paths, or one that needs buffers rather than a threshold, was not tried.
The whole sign-off was not run on the mended copies, only its slack check.
