.. ---------------------------------------------------------------------------
.. 23-release.rst : release 1.3, built and signed off from a clean checkout
.. ---------------------------------------------------------------------------

=====================================
Run 23: release 1.3
=====================================

Release 1.3 is commit 00b42e5, which holds run 22's record of sign-off's
figures. The commit was cloned into an empty folder, the build folder was
empty, and ``make signoff RELEASE=1`` ran from there: synthesis, every
layout stage with the spares, the two-round ECO stage, the views, the GDS,
the whole sign-off as ``signoff run signoff/frx.toml --release`` and every
check of the project's own. It took 1 h 47 min (6,422 s).

Sign-off
========

The whole sign-off ran with its release bars, under which nothing may be
open and every recorded figure must be met again. It gave SIGNOFF PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 66 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  bench        14 of 14 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  crossings    11 of 11 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  lvs          7 of 7 items passed, 577 s
   PASS  grid         7 of 7 items passed, 610 s
   PASS  macros       11 of 11 items passed, 788 s
   PASS  electrical   19 of 19 items passed, 915 s
   PASS  parasitics   3 of 3 items passed, 920 s
   PASS  corners      14 of 14 items passed, 924 s
   PASS  slack        69 of 69 items passed, 927 s
   PASS  rtl          7 of 7 items passed, 930 s
   PASS  routing      6 of 6 items passed, 1379 s
   PASS  gatesim      18 of 18 items passed, 1563 s
   PASS  power        5 of 5 items passed, 1700 s
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  mutants      2 of 2 items passed, 1952 s
   PASS  ir           2 of 2 items passed, 1997 s
   PASS  exceptions   3 of 3 items passed, 2377 s
   PASS  constrained  26 of 26 items passed, 2378 s
   PASS  clocks       21 of 21 items passed, 2378 s
   PASS  sdc          34 of 34 items passed, 2380 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the limits with the locked copy beside the
checkout. Frozen, antenna, rebuilt, levels and faults had nothing to judge
(no frozen view, no antenna rule in the kit, no rebuilt or hardened view,
no listed fault).

The project's own checks all passed:

