.. ---------------------------------------------------------------------------
.. 21-spares-candidate.rst : first candidate with spares, view check failed
.. ---------------------------------------------------------------------------

================================================
Run 21: first candidate for release 1.3
================================================

Commit 53702fc was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran from there: synthesis, every layout stage with the
87 spare groups, the two-round ECO stage, the views, the GDS, the whole
sign-off with ``--record`` and every check of the project's own. The whole
sign-off gave SIGNOFF PASS (28 checks passed, the lock check among them;
frozen, antenna, rebuilt, levels, faults and record not applicable). Of the
twelve steps eleven passed and the view check failed, so the build was not
declared.

========================= ============ ============ ============
Figure                    Run 14       Run 19       Run 21
========================= ============ ============ ============
setup SS (ps)             +50.7        +67.0        +60.6
hold FF (ps)              +6.6         +7.5         +8.1
hold cells                1,845        1,844        1,824
cell area (um2)           12,572       12,696       12,775
power (mW)                80.3         --           79.9
========================= ============ ============ ============

The first ECO round read sign-off's hold at FF of -1.5 ps, added 33 hold
cells and resized 3, rerouted 68 nets with no clock net among them and no
router violation, and sign-off's timing of its result gave +8.1 ps, so the
second round kept the database.

The view check failed on the early clock-to-output of a few outputs:

.. code-block:: text

   FAIL liberty_SS           3 arcs off: fab_dat[343] early cell_rise from clk_core at 23.04 fF: 459.36 in the view, 456.17 timed, ...
   FAIL liberty_TT           2 arcs off: fab_hdr[30] early cell_rise from clk_core at 23.04 fF: 333.16 in the view, 329.60 timed, ...
   FAIL liberty_FF           4 arcs off: fab_dat[488] early cell_rise from clk_core at 23.04 fF: 274.65 in the view, 271.13 timed, ...

The view puts each added load behind the whole port net, so its error grows
with the net's length. The port buffers of these outputs stood 21 to 31 um
from their pins in the final DEF. They had been at their pins after the
clock tree, and the tree-repair stage moved them: the router's repair moves
cells off the supply rails that sag most, and dont_touch, which has held
the port buffers since commit 956ed48, does not stop that move. Between the
tree stage and the final layout 680 of the 1,307 port buffers moved, 355 of
them by more than 5 um and the farthest by 39.6 um.

Fix
===

Commit a4dc4f5 fixes each port buffer in place (FIRM, as the trunk cells)
beside dont_touch at the start of the tree-repair stage. The stage run again
on run 21's clock tree moved none of the port buffers, and gave +44.2 ps of
setup and +8.0 ps of hold at FF on its own estimate. Run 22 is the build of
that flow.

Other results
=============

The spare check passed on the final layout:

.. code-block:: text

   PASS regions          87 groups in 14 of 14 regions
   PASS mix              1479 cells, 180.1 um2 in 87 groups
   PASS reach            farthest logic cell 18.9 um from a spare of its kind (at most 25.0 um), 67417 logic cells
   PASS inputs_tied      3045 inputs tied, 87 flop clocks on their domain
   PASS outputs_free     no spare output reaches a logic cell or port
   PASS scan_hold        no spare on a chain or counted as a hold cell
   PASS utilization      start 54.0% without spares, 54.5% with them; spares 1.43% of 12589.2 um2 of logic

The test-power runs gave 51.30 mW in shift and 41.89 mW in capture, with
0.761% and 0.632% of VDD drop. Three sign-off DRC draws with seeds 1 to 3
were started on this layout and stopped, unfinished, once the layout was
known to change. Their window files showed that the draws of the release
seed and seeds 1 to 3 place 87, 146, 182 and 211 windows in union, and no
DRC figure of theirs is kept.
