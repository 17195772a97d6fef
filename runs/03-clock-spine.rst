.. ---------------------------------------------------------------------------
.. 03-clock-spine.rst : repeated clock spine and scan order by clock net
.. ---------------------------------------------------------------------------

==============================
Run 03: repeated clock spine
==============================

The first routed run of the clock trunk missed three targets. Insertion at SS
was 383 ps on core and 362 ps on rx against the specification's 350 ps, hold
cells took 10.76% of the standard-cell area against 10%, and sign-off failed
setup at SS (-48.7 ps), hold at every corner (-30.4 ps and 1,625 endpoints
at FF) and the clock slew at four gate taps (393 to 403 ps against 320 ps).

Cause
=====

The core trunk's feed ran unbuffered from the west pin to the centre, about
380 um of M6 and M7 with the eight gate taps hung on it. The extraction rules
hold one width for each layer, so the 0.16 um trunk wire was extracted at the
resistance of the least width, 16 ohm/um with its vias. The feed was then an
RC line of 6.4 kohm and 60 fF whose delay barely changes from SS to FF,
while the padded and gated branches are cell delay. Balanced at SS, the tree
came apart at FF. At the clock tree stage the router itself showed the gated
slice registers at 197 ps and the ungated FIFO registers at 305 ps at FF.
Hold repair bridged that with 15,274 buffers, and sign-off, whose timer reads
the long net slower than the router's, still found the skew.

About 15,000 of the hold cells sat on scan hops. The chains followed
horizontal stripes across the whole die, so successive flops alternated
between gated and ungated trees.

Fix
===

The trunk is now a spine of trunk cells below the band, one cell every 90 um,
with each region tap and each clock gate reached from the last spine cell
west of it through a branch cell of its own. Long branches are cut into
segments of at most one spine step, and groups of more than four end points
get a driver placed where their bounding box is nearest, so that no branch
turns back. The trunk wire keeps the least width at twice the spacing. Every
clock gate is an end point of its own, so the gate taps on the feed are gone.

The scan order keeps the stripes but takes the flops of one clock net, the
port or a clock gate, before those of the next.

Results
=======

The table compares the first routed run with this one (``make backend
check-backend FLOW_DIR=build/be2/run1``, the router's extraction).

===================================== ============ ============
Check                                 Before       Run 03
===================================== ============ ============
insertion at SS, core / rx (ps)       383 / 362    370 / 365
skew, largest (ps)                    58.6         35.2
hold cells (share of cell area)       17,973       3,716
                                      (10.76%)     (2.53%)
cells                                 82,571       67,927
setup at SS after the ECO (ps)        +9.9         +70.4
hold at FF after the ECO (ps)         +7.8         +8.1
===================================== ============ ============

Before hold repair the router now saw -13.4, -5.9 and -8.1 ps in the
functional mode at SS, TT and FF, against -42.8, -62.9 and -79.0 ps, and
repair added 2,183 hold cells in place of 15,274.

Open
====

Insertion still missed 350 ps. A spine stage of LVT buffers takes 40 to 50 ps
at SS, and the trees behind the write-pool and slice gates, whose registers
spread over 140 um, take 135 to 210 ps after the gate. Sign-off was not run
on this layout.