.. code-block:: text

   ==== check-power-sources
   (no difference between the feed points and the final DEF)
   ==== check-backend
   PASS utilization          start 54.0% (target 54.0%), routed 61.5% (at most 75.0%)
   PASS clock_insertion      at SS: core 309 ps, rx 301 ps (at most 350.0 ps); 90 registers without a timed input left out: [87 spare flops, 3 synchronizer first stages]
   PASS clock_skew           largest 22.7 ps, core at SS (at most 80 ps); 90 registers without a timed input left out: [87 spare flops, 3 synchronizer first stages]
   PASS test_tree_match      mean insertion apart by SS 9.1, TT 11.4, FF 12.4 ps (at most 30.0 ps)
   PASS slvt_share           10.6% of 69353 cells, 10.8% without the 1479 spares (at most 32%)
   PASS hold_buffer_area     2023 cells, 172.2 um2, 1.37% of 12616.7 um2 without spares (at most 10%)
   PASS cell_count           69353 cells with 1479 spares, 1.39 times the planned 50000 (at most 100000)
   ==== check-spares
   PASS regions          87 groups in 14 of 14 regions
   PASS mix              1479 cells, 180.1 um2 in 87 groups
   PASS reach            farthest logic cell 21.5 um from a spare of its kind (at most 25.0 um), 67740 logic cells
   PASS inputs_tied      3045 inputs tied, 87 flop clocks on their domain
   PASS outputs_free     no spare output reaches a logic cell or port
   PASS scan_hold        no spare on a chain or counted as a hold cell
   PASS utilization      start 54.0% without spares, 54.5% with them; spares 1.43% of 12610.9 um2 of logic
   ==== check-shift
   PASS scan_clocks          18885 scan flops and 2 lockup latches
   PASS shift_hold_SS        worst 40.3 ps at u_apb_regs.nak_register[7]$_DFFE_PP_/SI
   PASS shift_hold_TT        worst 21.8 ps at u_tlp_parser.cur_data[378]$_DFF_P_/SI
   PASS shift_hold_FF        worst 8.3 ps at u_tlp_parser.cur_data[378]$_DFF_P_/SI
   ==== hold-table
   PASS sessions             9 sessions on the parasitics in /var/cache/calima-frx/rel/signoff/frx
   PASS paths                240 rows in 9 sessions, paths found in 221 s at most
   PASS coverage             the worst hold path of every endpoint lies in a row
   PASS hold_cells           2023 hold cells in 854 chains, 9 chains untimed in some sessions
   PASS test_pins            no hold path from scan_en or test_mode in 9 sessions
   PASS hold_rows            worst 7.8 ps at func/FF, clk_core, clk_core, register to SRAM, u_slice1.u_bank0.u_macro/wd_in[116]
   PASS signoff_match        worst row and sign-off within 2.0 ps: func/SS 42.1/42.1, func/TT 19.8/19.8, func/FF 7.8/7.8, shift/SS 40.0/40.0, shift/TT 21.8/21.8, shift/FF 7.8/7.8, capture/SS 40.0/40.0...
   PASS signoff_kinds        24 figures of sign-off, each within 0.00 ps
   ==== macro-clocks
   PASS figures   10 SRAMs, 12 clock pins, every figure read at SS, TT, FF
   PASS registers every clock pin has registers behind its inputs
   PASS advance   every clock pin ahead of its registers, least advance 12.5 ps (u_slice2.u_bank1.u_macro/clk at SS)
   ==== hold-regions
   PASS regions      14 regions, SRAM band from 58.6 um, 8 south columns
   PASS hold_cells   1988 cells, 169.6 um2
   PASS utilization  highest channel2 63.4% (at most 90%)
   PASS regions      14 regions, SRAM band from 58.6 um, 8 south columns
   PASS hold_cells   2023 cells, 172.2 um2
   PASS utilization  highest channel2 63.4% (at most 90%)
   ==== check-views
   PASS views                11 files in build/flow/final
   PASS netlist              69363 cells as in the DEF, 494740 fill and tap cells left out
   PASS lef_size             LEF 289.332 x 144.720 um, die 289.332 x 144.720 um
   PASS lef_pins             1337 pins as in the DEF, 1335 in the pin file's edge, layer and order
   PASS liberty_corners      3000 clock-to-output arcs grow from FF to SS
   PASS sdc_func             reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_func         the project's commands, 2622 port delays
   PASS sdc_shift            reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_shift        the project's commands, 2664 port delays
   PASS sdc_capture          reads alone, 585 inputs, 750 outputs, clocks on clk_apb, clk_core, clk_rx
   PASS budgets_capture      the project's commands, 2664 port delays, reference registers apart by test SS 0.093 ps, test TT 0.093 ps, test FF 0.093 ps
   PASS liberty_SS           10545 values, at most 0.68 ps optimistic and 20.03 ps pessimistic; 6000 above 25 fF, up to 5.77 ps optimistic, not judged; not judged: 3 min_pulse_width, 3 minimum_period,...
   PASS liberty_TT           9662 values, at most 0.80 ps optimistic and 13.88 ps pessimistic; 6000 above 25 fF, up to 5.57 ps optimistic, not judged; not judged: 3 min_pulse_width, 3 minimum_period, ...
   PASS liberty_FF           9714 values, at most 0.74 ps optimistic and 10.89 ps pessimistic; 6000 above 25 fF, up to 5.68 ps optimistic, not judged; not judged: 3 min_pulse_width, 3 minimum_period, ...
   ==== signoff-scan
       4   2361        0         1     2425           0
       5   2360        0         0     2426           0
       6   2360        0         0     2426           0
       7   2360        0         0     2426           0
   SCAN SHIFT PASS: 8 chains, 18885 scan flops, 4786 shift cycles
   ==== signoff-xcheck
   PASS reset-xcheck on the RTL and on build/flow/final/frx.v
   ==== test-power
   TEST POWER PASS
   12 passed, 0 failed

The sessions line above quotes the build machine's resolved path of the
checkout's build/signoff/frx, as the hold table printed it then. From
release 1.3.1 on it prints the path inside the checkout.

