.. ---------------------------------------------------------------------------
.. 20-spares-trial.rst : first layout with spare cells, reach missed
.. ---------------------------------------------------------------------------

==================================================
Run 20: first layout with spare cells
==================================================

Run 20 built the whole flow with the first spares stage (commit 04a9824,
with the scan checks of commit 176828c), from synthesis on, in a build
folder of its own, and ran the whole sign-off with ``--record`` on the
result. The stage planned groups to 20 um and placed 81 groups (1,377
cells, 167.7 um2, 1.43% of the logic).

The first ECO round read sign-off's hold at FF below the 6 ps target, added
42 hold cells and rerouted 107 nets, 15 of them clock nets; sign-off's
timing of its result met the target, so the second round kept the
database. The whole sign-off of the final layout gave SIGNOFF PASS with 28
checks passed.

========================= ============ ============
Figure                    Run 19       Run 20
========================= ============ ============
spare groups              none         81
setup SS (ps)             +67.0        +36.9
hold FF (ps)              +7.5         +7.5
cell area (um2)           12,696       12,734
power (mW)                --           79.4
wire length (um)          --           753,781
drc markers               --           0
========================= ============ ============

The worst setup path ran from the fabric input fab_hdr_ready to
u_fab_out.ahead[5], +36.9 ps at SS, 30.1 ps below run 19. Run 19 had no
whole sign-off, so its power and wire length are not given.

The spare check failed on one item:

.. code-block:: text

   FAIL reach                rx_trunk_33 26.6 um from the nearest AO22 spare (at most 25 um)

Every other logic cell lay within 21.3 um of a spare of each kind. The cell
is the first buffer of the rx clock trunk, beside the rx clock pin at
(3.19, 12.15) um, in the corner of the south pin strip, where no group may
stand. The tree builder adds the trunk after the spares stage, so the stage
had not counted it among the cells to reach.

Fix
===

Commit 34df4d4 plans groups to 18 um and counts the three clock tree roots
at the west clock pins among the cells to reach. On the frozen netlist the
stage then places 87 groups (1,479 cells, 180.1 um2, 1.53% of the logic),
and a trial placement with cells planted at the roots put every one within
18.9 um of a spare of each kind. Run 21 is the build of that flow.

Not run
=======

The project's own checks other than the spare check did not finish before
the machine stopped, and the run's logs were lost with it; the figures
above are those of its sign-off record and of the notes taken during the
run. Its layout was not kept and has no picture.
