.. ---------------------------------------------------------------------------
.. spec.rst : specification of the frx block
.. ---------------------------------------------------------------------------

=========================================================
FRX flit receive and selective-NAK reorder block
=========================================================

1 Design
========

The frx block receives corrected 256-byte flits of an x8 PCIe 6.0 link from
the port's FEC decoder, four 512-bit beats a flit, on the rx clock. It checks
each flit's 64-bit CRC, stores good payload flits in a 128-flit reorder
buffer indexed by sequence number, answers with cumulative ACKs and selective
NAKs, and releases flits in order to a TLP parser on the core clock. The
parser delivers a 128-bit header stream and a packed 512-bit data stream to
the switch fabric. The far end's ACK/NAK and flow-control updates are passed
to the port's transmit layer. Control and counters sit behind a 32-bit APB.

The block is one level, named ``frx``, implemented in ASAP7 at 1.125 GHz. It
is hardened once and placed in each of the 18 ports of the switch. Ports and
registers are specified in the interface document, "FRX interface".

2 Flit format
=============

The flit format is the project's own, modelled on PCIe 6.0 Flit Mode.

2.1 Bytes and beats
-------------------

A flit is 256 bytes, sent as beats 0 to 3. Byte ``k`` of the flit is
``rx_dat[8*(k%64)+7 : 8*(k%64)]`` of beat ``k/64``. Double word (DW) ``n`` is
bytes ``4n`` to ``4n+3`` and lies in ``rx_dat[32*(n%16)+31 : 32*(n%16)]`` of
beat ``n/16``, with byte ``4n`` in its bits 7:0. Flit bit ``i`` is bit
``i%512`` of beat ``i/512``.

The flit is divided as follows.

======== ============ =====================================================
Bytes    Flit bits    Content
======== ============ =====================================================
0-235    0-1887       TLP area, DW 0 to 58
236-241  1888-1935    data link payload (DLP)
242-249  1936-1999    CRC
250-255  2000-2047    FEC check bytes, ignored
======== ============ =====================================================

2.2 Data link payload
---------------------

The DLP fields are given as bit offsets from flit bit 1888.

====== ================ ===================================================
Bits   Field            Meaning
====== ================ ===================================================
1:0    type             0 NOP, 1 payload, 2 boundary NOP, 3 reserved
11:2   seq              payload: own sequence number; NOP and boundary
                        NOP: sequence number of the last new payload
                        flit sent, replays not counted
13:12  acknak kind      0 none, 1 ACK, 2 NAK, 3 reserved
23:14  acknak seq       sequence number of the far end's ACK or NAK
24     fc valid         a flow-control update is present
27:25  fc type          flow-control type
35:28  fc hdr           header credits
47:36  fc data          data credits
====== ================ ===================================================

Only payload flits are stored. A boundary NOP is a NOP that the transmitter
sends only while no TLP is in progress, so that the next payload flit starts
with a TLP header. The transmitter sends boundary NOPs at link start, and
sends one at least every 4096 flits while it has no TLP to send.

2.3 CRC
-------

The CRC is CRC-64 with the polynomial 0x42F0E1EBA9EA3693 (ECMA-182), not
reflected. It covers flit bits 0 to 1935, taken in ascending order. With a
64-bit state ``s`` that starts at all ones, each bit ``b`` gives
``f = s[63] ^ b`` and then ``s = (s << 1) ^ (f ? POLY : 0)``. The CRC is
``s`` XOR all ones after bit 1935, and flit bits 1936+j hold bit j of it.

2.4 Flit verdict
----------------

A flit is bad when ``rx_fec_uncorr`` is set on its beat 3, when the parity
of any of its beats fails, or when its CRC fails. The bad flit is counted
once, under the first of these three that applies. The fields of a bad flit
are not used. A good flit of type 3 is discarded and counted as a framing
error, and its corrected-symbol count still adds to FEC_CORR. Bad flits are
counted also before the receiver is synchronized.

2.5 TLPs in the TLP area
------------------------