The lists of the 90 registers left out by the clock checks are shortened
to their kinds in brackets, and lines over 200 characters end in dots.

Figures
=======

The table compares the release with release 1.2 (run 14) and with run 19,
the last build before the spares.

========================= ============ ============ ============
Figure                    Run 14       Run 19       Run 23
========================= ============ ============ ============
setup SS, core (ps)       +57.9        +67.0        +67.5
setup SS, rx (ps)         +50.7        +77.8        +74.3
hold SS (ps)              +40.3        +40.5        +42.1
hold TT (ps)              +20.6        +20.4        +19.8
hold FF (ps)              +6.6         +7.5         +7.8
ECO cells added           42           57           35
nets rerouted by ECO      109          117          72
clock nets among them     20           2            0
hold cells                1,845        1,844        2,023
hold cell area (um2)      160.1        160.5        172.2
cell area (um2)           12,572       12,696       12,797
placed cells              67,403       67,723       69,353
spare cells               0            0            1,479
SLVT share                10.5%        8.6%         10.6%
insertion core / rx (ps)  311 / 305    313 / 305    309 / 301
skew (ps)                 25.2         27.1         22.7
least SRAM clock lead     13.1         --           12.5
power func (mW)           80.3         --           79.9
VDD drop func             0.83%        --           0.76%
view optimism (ps)        0.78         0.79         0.80
wire length (um)          754,660      --           752,139
========================= ============ ============ ============

Run 19 had sign-off's slack and electrical checks only, so its power, drop
and wire length are not given. Its least SRAM clock lead was not measured.

Hold by mode and corner
=======================

The hold table (``make hold-table``) gives the worst row of each mode and
corner below, each equal to sign-off's hold figure within 0.01 ps.

======== ====== ====== ======== ================== ======= =====================================
Mode     Corner Slack  Launch   Class              Cells   Endpoint
                (ps)
======== ====== ====== ======== ================== ======= =====================================
func     SS     42.1   clk_rx   scan hop           39      u_cdc_fifo.entry[3].word[26]/SI
func     TT     19.8   apb_*    port to register   21      u_apb_regs.req_register[2]/D
func     FF     7.8    clk_core register to SRAM   177     u_slice1.u_bank0.u_macro/wd_in[116]
shift    SS     40.0   scan_in  port to register   2       u_apb_regs.nak_register[7]/SI
shift    TT     21.8   clk_core scan hop           164     u_tlp_parser.cur_data[378]/SI
shift    FF     7.8    clk_core register to SRAM   177     u_slice1.u_bank0.u_macro/wd_in[116]
capture  SS     40.0   scan_in  port to register   2       u_apb_regs.nak_register[7]/SI
capture  TT     21.8   clk_core scan hop           164     u_tlp_parser.cur_data[378]/SI
capture  FF     7.8    clk_core register to SRAM   177     u_slice1.u_bank0.u_macro/wd_in[116]
======== ====== ====== ======== ================== ======= =====================================

The cells column counts the hold cells behind the row's class of paths. The
README gives the func rows at FF in full.

Worst paths
===========

The five worst setup paths at SS and hold paths at FF of each mode, from
sign-off's path reports (``scripts/worst_paths.py``), with what limits each.
Shift and capture have the same paths.

