.. ---------------------------------------------------------------------------
.. floorplan.rst : floorplan, power grid and clock plan of frx
.. ---------------------------------------------------------------------------

=====================================
FRX floorplan and power grid
=====================================

1 Outline
=========

The block is a rectangle of about 2:1 with its long edge south. The core
was sized from the synthesized area at a starting utilization of 54%, and
the core height is a whole number of row groups of eight rows. Eight rows are
2.16 um, which is 45 tracks of M4, so a macro flush with the north edge has
its M4 pins on track. The same 2.16 um is the margin between core and die on
every side.

The derivation below uses the figures of ``make synth`` and ``make place``
at commit 54715cd (floorplan report build/flow/reports/1_floorplan.rpt).

======================================== =================================
Step                                     Value
======================================== =================================
standard cells, before scan insertion    9,766.9 um2
eight fakeram_256x128 (16.72 x 84.0 um)  11,235.8 um2
two fakeregfile_128x64 (8.36 x 33.6 um)  561.8 um2
core area at 54%                         21,564.5 / 0.54 = 39,934 um2
height at 1:2                            sqrt(39,934 / 2) = 141.30 um
rows of 0.27 um, to a multiple of 8      523.3, taken as 520 (140.40 um)
width in sites of 0.054 um               39,934 / 140.40 = 284.43, taken
                                         as 5,267 sites (284.418 um)
core                                     284.418 x 140.40 um, 54.0%
die                                      288.738 x 144.72 um
======================================== =================================

Scan flops, port buffers and repair raise the placed utilization to 58.9%
(``make check-floorplan`` at commit 54715cd).
Global placement works at a target density of 0.65.

The same steps on the netlist frozen at commit 8db9ec3 give a core of
285.012 x 140.40 um (520 rows of 5,278 sites) and a die of 289.332 x
144.72 um (41,872 um2). That outline is now fixed in the settings
(CORE_ROWS, CORE_SITES), because the chip places the block 18 times and a
new netlist must fit the same footprint and pins. The netlist of release
1.4 (9,823.6 um2 of standard cells) fills it to 54.03%, where the steps
above would have rounded to 528 rows and a die of 285.174 x 146.88 um,
above the outline of the specification's limits.

2 Macro placement
=================

2.1 Reorder band
----------------

The eight reorder SRAMs form four pairs, one pair for each 128-bit slice,
flush with the north edge. In each pair bank 0 is mirrored (MY) on the west
and bank 1 is unmirrored (R0) on the east, so that the pins of both face a
16 um channel between them. The channel holds the slice's bank write
registers, the clock gates of its two SRAMs, the read multiplexer and the
read-capture flops. The pins of each SRAM are ordered from south to north:
read data in the lowest 36.6 um, write data from 39.2 to 75.8 um, then
address, write enable, chip enable and clock. Read data therefore leaves each
channel at its south end towards the parser, and write data, which comes
from the write pool in the south centre, enters the channel from the south.

A pair is 2 x 16.72 + 16.0 = 49.44 um wide, and the pairs stand 2 um apart,
so the band is 4 x 49.44 + 3 x 2.0 = 203.76 um wide and 84 um high. It starts
40 um from the west core edge, which leaves a west strip of 40 x 84 um for
the APB registers, acknak and the reset synchronizers beside their west-edge
pins, and 32.3 um between the band and the header-queue stack for the
header-queue logic.

The table gives the position of each SRAM of the band in die coordinates.

=================== ====== ========== ========= ===========================
Slice               Bank   x (um)     y (um)    Orientation
=================== ====== ========== ========= ===========================
u_slice0            0      42.16      58.56     MY
u_slice0            1      74.88      58.56     R0
u_slice1            0      93.60      58.56     MY
u_slice1            1      126.32     58.56     R0
u_slice2            0      145.04     58.56     MY
u_slice2            1      177.76     58.56     R0
u_slice3            0      196.48     58.56     MY
u_slice3            1      229.20     58.56     R0
=================== ====== ========== ========= ===========================

2.2 Header-queue stack
----------------------

The two header-queue SRAMs are stacked flush with the north end of the east
edge, u_ram_hi above u_ram_lo, both unmirrored so that their pins face west
towards the parser. Their lower left corners are at (278.218, 108.96) and
(278.218, 75.36) um.

The flow places every SRAM by its instance name and stops when an SRAM is
missing, lies outside the core or overlaps another.

3 Regions
=========

The regions follow the data from west to east. Apart from the fabric header
slots, placement is not fenced, so the pins and the SRAMs pull each unit
into its region.

================== =========================================================
Region             Content
================== =========================================================
south-west         rx_in, rx_crc and the FIFO storage under the rx pins
south centre       FIFO read side, flit_dec, wr_pool, rob_ctl
south-east         tlp_parser and fab_out under the fabric pins
fabric header      header slots and their select register in fab_out,
                   and the fab_hdr port buffers, in a placement region
                   over the fab_hdr pins
channels           bank write registers, SRAM clock gates, read multiplexer
                   and read-capture flops of each slice
west strip         apb_regs, acknak, reset synchronizers, clock roots
east end           header-queue logic beside the stack
================== =========================================================

The table below gives, for each large unit, the box that holds the middle
80% of its cells in the DEF of ``make place`` at commit 54715cd (10th to
90th percentile of the cell positions).

============== ======= =============== ===============
Unit           Cells   x (um)          y (um)
============== ======= =============== ===============
u_rx_in        1,170   42.0 to 111.6   4.0 to 48.9
u_rx_crc       6,335   53.7 to 89.0    12.2 to 49.4
u_cdc_fifo     7,986   30.1 to 156.6   14.0 to 92.3
u_wr_pool      6,988   29.3 to 185.8   30.0 to 128.5
u_rob_ctl      1,799   114.1 to 168.5  114.8 to 137.7
u_tlp_parser   13,711  174.2 to 258.9  20.5 to 76.1
u_fab_out      3,084   181.2 to 273.3  3.8 to 52.1
u_apb_regs     2,389   6.8 to 22.5     112.3 to 138.8
u_hdr_queue    735     269.4 to 277.2  61.6 to 106.9
============== ======= =============== ===============

The bank slices spread wider than their channels towards the write pool
(u_slice2 from 34.8 to 176.7 um), and rob_ctl, which drives the address and
control pins of all eight SRAMs, settles in the upper channels.

The 257 fabric header registers (header_slot0, header_slot1 and
header_read of u_fab_out) and the fab_hdr port buffers are the one group
that is fenced. Global placement
keeps them in a region that spans the fab_hdr pins in x (140.256 to
165.048 um) and rises 12 um from the south core edge (HEADER_REGION_HEIGHT
in flow/settings.tcl). The slots drive fab_hdr through a multiplexer alone,
and the header-queue SRAMs that fill them stand at the east end. Left free,
the slots settled beside those SRAMs, 110 to 135 um from their pins, so every
fab_hdr output crossed the south strip through rebuffers within its 400 ps
output budget while the strip over the pins stayed nearly empty (run record
08). Kept over the pins, the slots put the long wire on the SRAM read path,
which has the whole cycle.

The region keeps out every cell outside its group, so the repair stage adds
the 130 fab_hdr port buffers to the group and starts each at its pin. Left
out, they were legalized 10 to 17 um away, and port nets of up to 524 ohm
made the timing views' early clock-to-output run late (run record 10).

From the tree-repair stage on, every port buffer is held (dont_touch), so
that the later repairs leave it at its pin. In run 17, the clean-checkout
build of commit d1f4e90, the tree-repair stage kept its setup repair, which
release 1.2 had taken back. That repair moved the buffer of fab_hdr[30]
(output10728) from (145.9, 2.4) to (163.3, 13.2) um and that of
fab_dat[10] (output10157) 11.0 um east, and in the final layout fabric
output buffers stood up to 30.6 um (x plus y) from their pins. The timing
views' early clock-to-output then ran up to 2.98 ps late at FF
(fab_dat[10]), against the 3 ps that the view check allows and 0.69 ps in
release 1.2, and up to 14.57 ps above 25 fF (fab_hdr[30] at SS), against
3.64 ps. The hold came with commit 956ed48, after run 17. Run 19 repeated
run 17's build from the tree-repair stage on with the buffers held, and
the views read at most 0.79 ps optimistic (``make check-views``).

