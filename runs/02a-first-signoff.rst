.. ---------------------------------------------------------------------------
.. 02a-first-signoff.rst : first routed layout and whole sign-off
.. ---------------------------------------------------------------------------

=====================================
Run 02: first routed layout
=====================================

The first full pass took the placed design of commit 004e089 through the
clock trunk and trees, repair of every mode and corner, global and detailed
routing, fill, the ECO stage and the final views (``make backend``, 6 min 19 s
on 8 threads), and then through a whole sign-off at commit ade066b
(``signoff run signoff/frx.toml -j 8``, 37 min 28 s).

Results
=======

The sign-off verdict was SIGNOFF FAIL, with 18 checks passed. The lines
below are taken from its report.

.. code-block:: text

   FAIL  slack        59 of 69 items passed
         fail setup/func/SS: -0.027158 ns, fab_dat_ready to u_fab_out.ahead[6]/D; 11 of 39073 endpoints miss
         fail hold/func/FF: -0.018375 ns, u_cdc_fifo.beat_data[123]/QN to u_wr_pool.g_entry[2].data[102]/SI; 1109 of 39056 endpoints miss
   FAIL  electrical   10 of 19 items passed
         fail slew/func/SS: 5 pins over; worst core_gate_tap_south5/A 0.3974 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed
         fail SS: 40 of 84361 loaded nets have no or partial parasitics: apb_tap_west, apb_trunk_centre, ...
   ERROR rtl, equiv, structure, crossings, gatesim, power, ir
         yosys: Cannot add cell `\apb_tap_west' because a signal with the same name was already created
   ERROR record       no runs/signoff.csv yet
   PASS  lock design bench coverage mutants size placement grid macros routing
         drc lvs corners clocks sdc constrained exceptions goals

The project's own checks on the same layout (``make check-backend``) gave
the figures below.

================================= ============================ ========
Check                             Figure                       Limit
================================= ============================ ========
utilization, start and routed     54.0%, 60.7%                 75%
insertion delay at SS             core 391 ps, rx 388 ps       350 ps
skew, worst domain and corner     59.5 ps, core at SS          80 ps
test-mode tree match              40.7 ps at every corner      30 ps
SLVT share                        7.5% of 68,999 cells         32%
hold-buffer area                  342.5 um2, 2.74%             10%
worst hold in the hold table      +13.0 ps, func FF core       0
================================= ============================ ========

Diagnosis
=========

- The trunk builder gave each tap net the name of its tap cell. The netlist
  readers of sign-off refuse a net and a cell of one name, so every check
  that reads the final netlist stopped, and the extraction left those 40
  nets without parasitics. Fix: clock nets made by the trunk builder end in
  ``_net`` (commit after this run).
- The router's timer and sign-off's timer disagree on the long trunk nets,
  so a tree balanced on the router's numbers shows more skew in sign-off.
  The hold misses at FF are scan hops into the clock-gated pool entries,
  whose gated clock arrives late.
- The feed net of the clock-gate taps is too long, which gives the five
  slew misses.
- The setup miss is the fabric ready input, 480 ps into the period, through
  two multiplexer levels into the header-ahead counter.

Not checked in this run: IR drop and power (stopped by the netlist error),
and the bump feed points, which the configuration did not yet give.
