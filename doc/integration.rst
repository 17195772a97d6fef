.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing frx in the switch chip
.. ---------------------------------------------------------------------------

=====================================
FRX integration notes
=====================================

1 Block
=======

The frx block is one hardened level with the top module ``frx``. The same
layout is placed once in each of the 18 ports of the switch. The die is
289.332 x 144.72 um (41,872 um2) with the long edge south. The outline and
the pins are kept from one release to the next, because the chip places
the block 18 times. The ports and registers are specified in the FRX
interface document, and the floorplan, power grid and clock trees in the
FRX floorplan and power grid document.

The figures in these notes come from run 31, the candidate of release 1.6,
whose figures the release run, run 32, repeats. Run 31 is
``make signoff`` on the candidate's tree (commit 9256950). It builds the
layout from synthesis, runs the whole sign-off (``signoff run
signoff/frx.toml --record``), which writes its figures to the record
runs/signoff.csv, and then runs the project's own checks on the routed
layout. The timing ECO ran in two rounds, of which the first added 74 hold
cells and resized 39 cells, and the second found nothing to repair
(section 8). Figures measured by the project's own scripts say so where
they appear. Run 32 is ``make signoff RELEASE=1`` on a clean checkout of
commit 842f1f7, which holds the record, and its final DEF is run 31's,
byte for byte.

The candidate's sign-off gave SIGNOFF PASS with 28 checks passed, the
constraint check among them, and none failed. The frozen, antenna,
rebuilt, levels, faults and record checks do not apply to this run.
The release run's sign-off, with its release bars, gave SIGNOFF PASS with
29 checks passed, the lock and record checks among them, and no pending
item. Release 1.6 is signed off. The layout meets every target, and the
weak points of section 13 still stand.

In run 31 the view check failed on a fault of its own. The stand-alone
timer words its warning about the endpoint of the probe bound (section 6)
differently from the router, and the check took that warning for an
error. Once the check was mended (commit a58d5b7), it passed on the same
views (run record 31). The other eleven of
the project's own checks passed, among them the hold table (section 8),
the spare check (section 12) and the reset output check (section 6).

1.1 Release 1.6
---------------

Release 1.6 is release 1.5's RTL and synthesized netlist, byte for byte
(55,963 cells), with one change of the functional constraints, which
mends the fault of release 1.5's sign-off (FRX design review, section 9).
The layout reads the constraints from its first stage, so its placement,
clock trees and wiring are new, within the same outline and pins. The
table gives what the chip sees change against release 1.5.

================ ==========================================================
Item             Release 1.6
================ ==========================================================
reset to pready  The path from rst_apb_n is bounded to the block's 500 ps
                 at the output of apb_pready's port driver, as a probe,
                 and the pair has a false path at the port (section 6).
                 In run 31 it takes 445.8 ps to the driver's output and
                 447.1 ps to the port.
functional SDC   carries that bound with -probe and the false path in
                 place of release 1.5's bound to the port, and names
                 other reference registers (section 5.3)
shift and        name another reference register (section 5.3), with the
capture SDC      same commands
spare cells      89 groups in place of 87, placed anew (section 12)
RTL, registers   unchanged. ID still reads 0x46525802, so software cannot
                 tell release 1.6 from releases 1.5 and 1.4 by the ID.
outline, pins    unchanged: the same die, pins, pin layers and pin order
                 (section 4)
layout           new cells, placement, clock trees and wiring
================ ==========================================================

The base layers of release 1.6 differ from those of release 1.5, so copies
already built from release 1.5's base layers cannot take release 1.6
through metal masks. Release 1.6 needs a full mask set, as release 1.5
did.

The views of run 32 lie in build/flow/final of its checkout. Its manifest
(section 2) reads as below.

.. code-block:: text

   view         file                    bytes target  generator              commit
   netlist      frx.v                12280294 views   flow/final.tcl         842f1f7
   DEF          frx.def             141877749 views   flow/final.tcl         842f1f7
   LEF          frx.lef                204002 views   flow/final.tcl         842f1f7
   SPEF         frx.spef            147302038 views   flow/final.tcl         842f1f7
   Liberty_SS   frx_SS.lib            3466150 views   flow/final.tcl         842f1f7
   Liberty_TT   frx_TT.lib            3436753 views   flow/final.tcl         842f1f7
   Liberty_FF   frx_FF.lib            3408322 views   flow/final.tcl         842f1f7
   SDC_func     frx_func.sdc           546886 views   flow/final.tcl         842f1f7
   SDC_shift    frx_shift.sdc          564779 views   flow/final.tcl         842f1f7
   SDC_capture  frx_capture.sdc        564779 views   flow/final.tcl         842f1f7
   GDS          frx.gds             152472004 gds     scripts/merge_gds.py   842f1f7

Run 32 wrote every view at commit 842f1f7. Its netlist, DEF, LEF and
Liberty views are run 31's, byte for byte. Its SPEF differs in the date
line alone, its GDS in the time stamps of its library and cells, and its
SDC files in the order of the SRAM macros' derate lines.

The LEF is the same, byte for byte, as that of releases 1.3, 1.3.1, 1.4
and 1.5. The netlist, DEF, SPEF, GDS and Liberty views are new because the
layout is new. The functional SDC file is new because it carries the probe
bound and the false path of section 6, and all three SDC files name other
reference registers (section 5.3). The shift and capture files are the
same as each other, byte for byte, and differ from those of release 1.5
in their reference register and in the order of the two derate lines of
the reorder SRAMs. A chip that has read release 1.5's views keeps its
floorplan and LEF and needs every other view again.

2 Hand-off views
================

``make backend`` writes the views of the routed block into build/flow/final,
and ``make`` records them in the manifest of that folder with their size,
the target and script that wrote them and the commit of the tree. Section
1.1 gives the manifest of run 31.