The hold alone was not enough. The router's repair also moves cells off the
supply rails that sag most, and dont_touch does not stop that move. In run
21, the first build with spare cells, it took 680 of the 1,307 port buffers
off the sites that placement gave them, 355 by more than 5 um and the
farthest by 39.6 um, and the view check failed with the early
clock-to-output up to 5.3 ps late at 23 fF. Since commit a4dc4f5 every port
buffer is also fixed in place (FIRM) at the start of the tree-repair
stage, as the trunk cells are, and no later stage moves it.

4 Pins
======

4.1 South edge
--------------

The flit input and the fabric ports share the south edge, because both
neighbours reach the block through one channel beside the SerDes stripe.
Each group is placed in ascending bit order from the west, in the order of
the port list of rtl/frx.v. The pin file constraints/frx.pins is generated
from that port list (``make pins-file``), and ``make check-pins-file``
compares the two.

The pins are on M5 at four tracks (0.192 um). The 1,182 south pins need
1,182 x 0.192 = 226.9 um. At five tracks they would need 283.7 um, which does
not fit the 284.4 um edge with the corners kept free, so four tracks is the
widest pitch that fits.

The table gives the span of each group.

============ ====== ============================================ ===========
Group        Pins   Order from the west                          x (um)
============ ====== ============================================ ===========
flit input   520    rx_dat[0:511], rx_valid, rx_beat[0:1],       22.188 to
                    rx_fec_uncorr, rx_fec_corr[0:1], rx_par[0:1] 121.836
fabric       662    fab_hdr[0:127], fab_hdr_valid,               140.268 to
                    fab_hdr_ready, fab_dat[0:511],               267.180
                    fab_dat_valid, fab_dat_sop, fab_dat_eop,
                    fab_dat_dwen[0:15], fab_dat_ready
============ ====== ============================================ ===========

The flit input starts 20 um from the west core edge, and the fabric group
ends 20 um short of the east core edge.

4.2 West edge
-------------

The narrow ports, clocks and resets are on M4 at six tracks (0.288 um), in
groups from south to north.

============ ====== ======================================== ==============
Group        Pins   Order from the south                     y (um)
============ ====== ======================================== ==============
rx clock     2      clk_rx, rst_rx_n                         12.204 to
                                                             12.492
test         18     scan_in[0:7], scan_en, test_mode,        22.188 to
                    scan_out[0:7]                            27.084
core clock   2      clk_core, rst_core_n                     62.172 to
                                                             62.460
transmit     48     tx_ack, tx_rack and tx_fc groups         72.204 to
                                                             85.740
APB          83     clk_apb, rst_apb_n, APB inputs, APB      102.204 to
                    outputs                                  125.820
============ ====== ======================================== ==============

The clock pins sit beside the regions that their trees serve first: rx
beside the south-west, core at the height of the band's south edge, and apb
beside the west strip.

5 Keep-outs and hold-buffer room
================================

The table lists the keep-outs that the flow builds.

============================ ===============================================
Keep-out                     Extent
============================ ===============================================
between reorder pairs        hard placement blockage, 2 um wide, from the
                             band's south edge to the core top
around every SRAM            rows cut 0.5 um from the sides and 2.0 um from
                             the south edge
narrow row pieces            pieces under 10 um are dropped, so every row
                             that is kept gets its taps
============================ ===============================================

The shortest paths of the block run from the south pins to the input flops,
from the bank write registers to the SRAMs and from the SRAMs to the
read-capture flops, and they all lie in the south strip and the channels,
where cells are densest. From global placement on, every flop at the end of
such a path gets 4 sites (0.216 um) of padding on each side. A flop counts
when it is reached from a signal input port through at most two cells,
drives an SRAM input, or is reached from an SRAM output through at most two
cells. Clock, reset, scan and test ports do not count. At commit 54715cd
global placement pads 1,186 flops. The padding keeps room for hold buffers
beside the flops that need them. The hold-buffer limit of 10% of the
standard-cell area is about 1,170 um2 at placement.

``make hold-regions`` counts the hold cells and the utilization of each
region, on the filled layout before the timing ECO (hold_regions_15_fill.rpt)
and on the final layout (hold_regions_17_final.rpt). The south strip is cut
into eight columns of 35.6 um, and the band above it into the west strip,
the four channels and the east end. The table gives the final layout of
release 1.2 (run 14) and, beside it, both layouts of run 17. Utilization is
that of the final layout, in percent of the free row area.

============ ============= ============= ============= =============
Region       Run 14,       Run 17,       Run 17,       Utilization,
             final         before ECO    final         run 14 /
             cells (um2)   cells (um2)   cells (um2)   run 17 (%)
============ ============= ============= ============= =============
south0       75 (6.4)      67 (5.8)      67 (5.8)      30.8 / 30.6
south1       677 (59.2)    665 (58.6)    666 (58.7)    60.2 / 63.0
south2       638 (58.3)    636 (58.5)    637 (58.6)    58.7 / 60.4
south3       108 (8.8)     100 (8.3)     105 (8.6)     47.8 / 47.8
south4       10 (0.9)      10 (0.9)      10 (0.9)      58.4 / 58.4
south5       16 (1.2)      14 (1.0)      18 (1.3)      53.5 / 53.6
south6       19 (1.4)      18 (1.3)      18 (1.3)      60.9 / 60.9
south7       2 (0.1)       2 (0.1)       2 (0.1)       43.8 / 43.6
west         80 (6.5)      75 (6.1)      77 (6.3)      43.3 / 43.3
channel0     112 (8.3)     102 (7.5)     121 (8.9)     60.7 / 60.6
channel1     31 (2.3)      16 (1.2)      24 (1.8)      52.1 / 52.5
channel2     59 (5.2)      54 (4.9)      54 (4.9)      62.7 / 63.1
channel3     17 (1.2)      14 (1.1)      18 (1.4)      46.8 / 47.0
east         1 (0.1)       0 (0.0)       0 (0.0)       12.9 / 12.9
south strip  1,545 (136.5) 1,512 (134.7) 1,523 (135.5) 51.7 / 52.2
band         300 (23.6)    261 (20.9)    294 (23.3)    41.2 / 41.3
total        1,845 (160.1) 1,773 (155.5) 1,817 (158.7) 47.3 / 47.7
============ ============= ============= ============= =============

The columns under the rx pins (south1 and south2) hold 1,315 of the 1,845
hold cells of release 1.2 and stay at 60.2% and 58.7%. Release 1.2 had
1,803 hold cells before the ECO, 1,524 of them in the south strip. In
run 17 the same columns hold 1,303 of 1,817 cells, and of the 44 cells that
its timing ECO added, 33 went into the band, 19 of them into channel0.

6 Routing layers
================

Signals route on M2 to M7, clock nets on M4 to M7, and M1 carries only cell
pins and rails. M8 and M9 carry only the power mesh. The table gives the use
of each layer.

======= ==========================================================
Layer   Use
======= ==========================================================
M1, M2  cell pins, rails, signals (M2)
M3      signals
M4      signals, clocks, west pins, SRAM pins and supply stripes
M5      signals, clocks, south pins, supply straps
M6, M7  signals, clocks, supply straps, clock trunks
M8, M9  power mesh, block supply pins (M9)
======= ==========================================================

7 Power grid
============

7.1 Structure
-------------

The grid has rails on M1 and M2, straps on M5 and M6 over the whole core, a
dense M5 grid over each SRAM and a mesh on M7, M8 and M9. Each M7 strap lies
under an M9 strap of its net and only joins M6 to M8. The table gives the
grid.