TLPs are carried in the TLP areas of consecutive payload flits, in sequence
order, and may cross flit boundaries. A TLP starts with a header of 3 or 4
DWs, followed by its payload DWs.

=========== ========= =====================================================
Header DW0  Field     Meaning
=========== ========= =====================================================
31:29       fmt       bit 29 set: 4-DW header; bit 30 set: payload follows
28:24       type      TLP type, passed through
9:0         length    payload DWs when bit 30 is set (0 means 1024)
=========== ========= =====================================================

A DW whose bits 31:24 are all zero, at the place where a header would start,
marks the rest of that flit's TLP area as padding. The next TLP then starts
at DW 0 of the next payload flit. A TLP with fmt 000 and type 00000 can
therefore not be carried.

3 Link protocol
===============

3.1 Window and pointers
-----------------------

Sequence numbers are 10 bits and wrap. The receiver keeps three pointers in
the core domain.

=========== ==============================================================
Pointer     Meaning
=========== ==============================================================
release     the next sequence number to be released to the parser
received    the first sequence number not yet received in order
highest     the highest sequence number known to have been sent
=========== ==============================================================

``release <= received <= highest + 1 <= received + 512`` holds at all
times, counted modulo 1024 from ``release``. A flit with sequence number
``s`` lies at distance ``d = (s - release) mod 1024`` from the release
pointer and at lead ``e = (s - received) mod 1024`` from the received
pointer. The reorder buffer slot of ``s`` is ``s mod 128``, in bank ``s[0]``
at addresses ``{s[6:1], beat}``.

A good payload flit is handled by its lead and distance.

=============== ========= ================================================
Lead            Distance  Outcome
=============== ========= ================================================
e < 512         d < 128   inside the window. If its slot is pending or
                          present the flit is a duplicate: discarded,
                          counted, and an ACK is sent again. Otherwise it
                          is committed.
e < 512         128 <= d  ahead of the window: discarded and counted as
                          out of window.
512 <= e        any       already received: discarded, counted as a
                          duplicate, and an ACK is sent again.
=============== ========= ================================================

A committed flit sets its slot's pending bit. The write of its last beat to
the bank sets the presence bit. The release reads only present slots. A slot's
pending and presence bits are cleared as its last beat is read for release.
``received`` advances over slots that are pending or present, one slot a
cycle, and stops at the end of the window. ``highest`` moves to the sequence number ``s`` of a good payload
flit, NOP or boundary NOP whenever ``e < 512`` and ``s`` lies beyond
``highest``, that is ``e >= (highest + 1 - received) mod 1024``. A payload
flit moves it whether it is committed or discarded ahead of the window, so
``highest`` can lie ahead of the window. Every flit from ``received`` up to
``highest`` that has not been stored is missing, and is NAKed once the
window has a slot for it (section 3.2).

3.2 Acknowledgements
--------------------

An ACK is cumulative. ``tx_ack_nak`` low with ``tx_ack_seq = received - 1``
says that every flit up to that number has been received. A selective NAK,
``tx_ack_nak`` high, asks for the one flit named by ``tx_ack_seq`` to be
sent again.

A flit ``s`` is missing while it lies at a lead below that of
``highest + 1``, inside the window (``d < 128``), and its slot is not
pending. Missing flits are NAKed in sequence order by a NAK pointer, which
starts at ``received`` on synchronization, moves with ``received`` when
``received`` passes it, and never passes ``highest + 1`` or the end of the
window. Each cycle in which messages may leave, the flit at the pointer is
NAKed and the pointer steps on if that flit is missing. It steps over a
pending slot in any cycle, without a message, and it waits at
``highest + 1`` or at the window's end. A gap is open while
``received != highest + 1``.

Each missing flit is therefore NAKed once, as soon as it is known to be
missing and the window has a slot for it, and later gaps are NAKed without
waiting for ``received`` to reach them. When ``received`` moves onto a flit
that the pointer has already NAKed, no new NAK is sent. While the window is
full, ``received`` lies at its end and neither the pointer nor a repeat
NAKs anything, because a replay would be discarded. As the window drains,
the flits behind it are NAKed one by one as their slots become free, so a
backlog of discarded flits is asked for at the rate at which the window
makes room.

