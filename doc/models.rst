.. ---------------------------------------------------------------------------
.. models.rst : Murphi models of the link protocol and release pipeline
.. ---------------------------------------------------------------------------

=========================================================
FRX protocol and release pipeline models
=========================================================

1 Models
========

The link protocol and the core-domain release pipeline are model-checked in
Murphi, at the smallest sizes at which requests collide. ``make model``
generates each verifier with Rumur, compiles it with ``cc -O2 -mcx16`` and
runs it on 2 threads under a limit of 300 s. It also runs the link model
at a window of 1 and with the older NAK rule, both of which must pass, and
the variants of sections 5 and 6, each of which must fail with its own
message. The target
runs outside CI, and its build folder is build/model. Rumur comes from
Debian's package rumur, version 2025.02.02.

The two models are listed below.

============ ================== ==========================================
Model        File               Contents
============ ================== ==========================================
link         frx_link.m         far-end transmitter that answers NAKs
                                only, lossy link, receiver of section 3
                                of the specification, return path that
                                loses NAKs
release      frx_release.m      write pool, speculative write, commit,
                                bank grant with override, bitmaps, release
                                pointer, cycle by cycle
============ ================== ==========================================

Each model reports an error for any property that fails, any read of an
undefined value, any state with no enabled rule, and any cover statement
that is never reached. Fields that carry nothing (an empty queue entry, a
free slot's data, a beat without a target) are undefined, so they add no
states.

2 Link protocol model
=====================

2.1 Contents
------------

The far end sends payload flits from its replay buffer and keeps up to
half the sequence space unacknowledged, as the specification allows at full
size. It frees flits on a cumulative ACK. On a selective NAK it sends the
named flit again, and it ignores a NAK of the number it has not yet sent. It
has no replay timer, so a flit that it has sent comes again only when the
receiver NAKs it. When it has nothing new to send, or has reached its limit,
it sends a NOP or a boundary NOP carrying its last payload number.

The link is a queue that may drop or corrupt its head flit and never
reorders. The return path carries ACKs and NAKs and may drop a NAK. It never
drops an ACK, because the design has no recovery for a lost ACK when the far
end has no timer (section 7, decision 10). A core reset of the receiver
clears its state, and the receiver then resynchronizes on a boundary NOP.

The receiver follows section 3 of the specification with the decisions of
section 7. A payload flit is judged by its lead from received and its
distance from release. highest moves to the number of every good flit and
NOP at a lead below the limit, ahead of the window too, and received stops
at the end of the window. A flit's data is its true number before the
wrap, so a flit taken for another is always seen. The write of a committed
flit's last beat is a separate event at any later time, which sets the
presence bit.

Missing flits are NAKed by the NAK pointer of section 3.2 of the
specification. The pointer is set to received at synchronization and moves
with received when received passes it. Stepping over a held slot is an
event of its own, and a NAK of the flit at the pointer is another, which
waits for room on the return path and for received to settle. The repeat
timer is an event that may occur at any time while a gap is open and
messages may leave. It sends the pointer back to received and NAKs
received at once when it lies inside the window, so the pointer continues
behind it. A bad flit's NAK names received, and when the pointer stands on
received and received is missing, that NAK also counts as the pointer's
and the pointer steps on. The ACK waits while the pointer's NAK is due.

The older rule, which NAKs only received, is kept behind the switch
NAK_POINTER. Under it a NAK is raised when a gap opens, when received
advances with a gap still open and at each repeat, and it is dropped if
the gap has closed once received settles.

2.2 Sizes
---------

The model's sizes are compared with the design's below.

=========================== ============ ===================================
Quantity                    Design       Model
=========================== ============ ===================================
sequence numbers            1024         8
window                      128          2
already received            e >= 512     e >= 4
far-end unacknowledged      512          4
far-end replay timer        none         none
payload flits sent          unbounded    5, crossing the wrap of 7 to 0
flits on the link           unbounded    2
ACKs and NAKs on the path   unbounded    2
missing flits in the window 128          2
core resets                 any          1
=========================== ============ ===================================

The far end's limit exceeds the window, so flits arrive ahead of the window
while it is full, and five flits are the fewest with which the far end's
last number still lies ahead of the window once the window has moved on. A
window of 2 is the smallest in which a flit can be stored ahead of a gap,
and its slots are reused by the third flit. It is also the smallest in
which two flits can be missing at once, so that the NAK pointer runs ahead
of received. Two messages on the return path and two flits on the link
let the far end answer a second NAK before the first replay arrives, which
the covers of section 2.4 show. Two messages instead of one nearly tripled
the state count of the older rule. The limit is twice the window
where the design's is four times. At a window of 1 and the same limit the
ratio is the design's, and the model passes there with the rule of section
3.1, while link_lost_ahead_1 fails (section 5). The design's ratio at a window of 2
(limit 8, 16 numbers, 9 flits) reached 20.7 million states without an
error in a single run outside ``make model``, but its liveness check had
not finished at the limit of 300 s, so that size is not checked.

2.3 Properties
--------------

The model checks the properties below.

========================================== ====================================
Property                                   Meaning
========================================== ====================================
slot held by two flits                     ownership: a commit finds its slot
                                           free
flit committed to the wrong slot           data: a committed flit is the one
                                           whose number owns the slot
duplicate test hit another flit            a flit taken as a duplicate matches
                                           the flit that its slot holds
released flit has the wrong data           data and order: the release returns
                                           the flits in order, none lost or
                                           repeated
sync point behind released flits           a resynchronization never goes back
ACK of a flit not sent                     the far end never gets an unexpected
                                           ACK
NAK of a flit already freed                the far end never gets an unexpected
                                           NAK
NAK of a flit already held                 a NAK never asks for a flit the
                                           receiver holds
NAK of a flit not missing                  a NAK of the pointer or of a repeat
                                           names a flit below highest + 1,
                                           inside the window, whose slot is
                                           free
NAK with no gap open                       a NAK follows a bad flit or is sent
                                           while a gap is open
pointer order                              release <= received <= highest + 1
                                           <= received + 4, and received at
                                           most a window beyond release
NAK pointer order                          received <= pointer <= highest + 1,
                                           and the pointer at most a window
                                           beyond release
missing flit passed without a NAK          every missing flit between received
                                           and the pointer has been NAKed since
                                           the pointer last went back
checker tracks release                     the checker's count matches release
present implies pending                    presence is set only on pending
                                           slots
slot holds the flit of its window position each pending slot holds the flit of
                                           its own window position
free slot holds nothing                    a free slot holds no data
received slots are held                    every slot below received is held
every flit released and acknowledged       liveness: from every state a run
                                           with no further faults delivers,
                                           releases and acknowledges every
                                           flit that the far end has sent
========================================== ====================================

The liveness property is checked through a rule that ends all faults, so a
corrupted flit can never be what recovers the link. A dead link, in which
the far end holds unacknowledged flits and sends only NOPs, is never stuck,
because the NOPs keep changing the state, so the deadlock check misses it
and the liveness property fails on it instead. After a core reset the flits in flight are lost, so the order check
restarts at the number after the boundary NOP.

2.4 Cases reached
-----------------

Cover statements show that the model reaches each of the cases below.

============================================== ===============================
Cover                                          Case
============================================== ===============================
NOP reveals a lost last flit                   last flit lost, only NOPs follow
replay lost                                    a replay is lost on the link
NAK repeated after a lost replay or NAK        repeat timer
duplicate of a released flit                   a repeated NAK is answered
                                               after the first replay
duplicate of a committed, unwritten flit       design review finding R4
flit discarded ahead of the window             a flit at a lead below 4 and
                                               a distance of 2 or more
highest ahead of the window                    section 3.1, the rule of the
                                               lead
NAK of a flit beyond a full window             a bad flit's NAK names
                                               received at the end of a full
                                               window (decision 12)
NAK pointer waits at the end of the window     highest lies beyond a full
                                               window, and the pointer waits
NAK as the window makes room                   the flit at the window's end
                                               is NAKed while highest lies
                                               beyond it
NAK ahead of received                          a later gap is NAKed before
                                               received reaches it
NAK pointer passes a held slot                 the pointer steps over a
                                               pending slot ahead of received
second NAK before the first replay             two missing flits are NAKed
                                               before either is stored
two replays on the link                        the far end answers two NAKs
                                               before either replay arrives
resynchronized after a core reset              section 3.4 of the specification
window full                                    both slots pending
far end stalled by a full replay buffer        far end at its limit
============================================== ===============================

2.5 Left out
------------

The model leaves out the beat level, CRC and FEC details (a corrupted flit
is one bad flit), the NAK_INTERVAL value (the timer may expire at any time
while a gap is open, and an interval of 0 is not modelled), flow-control
and far-end ACK/NAK forwarding, and counters. It loses no ACK on the return
path (section 7, decision 10). The far end sends idle flits only onto an
empty link, and plain NOPs only inside a TLP, to keep the state count
within the time limit. Its limit is twice the window rather than four
times, and the design's ratio is checked only at a window of 1 (section
2.2).

