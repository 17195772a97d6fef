.. ---------------------------------------------------------------------------
.. 11-release.rst : clean-checkout build and sign-off of release 1.1
.. ---------------------------------------------------------------------------

================================
Run 11: release 1.1
================================

Commit 5bda013 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran from there with an empty home folder: synthesis,
every layout stage, the ECO stage's sign-off timing run, the hand-off
views, the GDS, the whole sign-off with ``--record``, and then every check
of the project's own side by side. It took 1 h 43 min (6,170 s) on the 15
cores of the build machine. The whole sign-off gave SIGNOFF PASS. Of the
ten steps that ``make signoff`` counts (the sign-off and nine own checks),
nine passed and one failed, the hold table's count of hold cells, so the
make target ended with an error. That miss stands in signoff/pending and is
described below.

The release differs from release 1.0 (run 09) by the fab_hdr port buffers,
which now stay at their pins inside the fabric header region (run 10). The
filled layout was the same, byte for byte, as that of run 10 (the DEF of
15_fill had the same SHA-256), so the flow repeated exactly. The ECO stage
found no failing mode or corner on sign-off's parasitics and kept the
database as it was. Global routing left no edge without a free track, and
detailed routing left no violation.

The layout took 3,592 hold cells (313.1 um2) against 3,435 (298.1 um2) in
run 09. The rx inputs took 2,169 of them against 1,868, while the
register-to-register rows fell from 242 to 168 cells and the SRAM inputs
from 507 to 478 (hold table, SS rows). The change of run 10 touches only
the fabric header region, so the shift on the rx inputs comes from a
placement that differs elsewhere by its knock-on effects. No cause beyond
that was traced.

Stage times
===========

The table gives the wall time of the longer steps, from the run's logs.

=================== ========
Step                Time (s)
=================== ========
15_signoff_timing        875
12_cts_repair            136
13_groute                122
14_droute                 73
16_eco                    71
9_repair                  22
7_gpl                     21
11_cts                    20
17_view_SS                14
17_view_TT                13
=================== ========

Sign-off
========

The verdict was SIGNOFF PASS. The lines below are taken from its report,
but for the line of the lock check, which was not applicable.

