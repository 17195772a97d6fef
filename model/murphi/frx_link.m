-- ----------------------------------------------------------------------------
-- frx_link.m : flit link protocol with replay and selective NAK
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and variant switches
-- ============================================================================

const
  SEQ_MOD      : 8;
  WINDOW       : 2;
  LEAD_LIMIT   : 4;
  REPLAY_SIZE  : 4;
  FIRST        : 6;
  LAST         : 10;
  LINK_DEPTH   : 2;
  RETURN_DEPTH : 2;
  CORE_RESETS  : 1;

  -- The far end has no timer, so an ACK lost at the end of its traffic is
  -- never repeated. The return path loses NAKs only, and the variant that
  -- also loses ACKs must fail.
  LOSE_ACKS    : 0;

  -- 1 as specified, 0 for the variants that must fail
  DUP_ON_PENDING   : 1;
  NAK_REPEAT       : 1;
  WAIT_SETTLED     : 1;
  DROP_CLOSED_GAP  : 1;
  WHOLE_TLPS       : 1;
  LEAD_RULE        : 1;

  -- 1 for the NAK pointer, 0 for the older rule that NAKs only received
  NAK_POINTER      : 1;

type
  id_t    : FIRST - 1 .. LAST + 1;
  seq_t   : 0 .. SEQ_MOD - 1;
  dist_t  : 0 .. SEQ_MOD - 1;
  slot_t  : 0 .. WINDOW - 1;
  kind_t  : enum { PAYLOAD, NOP, BOUNDARY };

  -- data of a flit is its own true sequence number, before the wrap
  flit_t : record
    kind : kind_t;
    id   : id_t;
  end;

  reply_t : record
    nak : boolean;
    seq : seq_t;
  end;

var
  -- far-end transmitter
  tx_next     : FIRST .. LAST + 1;
  tx_base     : FIRST .. LAST + 1;
  tx_mid_tlp  : boolean;

  -- link towards the receiver and the return path
  link         : array [0 .. LINK_DEPTH - 1] of flit_t;
  link_count   : 0 .. LINK_DEPTH;
  reply        : array [0 .. RETURN_DEPTH - 1] of reply_t;
  reply_count  : 0 .. RETURN_DEPTH;

  -- receiver
  rx_synced   : boolean;
  rx_release  : seq_t;
  rx_received : seq_t;
  rx_highest  : seq_t;
  rx_pending  : array [slot_t] of boolean;
  rx_present  : array [slot_t] of boolean;
  rx_data     : array [slot_t] of id_t;
  rx_nak_due  : boolean;
  rx_nak_bad  : boolean;
  rx_ack_due  : boolean;
  rx_nak_ptr  : seq_t;
  rx_resets   : 0 .. CORE_RESETS;

  -- checker: true number of the next flit to be released, and the end of
  -- faults for the liveness check
  expect : id_t;
  calm   : boolean;

  -- checker: a NAK has been sent for the missing flit of this slot since
  -- the pointer last went back
  nak_sent : array [slot_t] of boolean;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

function seq_of(id : id_t) : seq_t;
begin
  return id % SEQ_MOD;
end;

function dist(origin : seq_t; target : seq_t) : dist_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function held(seq : seq_t) : boolean;
begin
  return rx_pending[seq % WINDOW] | rx_present[seq % WINDOW];
end;

function gap_open() : boolean;
begin
  return rx_received != (rx_highest + 1) % SEQ_MOD;
end;

-- received still walking over filled slots. It must stop at the end of the
-- window, whose slot is the release slot, because highest can lie beyond it.
function advancing() : boolean;
begin
  return held(rx_received) & dist(rx_release, rx_received) < WINDOW;
end;

-- A flit is missing while it lies below highest + 1 and inside the window,
-- and its slot is free.
function missing(seq : seq_t) : boolean;
begin
  return dist(rx_received, seq) < dist(rx_received, (rx_highest + 1) % SEQ_MOD)
    & dist(rx_release, seq) < WINDOW
    & !held(seq);
end;

-- the NAK pointer has a flit below highest + 1 in front of it
function pointer_open() : boolean;
begin
  return NAK_POINTER = 1 & rx_synced
    & dist(rx_received, rx_nak_ptr)
      < dist(rx_received, (rx_highest + 1) % SEQ_MOD);