.. code-block:: text

   func setup at SS
        +67.5 ps  u_fab_out.data_read$_DFF_P_  ->  u_fab_out.data_valid_q$_DFF_P_  [core]
        +71.4 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[6]$_DFFE_PP_  [core]
        +73.2 ps  u_tlp_parser.read_index[1]$_DFF_P_  ->  u_tlp_parser.cur_advance[96]$_DFF_P_  [core]
        +74.2 ps  u_apb_regs.counter[13].value[0]$_DFF_P_  ->  u_apb_regs.counter[13].value[31]$_DFF_P_  [core]
        +74.3 ps  u_rx_in.in_data[239]$_DFF_P_  ->  u_rx_crc.data_part_q[5]$_DFF_P_  [rx]
   func hold at FF
         +7.8 ps  u_slice1.wr_data_q[116]$_DFF_P_  ->  u_slice1.u_bank0.u_macro  [core]
         +7.9 ps  u_slice0.wr_data_q[107]$_DFF_P_  ->  u_slice0.u_bank0.u_macro  [core]
         +8.3 ps  u_slice1.wr_data_q[118]$_DFF_P_  ->  u_slice1.u_bank0.u_macro  [core]
         +8.3 ps  u_tlp_parser.cur_data[477]$_DFF_P_  ->  u_tlp_parser.cur_data[378]$_DFF_P_  [core]
         +8.3 ps  u_wr_pool.g_entry[10].data[329]$_DFF_P_  ->  u_wr_pool.g_entry[10].data[165]$_DFF_P_  [core]
   shift setup at SS
      +1422.9 ps  rst_core_n (input port clocked by test)  ->  fab_dat_valid (output port clocked by test)  [test]
      +1441.8 ps  rst_core_n (input port clocked by test)  ->  fab_hdr_valid (output port clocked by test)  [test]
      +4438.8 ps  u_cdc_fifo.entry[0].word[127]$_DFFE_PP_  ->  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  [test]
      +4447.4 ps  scan_lockup_0_0 (negative level-sensitive latch clocked by test)  ->  u_rx_in.in_data[14]$_DFF_P_  [test]
      +4455.8 ps  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  ->  u_slice0.rd_data[70]$_DFF_P_  [test]
   shift hold at FF
         +7.8 ps  u_slice1.wr_data_q[116]$_DFF_P_  ->  u_slice1.u_bank0.u_macro  [test]
         +7.9 ps  u_slice0.wr_data_q[107]$_DFF_P_  ->  u_slice0.u_bank0.u_macro  [test]
         +8.3 ps  u_slice1.wr_data_q[118]$_DFF_P_  ->  u_slice1.u_bank0.u_macro  [test]
         +8.3 ps  u_tlp_parser.cur_data[477]$_DFF_P_  ->  u_tlp_parser.cur_data[378]$_DFF_P_  [test]
         +8.3 ps  u_wr_pool.g_entry[10].data[329]$_DFF_P_  ->  u_wr_pool.g_entry[10].data[165]$_DFF_P_  [test]

- func setup: u_fab_out.data_read to data_valid_q is logic depth, two full
  adders and about 14 levels of logic in one core period. fab_dat_ready to
  u_fab_out.ahead[6] is the port budget (480 ps of the 888.9 ps period
  taken outside the block). read_index to cur_advance runs from the
  parser's read index into its advance vector. The APB
  counter path is a 32-bit increment in the core clock, and the rx path the
  CRC-64 matrix over a 512-bit beat in one rx period, the worst of the rx
  group.
- hold: the bank write-data registers into their SRAM meet the SRAM's
  50 ps hold time (an estimate, from its typical-only view), and the scan
  hops go from one flop's output straight to the next one's scan input.
  The ECO stage repaired both kinds to its 6 ps target, with 8 ps aimed.
- shift and capture setup: rst_core_n to the fab valid outputs runs
  between two test-mode port budgets of 4,000 ps each on the 10 ns test
  clock. The lockup-latch paths are half-period paths into and out of the
  negative-level latches where a chain changes domain.

Spares
======

.. code-block:: text

   PASS regions          87 groups in 14 of 14 regions
   PASS mix              1479 cells, 180.1 um2 in 87 groups
   PASS reach            farthest logic cell 21.5 um from a spare of its kind (at most 25.0 um), 67740 logic cells
   PASS inputs_tied      3045 inputs tied, 87 flop clocks on their domain
   PASS outputs_free     no spare output reaches a logic cell or port
   PASS scan_hold        no spare on a chain or counted as a hold cell
   PASS utilization      start 54.0% without spares, 54.5% with them; spares 1.43% of 12610.9 um2 of logic

Test-mode power
===============

``make test-power`` ran sign-off's power and ir checks with
signoff/frx_shift.toml (the bench's shift run, after the first full load of
2,361 cycles) and signoff/frx_capture.toml (the test-mode run), side by
side on the release layout.