The table gives the other files that the chip needs, with the target and
the script that writes each.

============== ========================= ============= ========================
Item           File                      Target        Generator
============== ========================= ============= ========================
pin file       constraints/frx.pins      pins-file     scripts/make_pins.py
scan order     build/flow/reports/       global-place  flow/scan_stitch.tcl
               8_scan_chains.txt
feed points    signoff/frx_power.toml    power-sources scripts/power_sources.py
sign-off SPEF  build/signoff/frx/        signoff       the sign-off command
               parasitics/SS.spef,
               TT.spef, FF.spef
============== ========================= ============= ========================

The pin file and the bump feed points are committed with their generators.
``make check-pins-file`` compares the pin file with the port list of
rtl/frx.v, and ``make check-power-sources`` compares the feed points with
the final DEF. The netlist leaves out the fill and tap cells. The SRAMs have
no drawn layout in the kit, and the GDS holds them as empty cells of their
LEF size.

The parasitics view frx.spef is OpenROAD's extraction of the final DEF with
the kit's rules, which sign-off also uses. The kit has one set of rules, so
the one file serves every corner. Sign-off extracts the layout again for its
own run, and every slack and clock figure of these notes rests on that
extraction. The chip's flat timing should read sign-off's files, or extract
the block's DEF afresh.

Each timing view is the router's model of one corner, written in a session
of its own, so that no other corner's delays enter it. It is timed on
frx.spef from the functional constraints without the port driving cells, so
that the chip's own drivers are not counted twice. The views model the
functional mode only, and a chip that times the test modes must do so flat.
The pins of a gate are timed one at a time, as sign-off's timer does, also
where two pins of one gate share a net (section 13).

The functional constraints time the paths from the reset pins to the
outputs that these resets gate through the asynchronous clear arcs of the
synchronizers (section 6), which OpenSTA passes only when its variable
sta_preset_clear_arcs_enabled is set. The functional SDC file therefore
ends with ``set sta_preset_clear_arcs_enabled 1``, the one line of the file
that is not an SDC command. A timer that does not take this line must be
set to time clear arcs by its own means, or it leaves these paths untimed.

The model's writer also leaves out every path exception that the
constraints give with -to or -through, and the log of each view warns that
the model may then be tighter than the constraints. In the functional
constraints these are the one-period bounds and the waived hold checks
between the three clocks and on scan_out, and the bound from rst_apb_n
to the output of apb_pready's driver with the false path of that pair at
the port (section 6), so the views carry that path as a combinational
arc. The other exceptions of the reset pins are given with -from alone,
which the warning does not cover. A path that one of the left-out
exceptions relaxes can therefore read tighter in a view than in the
block's own timing, and a chip that finds such a path critical should time
it flat.

The constraints of each mode are written in an OpenSTA session of their
own, on the final netlist and frx.spef with a scene for every corner, from
the project's constraints of that mode (constraints/func.sdc, shift.sdc and
capture.sdc). These take the mean clock arrival of section 5.3 from a
procedure of the sign-off command and read only where that command is
installed. In the written files every port budget counts from the clock pin
of the register nearest that mean at all three corners (``-reference_pin``),
so they read in any timer. Section 5.3 names these registers.

``make check-views`` checks the views against the layout and the project's
constraints. It reads each SDC file alone, compares its commands with the
project's constraints written out in the same way, and accepts another
reference register only where its clock arrives within 0.5 ps of the
project's at every corner. It times every arc of each Liberty view against
OpenSTA's timing of the netlist and frx.spef, and allows 3 ps either way.

On the views of run 31 every part of this check passes, with the check as
mended after the run (section 1): the file set, the netlist, the LEF, the
three SDC files, whose reference registers and port budgets are the
project's, and the three Liberty views. The check accepts the timer
variable above in a stand-alone SDC file and nothing else that is not an
SDC command. Read alone, the functional SDC file gives one warning, that
output9452/Y is not a valid endpoint, because the bound of section 6 ends
there as a probe. The check accepts that warning for the view's probes and
for no other pin, and fails an output that has a delay and no timed path.
The table gives, for each view, the number of values judged and the
largest difference from OpenSTA's timing.

====== ======== ================= ==================
View   Values   Most optimistic   Most pessimistic
                (ps)              (ps)
====== ======== ================= ==================
SS     10,623   1.71              1.51
TT     9,569    1.19              1.16
FF     9,462    0.81              1.05
====== ======== ================= ==================

Every view stays within 1.71 ps of OpenSTA's timing, 1.29 ps inside the
allowance. The check times the netlist with the inputs on no clock, as the
model's writer does, so its figures measure the delay calculation and do
not show where a left-out exception would have relaxed a path.

The check judges loads up to 25 fF, and the specified load of every output
is 10 fF. The values above 25 fF (6,000 in each view) are not judged, and
they read up to 4.25 ps optimistic (at SS). A chip that drives more than
25 fF from a block output should time that output flat. The pulse-width,
period and clock-tree values of each view are not judged either, nor are
its 12 combinational values, which are the arcs from rst_core_n and
rst_apb_n to the six outputs that these resets gate.

3 Placement
===========

3.1 Outline and orientation
---------------------------

Every copy is placed unmirrored (R0), with its south edge towards the
channel beside the SerDes stripe that it shares with its FEC decoder and its
fabric port. R0 is the only orientation that the block is built for, for
two reasons:

- In R0 the south pins run in ascending bit order from the west, as both
  neighbours bring their bits into the channel. A copy mirrored about the
  y axis reverses that order, so its wires cross in the channel, and a copy
  mirrored about the x axis puts the wide pins on the edge away from it.
- The static IR result rests on the bump map of section 9.1, counted from
  the die origin of an R0 copy. A mirrored copy puts its densest logic in
  other places against the same bumps.

A copy in another orientation needs its own pin order check and its own IR
analysis. The LEF declares no symmetry.