end;

function tx_idle() : boolean;
begin
  return tx_next > LAST | tx_next - tx_base = REPLAY_SIZE;
end;

procedure link_push(kind : kind_t; id : id_t);
begin
  assert link_count < LINK_DEPTH "link overrun";
  link[link_count].kind := kind;
  link[link_count].id := id;
  link_count := link_count + 1;
end;

procedure link_pop();
begin
  for i : 0 .. LINK_DEPTH - 1 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  undefine link[link_count - 1];
  link_count := link_count - 1;
end;

procedure reply_push(nak : boolean; seq : seq_t);
begin
  reply[reply_count].nak := nak;
  reply[reply_count].seq := seq;
  reply_count := reply_count + 1;
end;

procedure reply_pop();
begin
  for i : 0 .. RETURN_DEPTH - 1 do
    if i + 1 < reply_count then
      reply[i] := reply[i + 1];
    end;
  end;
  undefine reply[reply_count - 1];
  reply_count := reply_count - 1;
end;

procedure rx_clear();
begin
  rx_synced := false;
  undefine rx_release;
  undefine rx_received;
  undefine rx_highest;
  for i : slot_t do
    rx_pending[i] := false;
    rx_present[i] := false;
    undefine rx_data[i];
  end;
  rx_nak_due := false;
  rx_nak_bad := false;
  rx_ack_due := false;
  undefine rx_nak_ptr;
  for i : slot_t do
    nak_sent[i] := false;
  end;
end;

-- Every NAK goes through here. Only a bad flit's NAK may name a flit that
-- is not missing.
procedure nak_push(seq : seq_t; bad : boolean);
begin
  assert !(dist(rx_release, seq) < WINDOW & held(seq))
    "NAK of a flit already held";
  assert bad | NAK_POINTER = 0 | missing(seq) "NAK of a flit not missing";
  assert bad | gap_open() "NAK with no gap open";
  if NAK_POINTER = 1 & missing(seq) then
    cover "second NAK before the first replay"
      exists i : slot_t do nak_sent[i] & i != seq % WINDOW end;
    nak_sent[seq % WINDOW] := true;
  end;
  reply_push(true, seq);
end;

-- highest moves up to seq when seq lies at a lead below LEAD_LIMIT and
-- beyond it. The old rule moves it only inside the window, comparing as
-- distances from release - 1, because highest can equal release - 1.
function beyond_highest(seq : seq_t) : boolean;
var
  base : seq_t;
begin
  if LEAD_RULE = 1 then
    return dist(rx_received, seq) < LEAD_LIMIT
      & dist(rx_received, seq)
        >= dist(rx_received, (rx_highest + 1) % SEQ_MOD);
  end;
  base := (rx_release + SEQ_MOD - 1) % SEQ_MOD;
  return dist(base, seq) >= 1 & dist(base, seq) <= WINDOW
    & dist(base, seq) > dist(base, rx_highest);
end;

procedure raise_highest(seq : seq_t);
var
  was_gap : boolean;
begin
  if beyond_highest(seq) then
    was_gap := gap_open();
    rx_highest := seq;
    if NAK_POINTER = 0 & !was_gap & gap_open() then
      rx_nak_due := true;
    end;
  end;
end;

-- ============================================================================
-- Receiver: one flit from the link
-- ============================================================================

procedure rx_take(f : flit_t; good : boolean);
var
  seq     : seq_t;
  d       : dist_t;
  fresh   : boolean;
  slot    : slot_t;
  dup     : boolean;
  was_gap : boolean;
