.. ---------------------------------------------------------------------------
.. 14-release.rst : clean-checkout build and sign-off of release 1.2
.. ---------------------------------------------------------------------------

================================
Run 14: release 1.2
================================

Commit c5c9f65 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran from there with an empty home folder: synthesis,
every layout stage, the ECO stage with its sign-off timing run, the
hand-off views, the GDS, the whole sign-off with ``--record``, and then
every check of the project's own side by side. It took 2 h 1 min (7,284 s)
on the 15 cores of the build machine. The whole sign-off gave SIGNOFF
PASS, and all ten steps that ``make signoff`` counts (the sign-off and
nine own checks) passed.

The release differs from release 1.1 (run 11) by three flow changes, which
run 13 tried first. The tree-repair and global-route stages mend only the
hold ends that miss their margins, the flow's test scene times no hold from
scan_en and test_mode, which every sign-off mode holds constant, and the
ECO stage holds every end to 6 ps of hold on sign-off's parasitics. The filled layout and the layout after the
ECO stage were the same, byte for byte, as those of run 13 (the DEFs of
15_fill and 16_eco had the same MD5 sums), so the flow repeated exactly.

Global routing left no edge without a free track, and detailed routing
left no violation. The ECO stage read sign-off's timing of the filled
layout, whose hold at FF was +2.4 ps in every mode, under the block's
target of 6 ps. It found 38 ends under its repair margin of 8 ps, added 42
hold cells, changed no other cell and routed 84 nets again with no router
violation.

The layout took 1,845 hold cells (160.1 um2, 1.27% of the cell area)
against 3,592 (313.1 um2, 2.45%) in release 1.1. The rx inputs took 1,406
of them against 2,169, the SRAM inputs 180 against 478, and the scan hops
of the core and rx trees 210 against 691 (hold table, FF rows). No hold
cell stands on the scan_en net any more. The cell area fell from 12,776 to
12,572 um2 and the placed cells from 68,884 to 67,403.

Stage times
===========

The table gives the wall time of the longer steps, from the run's logs.

=================== ========
Step                Time (s)
=================== ========
15_signoff_timing       1019
12_cts_repair            182
13_groute                137
16_eco                   114
14_droute                 81
7_gpl                     30
9_repair                  21
11_cts                    19
17_view_TT                15
17_view_SS                14
=================== ========

Sign-off
========

The verdict was SIGNOFF PASS. The lines below are taken from its report,
but for the line of the lock check, which was not applicable.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  bench        14 of 14 items passed, 160 s
   PASS  crossings    11 of 11 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 673 s
   PASS  lvs          7 of 7 items passed, 804 s
   PASS  grid         7 of 7 items passed, 1027 s
   PASS  gatesim      18 of 18 items passed, 1153 s
   PASS  parasitics   3 of 3 items passed, 1177 s
   PASS  electrical   19 of 19 items passed, 1178 s
   PASS  corners      14 of 14 items passed, 1184 s
   PASS  slack        69 of 69 items passed, 1186 s
   PASS  power        5 of 5 items passed, 1371 s
   PASS  macros       11 of 11 items passed, 1424 s
   PASS  rtl          7 of 7 items passed, 1444 s
   PASS  ir           2 of 2 items passed, 2227 s
   PASS  routing      6 of 6 items passed, 2349 s
   PASS  drc          3 of 3 items passed, 2911 s
   PASS  mutants      2 of 2 items passed, 2921 s
   PASS  exceptions   3 of 3 items passed, 3502 s
   PASS  clocks       21 of 21 items passed, 3504 s
   PASS  constrained  26 of 26 items passed, 3504 s
   PASS  sdc          34 of 34 items passed, 3508 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_release_latency_cycles=16 bench_cycles_per_flit=3.998 synth_cells=55471 die_area_um2=41872 core_area_um2=40016 cell_area_um2=12572 wire_length_um=7.5466e+05 power_mw=80.321 period_ns=0.8889 setup_slack_ns=0.05071 hold_slack_ns=0.00662 timed_endpoints=1.1991e+05 exceptions=19 excepted_endpoints=5454 max_delays_ns=0.8889
   SIGNOFF PASS frx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack by mode and corner was the following. Setup is the least
of the setup, output setup and recovery items, and hold the least of the
hold, output hold and removal items.

======== ========== ========== ========== ========== ========== ==========
Mode     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
         (ps)       (ps)       (ps)       (ps)       (ps)       (ps)
======== ========== ========== ========== ========== ========== ==========
func          +50.7     +156.2     +200.2      +40.3      +20.6       +6.6
shift       +1409.2    +1483.2    +1524.5      +37.2      +21.2       +6.6
capture     +1409.2    +1483.2    +1524.5      +37.2      +21.2       +6.6
======== ========== ========== ========== ========== ========== ==========