The model has no time, so no property depends on the NAK pointer going
back to received at a repeat. A copy of the model in which a repeat NAKs
received and leaves the pointer where it is passed every check (1,577,350
states, outside ``make model``), because the repeats of received alone
recover the link, more slowly. That step is covered by the testbench
only.

3 Release pipeline model
========================

3.1 Cycle
---------

One rule is one core cycle. Its inputs are an idle cycle or the next beat
from the beat FIFO, the kind and number of a flit at its beat 3, and
whether a read credit is available. Every decision uses the registers at
the start of the cycle, in the order below.

#. The release reads the next beat of the release pointer's slot when the
   slot is present and a credit is available.
#. The pool counts its committed beats that wait for a write. When at least
   THRESHOLD wait and the oldest waiting beat needs the read's bank, the
   read waits this cycle (the override).
#. The pool writes its oldest waiting beat whose bank is free, one beat a
   cycle.
#. The read of beat 3 clears the slot's pending and presence bits and
   advances the release pointer.
#. The write of a committed beat 3 sets the slot's presence bit.
#. received advances by one slot over a pending or present slot.
#. An arriving beat 0 to 2 enters the pool. Beat 0 fixes the speculation
   target, ``highest + 1``, when it lies inside the window, and beats 1
   and 2 keep it. A beat with a target waits for its write.
