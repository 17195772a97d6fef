.. ---------------------------------------------------------------------------
.. dft.rst : scan architecture of frx and its two simulation checks
.. ---------------------------------------------------------------------------

=====================================
FRX design for test
=====================================

1 Scan architecture
===================

The block has full scan. Every flop except the six reset synchronizer flops
is an SDFH scan flop, and the flops form eight chains between ``scan_in[7:0]``
and ``scan_out[7:0]``. Shift and capture use one 100 MHz test clock on all
three clock pins, as the FRX specification defines in section 8. The layout
flow swaps the flops after the floorplan and stitches the chains by location
after a first global placement.

1.1 Chains as built
-------------------

The table below lists the chains of run 31, the candidate of release 1.6,
as the stitching step wrote them, with the polarity that the scan shift
check found on its routed netlist. The 89 spare flops, whose names start
with ``spare_``, are left out of the chains and of the scan checks by name,
as the six reset synchronizer flops are (section 1.4). Each clock domain is
stitched in turn (apb, rx, core), along a serpentine of 10 um stripes, and
the combined order is cut into eight chains whose lengths differ by one
flop at most.

===== ========= ======================= ============================== ========
Chain Flops     Domains in shift order  Lockup latch                   Inverts
===== ========= ======================= ============================== ========
0     2363      apb 81, rx 2282         scan_lockup_0_0 (apb to rx)    yes
1     2363      rx 1566, core 797       scan_lockup_1_1 (rx to core)   yes
2     2363      core                                                   yes
3     2363      core                                                   yes
4     2363      core                                                   yes
5     2363      core                                                   yes
6     2363      core                                                   yes
7     2363      core                                                   yes
===== ========= ======================= ============================== ========

A chain inverts where the number of inversions along it is odd, counting
the inverted output of every scan flop and the inverting cells on some
hops, so its polarity is read off each build.

The 18,904 scan flops of the routed netlist of run 31 are 18,899 SDFHx1
and 5 SDFHx2, and its 190 clock gates take scan_en as their test enable.
A synchronizer's first stage is always followed by its second stage in the
same chain, so that no chain ends on a first stage.

1.2 Polarity and lockup latches
-------------------------------

SDFH has only an inverted output, and each flop's QN drives the next scan
input. A bit therefore leaves a chain of L flops after L test clock cycles,
inverted when L is odd. Buffers placed by timing repair do not change this,
and an inverter on a scan path would add one inversion. The routed netlist
of run 14 has inverters on some scan paths, an even number on each chain
(176 on chain 0, where run 17 has 132), so every chain keeps the polarity
of its length.

Where a chain changes domain, a DLLx1 latch is placed between the last flop
of the old domain and the first flop of the new one. It is clocked by the
old domain's clock and is open while that clock is low, so it holds the
last bit of the old domain through the high phase. This covers skew between
the trees of the two domains and adds no cycle to the chain.

1.3 Resets in test modes
------------------------

The six reset synchronizer flops keep their asynchronous reset and stay off
the chains. With ``test_mode`` high each domain's reset follows its pin
directly, so the tester controls every reset during capture. During shift
the scan enable selects the scan input of every flop, and the synchronous
resets have no effect.

1.4 Not on the chains
---------------------

The ten SRAM macros are not scanned, and the block has no memory built-in
self-test. The bank write registers and read-capture flops around them are
on the chains. The clock gates pass the clock in shift because their test
enable is ``scan_en``.

Two groups of flops are plain flops and stay off the chains: the six reset
synchronizer flops (section 1.3) and the spare flops. Each spare gate group
for metal-only changes holds one DFFHQNx1 with its data input tied low,
clocked from the clock pin of its domain. The checks tell both groups by
instance name, never by cell. The synchronizers match the ``SCAN_EXCLUDE``
patterns of the layout settings, and the name of every spare cell starts
with the reserved prefix ``SPARE_PREFIX`` (``spare_``). The chain walk of
the stitching step, the floorplan check and the scan shift simulation fail
on any other flip-flop, plain or scan, that is on no chain. The shift
timing check requires a clock at every scan flop and lockup latch, and
leaves out any cell under the prefix. The planted case of each of these checks adds a spare-named flop
off the chains, which must not be reported.

1.5 Scan enable and test mode
-----------------------------

``scan_en`` drives the SE pin of every scan flop and the test enable of
every clock gate through a buffer tree, which placement repair builds from
the port buffer. It falls after the last shift edge and rises again after
the capture edge, so its switch is timed against the test clock in both
test modes, with the port budget of 4000 / 0 ps that every test input has
(FRX integration notes, section 7). The check is setup and hold at SS, TT
and FF, and hold is repaired on this tree in layout like any other short
path. A flop whose clock arrives later than the mean arrival by more than
the delay of its scan_en path would otherwise take its functional input in
place of its last shift bit.

