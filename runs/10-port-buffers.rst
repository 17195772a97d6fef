.. ---------------------------------------------------------------------------
.. 10-port-buffers.rst : fab_hdr port buffers at their pins
.. ---------------------------------------------------------------------------

=======================================
Run 10: fab_hdr port buffers at pins
=======================================

The view check of release 1.0 (run 09) failed on three outputs. The Liberty
views gave fab_hdr[53], fab_hdr[58] and fab_hdr[60] an early clock-to-output
3.1 to 3.7 ps later than OpenSTA's timing of the layout at a 23 fF load, and
the check allows 3 ps of optimism. Run 09's record put this down to the view
writer's tables alone and said that these outputs had short wires. That was
wrong. This run found the cause in the layout and removed it.

Cause
=====

The resistance of each output's port net in the release SPEF sorted the
outputs in the same order as the view error. The three failing outputs had
the highest resistance of all 750 (524, 481 and 479 ohm), every output
above 300 ohm was a fab_hdr bit, and 613 outputs were below 100 ohm.

The fab_hdr buffers stood 10 to 17 um from their pins (10.4 um on average
over the 130 fab_hdr ports), at x = 138 to 140 um and 165 to 166 um, just
outside the fabric header region of global placement (x = 140.3 to
165.0 um). The placement region keeps out every cell that is not in its
group, and the buffers that ``buffer_ports`` adds after global placement
were in no group, so detailed placement moved them to the nearest rows
outside it. Each port net then ran about 10 um on M2 before climbing to its
pin on M5 (fab_hdr[53]: buffer at x = 140.0 um, pin at x = 150.4 um).

The view writer puts each added load behind the whole resistance of the
port net, while OpenSTA shields part of it, so the view's clock-to-output
grew with load about 6% faster than the timed one on fab_hdr[53] and 1% on
the outputs with short port nets. At 23 fF that came to 3 ps.

Fix
===

The repair stage (flow/repair.tcl) now puts each fab_hdr port buffer into
the fabric header group and starts it at the x of its pin on the bottom
row, so that detailed placement keeps it inside the region beside its pin.
The stage stops when it finds other than 130 such buffers or a port net
with other than one cell pin.

Results
=======

The run was built with ``make backend`` from the release 1.0 database, at
the flow inputs of commit 5bda013, which redid every stage from the repair
stage on. Distances are measured from cell centre to pin centre in the
final database, resistances are the sum over each port net in the final
SPEF, and slack is sign-off's timing run of the filled layout, which the ECO
stage makes. Optimism is the largest amount by which a view's early
clock-to-output exceeds the timed one.

================================= ========== ==========
Figure                            Run 09     Run 10
================================= ========== ==========
fab_hdr buffer to pin, mean          10.4 um     2.5 um
fab_hdr buffer to pin, largest       17.5 um     3.7 um
Port net resistance, largest         524 ohm    110 ohm
Port nets above 100 ohm                  137         14
Setup func SS                       +50.6 ps   +75.8 ps
Hold func SS                        +39.3 ps   +44.0 ps
Hold func TT                        +17.1 ps   +20.6 ps
Hold func FF                         +7.3 ps   +10.2 ps
Hold shift and capture SS           +41.2 ps   +46.4 ps
Hold shift and capture TT           +20.6 ps   +26.2 ps
Hold shift and capture FF           +13.0 ps   +12.5 ps
View optimism, judged, SS            3.24 ps    0.76 ps
View optimism, judged, TT            3.14 ps    0.70 ps
View optimism, judged, FF            3.67 ps    0.68 ps
View optimism above 25 fF            15.8 ps     5.8 ps
================================= ========== ==========

The view check passed in every part. The worst setup path moved from
fab_dat_ready into u_fab_out.ahead[2] (+50.6 ps) to an APB counter path
(+75.8 ps), and the worst functional hold path from apb_pwdata[15] to
apb_paddr[2], both into APB registers. Global routing had no overflow and
detailed routing left no violation. The ECO stage found no failing mode or
corner and kept the database. ``make check-floorplan``, the placed netlist's
equivalence with the RTL and ``signoff run --early`` on the placed DEF
passed on the new placement.

The 14 port nets still above 100 ohm are fab_dat bits of up to 110 ohm.

Not run here
============

The whole sign-off, the hold table and the other own checks were not run
on this build. They ran on the clean-checkout build of release 1.1 (run 11),
whose layout this run predicts.