#. Beat 3 is decoded. A good payload flit inside the window whose slot is
   neither pending nor present is committed, and its pending bit is set.
   If the target was its number, its written beats leave the pool and the
   rest keep waiting. Otherwise all its beats wait to be written again.
   Any other flit leaves the pool.

A beat's data is its flit's number and its beat index. Data written
speculatively into a slot that the flit does not own becomes undefined at
decode, so a slot whose presence bit is set over it fails at once.

3.2 Sizes
---------

The model's sizes are compared with the design's below.

=========================== =============== ================================
Quantity                    Design          Model
=========================== =============== ================================
sequence numbers            1024            8
slots                       128, 2 banks    4, 2 banks
beats a flit                4               4
write pool                  12 beats        5 beats
override threshold          8 beats         2 beats
read credits                4               any cycle may lack one
=========================== =============== ================================

A window of 8 slots did not finish within 10 minutes, so the model keeps
4.

3.3 Properties
--------------

The model checks the properties below.

============================================== ================================
Property                                       Meaning
============================================== ================================
write pool overflow                            a beat arrives at a full pool
slot held by two flits                         ownership at commit
read of a beat still in the pool               a read never precedes the write
                                               of its beat
read returns the wrong beat                    data and order at the parser
write to a slot not owned                      a committed beat goes to its own
                                               pending, not present slot
