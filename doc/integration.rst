.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing frx in the switch chip
.. ---------------------------------------------------------------------------

=====================================
FRX integration notes
=====================================

1 Block
=======

The frx block is one hardened level with the top module ``frx``. The same
layout is placed once in each of the 18 ports of the switch. At commit
54715cd the die is 288.738 x 144.72 um with the long edge south. The outline
follows the synthesized area until the RTL is frozen, and is fixed from
then on. The ports and registers are specified in the interface document
(doc/interface.rst), and the floorplan, power grid and clock trees in the
floorplan document (doc/floorplan.rst).

2 Hand-off views
================

The flow writes every hand-off view under build/flow. The table gives each
view, the file and the make target that writes it. The routed views are not
built at commit 54715cd. Until they are, the placed netlist and DEF of
``make place`` stand for them.

==================== ===================================== ====================
View                 File                                  Target
==================== ===================================== ====================
netlist              build/flow/final/frx.v                ``make views``
abstract LEF         build/flow/final/frx.lef              ``make views``
timing views         build/flow/final/frx_SS.lib,          ``make views``
                     frx_TT.lib, frx_FF.lib
parasitics           build/flow/final/frx.spef             ``make views``
DEF                  build/flow/final/frx.def              ``make views``
constraints by mode  build/flow/final/frx_func.sdc,        ``make views``
                     frx_shift.sdc, frx_capture.sdc
GDS                  build/flow/final/frx.gds              ``make gds``
pin file             constraints/frx.pins                  ``make pins-file``
scan chain order     build/flow/reports/8_scan_chains.txt  ``make global-place``
placed netlist, DEF  build/flow/10_place.v, 10_place.def   ``make place``
==================== ===================================== ====================

``make backend`` builds the views and the GDS together. Each timing view is
written in a session of its own corner, so that no other corner's delays
enter it, and without the port driving cells, so that the chip's own drivers
are not counted twice. The SRAMs have no drawn layout in the kit, so the GDS
holds them as empty cells of their LEF size. The constraint files of the
views are written from the routed design. The source constraints
(constraints/func.sdc, shift.sdc and capture.sdc) take the mean clock
arrival at the port registers from a procedure of the sign-off command, so
they read only where that command is installed.

3 Instances
===========

Every copy is placed unmirrored (R0), with its south edge towards the
channel beside the SerDes stripe that it shares with its FEC decoder and its
fabric port. In R0 the south pins run in ascending bit order from the west,
as the neighbours expect, and the power bumps fall where the block's IR
analysis puts them (section 7). A copy in another orientation needs its own
pin order check and its own IR analysis.

The table gives the connections of one copy.

==================== ======================================================
Ports                Connection
==================== ======================================================
clk_core, rst_core_n the port's core clock and core reset
clk_rx, rst_rx_n     the rx clock that comes with the flit data from the
                     port's FEC decoder, and the rx reset
clk_apb, rst_apb_n   the APB clock and reset
rx_*                 the port's FEC decoder
fab_*                the port's switch fabric input
tx_*                 the port's transmit layer
apb_*                the chip's APB, with a select of its own for each copy
                     and the 12 low address bits
scan_in, scan_out    eight chains of the chip's scan (section 8)
scan_en, test_mode   the chip's scan enable and test mode, shared by all
                     copies
==================== ======================================================

The chip routes no signal over the block. Its LEF blocks every layer that
the block uses, and M8 and M9 carry the block's power mesh.

4 Clocks and resets
===================

The chip provides three clocks, asynchronous to one another. In the test
modes the tester drives one clock on all three pins.

=========== =============== ============ ===================================
Pin         Clock           Period (ps)  Source
=========== =============== ============ ===================================
clk_core    core            888.9        the port clock (1.125 GHz)
clk_rx      rx              1000         the FEC decoder, with the flit data
clk_apb     apb             10000        the chip's APB clock
all three   test            10000        the tester, in shift and capture
=========== =============== ============ ===================================