begin
  -- bad flit
  if !good then
    if rx_synced then
      rx_nak_bad := true;
    end;
    return;
  end;

  -- synchronization
  if !rx_synced then
    if f.kind = BOUNDARY then
      assert f.id + 1 >= expect "sync point behind released flits";
      cover "resynchronized after a core reset" rx_resets > 0;
      rx_synced := true;
      rx_release := seq_of(f.id + 1);
      rx_received := seq_of(f.id + 1);
      rx_highest := seq_of(f.id);
      if NAK_POINTER = 1 then
        rx_nak_ptr := rx_received;
      end;
      rx_ack_due := true;
      expect := f.id + 1;
    end;
    return;
  end;

  seq := seq_of(f.id);

  -- NOP and boundary NOP
  if f.kind != PAYLOAD then
    was_gap := gap_open();
    raise_highest(seq);
    cover "NOP reveals a lost last flit"
      f.id = LAST & !was_gap & gap_open();
    return;
  end;

  -- payload by lead and distance, or by distance alone in the old rule
  d := dist(rx_release, seq);
  slot := seq % WINDOW;
  if LEAD_RULE = 1 then
    fresh := dist(rx_received, seq) < LEAD_LIMIT;
  else
    fresh := d < LEAD_LIMIT;
  end;
  if !fresh then
    cover "duplicate of a released flit" d >= WINDOW;
    rx_ack_due := true;
  elsif d < WINDOW then
    if DUP_ON_PENDING = 1 then
      dup := rx_pending[slot] | rx_present[slot];
    else
      dup := rx_present[slot];
    end;
    if dup then
      assert !isundefined(rx_data[slot]) & rx_data[slot] = f.id
        "duplicate test hit another flit";
      cover "duplicate of a committed, unwritten flit" !rx_present[slot];
      rx_ack_due := true;
    else
      assert !rx_pending[slot] "slot held by two flits";
      assert f.id = expect + d "flit committed to the wrong slot";
      rx_pending[slot] := true;
      rx_data[slot] := f.id;
      nak_sent[slot] := false;
      raise_highest(seq);
    end;
  else
    cover "flit discarded ahead of the window" true;
    if LEAD_RULE = 1 then
      raise_highest(seq);
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "link start"
begin
  tx_next := FIRST;
  tx_base := FIRST;
  tx_mid_tlp := false;

  undefine link;
  undefine reply;
  link_count := 0;
  reply_count := 0;
  link_push(BOUNDARY, FIRST - 1);

  rx_clear();
  rx_resets := 0;
  expect := FIRST;
  calm := false;
end;

-- ============================================================================
-- Far-end transmitter
-- ============================================================================

ruleset ends_tlp : boolean do
  rule "tx sends new flit"
    tx_next <= LAST & tx_next - tx_base < REPLAY_SIZE
    & link_count < LINK_DEPTH
    & (WHOLE_TLPS = 0 | ends_tlp)
  ==>
  begin
    link_push(PAYLOAD, tx_next);
    tx_mid_tlp := !ends_tlp & tx_next < LAST;
    tx_next := tx_next + 1;
  end;
end;

-- Idle flits are sent only onto an empty link, and a plain NOP only inside a
-- TLP, to keep the state count down. The receiver treats both kinds alike
-- once synchronized, and drops a plain NOP before that as the link may.
rule "tx sends NOP"
  tx_idle() & tx_mid_tlp & link_count = 0
==>
begin
  link_push(NOP, tx_next - 1);
end;

rule "tx sends boundary NOP"
  tx_idle() & !tx_mid_tlp & link_count = 0
==>
begin
  link_push(BOUNDARY, tx_next - 1);
end;

rule "tx takes ACK"
  reply_count > 0 & !reply[0].nak
==>
var
  d : dist_t;
begin
  d := dist(seq_of(tx_base - 1), reply[0].seq);
  assert d <= tx_next - tx_base "ACK of a flit not sent";
  tx_base := tx_base + d;
  reply_pop();
end;

-- The far end has no replay timer. It answers NAKs only, and a flit that it
-- has sent is recovered only through the receiver's NAKs.
rule "tx takes NAK"
  reply_count > 0 & reply[0].nak
  & (link_count < LINK_DEPTH
     | dist(seq_of(tx_base), reply[0].seq) >= tx_next - tx_base)
==>
var
  d : dist_t;
begin
  d := dist(seq_of(tx_base), reply[0].seq);
  assert d <= tx_next - tx_base "NAK of a flit already freed";
  if d < tx_next - tx_base then
    link_push(PAYLOAD, tx_base + d);
  end;
  reply_pop();
end;

-- ============================================================================
-- Link faults and delivery
-- ============================================================================

rule "link delivers flit"
  link_count > 0
==>
begin
  rx_take(link[0], true);
  link_pop();
end;

rule "link corrupts flit"
  link_count > 0 & !calm
==>
begin
  rx_take(link[0], false);
  link_pop();
end;

rule "link drops flit"
  link_count > 0 & !calm
