-- ----------------------------------------------------------------------------
-- frx_release.m : cycle model of the write pool and release
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and variant switches
-- ============================================================================

const
  SEQ_MOD    : 8;
  WINDOW     : 4;
  BEATS      : 4;
  POOL_SIZE  : 5;
  THRESHOLD  : 2;

  -- 1 as specified, 0 for the variants that must fail
  OVERRIDE       : 1;
  DUP_ON_PENDING : 1;
  TARGET_BYPASS  : 1;

  -- number of a flit still arriving
  ARRIVING : SEQ_MOD;

type
  seq_t   : 0 .. SEQ_MOD - 1;
  dist_t  : 0 .. SEQ_MOD - 1;
  slot_t  : 0 .. WINDOW - 1;
  beat_t  : 0 .. BEATS - 1;
  bank_t  : 0 .. 1;
  count_t : 0 .. POOL_SIZE;

  -- data of a beat is its flit's number and its beat index
  data_t : record
    seq  : 0 .. ARRIVING;
    beat : beat_t;
  end;

  -- target is undefined while a beat has nowhere to go
  entry_t : record
    beat      : beat_t;
    data      : data_t;
    target    : seq_t;
    waiting   : boolean;
    committed : boolean;
  end;

  -- kind and number arrive with beat 3, and DISCARD stands for a bad or
  -- reserved flit
  arrival_t : enum { IDLE, BEAT, PAYLOAD, NOP, DISCARD };

var
  -- write pool, oldest first
  pool       : array [0 .. POOL_SIZE - 1] of entry_t;
  pool_count : count_t;

  -- flit being assembled
  in_beat   : beat_t;
  in_target : seq_t;

  -- banks, bitmaps and pointers
  sram      : array [slot_t] of array [beat_t] of data_t;
  pending   : array [slot_t] of boolean;
  present   : array [slot_t] of boolean;
  release   : seq_t;
  read_beat : beat_t;
  received  : seq_t;
  highest   : seq_t;

  -- highest one cycle late, used only without the bypass
  highest_late : seq_t;

  -- checker: next beat expected at the parser
  out_seq  : seq_t;
  out_beat : beat_t;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

function dist(origin : seq_t; target : seq_t) : dist_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function slot_of(seq : seq_t) : slot_t;
begin
  return seq % WINDOW;
end;

function bank_of(seq : seq_t) : bank_t;
begin
  return seq % 2;
end;

function in_window(seq : seq_t) : boolean;
begin
  return dist(release, seq) < WINDOW;
end;

function held(seq : seq_t) : boolean;
begin
  return pending[slot_of(seq)] | present[slot_of(seq)];
end;

-- number whose flit owns slot i in the current window
function seq_of_slot(i : slot_t) : seq_t;
begin
  return (release + (i + WINDOW - release % WINDOW) % WINDOW) % SEQ_MOD;
end;

function writable(e : entry_t) : boolean;
begin
  return e.waiting & !isundefined(e.target);
end;

procedure pool_remove(i : count_t);
begin
  for j : 0 .. POOL_SIZE - 1 do
    if j >= i & j + 1 < pool_count then
      pool[j] := pool[j + 1];
    end;
  end;
  undefine pool[pool_count - 1];
  pool_count := pool_count - 1;
end;

-- an arriving beat goes to the speculation target when there is one
procedure pool_add(beat : beat_t; speculative : boolean; seq : seq_t);
begin
  assert pool_count < POOL_SIZE "write pool overflow";
  pool[pool_count].beat := beat;
  pool[pool_count].data.beat := beat;
  if speculative then
    pool[pool_count].data.seq := ARRIVING;
    pool[pool_count].committed := false;
    if isundefined(in_target) then
      undefine pool[pool_count].target;
      pool[pool_count].waiting := false;
    else
      pool[pool_count].target := in_target;
      pool[pool_count].waiting := true;
    end;
  else
    pool[pool_count].data.seq := seq;
    pool[pool_count].target := seq;
    pool[pool_count].waiting := true;
    pool[pool_count].committed := true;
  end;
  pool_count := pool_count + 1;
end;

procedure raise_highest(seq : seq_t);
var
  base : seq_t;
begin
  base := (release + SEQ_MOD - 1) % SEQ_MOD;
  if in_window(seq) & dist(base, seq) > dist(base, highest) then
    highest := seq;
  end;