The block was closed with a setup uncertainty of 26.7 ps on core, 30 ps on rx
and 300 ps on apb and test, and a hold uncertainty of 8 ps on every clock.
The jitter of each clock at its pin must stay within these figures.

Each clock has its own tree inside the block, built from the west-edge pin.
The insertion delay of the core and rx trees is at most 350 ps at the slow
corner, and the timing views count it into their arcs from the clock pins.
The chip balances its trees against the clock arrival at the block's port
registers, not at its clock pins, because the port budgets of section 5
count from there.

The resets are active low. Each may be asserted at any time without regard
to its clock, and is released inside the block through a two-flop
synchronizer in its own domain. Each domain may be reset alone, with the
outcome that the specification gives in its section 4. Every register except
the synchronizers resets synchronously, so a clock must run while its reset
is asserted and for two edges after its release. The path from a reset pin
to its synchronizer is bounded to one core period.

In the test modes (test_mode high) the synchronizers are bypassed and the
tester drives each reset pin directly, timed against the test clock.

5 Port timing budgets
=====================

The port budgets are the specification's limits. Every delay counts from the
mean clock arrival at the block's port registers. An input delay is the time
that the neighbour's path from its register to the pin takes after that
edge, at most the first figure and at least the second. An output delay is
the time that the neighbour's path from the pin to its register needs before
the next edge, setup included, with the second figure as its least delay.
Every input is driven as if by BUFx4_ASAP7_75t_R, and every output drives
10 fF.

The table gives the budgets in the functional mode.

======================== ====== ====== ============== ========== ==========
Ports                    Dir    Clock  Delay max /    Edge       Layer
                                       min (ps)
======================== ====== ====== ============== ========== ==========
rx_* (520)               in     rx     450 / 30       south      M5
fab_hdr_ready,           in     core   480 / 20       south      M5
fab_dat_ready
fab_* outputs (660)      out    core   400 / 20       south      M5
tx_* (48)                out    core   320 / 20       west       M4
apb_* inputs (47)        in     apb    4500 / 0       west       M4
apb_* outputs (34)       out    apb    4500 / 0       west       M4
rst_core_n, rst_rx_n,    in            888.9 to the   west       M4
rst_apb_n                              synchronizers
======================== ====== ====== ============== ========== ==========

In shift and capture every port other than the clocks has a budget of
4000 / 0 ps against the test clock. In the functional mode the scan inputs
are held at 0, and scan_en and test_mode at 0.

6 Pin order
===========

The flit input and the fabric ports share the south edge, because both
neighbours reach the block through one channel. Each group is placed in
ascending bit order from the west, in the order of the port list, on M5 at a
pitch of 0.192 um. The neighbours must bring their bits into the channel in
the same order, so that no wires cross in it.

============ ============================================== ==============
Group        Order from the west                            x (um)
============ ============================================== ==============
flit input   rx_dat[0:511], rx_valid, rx_beat[0:1],         22.188 to
             rx_fec_uncorr, rx_fec_corr[0:1], rx_par[0:1]   121.836
fabric       fab_hdr[0:127], fab_hdr_valid, fab_hdr_ready,  139.692 to
             fab_dat[0:511], fab_dat_valid, fab_dat_sop,    266.604
             fab_dat_eop, fab_dat_dwen[0:15], fab_dat_ready
============ ============================================== ==============

The west edge carries the clocks, resets and narrow ports on M4 at a pitch
of 0.288 um, from the south: clk_rx and rst_rx_n, the test ports,
clk_core and rst_core_n, the transmit layer and the APB. The pin file
constraints/frx.pins gives every pin with its edge and layer, and the
floorplan document gives the position of each group. The positions hold at
commit 54715cd and move with the outline until it is frozen.

7 Power
=======