``test_mode`` is static. The chip sets it before the test clock starts and
holds it for the whole test, so both test modes hold it at 1 by case
analysis and time no path from it. In the functional mode both pins are
held at 0.

2 Scan shift simulation
=======================

The scan shift check runs on any netlist with stitched chains, the placed
netlist by default and the routed one later. It first traces every chain in
the netlist, from ``scan_out`` back through buffers, inverters, lockup
latches and scan flops to ``scan_in``. The traced members must equal the
chain order written by the stitching step, flop for flop and latch for
latch, and every flip-flop of the netlist must lie on a chain but for the
reset synchronizers and the spares (section 1.4). The inversions counted
on the way give each chain's expected polarity, and the chain order gives
its delay.

The simulator then runs the netlist in four states from an unknown start,
with ``test_mode`` and ``scan_en`` high, the resets released and one 10 ns
clock on all three clock pins. Each chain is shifted with its own pattern:
``0011`` repeated, with a phase that differs by chain, for as many bits as
the longest chain, then 64 bits with a single one at bit 4 + 7 x chain. The
pattern is followed by zeros until its last bit has left the chain, 4,786
cycles in all for the chains of run 14. Every ``scan_out`` bit from the
cycle at which the pattern's first bit must appear is compared with the
delayed and inverted pattern, so an unknown value, a wrong polarity or a
delay error of any size fails.

The cell models are the kit's Verilog models without their specify blocks.
The run makes a copy of them with a 0.1 ns clock-to-output delay on every
flop and latch, because a gated or buffered clock reaches its flops some
zero-time steps after the clock pin and would otherwise race the data.

2.1 What it proves
------------------

The check shows that every flip-flop of the netlist but those of section
1.4 is on one of the eight chains in the stitched order, that each chain
shifts with the expected delay and polarity through its lockup latch and
clock gates, and that every flop shifts with ``scan_en`` high, starting
from any state.

2.2 What it leaves out
----------------------

The run has ideal clocks and no cell or wire delays, so hold and setup in
shift, and the switch of ``scan_en`` (section 1.5), are left to static
timing in the test modes. Capture is not
simulated, no test patterns are generated and no fault coverage is
measured. The reset pins are held inactive, so the reset bypass is not
exercised by this check, and the six reset synchronizer flops are neither
set nor observed by it.

3 Four-state reset simulation
=============================

The reset check runs the RTL and the placed netlist in four states. Every
flop and every SRAM word starts unknown, and the data inputs are unknown
whenever their valid or select is low. The run data of the testbench's
workload run provides the flits, starting with the boundary NOP, and both
ready inputs are high three cycles in four. The table below gives the
schedule, with the clocks running throughout.

============= ==============================================================
Phase         Action
============= ==============================================================
power-up      All three resets are low from the start and are released in
              the order rx, core, apb. Flits start with a boundary NOP.
              Reads of ID, STATUS and FLITS_GOOD and a write of
              NAK_INTERVAL start in the second APB cycle after the release.
rx reset      ``rst_rx_n`` is low for 20 rx cycles in mid-traffic, and the
              same accesses follow its release.
core reset    ``rst_core_n`` is low for 60 core cycles in mid-traffic, with
              accesses during it and after it. Flits start again from the
              boundary NOP.
apb reset     ``rst_apb_n`` is low for 5 APB cycles, and the same accesses
              follow its release.
============= ==============================================================

The control outputs below are sampled at every falling edge of their clock.
Each group is checked from the fourth rising edge of its clock after its
reset pin first rises, and from then on to the end of the run, through
every later reset. A sample that holds X or Z in any bit fails.

=================== ========= ===============================================
Group               Clock     Outputs
=================== ========= ===============================================
fabric              core      ``fab_hdr_valid``, ``fab_dat_valid``,
                              ``fab_dat_sop``, ``fab_dat_eop``,
                              ``fab_dat_dwen``
transmit layer      core      ``tx_ack_valid``, ``tx_ack_nak``,
                              ``tx_rack_valid``, ``tx_rack_nak``,
                              ``tx_fc_valid``
APB                 apb       ``apb_pready``, ``apb_pslverr``
=================== ========= ===============================================

The run must also show that it started from an unknown state and that
traffic reached every checked output: at least one header and one data beat
accepted by the fabric, one ACK, one NAK, one forwarded ACK/NAK and
flow-control update, one completed APB access and one that ended in an
error. A run that misses any of these fails. The check gives up on an APB
access after 32 APB cycles, and a run with such an unanswered access, or
whose log gives no count of them, fails as well, because an access that
never completes would hang the chip's APB.

3.1 What it proves and leaves out
---------------------------------

The check shows that, with this traffic and after each reset alone, no
state that a reset leaves unknown reaches a control output, in the netlist
as well as in the RTL. The netlist run also catches unknown state that the
RTL's optimistic X handling hides. It does not judge the outputs' values, which the
testbench does, and it does not check data outputs, ``apb_prdata`` or
``scan_out``. States that this traffic does not reach, other reset orders and
overlapping resets are not covered. Gate-level X pessimism can make the
netlist fail where the RTL passes, and such a failure must be traced before
it is taken as a missing reset.