speculative write into a held slot             speculation never touches a
                                               pending or present slot
pointer order                                  as in the link model
present implies pending                        as in the link model
pending flits lie between release and highest  commit keeps highest up to date
received slots are held                        as in the link model
no stale presence bit                          every present slot holds all
                                               four beats of its own flit
committed beats belong to owned slots          every committed beat in the pool
                                               targets its own pending slot
pipeline drains                                liveness: from every state the
                                               pool and bitmaps can empty
============================================== ================================

The covers show a speculative write kept and one repeated, the override
taking the bank from the read, a duplicate of a committed, unwritten flit,
a full pool and a full window.

3.4 Pool size and threshold
---------------------------

``make model-sweep`` runs the model for each pool size and threshold, and
without the override, in about 2 minutes. Its results are summarized below.

========= ================= ===============================================
Pool      Without override  With override
========= ================= ===============================================
4         overflow          no overflow at threshold 1, overflow at 2 and 3
5         overflow          no overflow at 1 and 2, overflow at 3 and 4
6         overflow          no overflow at 1 to 3, overflow at 4 and 5
7         overflow          no overflow at 1 to 4, overflow at 5 and 6
8         no overflow       no overflow
========= ================= ===============================================

The pool therefore needs the override at every size up to 7 beats, and
the threshold must lie at least 3 beats below the pool size. The limit of
8 without the override comes from the window of 4 slots and does not hold
at full size, where far more committed flits can wait. The margin comes
from the flit being assembled, whose three held beats and beat 3 arrive
while the override writes one beat a cycle, so it should not depend on the
window, but it is checked only at a window of 4. The design's pool of 12
with a threshold of 8 meets it with one beat to spare. At threshold 1 the pool writes every committed beat at once, and
a duplicate never finds its flit unwritten. A pool of 4 works only at that
threshold, where every committed beat goes before the read. The model uses
the smallest pool that works with a threshold above 1, a pool of 5 with a
threshold of 2.

3.5 Left out
------------

The model leaves out resets and synchronization (it starts synchronized at
0), ACK and NAK generation, the read pipeline after the SRAM (a read is
checked when it is made), the parser and its credit count (a credit is a
free choice each cycle, which allows more reads than the design can make),
the line rate of 8 beats in 9 cycles (a beat may arrive every cycle), and
the FIFO and rx domain.

4 Runs
======

``make model`` gave the figures below on 2 threads, and took 9 min 7 s in
all with the 42 variants and their compilation, on a machine shared with
other jobs. The four passing runs and every variant gave their expected
result. The run times are those of the verifiers.

================== ============ ============== ========
Model              States       Rules fired    Time (s)
================== ============ ============== ========
link               1,842,544    10,221,875     67
link, window 1     490,224      2,474,054      16
link, older rule   1,289,196    7,030,535      34
release            16,256       163,584        3
================== ============ ============== ========

The variants of section 5 that fail on liveness run
through the whole state space first. link_lost_ack took 79 s and
link_tlp_span 87 s, which is the longest single run.

5 Counterexamples
=================

Each variant below changes one rule or size of a model to another reading
of the specification, another far end or another return path, and each one
fails. Its counterexample is written as a short trace in
tests/cases/model_cex, named after the variant, for the testbench to turn
into a directed test. link_lost_ahead_1 shares the trace of
link_lost_ahead, and the trace of link_lost_ack gives what the block does
today, because the specification has no recovery for it. link_nak_closed
changes the older NAK rule, because the NAK pointer sends a NAK only for a
flit that is missing when it leaves.

======================= =================================== ==================
Variant                 Change                              Fails on
======================= =================================== ==================
link_dup_present        duplicate test on presence alone    slot held by two
                                                            flits