==>
begin
  -- while a gap is open, a copy of the missing flit can only be a replay
  cover "replay lost"
    link[0].kind = PAYLOAD & rx_synced & gap_open()
    & seq_of(link[0].id) = rx_received;
  link_pop();
end;

rule "return path drops reply"
  reply_count > 0 & !calm & (LOSE_ACKS = 1 | reply[0].nak)
==>
begin
  reply_pop();
end;

-- ============================================================================
-- Receiver
-- ============================================================================

rule "received advances"
  rx_synced & advancing()
==>
begin
  if NAK_POINTER = 1 & rx_nak_ptr = rx_received then
    rx_nak_ptr := (rx_nak_ptr + 1) % SEQ_MOD;
  end;
  rx_received := (rx_received + 1) % SEQ_MOD;
  rx_ack_due := true;
  if NAK_POINTER = 0 & gap_open() then
    rx_nak_due := true;
  end;
end;

ruleset slot : slot_t do
  rule "last beat written"
    rx_pending[slot] & !rx_present[slot]
  ==>
  begin
    rx_present[slot] := true;
  end;
end;

-- The release waits for received to pass the slot. The release pipeline
-- model checks that its timing keeps release <= received.
rule "release"
  rx_synced & rx_present[rx_release % WINDOW] & rx_release != rx_received
==>
var
  slot : slot_t;
begin
  slot := rx_release % WINDOW;
  assert !isundefined(rx_data[slot]) & rx_data[slot] = expect
    "released flit has the wrong data";
  rx_pending[slot] := false;
  rx_present[slot] := false;
  undefine rx_data[slot];
  rx_release := (rx_release + 1) % SEQ_MOD;
  expect := expect + 1;
end;

-- The timer may expire at any time while a gap is open, and takes effect
-- only when messages may leave. With the pointer a repeat NAKs received
-- at once, when it lies inside the window, and sends the pointer back to
-- it. The older rule only raises a NAK of received.
rule "NAK timer expires"
  NAK_REPEAT = 1 & rx_synced & gap_open()
  & (NAK_POINTER = 0 & !rx_nak_due
     | NAK_POINTER = 1 & (WAIT_SETTLED = 0 | !advancing())
       & (reply_count < RETURN_DEPTH | dist(rx_release, rx_received) = WINDOW))
==>
begin
  cover "NAK repeated after a lost replay or NAK" true;
  if NAK_POINTER = 1 then
    for i : slot_t do
      nak_sent[i] := false;
    end;
    rx_nak_ptr := rx_received;
    if dist(rx_release, rx_received) < WINDOW then
      nak_push(rx_received, false);
      rx_nak_ptr := (rx_received + 1) % SEQ_MOD;
    end;
  else
    rx_nak_due := true;
  end;
end;

-- pointer over a filled slot, without a message
rule "NAK pointer steps over a held slot"
  pointer_open()
  & dist(rx_release, rx_nak_ptr) < WINDOW
  & held(rx_nak_ptr)
==>
begin
  cover "NAK pointer passes a held slot"
    rx_nak_ptr != rx_received;
  rx_nak_ptr := (rx_nak_ptr + 1) % SEQ_MOD;
end;

rule "NAK pointer sends NAK"
  pointer_open()
  & dist(rx_release, rx_nak_ptr) < WINDOW
  & !held(rx_nak_ptr)
  & reply_count < RETURN_DEPTH
  & (WAIT_SETTLED = 0 | !advancing())
==>
begin
  cover "NAK ahead of received"
    rx_nak_ptr != rx_received;
  cover "NAK as the window makes room"
    dist(rx_release, rx_nak_ptr) = WINDOW - 1
    & dist(rx_release, (rx_highest + 1) % SEQ_MOD) > WINDOW;
  nak_push(rx_nak_ptr, false);
  rx_nak_ptr := (rx_nak_ptr + 1) % SEQ_MOD;
end;

-- Both messages wait while received is advancing. With the older rule a
-- NAK raised by a gap that has closed by then is dropped, because every
-- in-order commit opens a gap until received passes it. A bad flit's NAK
-- of received also serves as the pointer's NAK when the pointer is on it.
rule "receiver sends NAK"
  (rx_nak_due | rx_nak_bad) & reply_count < RETURN_DEPTH
  & (WAIT_SETTLED = 0 | !advancing())
