.. ---------------------------------------------------------------------------
.. floorplan.rst : floorplan, power grid and clock plan of frx
.. ---------------------------------------------------------------------------

=====================================
FRX floorplan and power grid
=====================================

1 Outline
=========

The block is a rectangle of about 2:1 with its long edge south. The core is
sized from the synthesized area at a starting utilization of 54%, and the
core height is a whole number of row groups of eight rows. Eight rows are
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

The regions follow the data from west to east. Placement is not fenced, so
the pins and the SRAMs pull each unit into its region.

================== =========================================================
Region             Content
================== =========================================================
south-west         rx_in, rx_crc and the FIFO storage under the rx pins
south centre       FIFO read side, flit_dec, wr_pool, rob_ctl
south-east         tlp_parser and fab_out under the fabric pins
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
fabric       662    fab_hdr[0:127], fab_hdr_valid,               139.692 to
                    fab_hdr_ready, fab_dat[0:511],               266.604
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
dense M5 grid over each SRAM, and a mesh on M7, M8 and M9. The M7 straps lie
under the M9 straps and only join M6 to the mesh. The table gives the grid
as built at commit 54715cd.

======= ============ ========== ====================== ====================
Layer   Direction    Width (um) Pitch per net (um)     Extent
======= ============ ========== ====================== ====================
M1, M2  horizontal   0.018      0.54 (every row edge)  every row
M5      vertical     0.12       5.4                    core
M5      vertical     0.216      1.2                    each SRAM
M6      horizontal   0.288      5.4                    core
M7      vertical     0.544      16, paired east of     under the M9 straps
                                x = 52 um
M8      horizontal   1.6        16, paired north of    core
                                y = 68 um
M9      vertical     1.6        16, paired east of     core, block pins
                                x = 52 um
======= ============ ========== ====================== ====================

The M5 straps over each SRAM cross its M4 supply stripes and carry the
macro's current up to M6. A VSS strap lies 8 um west of each VDD strap on
M7, M8 and M9. Where the mesh is paired, a second strap of each net stands
4 um from the first, so each net has two straps in every 16 um. The VDD
straps on M9 stand at x = 12.37, 28.37 and 44.37 um and then in pairs at
60.37 and 64.37 um and every 16 um to 284.37 um. The via arrays between the
mesh layers use the cut pitches that the kit's spacing rules accept: 0.078 um
from M6 to M7 (4 x 7 cuts) and 0.114 um from M8 to M9 (14 x 14 cuts).

7.2 Feed
--------

The M9 straps are the block's supply pins. The mesh is fed on M9 under the
footprints of the chip's bumps, which are 16 x 16 um and stand 50 um apart on
each rail. The analysis places the VDD bumps at x = 12.5 + 50i and
y = 12.5 + 50j um from the die origin and the VSS bumps 25 um further in both
directions. A 16 um footprint always covers part of at least one M9 strap of
its net, because the straps of one net are at most 16 um apart.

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
fakeram_256x128               8      4.0 + 3.03 + 0.13 = 7.16       57.2
fakeregfile_128x64            2      2.5 + 2 x 3.03 + 0.13 = 8.68   17.4
standard cells                                                      111.8
total                                                               186.4
============================= ====== ============================== ========

The reorder figure is an upper bound, because each reorder SRAM has its own
clock gate that stops its clock while it is idle. The header-queue SRAMs have
no clock gate, and both of their clock pins run on the core clock, so their
6.05 mW of clock power is always drawn. The standard-cell figure is an
estimate from OpenROAD's report_power at the typical corner on the DEF of
``make place`` at commit 54715cd, with an input activity of 0.1 and ideal
clocks. The clock trees come on top of it, and sign-off replaces it with the
activity of the workload run.

The table gives the power density of each kind of region.

============================ ==================== ============ ============
Region                       Power                Area (um2)   W/mm2
============================ ==================== ============ ============
one reorder SRAM             7.16 mW              1,404.5      5.1
reorder band                 57.2 mW + channels   17,116       3.3 or more
logic outside the SRAMs      111.8 mW             28,135       4.0
header-queue stack           17.4 mW              561.8        30.9
============================ ==================== ============ ============

