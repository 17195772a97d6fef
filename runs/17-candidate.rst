.. ---------------------------------------------------------------------------
.. 17-candidate.rst : clean-checkout build of d1f4e90, not declared
.. ---------------------------------------------------------------------------

==============================================
Run 17: clean-checkout build of commit d1f4e90
==============================================

Commit d1f4e90 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran from there as for a release: synthesis, every
layout stage, the ECO stage with its sign-off timing run, the hand-off
views, the GDS, the whole sign-off with ``--record``, and every check of
the project's own. It took 1 h 57 min (7,020 s). The whole sign-off gave
SIGNOFF PASS and all ten steps passed.

The build was meant as release 1.3. It was not declared a release, because
two of its figures fall behind release 1.2 (run 14), which stays the
hand-off:

- Hold at FF is +5.9 ps in every mode, 0.1 ps under the 6 ps that the
  block keeps for flat timing at the chip. The end is the write-data input
  wd_in[74] of u_slice0.u_bank1, from u_slice0.wr_data_q[74]. It read
  +7.6 ps at sign-off before the ECO stage, which left it alone, and
  +5.9 ps after the stage's incremental route, which gave new wires to 151
  nets, 40 of them clock nets.
- The tree-repair stage kept its setup repair this time, and that repair
  moved fabric output port buffers away from their pins, output10728 of
  fab_hdr[30] by 17.4 um in x and 10.8 um in y, output10157 of fab_dat[10]
  by 11.0 um in x and 3.5 um in y. The timing views' early clock-to-output of those ports then
  ran late by up to 2.98 ps at FF, against the 3 ps that the view check
  allows and 0.69 ps in release 1.2, and by up to 14.57 ps above 25 fF of
  load, which the check does not judge.

Changes tried
=============

The build differs from release 1.2 by the changes of runs 15 and 16: the
ECO stage fails a scene on sign-off's figures as well as its own reading,
counts every rerouted net and keeps the wires of threshold-only changes,
and the tree-repair and global-route stages repair setup with no margin.
Its gate copies are those of release 1.2.

========================= ============ ============
Figure                    Run 14       Run 17
========================= ============ ============
setup SS before ECO (ps)  +50.7        +60.9
hold FF before ECO (ps)   +2.4         +2.3
ECO cells added           42           44
nets rerouted by ECO      84 counted   151 (40 clock)
setup SS (ps)             +50.7        +60.9
hold FF (ps)              +6.6         +5.9
hold cells                1,845        1,817
hold cell area (um2)      160.1        158.7
cell area (um2)           12,572       12,669
SLVT share                10.5%        7.4%
insertion core / rx (ps)  311 / 305    313 / 306
skew (ps)                 25.2         28.4
least SRAM clock lead     13.1         10.3
power (mW)                80.3         80.2
view optimism, FF (ps)    0.69         2.98
========================= ============ ============

The tree-repair stage kept 11,317 changes of its setup repair, which
release 1.2 had taken back, and the global-route stage 11,601. Setup at SS
rose by 10.2 ps. Five gated trees spanned more than a spine step, the
widest 105.0 um behind u_slice2.u_write_gate.u_icg_west (check-backend's
note).

Stage times
===========

=================== ========
Step                Time (s)
=================== ========
15_signoff_timing        951
12_cts_repair            156
13_groute                150
16_eco                   128
14_droute                 77
9_repair                  33
7_gpl                     32
11_cts                    21
=================== ========

Sign-off
========

The verdict was SIGNOFF PASS (27 checks passed; lock, frozen, antenna,
rebuilt, levels, faults and record not applicable). Its figures line:

.. code-block:: text

   figures: bench_release_latency_cycles=16 bench_cycles_per_flit=3.998 synth_cells=55471 die_area_um2=41872 core_area_um2=40016 cell_area_um2=12669 wire_length_um=7.4935e+05 power_mw=80.208 period_ns=0.8889 setup_slack_ns=0.060868 hold_slack_ns=0.005866 timed_endpoints=1.1991e+05 exceptions=19 excepted_endpoints=5454 max_delays_ns=0.8889
   SIGNOFF PASS frx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

======== ========== ========== ========== ========== ========== ==========
Mode     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
         (ps)       (ps)       (ps)       (ps)       (ps)       (ps)
======== ========== ========== ========== ========== ========== ==========
func          +60.9     +166.0     +214.2      +38.6      +19.6       +5.9
shift       +1389.4    +1468.7    +1514.5      +32.0      +19.6       +5.9
capture     +1389.4    +1468.7    +1514.5      +32.0      +19.6       +5.9
======== ========== ========== ========== ========== ========== ==========

The figures that ``--record`` wrote to runs/signoff.csv in the build's
checkout were not committed, because the build is no release; the file
keeps those of release 1.2.

Own checks
==========

Every own check passed. The lines that differ most from release 1.2:

.. code-block:: text

   PASS hold_buffer_area     1817 cells, 158.7 um2, 1.25% of 12668.6 um2 (at most 10%)
   NOTE gate_span            177 gates, 5 of them over one spine step (80 um): u_slice2.u_write_gate.u_icg_west 105.0 um, ...
   PASS hold_rows            worst 5.9 ps at func/FF, clk_core, clk_core, register to SRAM, u_slice0.u_bank1.u_macro/wd_in[74]
   PASS advance   every clock pin ahead of its registers, least advance 10.3 ps (u_slice2.u_bank1.u_macro/clk at SS)
   PASS liberty_FF           9351 values, at most 2.98 ps optimistic and 6.90 ps pessimistic; 6000 above 25 fF, up to 12.29 ps optimistic, not judged; ...
   10 passed, 0 failed

The hold table's worst func rows at FF were these:

.. code-block:: text

   func     FF     clk_core   clk_core   register to SRAM           5.9    172     13.65  u_slice0.u_bank1.u_macro/wd_in[74]
   func     FF     clk_core   clk_core   scan hop                   8.0    162     12.39  u_wr_pool.g_entry[1].data[5]$_DFF_P_/SI
   func     FF     clk_rx     clk_rx     scan hop                   8.3     42      3.15  u_cdc_fifo.entry[0].word[168]$_DFFE_PP_/SI
   func     FF     rx_*       clk_rx     port to register          35.3   1398    125.88  u_rx_in.in_beat[0]$_DFF_P_/D

What follows
============

Neither miss fails a check: sign-off judges hold against zero, and the
block's 6 ps target is the ECO stage's, which does not time its own
result. Two changes followed the build, and neither has had a
clean-checkout build yet. The ECO stage runs a second round on sign-off's
timing of the first round's layout (commit 9e84808, run 18). The port
buffers are held with dont_touch from the tree-repair stage on (commit
956ed48, run 19). On run 17's clock tree, the tree-repair stage with the
buffers held kept all 1,313 port buffers at their pins and added 1,761
hold cells.