4 Commands and results
======================

The make targets below run the two checks and their fault cases. Each check
takes the netlist from ``DFT_NETLIST`` (default build/flow/10_place.v) and
writes under build/dft.

=================== ==========================================================
Target              Action
=================== ==========================================================
scan-shift          chain trace and scan shift simulation
scan-shift-bad      the same on three faulty netlist copies, which must fail
reset-xcheck        reset X check on the RTL and on the netlist
reset-xcheck-bad    the same on a faulty RTL copy and a faulty netlist copy,
                    and the verdict on a log with an unanswered APB access,
                    which must all fail
=================== ==========================================================

The fault cases are made by tests/cases/dft_faults.py and
tests/cases/xcheck_no_reset.patch, and each must fail for its own reason.
The unanswered access is planted in the log of the faulty RTL run, which
is copied with its count of timed-out APB accesses set to 1, and the
verdict on the copy must name that access.

=================== =========================================================
Case                Expected failure
=================== =========================================================
link-skip           Flop 1000 of chain 3 takes its scan input from the net
                    that feeds flop 999. The trace reports the missing flop,
                    and chain 3 shows wrong bits at ``scan_out``.
enable-low          The scan enable of flop 1200 of chain 5 is tied low.
                    The trace passes, and only chain 5 shows wrong bits.
plain-flop          A plain DFFHQNx1 clocked by ``clk_core`` is added off
                    every chain, and a spare-named one beside it. The
                    trace reports the plain flop alone, and every chain
                    shifts correctly.
RTL without reset   ``hold_valid`` of the header queue loses its reset, and
                    ``fab_hdr_valid`` is unknown.
hold-stuck          The netlist flop of ``hold_valid`` loads its own value,
                    and ``fab_hdr_valid`` is unknown.
unanswered APB      One APB access of the run does not complete within 32
access              APB cycles.
=================== =========================================================

The results below come from the CI run of commit 936ff7d on the placed
netlist. That commit changes no RTL, script, constraint or test case after
release 1.2, so its netlist and fault cases are those of the release. The
release run (run 14) gave the same figures for scan-shift and reset-xcheck
on the routed netlist, and so did run 17. Release 1.3 (run 23) gave them
again on its routed netlist, which holds the spare cells. Its scan shift
simulation passed with 8 chains, 18,885 flops, 4,786 cycles and no
mismatch, and left out the 6 reset synchronizer flops and the 87 spare
flops by name. Its reset check passed on the RTL and on the netlist with
the counts of the table and no APB access timed out. On the routed netlist
of run 31, the candidate of release 1.6, the scan shift simulation passed
with 8 chains of 2,363 flops (18,904 in all), 4,790 cycles, 2,427 bits
checked on each chain and no mismatch, and left out the 6 synchronizer
flops and the 89 spare flops by name. Its reset check passed on the RTL
and on that netlist with no unknown sample, no access timed out and the
counts of the table, except that the NAK rule of release 1.5, which
release 1.6 keeps, sends 54 NAKs in each run in place of 9. The planted
log of an unanswered access came after release 1.2. Its result comes from
reset-xcheck-bad with the reset check of commit 459432c, which commit
d1f4e90 keeps unchanged, on the placed netlist of release 1.2, which run
17 placed again unchanged.

=================== ==========================================================
Target              Result
=================== ==========================================================
scan-shift          Pass with 8 chains, 18,885 flops and 4,786 cycles, no
                    mismatch.
scan-shift-bad      link-skip fails in the trace and with 1,183 of 2,425
                    bits wrong on chain 3. enable-low fails with 1,243 of
                    2,426 bits wrong on chain 5 only.
reset-xcheck        Pass on the RTL and on the netlist, with no unknown
                    sample, 119 headers, 206 data beats, 58 ACKs, 9 NAKs and
                    20 completed APB accesses in each, 2 of them with an
                    error and none timed out.
reset-xcheck-bad    Both copies fail on ``fab_hdr_valid`` (2,339 unknown
                    samples). The planted log fails on "1 APB accesses did
                    not complete".
=================== ==========================================================

Every access of the reset check is answered, the one that follows the APB
reset included. Its setup phase falls in the second APB cycle after
``rst_apb_n`` rises, while the synchronized APB reset still holds, so the
slave misses that setup phase. The slave then takes the access from its
first access phase after the reset, and ``apb_pready`` rises one APB cycle
later than for an access that starts clear of the reset, as section 1.4 of
the FRX interface document states. In release 1.2 the reset check counted
an access that timed out only as a note and passed, which has been changed
since (FRX design review, section 4). The testbench's resets run also fails
a hung access. It makes an access in the first APB cycle after an APB
reset and allows each access 64 cycles.