link_no_repeat          no NAK repeat timer                 liveness
link_no_wait            ACK and NAK sent while received     NAK of a flit
                        advances                            already held
link_nak_closed         older NAK rule, NAK of a closed     NAK with no gap
                        gap still sent                      open
link_tlp_span           payload flits may end inside a TLP  liveness
link_replay_5           far end with 5 unacknowledged       NAK of a flit
                        flits                               already freed
link_lost_ahead         flits ahead of the window leave     liveness
                        highest alone, NOPs move it only
                        inside the window, old flits are
                        judged by distance from release
link_lost_ahead_1       link_lost_ahead at a window of 1    liveness
link_walk_window        received walks over every held      pointer order
                        slot
link_lost_ack           return path also loses ACKs         liveness
link_bad_skip           a bad flit's NAK lets the NAK       missing flit
                        pointer step past its own flit      passed without a
                                                            NAK
release_no_override     read always has priority            write pool
                                                            overflow
release_late_override   threshold 3 with a pool of 5        write pool
                                                            overflow
release_dup_present     duplicate test on presence alone    slot held by two
                                                            flits
release_late_target     speculation target from highest     speculative write
                        one cycle late                      into a held slot
======================= =================================== ==================

**link_dup_present.** The far end's replay of flit 0 arrives after flit 0
is committed but before its last beat is written. With the duplicate test
on the presence bit alone the copy is committed a second time (design
review finding R4). The pending bit makes it a duplicate.

**link_no_repeat.** Flit 3 is corrupted, a NOP carrying 3 opens the gap,
and both NAKs are lost. Without the repeat timer nothing asks for flit 3
again (finding R6). The same holds for a lost replay.

**link_no_wait.** received advances one slot a cycle, so after an in-order
commit it differs from ``highest + 1`` for a cycle or more. A bad flit's
NAK or a repeat sent in that cycle names received, which is the flit just
committed. The wait of section 3.2 removes this. The pointer's own NAK
never names a held flit, because it tests the slot itself.

**link_nak_closed.** The same commit opens a gap in the sense of section
3.2 until received passes the flit. If the NAK that this raises is sent once
received has settled, it names the next number, which is not missing, and
the far end sends the next flit twice for every in-order flit. Decision 1
of section 7 removed this from the older rule.

**link_tlp_span.** After a core reset the receiver waits for a boundary
NOP. A far end inside a TLP with a full replay buffer can send none, so the
link never recovers on its own. Section 7, decision 7, states what the
specification must say.

**link_replay_5.** A far end with more unacknowledged flits than half the
sequence space sends numbers that the lead cannot classify. In the model's
trace the far end holds flits 6 to 10 and has been asked for 6 when a core
reset clears the receiver. The receiver synchronizes on a boundary NOP
carrying 10, and the replay of 6 then lies at a lead of 3, is taken as a
flit not yet received and moves highest. A repeat NAKs 11 and the pointer
NAKs 12, and the far end, which has not sent 12, cannot tell it from a
number that it has freed. With the older rule the same far end instead lost five flits
for good, because the NOP that carried the last was taken as old and no
gap opened. The trace tests the lead classes at full size, with received
ahead of release.

**link_lost_ahead.** The rule of section 3.1 without the lead. In the
model's trace flits 6 and 7 are lost, 8 arrives at a distance of 2 from
release and is discarded ahead of the window without moving highest, and 9
is corrupted. The bad flit's NAK names 6, which is replayed, stored and
released. The far end's NOPs carry 9, which lies outside the window, so
no gap opens, the far end waits for a NAK with three flits unacknowledged,
and no run finishes. No fault is needed. A run with faults
off from the start (36,668 states, outside ``make model``) ends the same
way while the release waits: flits 6 and 7 fill the window, flits 8 and 9
are discarded ahead of it and 10 as a duplicate, and the NOPs that carry
10 stay outside the window once it has moved. The written case is that
fabric stall at full size, and link_lost_ahead_1 gives the same at a
window of 1. With the lead rule the first flit discarded moves highest
ahead of the full window and the gap opens. The NAK pointer waits at the
window's end and NAKs each flit as the window makes room for it.