The core is inset by 2.16 um on every side, which is the margin between the
die and the rows. The chip routes no signal over the block. Its LEF blocks
M1 to M9 over the whole die, and M8 and M9 carry the block's power mesh.

3.2 Connections
---------------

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
scan_in, scan_out    eight chains of the chip's scan (section 10)
scan_en, test_mode   the chip's scan enable and test mode, shared by all
                     copies
==================== ======================================================

4 Pins
======

Every pin is a rectangle on the die edge, 0.024 um wide and 0.084 um deep,
and the coordinates below are its centre, measured from the die origin in
the final DEF of run 31, whose pin section is the same as that of releases
1.4 and 1.5.
Each group is placed in the order of the port
list, with ascending bit order within each bus.

The flit input and the fabric ports share the south edge, because both
neighbours reach the block through one channel. The neighbours must bring
their bits into the channel in the same order, so that no wires cross in it.
The table gives the south groups, all on M5 at a pitch of 0.192 um, with the
x of the first pin (rx_dat[0], fab_hdr[0]) and of the last (rx_par[1],
fab_dat_ready).

============ ===== =================================== ========= =========
Group        Pins  Order from the west                 First x   Last x
                                                       (um)      (um)
============ ===== =================================== ========= =========
flit input   520   rx_dat[0:511], rx_valid,            22.188    121.836
                   rx_beat[0:1], rx_fec_uncorr,
                   rx_fec_corr[0:1], rx_par[0:1]
fabric       662   fab_hdr[0:127], fab_hdr_valid,      140.268   267.180
                   fab_hdr_ready, fab_dat[0:511],
                   fab_dat_valid, fab_dat_sop,
                   fab_dat_eop, fab_dat_dwen[0:15],
                   fab_dat_ready
============ ===== =================================== ========= =========

The west edge carries the clocks, resets and narrow ports on M4 at a pitch
of 0.288 um. The table gives its groups from the south, with the y of the
first and the last pin of each.

============ ===== =================================== ========= =========
Group        Pins  Order from the south                First y   Last y
                                                       (um)      (um)
============ ===== =================================== ========= =========
rx clock     2     clk_rx, rst_rx_n                    12.204    12.492
test         18    scan_in[0:7], scan_en, test_mode,   22.188    27.084
                   scan_out[0:7]
core clock   2     clk_core, rst_core_n                62.172    62.460
transmit     48    tx_ack_valid, tx_ack_nak,           72.204    85.740
                   tx_ack_seq[0:9], tx_rack_valid,
                   tx_rack_nak, tx_rack_seq[0:9],
                   tx_fc_valid, tx_fc_type[0:2],
                   tx_fc_hdr[0:7], tx_fc_data[0:11]
APB          83    clk_apb, rst_apb_n, apb_psel,       102.204   125.820
                   apb_penable, apb_pwrite,
                   apb_paddr[0:11], apb_pwdata[0:31],
                   apb_prdata[0:31], apb_pready,
                   apb_pslverr
============ ===== =================================== ========= =========

The pin file constraints/frx.pins lists every pin with its edge, layer and
group in this order. The north and east edges carry no signal pins.

5 Clocks
========

5.1 Clocks and uncertainty
--------------------------

The chip provides three clocks, asynchronous to one another. In the test
modes the tester drives one clock on all three pins. The table gives each
clock with the uncertainty that the block was closed with.

=========== ====== =========== ============ ============ ==================
Pin         Clock  Period      Setup        Hold         Source
                   (ps)        uncertainty  uncertainty
                               (ps)         (ps)
=========== ====== =========== ============ ============ ==================
clk_core    core   888.9       26.67        8            port clock
                                                         (1.125 GHz)
clk_rx      rx     1000        30           8            FEC decoder, with
                                                         the flit data
clk_apb     apb    10000       300          8            chip's APB clock
all three   test   10000       300          8            tester, in shift
                                                         and capture
=========== ====== =========== ============ ============ ==================

The setup uncertainty is 3% of each period. The jitter of each clock at its
pin, and the chip's own skew between the block and its neighbours, must stay
within these figures. The three functional clocks have no timed path
between them. Every crossing is bounded to one core period and has no hold
check.

5.2 Trees
---------

Each clock has its own tree inside the block, built from its west-edge pin
(floorplan document, section 8). The table gives the tree figures of
run 31 against the specification's limits, as ``make check-backend``
measures them on sign-off's parasitics of each corner. Each arrival is the
late arrival that a hold check takes for its capture clock, with the late
derate of 5% on cells and wires. The SRAM clock pins are left out, and so
are the first stage of each reset synchronizer and the 89 spare flops, which
no timed path ends at.

==================================== ========== ===========================
Figure                               Limit (ps) Run 31 (ps)
==================================== ========== ===========================
insertion at SS, latest register     350        312 (core), 303 (rx)
widest spread of arrivals in a tree  80         27.8 (core at SS)
test trees apart, SS / TT / FF       30         14.4 / 9.2 / 6.9
==================================== ========== ===========================

The last row compares the mean arrivals of the three trees in capture,
where the test clock drives all of them.

The insertion delay of core and rx keeps 38 ps under the limit at SS.
Sign-off reports for the same run a clock skew of 52.8 ps, and a clock slew
of 30.0 ps at TT against its limit of 60 ps.

5.3 Arrival at the port registers
---------------------------------

Every port budget of section 7 counts from the mean clock arrival at the
block's registers, not from the clock pin. The chip therefore balances its
own trees against this arrival, and a neighbour's register that talks to
the block must be clocked at the block's pin time plus the mean arrival,
within the chip's share of the uncertainty. The table gives the mean
arrival after the clock pin, as sign-off resolves it for the port budgets
of run 31, and the register whose clock pin stands for it in the
constraint files of the views (section 2).

