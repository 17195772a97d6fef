.. ---------------------------------------------------------------------------
.. 26-eco-release.rst : release 1.3.1, the metal-only change
.. ---------------------------------------------------------------------------

==============================================
Run 26: release 1.3.1
==============================================

Release 1.3.1 is commit dbce8c8, which holds the record of its candidate,
run 25. Run 26 built it from a clean checkout with an empty build folder,
by ``make signoff RELEASE=1``: release 1.3 from its RTL to the final
layout, the check of its digest, the change through the spares, the views
of the changed layout, the whole sign-off with signoff/frx_eco.toml and
``--release``, which compares the figures with the record, and every check
of the project's own on the changed layout.

The run took 1 h 9 min. Sign-off gave SIGNOFF PASS with 30 checks passed,
the lock, frozen, equiv, goals and record checks among them, the record
check finding all 17 recorded figures met again; antenna, rebuilt, levels
and faults were not applicable. All eleven checks of the project's own
passed on the changed layout, so ``make signoff`` counted 12 of its 12
steps passed. The final DEF of the change is the same, byte for byte, as
that of run 25.

.. code-block:: text

   PASS base build/flow/final/frx.def is release 1.3's: 0edaf420172d5fee
   PASS  frozen       16 of 16 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  slack        69 of 69 items passed, 585 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS frx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ==== check-spares
   PASS reach            farthest logic cell 23.3 um from a spare of its kind (at most 25.0 um), 67740 logic cells
   PASS inputs_tied      3023 inputs tied, 87 flop clocks on their domain
   PASS outputs_free     no spare output reaches a logic cell or port
   PASS used             8 spares wired into the logic
   ==== hold-table
   PASS sessions             9 sessions on the parasitics in build/signoff/frx_eco
   PASS hold_rows            worst 7.8 ps at func/FF, clk_core, clk_core, register to SRAM, u_slice1.u_bank0.u_macro/wd_in[116]
   ==== check-views
   PASS liberty_SS           10545 values, at most 0.69 ps optimistic and 20.03 ps pessimistic; ...
   ==== signoff-scan
   SCAN SHIFT PASS: 8 chains, 18885 scan flops, 4786 shift cycles
   ==== signoff-xcheck
   PASS reset-xcheck on the RTL and on build/eco/flow/final/frx.v
   ==== test-power
   TEST POWER PASS
   12 passed, 0 failed

The hold table now prints its folder as the checkout names it
(build/signoff/frx_eco), where runs 09, 11, 14 and 23 printed the build
machine's path. The bench's ten runs passed on the patched RTL and, in
gatesim, on files.synth and the changed netlist from three random starts
and from all ones. Coverage was 100% of lines and branches and the mutants
29 of 30 and 20 of 20, the survivor being mutant 11 of release 1.3.

The new run readonly fails on release 1.3's RTL with the patched bench and
run data (``make eco-old-rtl``; 20 errors, then BENCH FAIL), which is the
change's reason. Its first lines:

.. code-block:: text

   ERROR 130.310 ns, core cycle 147, phase 1: APB read 000: expected 46525802 (mask ffffffff), seen 46525801
   ERROR 190.310 ns, core cycle 214, phase 1: APB write 000: pslverr 0, expected 1
   ERROR 220.310 ns, core cycle 248, phase 1: APB read 000: expected 46525802 (mask ffffffff), seen 46525801
   ERROR 400.310 ns, core cycle 450, phase 1: APB write 100: pslverr 0, expected 1

1 Base
======

The unchanged flow rebuilt release 1.3's final DEF from the unchanged RTL,
and its SHA-256 equals the one committed in eco/base.sha256, which came
from run 23 and from an earlier clean build of commit 00b42e5:

.. code-block:: text

   PASS base build/flow/final/frx.def is release 1.3's: 0edaf420172d5fee

A base that differs stops the build before any change. ``make
eco-base-bad`` changes one character of the DEF and fails the digest, and
sign-off's frozen check of run 21's final DEF against run 22's (keep
placement and base_layers) failed with 45,923 placement and 423,600 base
layer changes, which is how a differing base is shown.

2 The change
============

The patched RTL refuses a write to ID or STATUS with pslverr and reads ID
as 0x46525802. Its synthesis differs from release 1.3's in the next state
of four registers of the APB unit. scripts/eco_spares.py expresses each
over nets of the routed layout and maps it onto spares (FRX floorplan and
power grid, section 10.6).