======= ============ ========== =================== ===========================
Layer   Direction    Width (um) Pitch per net (um)  Extent
======= ============ ========== =================== ===========================
M1, M2  horizontal   0.018      0.54 (row edges)    every row
M5      vertical     0.12       2.7                 core
M5      vertical     0.216      1.2                 each SRAM
M6      horizontal   0.288      5.4                 core
M6      horizontal   0.288      2.16                header-queue SRAMs
M7      vertical     0.544      7.14                core, under the M9 straps
M7      vertical     0.544      4.18                header-queue SRAMs
M8      horizontal   1.5        7.14                core
M9      vertical     1.5        7.14                core, block pins
======= ============ ========== =================== ===========================

The M8 and M9 pitch is one seventh of the 50 um bump pitch, and the straps
line up with the bump map of section 7.2. The VDD straps stand 3.57 um
either side of each VDD bump centre, at x = 8.93, 16.07 and every 7.14 um to
280.36 um from the die origin, and the VSS straps half a pitch further, at
x = 5.36 to 283.93 um. Every footprint therefore covers two straps of its
own net, and the two nets alternate 3.57 um apart. The M8 rows follow the
same rule in y. An odd divisor of the bump pitch is needed for this, because
the VSS bumps stand half a bump pitch from the VDD bumps. At one ninth
(5.56 um) the two nets would stand 2.78 um apart, which leaves room for
straps of only 0.78 um, because the grid generator needs a gap of 2 um
between the nets. At one seventh a strap of 1.5 um leaves 2.07 um. With
1.6 um straps the generator builds no straps of the second net, which
check_power_grid then reports.

Each header-queue SRAM has a grid of its own, with M6 straps every 2.16 um
and two M7 straps of each net over the macro, joined to the core's M8 rows.
Its halo is zero to the north and south, so the grids of the two stacked
SRAMs meet at y = 108.96 um without cutting back each other's M5 straps
over the top supply stripe of u_ram_lo. The via arrays between the upper
layers use the cut pitches that the kit's spacing rules accept: 0.078 um
from M6 to M7 and 0.114 um from M8 to M9.

7.2 Feed
--------

The M9 straps are the block's supply pins. The chip feeds each copy from
bumps of 16 x 16 um, 50 um apart on each rail. The VDD bumps stand at
x = 12.5 + 50i and y = 12.5 + 50j um from the die origin and the VSS bumps
25 um further in both directions. Sign-off feeds each net at its power
sources, which scripts/bump_sources.py derives from the die size and the
grid settings: points 4 um apart along every strap of the net under each
footprint. For the die of 289.332 x 144.72 um these are 144 points on VDD
and 121 on VSS, because the east column of VSS bumps (x = 287.5 um) covers
one strap inside the core and the north row of VSS bumps (y = 137.5 um) ends
at the core edge.

7.3 Power count
---------------

Power is counted at the typical corner (0.7 V), where sign-off counts it.
Each SRAM draws the figure stated for the IR analysis plus its own Liberty
power. The Liberty view of both SRAMs gives 1.345 pJ for each edge of a clock
pin and 128.9 uW of leakage. With a free-running clock one clock pin draws
2 x 1.345 pJ x 1.125 GHz = 3.03 mW.

The table gives the count.

============================= ====== ============================== ========
Item                          Count  Each (mW)                      Total
                                                                    (mW)
============================= ====== ============================== ========
fakeram_256x128               8      4.0 + 3.03 + 0.13 = 7.16       57.3
fakeregfile_128x64            2      2.5 + 2 x 3.03 + 0.13 = 8.69   17.4
standard cells                                                      107.5
total                                                               182.2
============================= ====== ============================== ========

Both SRAM figures are upper bounds, because every SRAM has its own clock
gate, which stops its clock while it is idle. The header-queue SRAMs are
clocked only while a header is written or read, and the queue is bypassed
while it is empty, so without back-pressure their power approaches
2.5 + 0.13 = 2.63 mW. The standard-cell figure is an estimate from
report_power at the typical corner on the DEF of the run of section 7.6,
with an input activity of 0.1 and ideal clocks. The clock trees come on top
of it, and sign-off replaces it with the activity of the workload run.

The power of the cells is far from even. The table gives the mean and the
largest density of the standard cells over squares of three sizes, from the
same estimate.

================================ ============= ===========================
Square                           Density       Place
                                 (W/mm2)
================================ ============= ===========================
core outside the SRAMs (mean)    3.8
50 x 50 um                       10.6          rx_crc, x = 50 to 100 um
20 x 20 um                       19.2          rx_crc, x = 60 to 80 um
10 x 10 um                       27.9          cdc_fifo, x = 90 to 100 um
================================ ============= ===========================

The CRC is the densest logic of the block because every beat passes through
its XOR trees, and its activity in the workload can exceed the 0.1 of this
count. The reorder SRAMs draw 5.1 W/mm2 over their own area, and the
header-queue stack draws 17.4 mW over 561.8 um2 (31 W/mm2) at the upper
bound.

7.4 Layer resistance
--------------------

The resistances are the platform's layer values for M1 to M7. The
technology LEF gives none for M8 and M9, and they are taken at 10 ohm/um at
the minimum width of 0.04 um, the value that sign-off's ir check uses (its
closing notes, section asap7). The table gives them with the resistance of
each strap.

======= ================ =========== =========== ===================
Layer   Ohm/um at min    Min width   Sheet       Strap
        width            (um)        (ohm/sq)    (ohm/um)
======= ================ =========== =========== ===================
M1      70.4             0.018       1.27        70.4 (rail)
M2      46.2             0.018       0.83        46.2 (rail)
M5      19.3             0.024       0.46        3.86 (0.12 um)
M6      11.9             0.032       0.38        1.32 (0.288 um)
M7      12.5             0.032       0.40        0.74 (0.544 um)
M8, M9  10.0             0.040       0.40        0.27 (1.5 um)
======= ================ =========== =========== ===================

A cut has 17.2 ohm from V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and
V7 and 6.3 ohm on V8. A stack from the rails to M5 has 3, 2 and 2 cuts
(20.2 ohm), and a via from a 0.12 um M5 strap to M6 has 2 cuts (5.9 ohm).

7.5 Drop budget and pitches
---------------------------

The specification's limit is a static drop of 3% of 0.7 V, that is 21 mV on
each rail. The drop from a bump footprint to a cell has two parts. The
spread through the M8 and M9 mesh is set by the mean density over the share
of a bump, and the path down through M7, M6, M5 and the rails is set by the
density over a few microns. Each part is worked out per A/mm2 of current
density below, and then taken at the worst densities of section 7.3.

The mesh acts as a sheet. One strap of width w every pitch P on each layer
gives Rs = rho x P / w, with rho = 0.40 ohm/sq on M8 and M9. Each bump
feeds its 50 x 50 um share, taken as a disc of equal area (radius
R = 28.2 um) fed over a contact of radius r0 at its centre. With a current
density J the drop from the contact to the edge of the disc is

  dV = Rs x J x (R^2 x ln(R / r0) - (R^2 - r0^2) / 2) / 2

Two straps under a footprint give r0 of about 5 um, and the bracket over 2
is then 495 um2. The table gives the mesh part for two pitches that line up
with the bumps and for the grid of commit 54715cd over rx_crc, where paired
M9 and single M8 straps give 2.83 ohm/sq and a footprint covers one strap
(582 um2).

=================================== ========== ====================
Mesh                                Rs         Drop per A/mm2
                                    (ohm/sq)   (mV)
=================================== ========== ====================
commit 54715cd                      2.83       1.65
pitch 10 um (bump pitch / 5), 1.6   2.50       1.24
pitch 7.14 um (bump pitch / 7), 1.5 1.90       0.94
=================================== ========== ====================

Each strap below the mesh is fed from the nearest crossing above it, and
drops r x j x L^2 / 2 over its half span L, where j is the current that it
collects per micron. Each via array drops its current times its resistance.
The table gives each part per A/mm2 for the grid of commit 54715cd in its
paired region and for the grid of section 7.1.