======= ======== ======== ======== ========================================
Clock   SS (ps)  TT (ps)  FF (ps)  Reference register in the views
======= ======== ======== ======== ========================================
core    276.8    220.0    191.4    u_wr_pool.g_entry[10].data[362]
rx      271.6    214.4    185.4    u_rx_in.in_data[95]
apb     286.7    224.0    192.5    u_apb_regs.nak_send[4]
test    275.8    218.9    190.2    u_wr_pool.g_entry[7].data[358] (shift
                                   and capture)
======= ======== ======== ======== ========================================

The registers on port paths stay close to the mean, and one figure for each
clock serves every port. In run 31 the farthest of them lies 12.0 ps from
the mean on core (at SS, 1,380 port registers), 6.4 ps on rx (520), 0.7 ps
on apb (59) and 14.7 ps on test, each the most at any corner, against
sign-off's limit of 5% of the period.

6 Resets
========

The resets are active low. Each may be asserted at any time without regard
to its clock, and is released inside the block through a two-flop
synchronizer in its own domain. The path from a reset pin to its
synchronizer is bounded to one core period. Every register except the
synchronizers resets synchronously, so a clock must run while its reset is
asserted and for two edges after its release.

Each domain may be reset alone. The table gives the outcome, which the
specification defines in its section 4.

============ ==============================================================
Reset        Outcome
============ ==============================================================
rst_rx_n     rx_in and rx_crc restart, and the beat FIFO is emptied at both
             ends. Core state is kept, and a partly assembled flit is
             discarded.
rst_core_n   All core state is cleared, the beat FIFO is emptied, and the
             receiver synchronizes again on the far end's next boundary
             NOP.
rst_apb_n    The APB registers return to their reset values, and the core
             takes the reset NAK_INTERVAL. Core and rx state is kept.
============ ==============================================================

No port accepts a transfer while the logic behind it is in reset. During a
core reset every fabric and transmit-layer valid output is low, and during
an APB reset apb_pready is low. The reset state is asserted as the pin
falls, through the asynchronous clear of the domain's synchronizer. A valid
output is low at every core edge that comes one core period or more after
rst_core_n falls, its output budget included, and apb_pready at every APB
edge that comes 5 ns or more after rst_apb_n falls. The functional
constraints bound each valid output's path from the pin to the port, and
the timer takes the output budget of section 7 off the bound. apb_pready's
path is bounded to the 500 ps that the 4500 ps APB output budget leaves,
from the pin to the output of the port's driver, whose delay holds the
port's load. That bound is a probe (set_max_delay -probe), so the clocked
path from the APB registers to apb_pready stays timed, and the pair has a
false path at the port itself. The table gives what is left to the block,
counted from the pin with its driver and load and timed through the
synchronizer's clear at SS.

============================ ============ ========== ====================
Path                         Bound (ps)   Output     Block (ps)
                                          budget
                                          (ps)
============================ ============ ========== ====================
rst_core_n to fab_hdr_valid, 888.9        400        488.9
fab_dat_valid
rst_core_n to tx_ack_valid,  888.9        320        568.9
tx_rack_valid, tx_fc_valid
rst_apb_n to the output of   500          outside    500
apb_pready's port driver                  the bound
============================ ============ ========== ====================

``make check-reset-out`` holds the path from rst_apb_n to apb_pready to its
500 ps at SS in the functional mode, on sign-off's parasitics of the final
layout, both at the output of the port's driver and at the port with its
wire. It also checks that the clocked path through the driver to the port
is timed against the APB clock. In run 31 the path takes 445.8 ps to the
driver's output through the APB synchronizer's clear, 54.2 ps inside its
bound, and 447.1 ps to the port (52.9 ps inside). Sign-off's setup timing
of the functional mode reads the same 54.2 ps. The valid outputs keep at
least 62.6 ps of their bounds at SS (fab_dat_valid), and the
transmit-layer valids at least 104.0 ps (tx_fc_valid).

The chip should sequence its traffic as follows:

- Beats driven in the first two rx cycles after rst_rx_n rises are dropped.
  A flit whose beat 0 is dropped is lost as a whole and is recovered by the
  NAK of its gap, so the FEC decoder needs no hold-off.
- A core reset clears the parser, so the fabric must be reset with
  rst_core_n, or it would keep the first part of a TLP that the reset cut
  short.
- After rst_core_n rises, beats driven in the first six rx cycles can be
  dropped. This holds when rst_core_n was low for at least four core
  cycles, and a shorter pulse can drop more.
- An APB access may start its setup phase during rst_apb_n or in the two
  APB cycles after it rises. The block then misses that setup phase, takes
  the access from its first access phase after the reset and completes it
  one APB cycle later than usual (FRX interface, section 1.4). The
  testbench's resets run and the four-state reset simulation both see such
  an access answered (FRX design for test, section 4).
- An access to a core register up to about two APB cycles after rst_core_n
  rises can still end with apb_pslverr, because the APB side sees the core
  reset through a synchronizer.
- A core reset alone relies on the far end to send a boundary NOP, as
  section 11.2 requires.

The four-state reset simulation releases the resets in the order rx, core,
apb, and other orders and overlapping resets are not covered by it (FRX
design for test, section 3.1). In the test modes (test_mode high) the
synchronizers are bypassed and the tester drives each reset pin directly,
timed against the test clock.

7 Port timing budgets
=====================

The port budgets are the specification's limits. Every delay counts from the
mean clock arrival of section 5.3. An input delay is the time that the
neighbour's path from its register to the pin takes after that edge, at most
the first figure and at least the second. An output delay is the time that
the neighbour's path from the pin to its register needs before the next
edge, setup included, with the second figure as its least delay. Every input
is driven as if by BUFx4_ASAP7_75t_R, and every output drives 10 fF.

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

The reset pins' bounds to the outputs that they gate are given in section 6.