The NAK repeat timer counts core cycles. It restarts when ``received``
advances, at each NAK of ``received`` and at each repeat. It expires after
the NAK_INTERVAL register's value, and an interval of 0 stops the repeats.
When it expires while a gap is open, in a cycle in which messages may
leave, the pointer goes back to ``received``, and ``received`` is NAKed at
once if it lies inside the window. Every missing flit behind it is then
NAKed again in turn. With ``received`` at the window's end a repeat only
moves the pointer. A far end without a replay timer of its own needs the
repeats, since a NAK or replay that is lost is not asked for again
otherwise. Repeated NAKs of ``received`` leave N or N + 1 core cycles apart
for an interval of N. After a new interval N above 0 reaches the core, the
next repeat leaves within N + 1 core cycles.

A bad flit is NAKed at once with ``tx_ack_seq = received``, even when no
gap is open or the window is full, because its sequence number cannot be
read. When the pointer's NAK falls due in the same cycle, the bad flit's
NAK leaves and the pointer stays on its flit, unless the pointer stands on
``received``, which that NAK then serves.

An ACK is sent when ``received`` has moved since the last ACK, and again
after each duplicate. One message serves every reason of its kind that is
due when it is sent. When an ACK and a NAK are due in the same cycle, the
NAK is sent and the ACK follows in the next free cycle, so after a loss
of many flits the ACK can wait up to 128 cycles behind the pointer's NAKs.
``tx_ack_valid`` is
high for one cycle per message. No ACK or NAK is sent before the receiver is
synchronized (section 3.4), and the first message after synchronization is
an ACK of the boundary NOP's number.

Both messages wait while ``received`` is still advancing over slots that
are already filled, so a NAK always names a missing flit and an ACK never
lags a fill that is under way.

3.3 Forwarding
--------------

Every good flit of type 0 to 2, including duplicates and flits that arrive
before synchronization, passes its ACK/NAK field to the ``tx_rack`` group
(kind 1 or 2) and its flow-control field to the ``tx_fc`` group (fc valid
set), each as a one-cycle pulse, in arrival order.

3.4 Synchronization after reset
-------------------------------

After a core reset the receiver is not synchronized. It discards payload
flits, without counting them as errors, until a good boundary NOP arrives.
It then sets ``release`` and ``received`` to that NOP's sequence number plus
one, and ``highest`` to the NOP's sequence number, and is synchronized. At
link start the transmitter's first boundary NOP carries 1023, so that the
first payload flit is number 0. A core reset alone therefore relies on the
far end to send a boundary NOP. A far end that stays inside a TLP with a
full replay buffer never sends one, and the link then recovers only through
the far end's own retrain.

The far end keeps at most 512 flits unacknowledged. Every flit that it
sends then lies either in the 512 numbers from ``received`` on, which are
not yet received, or in the 512 numbers below it, which are, so the lead
tells the two apart exactly.

The far end needs no replay timer for the flits that it sends, because a
flit that it has sent and the receiver has not stored lies below
``highest + 1`` and is NAKed, and NAKed again at each repeat, until it
arrives. An ACK is sent again only when ``received`` moves or after a
duplicate, so a far end at its limit of 512 flits must recover a lost ACK
by its own means.

4 Resets
========

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain. Each domain's reset state reaches the
other two through synchronizers.

============ ==============================================================
Reset        Outcome
============ ==============================================================
rst_rx_n     rx_in and rx_crc restart. The beat FIFO is emptied at both
             ends. The core side reads nothing until both domains are out
             of reset. rx then drops beats until the next beat 0, and the
             core discards a partly assembled flit. Core state is kept.
rst_core_n   All core state is cleared: pointers, bitmaps, pool, parser,
             header queue, output buffers and counters. The beat FIFO is
             emptied, and rx drops beats until both domains are out of
             reset and the next beat 0 arrives. The receiver then
             synchronizes as in section 3.4.
