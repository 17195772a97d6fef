.. ---------------------------------------------------------------------------
.. 04-slvt-clock-cells.rst : SLVT clock cells and direct gate branches
.. ---------------------------------------------------------------------------

=================================
Run 04: SLVT clock cells
=================================

Run 03 left the insertion delay at 370 ps on core and 365 ps on rx at SS.
The latest registers sat behind the write-pool, slice and parser clock gates,
whose trees take 135 to 210 ps after the gate, so the trunk had to reach the
gates sooner.

Cause and fix
=============

Three changes cut the delay to the gates and through them.

- The spine step is 80 um, so that a spine cell stands within reach of the
  parser's gates at the east end.
- A spine cell's clock gates hang on a branch cell of their own and are
  driven without further levels. Gates within 30 um of each other, four or
  more, share one trunk cell at their centre (the twelve write-pool gates
  are one such group).
- The trunk cells, the tree buffers and the clock gates are SLVT. An LVT
  spine stage of 90 um took about 50 ps at SS, an SLVT stage of 80 um about
  40 ps. The clock cells add about 1,000 SLVT cells, and the share stays at
  9.3% against 32%.

On the placement estimates of the CTS stage the latest register came at
366.7 ps in run 03, 358.7 ps with the 80 um step and the direct gate
branches, 332.7 ps with an SLVT trunk, 330.0 ps with SLVT tree buffers as
well and 315.4 ps with SLVT clock gates. Other slew targets for the tree
builder (-max_slew 30 to 60), other cluster sizes, a buffer distance and a
tree of taps behind each gate were all slower, by 5 to 100 ps.

The check script measured skew and the test-tree match at TT and FF with the
SS arrivals, because a pin's arrival property is the latest over all scenes.
It now takes each register's clock arrival in each scene from the hold paths
that end at it. Three reset-synchronizer first stages, whose inputs are
tied, have no such path and are named in the result.

Results
=======

The table gives the project's checks (``make check-backend check-shift
FLOW_DIR=build/be2/run2``) and sign-off's slack, electrical and clock checks
(``signoff run`` on a copy of the configuration, ``--only
slack,electrical,clocks``).

======================================= ============ ============
Check                                   Run 03       Run 04
======================================= ============ ============
insertion at SS, core / rx (ps)         370 / 365    314 / 312
skew, largest (ps)                      35.2         25.1
test trees apart, SS / TT / FF (ps)     not checked  7.7 / 8.1 / 8.0
hold cells (share of cell area)         2.53%        2.12%
cells                                   67,927       67,444
project shift hold, SS / TT / FF (ps)   not run      +1.3 / -9.5 / -14.0
sign-off setup, func SS (ps)            not run      pass
sign-off hold, func SS / TT / FF        not run      pass
sign-off hold, shift and capture FF     not run      -8.7 ps, 22 ends
sign-off removal, shift and capture FF  not run      -6.3 ps, 2 ends
sign-off clock slew                     not run      pass
======================================= ============ ============

Sign-off's failing ends are all test-mode inputs into apb registers:
``scan_in[0]`` into ``u_apb_regs.nak_register[15]``, ``apb_paddr`` into
``u_apb_regs.req_register`` and ``rst_apb_n`` into its reset synchronizer.

.. code-block:: text

   fail hold/shift/FF: -0.008692 ns (at least 0), scan_in[0] to
        u_apb_regs.nak_register[15]$_DFFE_PP_/SI; 22 of 39077 endpoints miss
   fail removal/shift/FF: -0.006282 ns (at least 0), rst_apb_n to
        u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_/RESETN

Open
====

In sign-off the mean core register in shift mode came at 237 ps at SS and
160 ps at FF, and the apb registers, whose tree is padding alone, at 297 and
198 ps, while the router put both near 300 ps at SS. Run 05 traced this to
the trunk nets' names. Sign-off's clock check had not finished after
45 minutes and was stopped.
