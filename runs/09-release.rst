.. ---------------------------------------------------------------------------
.. 09-release.rst : clean-checkout build and sign-off of release 1.0
.. ---------------------------------------------------------------------------

================================
Run 09: release 1.0
================================

Commit cde7862 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_JOBS=8`` ran from there: synthesis, every layout
stage, the ECO stage's sign-off timing run, the hand-off views, the GDS,
the whole sign-off with ``--record``, and then every check of the project's
own side by side. It took 2 h 13 min on the 15 cores of the build machine,
with other work running beside it for the first 40 minutes. The whole
sign-off gave SIGNOFF PASS. Of the ten steps that ``make signoff`` counts
(the sign-off and nine own checks), eight passed and two failed, the hold
table and the view check, so the make target ended with an error. Both
misses stand in signoff/pending and are described below.

The filled layout was the same, byte for byte, as that of run 08c (the DEF
of 15_fill had the same SHA-256), so the flow repeated exactly. The ECO
stage found no failing mode or corner on sign-off's parasitics and kept the
database as it was.

Stage times
===========

The table gives the wall time of the longer steps, from the run's logs.

=================== ========
Step                Time (s)
=================== ========
15_signoff_timing       1243
12_cts_repair            167
13_groute                132
16_eco                   122
14_droute                112
7_gpl                     69
9_repair                  62
11_cts                    44
17_view_SS                23
17_view_TT                17
=================== ========

Sign-off
========

The verdict was SIGNOFF PASS. The lines below are taken from its report.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 83 s
   PASS  size         2 of 2 items passed, 102 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 132 s
   PASS  bench        14 of 14 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  placement    4 of 4 items passed, 188 s
   PASS  grid         7 of 7 items passed, 396 s
   PASS  crossings    11 of 11 items passed, 531 s
   PASS  equiv        6 of 6 items passed, 818 s
   PASS  gatesim      18 of 18 items passed, 1037 s
   PASS  lvs          7 of 7 items passed, 1180 s
   PASS  macros       11 of 11 items passed, 1290 s
   PASS  parasitics   3 of 3 items passed, 1406 s
   PASS  electrical   19 of 19 items passed, 1406 s
   PASS  corners      14 of 14 items passed, 1414 s
   PASS  slack        69 of 69 items passed, 1414 s
   PASS  rtl          7 of 7 items passed, 1612 s
   PASS  power        5 of 5 items passed, 1777 s
   PASS  routing      6 of 6 items passed, 2338 s
   PASS  ir           2 of 2 items passed, 2743 s
   PASS  mutants      2 of 2 items passed, 2811 s
   PASS  drc          3 of 3 items passed, 2962 s
   PASS  exceptions   3 of 3 items passed, 3554 s
   PASS  constrained  26 of 26 items passed, 3556 s
   PASS  clocks       21 of 21 items passed, 3556 s
   PASS  sdc          34 of 34 items passed, 3560 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   figures: bench_release_latency_cycles=16 bench_cycles_per_flit=3.998 synth_cells=55471 die_area_um2=41872 core_area_um2=40016 cell_area_um2=12686 wire_length_um=7.5801e+05 power_mw=80.031 period_ns=0.8889 setup_slack_ns=0.050557 hold_slack_ns=0.007275 timed_endpoints=1.1991e+05 exceptions=19 excepted_endpoints=5454 max_delays_ns=0.8889
   SIGNOFF PASS frx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack by mode and corner was the following.

======== ========== ========== ========== ========== ========== ==========
Mode     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
         (ps)       (ps)       (ps)       (ps)       (ps)       (ps)
======== ========== ========== ========== ========== ========== ==========
func          +50.6     +150.3     +198.1      +39.3      +17.1       +7.3
shift       +1373.4    +1459.3    +1507.6      +41.2      +20.6      +13.0
capture     +1373.4    +1459.3    +1507.6      +41.2      +20.6      +13.0
======== ========== ========== ========== ========== ========== ==========

Own checks
==========

The lines below are the verdicts of the own checks on the same layout, as
``make signoff`` printed them.