In shift and capture every port other than the clocks has a budget of
4000 / 0 ps against the test clock. This includes scan_en, which changes
between the last shift edge and the capture edge and back, and which is
timed, setup and hold at every corner, to every scan enable and clock gate
test enable. The chip drives scan_en of all 18 copies from one pin, so its
tree on the chip must keep every copy's pin within that budget.

test_mode is static. The chip must set it before the test clock starts and
hold it for the whole test, so shift and capture hold it at 1 by case
analysis and time no path from it. In the functional mode the scan inputs,
scan_en and test_mode are held at 0.

8 Hold margin for flat timing
=============================

Flat timing at the chip reads the hold slack inside a block 4 to 6 ps worse
than the block alone, and the block keeps margin for it. The flow repairs
hold in every mode at every corner. The table gives each step.

=============================== ============ ===============================
Step                            Hold margin  Parasitics
                                (ps)
=============================== ============ ===============================
repair after the clock tree     8            placement estimate
repair after global routing     5            global-route estimate
timing ECO, hold under 6 ps     8            sign-off's extraction
=============================== ============ ===============================

The first two repairs mend only the ends that miss their margin. The timing
ECO holds the block to a hold target of 6 ps on sign-off's extraction, so
that the 4 to 6 ps of flat timing is covered inside the block. A mode and
corner whose worst hold is under 6 ps counts as failing, and the repair
then aims at 8 ps, because sign-off's extraction of a rerouted net can
differ from the router's by a few ps. The stage runs in two rounds, each
on sign-off's timing of the layout before it, so that the second round
mends what the first round's rerouted nets lost (floorplan document,
section 9). It counts every net whose wires changed and lists the clock
nets apart.

In run 31 sign-off's hold on the filled layout was under the 6 ps target
in seven of the nine modes and corners. The worst was -4.6 ps at FF in
shift and capture, from scan_in[3] into the scan input of
u_apb_regs.counter[7].value[20], and the functional mode read +1.1 ps at
FF, at wd_in[38] of u_slice1.u_bank1.u_macro. The first round added 74
hold cells and resized 39 cells, and gave new wires to 214 nets without a
router violation, none of them a clock net. Sign-off's timing of its
result read +8.1 ps at FF in the functional mode and +7.95 ps in shift
and capture, so the second round found no mode and corner to repair and
kept the layout. The slack and clock figures of these notes rest on
sign-off's own extraction of the final layout (section 2).

Sign-off's worst hold path of each mode and corner in run 31 is given
below. Capture has the same paths as shift.

=============== ====== ========== ==========================================
Mode            Corner Slack (ps) Endpoint of the worst path
=============== ====== ========== ==========================================
func            SS     39.9       u_wr_pool.g_entry[11].data[485]
                                  (scan hop)
func            TT     22.0       u_wr_pool.g_entry[11].data[485]
                                  (scan hop)
func            FF     8.1        u_slice0.u_bank0.u_macro (wd_in[118]),
                                  an estimate
shift, capture  SS     33.0       u_rx_crc.state[4]
                                  (scan input, from scan_in[1])
shift, capture  TT     18.8       u_rx_in.in_data[457]
                                  (from rx_dat[457])
shift, capture  FF     7.95       u_rx_in.in_data[84]
                                  (from rx_dat[84])
=============== ====== ========== ==========================================

The project's hold table (``make hold-table``) times every mode and corner
on sign-off's parasitics, with its rows by launch and capture tree and by
kind of path. The table gives the least hold slack at FF of each kind in
the functional mode of run 31, with the endpoint of the worst path. Every
other corner has more, except on the SRAM read paths, whose least slack is
137.3 ps at SS.

========================== ========== =========================================
Path                       Slack (ps) Endpoint of the worst path
========================== ========== =========================================
register to SRAM input     8.1        u_slice0.u_bank0.u_macro (wd_in[118]),
                                      an estimate
register to scan input     8.2        u_wr_pool.g_entry[11].data[137]
register to register       12.5       u_cdc_fifo.u_wr_gray_sync.stage2[0]
input port to register     15.1       u_apb_regs.req_write
                                      (from an APB input)
register to output port    63.5       apb_prdata[18]
register to gate enable    83.6       u_tlp_parser.gen_header[2].u_clock_gate
SRAM to register           150.4      u_slice2.rd_data[50], an estimate
========================== ========== =========================================

At FF, shift and capture agree with each other and with this table except
in the input and output rows. Their input rows read 7.95 ps on the rx
inputs (into u_rx_in.in_data[84]), whose least input delay is 0 ps in the
test modes against 30 ps in the functional mode, 11.4 ps on the APB inputs
and 14.4 ps on the fabric's ready inputs. Their output row reads 58.9 ps
(fab_dat[212]). They add the removal checks of the reset pins at 10.0 ps
(rst_apb_n), the scan inputs at 11.7 ps, the crossings between the trees
at 15.3 ps (into u_apb_regs.u_ack_sync), scan_en at 25.9 ps and the paths
from the reset pins to the outputs that they gate at 138.5 ps (rst_apb_n
to apb_pready). In every mode and corner the worst row agrees with
sign-off's hold, output hold and removal slack to within 0.01 ps.

Inside the block every register-to-register hold check, scan hops and SRAM
inputs included, keeps at least 8.1 ps at FF, which is the timing ECO's
target of 6 ps with 2.1 ps to spare. That covers the 4 to 6 ps of flat
timing. The least is at the SRAM write-data inputs (8.1 ps, an estimate),
and the scan hops follow at 8.2 ps. At the ports the least is 15.1 ps on
the APB inputs in the functional mode and 7.95 ps on the rx inputs in the
test modes, provided that the chip's drivers meet the least input delay of
0 ps against the mean arrival. A chip that clocks the registers driving
these inputs ahead of the mean arrival of section 5.3 must add the
difference as hold delay on its own side of the pin.