end;

-- ============================================================================
-- Decode at beat 3
-- ============================================================================

-- Beats of the arriving flit carry ARRIVING until decode names them, and a
-- speculative write left in a slot that the flit does not own is garbage.
procedure settle_arriving(seq : seq_t; keep : boolean);
var
  i : 0 .. POOL_SIZE;
begin
  for s : slot_t do
    for b : beat_t do
      if !isundefined(sram[s][b].seq) then
        if sram[s][b].seq = ARRIVING then
          if keep & s = slot_of(seq) then
            sram[s][b].seq := seq;
          else
            undefine sram[s][b];
          end;
        end;
      end;
    end;
  end;

  i := 0;
  while i < pool_count do
    if pool[i].data.seq = ARRIVING then
      if !keep then
        pool_remove(i);
      elsif !isundefined(pool[i].target) & pool[i].target = seq then
        -- prediction held
        cover "speculative write kept" !pool[i].waiting;
        pool[i].data.seq := seq;
        pool[i].committed := true;
        if !pool[i].waiting then
          pool_remove(i);
        else
          i := i + 1;
        end;
      else
        -- written again from the pool
        cover "speculative write repeated" pool[i].beat = 0 & !pool[i].waiting;
        pool[i].data.seq := seq;
        pool[i].target := seq;
        pool[i].waiting := true;
        pool[i].committed := true;
        i := i + 1;
      end;
    else
      i := i + 1;
    end;
  end;
end;

procedure decode(kind : arrival_t; seq : seq_t);
var
  dup : boolean;
begin
  if kind = PAYLOAD & in_window(seq) then
    if DUP_ON_PENDING = 1 then
      dup := held(seq);
    else
      dup := present[slot_of(seq)];
    end;
    cover "duplicate of a committed, unwritten flit"
      dup & !present[slot_of(seq)];
  else
    dup := false;
  end;

  if kind = PAYLOAD & in_window(seq) & !dup then
    assert !pending[slot_of(seq)] "slot held by two flits";
    pending[slot_of(seq)] := true;
    settle_arriving(seq, true);
    pool_add(3, false, seq);
    raise_highest(seq);
  else
    settle_arriving(0, false);
    if kind = NOP then
      raise_highest(seq);
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "synchronized at 0"
begin
  undefine pool;
  pool_count := 0;
  in_beat := 0;
  undefine in_target;
  undefine sram;
  for i : slot_t do
    pending[i] := false;
    present[i] := false;
  end;
  release := 0;
  read_beat := 0;
  received := 0;
  highest := SEQ_MOD - 1;
  undefine highest_late;
  out_seq := 0;
  out_beat := 0;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