Own checks
==========

The lines below are the verdicts of the own checks on the same layout, as
``make signoff`` printed them. The rows of each scan chain are left out.

.. code-block:: text

   ==== check-power-sources
   ==== check-backend
   PASS utilization          start 54.0% (target 54.0%), routed 60.9% (at most 75.0%)
   PASS clock_insertion      at SS: core 311 ps, rx 305 ps (at most 350.0 ps); 3 registers without a timed input left out: u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_
   PASS clock_skew           largest 25.2 ps, core at SS (at most 80 ps); 3 registers without a timed input left out: u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_
   PASS test_tree_match      mean insertion apart by SS 7.9, TT 10.4, FF 11.4 ps (at most 30.0 ps)
   PASS slvt_share           10.5% of 67403 cells (at most 32%)
   PASS hold_buffer_area     1845 cells, 160.1 um2, 1.27% of 12572.0 um2 (at most 10%)
   PASS cell_count           67403 cells, 1.35 times the planned 50000 (at most 100000)
   ==== check-shift
   PASS scan_clocks          18885 scan flops and 2 lockup latches
   PASS shift_hold_SS        worst 40.3 ps at u_wr_pool.g_entry[8].data[457]$_DFF_P_/SI
   PASS shift_hold_TT        worst 21.2 ps at u_wr_pool.g_entry[8].data[457]$_DFF_P_/SI
   PASS shift_hold_FF        worst 6.6 ps at u_wr_pool.g_entry[1].data[11]$_DFF_P_/SI
   ==== hold-table
   PASS sessions             9 sessions on the parasitics in /var/cache/calima-frx/release12/build/signoff/frx
   PASS paths                240 rows in 9 sessions, paths found in 245 s at most
   PASS coverage             the worst hold path of every endpoint lies in a row
   PASS hold_cells           1845 hold cells in 853 chains, 8 chains untimed in some sessions
   PASS test_pins            no hold path from scan_en or test_mode in 9 sessions
   PASS hold_rows            worst 6.6 ps at func/FF, clk_core, clk_core, scan hop, u_wr_pool.g_entry[1].data[11]$_DFF_P_/SI
   PASS signoff_match        worst row and sign-off within 2.0 ps: func/SS 40.3/40.3, func/TT 20.6/20.6, func/FF 6.6/6.6, shift/SS 37.2/37.2, shift/TT 21.2/21.2, shift/FF 6.6/6.6, capture/SS 37.2/37.2, capture/TT 21.2/21.2, capture/FF 6.6/6.6 ps
   PASS signoff_kinds        24 figures of sign-off, each within 0.00 ps
   ==== macro-clocks
   PASS figures   10 SRAMs, 12 clock pins, every figure read at SS, TT, FF
   PASS registers every clock pin has registers behind its inputs
   PASS advance   every clock pin ahead of its registers, least advance 13.1 ps (u_slice2.u_bank1.u_macro/clk at SS)
   ==== hold-regions
   PASS regions      14 regions, SRAM band from 58.6 um, 8 south columns
   PASS hold_cells   1845 cells, 160.1 um2
   PASS utilization  highest channel2 62.7% (at most 90%)
   ==== check-views
   PASS views                11 files in build/flow/final
   PASS netlist              67413 cells as in the DEF, 502663 fill and tap cells left out
   PASS lef_size             LEF 289.332 x 144.720 um, die 289.332 x 144.720 um
   PASS lef_pins             1337 pins as in the DEF, 1335 in the pin file's edge, layer and order
   PASS liberty_corners      3000 clock-to-output arcs grow from FF to SS
   PASS sdc_func             reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_func         the project's commands, 2622 port delays
   PASS sdc_shift            reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_shift        the project's commands, 2664 port delays
   PASS sdc_capture          reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_capture      the project's commands, 2664 port delays, reference registers apart by test SS 0.031 ps, test TT 0.030 ps, test FF 0.030 ps
   PASS liberty_SS           10528 values, at most 0.78 ps optimistic and 15.67 ps pessimistic; 6000 above 25 fF, up to 3.37 ps optimistic, not judged; not judged: 3 min_pulse_width, 3 minimum_period, 3 min_clock_tree_path, 3 max_clock_tree_path, 4 combinational
   PASS liberty_TT           9662 values, at most 0.74 ps optimistic and 10.52 ps pessimistic; 6000 above 25 fF, up to 3.30 ps optimistic, not judged; not judged: 3 min_pulse_width, 3 minimum_period, 3 min_clock_tree_path, 3 max_clock_tree_path, 4 combinational
   PASS liberty_FF           9693 values, at most 0.69 ps optimistic and 7.95 ps pessimistic; 6000 above 25 fF, up to 3.64 ps optimistic, not judged; not judged: 3 min_pulse_width, 3 minimum_period, 3 min_clock_tree_path, 3 max_clock_tree_path, 4 combinational
   ==== signoff-scan
   SCAN SHIFT PASS: 8 chains, 18885 scan flops, 4786 shift cycles
   ==== signoff-xcheck
   PASS reset-xcheck on the RTL and on build/flow/final/frx.v
   10 passed, 0 failed