``make hold-table`` passes in run 31. It counts 1,433 hold cells in 839
chains, and every chain lies on a path that a sign-off mode times. Of these
chains, 13 are timed in some sessions and not in others, which the check
accepts. The hold cells take 125.8 um2, 0.99% of the standard-cell area
without the spares (``make check-backend``, against the limit of 10%). The
rx input paths take 1,039 of the cells (95.8 um2). The check's test_pins
part requires that sign-off time scan_en, setup and hold, to each of the
19,094 scan enables and clock gate test enables (18,904 scan flops and 190
gates) in shift and capture at SS, TT and FF, with both met, and that no
hold path start at test_mode (section 7). It counts the hold cells on the
scan_en tree and their area within the hold cells' share of 10%. In run 31
every one of these pins is timed in all six sessions, scan_en's worst hold
is 49.4, 35.5 and 25.9 ps at SS, TT and FF and its worst setup 4,952.6 ps
at SS, and its tree has no hold cell.

9 Power
=======

9.1 Supply and bumps
--------------------

The block has one supply, VDD with ground VSS, at 0.7 V typical (0.63 V at
SS and 0.77 V at FF). Its supply pins are the M9 straps of its mesh, 1.5 um
wide, running north to south from y = 2.151 to 142.569 um. There are 39 VDD
straps at x = 8.93 to 280.36 um and 40 VSS straps at x = 5.36 to 283.93 um,
one strap of each net every 50/7 = 7.14 um, so that every bump footprint
covers two straps of its own net. The floorplan document gives the grid in
its section 7.

The chip feeds each copy from bumps of 16 x 16 um, 50 um apart on each rail.
The table gives the bump map that the block's IR analysis assumes, in the
die coordinates of the copy.

====== ================================ ============================== =====
Rail   x of the bump centres (um)       y of the bump centres (um)     Bumps
====== ================================ ============================== =====
VDD    12.5 + 50i, i = 0 to 5           12.5 + 50j, j = 0 to 2         18
VSS    37.5 + 50i, i = 0 to 5           37.5 + 50j, j = 0 to 2         18
====== ================================ ============================== =====

Every copy must therefore sit on the chip's bump grid with its origin 12.5 um
south and west of a VDD bump. Sign-off feeds each net at points 4 um apart
along every strap of the net under each footprint, 144 points on VDD and
121 on VSS. The east column of VSS bumps (x = 287.5 um) covers one strap
inside the core, and the north row of VSS bumps (y = 137.5 um) ends at the
core edge. scripts/power_sources.py writes these points into
signoff/frx_power.toml from the final DEF.

9.2 Static drop
---------------

The static drop limit of 3% on each rail is counted inside the block, from
its bump footprints to its cells. Whatever the chip adds between its supply
and the bumps comes on top, because the drops of the two levels add, and it
must be held within the chip's own share of the drop. The table gives the
worst static drop of run 31 in the functional mode, with the power of
the workload run and the stated SRAM power, fed at the points of
section 9.1.

====== =========== ============ ===================================
Rail   Drop (mV)   Drop (%)     Place
====== =========== ============ ===================================
VDD    5.54        0.79         core_trunk_12 at (33.9, 99.6) um
VSS    5.56        0.79         core_trunk_13 at (66.9, 97.7) um
====== =========== ============ ===================================

The supplies at the feed points are ideal in this analysis, and the figures
hold only where the chip's bumps match the map of section 9.1.

9.3 Power by mode
-----------------

Sign-off's power check gives the power of one copy at TT from the activity
of a bench run, and each mode has its own configuration and run. The
functional mode is signoff/frx.toml with the bench's workload run. Shift is
signoff/frx_shift.toml with the bench's shift run (``+test=shift``), which
shifts random data into all eight chains on the test clock with the
functional checkers off. Its power is counted over the second load of the
chains, after their first full load, so that every scan flop
shifts random data in the window. Capture is signoff/frx_capture.toml with
the bench's test-mode run, which carries traffic on the test clock with
scan_en low, counted over the whole run. ``make test-power`` runs the two
test modes with sign-off's power and IR checks. The table gives the power
of one copy on the layout of run 31, with the SRAMs apart from the cells.

======== =========== =========== =========== ==============================
Mode     Total (mW)  SRAMs (mW)  Cells (mW)  Source
======== =========== =========== =========== ==============================
func     81.1        43.5        37.6        sign-off, workload run
shift    51.4        41.6        9.8         ``make test-power``, shift run
capture  42.0        38.6        3.4         ``make test-power``, test-mode
                                             run
======== =========== =========== =========== ==============================

The SRAM column holds the 37.0 mW that is stated for the ten SRAMs, counted
in full in every mode, and 6.5, 4.6 and 1.6 mW from their Liberty views in
func, shift and capture. In the functional mode the clock trees take
18.0 mW and leakage is 1.5 mW. The SRAM figures are estimates, because the
SRAM views are typical only and carry no power of their own beyond a
clock-pin energy and leakage. The activity comes from runs without cell
delays, so glitch power is left out.

The table gives the power of the 18 copies.

======== =========== =========== ===========
Mode     Total (mW)  SRAMs (mW)  Cells (mW)
======== =========== =========== ===========
func     1,460.2     783.5       676.7
shift    924.9       748.1       176.7
capture  756.2       695.2       61.0
======== =========== =========== ===========

The test modes were also checked for static drop, on the same feed points
as section 9.2 and against the same limit of 3% on each rail. The table
gives the worst drop of one copy on the layout of run 31.

======== ============ ============ ============ ============
Mode     VDD (mV)     VDD (%)      VSS (mV)     VSS (%)
======== ============ ============ ============ ============
shift    5.33         0.76         2.15         0.31
capture  4.42         0.63         1.94         0.28
======== ============ ============ ============ ============