======================= ======== ================================================
Register                Domain   New next state (taps are nets of release 1.3)
======================= ======== ================================================
resp_error              core     XNOR2(NAND3(NOR3(_0700_, _0702_, _1314_),
                                 _1008_, _0465_), _2451_)
apb_prdata[0]           apb      AO22 as AND2 of _0551_ and _0555_
apb_prdata[1]           apb      XOR2(NOR2(_0555_, net6540), _0562_)
apb_pslverr             apb      AO22(NOR2(_0555_, net6540), net9585, _2462_)
======================= ======== ================================================

The last net of each row is the register's present data net. In the
table, _0700_, _0702_ and _0465_ carry req_register[1], [3] and [0],
_1008_ a request with a write, _0555_ "no ID access", net6540 the APB
reset and net9585 apb_pwrite.

The spares used, with their centres and the wire distance to the cell or
register that each serves:

====== ======== ====================== ================ ========= ===================
Group  Kind     Instance               Centre (um)      To (um)   Serves
====== ======== ====================== ================ ========= ===================
g3     NOR3     spare_g3_nor3x1_0      11.53, 114.35    0.8       NAND3 of resp_error
g3     NAND3    spare_g3_nand3x1_0     10.72, 114.35    2.2       XNOR2 of resp_error
g3     XNOR2    spare_g3_xnor2x1_0     11.61, 115.70    6.3       resp_error
g3     AO22     spare_g3_ao22x1_0      13.15, 114.89    10.4      apb_prdata[0]
g3     NOR2     spare_g3_nor2x1_0      13.12, 114.62    3.3       XOR2 of apb_prdata[1]
g3     XOR2     spare_g3_xor2x1_0      10.58, 115.43    8.2       apb_prdata[1]
g4     NOR2     spare_g4_nor2x1_0      29.38, 106.79    2.6       AO22 of apb_pslverr
g4     AO22     spare_g4_ao22x1_0      31.94, 106.79    31.9      apb_pslverr
====== ======== ====================== ================ ========= ===================

The nets rerouted, all on M1 to M4, with their wire before and after:

================== ====== ========== ========== ==========================
Net                Pins   Wire (um)  Release    Release layers
                                     (um)
================== ====== ========== ========== ==========================
8 new eco_* nets   2 each 67.0       new
net6540            6      38.4       4.0        M1 M2 M3
net9585            4      42.0       14.4       M1 M2 M3 M4
u_apb_regs._0555_  5      34.4       0.9        M1 M2 M3
u_apb_regs._2462_  3      33.6       1.7        M1 M2 M3
u_apb_regs._1008_  15     17.4       15.9       M1 M2 M3 M4
other 7 nets       2 to 9 41.8       19.8       M1 to M4
2 spare tie nets   22, 30 14.6       20.0       M1 M2 M3
total                     289.3      76.5
================== ====== ========== ========== ==========================

No net touched M5 or above, and no net that had wires there was tapped.
The router left no violation, the stage's full DRC of the database found
none, and the touched nets have no antenna violation.

3 Frozen figures
================

Sign-off's frozen check compares the final DEF with release 1.3's:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 324 s
           pass pins: 0 changes             pass layer/V4: 0 changes
           pass pin_order: 0 changes        pass layer/M5 to M9: 0 changes
           pass outline: 0 changes          pass layer/V5 to V8: 0 changes
           pass placement: 0 changes
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22
   PASS  goals        7 of 7 items passed, 0 s

The change needs the masks of M1 to M4 and V1 to V3. M1 carries the pin
access of the spares' and the tapped cells' pins and the cuts from the tie
nets, and M2 to M4 the new wires.

4 Timing
========

Sign-off's slack check passed in every mode at every corner, with the
figures of release 1.3 within 0.1 ps (run 23 beside run 26, in ps):

========================= ============ ============
Figure                    Run 23       Run 26
========================= ============ ============
setup func SS             +67.5        +67.5
setup shift, capture SS   +1422.9      +1422.9
hold func SS              +42.1        +42.1
hold func TT              +19.8        +19.9
hold func FF              +7.8         +7.8
hold shift, capture SS    +40.0        +40.0
hold shift, capture TT    +21.8        +21.8
hold shift, capture FF    +7.8         +7.8
hold cells                2,023        2,023
========================= ============ ============

The func hold at TT moved from +19.8 to +19.9 ps. Its worst end is
u_apb_regs.req_register[2] from apb_paddr[4], an input path that the
change does not touch, and the 0.1 ps was not traced further.

The hold table of the changed layout (``make hold-table``) has its worst
row of each mode and corner within 2 ps of sign-off. Its func rows at FF:

.. code-block:: text

   mode     corner launch     capture    class                 slack_ps  cells  area_um2  endpoint
   func     FF     clk_core   clk_core   register to SRAM           7.8    177     13.92  u_slice1.u_bank0.u_macro/wd_in[116]
   func     FF     clk_core   clk_core   scan hop                   8.3    164     12.57  u_tlp_parser.cur_data[378]$_DFF_P_/SI
   func     FF     clk_rx     clk_rx     scan hop                   9.5     39      2.99  u_cdc_fifo.entry[4].word[49]$_DFFE_PP_/SI
   func     FF     apb_*      clk_apb    port to register           9.6     21      2.00  u_apb_regs.req_register[2]$_DFFE_PP_/D
   func     FF     clk_core   clk_core   register to register      12.7      0      0.00  u_wr_pool.g_entry[8].data[364]$_DFF_P_/D
   func     FF     clk_rx     clk_rx     register to register      21.2      0      0.00  u_clocking.u_rx_reset_sync.stage2_n$_DFF_PN0_/D
   func     FF     clk_apb    clk_apb    scan hop                  21.4      0      0.00  u_apb_regs.apb_prdata[3]$_DFF_P_/SI
   func     FF     clk_apb    clk_apb    register to register      21.8      0      0.00  u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/D
   func     FF     clk_apb    clk_rx     scan hop                  26.1      0      0.00  u_rx_in.in_data[14]$_DFF_P_/SI
   func     FF     fab_*      clk_core   port to register          37.1      2      0.15  u_fab_out.header_full$_SDFF_PP0_/D
   func     FF     rx_*       clk_rx     port to register          38.4   1595    138.55  u_rx_in.in_data[25]$_DFF_P_/D
   func     FF     clk_apb    apb_*      register to port          66.2      0      0.00  apb_pslverr
   func     FF     clk_core   clk_core   register to gate          78.8      0      0.00  u_tlp_parser.gen_header[1].u_clock_gate.u_icg/ENA
   func     FF     clk_core   fab_*      register to port          78.9      0      0.00  fab_dat[39]
   func     FF     clk_core   tx_*       register to port          88.2      0      0.00  tx_rack_seq[9]
   func     FF     clk_core   clk_core   SRAM to register         144.9      0      0.00  u_slice0.rd_data[103]$_DFF_P_/D

Beside release 1.3's table, the apb and fab port rows moved by up to
1.5 ps (fab_* port to register 35.6 to 37.1 ps, register to fab_* port
80.3 to 78.9 ps, to tx_* 89.7 to 88.2 ps), with no hold cell added or
moved; these rows were not traced further.

The worst five setup and hold paths of each mode, from sign-off's path
reports (``scripts/worst_paths.py``), are those of release 1.3:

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
   capture setup at SS
      +1422.9 ps  rst_core_n (input port clocked by test)  ->  fab_dat_valid (output port clocked by test)  [test]
      +1441.8 ps  rst_core_n (input port clocked by test)  ->  fab_hdr_valid (output port clocked by test)  [test]
      +4438.8 ps  u_cdc_fifo.entry[0].word[127]$_DFFE_PP_  ->  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  [test]
      +4447.4 ps  scan_lockup_0_0 (negative level-sensitive latch clocked by test)  ->  u_rx_in.in_data[14]$_DFF_P_  [test]
      +4455.8 ps  scan_lockup_1_1 (negative level-sensitive latch clocked by test)  ->  u_slice0.rd_data[70]$_DFF_P_  [test]
   capture hold at FF
         +7.8 ps  u_slice1.wr_data_q[116]$_DFF_P_  ->  u_slice1.u_bank0.u_macro  [test]
         +7.9 ps  u_slice0.wr_data_q[107]$_DFF_P_  ->  u_slice0.u_bank0.u_macro  [test]
         +8.3 ps  u_slice1.wr_data_q[118]$_DFF_P_  ->  u_slice1.u_bank0.u_macro  [test]
         +8.3 ps  u_tlp_parser.cur_data[477]$_DFF_P_  ->  u_tlp_parser.cur_data[378]$_DFF_P_  [test]
         +8.3 ps  u_wr_pool.g_entry[10].data[329]$_DFF_P_  ->  u_wr_pool.g_entry[10].data[165]$_DFF_P_  [test]

The touched paths before and after the change, worst through each net or
into each register (``make eco-paths``, on sign-off's parasitics of run 23
for release 1.3 and of run 25 for the change, which has the same final
DEF as run 26):