The sessions line above quotes the build machine's resolved path of the
checkout's build/signoff/frx, as the hold table printed it then. From
release 1.3.1 on it prints the path inside the checkout.

Hold table
==========

``make hold-table`` gave the table below, one row for each mode, corner,
launch and capture tree and path class, with the hold cells behind the row.
Capture gives the same rows as shift and is left out here.

.. code-block:: text

   mode     corner launch     capture    class                 slack_ps  cells  area_um2  endpoint
   func     SS     clk_core   clk_core   scan hop                  40.3    167     12.84  u_wr_pool.g_entry[8].data[457]$_DFF_P_/SI
   func     SS     clk_rx     clk_rx     scan hop                  43.3     43      3.25  u_cdc_fifo.entry[3].word[26]$_DFFE_PP_/SI
   func     SS     apb_*      clk_apb    port to register          44.0     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   func     SS     clk_rx     clk_rx     register to register      55.8      0      0.00  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   func     SS     clk_apb    clk_apb    register to register      56.9      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   func     SS     clk_core   clk_core   register to register      56.9      0      0.00  u_wr_pool.g_entry[1].data[364]$_DFF_P_/D
   func     SS     clk_apb    clk_apb    scan hop                  58.9      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   func     SS     clk_core   clk_core   register to SRAM          61.8    180     14.11  u_slice0.u_bank1.u_macro/wd_in[6]
   func     SS     rx_*       clk_rx     port to register          67.0   1406    125.77  u_rx_in.in_data[1]$_DFF_P_/D
   func     SS     fab_*      clk_core   port to register          84.9      2      0.15  u_fab_out.header_full$_SDFF_PP0_/D
   func     SS     clk_core   clk_core   SRAM to register         133.0      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   func     SS     clk_apb    clk_rx     scan hop                 138.7      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   func     SS     clk_apb    apb_*      register to port         143.9      0      0.00  apb_prdata[26]
   func     SS     clk_core   fab_*      register to port         146.3      0      0.00  fab_dat[84]
   func     SS     clk_core   clk_core   register to gate         172.9      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   func     SS     clk_core   tx_*       register to port         176.4      0      0.00  tx_fc_hdr[1]
   func     TT     apb_*      clk_apb    port to register          20.6     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   func     TT     clk_core   clk_core   scan hop                  21.2    167     12.84  u_wr_pool.g_entry[8].data[457]$_DFF_P_/SI
   func     TT     clk_rx     clk_rx     scan hop                  22.8     43      3.25  u_cdc_fifo.entry[0].word[210]$_DFFE_PP_/SI
   func     TT     clk_core   clk_core   register to SRAM          26.5    180     14.11  u_slice0.u_bank1.u_macro/wd_in[6]
   func     TT     clk_core   clk_core   register to register      33.1      0      0.00  u_wr_pool.g_entry[1].data[364]$_DFF_P_/D
   func     TT     clk_apb    clk_apb    scan hop                  34.8      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   func     TT     clk_rx     clk_rx     register to register      35.4      0      0.00  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   func     TT     clk_apb    clk_apb    register to register      36.7      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   func     TT     rx_*       clk_rx     port to register          47.1   1406    125.77  u_rx_in.in_data[1]$_DFF_P_/D
   func     TT     fab_*      clk_core   port to register          63.4      2      0.15  u_fab_out.header_full$_SDFF_PP0_/D
   func     TT     clk_apb    clk_rx     scan hop                  73.4      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   func     TT     clk_apb    apb_*      register to port          94.5      0      0.00  apb_prdata[26]
   func     TT     clk_core   fab_*      register to port         101.1      0      0.00  fab_dat[84]
   func     TT     clk_core   clk_core   register to gate         116.6      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   func     TT     clk_core   tx_*       register to port         118.3      0      0.00  tx_fc_hdr[1]
   func     TT     clk_core   clk_core   SRAM to register         139.3      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   func     FF     clk_core   clk_core   scan hop                   6.6    167     12.84  u_wr_pool.g_entry[1].data[11]$_DFF_P_/SI
   func     FF     clk_core   clk_core   register to SRAM           7.0    180     14.11  u_slice0.u_bank1.u_macro/wd_in[36]
   func     FF     clk_rx     clk_rx     scan hop                   8.3     43      3.25  u_cdc_fifo.entry[0].word[29]$_DFFE_PP_/SI
   func     FF     apb_*      clk_apb    port to register          10.2     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   func     FF     clk_core   clk_core   register to register      13.8      0      0.00  u_wr_pool.g_entry[1].data[364]$_DFF_P_/D
   func     FF     clk_apb    clk_apb    scan hop                  19.7      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   func     FF     clk_rx     clk_rx     register to register      21.2      0      0.00  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   func     FF     clk_apb    clk_apb    register to register      21.7      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   func     FF     rx_*       clk_rx     port to register          34.8   1406    125.77  u_rx_in.in_data[1]$_DFF_P_/D
   func     FF     clk_apb    clk_rx     scan hop                  36.2      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   func     FF     fab_*      clk_core   port to register          47.4      2      0.15  u_fab_out.header_full$_SDFF_PP0_/D
   func     FF     clk_apb    apb_*      register to port          66.4      0      0.00  apb_prdata[26]
   func     FF     clk_core   fab_*      register to port          76.6      0      0.00  fab_dat[84]
   func     FF     clk_core   clk_core   register to gate          85.3      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   func     FF     clk_core   tx_*       register to port          87.4      0      0.00  tx_fc_hdr[1]
   func     FF     clk_core   clk_core   SRAM to register         142.9      0      0.00  u_slice0.rd_data[80]$_DFF_P_/D
   shift    SS     rx_*       clk_rx     port to register          37.2   1406    125.77  u_rx_in.in_data[1]$_DFF_P_/D
   shift    SS     clk_core   clk_core   scan hop                  40.3    167     12.84  u_wr_pool.g_entry[8].data[457]$_DFF_P_/SI
   shift    SS     clk_rx     clk_rx     scan hop                  43.3     43      3.25  u_cdc_fifo.entry[3].word[26]$_DFFE_PP_/SI
   shift    SS     apb_*      clk_apb    port to register          44.5     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   shift    SS     scan_in    clk_apb    port to register          47.3      2      0.17  u_apb_regs.nak_register[7]$_DFFE_PP_/SI
   shift    SS     clk_core   clk_rx     crossing                  47.7      0      0.00  u_cdc_fifo.u_core_busy_sync.stage1$_DFF_P_/D
   shift    SS     clk_core   clk_apb    crossing                  49.8      0      0.00  u_apb_regs.u_ack_sync.stage1$_DFF_P_/D
   shift    SS     rst_apb_n  clk_apb    port to register          50.7      5      0.36  u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    SS     clk_apb    clk_core   crossing                  55.6      1      0.10  u_apb_regs.u_req_sync.stage1$_DFF_P_/D
   shift    SS     scan_in    clk_rx     port to register          55.7      2      0.17  u_rx_crc.state[63]$_DFFE_PP_/SI
   shift    SS     clk_rx     clk_rx     register to register      55.8      0      0.00  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   shift    SS     scan_in    clk_core   port to register          56.7      1      0.10  u_wr_pool.g_entry[9].data[503]$_DFF_P_/SI
   shift    SS     clk_apb    clk_apb    register to register      56.9      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   shift    SS     clk_core   clk_core   register to register      56.9      0      0.00  u_wr_pool.g_entry[1].data[364]$_DFF_P_/D
   shift    SS     rst_core_n clk_core   port to register          57.4     10      0.73  u_clocking.u_core_reset_sync.stage2_n$_DFF_PN0_/RESETN
   shift    SS     clk_apb    clk_apb    scan hop                  58.9      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   shift    SS     rst_rx_n   clk_rx     port to register          59.3      5      0.36  u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    SS     clk_core   clk_core   register to SRAM          61.8    180     14.11  u_slice0.u_bank1.u_macro/wd_in[6]
   shift    SS     fab_*      clk_core   port to register          63.9      2      0.15  u_fab_out.header_full$_SDFF_PP0_/D
   shift    SS     clk_rx     clk_core   crossing                  81.4      0      0.00  u_cdc_fifo.beat_data[38]$_DFFE_PP_/D
   shift    SS     rst_core_n clk_apb    port to register          95.5      0      0.00  u_apb_regs.u_core_reset_sync.stage1$_DFF_P_/D
   shift    SS     clk_core   fab_*      register to port         127.3      0      0.00  fab_dat[84]
   shift    SS     clk_core   clk_core   SRAM to register         133.0      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   shift    SS     clk_apb    apb_*      register to port         143.4      0      0.00  apb_prdata[26]
   shift    SS     clk_core   tx_*       register to port         157.4      0      0.00  tx_fc_hdr[1]
   shift    SS     rst_apb_n  clk_core   port to register         160.6      0      0.00  u_apb_regs.u_apb_reset_sync.stage1$_DFF_P_/D
   shift    SS     clk_core   clk_core   register to gate         172.9      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   shift    SS     clk_core   scan_out   register to port         203.2      0      0.00  scan_out[2]
   shift    SS     clk_rx     scan_out   register to port         219.8      0      0.00  scan_out[0]
   shift    SS     rst_core_n fab_*      port to port             225.1      0      0.00  fab_hdr_valid
   shift    SS     clk_rx     clk_core   scan hop                5108.6      0      0.00  u_slice0.rd_data[70]$_DFF_P_/SI
   shift    SS     clk_apb    clk_rx     scan hop                5138.7      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   shift    TT     clk_core   clk_core   scan hop                  21.2    167     12.84  u_wr_pool.g_entry[8].data[457]$_DFF_P_/SI
   shift    TT     rx_*       clk_rx     port to register          21.6   1406    125.77  u_rx_in.in_data[1]$_DFF_P_/D
   shift    TT     clk_rx     clk_rx     scan hop                  22.8     43      3.25  u_cdc_fifo.entry[0].word[210]$_DFFE_PP_/SI
   shift    TT     clk_core   clk_rx     crossing                  24.6      0      0.00  u_cdc_fifo.u_core_busy_sync.stage1$_DFF_P_/D
   shift    TT     apb_*      clk_apb    port to register          26.5     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   shift    TT     clk_core   clk_core   register to SRAM          26.5    180     14.11  u_slice0.u_bank1.u_macro/wd_in[6]
   shift    TT     clk_apb    clk_core   crossing                  27.7      1      0.10  u_apb_regs.u_req_sync.stage1$_DFF_P_/D
   shift    TT     clk_core   clk_apb    crossing                  29.0      0      0.00  u_apb_regs.u_ack_sync.stage1$_DFF_P_/D
   shift    TT     scan_in    clk_apb    port to register          32.0      2      0.17  u_apb_regs.nak_register[7]$_DFFE_PP_/SI
   shift    TT     rst_apb_n  clk_apb    port to register          33.0      5      0.36  u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    TT     clk_core   clk_core   register to register      33.1      0      0.00  u_wr_pool.g_entry[1].data[364]$_DFF_P_/D
   shift    TT     clk_apb    clk_apb    scan hop                  34.8      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   shift    TT     clk_rx     clk_rx     register to register      35.4      0      0.00  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   shift    TT     rst_rx_n   clk_rx     port to register          35.8      5      0.36  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/RESETN
   shift    TT     clk_apb    clk_apb    register to register      36.7      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   shift    TT     rst_core_n clk_core   port to register          38.4     10      0.73  u_clocking.u_core_reset_sync.stage2_n$_DFF_PN0_/RESETN
   shift    TT     scan_in    clk_rx     port to register          38.7      2      0.17  u_rx_crc.state[63]$_DFFE_PP_/SI
   shift    TT     scan_in    clk_core   port to register          41.2      1      0.10  u_wr_pool.g_entry[3].data[370]$_DFF_P_/SI
   shift    TT     fab_*      clk_core   port to register          42.9      2      0.15  u_fab_out.header_full$_SDFF_PP0_/D
   shift    TT     clk_rx     clk_core   crossing                  45.6      0      0.00  u_cdc_fifo.beat_data[505]$_DFFE_PP_/D
   shift    TT     rst_core_n clk_apb    port to register          77.9      0      0.00  u_apb_regs.u_core_reset_sync.stage1$_DFF_P_/D
   shift    TT     clk_core   fab_*      register to port          81.6      0      0.00  fab_dat[84]
   shift    TT     clk_apb    apb_*      register to port          88.7      0      0.00  apb_prdata[26]
   shift    TT     clk_core   tx_*       register to port          98.9      0      0.00  tx_fc_hdr[1]
   shift    TT     rst_apb_n  clk_core   port to register         105.7      0      0.00  u_apb_regs.u_apb_reset_sync.stage1$_DFF_P_/D
   shift    TT     clk_core   clk_core   register to gate         116.6      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   shift    TT     clk_core   scan_out   register to port         133.9      0      0.00  scan_out[2]
   shift    TT     clk_core   clk_core   SRAM to register         139.3      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   shift    TT     clk_rx     scan_out   register to port         142.3      0      0.00  scan_out[0]
   shift    TT     rst_core_n fab_*      port to port             160.7      0      0.00  fab_hdr_valid
   shift    TT     clk_rx     clk_core   scan hop                5064.4      0      0.00  u_slice0.rd_data[70]$_DFF_P_/SI
   shift    TT     clk_apb    clk_rx     scan hop                5073.4      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   shift    FF     clk_core   clk_core   scan hop                   6.6    167     12.84  u_wr_pool.g_entry[1].data[11]$_DFF_P_/SI
   shift    FF     clk_core   clk_core   register to SRAM           7.0    180     14.11  u_slice0.u_bank1.u_macro/wd_in[36]
   shift    FF     clk_rx     clk_rx     scan hop                   8.3     43      3.25  u_cdc_fifo.entry[0].word[29]$_DFFE_PP_/SI
   shift    FF     rx_*       clk_rx     port to register           9.4   1406    125.77  u_rx_in.in_data[1]$_DFF_P_/D
   shift    FF     clk_apb    clk_core   crossing                  10.6      1      0.10  u_apb_regs.u_req_sync.stage1$_DFF_P_/D
   shift    FF     clk_core   clk_rx     crossing                  11.6      0      0.00  u_cdc_fifo.u_core_busy_sync.stage1$_DFF_P_/D
   shift    FF     clk_core   clk_core   register to register      13.8      0      0.00  u_wr_pool.g_entry[1].data[364]$_DFF_P_/D
   shift    FF     apb_*      clk_apb    port to register          16.7     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   shift    FF     clk_core   clk_apb    crossing                  18.1      0      0.00  u_apb_regs.u_ack_sync.stage1$_DFF_P_/D
   shift    FF     clk_apb    clk_apb    scan hop                  19.7      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   shift    FF     scan_in    clk_apb    port to register          20.4      2      0.17  u_apb_regs.nak_register[7]$_DFFE_PP_/SI
   shift    FF     rst_apb_n  clk_apb    port to register          20.7      5      0.36  u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    FF     clk_rx     clk_rx     register to register      21.2      0      0.00  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   shift    FF     rst_core_n clk_core   port to register          21.3     10      0.73  u_clocking.u_core_reset_sync.stage2_n$_DFF_PN0_/RESETN
   shift    FF     clk_apb    clk_apb    register to register      21.7      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   shift    FF     rst_rx_n   clk_rx     port to register          22.0      5      0.36  u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    FF     scan_in    clk_core   port to register          23.3      1      0.10  u_apb_regs.counter[6].value[15]$_DFF_P_/SI
   shift    FF     scan_in    clk_rx     port to register          25.0      2      0.17  u_rx_crc.state[63]$_DFFE_PP_/SI
   shift    FF     clk_rx     clk_core   crossing                  25.2      0      0.00  u_cdc_fifo.u_wr_gray_sync.stage1[0]$_DFF_P_/D
   shift    FF     fab_*      clk_core   port to register          27.0      2      0.15  u_fab_out.header_full$_SDFF_PP0_/D
   shift    FF     clk_core   fab_*      register to port          57.0      0      0.00  fab_dat[84]
   shift    FF     clk_apb    apb_*      register to port          59.9      0      0.00  apb_prdata[26]
   shift    FF     rst_core_n clk_apb    port to register          59.9      0      0.00  u_apb_regs.u_core_reset_sync.stage1$_DFF_P_/D
   shift    FF     clk_core   tx_*       register to port          67.8      0      0.00  tx_fc_hdr[1]
   shift    FF     rst_apb_n  clk_core   port to register          71.8      0      0.00  u_apb_regs.u_apb_reset_sync.stage1$_DFF_P_/D
   shift    FF     clk_core   clk_core   register to gate          85.3      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   shift    FF     clk_core   scan_out   register to port          96.3      0      0.00  scan_out[2]
   shift    FF     clk_rx     scan_out   register to port          99.6      0      0.00  scan_out[0]
   shift    FF     rst_core_n fab_*      port to port             124.3      0      0.00  fab_hdr_valid
   shift    FF     clk_core   clk_core   SRAM to register         142.9      0      0.00  u_slice0.rd_data[80]$_DFF_P_/D
   shift    FF     clk_apb    clk_rx     scan hop                5036.2      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   shift    FF     clk_rx     clk_core   scan hop                5039.7      0      0.00  u_slice0.rd_data[70]$_DFF_P_/SI