**link_walk_window.** Once highest can lie ahead of the window, a full
window no longer stops received at ``highest + 1``. The slot of
``release + 2`` is the release slot, which is pending, so received walks
over it and passes the window (decision 2).

**link_bad_skip.** The NAK pointer and a bad flit's NAK can fall due in
the same cycle, and only one message leaves. In the model's trace flit 6
is lost, flit 7 is corrupted and flit 8 arrives ahead of the window, so 6
and 7 are missing. A repeat NAKs 6 and leaves the pointer on 7. If the bad
flit's NAK of 6 then lets the pointer step on, as if 7 had been NAKed, 7
is asked for only at the next repeat, one NAK interval later. The pointer
must stay on its flit unless that flit is received (decision 11).

**link_lost_ack.** Flits 6 to 10 are received, and the ACK of 10 is lost
while the far end holds flits 7 to 10, its limit of four. The far end has
no timer, the receiver sends no further ACK because received does not
move, and the boundary NOPs that carry 10 change nothing, so the far end
keeps the four flits for good. This is open (decision 10), and the main
model loses no ACK.

**release_no_override.** Flits 1, 0 and 2 arrive out of order, so flit 0
and flit 2 wait for bank 0 while the read of flit 0 holds it. With the read
always first, the pool of 5 overflows (finding R3).

**release_late_override.** With a threshold of 3 the override starts too
late to absorb the flit being assembled, and the pool of 5 overflows.

**release_dup_present.** The pipeline form of finding R4. A second copy of
flit 2 arrives while flit 2's beats still wait for bank 0.

**release_late_target.** Beat 0 of the next flit arrives in the cycle after
beat 3 of flit 0. If its target comes from highest one cycle late, it is
written into the slot of flit 0, which is already pending.

6 Property self-test
====================

Every property of both models is seen to fail once. ``make model`` runs
the variants below, which break one rule of the design, and each must fail
with the property named. The counterexamples of section 5 cover the rest.