.. code-block:: text

   ==== check-power-sources
   ==== check-backend
   PASS utilization          start 54.0% (target 54.0%), routed 61.2% (at most 75.0%)
   PASS clock_insertion      at SS: core 307 ps, rx 302 ps (at most 350.0 ps); 3 registers without a timed input left out: u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_
   PASS clock_skew           largest 26.6 ps, core at SS (at most 80 ps); 3 registers without a timed input left out: u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_
   PASS test_tree_match      mean insertion apart by SS 7.6, TT 9.8, FF 10.7 ps (at most 30.0 ps)
   PASS slvt_share           12.0% of 68311 cells (at most 32%)
   PASS hold_buffer_area     3435 cells, 298.1 um2, 2.35% of 12685.8 um2 (at most 10%)
   PASS cell_count           68311 cells, 1.37 times the planned 50000 (at most 100000)
   ==== check-shift
   PASS scan_clocks          18885 scan flops and 2 lockup latches
   PASS shift_hold_SS        worst 48.4 ps at u_rx_in.beat_data[106]$_DFF_P_/SI
   PASS shift_hold_TT        worst 27.0 ps at u_tlp_parser.gen_buffer[2].entry_beat[56]$_DFF_P_/SI
   PASS shift_hold_FF        worst 13.2 ps at u_tlp_parser.gen_buffer[2].entry_beat[56]$_DFF_P_/SI
   ==== hold-table
   PASS sessions             9 sessions on the parasitics in /var/cache/calima-frx/release/build/signoff/frx
   PASS paths                240 rows in 9 sessions, paths found in 264 s at most
   PASS coverage             the worst hold path of every endpoint lies in a row
   FAIL hold_cells           3435 hold cells in 1744 chains, 17 chains untimed in some sessions, 2 chains on no timed path, such as the one to u_apb_regs.u_apb_reset_sync.stage2$_DFF_P_/SE
   PASS hold_rows            worst 7.3 ps at func/FF, apb_*, clk_apb, port to register, u_apb_regs.nak_register[15]$_DFFE_PP_/D
   PASS signoff_match        worst row and sign-off within 2.0 ps: func/SS 39.3/39.3, func/TT 17.1/17.1, func/FF 7.3/7.3, shift/SS 41.2/41.2, shift/TT 20.6/20.6, shift/FF 13.0/13.0, capture/SS 41.2/41.2, capture/TT 20.6/20.6, capture/FF 13.0/13.0 ps
   PASS signoff_kinds        24 figures of sign-off, each within 0.00 ps
   ==== macro-clocks
   PASS figures   10 SRAMs, 12 clock pins, every figure read at SS, TT, FF
   PASS registers every clock pin has registers behind its inputs
   PASS advance   every clock pin ahead of its registers, least advance 9.0 ps (u_hdr_queue.u_ram_lo.u_macro/rclk at SS)
   ==== hold-regions
   PASS regions      14 regions, SRAM band from 58.6 um, 8 south columns
   PASS hold_cells   3435 cells, 298.1 um2
   PASS utilization  highest channel2 63.2% (at most 90%)
   ==== check-views
   PASS views                11 files in build/flow/final
   PASS netlist              68321 cells as in the DEF, 499053 fill and tap cells left out
   PASS lef_size             LEF 289.332 x 144.720 um, die 289.332 x 144.720 um
   PASS lef_pins             1337 pins as in the DEF, 1335 in the pin file's edge, layer and order
   PASS liberty_corners      3000 clock-to-output arcs grow from FF to SS
   PASS sdc_func             reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_func         the project's commands, 2622 port delays
   PASS sdc_shift            reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_shift        the project's commands, 2664 port delays
   PASS sdc_capture          reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_capture      the project's commands, 2664 port delays, reference registers apart by test SS 0.110 ps, test TT 0.109 ps, test FF 0.109 ps
   FAIL liberty_SS           3 arcs off: fab_hdr[60] early cell_fall from clk_core at 23.04 fF: 446.76 in the view, 443.61 timed, fab_hdr[58] early cell_fall from clk_core at 23.04 fF: 442.77 in the view, 439.53 timed, fab_hdr[53] early cell_fall from clk_core at 23.04 fF: 449.52 in the view, 446.47 timed
   FAIL liberty_TT           1 arcs off: fab_hdr[58] early cell_fall from clk_core at 23.04 fF: 328.86 in the view, 325.72 timed
   FAIL liberty_FF           3 arcs off: fab_hdr[60] early cell_rise from clk_core at 23.04 fF: 274.43 in the view, 270.76 timed, fab_hdr[58] early cell_rise from clk_core at 23.04 fF: 274.49 in the view, 271.03 timed, fab_hdr[53] early cell_rise from clk_core at 23.04 fF: 276.78 in the view, 273.30 timed
   ==== signoff-scan
   ==== signoff-xcheck
   PASS reset-xcheck on the RTL and on build/flow/final/frx.v
   8 passed, 2 failed