==>
begin
  if rx_nak_bad | gap_open() | DROP_CLOSED_GAP = 0 then
    cover "NAK of a flit beyond a full window"
      dist(rx_release, rx_received) = WINDOW;
    if NAK_POINTER = 1 & missing(rx_nak_ptr)
       & rx_nak_ptr = rx_received then
      rx_nak_ptr := (rx_nak_ptr + 1) % SEQ_MOD;
    end;
    nak_push(rx_received, rx_nak_bad);
  end;
  rx_nak_due := false;
  rx_nak_bad := false;
end;

rule "receiver sends ACK"
  rx_ack_due & !rx_nak_due & !rx_nak_bad & reply_count < RETURN_DEPTH
  & !(pointer_open() & dist(rx_release, rx_nak_ptr) < WINDOW
      & !held(rx_nak_ptr))
  & (WAIT_SETTLED = 0 | !advancing())
==>
begin
  reply_push(false, (rx_received + SEQ_MOD - 1) % SEQ_MOD);
  rx_ack_due := false;
end;

rule "core reset"
  rx_resets < CORE_RESETS & !calm
==>
begin
  rx_clear();
  rx_resets := rx_resets + 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pointer order"
  rx_synced ->
    (dist(rx_release, rx_received) <= WINDOW
     & dist(rx_release, rx_received)
       <= dist(rx_release, (rx_highest + 1) % SEQ_MOD)
     & dist(rx_received, (rx_highest + 1) % SEQ_MOD) <= LEAD_LIMIT);

invariant "NAK pointer order"
  (NAK_POINTER = 1 & rx_synced) ->
    (dist(rx_release, rx_received) <= dist(rx_release, rx_nak_ptr)
     & dist(rx_release, rx_nak_ptr) <= WINDOW
     & dist(rx_received, rx_nak_ptr)
       <= dist(rx_received, (rx_highest + 1) % SEQ_MOD));

-- every missing flit that the pointer has passed has been NAKed
invariant "missing flit passed without a NAK"
  (NAK_POINTER = 1 & rx_synced) ->
    forall i : slot_t do
      (i < dist(rx_received, rx_nak_ptr)
       & missing((rx_received + i) % SEQ_MOD))
        -> nak_sent[(rx_received + i) % WINDOW]
    end;

invariant "checker tracks release"
  rx_synced -> seq_of(expect) = rx_release;

invariant "present implies pending"
  forall i : slot_t do rx_present[i] -> rx_pending[i] end;

invariant "slot holds the flit of its window position"
  forall i : slot_t do
    rx_pending[i] ->
      (rx_data[i] % WINDOW = i
       & rx_data[i] >= expect & rx_data[i] < expect + WINDOW)
  end;

invariant "free slot holds nothing"
  forall i : slot_t do !rx_pending[i] -> isundefined(rx_data[i]) end;

invariant "received slots are held"
  rx_synced ->
    forall i : slot_t do
      (dist(rx_release, (rx_release + i) % SEQ_MOD)
         < dist(rx_release, rx_received))
        -> rx_pending[(rx_release + i) % WINDOW]
    end;

cover "window full"
  forall i : slot_t do rx_pending[i] end;

cover "far end stalled by a full replay buffer"
  tx_next <= LAST & tx_next - tx_base = REPLAY_SIZE;

cover "highest ahead of the window"
  rx_synced & dist(rx_release, (rx_highest + 1) % SEQ_MOD) > WINDOW;

cover "NAK pointer waits at the end of the window"
  pointer_open() & dist(rx_release, rx_nak_ptr) = WINDOW;

-- the far end answers two NAKs before either replay arrives
cover "two replays on the link"
  rx_synced & link_count = 2
  & forall i : 0 .. LINK_DEPTH - 1 do
      link[i].kind = PAYLOAD & missing(seq_of(link[i].id))
    end
  & link[0].id != link[1].id;

-- From every state a run without further faults must finish, so a fault
-- can never be what recovers the link.
rule "faults end"
  !calm
==>
begin
  calm := true;
end;

liveness "every flit released and acknowledged"
  tx_next = LAST + 1 & tx_base = LAST + 1 & rx_synced & expect = LAST + 1;