Worst paths
===========

The five worst setup paths at SS and hold paths at the worst hold corner of
each mode, from ``scripts/worst_paths.py`` on the release run's sign-off
reports:

.. code-block:: text

   func setup at SS
        +50.7 ps  u_rx_in.in_data[330]$_DFF_P_  ->  u_rx_crc.data_part_q[60]$_DFF_P_  [rx]
        +52.1 ps  u_rx_in.in_data[360]$_DFF_P_  ->  u_rx_crc.data_part_q[28]$_DFF_P_  [rx]
        +53.8 ps  u_rx_in.in_data[226]$_DFF_P_  ->  u_rx_crc.data_part_q[32]$_DFF_P_  [rx]
        +57.0 ps  u_rx_in.in_data[145]$_DFF_P_  ->  u_rx_crc.data_part_q[49]$_DFF_P_  [rx]
        +57.9 ps  u_apb_regs.counter[6].value[0]$_DFF_P_  ->  u_apb_regs.counter[6].value[31]$_DFF_P_  [core]
   func hold at FF
         +6.6 ps  u_wr_pool.g_entry[1].data[218]$_DFF_P_  ->  u_wr_pool.g_entry[1].data[11]$_DFF_P_  [core]
         +6.8 ps  u_wr_pool.g_entry[5].data[45]$_DFF_P_  ->  u_wr_pool.g_entry[5].data[50]$_DFF_P_  [core]
         +7.0 ps  u_slice0.wr_data_q[36]$_DFF_P_  ->  u_slice0.u_bank1.u_macro  [core]
         +7.0 ps  u_wr_pool.g_entry[5].data[223]$_DFF_P_  ->  u_wr_pool.g_entry[5].data[3]$_DFF_P_  [core]
         +7.1 ps  u_slice0.wr_data_q[49]$_DFF_P_  ->  u_slice0.u_bank1.u_macro  [core]
   shift setup at SS
      +1409.2 ps  rst_core_n (input port clocked by test)  ->  fab_dat_valid (output port clocked by test)  [test]
      +1416.8 ps  rst_core_n (input port clocked by test)  ->  fab_hdr_valid (output port clocked by test)  [test]
      +4410.5 ps  u_cdc_fifo.entry[0].word[127]$_DFFE_PP_  ->  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  [test]
      +4418.5 ps  scan_lockup_0_0 (negative level-sensitive latch clocked by test)  ->  u_rx_in.in_data[14]$_DFF_P_  [test]
      +4455.7 ps  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  ->  u_slice0.rd_data[70]$_DFF_P_  [test]
   shift hold at FF
         +6.6 ps  u_wr_pool.g_entry[1].data[218]$_DFF_P_  ->  u_wr_pool.g_entry[1].data[11]$_DFF_P_  [test]
         +6.8 ps  u_wr_pool.g_entry[5].data[45]$_DFF_P_  ->  u_wr_pool.g_entry[5].data[50]$_DFF_P_  [test]
         +7.0 ps  u_slice0.wr_data_q[36]$_DFF_P_  ->  u_slice0.u_bank1.u_macro  [test]
         +7.0 ps  u_wr_pool.g_entry[5].data[223]$_DFF_P_  ->  u_wr_pool.g_entry[5].data[3]$_DFF_P_  [test]
         +7.1 ps  u_slice0.wr_data_q[49]$_DFF_P_  ->  u_slice0.u_bank1.u_macro  [test]
   capture setup at SS
      +1409.2 ps  rst_core_n (input port clocked by test)  ->  fab_dat_valid (output port clocked by test)  [test]
      +1416.8 ps  rst_core_n (input port clocked by test)  ->  fab_hdr_valid (output port clocked by test)  [test]
      +4410.5 ps  u_cdc_fifo.entry[0].word[127]$_DFFE_PP_  ->  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  [test]
      +4418.5 ps  scan_lockup_0_0 (negative level-sensitive latch clocked by test)  ->  u_rx_in.in_data[14]$_DFF_P_  [test]
      +4455.7 ps  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  ->  u_slice0.rd_data[70]$_DFF_P_  [test]
   capture hold at FF
         +6.6 ps  u_wr_pool.g_entry[1].data[218]$_DFF_P_  ->  u_wr_pool.g_entry[1].data[11]$_DFF_P_  [test]
         +6.8 ps  u_wr_pool.g_entry[5].data[45]$_DFF_P_  ->  u_wr_pool.g_entry[5].data[50]$_DFF_P_  [test]
         +7.0 ps  u_slice0.wr_data_q[36]$_DFF_P_  ->  u_slice0.u_bank1.u_macro  [test]
         +7.0 ps  u_wr_pool.g_entry[5].data[223]$_DFF_P_  ->  u_wr_pool.g_entry[5].data[3]$_DFF_P_  [test]
         +7.1 ps  u_slice0.wr_data_q[49]$_DFF_P_  ->  u_slice0.u_bank1.u_macro  [test]