The sessions line above quotes the build machine's resolved path of the
checkout's build/signoff/frx, as the hold table printed it then. From
release 1.3.1 on it prints the path inside the checkout.

Hold table
==========

``make hold-table`` gave the table below, one row for each mode, corner,
launch and capture tree and path class, with the hold cells behind the row.
Capture gives the same rows as shift.

.. code-block:: text

   mode     corner launch     capture    class                 slack_ps  cells  area_um2  endpoint
   func     SS     apb_*      clk_apb    port to register          39.3     21      1.91  u_apb_regs.nak_register[15]$_DFFE_PP_/D
   func     SS     clk_rx     clk_rx     scan hop                  48.4    140     11.63  u_rx_in.beat_data[106]$_DFF_P_/SI
   func     SS     clk_core   clk_core   scan hop                  48.7    600     48.78  u_tlp_parser.gen_buffer[2].entry_beat[56]$_DFF_P_/SI
   func     SS     clk_rx     clk_rx     register to register      55.9     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   func     SS     clk_apb    clk_apb    register to register      56.9      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   func     SS     clk_apb    clk_apb    scan hop                  59.9      0      0.00  u_apb_regs.apb_prdata[1]$_DFF_P_/SI
   func     SS     clk_core   clk_core   register to register      65.5    242     18.69  u_wr_pool.g_entry[4].data[13]$_DFF_P_/D
   func     SS     clk_core   clk_core   register to SRAM          74.4    507     39.44  u_slice1.u_bank0.u_macro/ce_in
   func     SS     fab_*      clk_core   port to register          89.3      7      0.54  u_fab_out.data_valid_q$_DFF_P_/D
   func     SS     rx_*       clk_rx     port to register         111.6   1868    172.98  u_rx_in.in_data[10]$_DFF_P_/D
   func     SS     clk_apb    clk_rx     scan hop                 114.0      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   func     SS     clk_core   clk_core   SRAM to register         133.0      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   func     SS     clk_core   fab_*      register to port         142.4      0      0.00  fab_dat[69]
   func     SS     clk_apb    apb_*      register to port         145.4      0      0.00  apb_prdata[26]
   func     SS     clk_core   clk_core   register to gate         163.4      0      0.00  u_tlp_parser.gen_header[1].u_clock_gate.u_icg/ENA
   func     SS     clk_core   tx_*       register to port         172.6      0      0.00  tx_rack_seq[9]
   func     TT     apb_*      clk_apb    port to register          17.1     21      1.91  u_apb_regs.nak_register[15]$_DFFE_PP_/D
   func     TT     clk_core   clk_core   scan hop                  27.0    600     48.78  u_tlp_parser.gen_buffer[2].entry_beat[56]$_DFF_P_/SI
   func     TT     clk_rx     clk_rx     scan hop                  28.6    140     11.63  u_cdc_fifo.entry[4].word[178]$_DFFE_PP_/SI
   func     TT     clk_apb    clk_apb    scan hop                  35.5      0      0.00  u_apb_regs.apb_prdata[1]$_DFF_P_/SI
   func     TT     clk_rx     clk_rx     register to register      35.5     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   func     TT     clk_core   clk_core   register to SRAM          36.1    507     39.44  u_slice1.u_bank0.u_macro/ce_in
   func     TT     clk_apb    clk_apb    register to register      36.8      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   func     TT     clk_core   clk_core   register to register      40.3    242     18.69  u_wr_pool.g_entry[8].data[92]$_DFF_P_/D
   func     TT     clk_apb    clk_rx     scan hop                  59.4      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   func     TT     fab_*      clk_core   port to register          64.7      7      0.54  u_fab_out.data_valid_q$_DFF_P_/D
   func     TT     rx_*       clk_rx     port to register          75.3   1868    172.98  u_rx_in.in_data[329]$_DFF_P_/D
   func     TT     clk_apb    apb_*      register to port          95.5      0      0.00  apb_prdata[26]
   func     TT     clk_core   fab_*      register to port         100.1      0      0.00  fab_dat[69]
   func     TT     clk_core   clk_core   register to gate         107.4      0      0.00  u_tlp_parser.gen_header[1].u_clock_gate.u_icg/ENA
   func     TT     clk_core   tx_*       register to port         118.8      0      0.00  tx_rack_seq[9]
   func     TT     clk_core   clk_core   SRAM to register         139.9      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   func     FF     apb_*      clk_apb    port to register           7.3     21      1.91  u_apb_regs.nak_register[15]$_DFFE_PP_/D
   func     FF     clk_core   clk_core   scan hop                  13.2    599     48.71  u_tlp_parser.gen_buffer[2].entry_beat[56]$_DFF_P_/SI
   func     FF     clk_core   clk_core   register to SRAM          13.4    508     39.51  u_slice1.u_bank1.u_macro/wd_in[124]
   func     FF     clk_rx     clk_rx     scan hop                  14.7    140     11.63  u_cdc_fifo.entry[4].word[178]$_DFFE_PP_/SI
   func     FF     clk_apb    clk_apb    scan hop                  20.1      0      0.00  u_apb_regs.apb_prdata[1]$_DFF_P_/SI
   func     FF     clk_rx     clk_rx     register to register      21.3     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   func     FF     clk_core   clk_core   register to register      21.4    242     18.69  u_wr_pool.g_entry[0].data[10]$_DFF_P_/D
   func     FF     clk_apb    clk_apb    register to register      21.7      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   func     FF     clk_apb    clk_rx     scan hop                  27.6      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   func     FF     fab_*      clk_core   port to register          52.6      7      0.54  u_fab_out.data_valid_q$_DFF_P_/D
   func     FF     rx_*       clk_rx     port to register          56.1   1868    172.98  u_rx_in.in_data[329]$_DFF_P_/D
   func     FF     clk_apb    apb_*      register to port          66.7      0      0.00  apb_pslverr
   func     FF     clk_core   fab_*      register to port          73.9      0      0.00  fab_dat[69]
   func     FF     clk_core   clk_core   register to gate          76.1      0      0.00  u_tlp_parser.gen_header[1].u_clock_gate.u_icg/ENA
   func     FF     clk_core   tx_*       register to port          87.1      0      0.00  tx_rack_seq[9]
   func     FF     clk_core   clk_core   SRAM to register         144.0      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   shift    SS     apb_*      clk_apb    port to register          41.2     21      1.91  u_apb_regs.nak_register[15]$_DFFE_PP_/D
   shift    SS     clk_rx     clk_rx     scan hop                  48.4    140     11.63  u_rx_in.beat_data[106]$_DFF_P_/SI
   shift    SS     clk_core   clk_core   scan hop                  48.7    600     48.78  u_tlp_parser.gen_buffer[2].entry_beat[56]$_DFF_P_/SI
   shift    SS     scan_in    clk_core   port to register          51.5      3      0.25  u_wr_pool.g_entry[3].data[370]$_DFF_P_/SI
   shift    SS     clk_rx     clk_rx     register to register      55.9     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   shift    SS     clk_apb    clk_apb    register to register      56.9      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   shift    SS     clk_apb    clk_apb    scan hop                  59.9      0      0.00  u_apb_regs.apb_prdata[1]$_DFF_P_/SI
   shift    SS     clk_core   clk_core   register to register      65.5    226     17.53  u_wr_pool.g_entry[4].data[13]$_DFF_P_/D
   shift    SS     fab_*      clk_core   port to register          67.6      7      0.54  u_fab_out.data_valid_q$_DFF_P_/D
   shift    SS     scan_in    clk_apb    port to register          73.7      3      0.28  u_apb_regs.nak_register[7]$_DFFE_PP_/SI
   shift    SS     clk_core   clk_apb    crossing                  74.0      2      0.15  u_apb_regs.u_ack_sync.stage1$_DFF_P_/D
   shift    SS     clk_core   clk_core   register to SRAM          74.4    507     39.44  u_slice1.u_bank0.u_macro/ce_in
   shift    SS     clk_core   clk_rx     crossing                  77.8      1      0.07  u_cdc_fifo.u_core_busy_sync.stage1$_DFF_P_/D
   shift    SS     rst_rx_n   clk_rx     port to register          81.2      5      0.48  u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    SS     clk_rx     clk_core   crossing                  82.5      3      0.22  u_cdc_fifo.beat_data[331]$_DFFE_PP_/D
   shift    SS     rx_*       clk_rx     port to register          84.4   1868    172.98  u_rx_in.in_data[10]$_DFF_P_/D
   shift    SS     rst_apb_n  clk_apb    port to register          85.1      6      0.44  u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    SS     clk_apb    clk_core   crossing                  87.4     19      1.41  u_apb_regs.u_req_sync.stage1$_DFF_P_/D
   shift    SS     rst_core_n clk_core   port to register          93.1      9      0.86  u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    SS     scan_in    clk_rx     port to register          94.8      3      0.25  u_rx_crc.state[63]$_DFFE_PP_/SI
   shift    SS     clk_core   fab_*      register to port         124.0      0      0.00  fab_dat[69]
   shift    SS     clk_core   clk_core   SRAM to register         133.0      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   shift    SS     clk_apb    apb_*      register to port         143.5      0      0.00  apb_prdata[26]
   shift    SS     clk_core   tx_*       register to port         154.2      0      0.00  tx_rack_seq[9]
   shift    SS     clk_core   clk_core   register to gate         163.4      0      0.00  u_tlp_parser.gen_header[1].u_clock_gate.u_icg/ENA
   shift    SS     rst_core_n clk_apb    port to register         193.3      0      0.00  u_apb_regs.u_core_reset_sync.stage1$_DFF_P_/D
   shift    SS     clk_core   scan_out   register to port         200.1      0      0.00  scan_out[2]
   shift    SS     rst_apb_n  clk_core   port to register         204.7      0      0.00  u_apb_regs.u_apb_reset_sync.stage1$_DFF_P_/D
   shift    SS     clk_rx     scan_out   register to port         233.1      0      0.00  scan_out[0]
   shift    SS     rst_core_n fab_*      port to port             256.5      0      0.00  fab_hdr_valid
   shift    SS     clk_rx     clk_core   scan hop                5111.9      0      0.00  u_slice0.rd_data[70]$_DFF_P_/SI
   shift    SS     clk_apb    clk_rx     scan hop                5114.0      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   shift    TT     apb_*      clk_apb    port to register          20.6     21      1.91  u_apb_regs.nak_register[15]$_DFFE_PP_/D
   shift    TT     clk_core   clk_core   scan hop                  27.0    600     48.78  u_tlp_parser.gen_buffer[2].entry_beat[56]$_DFF_P_/SI
   shift    TT     clk_rx     clk_rx     scan hop                  28.6    140     11.63  u_cdc_fifo.entry[4].word[178]$_DFFE_PP_/SI
   shift    TT     scan_in    clk_core   port to register          31.9      3      0.25  u_wr_pool.g_entry[3].data[370]$_DFF_P_/SI
   shift    TT     clk_apb    clk_apb    scan hop                  35.5      0      0.00  u_apb_regs.apb_prdata[1]$_DFF_P_/SI
   shift    TT     clk_rx     clk_rx     register to register      35.5     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   shift    TT     clk_core   clk_core   register to SRAM          36.1    507     39.44  u_slice1.u_bank0.u_macro/ce_in
   shift    TT     clk_apb    clk_apb    register to register      36.8      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   shift    TT     clk_core   clk_core   register to register      40.3    226     17.53  u_wr_pool.g_entry[8].data[92]$_DFF_P_/D
   shift    TT     clk_core   clk_rx     crossing                  42.7      1      0.07  u_cdc_fifo.u_core_busy_sync.stage1$_DFF_P_/D
   shift    TT     fab_*      clk_core   port to register          43.0      7      0.54  u_fab_out.data_valid_q$_DFF_P_/D
   shift    TT     scan_in    clk_apb    port to register          43.3      3      0.28  u_apb_regs.nak_register[7]$_DFFE_PP_/SI
   shift    TT     clk_core   clk_apb    crossing                  43.7      2      0.15  u_apb_regs.u_ack_sync.stage1$_DFF_P_/D
   shift    TT     rx_*       clk_rx     port to register          47.3   1868    172.98  u_rx_in.in_data[329]$_DFF_P_/D
   shift    TT     clk_apb    clk_core   crossing                  48.4     19      1.41  u_apb_regs.u_req_sync.stage1$_DFF_P_/D
   shift    TT     clk_rx     clk_core   crossing                  49.3      3      0.22  u_cdc_fifo.beat_data[331]$_DFFE_PP_/D
   shift    TT     rst_rx_n   clk_rx     port to register          49.3      5      0.48  u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    TT     rst_apb_n  clk_apb    port to register          52.1      6      0.44  u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    TT     rst_core_n clk_core   port to register          56.9      9      0.86  u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    TT     scan_in    clk_rx     port to register          63.6      3      0.25  u_rx_crc.state[63]$_DFFE_PP_/SI
   shift    TT     clk_core   fab_*      register to port          81.8      0      0.00  fab_dat[69]
   shift    TT     clk_apb    apb_*      register to port          91.9      0      0.00  apb_prdata[26]
   shift    TT     clk_core   tx_*       register to port         100.5      0      0.00  tx_rack_seq[9]
   shift    TT     clk_core   clk_core   register to gate         107.4      0      0.00  u_tlp_parser.gen_header[1].u_clock_gate.u_icg/ENA
   shift    TT     rst_apb_n  clk_core   port to register         131.7      0      0.00  u_apb_regs.u_apb_reset_sync.stage1$_DFF_P_/D
   shift    TT     clk_core   scan_out   register to port         134.0      0      0.00  scan_out[2]
   shift    TT     rst_core_n clk_apb    port to register         135.1      0      0.00  u_apb_regs.u_core_reset_sync.stage1$_DFF_P_/D
   shift    TT     clk_core   clk_core   SRAM to register         139.9      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   shift    TT     clk_rx     scan_out   register to port         154.2      0      0.00  scan_out[0]
   shift    TT     rst_core_n fab_*      port to port             182.6      0      0.00  fab_hdr_valid
   shift    TT     clk_apb    clk_rx     scan hop                5059.4      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   shift    TT     clk_rx     clk_core   scan hop                5067.2      0      0.00  u_slice0.rd_data[70]$_DFF_P_/SI
   shift    FF     apb_*      clk_apb    port to register          13.0     21      1.91  u_apb_regs.nak_register[15]$_DFFE_PP_/D
   shift    FF     clk_core   clk_core   scan hop                  13.2    599     48.71  u_tlp_parser.gen_buffer[2].entry_beat[56]$_DFF_P_/SI
   shift    FF     clk_core   clk_core   register to SRAM          13.4    508     39.51  u_slice1.u_bank1.u_macro/wd_in[124]
   shift    FF     clk_rx     clk_rx     scan hop                  14.7    140     11.63  u_cdc_fifo.entry[4].word[178]$_DFFE_PP_/SI
   shift    FF     scan_in    clk_core   port to register          20.0      3      0.25  u_wr_pool.g_entry[3].data[370]$_DFF_P_/SI
   shift    FF     clk_apb    clk_apb    scan hop                  20.1      0      0.00  u_apb_regs.apb_prdata[1]$_DFF_P_/SI
   shift    FF     clk_rx     clk_rx     register to register      21.3     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   shift    FF     clk_core   clk_core   register to register      21.4    226     17.53  u_wr_pool.g_entry[0].data[10]$_DFF_P_/D
   shift    FF     clk_apb    clk_apb    register to register      21.7      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   shift    FF     clk_core   clk_rx     crossing                  25.0      1      0.07  u_cdc_fifo.u_core_busy_sync.stage1$_DFF_P_/D
   shift    FF     clk_rx     clk_core   crossing                  25.6      3      0.22  u_cdc_fifo.u_wr_gray_sync.stage1[3]$_DFF_P_/D
   shift    FF     clk_apb    clk_core   crossing                  26.3     19      1.41  u_apb_regs.u_req_sync.stage1$_DFF_P_/D
   shift    FF     scan_in    clk_apb    port to register          27.8      3      0.28  u_apb_regs.nak_register[7]$_DFFE_PP_/SI
   shift    FF     clk_core   clk_apb    crossing                  28.7      2      0.15  u_apb_regs.u_ack_sync.stage1$_DFF_P_/D
   shift    FF     rx_*       clk_rx     port to register          29.4   1868    172.98  u_rx_in.in_data[329]$_DFF_P_/D
   shift    FF     fab_*      clk_core   port to register          31.1      7      0.54  u_fab_out.data_valid_q$_DFF_P_/D
   shift    FF     rst_rx_n   clk_rx     port to register          34.6      5      0.48  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/RESETN
   shift    FF     rst_apb_n  clk_apb    port to register          35.8      6      0.44  u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    FF     rst_core_n clk_core   port to register          38.5      9      0.86  u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    FF     scan_in    clk_rx     port to register          45.0      3      0.25  u_rx_crc.state[63]$_DFFE_PP_/SI
   shift    FF     clk_core   fab_*      register to port          55.4      0      0.00  fab_dat[69]
   shift    FF     clk_apb    apb_*      register to port          60.9      0      0.00  apb_pslverr
   shift    FF     clk_core   tx_*       register to port          68.6      0      0.00  tx_rack_seq[9]
   shift    FF     clk_core   clk_core   register to gate          76.1      0      0.00  u_tlp_parser.gen_header[1].u_clock_gate.u_icg/ENA
   shift    FF     rst_apb_n  clk_core   port to register          91.2      0      0.00  u_apb_regs.u_apb_reset_sync.stage1$_DFF_P_/D
   shift    FF     clk_core   scan_out   register to port          94.6      0      0.00  scan_out[2]
   shift    FF     rst_core_n clk_apb    port to register          97.7      0      0.00  u_apb_regs.u_core_reset_sync.stage1$_DFF_P_/D
   shift    FF     clk_rx     scan_out   register to port         107.7      0      0.00  scan_out[0]
   shift    FF     rst_core_n fab_*      port to port             140.6      0      0.00  fab_hdr_valid
   shift    FF     clk_core   clk_core   SRAM to register         144.0      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   shift    FF     clk_apb    clk_rx     scan hop                5027.6      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   shift    FF     clk_rx     clk_core   scan hop                5042.8      0      0.00  u_slice0.rd_data[70]$_DFF_P_/SI

