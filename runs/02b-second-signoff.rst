.. ---------------------------------------------------------------------------
.. 02b-second-signoff.rst : routed layout after the clock net names fix
.. ---------------------------------------------------------------------------

=====================================
Run 03: second routed layout
=====================================

The clock nets made by the trunk builder were renamed to end in ``_net``,
the scan chains were stitched in the order of their clock nets, and the
mesh was put on the bump map (commit 4c28598 and the work-tree state of the grid and chain scripts that
commits bcae698 and e3c4c22 later took up).
``make backend`` rebuilt the layout from the power grid on (6 min 7 s on 6
threads), and a whole sign-off ran on it (``signoff run signoff/frx.toml
-j 8 --out build/signoff/run3``, 41 min 37 s).

Results
=======

The verdict was SIGNOFF FAIL with 27 checks passed. Only two failed, and
neither was timing.

.. code-block:: text

   FAIL  crossings    8 of 11 items passed
         fail unlisted/func: 2600 crossings with no [[crossing]] entry: u_cdc_fifo.entry[4].word[514] (rx) to u_cdc_fifo.beat_par_err (core)
         fail synchroniser/u_cdc_fifo.wr_gray: u_apb_regs.nak_ack_toggle: matches no crossing
         fail qualified/u_cdc_fifo.storage: u_cdc_fifo.storage: matches no crossing
   ERROR record       no runs/signoff.csv yet
   PASS  slack        69 of 69 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.052399 hold_slack_ns=0.008395 power_mw=73.769 utilisation_pct=61.1

The table compares the two routed runs.

============================= ================== ==================
Figure                        Run 02             Run 03
============================= ================== ==================
setup, func SS                -27.2 ps           +52.4 ps
hold, func FF                 -18.4 ps           +8.4 ps
hold, shift and capture FF    -18.4 ps           +11.3 ps
clock-gate tap slew           0.410 ns           within 0.32 ns
parasitics, nets missing      40                 0
netlist checks                stopped            passed
power                         not run            73.8 mW
============================= ================== ==================

The project's own checks on this layout gave the figures below
(``make check-backend`` and ``make check-shift``).

================================= ============================ ========
Check                             Figure                       Limit
================================= ============================ ========
insertion delay at SS             core 422 ps, rx 425 ps       350 ps
skew, worst domain and corner     110.1 ps, core at SS         80 ps
test-mode tree match              15.3 ps at SS                30 ps
SLVT share                        13.3% of 67,489 cells        32%
hold-buffer area                  296.9 um2, 2.38%             10%
worst hold in the hold table      +6.8 ps, func FF apb         0
shift hold, test enables free     +10.1 ps at FF               0
================================= ============================ ========

Diagnosis and fix
=================

- The crossing entries named the FIFO storage and one handshake toggle by
  names that the RTL no longer has. They now name ``u_cdc_fifo.entry[*].word``
  and drop the toggle.
- The IR check passed at 0.65% because the configuration gave no feed
  points, so sign-off fed the grid over every M9 strap. The bump feed points
  are now generated from the final DEF (signoff/frx_power.toml). With them,
  and the crossing entries mended, ``signoff run --only crossings,ir`` on the
  same layout passed both: 11 of 11 crossing items, and a static drop of
  7.0 mV (1.01%) fed at 144 VDD and 121 VSS points.
- The skew of the project's own check is the spread of the register clock
  arrivals of a domain over its whole tree, while sign-off judges skew at
  the port registers (11.6 ps) and passed. Insertion delay and the
  project's skew figure miss their limits, and the tree is the next work.

Unchecked: the layout was built from stage scripts that were being edited
at the time, so its figures are diagnostic and the record of the next run
is the one that stands.