=================================== ============== ==============
Part of the path                    Commit 54715cd Section 7.1
                                    (mV)           (mV)
=================================== ============== ==============
rails, half span 2.7 or 1.35 um     0.055          0.014
vias from the rails to M5           0.059          0.030
M5 straps, half span 2.7 um         0.076          0.038
vias from M5 to M6                  0.172          0.086
M6 straps, half span 4 or 3.57 um   0.057          0.045
M7 straps and vias up to M8         0.064          0.048
total                               0.483          0.261
=================================== ============== ==============

The vias from M5 to M6 and the rails carry the largest share, and both fall
by half when the M5 pitch is halved, which costs 2 x 0.12 um of every 2.7 um
of M5 (9%). Under every second M9 strap only, M7 would take half the
tracks, but the M6 half span would double and the path would read
0.445 mV per A/mm2.

At the worst 50 um square of section 7.3 (10.6 W/mm2, 15.1 A/mm2) and the
worst 20 um square (19.2 W/mm2, 27.4 A/mm2) the two parts add up as the
table shows.

=================================== ============== ==============
Part                                Commit 54715cd Section 7.1
                                    (mV)           (mV)
=================================== ============== ==============
mesh spread                         24.9           14.2
path below the mesh                 13.2           7.2
total                               38.1           21.4
=================================== ============== ==============

The disc spreads the worst density over the whole share and ignores the
current that cooler neighbours take, so it overstates the drop. The estimate
of section 7.6 reads 22.1 mV for the grid of commit 54715cd and 15.9 mV for
this grid over rx_crc, so the model only ranks the choices, and the grid is
held to the estimate. The mesh is at the densest pitch that lines up with
the bumps, because M8 and M9 carry no signals. M7 lies under every M9 strap
and takes 2 x 0.544 um of every 7.14 um (15%) of M7, against 4 x 0.544 um in
16 um (14%) where the grid of commit 54715cd was paired. Taken through
detailed routing in build/pdn2/run1, the layout routed without a violation.
Global routing reported 1,202 gcell edges over their adjusted capacity,
all with free tracks, against 163 for the grid of commit 54715cd on the
same netlist and flow, and the signal wire grew from 744,183 to 745,377 um.

The header-queue stack is fed from the west only. Its VDD current crosses
about 15 um of M8 from the nearest VDD footprint (x = 254.5 to 270.5 um)
on the nine VDD rows over the stack, about 0.45 ohm in all, so 24.8 mA at the
upper bound of section 7.3 costs over 11 mV before the bump's other loads.
At 2.63 mW a macro, with the clock gated, the same path costs about 3.4 mV.

7.6 Estimate
------------

The drop was estimated with OpenROAD's analyze_power_grid on the DEF of
``make place FLOW_DIR=build/pdn2/run1`` with the grid of section 7.1, on
the synthesized netlist of commit 8db9ec3, the last change of the RTL (die
289.332 x 144.72 um). The power is that of section 7.3 (input activity 0.1,
ideal clocks), the resistances are those of section 7.4, and each net is
fed at the points that scripts/bump_sources.py gives for the die. The first
column is the same estimate on the grid of commit 54715cd, on the same
netlist, fed over the full bump footprints because its straps do not follow
the bump map. The second and third columns count the header-queue SRAMs at
their upper bound and with their clocks gated (2.63 mW each). The reorder
SRAMs stay at their upper bound.

======= ============== ============= ============= ========================
Rail    Commit 54715cd Upper bound   Header queue  Worst place
        (mV)           (mV)          gated (mV)
======= ============== ============= ============= ========================
VDD     22.1 (3.16%)   24.1 (3.45%)  15.9 (2.27%)  u_ram_hi, then rx_crc
                                                   and cdc_fifo at x = 80
                                                   to 97 um, y = 36 to
                                                   46 um
VSS     21.9 (3.13%)   14.3 (2.04%)  14.2 (2.03%)  south edge outputs at
                                                   x = 255 um, and rx_crc
======= ============== ============= ============= ========================

Outside the header-queue stack the worst drop is 15.9 mV (2.27%) on VDD and
14.3 mV (2.04%) on VSS, against 22.1 and 21.9 mV for the grid of commit
54715cd. The stack itself reads 24.1 mV on VDD at the upper bound, while the
cells beside it read 12 to 13 mV. The difference lies inside the macros' own
grid, and a denser M5 grid over the stack (0.6 um pitch, run
build/pdn2/try6) lowered it by only 0.6 mV. With the clocks gated the stack
reads 14.7 mV. The grid therefore meets the limit only while each
header-queue SRAM draws well under its upper bound, that is while its clock
gate keeps its clock stopped for most of the workload. The figure that
counts is sign-off's ir check with the power of the workload run.

The estimate leaves out the clock trees, and the CRC may toggle more in the
workload than the input activity of 0.1 assumes. Both add to the drop over
rx_crc, where the estimate leaves 5 mV of the limit.

8 Clock trees
=============

8.1 Structure
-------------

Each of the three clocks has its own tree, built from its west-edge pin. A
root cell at the pin drives a spine of trunk cells that runs east 6 um below
the south edge of the SRAM band, one cell every 80 um. Each region tap and
each clock gate is reached from the last spine cell west of it through a
branch cell of its own. A long branch is cut into segments of at most one
spine step, and a group of more than four end points gets a driver where
its bounding box is nearest, so that no branch turns back. The tree builder
then builds only below the taps and behind the clock gates. The trunk keeps
the idea of "A full-custom clock tree built of inverters" (section 2):
placed, repeated stages of equal drive from the pin to every region. Its
clock mesh is not used, because a mesh can only be timed by circuit
simulation (that document's section 3.3), and every tree of this block must
be timed by the sign-off timer.

The trunk wire runs on M6 and M7 at the least width and twice the spacing,
but not all of it. In release 1.2 (run 14), 6 of the 597 trunk nets leave
these layers for 0.01 to 0.52 um each, the most on core_trunk_11_net (0.52
of its 40.6 um). Run 17 also had 6 such nets, with 0.02 to 0.70 um each
(trunk_pad_net12895 for 0.70 of its 3.8 um, and core_trunk_11_net for 0.13
of its 37.4 um). The extraction rules hold one width for each layer, so a
wider wire would be extracted at the resistance of the least width all the
same. An unrepeated feed of that wire over the 380 um from the pin to the
band was an RC line of 6.4 kohm and 60 fF, whose delay barely moves from SS
to FF while the gated branches are cell delay, so a tree balanced at SS came
apart at FF (run record 03). The repeated spine removes that line.

The trunk, tree buffers and clock gates are SLVT cells (BUFx24 and BUFx16f,
ICGx4), because an LVT spine stage takes 40 to 50 ps at SS and the trees
behind the write-pool and slice gates, whose registers spread over 140 um,
take up to 210 ps after the gate. The SLVT clock cells add about 1,000 SLVT
cells, and the share stays under 10% against the specification's 32% (run
record 04). The plan's LVT trunk at double width is replaced by this
structure.

A write-pool entry or a parser buffer feeds every bank, so the registers
behind one of their clock gates spread across the die. One write-pool
gate drove 512 registers over 175 x 120 um, and its tree of about 190 ps
set the insertion delay (run record 08). Before the trunks are built, the
tree stage therefore copies such gates by region and size. The registers
of each gate are grouped by the regions of the tree (the west strip, the
four channels, the east end and six columns of the south strip), and a
region that holds fewer than 24 of them joins the nearest other group. A
group of more than 128 registers is halved across its longer side until
each part holds at most 128. Where a gate's registers form four parts or
more, the largest part stays on the gate, and each other part gets a copy
of it at the centre of its registers, with the same clock, enable and test
enable, so the logic is unchanged. A gate that is copied, and each of its
copies, then drives the registers of one region. Release 1.2 (run 14) has
139 copies, and run 17 built the same.