The paths are limited as follows.

- Functional setup at SS is set by the rx input registers into the CRC
  matrix of rx_crc, in the rx domain, and then by the APB event counters,
  which count in the core domain (+57.9 ps, a 32-bit increment from bit 0
  to bit 31). Release 1.1 had +75.8 ps on the counters, with the CRC paths
  further back. The global-route stage's setup repair ended at +20.2 ps on
  its own estimate here against +65.9 ps in release 1.1 (run 13).
- Hold at FF is set in every mode by the ECO stage's target. The worst
  ends are scan hops inside write-pool entries and a bank's write-data
  register into its SRAM, which the ECO stage repaired to its margin of
  8 ps on the parasitics before the repair, and which read 6.6 to 7.1 ps
  after it.
- Setup in shift and capture is set by rst_core_n to fab_dat_valid and
  fab_hdr_valid. In the test modes each reset pin acts directly, so this
  is a path from port to port between two budgets of 4,000 ps in the
  10 ns test period. The lockup latches follow with half a cycle each.

ECO case
========

After the release run, ``make eco-case`` ran on the release layout in the
same build folder (2,410 s). tests/cases/eco_hold_miss.tcl took out the two
hold cells of rx_dat[128] (hold16265 and hold16264), where release 1.1 had
three. Sign-off's timing of the copy then failed hold on that path alone,
by 22.4, 20.2 and 19.4 ps at SS, TT and FF in shift and capture, and the
functional mode kept +5.4, +5.9 and +2.4 ps. The ECO stage found 39 ends
under its margin of 8 ps, the 38 of the release layout and the planted
one, added 44 hold cells, changed no other cell and routed 87 nets again
with no router violation. Sign-off's timing of the mended copy passed in
every mode and corner with the figures of the release layout (hold +6.6 ps
at FF), and the planted path is not among the ten worst hold paths of shift
at FF, the last of which has +7.1 ps.