In both test modes the worst VDD drop lies at the upper header-queue SRAM,
u_hdr_queue.u_ram_hi at (283.0, 125.9) um, and the worst VSS drop at bank 0
of u_slice2, at (153.4, 100.5) um. The figures rest on the bench's runs,
not on a tester's pattern set, which has not been simulated. A pattern set
that toggles more flops in shift, or more logic in capture, draws more
power than these runs.

10 Test modes
=============

The block has three modes. The chip selects them with scan_en and test_mode.

======== ======== ========== ==============================================
Mode     scan_en  test_mode  Clocks
======== ======== ========== ==============================================
func     0        0          core, rx and apb
shift    1        1          the test clock on all three pins
capture  0        1          the test clock on all three pins
======== ======== ========== ==============================================

Every flop but the six reset synchronizer flops and the 89 spare flops
(section 12) is a scan flop. The synchronizer flops keep their
asynchronous reset, and the spare flops hold a tied input and drive
nothing, so neither has anything for a test to observe. The 18,904 scan
flops form eight chains, from scan_in[k] to scan_out[k], whose lengths
differ by one flop at most, and in run 31 all eight hold 2,363. The
chains take the apb flops first, then the rx flops and then the core
flops, so only a chain in which one domain ends and the next begins
changes domain, and it does so through a lockup latch clocked by the
domain that it leaves. The clock gates pass the clock while scan_en is
high. The SRAMs are not scanned. The table gives the chains of run 31.

===== ====== ============================ ============================ ========
Chain Flops  Domains in shift order       Lockup latch                 Inverts
===== ====== ============================ ============================ ========
0     2,363  apb 81, rx 2,282             scan_lockup_0_0, apb to rx   yes
1     2,363  rx 1,566, core 797           scan_lockup_1_1, rx to core  yes
2     2,363  core                                                      yes
3     2,363  core                                                      yes
4     2,363  core                                                      yes
5     2,363  core                                                      yes
6     2,363  core                                                      yes
7     2,363  core                                                      yes
===== ====== ============================ ============================ ========

The scan flops have an inverted output only, and some hops between them pass
through inverting cells as well, so a chain inverts its data where the
number of inversions along it is odd. The scan shift simulation counts them
for each build. A bit leaves a chain of L flops after L test clock cycles.
The chain order file (build/flow/reports/8_scan_chains.txt) lists every
chain with its length and its members in shift order, and the tester's chain
description is made from it for each build. The chip connects the eight
chains of each copy to its own scan, either as chains of their own or joined
to others, and drives scan_en and test_mode of every copy from the same
pins.

11 Neighbours
=============

11.1 FEC decoder
----------------

The block expects the port's FEC decoder to deliver corrected flits on the
rx clock as four beats of 512 bits, beat 0 to beat 3, with rx_valid high for
each beat. There is no back-pressure, so every beat is taken. Idle cycles may
fall between beats, and the line rate is one flit every four rx cycles. The
decoder marks an uncorrectable flit with rx_fec_uncorr and gives the count
of corrected symbols on rx_fec_corr, both on beat 3, and it drives rx_par as
the even parity of each 256-bit half of every beat. A beat out of order
drops the flit, and reception restarts at the next beat 0.

11.2 Transmit layer
-------------------

The block expects the port's transmit layer to take each message of the
tx_ack, tx_rack and tx_fc groups in the cycle in which its valid output is
high, because the block holds none of them. The tx_ack group asks for an ACK
or a selective NAK to be sent to the far end. ACKs are cumulative, and a NAK
names the one flit to be sent again. The tx_rack group passes the far end's
ACK or NAK to the transmit layer's replay buffer, and the tx_fc group passes
the far end's flow-control updates.

The far end's transmitter must send a boundary NOP at link start, whose
sequence number is 1023, and at least one every 4,096 flits while it has no
TLP to send. It must keep at most 512 flits unacknowledged, and replay a
NAKed flit within the 128 flits of the reorder window, about 512 ns of
traffic, and send replays ahead of new flits. The block NAKs every missing
flit inside the window, so several NAKs can be outstanding and the far end
must queue them. It needs no replay timer of its own, because a flit that
it has sent and the block has not stored is NAKed once the window has a
slot for it, also when it was discarded ahead of the window, and again at
each repeat until it arrives. While the received pointer stands still the
block repeats its NAKs every 1,024 or 1,025 core cycles (about 910 ns) by
default, and such a far end needs these repeats, so NAK_INTERVAL must then
stay above 0. An interval above 0 must be at least 128 core cycles
(specification, section 9.2). An ACK is sent again only when the
received pointer moves or after a duplicate, so a far end at its limit of
512 flits must recover a lost ACK by its own means (specification, section
3.4).

11.3 Fabric
-----------

The fabric takes the header and data streams with valid and ready. A valid
output and its data stay unchanged until accepted, so the fabric may lower
either ready in any cycle. A TLP's header is accepted no later than its first
data beat, and the data stream is packed across TLP boundaries, so the
fabric splits it by the length in each header.

12 Spare cells
==============

Each copy carries 89 groups of spare cells for a metal-only change, 1,513
cells and 184.3 um2 in all, named with the prefix ``spare_``
(``spare_g<N>_<cell>_<k>``).
Every group holds two inverters, two buffers, two NAND2, two NOR2, a NAND3,
a NOR3, an AOI22, an OAI22, an AO22 that serves as a multiplexer, an XOR2,
an XNOR2, a flip-flop and the tie cell of its inputs (FRX floorplan and
power grid, section 10). Every logic cell of the block must lie within
25 um of a spare of each kind, and no group stands in the 15 um strip along
the south pins.

In run 31 ``make check-spares`` finds the 89 groups in all 14 layout
regions and every one of the 67,267 logic cells within 18.9 um of a spare
of each kind. All 3,115 spare inputs are tied, every spare flop is clocked
on its domain, no spare output reaches a logic cell or port, and no spare
lies on a chain or counts as a hold cell. The spares raise the starting
utilization from 54.1% to 54.6%, and take 1.46% of the 12,644.4 um2 of
logic.