At 4.0 W/mm2 the logic regions are as dense as the reorder band, so the
mesh density that the band needs is needed over the logic too.

7.4 Layer resistance
--------------------

The kit's technology LEF gives no layer resistance, so the resistances are
taken from the kit's extraction rules (rcx_patterns.rules of the platform),
which give the resistance per micron of each layer at its minimum width.

======= ================ ============= ============= ==================
Layer   Ohm/um at min    Min width     Sheet         Strap as built
        width            (um)          (ohm/sq)      (ohm/um)
======= ================ ============= ============= ==================
M1      31.29            0.018         0.563         31.3 (rail)
M2      29.71            0.018         0.535         29.7 (rail)
M5      18.99            0.024         0.456         3.80 (0.12 um)
M6      11.88            0.032         0.380         1.32 (0.288 um)
M7      12.51            0.032         0.400         0.735 (0.544 um)
M8      8.45             0.040         0.338         0.211 (1.6 um)
M9      8.89             0.040         0.356         0.222 (1.6 um)
======= ================ ============= ============= ==================

7.5 Static drop and the mesh pitch
----------------------------------

The specification's limit is a static drop of 3% of 0.7 V, that is 21 mV on
each rail. The drop from a bump footprint to a cell has two parts: the
spread through the M8 and M9 mesh between the bumps, and the path down
through M7, M6, M5 and the rails to the cell.

The mesh acts as a sheet. A net with n straps of width w in every pitch P
has a sheet resistance of Rs = rho x P / (n x w) in the straps' direction.
M9 carries the north-south current and M8 the east-west current, so the
spread sees the mean of the two:

* one strap per net every 16 um: M9 0.356 x 16 / 1.6 = 3.56 ohm/sq, M8
  3.38 ohm/sq, mean sqrt(3.56 x 3.38) = 3.47 ohm/sq
* two straps per net every 16 um: 1.73 ohm/sq
* paired M9 and single M8: 2.45 ohm/sq

Each bump feeds its 50 x 50 um share of the block. That share is taken as a
disc of equal area (radius R = 28.2 um) fed at its centre over a contact of
radius r0, with a current density J. The drop from the contact to the edge
of the disc is then

  dV = Rs x J x (R^2 x ln(R / r0) - (R^2 - r0^2) / 2) / 2

A footprint lands on a 16 um length of one strap, whose equal radius is
about 4 um, and that gives a factor of 582 um2 after Rs x J. Two straps under
a footprint give r0 of about 6 um and a factor of 426 um2.

At the logic's mean density of 4.0 W/mm2, J = 4.0 / 0.7 = 5.7 A/mm2. The
path below the mesh is counted at the same density with the strap
resistances of section 7.4, each strap fed from the nearest crossing above
it (drop = r x j x L^2 / 2 over the half span L) and each via array by its
cut count. The table gives the parts.

============================================= =========== ===========
Part of the path                              Single      Paired
                                              (mV)        (mV)
============================================= =========== ===========
mesh spread, 3.47 or 1.73 ohm/sq              11.5        4.2
M7 strap, half span 8 or 6 um                 2.2         0.6
M6 strap, half span 8 or 6 um                 1.3         0.7
M5 strap, half span 2.7 um                    0.4         0.4
rails on M1 and M2, half span 2.7 um          0.2         0.2
vias from the rails to M5, 3, 2 and 2 cuts    0.3         0.3
vias M5 to M9                                 0.4         0.2
total at 4.0 W/mm2                            16.3        6.6
total at 1.5 x the mean density               24.5        9.9
============================================= =========== ===========

Placement packs cells up to its target density of 0.65, about one and a half
times their mean density of 0.42 outside the SRAMs, so the power density
reaches about 1.5 times its mean in places. With one strap per net every
16 um such a spot passes the 21 mV limit. With two
straps per net every 16 um it takes under half of the limit, and the rest is
left for what this count leaves out: the clock trees, the block edges, where
a bump feeds from one side only, and the header-queue stack. The mesh pitch
is therefore 16 um, equal to the bump footprint, with two straps of 1.6 um
of each net in every pitch on both M8 and M9. A denser mesh would lower the
drop further, but every M9 strap has an M7 strap under it, and M7 carries
signals and the clock trunks. Two straps of each net in 16 um already take
4 x 0.544 = 2.2 um of every 16 um of M7, about 14% of its width.

