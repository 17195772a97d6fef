.. ---------------------------------------------------------------------------
.. verification.rst : test plan of the frx top-level testbench
.. ---------------------------------------------------------------------------

=====================================
FRX verification
=====================================

1 Testbench
===========

The testbench ``frx_tb`` (tb/frx_tb.sv) instantiates the block once as
``dut`` and drives it only through its ports. A reference model in Python
(model/refmodel) builds every flit, plays the far end's transmitter and a
lossy channel, and predicts what the block must put out. The case generator
(scripts/gen_cases.py) writes each run into tests/cases/NAME/, and the
testbench reads those files with ``$readmemh`` from the project root. A run
is chosen with ``+test=NAME``. ``+seed=N`` changes the bench's own random
draws (fabric ready, idle-cycle filler and the far end's delays), and
``+period_ns`` sets the core clock period (0.8889 ns by default).
``+far_trace`` prints every copy that the far end of section 3.2 sends and
every message that it sees. The rx clock runs at 1.0 ns and the APB clock
at 10 ns, all three free of each other in phase.

Every input changes on a falling edge of its own clock, so that no input
changes at an edge where the block samples it. Resets are asserted between
edges and released on a falling edge. Checks start once the power-on reset
has been applied for three APB cycles, so nothing that a netlist puts out
from a random start is judged. Each run ends with ``BENCH PASS`` when no
check failed and ``BENCH FAIL`` otherwise, and a watchdog given in the run
data stops a run that hangs.

1.1 Run data
------------

The files of one run are listed below. Each starts with a comment line that
names its generator.

============= ==============================================================
File          Content
============= ==============================================================
config.hex    counts, the throughput window, the watchdog, the number of
              far-end phases and the start of each reset epoch in every
              expected stream
ops.hex       the run script: beats, idle cycles, ready modes, resets, APB
              steps and waits (64-bit steps, code in bits 63:60); code 15
              with 1 in bits 59:56 runs the far-end phase of bits 15:0
beats.hex     512-bit beats, four per distinct flit
events.hex    per complete flit sent, the receiver state after it: the
              received pointer before and after it, gap open,
              synchronized, NAK of received allowed, release number, bad
              flit, duplicate (bit 39), ``highest``, the highest release
              pointer that the state allows, and the slots stored ahead of
              ``received``
hdr.hex       expected 128-bit headers in order, of a far-end phase the
              first pass only
dw.hex        expected payload DWs in order, with first and last DW of
              their TLP, TLP number and release number, of a far-end
              phase the first pass only
rel.hex       per released flit: first header and first DW that carry its
              bytes, first header that starts in it and the beat of its
              first DW, measured for latency, of a far-end phase the first
              pass only
rack.hex      expected ``tx_rack`` messages in order
fc.hex        expected ``tx_fc`` messages in order
apb.hex       APB steps: address, data, mask, expected error and whether the
              access must complete in its first access phase
farcfg.hex    per far-end phase, 16 words: first flit image, flit count,
              first sequence number, smallest and largest delay (ns),
              replay timer (ns, 0 for none), kind of disturbance, stall
              start and length (ns), the lost flit, window start and end
              (ns), threshold (flits/us), first error word, and the
              window before the disturbance (ns)
farend.hex    512-bit beats, four per flit, 1024 flits per far-end phase
              in sequence order from the phase's first number
farerr.hex    per flit of each far-end phase, the line damage of its first
              eight copies, two bits a copy from bit 0: intact, CRC error,
              FEC uncorrectable, beat 3 lost
farlap.hex    per far-end phase, 9 words: number of its first header, DW
              and released flit in the run, the counts of headers, DWs and
              released flits in one pass, and the same counts in the whole
              phase
============= ==============================================================

1.2 Commands
------------

The make targets below run the model, the generator and the testbench.

====================== =====================================================
Target                 Action
====================== =====================================================
make test-model        self-tests of the reference model
make cases             rewrites tests/cases from the generator
make check-cases       the committed run data equals a fresh generation
make bench-nak-faults  each NAK fault of tests/cases/bench_nak_faults.txt
                       fails its run on a NAK legality check
make bench             every run in the two-state simulator, as sign-off
                       builds the bench
make bench-NAME        one run, two-state
make sim               every run in the four-state simulator
make sim-NAME          one run, four-state
====================== =====================================================

2 Reference model
=================

The model follows the specification's flit format, CRC, DLP fields, TLP
format, window and ACK/NAK rules. Its transmitter numbers payload flits,
keeps them for replay and sends NOPs carrying the last payload number. Its
receiver takes whole flits and returns the counters, the released flits in
order, the header stream, the packed DW stream and the forwarded messages.

The model decides each flit's outcome at flit level, without the block's
timing. Two inputs depend on timing. The release pointer lies anywhere
between a lower bound and ``received``. The block's ``received`` walks one
slot a core cycle after a fill, so it lies between a lower bound and the
model's ``received``, and a flit's lead from it can differ from the model's.
The outcome of every flit is computed for each pair of pointers in those
ranges, and the generator stops with an error when they differ. The release
bound moves only when the run script waits for output that proves a
release. The received bound moves with a wait for an ACK, with the release
bound, and once 200 rx cycles of run script have passed since a fill, which
covers a sweep of 128 slots. A NAK does not move it, because a NAK can name
any missing flit from ``received`` on. Every expected outcome in
tests/cases therefore holds for any legal timing of the block. A far end
that sends at most 512 flits past the last ACK that it has seen never meets
the lead's timing freedom, so only a run script that breaks that limit can
stop the generator on it.

The self-tests also check the lead rule on hand-built flits: a flit ahead
of the window and a NOP beyond it move ``highest`` and open a gap, a flit at
distance 512 or more and lead below 512 is new, a lead of 512 is a
duplicate, the gap closes only once ``highest`` is stored, and a flit whose
lead depends on the sweep of ``received`` is refused until a wait or 200 rx
cycles settle it.

The NAK state is checked too: every flit from ``received`` up to
``highest`` that is not stored may be NAKed, the window of a stalled
fabric ends 8 flits past the release bound, a bad flit allows a NAK of
``received`` only, nothing may be NAKed before synchronization, and a
stall's bound is dropped for a state that is still current when a ready
input rises. These tests were seen to fail on a copy of the model whose
NAK rule ignored stored flits, and on one that kept the stall's bound.

The self-tests check the CRC against a bit-serial form of the
specification's definition and the catalogue value of CRC-64/WE, the DLP
and beat layout, and the TLP packing against hand-worked examples (64, 68
and 132-byte payloads in one flit pair, a header split across two flits, a
header in beat 3, padding, the smallest header, and a length field of 0).
They were seen to fail on a copy of the model with one bit of the CRC
polynomial changed, and on one whose padding test ignored bit 24.

3 Checks
========

The checks below run in every run, on every core cycle after the power-on
reset.

=================================== =========================================
Check                               Rule
=================================== =========================================
header stream                       each accepted header equals the next
                                    expected one, all 128 bits
data stream                         each accepted DW equals the next expected
                                    one; beat boundaries are free
``fab_dat_dwen``                    1 to 16 DWs, contiguous from DW 0
partly filled beat                  its last DW is the last DW of a TLP
``fab_dat_sop``, ``fab_dat_eop``    set exactly when the beat holds the
                                    first or last payload DW of a TLP
header before data                  a beat is accepted only when the headers
                                    of all its TLPs have been accepted, in
                                    the same cycle or before, and is offered
                                    only when the headers of the TLPs that
                                    start in it were accepted in an earlier
                                    cycle
held outputs                        a valid header or data beat that is not
                                    accepted stays valid and unchanged
``tx_rack``, ``tx_fc``              each message equals the next expected
                                    one, in order
ACK                                 ``seq + 1`` is the settled ``received``
                                    of some current state, ACKs never
                                    decrease, modulo the window, and the
                                    first message after synchronization is
                                    an ACK of the boundary NOP's number;
                                    in a far-end phase the rules of section
                                    3.2 stand instead
ACK repeat                          an ACK equal to the previous ACK of the
                                    epoch follows a duplicate that reached
                                    the pins no earlier than 50 core cycles
                                    before the previous ACK was seen; in a
                                    far-end phase the duplicate is a good
                                    copy of a flit already delivered intact
NAK                                 ``seq`` is a missing flit of a current
                                    state, or its ``received`` after a bad
                                    flit; none before synchronization; in a
                                    far-end phase the rules of section 3.2
                                    stand instead
NAK order                           a flit is NAKed again only after a NAK
                                    that can name ``received`` of a current
                                    state, or once a state has it stored or
                                    passed; not in a far-end phase
core reset                          every fabric and transmit-layer valid
                                    output low at every core edge with
                                    ``rst_core_n`` low, power-on included
APB reset                           ``apb_pready`` low at every APB edge
                                    with ``rst_apb_n`` low, power-on
                                    included
APB responses                       each access ends within 64 cycles, in
                                    its first access phase where the
                                    interface says so, with the expected
                                    ``apb_pslverr``, and read data 0 on an
                                    error; an address that is not a multiple
                                    of 4 is unmapped
unknown values                      valid outputs and ``apb_pready`` are
                                    never X or Z
end of run                          every expected header, DW, ``tx_rack``
                                    and ``tx_fc`` message was seen, the last
                                    ACK is the final ``received - 1``, and
                                    the counters read over APB match
=================================== =========================================

The workload run also checks the release latency of every measured flit
(section 3.1).

A state is the receiver state after a flit, as the model gives it. It counts
as current from the rx edge that takes that flit's last beat until 48 core
cycles, plus one cycle for each slot that the next flit makes ``received``
pass, after the next flit's last beat. NAKS_SENT and ACKS_SENT are compared
with the NAKs and ACKs seen at the port since the last core reset or clear,
because their number depends on the block's timing. The value read must lie
between the count at the access's setup phase and the count at its end,
since NAKs can leave in every core cycle while the read crosses to the core.

In a state, a flit is missing when it lies from ``received`` up to
``highest``, is not stored, and lies inside the window (distance below 128)
of the highest release pointer that the state allows. The model does not
know the release pointer, so the window is taken from the highest value
that keeps the check exact. That value is ``received``, or, while both
ready inputs are held low after a full drain, the release bound plus 8
flits (decision 11). The lower value holds only for a state whose whole
time as a current state lies inside the stall. The model drops it for a
state that is current within 200 rx cycles of run script before either
ready input rises again.

Waits in the run script also check liveness: a NAK of a given number must
appear within a given number of core cycles after a mark (a bad flit, a gap,
a lost replay), an ACK after each duplicate, and the output must reach a
given point within 40,000 core cycles.

3.1 Figures
-----------

The workload run prints two figures for the goals of the limits file.

``FIGURE release_latency_cycles N`` is the worst latency over the flits of
the two latency phases (in order, error free, ready high, no backlog), 23
flits with 60 idle rx cycles between them and 32 flits at line rate. A
backlog drains at one flit every 4 core cycles and line rate brings one every
4.5, so a flit at line rate does not wait for the one before it. For each
flit the figure counts core edges from the rx edge that takes the flit's
last beat to the core edge after which the first output beat that carries
the flit's TLP bytes is valid. For a flit in which a TLP header starts, the
latency of that header is taken too, and the larger value counts, so that
the flit with its first header in beat 3 is measured by that header.

The run fails when the figure exceeds the limit of 20 core cycles, and when
a flit's latency, taken as time rather than counted edges, exceeds its share
of the latency budget of the specification: 16.4 core cycles, plus one for
each beat that comes before the first header that starts in the flit (19.4
for a header in beat 3). A data beat that carries the start of that header's
payload waits for the header, so the same allowance holds for the first
output.

``FIGURE cycles_per_flit X`` is the core cycles per flit over 65 flits of a
backlog of 80, built with both ready inputs low and drained while flits
still arrive at line rate. It is the slope of a least-squares line through
the cycles of each flit's first output, so that one flit out a cycle early
or late does not move it. The window starts 16 flits into the drain. The run
does not fail on this figure. The drain reads one beat a cycle, so the true
value is exactly the limit of 4.0, and the TLP mix of the drained flits moves
the slope by a few thousandths either way. A check at the limit would
therefore fail on a change of run data alone.

3.2 Closed-loop far end
-----------------------

In a far-end phase the bench itself plays the far end, so that what comes
after a window overflow depends on the block's own ACKs and NAKs. The
generator writes one pass of 1024 payload flits from ``received`` on, whose
TLPs of 16 to 200 payload DWs end with the last flit and whose DLPs carry
no ACK/NAK or flow-control field. The far end sends that pass again and
again, for a whole number of passes. Every flit is released exactly once
and in order, so the expected fabric streams hold for any timing and the
fabric checks of section 3 run as in every other phase.

Every pass gives the same headers, DWs and released flits, so the run data
hold those of the first pass only. The bench counts entries over the whole
run and reads an entry of a later pass from the same entry of the first,
with its TLP, header, DW and release numbers moved on by whole passes. The
generator unfolds what it writes and refuses a run in which any pass
differs from the first. At the end of the run each phase must have released
exactly the flits that its far end sent.

The far end works as follows.

* It fills one flit slot every four rx cycles, and leaves a slot idle when
  it has nothing to send.
* A NAKed flit is sent again in the next slot, before any new flit. NAKs
  wait in arrival order, and a flit that is already waiting is not queued
  twice. A NAK of a flit that the far end holds no longer is ignored.
* A new flit is sent only while fewer than 512 flits are unacknowledged, as
  far as the far end has seen.
* Every ACK and NAK reaches it after a delay, fixed or drawn per message
  from a range. A message never overtakes the one before it, so with a
  drawn delay most messages arrive near the top of the range. Flits reach
  the block at once, so the delay is the whole round trip.
* With a replay timer, it queues every unacknowledged flit again after the
  timer's time without ACK progress.
* The error script gives each of the first eight copies of each flit its
  line damage. A CRC error inverts bit 0 of beat 3, and a lost beat 3
  leaves that rx cycle idle, so the flit is cut short by the next beat 0.

The table below gives the checks made while the far end runs, from what it
knows exactly. The trace-based ACK and NAK rules of section 3 are off for
the phase, except the ACK repeat rule, whose duplicates the far end gives.
The phase ends 1 us plus the largest delay after the far end has seen its
last flit acknowledged, so that the last messages are checked as well.
The counters of bad flits, framing errors, duplicates and flits out of
window are then cleared, because their values depend on timing.

========== ==================================================================
Check      Rule
========== ==================================================================
ACK        claims only flits that were delivered intact at least once, and
           never steps back (a step of 512 or more)
NAK        names a flit that has been sent and is not acknowledged at the
           port, or the next new flit within 176 core cycles after a bad
           flit, since a bad flit is NAKed with ``received``
rate       the ACKs advance by at least the threshold, in flits per
           microsecond, over the phase's window, or the run fails and stops
before     where the phase has one, the rate in the window before the
           disturbance meets the same threshold
run data   the far end still sends new flits at the end of the window, so
           that the rate is not limited by the run data
========== ==================================================================

The rate counts the advance of ``tx_ack_seq`` over the ACKs at the port.
Line rate is 250 flits/us. The phases are listed below.

============ ========================== ========== ====== ============== ==========
Phase        Disturbance                Round trip Replay Window         Threshold
                                        (ns)       timer                 (flits/us)
============ ========================== ========== ====== ============== ==========
stall 9      both ready inputs low for  400        none   20 to 30 us    200
             4 us, from 2 us into the                     after ready
             phase                                        rises
linerate 5   the first two copies of    400        6 us   20 to 30 us    200
             flit 520 of the phase lose                   after that
             beat 3                                       flit arrives
linerate 6   3% of copies damaged, the  300 to 430 none   5 to 15 us     20
             three kinds equally likely                   into the phase
============ ========================== ========== ====== ============== ==========

The stall and loss phases also measure the rate from 1 to 2 us into the
phase, before the disturbance. The figures are
``acks_per_us_before_stall``, ``acks_per_us_after_stall``,
``acks_per_us_before_lost_replay``, ``acks_per_us_after_lost_replay`` and
``acks_per_us_after_line_errors``.

The link rule of specification section 9.1 brings the link back to line
rate once a stall or a loss is over, so the first two phases ask for 200
flits/us, 80% of line rate. The loss phase loses beat 3 rather than
damaging the CRC. A bad replay is NAKed at once, so its next copy follows
one round trip later and the window overflows only briefly, whereas a lost
replay is asked for again only by the NAK repeat. A block that NAKs only
``received`` recovers one flit a round trip once the window has
overflowed, about 2.4 flits/us.

The rule does not bring the link back to line rate while 3% of copies are
damaged. A replay that is lost while it is not at ``received`` is NAKed
again only once ``received`` has reached it and the repeat timer has run
one NAK interval (1024 core cycles, 910 ns), and its next copy comes one
round trip later, about 1.4 us in all, in which the window overflows. At
3%, lost copies lie about 33 flits apart, so even if each of them cost the
whole wait the ACKs would advance by 33 flits every 1.4 us, about 24
flits/us. The threshold is therefore 20 flits/us. In the error phase the
line is clean after the window, so that the rest of the phase drains at
line rate.

4 Runs
======

The runs below make up the bench, each selected by ``+test=NAME``. The
backpressure run is made a second time with ``+seed=7``, which gives other
ready patterns on the same run data.

============ ====================================================== ==========
Run          Content                                                Covers
============ ====================================================== ==========
workload     link start on a boundary NOP; 23 spaced flits for      R1, R2,
             latency, one with its first header in beat 3; a        S1, S4
             68-byte write that ends the queue (partial last beat);
             80 flits at line rate with ready low, then 100 more at
             line rate while the backlog drains; 32 flits at line
             rate with ready high for latency; payloads of 64, 68
             and 132 bytes
errors       corrected symbols on good and bad flits; CRC errors in R6, S2,
             the TLP area, DLP and CRC field; parity errors alone   S4
             and with a CRC error; FEC uncorrectable alone and with
             both; a bad NOP with no gap; a bad NOP while
             ``received`` passes 40 filled slots after a replay,
             with no gap left; a lost last flit followed
             only by NOPs (NAK from the NOP's number, STATUS with
             the gap open); four framing errors and three flits cut
             short by a beat 0; reserved flit type
             and ACK/NAK kind; each lost or bad payload flit NAKed
             and replayed
replay       NAK_INTERVAL 200; link start at 980; selective NAK and R3, R4,
             replay; a lost replay repeated by the timer; sequence  R6, S2
             wrap; back-to-back duplicates in order and ahead of a
             gap; six odd replays at line rate into a drain of 100
             flits, then a duplicate of the last; four backlogs of
             120 flits whose odd flits are all bad, replayed into
             the drain with 0 and 3, then 1 and 2 idle rx cycles
             between replays, so that the pool stays near its
             bound through many orders of its entries; a full
             window (127 flits behind a gap, the 128th out of
             window, a NOP beyond it, flits 300 ahead and 400
             behind; the flit 300 ahead is never sent by the far
             end and keeps a gap open to the end of the run);
             duplicates of released flits re-ACKed
backpressure both ready inputs random (50%, 80%, 20%); header ready R2
             low with data ready high and the reverse; the header
             queue filled to its limit by header-only TLPs; both
             held low for 40 flits; payloads of 1 to 64 DWs,
             header-only TLPs, NOPs inside TLPs, a 1024-DW TLP
             (length field 0)
resets       rx reset in mid-flit with beats during it and a beat 0 R5, S1
             in the first rx cycle after; APB reset during an
             access, with an access in the first APB cycle after,
             NAK_INTERVAL back to 1024 and used; APB resets during
             core accesses with core accesses 2 to 5 cycles after;
             NAK_INTERVAL 1 with a gap open, so that a NAK is due
             at the first edge of the core reset; a core access
             met by a core reset (it must end); core reset in
             mid-flit and inside a TLP, APB accesses during it, a
             beat 0 in the first rx cycle after, unsynchronized
             flits inside the TLP, then a boundary NOP, new TLPs;
             two ID reads whose setup phase was sampled, with
             ``rst_apb_n`` falling half an APB cycle later and the
             access held on the bus, which must stay unanswered
             during the reset and the two synchronizer cycles after
             it and then return ID; three core resets, each falling
             a third of a core cycle after a rise of
             ``tx_ack_valid``, ``tx_rack_valid`` and
             ``tx_fc_valid``
apb          reset values of every register; NAK_INTERVAL write and S1
             read; writes to ID and STATUS ignored; seven unmapped
             addresses and six that are not multiples of 4; every
             counter moved, cleared, moved again (a flit 200 ahead
             of ``received`` keeps a gap open until the core
             reset); NAK repeat
             intervals 100 and 300, then 0 (no repeats); TLPS_OUT
             cleared while a header is accepted in every cycle; a
             core reset about one core cycle after the setup phase
             of a counter read, which reaches the core during the
             reset; core registers during the reset; link start
             again at 500
stall        link start, flits 0 and 1 released, then both ready    L1
             inputs low; flits 2 to 301 at line rate with TLPs of
             60 to 200 DWs, so 2 to 129 fill the window and 138 to
             301 arrive ahead of it (130 to 137 lost, see section
             5); 20 NOPs carrying 301; ready high; then a full
             window of 128 flits ACKed with both ready inputs low,
             the far end sending on to 512 past that ACK with the
             first 392 lost, so 120 flits arrive at a distance of
             512 or more from ``release`` and a lead below 512;
             a far end without a replay timer answers each NAK with
             its flit until every flit is ACKed; the closed-loop
             far end of section 3.2 with both ready inputs low
             for 4 us (9,216 flits)
linerate     60 flits drained, flit 60 loses beat 3; the far end    L1
             answers each NAK 157 flit slots later (500 ns at line
             rate) and sends new flits up to 509 meanwhile, so 188
             on and later 316 on arrive ahead of a stuck window;
             then one NOP carrying 509 and each NAK answered at
             once until 510 is ACKed; the closed-loop far end of
             section 3.2 with a flit whose first replay is lost
             too (9,216 flits), then with 3% of copies damaged
             (4,096 flits)
testmode     ``test_mode`` high and one 10 ns clock on all three    reset
             clock pins, so the reset pins act without their        bypass
             synchronizers; link start, 18 flits, a CRC error and
             its replay
random       NAK_INTERVAL 7, so that repeats meet other NAK causes; R3, R4,
             320 random steps with ready random at 70%: new flits,  R6, S2
             CRC, parity and FEC errors, losses, replays (some bad
             again), NOPs, bad NOPs, duplicates and idle cycles
============ ====================================================== ==========

L1 is the link rule of specification section 3.1: a flit ahead of the
window, or a NOP beyond it, moves ``highest``, so every flit that the far end
has sent is NAKed until it is stored. Each L1 run ends with every flit
released and ACKed, the counters read over APB and STATUS with gap bit 0.
On the RTL before that rule the stall run failed at its first NAK wait
(no NAK of 130) and the linerate run at the NAK of 316. The resets run failed there on the reset checks of section 3, first
through its NAK due at the first edge of a core reset.

The findings are those of section 1 of the FRX design review. R3 is
covered by stimulus only: the pool's overflow assertion is in the RTL,
because the bench does not reach inside the block, and the bench checks the
outputs that follow. R7 and R8 concern timing and the power grid and have
no testbench run. The cases are those of section 2 of the same review: S1
synchronization on a boundary NOP after a core reset and at link start, S2
the cumulative ACK and the re-ACK of a duplicate of a released flit, S4 the
partly filled last beat when no further payload is available. S3, timing of
gated registers in shift, belongs to a timing run and not to the bench.

5 Decisions
===========

The specification leaves the points below open. The bench checks them as
stated here.

#. Repeated NAKs of ``received`` from the timer are N or N + 1 core cycles
   apart, for a NAK_INTERVAL of N. The NAKs of the missing flits behind
   ``received`` that follow each repeat are not counted as repeats.
#. A beat at the pins before the rx reset synchronizer releases is dropped,
   so the beat 0 sent in the first rx cycle after ``rst_rx_n`` rises starts
   no flit.
#. Good NOPs that arrive before synchronization are counted in FLITS_NOP.
#. When a counter is cleared while it counts a header in every cycle, its
   value after the clear lies between the increments after the access's
   completion and those after its setup phase. The clear's own core cycle
   is not visible at the ports, so the rule that the clear wins is checked
   only within that range.
#. With ``test_mode`` high, ``scan_en`` low and one clock on all three pins
   (capture mode), the block works as in functional mode.
#. Once the first output of a flit has left with ready high, the flit is
   fully read within 100 rx cycles. This pins the release pointer for the
   full-window and STATUS checks.
#. An address that is not a multiple of 4 is unmapped. The access completes
   at once with ``apb_pslverr`` and read data 0, and a write to it changes
   nothing.
#. In-order flits at line rate with ready high have no backlog, because the
   block drains one flit every 4 core cycles and line rate brings one every
   4.5. The latency limit and budget apply to them.
#. The latency budget of the specification holds for every measured flit,
   with one cycle more for each beat before the first header that starts in
   the flit (section 3.1).
#. A counter read whose setup phase comes just before a core reset ends
   either with ``apb_pslverr`` and read data 0, or with the counter's value
   from before the reset, or with 0.
#. With both ready inputs held low after every output has been accepted,
   the release pointer passes at most 8 more flits while each flit carries
   32 payload DWs or more. The stall run relies on it, and the flits whose
   outcome it leaves open (130 to 137) are lost on the line rather than
   sent.
#. The block's ``received`` has finished a sweep 200 rx cycles after the
   fill that started it.

6 Not checked
=============

The points below are not checked by any run.

* The cycle in which a repeated NAK follows a change of NAK_INTERVAL, and
  when repeats resume after the interval is raised from 0.
* Bits 31:16 of NAK_INTERVAL.
* Corrected symbols on flits before synchronization.
* Whether a partly filled beat was sent as soon as no further payload DW
  was available; only that it was sent, and that it ends a TLP.
* The pool never overflowing, which only the RTL's own assertion sees.
* The chip enable of an idle reorder macro. An enable held high reads the
  macro in cycles in which no flit is read, which changes ``rel_data`` only
  while ``rel_valid`` is low. No register takes it then, so no output
  changes.
* The backlog drain rate against its limit (section 3.1).
* A NAK beyond the end of the window while the release pointer lags the
  highest value that the state allows (section 3). With ready high the
  window is judged from ``received``, so only a stalled fabric, or a gap
  that holds the release pointer, shows a NAK past the window's end.
* That every missing flit is NAKed, and in sequence order. Only the NAKs
  that a run waits for are required, and the order is checked only as far
  as the NAK order rule of section 3 goes.
* Whether a NAK of ``received`` came from the timer or from a bad flit. Any
  NAK that can name ``received`` ends the NAK order rule's round.
* The counters of bad flits, framing errors, duplicates and flits out of
  window over a far-end phase, which are cleared after it.
* In a far-end phase, an ACK one flit too high when that flit has already
  arrived intact, and a NAK of a flit that has been sent and is not
  missing. The far end cannot tell these from legal messages, and only the
  rate sees a block that NAKs too little.
* A repeated ACK within 50 core cycles of the previous ACK after a
  duplicate, since the duplicate may have acted after either. A block that
  sends two ACKs for one duplicate in quick succession passes. In a
  far-end phase, a good copy of a flit whose first intact copy was
  discarded out of window also counts as a duplicate.
* The far end's replay timer. In the loss phase the ACKs never stand still
  for 6 us, so it never expires.

7 Checks of the checks
======================

The bench was run against the empty top level (ports only), and every run
failed. It was also run against a behavioural stand-in of the block, built
for this purpose outside the repository, on which every run passed; the
stand-in was then given one planted fault at a time. The table lists the
faults and the runs that failed on each. The last two rows are faults of
the stand-in's first version, which the bench found before any were
planted. Two more planted faults (a duplicate test on presence alone, and
a one-stage rx reset synchronizer) changed nothing that the stand-in puts
out, so no run could see them.

============================================= ================================
Planted fault                                 Runs that failed
============================================= ================================
``received`` skips a slot                     all
ACK one too high                              all
NAK repeat timer never fires                  resets, apb
3-DW header with bits 127:96 not zero         all
``fab_dat_sop`` stuck low                     all
no partly filled beat at the end of a TLP     all but resets
reserved ACK/NAK kind forwarded               errors
FEC_CORR counts bad flits                     errors, resets, random
NAK_INTERVAL kept over an APB reset           resets, apb
data beat withdrawn under back-pressure       backpressure, random
data beat offered before its header           all
no ACK after a duplicate                      replay
header count off by one at the data check     backpressure
``received`` compare without 10-bit wrap      replay
============================================= ================================

Faults were later planted one at a time in a copy of the block's RTL. The
first six are the faults that sign-off's mutant check found unseen by every
run. Five are now seen by a sharper run, and the sixth changes no output. The
table lists the runs that failed. The last fault was run on the workload
only.

============================================= ================================
Fault in a copy of the RTL                    Runs that failed
============================================= ================================
speculative write never a hit, so every flit  workload: 9 flits over their
is written again from the pool                budget, figure 19
pool write order: entry 3 taken as oldest     replay: output stalled
while the older entry 10 still waits
``tx_ack_valid`` not cleared by a core reset  resets
bad flit not held for its NAK while           errors
``received`` passes filled slots
core registers decoded without address        apb
bits 1:0
chip enable of the bank 0 macro of slice 3    none: every output port, valid
held high                                     or not, equal in every cycle
rx inputs six rx cycles late                  workload: figure 23, over the
                                              limit of 20
============================================= ================================

The ACK and NAK checks of section 3 were also run on copies of the RTL
with one fault each in acknak, listed in tests/cases/bench_nak_faults.txt.
``make bench-nak-faults`` applies each fault, drops the RTL's own
assertions from the copy, runs the run named with it and requires a failure
on an ACK or NAK check. The table gives the first error of each run.

============================================= ================================
Fault in a copy of the RTL                    Run and first error
============================================= ================================
a pending slot is NAKed instead of stepped    random: NAK of 718 names no
over                                          missing flit
the pointer waits one past ``highest + 1``    random: NAK of 701 names no
                                              missing flit
no window test on the pointer                 stall: NAK of 258 names no
                                              missing flit
the pointer does not step after a NAK         random: NAK of 748 sent again
                                              with no NAK of received
the ACK request is never cleared after        workload: ACK of 1023 sent again
synchronization                               with no duplicate since the last
                                              ACK
============================================= ================================

The checks of the closed-loop far end (section 3.2) were seen to fail on
faults planted one at a time in a copy of acknak. Each fault was run in
short runs made of a link start and one far-end phase, with the settings of
the stall phase and of the error phase. The table lists what failed.

============================================= ================================
Fault in a copy of acknak                     What failed
============================================= ================================
ACK of ``received`` instead of                stall phase: a NAK named as
``received - 1``                              acknowledged; error phase: 0
                                              flits/us
ACK of ``received + 7``                       stall phase: an ACK claims a
                                              flit not delivered intact
NAK of the flit after the pointer's flit      stall phase: a NAK named as
                                              acknowledged or not sent; error
                                              phase: 18.2 flits/us
an ACK whose number ends in binary 101        both: an ACK steps back
replaced by the last ACK's number less one
============================================= ================================

The acknak and frx of release 1.4, which NAK only ``received``, fail the
rate of every phase. The stall run gave 2.4 flits/us after the stall and
the linerate run 2.4 flits/us after the lost replay, where it stops. The
error phase, run alone, gave 2.3 to 2.7 flits/us over eight error scripts,
on which the present RTL gave 46 to 70 flits/us.

8 Equivalence and crossings
===========================

Sign-off compares the final netlist with the synthesized netlist (its equiv
check) and with the RTL (its rtl check), and it checks each clock-domain
crossing against the scheme that the sign-off configuration lists for it
(its crossings check). The table gives what each check covered in run 14,
the release run of release 1.2, and what its report notes as left out.

=========== ================================= ==================================
Check       Covered in run 14                 Left out
=========== ================================= ==================================
equiv       742 of 742 outputs and 18,901 of  compared with scan_en at 0 only,
            18,901 next states proved equal   and scan_out[7:0] not compared
            to the synthesized netlist, with
            every register's clock, edge,
            reset and set
rtl         742 of 742 outputs and 18,825 of  not a full proof: 76 next states
            18,901 next states proved equal   rest on 64 random runs of 20,000
            to the RTL, clocks, resets and    cycles, which found no
            the 1,404 SRAM inputs included    difference; compared with scan_en
                                              at 0 only, and scan_out[7:0] not
                                              compared
crossings   6,584 crossings in func and       the entry of scheme other for
            capture, each with a listed       rst_core_n (1,677 crossings) is
            scheme whose structure the        listed with a reason and not
            netlist has                       verified; shift was not searched;
                                              Gray coding, pulse widths and
                                              the stability of data are left
                                              to the testbench
=========== ================================= ==================================

The 76 next states that the rtl check did not prove are the 64 bits of
u_rx_crc.data_part_q, six bits of u_rx_crc.check_q (bits 7, 13, 26, 27, 34
and 57), bit 516 (the CRC verdict) of the five words of u_cdc_fifo and
u_rx_in.beat_par_err, all in the CRC and parity logic. The final netlist
is therefore not proved equal to the RTL at these points, only simulated
equal. Run 17, the clean-checkout build of commit d1f4e90, covered the
same in all three checks, except that its rtl check proved 18,829 next
states and left 72 unproved, with bits 7 and 27 of u_rx_crc.check_q alone.
The flow's own equivalence job proves the placed netlist, scan stitched,
equal to the RTL with scan_en held at 0. It passed in the CI run of commit
936ff7d, which has the RTL and flow of release 1.2 up to placement. Run 17
placed the same netlist (the same MD5 sum), so the proof holds for it as
well. It does not cover what the clock tree, repair, routing and ECO
stages change after placement.

The entry of scheme other names rst_core_n and rst_apb_n, and the report
lists it under rst_core_n. The assertion of either pin clears its reset
synchronizer at once, so the reset reaches registers with a synchronous
reset at any point of their clock cycle. The reason written in the sign-off
configuration is that the reset is held for two edges after its release,
so such an assertion delays a register's reset by one cycle at most. The
crossings check accepts the entry on that reason and checks no structure
for it. The testbench's resets run asserts each reset alone in mid-traffic
and checks the outputs that follow, but no run places an assertion near a
clock edge on purpose.

Shift mode was not searched, because it only shifts the chains, and a chain
changes domain only through a lockup latch (FRX design for test, section
1.2). The testbench does not reach inside the block, so the Gray coding of
the FIFO write pointer, the pulse widths at the synchronizers and the
stability of the FIFO words and the APB request are checked only through
the outputs that depend on them.