.. code-block:: text

   mode       power_mw  macro_power_mw   cell_mw  VDD_pct  VDD_mv  VSS_pct  VSS_mv  ir_drop_mv  workload
   shift         51.31           41.56      9.75    0.761    5.33    0.306    2.14        5.33  +test=shift
   capture       41.90           38.62      3.27    0.632    4.42    0.275    1.93        4.42  test=testmode
   mode      copies   power_mw  macro_power_mw   cell_mw
   shift         18      923.6           748.1     175.5
   capture       18      754.1           695.2      58.9
   TEST POWER PASS

DRC draws
=========

Sign-off's drc checks a fifth of the die's 435 windows of 10 um, drawn by
its seed and favouring windows with more wires. On run 22's layout, which
the release run rebuilt, ``make drc-seeds`` ran sign-off's drc with further
seeds, three side by side, and ``make drc-windows`` mapped the windows
drawn.

.. code-block:: text

   die 289.332 x 144.720 um, 435 windows in 29 columns and 15 rows of 9.98 x 9.65 um
   run           drawn placed   new  union  cover  markers
   release          87     87    87     87  20.0%        0
   seed1            87     87    58    145  33.3%        0
   seed2            87     87    36    181  41.6%        0
   seed3            87     87    29    210  48.3%        0
   seed4            87     87    15    225  51.7%        0
   seed5            87     87    14    239  54.9%        0
   seed6            87     86    10    249  57.2%        0
   seed7            87     87    10    259  59.5%        0
   seed8            87     87     4    263  60.5%        0
   seed9            87     87     7    270  62.1%        0
   seed10           87     86     2    272  62.5%        0
   seed11           87     86     3    275  63.2%        0
   seed12           87     87     2    277  63.7%        0

   never drawn: 158 windows
     channel1          1  c12r10
     channel3          3  c21r8 c22r11 c22r12
     east             22  c25r8 c25r9 c25r10 c25r11 c25r12 c25r13 c25r14 c26r9 c26r10 c26r11 c26r12 c26r14 c27r8 c27r14 c28r6 c28r8 c28r9 c28r10 c28r11 c28r12 c28r13 c28r14
     edge or macro   105  (columns 5, 8 to 10, 13 to 15, 18 to 20 and 23 in rows 6 to 14, c4r9, c4r14, c24r10 to c24r13)
     south0            8  c0r0 c0r1 c0r2 c0r4 c1r0 c1r1 c1r3 c2r0
     south3            4  c12r0 c12r3 c13r0 c14r0
     south4            1  c15r0
     south7            6  c28r0 c28r1 c28r2 c28r3 c28r4 c28r5
     west              8  c0r6 c0r8 c0r9 c0r10 c0r14 c1r6 c1r9 c1r10
   PASS drc_windows: 13 draws, 277 of 435 windows (63.7%), no marker

The row release is the draw of run 22's sign-off, and the release run's
own sign-off drew the same 87 windows. That draw and twelve further seeds,
each drawing 87 of
the 435 windows, found no marker. Their union covers 277 windows, 63.7% of
the die, short of four fifths. The union had nearly stopped
growing: the first seed added 58 windows, and the last four added 7, 2, 3
and 2, so the draws were ended there. Of the 158 windows never drawn, 105
lie over the SRAMs, whose bodies carry no cell and few wires, and most of
the other 53 lie along the die's edges and in the east region around the
header-queue SRAMs, where the cells are sparse. Each seed took 33 to 43
minutes with two jobs, three side by side. The list of the windows over
the SRAMs is shortened above to its columns and rows.

Not run
=======

The DRC draws of further seeds ran on run 22's layout, whose final DEF is
the same, byte for byte, as the release run's. Their union stays at 63.7%
of the die, so 158 windows, 105 of them over the SRAMs, have had no DRC at
any release. ``make bad-cases`` ran on the release build after the release
run. It first reported the backend check's planted case as not caught,
because the case's cell swap stopped with an error on a held port buffer.
With the case mended to leave held cells alone (commit 94aff28) it failed
all seven of its items on the release build, and the other seven planted
cases failed as expected. No metal-only change has been made with the
spare cells.
