.. ---------------------------------------------------------------------------
.. 06-bump-fed-grid.rst : clock trees and hold on the bump-fed grid
.. ---------------------------------------------------------------------------

=====================================
Run 06: bump-fed power grid
=====================================

Run 05 met sign-off's slack and electrical checks on the power grid of
commit ec38b5e. This run repeats it unchanged on the bump-fed grid of commits
bcae698 and e3c4c22 (M8 and M9 mesh at a seventh of the bump pitch, M7
straps under every second M9 strap), which changes the placement and the
tracks left to the trunk on M6 and M7.

Results
=======

The table gives the project's checks (``make backend check-backend
check-shift FLOW_DIR=build/be2/run4``) and sign-off's slack and electrical
checks on a copy of the configuration (``--only slack,electrical``).

======================================= ============== ==============
Check                                   Run 05         Run 06
======================================= ============== ==============
insertion at SS, core / rx (ps)         315 / 311      342 / 336
skew, largest (ps)                      27.7           29.9
test trees apart, SS / TT / FF (ps)     7.6 / 7.9 /    14.0 / 8.5 /
                                        7.9            6.1
hold cells (share of cell area)         2.42%          2.44%
cells                                   67,897         67,881
project shift hold, SS / TT / FF (ps)   +48.5 / +29.9  +50.1 / +27.8
                                        / +12.6        / +12.2
router setup at SS / hold at FF (ps)    +45.9 / +14.3  +44.9 / +13.1
sign-off setup, worst (ps)              +51.2          +52.9
sign-off hold, worst (ps)               +12.6          +10.9
sign-off slack items                    69 of 69       69 of 69
sign-off electrical items               19 of 19       19 of 19
======================================= ============== ==============

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 830 s
   PASS  slack        69 of 69 items passed, 833 s
   figures: period_ns=0.8889 setup_slack_ns=0.052891 hold_slack_ns=0.010902

A second run of the same inputs (build/be2/run5) gave the same routed DEF
byte for byte, so the flow is repeatable.

The insertion delay rose by 27 ps. The latest registers are those of one
write-pool entry, whose gate the trunk reaches at 148 ps as before, but
whose tree now takes 190 ps after the gate, against 165 ps in run 05. The
registers of a pool entry spread over 140 um of the die, and the tree
builder's tree across them varies by 20 to 40 ps from one placement to the
next.

Open
====

The insertion delay keeps only 8 ps under the specification's 350 ps. The
spread of the write-pool entries' registers, which placement sets, is the
lever left. Sign-off's clock check was not run.