rst_apb_n    The APB registers return to their reset values, and the core
             uses the reset NAK_INTERVAL. Core and rx state is kept.
============ ==============================================================

No port accepts a transfer while the logic behind it is in reset. From the
moment ``rst_core_n`` falls until the core domain leaves reset, every fabric
and transmit-layer valid output is low. From the moment ``rst_apb_n`` falls
until the APB domain leaves reset, ``apb_pready`` is low. An APB access to a core register while the core
domain is in reset completes at once with ``apb_pslverr`` set.

In test modes (``test_mode`` high) the reset synchronizers are bypassed and
each reset pin acts directly. After ``rst_core_n`` rises in a test mode,
beats driven in the first three clock cycles are dropped. This holds when
``rst_core_n`` was low for at least six clock cycles, and a shorter pulse
can drop more.

5 Units
=======

The units follow the data from west to east.

=========== ====== =========================================================
Unit        Clock  Function
=========== ====== =========================================================
rx_in       rx     input register, beat order, parity check
rx_crc      rx     CRC-64 over 512 bits a cycle, verdict with beat 3
cdc_fifo    rx,    asynchronous beat FIFO of DEPTH entries, Gray pointers
            core
flit_dec    core   DLP fields, window and duplicate checks
wr_pool     core   12-beat write pool, speculative write
rob_ctl     core   pending and presence bitmaps, pointers, bank grant,
                   read credits, SRAM address and control
bank_slice  core   four instances, 128 bits each: bank write registers, two
                   SRAMs, read mux and read-capture flops
acknak      core   ACK and NAK generation, repeat timer, forwarding
tlp_parser  core   TLP extraction across flits, DW packing
hdr_queue   core   128-entry header queue on two two-port SRAMs
fab_out     core   registered ready and two-entry skid buffers
apb_regs    apb,   APB slave, registers, counters in the core domain
            core
clocking    all    reset synchronizers
=========== ====== =========================================================

5.1 Boundaries between units
----------------------------

The beat FIFO carries 520-bit entries from rx_in and rx_crc to the core.

================== ====== ==================================================
Field              Bits   Meaning
================== ====== ==================================================
data               512    the beat
beat               2      beat index
par_err            1      this beat's parity failed
frame_err          1      on beat 0: beats were dropped before it
crc_ok             1      on beat 3: the CRC of the flit is good
fec_uncorr         1      on beat 3: rx_fec_uncorr
fec_corr           2      on beat 3: rx_fec_corr
================== ====== ==================================================

rx_in forwards beats only in the order 0, 1, 2, 3. A beat out of that order
is dropped with the rest of its flit, and the next beat 0 carries
``frame_err``. A beat 0 always starts a new flit, and carries ``frame_err``
when it cuts a flit short. Beats dropped because of a reset or a FIFO flush
raise no ``frame_err``, so the core discards a partly assembled flit
whenever a beat 0 arrives. A reset or FIFO flush also clears a
``frame_err`` still pending. The FEC fields are zero on beats 0 to 2, and
``crc_ok`` is meaningful on beat 3 only.

The reorder buffer passes released beats to the parser as ``rel_valid``,
``rel_data[511:0]`` and ``rel_beat[1:0]``. The parser returns a one-cycle
``rel_credit`` for each beat that leaves its input buffer. rob_ctl starts
with 4 credits and issues a read only with a credit in hand.

Core units report events to apb_regs as one-cycle strobes, and apb_regs
passes ``nak_interval[15:0]`` to acknak.

A credit can be spent in the cycle in which its pulse arrives, and
``rel_credit`` leaves the parser from a register. The parser finds at most
one TLP start a cycle, and finishing a header that crossed a beat boundary
uses that cycle's start. A partial beat that ends a TLP in the same cycle as
a full beat leaves in the next cycle. Which beats the parser leaves partly
filled depends only on the TLP stream and not on stalls, although the
interface leaves it free. The header queue raises almost-full at 127
entries, because two more headers can still arrive after the parser sees
it.

