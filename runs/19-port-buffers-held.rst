.. ---------------------------------------------------------------------------
.. 19-port-buffers-held.rst : run 17's build with port buffers held
.. ---------------------------------------------------------------------------

==============================================
Run 19: port buffers held, two ECO rounds
==============================================

In run 17 the setup repair of the tree-repair stage moved fabric output
port buffers off their pins, and the timing views' early clock-to-output
ran up to 2.98 ps late at FF. Commit 956ed48 holds every port buffer with
dont_touch from the tree-repair stage on (1,313 buffers). Run 19 repeated
run 17's build from the tree-repair stage on, at commit 956ed48, which also
has the second ECO round of run 18. The stages up to the clock tree kept
run 17's databases, because their inputs had not changed.

Every port buffer stayed where placement put it (output10728 of
fab_hdr[30] and output10157 of fab_dat[10] at their pins, as in release
1.2). The tree-repair stage kept its setup repair (11,070 changes) and
added 1,761 hold cells. The first ECO round read sign-off's hold at FF of
+2.4 ps, added 57 hold cells and rerouted 117 nets, 2 of them clock nets,
with no router violation. Sign-off's timing of its result gave +7.5 ps at
FF and +67.0 ps of setup at SS, so the second round found no scene to
mend and kept the database.

Sign-off's timing of the final layout (``signoff run --only
slack,electrical``, 1,214 s at 8 jobs) passed both checks.

======== ========== ========== ========== ========== ========== ==========
Mode     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
         (ps)       (ps)       (ps)       (ps)       (ps)       (ps)
======== ========== ========== ========== ========== ========== ==========
func          +67.0     +178.8     +219.0      +40.5      +20.4       +7.5
shift       +1424.3    +1491.3    +1528.0      +37.7      +20.9       +7.5
capture     +1424.3    +1491.3    +1528.0      +37.7      +20.9       +7.5
======== ========== ========== ========== ========== ========== ==========

The worst setup path is now in the core (u_apb_regs.counter[12], +67.0
ps), with the rx group at +77.8 ps. The worst hold end is the write-data
input wd_in[66] of u_slice1.u_bank1.

``make check-views`` passed on the views of the final layout:

.. code-block:: text

   PASS liberty_SS           10565 values, at most 0.79 ps optimistic and 19.59 ps pessimistic; 6000 above 25 fF, up to 5.68 ps optimistic, not judged; ...
   PASS liberty_TT           9686 values, at most 0.73 ps optimistic and 14.05 ps pessimistic; 6000 above 25 fF, up to 5.47 ps optimistic, not judged; ...
   PASS liberty_FF           9727 values, at most 0.73 ps optimistic and 11.50 ps pessimistic; 6000 above 25 fF, up to 5.60 ps optimistic, not judged; ...

``make check-backend`` on sign-off's parasitics of the final layout:

.. code-block:: text

   PASS utilization          start 54.0% (target 54.0%), routed 61.2% (at most 75.0%)
   PASS clock_insertion      at SS: core 313 ps, rx 305 ps (at most 350.0 ps); ...
   PASS clock_skew           largest 27.1 ps, core at SS (at most 80 ps); ...
   PASS test_tree_match      mean insertion apart by SS 8.6, TT 11.0, FF 12.0 ps (at most 30.0 ps)
   NOTE gate_span            177 gates, 6 of them over one spine step (80 um): u_slice2.u_write_gate.u_icg_west 107.5 um, ...
   PASS slvt_share           8.6% of 67723 cells (at most 32%)
   PASS hold_buffer_area     1844 cells, 160.5 um2, 1.26% of 12695.7 um2 (at most 10%)
   PASS cell_count           67723 cells, 1.35 times the planned 50000 (at most 100000)

``make hold-table`` on the same parasitics passed every check:

.. code-block:: text

   PASS hold_cells           1844 hold cells in 865 chains, 8 chains untimed in some sessions
   PASS hold_rows            worst 7.5 ps at func/FF, clk_core, clk_core, register to SRAM, u_slice1.u_bank1.u_macro/wd_in[66]
   PASS signoff_match        worst row and sign-off within 2.0 ps: func/SS 40.5/40.5, func/TT 20.4/20.4, func/FF 7.5/7.5, shift/SS 37.7/37.7, shift/TT 20.9/20.9, shift/FF 7.5/7.5, capture/SS 37.7/37.7, capture/TT 20.9/20.9, capture/FF 7.5/7.5 ps

========================= ============ ============ ============
Figure                    Run 14       Run 17       Run 19
========================= ============ ============ ============
setup SS (ps)             +50.7        +60.9        +67.0
hold FF (ps)              +6.6         +5.9         +7.5
view optimism FF (ps)     0.69         2.98         0.73
view optimism > 25 fF     3.64         14.57        5.68
view pessimism SS (ps)    15.67        15.79        19.59
hold cells                1,845        1,817        1,844
hold cell area (um2)      160.1        158.7        160.5
========================= ============ ============ ============

Not run
=======

Run 19 had no whole sign-off and no clean-checkout build, and of the
project's own checks only the view check, the backend check and the hold
table ran. The views above 25 fF read up to 5.68 ps optimistic, against
3.64 ps in release 1.2, and their pessimism rose to 19.59 ps against the
25 ps that the check allows; neither was traced.