The block has one supply, VDD with ground VSS, at 0.7 V typical. Its supply
pins are the M9 straps of its mesh, 1.5 um wide and running north to south
over the whole core, one strap of each net every 50/7 = 7.14 um, placed so
that every bump footprint covers two straps of its own net. The floorplan
document (section 7.1) gives their positions.

The chip feeds each copy from its bumps, 50 um apart on each rail, over
footprints of 16 x 16 um. The block's IR analysis puts the VDD bumps at
x = 12.5 + 50i and y = 12.5 + 50j um from the die origin of the copy and the
VSS bumps 25 um further in both directions, so every copy must sit on the
chip's bump grid with that offset.

The static drop limit of 3% on each rail is counted inside the block, from
its bump footprints to its cells. Whatever the chip adds between its supply
and the bumps comes on top, because the drops of the two levels add, and it
must be held within the chip's own share of the drop.

Each copy draws 74.2 mW in sign-off's power count of the workload run at
the typical corner, with the stated macro power added, so the 18 copies draw
about 1.3 W. The static drop of that run was 1.01% on the worst rail (run
record 07).

8 Test modes
============

The block has three modes. The chip selects them with scan_en and test_mode.

======== ======== ========== ==============================================
Mode     scan_en  test_mode  Clocks
======== ======== ========== ==============================================
func     0        0          core, rx and apb
shift    1        1          the test clock on all three pins
capture  0        1          the test clock on all three pins
======== ======== ========== ==============================================

Every flop but the six reset synchronizer flops is a scan flop, and the
flops form eight chains of equal length within one flop, from scan_in[k] to
scan_out[k]. The chains take the apb flops first, then the rx flops and then
the core flops, so only a chain in which one domain ends and the next begins
changes domain, and it does so through a lockup latch. The clock gates
pass the clock while scan_en is high. At commit 54715cd the chains hold 2,360
or 2,361 flops each, with two lockup latches in all.

The scan flops have an inverted output only, so each chain inverts its data
once for each flop that it passes. The chain order file
(build/flow/reports/8_scan_chains.txt) lists every chain with its length and
its members in order, and the tester's chain description is made from it
for each build. The chip connects the eight chains of each copy to its own
scan, either as chains of their own or joined to others, and drives scan_en
and test_mode of every copy from the same pins.

9 Neighbours
============

9.1 FEC decoder
---------------

The block expects the port's FEC decoder to deliver corrected flits on the
rx clock as four beats of 512 bits, beat 0 to beat 3, with rx_valid high for
each beat. There is no back-pressure, so every beat is taken. Idle cycles may
fall between beats, and the line rate is one flit every four rx cycles. The
decoder marks an uncorrectable flit with rx_fec_uncorr and gives the count
of corrected symbols on rx_fec_corr, both on beat 3, and it drives rx_par as
the even parity of each 256-bit half of every beat. A beat out of order
drops the flit, and reception restarts at the next beat 0.

9.2 Transmit layer
------------------

The block expects the port's transmit layer to take each message of the
tx_ack, tx_rack and tx_fc groups in the cycle in which its valid output is
high, because the block holds none of them. The tx_ack group asks for an ACK
or a selective NAK to be sent to the far end. ACKs are cumulative, and a NAK
names the one flit to be sent again. The tx_rack group passes the far end's
ACK or NAK to the transmit layer's replay buffer, and the tx_fc group passes
the far end's flow-control updates.

The far end's transmitter must send a boundary NOP at link start, whose
sequence number is 1023, and at least one every 4,096 flits while it has no
TLP to send. It must replay a NAKed flit within the 128 flits of the reorder
window, about 512 ns of traffic. While a gap stays open the block repeats
its NAK every 1,024 or 1,025 core cycles (about 910 ns) by default.

9.3 Fabric
----------

The fabric takes the header and data streams with valid and ready. A valid
output and its data stay unchanged until accepted, so the fabric may lower
either ready in any cycle. A TLP's header is accepted no later than its first
data beat, and the data stream is packed across TLP boundaries, so the
fabric splits it by the length in each header.