.. code-block:: text

   SIGNOFF PARTIAL frx (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 63 s
   PASS  placement    4 of 4 items passed, 87 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  bench        14 of 14 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  grid         7 of 7 items passed, 241 s
   PASS  crossings    11 of 11 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 601 s
   PASS  parasitics   3 of 3 items passed, 922 s
   PASS  electrical   19 of 19 items passed, 923 s
   PASS  slack        69 of 69 items passed, 930 s
   PASS  corners      14 of 14 items passed, 930 s
   PASS  power        5 of 5 items passed, 1054 s
   PASS  macros       11 of 11 items passed, 1099 s
   PASS  rtl          7 of 7 items passed, 1231 s
   PASS  gatesim      18 of 18 items passed, 1269 s
   PASS  ir           2 of 2 items passed, 1438 s
   PASS  routing      6 of 6 items passed, 1609 s
   PASS  drc          3 of 3 items passed, 2231 s
   PASS  mutants      2 of 2 items passed, 2296 s
   PASS  exceptions   3 of 3 items passed, 2856 s
   PASS  constrained  26 of 26 items passed, 2860 s
   PASS  clocks       21 of 21 items passed, 2860 s
   PASS  sdc          34 of 34 items passed, 2864 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_release_latency_cycles=16 bench_cycles_per_flit=3.998 synth_cells=55471 die_area_um2=41872 core_area_um2=40016 cell_area_um2=12776 wire_length_um=7.5475e+05 power_mw=80.635 period_ns=0.8889 setup_slack_ns=0.075789 hold_slack_ns=0.01024 timed_endpoints=1.1991e+05 exceptions=19 excepted_endpoints=5454 max_delays_ns=0.8889
   SIGNOFF PASS frx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack by mode and corner was the following.

======== ========== ========== ========== ========== ========== ==========
Mode     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
         (ps)       (ps)       (ps)       (ps)       (ps)       (ps)
======== ========== ========== ========== ========== ========== ==========
func          +75.8     +167.7     +212.5      +44.0      +20.6      +10.2
shift       +1314.1    +1420.2    +1476.7      +46.4      +26.2      +12.5
capture     +1314.1    +1420.2    +1476.7      +46.4      +26.2      +12.5
======== ========== ========== ========== ========== ========== ==========

Own checks
==========

The lines below are the verdicts of the own checks on the same layout, as
``make signoff`` printed them.

.. code-block:: text

   ==== check-power-sources
   ==== check-backend
   PASS utilization          start 54.0% (target 54.0%), routed 61.4% (at most 75.0%)
   PASS clock_insertion      at SS: core 314 ps, rx 305 ps (at most 350.0 ps); 3 registers without a timed input left out: u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_
   PASS clock_skew           largest 27.6 ps, core at SS (at most 80 ps); 3 registers without a timed input left out: u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_, u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_
   PASS test_tree_match      mean insertion apart by SS 8.9, TT 11.3, FF 12.4 ps (at most 30.0 ps)
   PASS slvt_share           12.0% of 68884 cells (at most 32%)
   PASS hold_buffer_area     3592 cells, 313.1 um2, 2.45% of 12776.1 um2 (at most 10%)
   PASS cell_count           68884 cells, 1.38 times the planned 50000 (at most 100000)
   ==== check-shift
   PASS scan_clocks          18885 scan flops and 2 lockup latches
   PASS shift_hold_SS        worst 46.4 ps at u_tlp_parser.gen_buffer[0].entry_beat[125]$_DFF_P_/SI
   PASS shift_hold_TT        worst 27.0 ps at u_tlp_parser.gen_buffer[0].entry_beat[125]$_DFF_P_/SI
   PASS shift_hold_FF        worst 12.5 ps at u_tlp_parser.gen_buffer[3].entry_beat[111]$_DFF_P_/SI
   ==== hold-table
   PASS sessions             9 sessions on the parasitics in /var/cache/calima-frx/release11/build/signoff/frx
   PASS paths                240 rows in 9 sessions, paths found in 258 s at most
   PASS coverage             the worst hold path of every endpoint lies in a row
   FAIL hold_cells           3592 hold cells in 1617 chains, 13 chains untimed in some sessions, 1 chains on no timed path, such as the one to rebuffer4216/A
   PASS hold_rows            worst 10.2 ps at func/FF, apb_*, clk_apb, port to register, u_apb_regs.req_register[0]$_DFFE_PP_/D
   PASS signoff_match        worst row and sign-off within 2.0 ps: func/SS 44.0/44.0, func/TT 20.6/20.6, func/FF 10.2/10.2, shift/SS 46.4/46.4, shift/TT 26.2/26.2, shift/FF 12.5/12.5, capture/SS 46.4/46.4, capture/TT 26.2/26.2, capture/FF 12.5/12.5 ps
   PASS signoff_kinds        24 figures of sign-off, each within 0.01 ps
   ==== macro-clocks
   PASS figures   10 SRAMs, 12 clock pins, every figure read at SS, TT, FF
   PASS registers every clock pin has registers behind its inputs
   PASS advance   every clock pin ahead of its registers, least advance 12.9 ps (u_slice2.u_bank1.u_macro/clk at SS)
   ==== hold-regions
   PASS regions      14 regions, SRAM band from 58.6 um, 8 south columns
   PASS hold_cells   3592 cells, 313.1 um2
   PASS utilization  highest channel2 63.5% (at most 90%)
   ==== check-views
   PASS views                11 files in build/flow/final
   PASS netlist              68894 cells as in the DEF, 495384 fill and tap cells left out
   PASS lef_size             LEF 289.332 x 144.720 um, die 289.332 x 144.720 um
   PASS lef_pins             1337 pins as in the DEF, 1335 in the pin file's edge, layer and order
   PASS liberty_corners      3000 clock-to-output arcs grow from FF to SS
   PASS sdc_func             reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_func         the project's commands, 2622 port delays
   PASS sdc_shift            reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_shift        the project's commands, 2664 port delays
   PASS sdc_capture          reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_capture      the project's commands, 2664 port delays
   PASS liberty_SS           10822 values, at most 0.76 ps optimistic and 18.60 ps pessimistic; 6000 above 25 fF, up to 5.83 ps optimistic, not judged; not judged: 3 min_pulse_width, 3 minimum_period, 3 min_clock_tree_path, 3 max_clock_tree_path, 4 combinational
   PASS liberty_TT           9909 values, at most 0.70 ps optimistic and 10.45 ps pessimistic; 6000 above 25 fF, up to 5.60 ps optimistic, not judged; not judged: 3 min_pulse_width, 3 minimum_period, 3 min_clock_tree_path, 3 max_clock_tree_path, 4 combinational
   PASS liberty_FF           9992 values, at most 0.68 ps optimistic and 7.91 ps pessimistic; 6000 above 25 fF, up to 5.73 ps optimistic, not judged; not judged: 3 min_pulse_width, 3 minimum_period, 3 min_clock_tree_path, 3 max_clock_tree_path, 4 combinational
   ==== signoff-scan
   SCAN SHIFT PASS: 8 chains, 18885 scan flops, 4786 shift cycles
   ==== signoff-xcheck
   PASS reset-xcheck on the RTL and on build/flow/final/frx.v
   9 passed, 1 failed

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
   func     SS     apb_*      clk_apb    port to register          44.0     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   func     SS     clk_core   clk_core   scan hop                  46.4    561     45.56  u_tlp_parser.gen_buffer[0].entry_beat[125]$_DFF_P_/SI
   func     SS     clk_rx     clk_rx     scan hop                  52.7    130     11.49  u_rx_crc.data_part_q[22]$_DFF_P_/SI
   func     SS     clk_rx     clk_rx     register to register      56.5     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   func     SS     clk_apb    clk_apb    register to register      56.9      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   func     SS     clk_apb    clk_apb    scan hop                  59.3      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   func     SS     clk_core   clk_core   register to register      65.7    168     13.15  u_wr_pool.g_entry[10].data[213]$_DFF_P_/D
   func     SS     clk_core   clk_core   register to SRAM          79.2    478     37.76  u_slice1.u_bank0.u_macro/addr_in[4]
   func     SS     fab_*      clk_core   port to register          93.7     18      1.37  u_fab_out.header_occupied$_DFF_P_/D
   func     SS     rx_*       clk_rx     port to register         124.3   2169    197.98  u_rx_in.in_data[128]$_DFF_P_/D
   func     SS     clk_core   clk_core   SRAM to register         135.3      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   func     SS     clk_core   fab_*      register to port         142.6      0      0.00  fab_dat[27]
   func     SS     clk_apb    apb_*      register to port         143.9      0      0.00  apb_prdata[26]
   func     SS     clk_apb    clk_rx     scan hop                 157.6      1      0.07  u_rx_in.in_data[14]$_DFF_P_/SI
   func     SS     clk_core   tx_*       register to port         171.9      0      0.00  tx_fc_type[0]
   func     SS     clk_core   clk_core   register to gate         174.8      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   func     TT     apb_*      clk_apb    port to register          20.6     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   func     TT     clk_core   clk_core   scan hop                  27.0    561     45.56  u_tlp_parser.gen_buffer[0].entry_beat[125]$_DFF_P_/SI
   func     TT     clk_rx     clk_rx     scan hop                  31.3    130     11.49  u_cdc_fifo.entry[4].word[148]$_DFFE_PP_/SI
   func     TT     clk_apb    clk_apb    scan hop                  35.3      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   func     TT     clk_rx     clk_rx     register to register      35.8     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   func     TT     clk_apb    clk_apb    register to register      36.8      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   func     TT     clk_core   clk_core   register to register      37.7    168     13.15  u_wr_pool.g_entry[8].data[44]$_DFF_P_/D
   func     TT     clk_core   clk_core   register to SRAM          38.1    478     37.76  u_slice0.u_bank0.u_macro/wd_in[85]
   func     TT     fab_*      clk_core   port to register          61.3     18      1.37  u_fab_out.header_occupied$_DFF_P_/D
   func     TT     rx_*       clk_rx     port to register          84.1   2169    197.98  u_rx_in.in_data[50]$_DFF_P_/D
   func     TT     clk_apb    clk_rx     scan hop                  85.9      1      0.07  u_rx_in.in_data[14]$_DFF_P_/SI
   func     TT     clk_apb    apb_*      register to port          94.5      0      0.00  apb_prdata[26]
   func     TT     clk_core   fab_*      register to port         103.3      0      0.00  fab_dat[27]
   func     TT     clk_core   clk_core   register to gate         117.7      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   func     TT     clk_core   tx_*       register to port         118.2      0      0.00  tx_fc_type[0]
   func     TT     clk_core   clk_core   SRAM to register         141.7      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   func     FF     apb_*      clk_apb    port to register          10.2     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   func     FF     clk_core   clk_core   scan hop                  12.5    561     45.56  u_tlp_parser.gen_buffer[3].entry_beat[111]$_DFF_P_/SI
   func     FF     clk_core   clk_core   register to SRAM          12.6    478     37.76  u_slice0.u_bank0.u_macro/wd_in[85]
   func     FF     clk_rx     clk_rx     scan hop                  16.2    130     11.49  u_cdc_fifo.entry[4].word[148]$_DFFE_PP_/SI
   func     FF     clk_core   clk_core   register to register      17.1    168     13.15  u_wr_pool.g_entry[8].data[44]$_DFF_P_/D
   func     FF     clk_apb    clk_apb    scan hop                  19.8      0      0.00  u_apb_regs.apb_prdata[2]$_DFF_P_/SI
   func     FF     clk_rx     clk_rx     register to register      21.5     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   func     FF     clk_apb    clk_apb    register to register      21.7      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   func     FF     clk_apb    clk_rx     scan hop                  44.8      1      0.07  u_rx_in.in_data[14]$_DFF_P_/SI
   func     FF     fab_*      clk_core   port to register          46.5     18      1.37  u_fab_out.header_occupied$_DFF_P_/D
   func     FF     rx_*       clk_rx     port to register          60.0   2169    197.98  u_rx_in.in_fec_corr[1]$_DFF_P_/D
   func     FF     clk_apb    apb_*      register to port          66.4      0      0.00  apb_prdata[26]
   func     FF     clk_core   fab_*      register to port          77.2      0      0.00  fab_dat[27]
   func     FF     clk_core   tx_*       register to port          85.0      0      0.00  tx_fc_type[0]
   func     FF     clk_core   clk_core   register to gate          86.0      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   func     FF     clk_core   clk_core   SRAM to register         145.8      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   shift    SS     clk_core   clk_core   scan hop                  46.4    561     45.56  u_tlp_parser.gen_buffer[0].entry_beat[125]$_DFF_P_/SI
   shift    SS     apb_*      clk_apb    port to register          46.5     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   shift    SS     clk_rx     clk_rx     scan hop                  52.7    130     11.49  u_rx_crc.data_part_q[22]$_DFF_P_/SI
   shift    SS     scan_in    clk_core   port to register          53.6      3      0.25  u_wr_pool.g_entry[3].data[370]$_DFF_P_/SI
   shift    SS     clk_rx     clk_rx     register to register      56.5     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   shift    SS     clk_apb    clk_apb    register to register      56.9      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   shift    SS     clk_apb    clk_apb    scan hop                  59.3      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   shift    SS     clk_core   clk_core   register to register      65.7    152     11.72  u_wr_pool.g_entry[10].data[213]$_DFF_P_/D
   shift    SS     fab_*      clk_core   port to register          70.9     18      1.37  u_fab_out.header_occupied$_DFF_P_/D
   shift    SS     clk_core   clk_apb    crossing                  74.0      2      0.15  u_apb_regs.u_ack_sync.stage1$_DFF_P_/D
   shift    SS     clk_rx     clk_core   crossing                  76.7      0      0.00  u_cdc_fifo.u_wr_gray_sync.stage1[2]$_DFF_P_/D
   shift    SS     clk_core   clk_core   register to SRAM          79.2    478     37.76  u_slice1.u_bank0.u_macro/addr_in[4]
   shift    SS     rst_apb_n  clk_apb    port to register          84.8      6      0.44  u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    SS     rst_core_n clk_core   port to register          86.6      6      0.47  u_clocking.u_core_reset_sync.stage2_n$_DFF_PN0_/RESETN
   shift    SS     rst_rx_n   clk_rx     port to register          90.8      5      0.48  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/RESETN
   shift    SS     scan_in    clk_apb    port to register          94.8      3      0.28  u_apb_regs.nak_register[7]$_DFFE_PP_/SI
   shift    SS     rx_*       clk_rx     port to register          96.8   2169    197.98  u_rx_in.in_data[128]$_DFF_P_/D
   shift    SS     scan_in    clk_rx     port to register         103.6      4      0.32  u_rx_crc.state[63]$_DFFE_PP_/SI
   shift    SS     clk_apb    clk_core   crossing                 105.6     20      1.81  u_apb_regs.nak_interval[10]$_DFF_P_/D
   shift    SS     clk_core   clk_rx     crossing                 111.9      2      0.17  u_cdc_fifo.u_core_busy_sync.stage1$_DFF_P_/D
   shift    SS     clk_core   fab_*      register to port         125.4      0      0.00  fab_dat[27]
   shift    SS     clk_core   clk_core   SRAM to register         135.3      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   shift    SS     clk_apb    apb_*      register to port         141.5      0      0.00  apb_prdata[26]
   shift    SS     clk_core   tx_*       register to port         154.7      0      0.00  tx_fc_type[0]
   shift    SS     clk_core   clk_core   register to gate         174.8      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   shift    SS     rst_apb_n  clk_core   port to register         202.6      0      0.00  u_apb_regs.u_apb_reset_sync.stage1$_DFF_P_/D
   shift    SS     clk_core   scan_out   register to port         203.1      0      0.00  scan_out[2]
   shift    SS     clk_rx     scan_out   register to port         235.1      0      0.00  scan_out[0]
   shift    SS     rst_core_n clk_apb    port to register         255.1      0      0.00  u_apb_regs.u_core_reset_sync.stage1$_DFF_P_/D
   shift    SS     rst_core_n fab_*      port to port             283.5      0      0.00  fab_hdr_valid
   shift    SS     clk_rx     clk_core   scan hop                5108.0      0      0.00  u_slice0.rd_data[70]$_DFF_P_/SI
   shift    SS     clk_apb    clk_rx     scan hop                5157.6      1      0.07  u_rx_in.in_data[14]$_DFF_P_/SI
   shift    TT     apb_*      clk_apb    port to register          26.2     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   shift    TT     clk_core   clk_core   scan hop                  27.0    561     45.56  u_tlp_parser.gen_buffer[0].entry_beat[125]$_DFF_P_/SI
   shift    TT     clk_rx     clk_rx     scan hop                  31.3    130     11.49  u_cdc_fifo.entry[4].word[148]$_DFFE_PP_/SI
   shift    TT     scan_in    clk_core   port to register          35.0      3      0.25  u_wr_pool.g_entry[3].data[370]$_DFF_P_/SI
   shift    TT     clk_apb    clk_apb    scan hop                  35.3      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   shift    TT     clk_rx     clk_rx     register to register      35.8     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   shift    TT     clk_apb    clk_apb    register to register      36.8      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   shift    TT     clk_core   clk_core   register to register      37.7    152     11.72  u_wr_pool.g_entry[8].data[44]$_DFF_P_/D
   shift    TT     clk_core   clk_core   register to SRAM          38.1    478     37.76  u_slice0.u_bank0.u_macro/wd_in[85]
   shift    TT     fab_*      clk_core   port to register          41.0     18      1.37  u_fab_out.header_occupied$_DFF_P_/D
   shift    TT     clk_rx     clk_core   crossing                  44.0      0      0.00  u_cdc_fifo.beat_data[505]$_DFFE_PP_/D
   shift    TT     clk_core   clk_apb    crossing                  44.2      2      0.15  u_apb_regs.u_ack_sync.stage1$_DFF_P_/D
   shift    TT     rst_apb_n  clk_apb    port to register          53.3      6      0.44  u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    TT     rst_core_n clk_core   port to register          55.3      6      0.47  u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    TT     rst_rx_n   clk_rx     port to register          56.8      5      0.48  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/RESETN
   shift    TT     rx_*       clk_rx     port to register          58.4   2169    197.98  u_rx_in.in_data[50]$_DFF_P_/D
   shift    TT     clk_apb    clk_core   crossing                  60.4     20      1.81  u_apb_regs.nak_interval[10]$_DFF_P_/D
   shift    TT     scan_in    clk_apb    port to register          62.5      3      0.28  u_apb_regs.nak_register[7]$_DFFE_PP_/SI
   shift    TT     clk_core   clk_rx     crossing                  64.7      2      0.17  u_cdc_fifo.u_core_busy_sync.stage1$_DFF_P_/D
   shift    TT     scan_in    clk_rx     port to register          67.7      4      0.32  u_rx_crc.state[63]$_DFFE_PP_/SI
   shift    TT     clk_core   fab_*      register to port          83.7      0      0.00  fab_dat[27]
   shift    TT     clk_apb    apb_*      register to port          89.0      0      0.00  apb_prdata[26]
   shift    TT     clk_core   tx_*       register to port          98.5      0      0.00  tx_fc_type[0]
   shift    TT     clk_core   clk_core   register to gate         117.7      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   shift    TT     rst_apb_n  clk_core   port to register         131.2      0      0.00  u_apb_regs.u_apb_reset_sync.stage1$_DFF_P_/D
   shift    TT     clk_core   scan_out   register to port         135.5      0      0.00  scan_out[2]
   shift    TT     clk_core   clk_core   SRAM to register         141.7      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   shift    TT     clk_rx     scan_out   register to port         153.3      0      0.00  scan_out[0]
   shift    TT     rst_core_n clk_apb    port to register         182.2      0      0.00  u_apb_regs.u_core_reset_sync.stage1$_DFF_P_/D
   shift    TT     rst_core_n fab_*      port to port             207.3      0      0.00  fab_hdr_valid
   shift    TT     clk_rx     clk_core   scan hop                5063.6      0      0.00  u_slice0.rd_data[70]$_DFF_P_/SI
   shift    TT     clk_apb    clk_rx     scan hop                5085.9      1      0.07  u_rx_in.in_data[14]$_DFF_P_/SI
   shift    FF     clk_core   clk_core   scan hop                  12.5    561     45.56  u_tlp_parser.gen_buffer[3].entry_beat[111]$_DFF_P_/SI
   shift    FF     clk_core   clk_core   register to SRAM          12.6    478     37.76  u_slice0.u_bank0.u_macro/wd_in[85]
   shift    FF     clk_rx     clk_rx     scan hop                  16.2    130     11.49  u_cdc_fifo.entry[4].word[148]$_DFFE_PP_/SI
   shift    FF     clk_core   clk_core   register to register      17.1    152     11.72  u_wr_pool.g_entry[8].data[44]$_DFF_P_/D
   shift    FF     apb_*      clk_apb    port to register          17.2     21      2.00  u_apb_regs.req_register[0]$_DFFE_PP_/D
   shift    FF     clk_apb    clk_apb    scan hop                  19.8      0      0.00  u_apb_regs.apb_prdata[2]$_DFF_P_/SI
   shift    FF     clk_rx     clk_rx     register to register      21.5     10      0.76  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   shift    FF     clk_apb    clk_apb    register to register      21.7      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   shift    FF     scan_in    clk_core   port to register          22.6      3      0.25  u_wr_pool.g_entry[3].data[370]$_DFF_P_/SI
   shift    FF     clk_rx     clk_core   crossing                  23.2      0      0.00  u_cdc_fifo.u_wr_gray_sync.stage1[2]$_DFF_P_/D
   shift    FF     fab_*      clk_core   port to register          24.8     18      1.37  u_fab_out.header_occupied$_DFF_P_/D
   shift    FF     clk_core   clk_apb    crossing                  29.5      2      0.15  u_apb_regs.u_ack_sync.stage1$_DFF_P_/D
   shift    FF     rx_*       clk_rx     port to register          35.0   2169    197.98  u_rx_in.in_fec_corr[1]$_DFF_P_/D
   shift    FF     clk_apb    clk_core   crossing                  35.3     20      1.81  u_apb_regs.nak_interval[10]$_DFF_P_/D
   shift    FF     rst_apb_n  clk_apb    port to register          36.1      6      0.44  u_clocking.u_apb_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    FF     rst_core_n clk_core   port to register          36.3      6      0.47  u_clocking.u_core_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    FF     rst_rx_n   clk_rx     port to register          39.4      5      0.48  u_clocking.u_rx_reset_sync.stage1_n$_DFF_PN0_/RESETN
   shift    FF     clk_core   clk_rx     crossing                  40.4      2      0.17  u_cdc_fifo.u_core_busy_sync.stage1$_DFF_P_/D
   shift    FF     scan_in    clk_apb    port to register          43.6      3      0.28  u_apb_regs.nak_register[7]$_DFFE_PP_/SI
   shift    FF     scan_in    clk_rx     port to register          45.5      4      0.32  u_rx_crc.state[63]$_DFFE_PP_/SI
   shift    FF     clk_core   fab_*      register to port          59.0      0      0.00  fab_dat[27]
   shift    FF     clk_apb    apb_*      register to port          59.4      0      0.00  apb_prdata[26]
   shift    FF     clk_core   tx_*       register to port          66.8      0      0.00  tx_fc_type[0]
   shift    FF     clk_core   clk_core   register to gate          86.0      0      0.00  u_tlp_parser.gen_header[2].u_clock_gate.u_icg/ENA
   shift    FF     rst_apb_n  clk_core   port to register          89.9      0      0.00  u_apb_regs.u_apb_reset_sync.stage1$_DFF_P_/D
   shift    FF     clk_core   scan_out   register to port          97.0      0      0.00  scan_out[2]
   shift    FF     clk_rx     scan_out   register to port         106.8      0      0.00  scan_out[0]
   shift    FF     rst_core_n clk_apb    port to register         134.2      0      0.00  u_apb_regs.u_core_reset_sync.stage1$_DFF_P_/D
   shift    FF     clk_core   clk_core   SRAM to register         145.8      0      0.00  u_slice0.rd_data[85]$_DFF_P_/D
   shift    FF     rst_core_n fab_*      port to port             164.9      0      0.00  fab_hdr_valid
   shift    FF     clk_rx     clk_core   scan hop                5039.0      0      0.00  u_slice0.rd_data[70]$_DFF_P_/SI
   shift    FF     clk_apb    clk_rx     scan hop                5044.8      1      0.07  u_rx_in.in_data[14]$_DFF_P_/SI

Worst paths
===========

The five worst setup paths at SS and hold paths at the worst hold corner of
each mode, from ``scripts/worst_paths.py`` on the release run's sign-off
reports:

.. code-block:: text

   func setup at SS
        +75.8 ps  u_apb_regs.strobe_q[6]$_DFF_P_  ->  u_apb_regs.counter[8].value[31]$_DFF_P_  [core]
        +77.4 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.data_valid_q$_DFF_P_  [core]
        +81.4 ps  u_apb_regs.counter[3].value[0]$_DFF_P_  ->  u_apb_regs.counter[3].value[31]$_DFF_P_  [core]
        +81.6 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[5]$_DFFE_PP_  [core]
        +83.9 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[6]$_DFFE_PP_  [core]
   func hold at FF
        +10.2 ps  apb_paddr[2] (input port clocked by apb)  ->  u_apb_regs.req_register[0]$_DFFE_PP_  [apb]
        +10.4 ps  apb_paddr[5] (input port clocked by apb)  ->  u_apb_regs.req_register[3]$_DFFE_PP_  [apb]
        +10.6 ps  apb_pwrite (input port clocked by apb)  ->  u_apb_regs.req_write$_DFFE_PP_  [apb]
        +11.1 ps  apb_paddr[4] (input port clocked by apb)  ->  u_apb_regs.req_register[2]$_DFFE_PP_  [apb]
        +11.3 ps  apb_pwdata[9] (input port clocked by apb)  ->  u_apb_regs.nak_register[9]$_DFFE_PP_  [apb]
   shift setup at SS
      +1314.1 ps  rst_core_n (input port clocked by test)  ->  fab_dat_valid (output port clocked by test)  [test]
      +1324.6 ps  rst_core_n (input port clocked by test)  ->  fab_hdr_valid (output port clocked by test)  [test]
      +4402.8 ps  scan_lockup_0_0 (negative level-sensitive latch clocked by test)  ->  u_rx_in.in_data[14]$_DFF_P_  [test]
      +4432.7 ps  u_cdc_fifo.entry[0].word[127]$_DFFE_PP_  ->  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  [test]
      +4456.4 ps  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  ->  u_slice0.rd_data[70]$_DFF_P_  [test]
   shift hold at FF
        +12.5 ps  u_tlp_parser.gen_buffer[3].entry_beat[65]$_DFF_P_  ->  u_tlp_parser.gen_buffer[3].entry_beat[111]$_DFF_P_  [test]
        +12.6 ps  u_slice0.wr_data_q[85]$_DFF_P_  ->  u_slice0.u_bank0.u_macro  [test]
        +12.8 ps  u_tlp_parser.gen_buffer[3].entry_beat[41]$_DFF_P_  ->  u_tlp_parser.gen_buffer[3].entry_beat[121]$_DFF_P_  [test]
        +12.9 ps  u_tlp_parser.gen_buffer[2].entry_beat[179]$_DFF_P_  ->  u_tlp_parser.gen_buffer[2].entry_beat[227]$_DFF_P_  [test]
        +13.1 ps  u_tlp_parser.gen_buffer[0].entry_beat[122]$_DFF_P_  ->  u_tlp_parser.gen_buffer[0].entry_beat[109]$_DFF_P_  [test]
   capture setup at SS
      +1314.1 ps  rst_core_n (input port clocked by test)  ->  fab_dat_valid (output port clocked by test)  [test]
      +1324.6 ps  rst_core_n (input port clocked by test)  ->  fab_hdr_valid (output port clocked by test)  [test]
      +4402.8 ps  scan_lockup_0_0 (negative level-sensitive latch clocked by test)  ->  u_rx_in.in_data[14]$_DFF_P_  [test]
      +4432.7 ps  u_cdc_fifo.entry[0].word[127]$_DFFE_PP_  ->  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  [test]
      +4456.4 ps  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  ->  u_slice0.rd_data[70]$_DFF_P_  [test]
   capture hold at FF
        +12.5 ps  u_tlp_parser.gen_buffer[3].entry_beat[65]$_DFF_P_  ->  u_tlp_parser.gen_buffer[3].entry_beat[111]$_DFF_P_  [test]
        +12.6 ps  u_slice0.wr_data_q[85]$_DFF_P_  ->  u_slice0.u_bank0.u_macro  [test]
        +12.8 ps  u_tlp_parser.gen_buffer[3].entry_beat[41]$_DFF_P_  ->  u_tlp_parser.gen_buffer[3].entry_beat[121]$_DFF_P_  [test]
        +12.9 ps  u_tlp_parser.gen_buffer[2].entry_beat[179]$_DFF_P_  ->  u_tlp_parser.gen_buffer[2].entry_beat[227]$_DFF_P_  [test]
        +13.1 ps  u_tlp_parser.gen_buffer[0].entry_beat[122]$_DFF_P_  ->  u_tlp_parser.gen_buffer[0].entry_beat[109]$_DFF_P_  [test]

The paths are limited as follows.

- Functional setup at SS is set by the APB event counters, which count in
  the core domain (a 32-bit increment from the strobe register to bit 31),
  and by fab_dat_ready into the prefetch registers of fab_out, which has
  408 ps of the core period after its 480 ps input budget.
- Functional hold at FF is set by the APB inputs into the request
  registers. Their budget allows an input to change at 0 ps after the mean
  APB clock arrival, and the flow repairs hold to 5 ps of margin at global
  routing, which leaves 10.2 ps on sign-off's parasitics.
- Setup in shift and capture is set by rst_core_n to fab_dat_valid and
  fab_hdr_valid. In the test modes each reset pin acts directly, so this
  is a path from port to port between two budgets of 4,000 ps in the
  10 ns test period. The lockup latches follow with half a cycle each.
- Hold in shift and capture at FF is set by scan hops between neighbouring
  flops of the parser's buffers and by a bank's write-data register into
  its SRAM, both repaired to the flow's margin.

Misses
======

The hold table's ``hold_cells`` check failed: of 1,617 chains of hold
cells, one lies on no path that a sign-off mode times. It is hold18499 on
the scan_en net, in front of rebuffer4216, which drives the scan enables of
twelve APB registers (the two flops of u_apb_regs.u_apb_reset_sync among
them) and three more buffers. The flow repairs hold with scan_en free, and every
sign-off mode holds scan_en constant, so that cell serves no path that
sign-off times. Run 09 failed the same way on two chains, one cell each,
on the scan enables of u_apb_regs.u_apb_reset_sync. Every other part of
the table passed: its worst row equals sign-off's hold figure in every
mode and corner, and each of sign-off's 24 hold, output-hold and removal
figures was matched within 0.01 ps.

The lock check was not applicable in the clean checkout, which has no
locked limits beside it. The work tree at commit 5bda013 passed it
(``signoff run --only lock``, 2 of 2 items).

Not run
=======

The ECO stage repaired nothing, because no mode or corner failed, so its
repair path was not exercised. The test modes have no power figure,
because no scan pattern set has been simulated.