The channels and the west strip are 84 um high, and a share of fewer than 24
registers joins the nearest group, so the registers of a gate or copy can
still span more than the spine step of 80 um. ``make check-backend`` reports
the span of each (the larger of the width and the height of its registers'
box) in a NOTE line, and judges none. In release 1.2 six gated trees spanned
more than 80 um, the widest 107.5 um behind
u_slice2.u_write_gate.u_icg_west. Run 16a also halved every share wider than
72 um. That put all 209 gated trees within a step, the widest at 71.1 um,
but it gained no insertion delay (314 ps on core against 311 ps) and needed
483 more hold cells in the final layout (2,328 against 1,845). Most of the
extra cells sat on scan hops of the write pool between registers of one gate
that then hung on different copies, whose trees are balanced only coarsely.
Because every hold cell is paid in each of the 18 ports, that build was not
kept (run record 16). In run 17 the note lists 177 gated trees, 5 of them
over one step:

=========================================== ==========
Clock gate                                  Span (um)
=========================================== ==========
u_slice2.u_write_gate.u_icg_west            105.0
u_slice0.u_write_gate.u_icg                 82.9
u_wr_pool.g_entry[7].u_gate.u_icg_channel0  82.9
u_wr_pool.g_entry[11].u_gate.u_icg          82.9
u_wr_pool.g_entry[8].u_gate.u_icg_channel1  82.1
=========================================== ==========

8.2 Insertion and skew budget
-----------------------------

The specification's limits are an insertion delay of at most 350 ps on core
and rx at the slow corner and a skew of at most 80 ps in each domain at every
corner. A trunk stage of BUFx16f_ASAP7_75t_L takes 34 to 50 ps at the slow
corner for the loads of the trunk (46 to 92 fF, 20 to 40 ps input slew, from
the Liberty view). The budget below follows from that.

============================================= ==================
Part of the core tree                         Budget at SS (ps)
============================================= ==================
root, centre, two branch levels and tap       200
tree below the tap                            120
margin                                        30
insertion                                     350
============================================= ==================

The taps are balanced before the SRAM clocks are hung. A tap that ends early
gets trunk cells in front of it, one for each 17 ps that it lacks against the
latest tap, so the taps end within one step of each other and most of the
80 ps is left to the trees below them.

8.3 SRAM clocks
---------------

The SRAMs' setup and hold times are both 50 ps, the largest hold requirement
in the block. Each SRAM clock is therefore hung on the register tree about
40 ps ahead of the mean clock arrival at the registers at its pins, so that
little hold repair is needed at the SRAM inputs. The 40 ps comes out of the
setup time of the paths into the SRAMs and is given to the read paths. A
reorder SRAM's clock passes its own clock gate in the channel, and each
clock pin of a header-queue SRAM gets a buffer of its own.

The SRAM clock is hung on a net of the core tree that is driven by a tree
cell and lies behind no clock gate. The search takes such nets whose driver
lies within 80 um of the SRAM's clock gate or clock buffer. When even the
earliest of them cannot bring the clock 40 ps ahead, the search reaches 160
and then 320 um towards the trunk (MACRO_CLOCK_REACH in flow/cts.tcl). Of
the nets found, the latest that still meets the target is taken, and up to
six BUFx4_ASAP7_75t_L pads of about 12 ps each then bring the clock closer
to it. The gate copies left no early net within 80 um of the upper
header-queue SRAM, whose clock then arrived 34 to 38 ps after its write
registers at SS, and its inputs took 155 hold cells (run record 08). The
wider search puts it 40 to 46 ps ahead again, with no hold cell on its
inputs.

8.4 Test modes
--------------

In shift and capture one 100 MHz clock drives all three pins. The
synchronizers, FIFO pointers and APB handshakes then become timed paths
between trees of different insertion delay, and so do the scan chains where
they change domain. The three insertion delays are therefore matched within
30 ps at every corner. The three trunks are alike in cells and wire, and the
padding that the small apb tree needs is made of the trunk's own buffers and
wire, so that its delay tracks the core trunk from SS to FF.

Timing repair treats every mode and corner at once, as in "Multi-corner
multi-mode timing closure method" (section 3), where each scenario is a
corner and mode pair and all of them are active together. The flow repairs
the functional and the test mode at SS, TT and FF, from constraints that
leave scan_en and test_mode free. The test scene times the switch of
scan_en between shift and capture, setup and hold, and its hold is repaired
on the scan_en tree. Hold from test_mode is left out, because test_mode is
static through a test and every sign-off mode holds it at a constant. The
hold table checks that sign-off times scan_en to every scan enable and
clock gate test enable in shift and capture at every corner, and no hold
path from test_mode.

8.5 Status
----------

The clock trees of release 1.2 (run 14) are those of release 1.1, because
the DEF of the tree stage is the same, byte for byte, as that of run 11.
Run 17 built them once more (the same MD5 sum), but its repair and routing
stages differ. The table gives the figures of the trees on the final layout
and sign-off's parasitics of each corner, from ``make check-backend`` and
``make macro-clocks``, for release 1.2 and, beside it, run 17, in ps except
for the hold cells. The SRAM clock advance has a planned value rather than
a limit.

================================== ====== ================== =================
Figure                             Target Run 14             Run 17
================================== ====== ================== =================
insertion at SS, core / rx         350    311 / 305          313 / 306
widest spread in one tree          80     25.2               28.4
test trees apart, SS / TT / FF     30     7.9 / 10.4 / 11.4  7.9 / 10.5 / 11.6
least SRAM clock advance at SS     40     13.1               10.3
hold cells on SRAM inputs (um2)           14.1 (180 cells)   13.7 (172 cells)
================================== ====== ================== =================

The gate copies of section 8.1 removed the long tree behind the write-pool
gates, and the insertion delay of release 1.2 keeps 39 ps of margin, against
7 ps in run 07 (343 and 335 ps at SS). Every SRAM clock is ahead of its
registers. The upper header-queue SRAM is 44.0 ps (rclk) and 46.6 ps (wclk)
ahead at SS and needs no hold cell. Only these two clock pins, bank 0 of
u_slice0 (42.4 ps) and bank 1 of u_slice1 (40.5 ps) come near the planned
40 ps. The other SRAM clocks are 13.1 to 27.2 ps ahead, the least being the
clock of bank 1 of u_slice2, and hold repair covers their inputs. Run 17
read the upper SRAM 40.2 and 42.6 ps ahead, the two banks 40.1 and 41.7 ps
and the others 10.3 to 25.9 ps, with the least on the same pin. The SRAM
inputs took 478 hold cells (37.76 um2) in run 11, when the earlier repairs
still padded ends that met their margin.

9 Timing ECO
============

9.1 Place in the flow
---------------------

The timing ECO is the last stage that can change the layout (``make eco``).
It runs in every build, after fill and before the final views, and mends
whatever setup miss sign-off would report and every hold slack under the
block's hold target of 6 ps. Flat timing at the chip reads hold inside a
block 4 to 6 ps worse than the block alone (FRX integration notes,
section 8), so the block is to keep 6 ps of hold at every end on sign-off's
parasitics, not just a positive slack. Release 1.2 (run 14) keeps 6.6 ps.
Run 17 kept 5.9 ps and missed the target by 0.1 ps (section 9.5).

Repair after the tree and after global routing works on estimated
parasitics (flow/cts_repair.tcl and flow/groute.tcl), and the ECO closes
the step from those estimates to sign-off's extraction. Each margin of
these two stages is set from the difference between its estimate and
sign-off's extraction of the final layout, measured pin by pin on the
build of run 14 (run record 16). The table gives the margins and the
differences behind them.

============== ========== ============ =====================================
Repair         Tree stage Global-route Measured against sign-off (run 14)
                          stage
============== ========== ============ =====================================
setup          none       none         every end that the global-route
                                       estimate put under 80 ps read at
                                       least 6 ps more at sign-off, and
                                       32.4 ps more at the median
hold           8 ps       5 ps         the global-route estimate read the
                                       worst hold at FF 5.2 ps (func) and
                                       10.8 ps (test) below the tree
                                       stage's. On ends under 15 ps,
                                       sign-off read 0.1 ps above the
                                       route's estimate at the median and
                                       8.3 ps below it at worst