========================= ==================================================
Variant                   Fails on
========================= ==================================================
link_overrun              link overrun (a modelling check of the queue)
link_sync_stale           sync point behind released flits
link_dup_slot             duplicate test hit another flit
link_ack_ahead            ACK of a flit not sent
link_nak_release          NAK of a flit already freed
link_release_slot         released flit has the wrong data
link_sync_release         checker tracks release
link_keep_present         present implies pending
link_slot_shift           slot holds the flit of its window position
link_keep_data            free slot holds nothing
link_received_skip        received slots are held
link_no_timer             cover of the repeat timer not reached
link_nak_window           NAK of a flit not missing (the pointer NAKs past
                          the window's end)
link_nak_past             NAK pointer order (the pointer steps over the
                          release slot at the window's end)
link_nak_at_received      cover of a second NAK before the first replay
                          not reached (the pointer NAKs only at received)
release_read_pending      read of a beat still in the pool
release_read_order        read returns the wrong beat
release_wrong_slot        write to a slot not owned
release_received_past     pointer order
release_keep_present      present implies pending
release_no_highest        pending flits lie between release and highest
release_received_skip     received slots are held
release_present_early     no stale presence bit
release_no_retarget       committed beats belong to owned slots
release_stall_3           pipeline drains
release_no_speculation    cover of a kept speculative write not reached
release_deadlock          deadlock (a state with no enabled rule)
========================= ==================================================

The edit of each variant is given in tools/model.mk. Pointer order fails
in link_walk_window of section 5, and missing flit passed without a NAK in
link_bad_skip. received stops at the end of the window,
and no held slot lies beyond ``highest`` inside it, so dropping the test of
``received != highest + 1`` from the walk changes no state, and the model
leaves it out.

7 Decisions
===========

The models needed the rules below. Decisions 11 to 15 are stated in section
3.2 of the specification, and the others are proposed for sections 3 and 6
of the specification where it does not state them yet.

#. Under the older NAK rule, a NAK raised by a gap (its opening, an
   advance of received or the repeat timer) is sent only if the gap is
   still open once received has settled, and is dropped otherwise. Without
   this every in-order flit causes a NAK of the next number
   (link_nak_closed). The NAK pointer needs no such rule, because it NAKs a
   flit only while that flit is missing. A NAK raised by a bad flit is
   always sent.
#. received stops at the first slot that is neither pending nor present,
   and never passes ``release + 128``, whose slot is the release slot.
   ``highest`` does not bound it, because it can lie ahead of the window
   (link_walk_window).
#. A slot is released only after received has passed it. The pipeline
   model shows that the timing keeps ``release <= received`` with received
   advancing one slot a cycle, so no interlock is needed.
#. The speculation target of a beat 0 is ``highest + 1`` including a commit
   decoded in the previous cycle (release_late_target). A pipelined decode
   must bypass its update of highest to the target.
#. Beats 0 to 2 are written from the pool no earlier than the cycle after
   they arrive, under the same grant as other pool beats. Decode compares
   a flit with the pointers and bitmaps at the start of its cycle, before
   the same cycle's release clears a slot.
#. The override threshold counts committed beats only, the override gives
   the bank to the oldest waiting beat, and the pool must exceed the
   threshold by at least 3 beats (section 3.4).
#. A core reset alone depends on the far end sending a boundary NOP. A far
   end inside a TLP with a full replay buffer sends none, and only its own
   recovery, such as a retrain, resynchronizes the link (link_tlp_span).
   The specification should state this.
#. A far end with more than 512 flits unacknowledged sends numbers at a
   lead of 512 or more, which are taken as already received. A lost flit
   among them, or a NOP that carries one, then opens no gap and is never
   NAKed. After a core reset the NAK pointer also NAKs numbers that such a
   far end has not sent, which it cannot tell from numbers that it has
   freed (link_replay_5).
#. A NAK for a bad flit when no gap is open names the next number, which
   the far end may not have sent yet. The far end ignores such a NAK.
#. A far end without a replay timer cannot recover a lost ACK that no later
   ACK covers. The block sends an ACK only when received moves and after a
   duplicate, so once the far end has sent its last flit, or has reached
   its limit of 512, it keeps the flits that the lost ACK covered for good
   (link_lost_ack). The specification must either oblige the far end to
   recover a lost ACK or have the block repeat its last ACK. Until it does,
   the link model loses NAKs only.
#. When a bad flit's NAK and the NAK pointer's NAK fall due in the same
   cycle, the bad flit's NAK of received leaves and the pointer stays on
   its flit, which is NAKed in the next free cycle. Only when the pointer
   stands on received and received is missing does the bad flit's NAK
   serve as the pointer's, and the pointer steps on. If the pointer stepped
   on in every such cycle, its flit would wait for the next repeat
   (link_bad_skip).
#. A bad flit's NAK is sent also while the window is full, and then names
   received at the window's end, whose replay is discarded. The rule that
   nothing is NAKed while the window is full holds for the pointer and the
   repeats only.
#. The NAK pointer starts at received on synchronization and moves with
   received whenever received passes it. A repeat takes effect only in a
   cycle in which a message may leave. While received lies at the window's
   end, a repeat sends the pointer back to received and sends no NAK.
#. The pointer steps over a pending slot whether or not a message may
   leave, and only its NAKs wait for a free cycle. The model takes steps
   and messages in any order, and every order passes its checks.
#. The ACK waits while the pointer's NAK is due, since the NAK has
   priority. After a loss of up to 128 flits the ACK can wait up to 128
   cycles in which NAKs leave.