The table gives what the chip sees of them.

================== ==========================================================
Item               Spares
================== ==========================================================
inputs             on the group's TIELO net, to be cut on M1 or M2 for use
outputs            unconnected
flip-flops         clocked from their domain's tree (71 core, 18 rx),
                   data tied low, not scanned, never read
timing             no timed path, so they add nothing to the views but the
                   load of 89 clock pins on the trees
power              leakage and the clock pins of the 89 flops
hand-off views     present in the netlist, DEF, GDS and SPEF as ordinary
                   instances
================== ==========================================================

A change that uses a spare is made in the same way in all 18 copies, on
M2 to M7 and their vias, with the base layers and the grid unchanged. A
spare flop keeps its clock on the tree, so a register added this way needs
no change to the clock tree.

13 Known weak points
====================

The points below are known in release 1.6 and bear on the chip or on the
confidence in the figures above.

- The SRAM timing views are typical only. Sign-off derates them by 10%, and
  every slack at an SRAM pin is an estimate.
- The timing views cover the functional mode only (section 2).
- The timing views leave out the path exceptions that the constraints give
  with -to or -through, which are the bounds and waived hold checks between
  the clocks and on scan_out, so a view may time such a path tighter than
  the block's constraints do. The view check does not measure this
  (section 2).
- The SS Liberty view reads up to 1.71 ps optimistic at loads up to 25 fF,
  1.29 ps inside the view check's allowance, and up to 4.25 ps above
  25 fF, where the check judges nothing (section 2).
- A cell with two input pins on one net switches 7 to 8 ps faster at SS, in
  a circuit simulation of AO32x1 and AO332x1 with both pins switching, than
  every timer here assumes, since sign-off, the router and the views time
  one pin at a time. In run 31's netlist 11,213 cells, spares aside, have
  two input pins on one net, most of them AO32x1 and OA332x1. A hold path
  through one of them can be that much shorter than its reported slack. The
  effect at TT and FF has not been simulated, and the least hold at FF is
  7.95 ps (section 8).
- The SRAM clocks do not all stand 40 ps ahead of their registers as
  planned. On sign-off's parasitics of run 31 (``make macro-clocks``) the
  upper header-queue SRAM is 44.0 to 45.9 ps ahead of the mean of its
  registers at SS, the reorder SRAMs 6.3 to 44.9 ps and the lower
  header-queue SRAM 13.5 to 15.4 ps. The least is the clock of bank 1 of
  u_slice2, whose inputs take 54 hold cells. Every SRAM clock is ahead, so
  the check passes. Hold repair covers the SRAM inputs with 96 cells
  (7.2 um2, 5.7% of the hold-cell area), and sign-off's hold check passes
  at every SRAM input with at least 8.1 ps at FF.
- Hold at FF keeps 8.1 ps inside the block, 2.1 ps over the block's hold
  target of 6 ps, which is meant to cover the 4 to 6 ps that flat timing
  takes (section 8). The worst path inside the block ends at an SRAM
  write-data input, so this figure is an estimate. The least at a port is
  7.95 ps, on the rx inputs in the test modes.
- The timing ECO's setup repair has not run on a release layout, because
  no mode or corner has missed setup. It has run only on a setup miss
  planted in a copy of the layout of release 1.2 (run 15).
- The timing ECO's incremental route can rewire clock nets that its repair
  did not touch, as it did on 4 nets of the core tree in run 29. In run 31
  it rewired none (section 8). Sign-off's timing of the final layout covers
  such nets, because it extracts that layout afresh, and its clock checks
  pass on it.
- The IR drop of the header-queue stack depends on its SRAM clocks being
  gated most of the time, as the workload gates them (floorplan document,
  section 7.6).
- The throughput of 3.998 core cycles per flit sits on the limit of 4.0 by
  construction, because a drain reads one beat a cycle.
- With 3% of flit copies damaged and round trips of 300 to 430 ns, the
  link carries 67.7 flits/us in the bench. A lost replay of a flit above
  the received pointer is asked for again only once the pointer has
  reached it and one NAK interval has passed, about 1.4 us, in which the
  window overflows (FRX design review, row H5).
- NAK_INTERVAL takes any value. One from 1 to 127 can keep the NAKs from
  reaching missing flits near the window's end while the received pointer
  stands still, and no test covers such an interval (section 11.2).
- An ACK lost on the way to the far end is not sent again while the
  received pointer stands still, so a far end without a timer at its limit
  of 512 flits waits for good unless it recovers the ACK by its own means
  (FRX design review, row G14).
- A core reset alone relies on the far end to send a boundary NOP. A far
  end that stays inside a long TLP with a full replay buffer never sends
  one, and the link then recovers only through the far end's retrain
  (specification, section 3.4).
- The power of shift and capture comes from the bench's shift and
  test-mode runs, not from a tester's pattern set (section 9.3).
- Sign-off's DRC checks 87 of the die's 435 windows in a run, and in run
  31 it found no marker outside the 16 rules that stock blocks break too.
  No further seed was drawn on this layout, so 348 of its windows were
  never checked.
- No metal-only change has been made through the spare cells of this
  layout (section 12). Their reach, ties and clocks are checked, but no fix
  has been routed through them.
- The rx inputs carry 1,039 of the 1,433 hold cells. Fixing the input port
  buffers at their pins cost about 200 of them in run 22, and fixing only
  the output buffers, which the views need, has not been tried.
- Mutant 11 (slice 3's bank-0 chip enable held high during reset) survives
  the testbench, because it changes only read data that no register takes
  (FRX verification).
- The Murphi pipeline model runs at a window of 4 only, and the pool rule at
  full size rests on an argument (FRX protocol and release pipeline models).