The header-queue stack needs more than the mesh pitch. Its 24.8 mA on each
rail is drawn over 8.4 x 67.2 um at the east edge, so it is fed from the
west only. The VDD current of each 5.4 um of the stack crosses up to 4.6 um of
M6 (3.3 mV), climbs through the one VDD strap of M7 over the stack, which
carries it up to 6 um to the next M8 crossing (3.9 mV), and then runs about
18 um west on nine M8 straps to the nearest bump column (10.5 mV). That is
about 18 mV before the bump's other loads, so the stack needs a second strap
of each net on M7 and M9 over it, or clock gates on the header-queue SRAMs.

7.6 Grid as built
-----------------

The grid of commit 54715cd pairs the M9 and M7 straps only east of x = 52 um
and the M8 straps only north of y = 68 um, that is from the reorder band's
west and south edges to the far edges of the core. The south strip
therefore has single M8 straps, and its west end single straps on both
layers. The stack has one strap of each net on M7 and M9 over it.

An estimate with OpenROAD's analyze_power_grid on the DEF of ``make place``
at commit 54715cd, with the power of section 7.3 and the feed of section
7.2, gives the worst drops below.

======= ========== ======= ===================================================
Rail    Drop (mV)  Drop    Worst place
======= ========== ======= ===================================================
VDD     21.4       3.06%   u_ram_hi of the header queue, and the south strip
                           at x = 94 um, y = 45 um (21.0 mV)
VSS     20.9       2.99%   u_rx_crc in the south strip at x = 64 um, y = 42 um
======= ========== ======= ===================================================

The drops depend on where the bumps fall. With the VDD bump grid centred on
the block (VDD bumps from x = 19.37 um and y = 22.36 um) the same estimate
reads 23.0 mV (3.28%) on VDD at the south edge and 39.3 mV (5.61%) on VSS at
the header-queue stack, which then lies 40 um from the nearest VSS bump. The
position of each copy on the chip's bump grid is therefore part of the
design, and the integration notes fix it.

The estimate passes the limit on VDD before the clock trees are counted, so
the grid as built does not keep the static drop within the limit. The M8
pairs must reach the south edge, the M9 pairs the west edge, and the stack
must get its second strap of each net. The figure that counts is sign-off's
ir check on the first full layout, which is not run yet.

8 Clock trees
=============

8.1 Structure
-------------

Each of the three clocks has its own tree, built from its west-edge pin. A
root buffer at the pin drives a feed to a common centre 6 um below the middle
of the band's south edge. From there a bisected trunk with four branches a
level reaches one tap in each region that holds registers of the domain: the
west strip, each of the four channels, the east end and six columns of the
south strip. The tree builder then builds only below the taps and behind the
clock gates that drive registers. The trunk follows the H-tree of "A
full-custom clock tree built of inverters" (section 2), equal paths from a
central driver to every region. Its clock mesh is not used, because a mesh
can only be timed by circuit simulation (that document's section 3.3), and
every tree of this block must be timed by the sign-off timer.

The trunk is made of BUFx16f_ASAP7_75t_L, and its nets run on M6 and M7 at
double width and spacing. The core sinks reach about 365 um from the
core clock pin. On the platform's estimate for clock wire (51.4 ohm/um,
0.145 fF/um) that length alone would cost 0.5 x r x c x L^2 = 495 ps
unbuffered at the slow corner. On M7 at double width (0.064 um) the wire has
6.25 ohm/um, and the same length costs 61 ps, so the trunk's delay is set by
its buffers.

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
clock pin of a header-queue SRAM gets a buffer of its own. The 40 ps are
set with BUFx4_ASAP7_75t_L steps of about 12 ps.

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
leave scan_en and test_mode free.

8.5 Status
----------

The clock trees are not built at commit 54715cd, so none of the figures of
this section has been measured.