Worst paths
===========

The five worst setup paths at SS and hold paths at the worst hold corner of
each mode, from ``scripts/worst_paths.py`` on the release run's sign-off
reports:

.. code-block:: text

   func setup at SS
        +50.6 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[2]$_DFFE_PP_  [core]
        +54.0 ps  u_apb_regs.counter[6].value[0]$_DFF_P_  ->  u_apb_regs.counter[6].value[31]$_DFF_P_  [core]
        +55.9 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[1]$_DFFE_PP_  [core]
        +55.9 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[5]$_DFFE_PP_  [core]
        +57.5 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[6]$_DFFE_PP_  [core]
   func hold at FF
         +7.3 ps  apb_pwdata[15] (input port clocked by apb)  ->  u_apb_regs.nak_register[15]$_DFFE_PP_  [apb]
         +8.2 ps  apb_pwdata[3] (input port clocked by apb)  ->  u_apb_regs.nak_register[3]$_DFFE_PP_  [apb]
         +8.4 ps  apb_pwdata[10] (input port clocked by apb)  ->  u_apb_regs.nak_register[10]$_DFFE_PP_  [apb]
        +10.5 ps  apb_paddr[2] (input port clocked by apb)  ->  u_apb_regs.req_register[0]$_DFFE_PP_  [apb]
        +11.4 ps  apb_paddr[5] (input port clocked by apb)  ->  u_apb_regs.req_register[3]$_DFFE_PP_  [apb]
   shift setup at SS
      +1373.4 ps  rst_core_n (input port clocked by test)  ->  fab_dat_valid (output port clocked by test)  [test]
      +1379.4 ps  rst_core_n (input port clocked by test)  ->  fab_hdr_valid (output port clocked by test)  [test]
      +4432.9 ps  u_cdc_fifo.entry[0].word[127]$_DFFE_PP_  ->  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  [test]
      +4447.3 ps  scan_lockup_0_0 (negative level-sensitive latch clocked by test)  ->  u_rx_in.in_data[14]$_DFF_P_  [test]
      +4450.2 ps  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  ->  u_slice0.rd_data[70]$_DFF_P_  [test]
   shift hold at FF
        +13.0 ps  apb_pwdata[15] (input port clocked by test)  ->  u_apb_regs.nak_register[15]$_DFFE_PP_  [test]
        +13.2 ps  u_tlp_parser.gen_buffer[2].entry_beat[122]$_DFF_P_  ->  u_tlp_parser.gen_buffer[2].entry_beat[56]$_DFF_P_  [test]
        +13.4 ps  u_slice1.wr_data_q[124]$_DFF_P_  ->  u_slice1.u_bank1.u_macro  [test]
        +13.8 ps  u_cdc_fifo.beat_data[17]$_DFFE_PP_  ->  u_cdc_fifo.beat_data[87]$_DFFE_PP_  [test]
        +14.0 ps  apb_pwdata[3] (input port clocked by test)  ->  u_apb_regs.nak_register[3]$_DFFE_PP_  [test]
   capture setup at SS
      +1373.4 ps  rst_core_n (input port clocked by test)  ->  fab_dat_valid (output port clocked by test)  [test]
      +1379.4 ps  rst_core_n (input port clocked by test)  ->  fab_hdr_valid (output port clocked by test)  [test]
      +4432.9 ps  u_cdc_fifo.entry[0].word[127]$_DFFE_PP_  ->  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  [test]
      +4447.3 ps  scan_lockup_0_0 (negative level-sensitive latch clocked by test)  ->  u_rx_in.in_data[14]$_DFF_P_  [test]
      +4450.2 ps  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  ->  u_slice0.rd_data[70]$_DFF_P_  [test]
   capture hold at FF
        +13.0 ps  apb_pwdata[15] (input port clocked by test)  ->  u_apb_regs.nak_register[15]$_DFFE_PP_  [test]
        +13.2 ps  u_tlp_parser.gen_buffer[2].entry_beat[122]$_DFF_P_  ->  u_tlp_parser.gen_buffer[2].entry_beat[56]$_DFF_P_  [test]
        +13.4 ps  u_slice1.wr_data_q[124]$_DFF_P_  ->  u_slice1.u_bank1.u_macro  [test]
        +13.8 ps  u_cdc_fifo.beat_data[17]$_DFFE_PP_  ->  u_cdc_fifo.beat_data[87]$_DFFE_PP_  [test]
        +14.0 ps  apb_pwdata[3] (input port clocked by test)  ->  u_apb_regs.nak_register[3]$_DFFE_PP_  [test]