fab_out holds two entries for each stream. Its outputs come from a 2:1
multiplexer of entry flops whose select is a flop, so the ready inputs reach
only about 15 narrow flops. A data beat is offered only after the headers of
every TLP that starts in it have been accepted in an earlier cycle, which
meets the header-first rule of the interface with a cycle to spare.

5.2 Size
--------

The plan estimated about 50,000 cells. The first synthesis of the full RTL
at SS, with registers kept and DEPTH 5, counted the cells below, so the
planned size is about 55,000 cells. The limit of the sign-off configuration
stays at twice the estimate.

=============== ======== ======== =====================================
Unit            Plan     Counted  Note
=============== ======== ======== =====================================
rx_in           1,200    1,170
rx_crc          11,000   6,378    two matrices of XOR trees
cdc_fifo        9,000    8,050    5 entries of 520 bits
flit_dec        800      119
wr_pool         17,000   6,997    entries behind clock gates
rob_ctl         1,800    1,809
bank_slice      1,600    1,458    each of four instances
acknak          1,600    267
tlp_parser      8,000    14,118   four-beat buffer, three stages
hdr_queue       800      636
fab_out         2,200    3,112    two entries a stream, output mux
apb_regs        2,500    2,392
clocking        300      9
across units             4,008    logic merged across unit borders
Total           57,000   54,897
=============== ======== ======== =====================================

6 Memories and throughput
=========================

The reorder data uses eight fakeram_256x128 macros, two banks by flit
parity, four 128-bit slices a bank, 64 flits a bank. The header queue uses
two fakeregfile_128x64 macros, one 128-bit header across the pair, 128
entries. Each reorder macro has its own clock gate, enabled by its chip
enable. The other clock gates, all with their test enable on scan_en, sit on
the bank write registers, the twelve entries of the write pool and the
parser's buffer and pipeline registers.

The write pool holds 12 beats. Beats 0 to 2 of a flit are written
speculatively, as they arrive, to the slot of ``highest + 1`` when that slot
lies inside the window. A committed flit whose sequence number was predicted
needs only its beat 3 written; any other committed flit is written again from
the pool. In each cycle the read gets its bank, and the pool writes its
oldest waiting beat whose bank is free. Once 8 committed beats wait, the
pool's oldest beat takes its bank from the read.

One flit every four cycles is sustained, in on the rx clock and out on the
core clock, with TLPs of 64 payload bytes or more.

7 Latency
=========

From the last beat of an error-free, in-order flit at the rx pins to the
first fabric output beat that carries its TLP bytes, with no back-pressure
and no backlog, the block takes at most 20 core cycles.

7.1 Latency budget
------------------

The budget below counts core cycles for an error-free, in-order flit with no
back-pressure and no backlog.

============================================== =======
Step                                           Cycles
============================================== =======
rx_in and rx_crc, three rx cycles              3.4
FIFO write pointer synchronizer and read       4
flit_dec and pool commit                       1
write of beat 3, presence set                  1
release decision                               1
SRAM read and read capture                     2
parser                                         3
fab_out register                               1
Total                                          16.4
============================================== =======

A flit whose first TLP header starts in beat 3 adds three read cycles, 19.4
in all. Without the speculative write of beats 0 to 2 the commit would be
followed by four single-port writes, and a flit with its header in beat 3
would take 20 cycles, with no margin left. The budget binds each flit, with
one cycle more for each beat before its first header. In-order flits at
line rate with the ready inputs high count as having no backlog.

8 Clocks and modes
==================

=========== ========== ============ ===================== ==================
Clock       Pin        Period (ps)  Uncertainty setup /   Reset pin
                                    hold (ps)
=========== ========== ============ ===================== ==================
core        clk_core   888.9        26.7 / 8              rst_core_n
rx          clk_rx     1000         30 / 8                rst_rx_n
apb         clk_apb    10000        300 / 8               rst_apb_n
test        all three  10000        300 / 8               as in func
=========== ========== ============ ===================== ==================