Misses and what was not run
===========================

No check failed. The lock check was not applicable in the clean checkout,
which has no locked limits beside it; the work tree, with the release
commit's limits file, passed ``signoff run --only lock`` after the release
run.

Hold at FF is +6.6 ps, which covers the 4 to 6 ps by which flat timing at
the chip reads hold inside a block worse than the block alone, with 0.6 ps
to spare (FRX integration notes, section 8).

Sign-off passed every check it ran, but its report notes, check by check,
what it left out, did not prove or took on trust. The notes of the release
run are below, but for that of the lock check, which is covered above,
and that of the surviving mutant 11, which changes no output (FRX
verification, section 7).

.. code-block:: text

   mutants      all: set aside by rule, without proof, and redrawn: 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   equiv        compared only with scan_en = 0
   equiv        outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   rtl          compared only with scan_en = 0
   rtl          outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   rtl          not a full proof: 76 of 58829 compare points rest on 20000 random cycles (u_cdc_fifo.entry[0].word[516], u_cdc_fifo.entry[1].word[516], u_cdc_fifo.entry[2].word[516] and 73 more)
   structure    latches that are listed: 2
   structure    unread inputs that are listed: 16
   crossings    mode shift only shifts scan chains, and was not searched
   crossings    an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   crossings    listed with a reason, and not verified: other/rst_core_n
   crossings    structure only: Gray coding, pulse widths and the data's stability are left to the bench
   routing      nets with a non-default rule were held to the LEF's spacing, not to that rule's
   power        activity comes from a run without cell delays, so glitch power is left out
   power        the power of fakeregfile_128x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   ir           static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 121 points of power.sources
   drc          black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
   drc          the deck ran on 87 of the die's 435 windows; --seed draws others
   drc          113891 markers lie in 13 rules that stock blocks break too, and are not judged
   lvs          black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
   lvs          asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   corners      one set of RC rules serves the slow and the fast corner
   slack        paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
   electrical   neither Liberty nor the SDC limits fanout

