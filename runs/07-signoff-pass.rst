.. ---------------------------------------------------------------------------
.. 07-signoff-pass.rst : the layout that passed sign-off
.. ---------------------------------------------------------------------------

=====================================
Run 07: sign-off pass
=====================================

The clock spine with SLVT clock cells, the scan order by clock net, the
bump-fed grid and the clock net names were all committed, and ``make
backend`` rebuilt the layout from the clock tree stage at commit 15f11af.
A whole sign-off then ran at commit ee00762, whose flow inputs are the same
(``signoff run signoff/frx.toml -j 8 --record``, 34 min 8 s).

Results
=======

The verdict was SIGNOFF PASS. The lines below are taken from its report.

.. code-block:: text

   PASS  slack        69 of 69 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       21 of 21 items passed
   PASS  crossings    11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.052891 hold_slack_ns=0.010902 power_mw=74.167 ir_drop_pct=1.008
   SIGNOFF PASS frx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack by mode and corner was the following.

======== ========== ========== ========== ========== ========== ==========
Mode     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
         (ps)       (ps)       (ps)       (ps)       (ps)       (ps)
======== ========== ========== ========== ========== ========== ==========
func     +52.9      +155.9     +208.4     +50.2      +27.7      +12.9
shift    +1429.5    +1491.2    +1524.9    +50.2      +26.7      +10.9
capture  +1429.5    +1491.2    +1524.9    +50.2      +26.7      +10.9
======== ========== ========== ========== ========== ========== ==========

The project's own checks on the same layout all passed.

================================= ============================ ========
Check                             Figure                       Limit
================================= ============================ ========
utilization, start and routed     54.0%, 60.6%                 75%
insertion delay at SS             core 342 ps, rx 336 ps       350 ps
skew, worst domain and corner     29.9 ps, core at SS          80 ps
test-mode tree match              14.0, 8.5, 6.1 ps            30 ps
SLVT share                        8.9% of 67,881 cells         32%
hold-buffer area                  304.3 um2, 2.44%             10%
worst hold in the hold table      +13.1 ps, func FF core       0
shift hold, test enables free     +50.1, +27.8, +12.2 ps       0
scan shift, routed netlist        8 chains, 0 mismatches
four-state reset, routed netlist  no control output unknown
bump feed points                  equal to the final die
================================= ============================ ========

Unchecked: the insertion delay keeps only 8 ps of margin, and the IR drop
of the header-queue stack rests on its SRAM clocks being gated as the
workload gates them.