ruleset arrival : arrival_t; number : seq_t; credit : boolean do
  rule "cycle"
    (arrival = IDLE | (arrival = BEAT) = (in_beat < 3))
    & (number = 0 | arrival = PAYLOAD | arrival = NOP)
  ==>
  var
    read_slot  : slot_t;
    read_bank  : bank_t;
    read_wants : boolean;
    read_go    : boolean;
    oldest     : 0 .. POOL_SIZE;
    queued     : 0 .. POOL_SIZE;
    grant      : 0 .. POOL_SIZE;
    slot       : slot_t;
    start      : entry_t;
    guess      : seq_t;
  begin
    -- release decision
    read_slot := slot_of(release);
    read_bank := bank_of(release);
    read_wants := present[read_slot] & credit;

    -- committed beats waiting, and the oldest writable beat
    queued := 0;
    oldest := POOL_SIZE;
    for i : 0 .. POOL_SIZE - 1 do
      if i < pool_count then
        if writable(pool[i]) then
          if oldest = POOL_SIZE then
            oldest := i;
          end;
          if pool[i].committed then
            queued := queued + 1;
          end;
        end;
      end;
    end;

    -- bank grant: the read has priority unless the override holds
    read_go := read_wants;
    if OVERRIDE = 1 & read_wants & queued >= THRESHOLD
       & oldest < POOL_SIZE then
      if bank_of(pool[oldest].target) = read_bank then
        cover "override takes the bank from the read" true;
        read_go := false;
      end;
    end;
    grant := POOL_SIZE;
    for i : 0 .. POOL_SIZE - 1 do
      if grant = POOL_SIZE & i < pool_count then
        if writable(pool[i]) then
          if !read_go | bank_of(pool[i].target) != read_bank then
            grant := i;
          end;
        end;
      end;
    end;

    -- read
    if read_go then
      for i : 0 .. POOL_SIZE - 1 do
        if i < pool_count then
          if writable(pool[i]) then
            assert !(pool[i].target = release & pool[i].beat = read_beat)
              "read of a beat still in the pool";
          end;
        end;
      end;
      assert !isundefined(sram[read_slot][read_beat].seq)
             & sram[read_slot][read_beat].seq = out_seq
             & sram[read_slot][read_beat].beat = out_beat
        "read returns the wrong beat";
      if out_beat = BEATS - 1 then
        out_seq := (out_seq + 1) % SEQ_MOD;
      end;
      out_beat := (out_beat + 1) % BEATS;
      if read_beat = BEATS - 1 then
        pending[read_slot] := false;
        present[read_slot] := false;
        for b : beat_t do
          undefine sram[read_slot][b];
        end;
        release := (release + 1) % SEQ_MOD;
        read_beat := 0;
      else
        read_beat := read_beat + 1;
      end;
    end;

    -- pool write
    if grant < POOL_SIZE then
      start := pool[grant];
      slot := slot_of(start.target);
      if start.committed then
        assert pending[slot] & !present[slot] "write to a slot not owned";
      else
        assert !held(start.target) "speculative write into a held slot";
      end;
      sram[slot][start.beat] := start.data;
      if start.committed then
        pool_remove(grant);
        if start.beat = BEATS - 1 then
          present[slot] := true;
        end;
      else
        pool[grant].waiting := false;
      end;
    end;

    -- received pointer, one slot a cycle
    if received != (highest + 1) % SEQ_MOD & held(received) then
      received := (received + 1) % SEQ_MOD;
    end;

    -- arrival
    if arrival = BEAT then
      if in_beat = 0 then
        if TARGET_BYPASS = 1 | isundefined(highest_late) then
          guess := (highest + 1) % SEQ_MOD;
        else
          guess := (highest_late + 1) % SEQ_MOD;
        end;
        if in_window(guess) then
          in_target := guess;
        else
          undefine in_target;
        end;
      end;
      pool_add(in_beat, true, 0);
      in_beat := in_beat + 1;
    elsif arrival != IDLE then
      if TARGET_BYPASS = 0 then
        highest_late := highest;
      end;
      decode(arrival, number);
      in_beat := 0;
      undefine in_target;
    elsif TARGET_BYPASS = 0 then
      highest_late := highest;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

cover "write pool full"
  pool_count = POOL_SIZE;

cover "window full"
  forall i : slot_t do pending[i] end;

invariant "pointer order"
  dist(release, received) <= WINDOW
  & dist(release, received) <= dist(release, (highest + 1) % SEQ_MOD)
  & dist(release, (highest + 1) % SEQ_MOD) <= WINDOW;

invariant "present implies pending"
  forall i : slot_t do present[i] -> pending[i] end;

invariant "pending flits lie between release and highest"
  forall i : slot_t do
    pending[i] ->
      dist(release, seq_of_slot(i)) < dist(release, (highest + 1) % SEQ_MOD)
  end;

invariant "received slots are held"
  forall i : slot_t do
    dist(release, seq_of_slot(i)) < dist(release, received)
      -> pending[i]
  end;

invariant "no stale presence bit"
  forall i : slot_t do
    present[i] ->
      forall b : beat_t do
        !isundefined(sram[i][b].seq)
        & sram[i][b].seq = seq_of_slot(i) & sram[i][b].beat = b
      end
  end;

invariant "committed beats belong to owned slots"
  forall i : 0 .. POOL_SIZE - 1 do
    i < pool_count ->
      (pool[i].committed ->
         (pool[i].waiting & pool[i].data.seq = pool[i].target
          & pending[slot_of(pool[i].target)]
          & !present[slot_of(pool[i].target)]
          & seq_of_slot(slot_of(pool[i].target)) = pool[i].target))
  end;

liveness "pipeline drains"
  pool_count = 0 & in_beat = 0
  & forall i : slot_t do !pending[i] end;