======================= ========== ========== ========== ========== ========== ==========
Net or register         Setup SS   Setup SS   Hold FF    Hold FF    Hold FF    Hold FF
                        func       func       func       func       capture    capture
                        before     after      before     after      before     after
======================= ========== ========== ========== ========== ========== ==========
resp_error              509.1      329.8      58.7       71.4       58.7       16.8
apb_prdata[0]           470.0      407.2      31.4       55.2       38.8       62.9
apb_prdata[1]           397.9      333.2      39.9       55.3       47.2       63.1
apb_pslverr             412.5      279.8      31.6       23.7       38.9       31.4
net9585 (apb_pwrite)    4844.5     4819.9     13.0       22.8       20.4       30.6
u_apb_regs._0465_       202.2      179.6      61.8       69.7       61.8       16.8
net6540 (APB reset)     523.1      433.9      74.6       83.9       38.4       47.9
======================= ========== ========== ========== ========== ========== ==========

Slack is in ps. The least setup of a touched path is 179.6 ps at SS and
the least hold 16.8 ps, at FF in capture, where resp_error in the core
domain now takes req_register[0] of the APB domain through the spares, and
both are clocked by the test clock.

5 DRC
=====

Sign-off's drc check draws 87 of the die's 435 windows, weighted by wire
density, so the few windows that a change touches may not be drawn. The
release run's draw and six further seeds (13 to 18, ``make eco-make
ECO_TARGET=drc-seeds``, on run 25's GDS, whose DEF run 26 repeated) found
no marker. scripts/drc_windows.py maps the draws onto the window grid and
lists the 8 windows that hold the rerouted nets' wiring or a used spare:
each of them was drawn at least once, so no changed window is left
unchecked by the DRC deck. The draws of the changed layout cover 241
windows (55.4%); the 111 never drawn over the SRAMs and along the die's
edges are left out below.

.. code-block:: text

   die 289.332 x 144.720 um, 435 windows in 29 columns and 15 rows of 9.98 x 9.65 um
   run           drawn placed   new  union  cover  markers
   release          87     87    87     87  20.0%        0
   seed13           87     87    51    138  31.7%        0
   seed14           87     87    40    178  40.9%        0
   seed15           87     86    29    207  47.6%        0
   seed16           87     87    16    223  51.3%        0
   seed17           87     87    12    235  54.0%        0
   seed18           87     87     6    241  55.4%        0
   
   never drawn: 194 windows
     channel0          3  c7r9 c7r11 c7r14
     channel1          6  c11r9 c11r10 c12r6 c12r8 c12r10 c12r11
     channel2          1  c16r6
     channel3          5  c21r14 c22r11 c22r12 c22r13 c22r14
     east             28  c25r9 c25r10 c25r11 c25r12 c25r13 c25r14 c26r8 c26r10 c26r11 c26r12 c26r13 c26r14 c27r8 c27r9 c27r10 c27r11 c27r12 c27r13 c27r14 c28r6 c28r7 c28r8 c28r9 c28r10 c28r11 c28r12 c28r13 c28r14
     south0           14  c0r0 c0r1 c0r3 c0r4 c0r5 c1r0 c1r1 c1r2 c1r3 c1r4 c1r5 c2r0 c2r1 c3r0
     south1            1  c4r5
     south2            2  c7r5 c8r5
     south3            4  c11r3 c12r0 c13r0 c14r4
     south4            2  c15r0 c16r0
     south5            1  c20r1
     south6            1  c24r0
     south7            5  c28r0 c28r1 c28r2 c28r3 c28r4
     west             10  c0r6 c0r7 c0r8 c0r13 c0r14 c1r6 c1r7 c1r9 c1r10 c3r14
   
   changed windows: 8, with the wiring of 22 nets and 8 cells
     c0r10   west             2 objects  drawn by seed17
     c0r11   west            10 objects  drawn by release seed14 seed16 seed18
     c0r12   west             2 objects  drawn by release seed14 seed17
     c1r11   west            23 objects  drawn by seed13 seed15
     c1r12   west             4 objects  drawn by seed14 seed15 seed16 seed17
     c2r10   west             1 objects  drawn by release seed16 seed18
     c2r11   west             7 objects  drawn by seed14
     c3r11   west             6 objects  drawn by seed15 seed17 seed18
   changed windows drawn: 8 of 8
   PASS drc_windows: 7 draws, 241 of 435 windows (55.4%), no marker

Sign-off's routing check runs the router's rules over the whole die, and
passed.