slew and load  10%        5%           sign-off's slew 1.12 times the tree
                                       stage's estimate at the median and
                                       1.33 times at the 95th percentile,
                                       and 0.99 and 1.15 times the route's
============== ========== ============ =====================================

A setup margin would only repair paths that sign-off passes. With 10 ps
at the tree stage, the setup repair of release 1.2 ended worse than it
began and was taken back. With none it is kept, and the tree stage of
run 17 ends at +39.4 ps of setup at SS on its own estimate, as run record
16 found on the same tree. The few hold ends that the global-route margin
does not cover are mended by the ECO on sign-off's parasitics.

Both hold repairs mend only the ends that miss their margins. Up to
release 1.1 they also padded ends that already met them (section 9.6),
which left the rx inputs 35 ps or more of hold slack at FF and 3,592 hold
cells in the filled layout of run 11. Mending only the missed ends gave
the same placement 1,803 hold cells (run record 13).

The stage runs in two rounds, and each round repairs one layout on
sign-off's timing of that layout. The table gives the two rounds.

====== ============== ================================= ==============
Round  Reads          Sign-off timing of its input      Writes
====== ============== ================================= ==============
first  15_fill.odb    build/flow/signoff_eco            16_eco.odb
second 16_eco.odb     build/flow/signoff_eco2           16_eco2.odb
====== ============== ================================= ==============

The final stage (17_final) reads 16_eco2. The first round judges only the
layout before its repair, and its incremental route can take hold slack
from ends that it did not repair (section 9.5). The second round times the
first round's result on sign-off's extraction and mends any end that now
misses. A round in which no scene fails keeps the database as it is, so
when the first round leaves nothing to mend, 16_eco2 holds the layout of
16_eco unchanged. The second round came with commit 9e84808, after run 17,
and no release has been built with it yet. Release 1.2 and run 17 ran the
first round alone. Run 18 ran the second round on a copy of run 17's
build: it added 8 hold cells, rerouted 43 nets (21 of them clock nets)
with no router violation, and sign-off's timing then gave +7.6 ps of hold
at FF in every mode, with setup unchanged at +60.9 ps.

Before each round, a make rule runs sign-off's slack check alone on the DEF
that the round reads, in an output folder of its own. The first round's
rule runs

.. code-block:: text

   signoff run signoff/frx.toml -j $(ECO_TIMING_JOBS) --only slack \
     -D layout=build/flow/15_fill.def --out build/flow/signoff_eco

and the second round's rule reads build/flow/16_eco.def and writes
build/flow/signoff_eco2. The configuration takes the DEF from its variable
``layout``, which defaults to the final DEF. The run's verdict may be a
failure, because a failing slack is what the ECO is for, but a run that
ends without a verdict stops the build. Each rule records a hash of the
three parasitics files that it wrote (parasitics.sha256 in its folder), and
its round depends on that file. Each file carries the date of its
extraction, so a round runs again after every new timing run. In run 14
the timing run took 1,019 s and the ECO stage 114 s, and in run 17 951 s
and 128 s. The second round adds a second timing run to every build.

9.2 Inputs
----------