The three functional clocks are asynchronous to one another. Every crossing
is bounded by one core period with the clock latencies left out, and has no
hold check.

The block has three modes. In shift and capture the tester drives one
100 MHz clock on all three pins, so every domain pair is synchronous and
every crossing becomes a timed path.

======== ======== ========== =====================
Mode     scan_en  test_mode  Clocks
======== ======== ========== =====================
func     0        0          core, rx, apb
shift    1        1          test
capture  0        1          test
======== ======== ========== =====================

Setup is timed at SS (0.63 V, 100 C) and hold at SS, TT and FF (0.77 V,
0 C), in all three modes, with 5% on-chip variation on cells and nets and
10% on the SRAMs, whose timing views are typical only. Figures that rest on
those views are estimates.

9 Main sizes
============

9.1 Window and sequence space
-----------------------------

The reorder buffer holds 128 flits, at one flit every 4 ns of line rate
512 ns of traffic. A NAKed flit must be replayed within that time, so the
window covers a link round trip of up to about 500 ns. The 10-bit sequence
space is eight windows. A flit up to 512 numbers behind ``received`` is
taken as an old duplicate, and one up to 511 numbers from it on as a flit
not yet received, which matches the far end's limit of 512 flits
unacknowledged (section 3.4).

A far end at that limit sends each new flit up to 511 numbers past
``received``, ahead of the window, so after the window has overflowed its
new flits are discarded until the NAKs have brought ``received`` up to
them. Because each slot that the drain frees is NAKed at once (section 3.2),
replays fill the window as fast as it drains, and with a round trip within
the window's 512 ns the far end has a replay ready for every flit slot. The
link then runs at line rate on replays until ``received`` has caught up
with the far end.

9.2 NAK repeat interval
-----------------------

The reset interval is 1024 core cycles (910 ns). It is longer than the
round trip that the window allows, so a repeated NAK is sent only when the
replay it asked for has had time to arrive. Each repeat sends the NAK
pointer back to ``received``, and the pointer steps over one pending slot a
cycle, so an interval below 128 core cycles can keep it from reaching the
missing flits near the window's end while ``received`` stands still. An
interval above 0 must therefore be at least 128 core cycles, and one above
the round trip (about 560 core cycles) also avoids asking for replays that
are still under way.

9.3 Write pool
--------------

At line rate the pool writes 8 beats every 9 core cycles, and a backlog
drain reads one beat a cycle, so the two banks carry 1.89 accesses a cycle
out of 2. A flit's four beats lie in one bank, and a pool that writes
whenever its bank is free phase-locks with the read. A cycle model of
line-rate input against a continuous drain gave a largest occupancy of 8
beats with one cycle of decode and 10 with three. Replays that all fall in
one bank raise it to 12 with the bank override of section 6. The pool is
therefore 12 beats.

9.4 Beat FIFO depth
-------------------

The beat FIFO has no back-pressure, because the rx side has none, and so it
has no full flag and no read pointer crossing back to rx. An entry written
on an rx edge is seen by the core side after the write pointer's two
synchronizer flops, with up to one core cycle of phase, and is read into a
register one cycle later: at most four core cycles, 3.56 ns. The writer
returns to the same entry DEPTH rx cycles later. The data path across the
crossing is bounded by one core period (0.89 ns), so the entry must stay
unchanged for 3.56 + 0.89 = 4.45 ns, and DEPTH must be at least 5. Entries
are 520 bits of flops and cost about 1,600 cells each, so the depth (4 to 8
in the plan) is the size parameter. DEPTH is 5, the smallest safe value,
which also comes nearest the planned size.

9.5 Throughput
--------------

The parser emits at most one header and one data beat a cycle. With TLPs of
64 payload bytes or more a flit holds at most four TLP starts, and because
the data stream is packed a flit's payload needs at most (236 - 12n)/64
beats for n TLPs, under 3.7 beats. The reorder buffer drains a backlog at
one flit every four core cycles while flits still arrive at one every four
rx cycles.