The notes that leave a check short of a full result are these.

- The rtl check is not a full proof. 76 of its 58,829 compare points (the
  64 bits of u_rx_crc.data_part_q, six bits of u_rx_crc.check_q, bit 516
  of the five u_cdc_fifo words and u_rx_in.beat_par_err) were not proved
  and rest on 64 random runs of 20,000 cycles, which found no difference.
- The rtl and equiv checks compare the netlists with scan_en at 0 only and
  leave out scan_out. The chains are checked by the scan shift simulation
  on the routed netlist instead (``make signoff-scan``).
- The crossings check took the entry of scheme other for rst_core_n
  (1,677 crossings, the assertion of the reset pin reaching registers with
  a synchronous reset) on its written reason, and did not verify it. It
  did not search shift mode. It checks the structure of each scheme only,
  and leaves the Gray coding, pulse widths and the stability of data to the
  testbench, which sees them only through the outputs.
- The mutant check set 18 drawn mutants aside by rule, without a proof that
  they change nothing, and drew others in their place.
- The DRC deck ran on 87 of the die's 435 windows, the fifth that the
  run's seed drew, so about four fifths of the die was not checked for DRC
  in this run. The 113,891 markers of the 13 rules that stock blocks also
  break were not judged.
- The LVS check traced metal and vias to the cells' pins and extracted no
  device, because the kit has no LVS deck, and it took the SRAMs as their
  LEF pins.

The FRX verification document, section 8, describes the equivalence and
crossing results in full.