Each round reads the database that it repairs, the parasitics that
sign-off extracted from that layout for each corner (parasitics/SS.spef,
TT.spef and FF.spef in the round's timing folder) and the worst setup and
hold slack of each mode and corner from the report of that timing run
(report.json in the same folder). It times sign-off's own three modes, from
constraints/func.sdc, shift.sdc and capture.sdc, at SS, TT and FF, which
gives nine scenes with clocks propagated. The flow's own constraints with
scan_en and test_mode free are not used here, so the stage times the paths
as sign-off times them. report_scenes writes the setup and hold slack of
every scene to reports/16_eco_before.rpt in the first round and to
reports/16_eco2_before.rpt in the second.

9.3 Changes
-----------

A scene fails when its worst setup slack is negative or its worst hold
slack is under the hold target of 6 ps, either in sign-off's own figures of
the layout that the round reads or in the stage's reading. Both are needed, because the
two can differ on the same parasitics. In the ECO case of run 14 the stage
read hold at TT 0.7 ps above sign-off, so a scene that sign-off failed by
less than that would have passed on the stage's reading alone. The stage
changes the layout only when a scene fails. The table gives what it may
then do.

=============================== ============================================
Step                            Action
=============================== ============================================
setup repair                    resizing and buffering by the router's
                                repair, with a margin of 0 ps, a few cells
                                at a time
hold repair                     hold buffers at the ends that miss a margin
                                of 8 ps, and at no other end, within a cap
                                of 25% of the cells
legalization                    new and resized cells are placed into the
                                free sites nearest to them, while every
                                unchanged cell is locked
routing                         the nets of added, resized or moved cells
                                lose their wires and are routed again
                                incrementally, global then detailed. A cell
                                whose repair changed only its threshold
                                keeps its wires, because the kit draws the
                                three thresholds with the same outline and
                                pins
fill                            fill cells are removed before the repair and
                                placed again after it, then placement and
                                supply connections are checked
=============================== ============================================

Every other cell keeps its master and its place, but the nets do not all
keep their wires. The incremental route also gives new wires to nets that
the repair did not touch, clock nets among them, so the trees are not
exactly as they were routed. In release 1.2 (run 14) 109 nets had new wires
after the stage, against the 84 nets of changed cells that its summary
counted, and 20 of the 25 others were clock nets (core_trunk_11_net and
rx_trunk_34_net among them). The stage therefore compares the wires of every
net before and after the repair (their length, number of shapes and bounding
box) and counts every net whose wires changed. The moved clock nets are
timed by the whole sign-off of the final layout, which extracts it afresh,
and the first round's are also timed by the second round's timing run.

The hold repair aims 2 ps past the target, at 8 ps. Of these, 0.7 ps cover
the stage's reading against sign-off's and 1.2 ps the amount by which
sign-off read the mended layout of run 14 below the router's own
extraction. When no scene fails, the round writes the database it read
unchanged.

9.4 Checks
----------

The stage writes its reports under build/flow/reports, named after the
database that the round writes (16_eco in the first round, 16_eco2 in the
second). 16_eco_before.rpt and 16_eco.rpt give the worst setup and hold
slack and their total negative slack for the nine scenes, before and after
the repair. 16_eco_nets.rpt lists every net whose wires changed.
16_eco_summary.rpt gives the figures below, or a single line saying that no
scene misses setup or the hold target in sign-off's figures or the stage's
reading.

=============== ============================================================
Line            Count
=============== ============================================================
cells added     new cells (hold buffers and buffers of the setup repair)
cells changed   cells whose master or place changed
threshold only  changed cells that kept their wires (threshold change only)
nets touched    nets of added, resized or moved cells, taken off and routed
                again
nets rerouted   every net whose wires differ after the repair, touched or
                not, the length of 16_eco_nets.rpt
clock nets      the clock nets among the nets rerouted
router DRC      violations left by the incremental route (16_eco_drc.rpt)
=============== ============================================================

The changed layout is then judged by the whole sign-off of the final
layout (``make signoff``), which extracts it afresh, and the ECO's own
figures do not replace that run.

9.5 Results
-----------

Release 1.2 (run 14) and run 17 ran the first round alone, each on
sign-off's timing of its own filled layout. The table compares them.

========================================== ============ ============
Figure                                     Run 14       Run 17
========================================== ============ ============
sign-off's hold at FF, filled layout (ps)  +2.4         +2.3
ends under the margin of 8 ps              38           42
hold cells added                           42           44
nets that the stage counted as rerouted    84           151
nets with new wires, DEF against DEF       109          155
clock nets among them                      20           41
router violations left                     0            0
sign-off's hold at FF, final layout (ps)   +6.6         +5.9
sign-off's setup at SS, final layout (ps)  +50.7        +60.9
========================================== ============ ============

The stage of release 1.2 counted only the 84 nets of its new cells, and
the 25 other nets that its route moved, 20 of them clock nets, went
uncounted (section 9.3). Its filled layout was that of run 13a, the same
byte for byte, and its worst hold at FF was a scan hop of the write pool
(u_wr_pool.g_entry[10].data[458] into the scan input of data[434]). After
the repair the worst hold at FF was the scan hop from
u_wr_pool.g_entry[1].data[218] into data[11], at +6.6 ps, 0.6 ps over the
target, and the DEF of 16_eco was the same, byte for byte, as that of
run 13b.

Run 17, the clean-checkout build of commit d1f4e90, ran ``make signoff``
as a release run does. The whole sign-off gave SIGNOFF PASS, and all nine
checks of the project's own passed. It was not declared a release, for two
reasons found after the run:

- Hold at FF is +5.9 ps in every mode, 0.1 ps under the block's hold target
  of 6 ps, on u_slice0.wr_data_q[74] into wd_in[74] of
  u_slice0.u_bank1.u_macro. The stage did not repair that end, which read
  +7.6 ps before it, and after the stage's incremental route it read
  +5.9 ps.
- The setup repair of the tree-repair stage, kept in this build, moved
  fabric output port buffers off their pins, up to 30.6 um away in the
  final layout (section 3). The timing views' early clock-to-output then
  ran up to 2.98 ps late at FF, against the 3 ps that the view check allows
  and 0.69 ps in release 1.2, and up to 14.57 ps above 25 fF, against
  3.64 ps.

Release 1.2 therefore stays the declared release and the hand-off. The rest
of this section gives run 17's ECO in detail.

Run 17 places the design and builds its clock trees exactly as run 14 did
(the DEFs of 10_place and 11_cts have the same MD5 sums). The tree repair,
now without a setup margin, keeps its setup repair, so the filled layout
differs from that of release 1.2. On sign-off's parasitics of the filled
layout every mode kept +2.3 ps of hold at FF, under the hold target, on
the write data of u_slice1 into its bank 0 SRAM (u_slice1.wr_data_q[71],
an estimate, because the SRAM's timing view is typical only). The stage
read +3.0 ps there, 0.7 ps more than sign-off on the same parasitics. Both
readings count the three FF scenes as failing. The hold repair found 42
ends under the margin of 8 ps and inserted 44 hold cells, and no setup
repair ran. The summary (16_eco_summary.rpt) reads:

.. code-block:: text

   cells added     44
   cells changed   0
   threshold only  0
   nets touched    88
   nets rerouted   151
   clock nets      40
   router DRC      0

The 88 nets touched are those of the 44 hold cells. The incremental route
gave new wires to 63 other nets, and 40 of these are clock nets: the trunk
nets core_trunk_1_net, core_trunk_11_net and core_trunk_13_net, 28 trunk
padding nets and 9 nets of the trees behind the write-pool clock gates.
Its first detailed pass left 11 violations, and the route ended with none.
A comparison of the DEFs of 15_fill and 16_eco, net by net, finds four more
nets with other wires (155 in all, 41 of them clock nets). Each of the four
moved a piece of wire by less than 0.25 um and kept its length, its number
of shapes and its bounding box, which are what the stage compares, so the
count can miss such a net.

The table gives the worst hold of each scene as the stage read it before
and after the repair (16_eco_before.rpt and 16_eco.rpt), and sign-off's
hold on the filled layout (its timing run before the stage) and on the
final layout (the whole sign-off of run 17).

========== ============ ============ ============ ============
Scene      Stage,       Sign-off,    Stage,       Sign-off,
           before       before       after        after
           (ps)         (ps)         (ps)         (ps)
========== ============ ============ ============ ============
func SS    38.6         38.6         36.8         38.6
func TT    19.6         19.6         18.4         19.6
func FF    3.0          2.3          7.0          5.9
shift SS   32.8         32.2         34.0         32.0
shift TT   19.6         19.6         18.4         19.6
shift FF   3.0          2.3          7.0          5.9
capture SS 32.8         32.2         34.0         32.0
capture TT 19.6         19.6         18.4         19.6
capture FF 3.0          2.3          7.0          5.9
========== ============ ============ ============ ============

Sign-off's hold at FF rose from +2.3 to +5.9 ps in every mode, 0.1 ps under
the hold target of 6 ps. Two ends of the final layout are under the target,
both on the write data of bank 1 of u_slice0 and both estimates (wd_in[74]
at +5.87 ps and wd_in[12] at +5.98 ps). Sign-off read them at +7.6 and
+7.7 ps on the filled layout, so the stage did not repair them. Neither
their data nets nor the clock nets of their registers and SRAM got new
wires, and the cause of the loss was not traced. After the repair the stage
read +7.0 ps at FF on the router's own extraction, 1.1 ps more than
sign-off. The first round judges only the layout before its repair, so a
loss of this kind was seen first in the whole sign-off. The second round of
section 9.1 times the first round's result for this reason.

The table gives the worst setup of each scene in the same way.

========== ============ ============ ============ ============
Scene      Stage,       Sign-off,    Stage,       Sign-off,
           before       before       after        after
           (ps)         (ps)         (ps)         (ps)
========== ============ ============ ============ ============
func SS    60.5         60.9         40.3         60.9
func TT    165.3        166.5        161.8        166.0
func FF    213.2        214.7        210.1        214.2
shift SS   1344.9       1389.4       1345.3       1389.4
shift TT   1436.5       1468.7       1438.1       1468.7
shift FF   1487.2       1514.5       1489.4       1514.5
capture SS 1344.9       1389.4       1345.3       1389.4
capture TT 1436.5       1468.7       1438.1       1468.7
capture FF 1487.2       1514.5       1489.4       1514.5
========== ============ ============ ============ ============

No scene missed setup, so the setup repair did not run, and sign-off's
setup moved by at most 0.5 ps. Sign-off's setup at SS in func is
+60.9 ps, against +50.7 ps in release 1.2, whose tree repair took its
setup repair back (section 9.1). Before the repair the stage read setup in
the functional mode 0.4 to 1.5 ps low, and in shift and capture 27.3 to
44.5 ps low. On the worst test-mode path the router credits no common
clock path between the reference registers of an input and an output
budget ("Tools of the frx flow", section 4). After the repair it read func
SS 20.6 ps below sign-off on the router's own extraction, which gives about
9% more capacitance than sign-off's (same section). Run 14 showed 17.7 ps,
and the path behind that difference was not traced. A setup reading that
is too low makes the stage repair too much, never too little. Where the
stage reads more hold slack than sign-off, a miss of up to that difference
can pass the ECO unrepaired, and the whole sign-off of the final layout
then reports it.

9.6 Planted miss
----------------

``make eco-case`` runs the stage on a copy of the filled layout in
build/flow/eco_case, from which tests/cases/eco_hold_miss.tcl takes the
three hold cells of rx_dat[128]. The target fails unless the stage adds
cells, its incremental route ends without a violation, and sign-off's
timing of the result passes. It runs the first round alone, takes about
40 minutes, most of it in the two timing runs, and is not part of
``make signoff``.

In run 12 the planted miss was 16.2 ps at FF in shift and capture. The
stage of release 1.1 added 217 hold cells for it, because the router's hold
repair keeps slack in hand at every end that meets the margin. With the
repair told to mend only the ends that miss, the stage added 2 cells on the
failing path and routed 3 nets again, without a router violation, and
sign-off's timing passed with +9.9 ps on that path at FF (run record 12).
On the layout of release 1.2 (run 14) the planted case takes out the two
hold cells that rx_dat[128] has there. The miss was 19.4 ps at FF in shift
and capture, and the functional mode kept +2.4 ps at FF on the release's
own worst path. The stage found 39 ends under its margin, the 38 of the
release layout and the planted one, added 44 hold cells, routed the 87
nets of the new cells again without a router violation (the stage did not
yet count the other nets that its route moved), and sign-off's timing of
the result passed with +6.6 ps of hold at FF, as the release layout has.

``make eco-setup-case`` plants a setup miss in a copy of the first round's
layout (16_eco, the final layout of release 1.2) in
build/flow/eco_setup_case. tests/cases/eco_setup_miss.tcl moves every
gate of the worst setup path of release 1.2 (u_rx_in.in_data[330] to
u_rx_crc.data_part_q[60]) from the low or super-low threshold to the
regular one, which changes no wire. The target fails on the same
conditions as ``make eco-case``, where a changed cell counts as well as an
added one. On the final layout of release 1.2 three gates moved, and
sign-off's timing of the copy failed setup at SS in func by 82.8 ps, where
the stage read -94.2 ps. The stage's setup repair ran there for the first
time (run record 15). It changed the threshold of 3 cells and added none,
the cells kept their wires, and the router rerouted 7 nets to clear its
markers, with no violation left. Sign-off's timing of the result passed
with +24.9 ps of setup at SS. A miss spread over many paths, or one that
needs buffers, has not been planted, and neither case is part of
``make signoff``.

10 Spare cells
==============

10.1 Purpose
------------

The block is built once and placed in each of the 18 ports, so a logic fix
after tape-out must be made in metal alone, in all 18 copies at once. It
can use only gates that already sit in the base layers near the logic that
needs them. The layout therefore carries groups of spare cells, which a
metal-only change connects in place of their ties.

10.2 Mix
--------

Every group holds the cells below, chosen for what a fix in this logic would
need: the CRC matrix and the write pool are XOR and multiplexer logic, the
reorder control and the parser are AND-OR logic with flip-flops, and a long
new connection needs a buffer. The kit has no two-input multiplexer, so an
AO22 with one of the group's inverters on its select stands in for one.
All are regular-threshold cells (SPARE_GROUP in flow/settings.tcl).

====================== ====== ================================================
Cell                   Count  Use
====================== ====== ================================================
INVx2                  2      inversion, the select of the AO22 multiplexer
BUFx2, BUFx4           1, 1   a new or longer net, a clock branch delay
NAND2x1, NOR2x1        2, 2   two-input logic
NAND3x1, NOR3x1        1, 1   three-input logic
AOI22x1, OAI22x1       1, 1   AND-OR and OR-AND terms
AO22x1                 1      two-input multiplexer with an inverter
XOR2x1, XNOR2x1        1, 1   parity and CRC terms, comparisons
DFFHQNx1               1      a register
TIELOx1                1      the tie of every input of the group
====================== ====== ================================================

A group is 17 cells and 2.07 um2.

10.3 Amount and place
---------------------

The amount follows the logic area. The spares stage (flow/spares.tcl) runs
after the scan stitch and the repair stage, on the global placement, and
before detailed placement and the clock tree. It cuts the core into tiles
of 30 um and gives each tile one group for every 200 um2 of logic cell area
that it holds, and at least one where it holds any logic. A tile's cells
are split into that many parts of equal area along its longer side, and
each group stands at the logic cell nearest the centroid of its part, so
that no group lands on a macro and the densest logic (the CRC and FIFO
under the rx pins, the write pool, the bank channels and the parser) gets
the most groups. Where any logic cell, one of the three clock tree roots
at the west clock pins, or an SRAM clock pin, beside which the tree stage
puts a driver and pads, is still farther than 18 um from a group, a group
is added among the cells around it, until none is. No group stands in the
15 um strip along the south pins, which keeps its room for the hold cells
of the input paths and the port buffers. Detailed placement then legalizes
the groups with the rest.

On the netlist of release 1.5, which release 1.6 keeps, the stage places
89 groups in run 31, 72 by area and 17 for reach: 1,513 cells and
184.3 um2, 1.56% of the 11,825 um2 of logic at that stage. One group per
200 um2 of logic puts a group about every 19 um in the densest regions, so
that a fix of a few gates finds its cells within a short wire of the logic
that it changes. The groups raise the starting utilization from 54.1% to
54.6%, on the same locked outline.

The table gives the groups by region with the local utilization, in
percent of the free row area, without and with the spares, on the placed
layout of commit 34df4d4 (``make check-spares SPARES_DB=build/flow/10_place.odb``).

========= ======= ====== ====== =========== ============ ============
Region    Logic   Groups Spares Spare area  Utilization  Utilization
          cells                 (um2)       without (%)  with (%)
========= ======= ====== ====== =========== ============ ============
south0    2,393   4      68     8.3         27.7         28.1
south1    6,918   7      119    14.5        55.8         56.5
south2    6,684   6      102    12.4        54.5         55.2
south3    4,003   7      119    13.4        44.4         45.1
south4    4,815   6      102    13.5        55.1         55.8
south5    4,309   4      68     8.3         50.2         50.7
south6    7,071   6      102    12.4        59.2         59.8
south7    5,307   7      119    14.5        42.4         43.2
west      6,653   10     170    20.7        40.3         41.0
channel0  3,056   4      68     8.3         55.0         55.7
channel1  3,403   8      136    16.6        47.3         48.6
channel2  4,144   5      85     10.4        58.5         59.4
channel3  2,483   5      85     10.4        44.0         44.8
east      1,785   8      136    16.6        12.2         12.8
========= ======= ====== ====== =========== ============ ============

No region gains more than 1.3 points. The east end holds few cells spread
over the header-queue stack, so its groups are there for reach.

On the final layout of release 1.6 the same check (``make check-spares``,
run 31) finds the 89 groups in all 14 regions, and the farthest logic cell
18.9 um from a spare of its kind. Two cells stand at that distance: an
inverter of u_slice2's write data in its channel (u_slice2._1566_),
18.9 um from an AO22, and the port buffer of fab_hdr[75] in the south
strip, 18.9 um from a spare flop. The spares stage cannot see the cells
that the tree and repair stages add later, which is why the clock roots
and the SRAM clock pins count as places to reach. The table above is that
of release 1.3's placed layout.

10.4 Connections
----------------

Every input of a group's gates and its flop's data input are on the group's
tie net, driven by its TIELO cell, and no output is connected. The gates,
the tie cell and the tie net are held (dont_touch), so that no repair
resizes, moves or removes them. The flop is left free, because the tree
builder must connect its clock: the stage hangs it on the clock pin of the
domain that clocks most flops of its part (71 on core and 18 on rx in
run 31), and the tree builder then makes it a sink of that domain's tap
in its region. Sign-off sees every spare flop clocked, and a later change
that uses one leaves the clock tree as it is. Spare flops are not scanned
(FRX integration notes, section 10).

Every spare carries the prefix ``spare_`` (SPARE_PREFIX), and every check that
counts flops, chains or hold cells leaves spares out by that prefix. The
hold-buffer share is taken of the cell area without the spares, while the
SLVT share and the cell count include them and are also given without them
(``make check-backend``).

10.5 Use in a metal-only change
-------------------------------

A change takes the nearest group of the kinds it needs. For each spare
input that it uses, it cuts the input's wire from the tie net on M1 or M2
above the pin, and connects the input and the output on M2 and above, up
to M7, as every signal net of the block is routed. The base layers, the
cells and the grid stay as they are. A spare flop's clock is already on
its domain's tree, so a new register needs only its data input and output
connected, and the tree keeps its balance. A spare's tie net may be left
driving the inputs that the change does not use.

``make check-spares`` checks the groups on the final layout, and the
README lists it among the project's own checks. ``make spare-picture``
draws the map of runs/frx_spares.png, with the spares filled and every
other cell in outline.

10.6 A change made through the spares
--------------------------------------

Release 1.3.1 (commit dbce8c8) refused writes to ID and STATUS through 8
spares of release 1.3, in two groups near the APB registers, and rerouted
22 nets on M1 to M4 with every other wire held, so that it needed new masks
for M1 to M4 and V1 to V3 alone (run records 24 to 26). Release 1.4 took
that change into its RTL, and releases 1.5 and 1.6 keep it. The scripts
of the change (scripts/eco_spares.py, scripts/eco_def_splice.py,
flow/eco_spares_*.tcl and eco/) stay in the tree outside the build, and
run at commit dbce8c8.