Misses
======

The hold table's ``hold_cells`` check failed: of 1,744 chains of hold
cells, 2 lie on no path that a sign-off mode times, such as the chain to
``u_apb_regs.u_apb_reset_sync.stage2/SE``. The flow repairs hold with
scan_en free, and every sign-off mode holds scan_en constant, so those
cells serve no timed path. Every other part of the table passed: its worst
row equals sign-off's hold figure in every mode and corner, and each of
sign-off's 24 hold, output-hold and removal figures was matched within
0.01 ps.

The view check failed on three arcs: the Liberty views give fab_hdr[53],
fab_hdr[58] and fab_hdr[60] an early clock-to-output 3.1 to 3.7 ps later
than the block's own timing at a 23 fF load, beyond the 3 ps allowed for
optimism. The header slots now sit over their pins (run 08), so these
outputs have short wires and a load near the top of the judged range, where
the view writer's tables are least exact. The layout itself meets hold; a
top that times hold from the views reads those outputs up to 3.7 ps
optimistic.

Correction: run 10 found the diagnosis above wrong. These outputs had the
longest port nets of the block (their buffers stood 10 to 17 um from the
pins, outside the fabric header region), and the error followed the port
net's resistance. With the buffers at their pins the check passed.

The lock check was not applicable in the clean checkout, which has no
locked limits beside it. The work tree's copy of the limits was found equal
by the sign-off of run 08b.
