const
  LANE_COUNT: 2;
  BUCKET_COUNT: 4;
  FIFO_DEPTH: 2;
  REGION_ROWS: 2;
  HELD_LIMIT: 4;                -- events held at once, ingress and queue
  DRAIN_CYCLES: 40;
  BASE: 0;                      -- buckets are numbered from the window base

  -- VARIANTS (all false is the specified design)
  AGE_AS_WRITTEN: false;        -- first = port 1 only when head 1 waited and head 0 is new
  PORT0_ALWAYS_FIRST: false;
  SAME_BUCKET_BY_INDEX: false;  -- a beyond-window head also blocks the other port on delta[1:0]
  LATE_INTO_DONE_BUCKET: false; -- a late head between done and its handshake joins the done bucket
  REFILL_IGNORES_ROOM: false;   -- refill issued into a full FIFO

  LATE_EVENTS: true;            -- engines may break the seq_sent promise

type
  Lane: 0..LANE_COUNT-1;
  Bucket: 0..BUCKET_COUNT-1;
  Port: 0..1;
  Offset: -1..4;                -- delta stamp minus the window base, saturated
  Choice: 0..12;                -- 0 idle, 1..4 lane 1, 5..8 lane 0, 9..12 lane 0 watched
  Mark: enum { PLAIN, MARK_A, MARK_B };
  Watch: enum { WATCH_IDLE, WATCH_A, WATCH_AB, WATCH_B };

  Held: record
    valid: boolean;
    lane: Lane;
    offset: Offset;
    mark: Mark;
    ahead: 0..2;                -- port 1 entries accepted before this one (port 0 only)
  end;

  Fifo: record
    count: 0..FIFO_DEPTH;
    entry: array [0..FIFO_DEPTH-1] of Mark;
  end;

  Region: record
    count: 0..REGION_ROWS;      -- includes a row whose refill is in flight
    read_pointer: 0..REGION_ROWS-1;
    write_pointer: 0..REGION_ROWS-1;
    row: array [0..REGION_ROWS-1] of Mark;
  end;

  Refill: record
    valid: boolean;
    lane: Lane;
    bucket: Bucket;
    mark: Mark;
  end;

var
  head: array [Port] of Held;
  skid: array [Port] of Held;
  waited: array [Port] of boolean;
  ready: array [Port] of boolean;

  fifo: array [Lane] of array [Bucket] of Fifo;
  region: array [Lane] of array [Bucket] of Region;
  refill: Refill;
  refill_last: Lane;

  have_base: boolean;
  grant_open: boolean;
  grant_fresh: boolean;
  done_valid: boolean;
  sent: boolean;                -- seq_sent as registered

  watch: Watch;                 -- two watched events of lane 0, A accepted before B
  watch_offset: Offset;         -- stamp of A

  -- derived from the rest of the state, kept to make the guards cheap
  free: 0..HELD_LIMIT;
  offer_ok: array [Port] of array [Choice] of boolean;
  pop_ok: array [Lane] of boolean;
  act_ok: boolean;


-- CHOICE DECODE

function choice_lane(c: Choice): Lane;
begin
  if c <= 4 then return 1; else return 0; end;
end;

function choice_offset(c: Choice): Offset;
var k: 0..3;
begin
  k := (c - 1) % 4;
  if k = 0 then return -1;
  elsif k = 1 then return 0;
  elsif k = 2 then return 1;
  else return 4;
  end;
end;

function choice_watched(c: Choice): boolean;
begin
  return c >= 9;
end;


-- HELPERS

function newest_offset(p: Port): Offset;
begin
  if skid[p].valid then return skid[p].offset;
  elsif head[p].valid then return head[p].offset;
  else return -1;
  end;
end;

function held_count(p: Port): 0..2;
var n: 0..2;
begin
  n := 0;
  if head[p].valid then n := n + 1; end;
  if skid[p].valid then n := n + 1; end;
  return n;
end;

function refill_to(l: Lane; b: Bucket): boolean;
begin
  return refill.valid & refill.lane = l & refill.bucket = b;
end;

function bucket_empty(b: Bucket): boolean;
begin
  for l: Lane do
    if fifo[l][b].count > 0 | region[l][b].count > 0 | refill_to(l, b) then
      return false;
    end;
  end;
  return true;
end;

function mark_copies(m: Mark): 0..10;
var n: 0..10;
begin
  n := 0;
  for p: Port do
    if head[p].valid & head[p].mark = m then n := n + 1; end;
    if skid[p].valid & skid[p].mark = m then n := n + 1; end;
  end;
  for l: Lane do
    for b: Bucket do
      for i: 0..FIFO_DEPTH-1 do
        if i < fifo[l][b].count then
          if fifo[l][b].entry[i] = m then n := n + 1; end;
        end;
      end;
      for r: 0..REGION_ROWS-1 do
        if !isundefined(region[l][b].row[r]) then
          if region[l][b].row[r] = m then n := n + 1; end;
        end;
      end;
    end;
  end;
  if refill.valid & refill.mark = m then n := n + 1; end;
  return n;
end;

-- The bucket that a head is written into, or false when it must wait.
-- Between done and its handshake, the oldest open bucket is the next one.
function target(h: Held; var b: Bucket): boolean;
begin
  if !LATE_INTO_DONE_BUCKET & done_valid & h.offset <= 0 then
    b := (BASE + 1) % BUCKET_COUNT;
    return true;
  elsif h.offset < 0 then
    b := BASE;
    return true;
  elsif h.offset < BUCKET_COUNT then
    b := (BASE + h.offset) % BUCKET_COUNT;
    return true;
  else
    return false;
  end;
end;

function bucket_index(h: Held): Bucket;
begin
  if h.offset < 0 then return BASE; end;
  return (BASE + h.offset) % BUCKET_COUNT;
end;

function same_bucket(a: Held; b: Held): boolean;
var ba, bb: Bucket;
begin
  if a.lane != b.lane then return false; end;
  if SAME_BUCKET_BY_INDEX then
    return bucket_index(a) = bucket_index(b);
  end;
  if !target(a, ba) | !target(b, bb) then return false; end;
  return ba = bb;
end;

-- An older event in the skid entry of the first port keeps the other head
-- out of its lane and bucket. Port 0 entries carry the order.
function older_skid_blocks(first: Port): boolean;
begin
  if AGE_AS_WRITTEN | PORT0_ALWAYS_FIRST then return false; end;
  if first = 0 then
    return head[1].valid & skid[0].valid & skid[0].ahead = 0 & same_bucket(skid[0], head[1]);
  end;
  return head[0].valid & skid[1].valid & head[0].ahead = 2 & same_bucket(skid[1], head[0]);
end;

procedure fifo_push(var f: Fifo; m: Mark);
begin
  if f.count < FIFO_DEPTH then
    f.entry[f.count] := m;
    f.count := f.count + 1;
  end;
end;

procedure fifo_pop(var f: Fifo; var m: Mark);
begin
  m := f.entry[0];
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    else
      undefine f.entry[i];
    end;
  end;
  f.count := f.count - 1;
end;

procedure shift_held(var h: Held);
begin
  if h.valid & h.offset > -1 then h.offset := h.offset - 1; end;
end;


-- LEGAL INPUTS

-- Engine stamps never fall on a port while older events are held there.
-- Without late events, nothing at or before the granted delta is offered
-- once seq_sent is up, nor before the current grant.
function offer_legal(p: Port; c: Choice; raise: boolean): boolean;
var offset: Offset;
begin
  if c = 0 then return true; end;
  if !ready[p] then return false; end;
  offset := choice_offset(c);
  -- lane 1 only competes for the ports, the spill slot and the refill turn
  if choice_lane(c) = 1 & (offset = -1 | offset = 1) then return false; end;
  if (head[p].valid | skid[p].valid) & offset < newest_offset(p) then return false; end;
  if !LATE_EVENTS then
    if offset < 0 then return false; end;
    if grant_open & (sent | raise) & offset < 1 then return false; end;
  end;
  return true;
end;

function watch_legal(c0: Choice; c1: Choice): boolean;
begin
  if choice_watched(c0) & choice_watched(c1) then
    return watch = WATCH_IDLE & choice_offset(c1) >= choice_offset(c0);
  elsif choice_watched(c0) | choice_watched(c1) then
    if watch = WATCH_IDLE then return true; end;
    if watch = WATCH_A then
      if choice_watched(c0) then return choice_offset(c0) >= watch_offset; end;
      return choice_offset(c1) >= watch_offset;
    end;
    return false;
  end;
  return true;
end;

function held_total(): 0..40;
var n: 0..40;
begin
  n := held_count(0) + held_count(1);
  for l: Lane do
    for b: Bucket do
      n := n + fifo[l][b].count + region[l][b].count;
    end;
  end;
  return n;
end;

function pop_legal(pop0: boolean; pop1: boolean): boolean;
begin
  if pop0 & !(grant_open & fifo[0][BASE].count > 0) then return false; end;
  if pop1 & !(grant_open & fifo[1][BASE].count > 0) then return false; end;
  return true;
end;

-- One sequencer action a cycle: the first grant or the next, the done
-- handshake, or seq_sent rising.
function act_legal(act: boolean): boolean;
begin
  if !act then return true; end;
  return !grant_open | done_valid | (grant_open & !sent);
end;


procedure refresh();
begin
  free := HELD_LIMIT - held_total();
  for q: Port do
    for c: Choice do
      offer_ok[q][c] := offer_legal(q, c, false) & (c = 0 | free >= 1);
    end;
  end;
  pop_ok[0] := pop_legal(true, false);
  pop_ok[1] := pop_legal(false, true);
  act_ok := act_legal(true);
end;


-- CYCLE

procedure cycle(c0: Choice; c1: Choice; pop0: boolean; pop1: boolean; act: boolean);
var
  offer: array [Port] of Held;
  store: array [Port] of 0..2;            -- 0 waits, 1 FIFO, 2 spill
  tb: array [Port] of Bucket;
  first, p: Port;
  spill_used: boolean;
  room: 0..FIFO_DEPTH+1;
  grant_now, done_now, raise_now, g_empty, issue, level: boolean;
  pop: array [Lane] of boolean;
  popped: Mark;
  issue_lane, l: Lane;
  b: Bucket;
  taken_1: boolean;
  spare_fifo: Fifo;
  spare_region: Region;
begin
  grant_now := act & !grant_open;
  done_now := act & done_valid;
  raise_now := act & grant_open & !done_valid & !sent;

  -- DECISIONS ON THE REGISTERS OF THIS CYCLE

  -- done
  g_empty := bucket_empty(BASE);
  for q: Port do
    if head[q].valid & head[q].offset <= 0 then g_empty := false; end;
    if skid[q].valid & skid[q].offset <= 0 then g_empty := false; end;
  end;

  -- select, only the base bucket is at or before the granted delta
  for k: Lane do
    pop[k] := grant_open & fifo[k][BASE].count > 0 & ((k = 0 & pop0) | (k = 1 & pop1));
  end;

  -- refill, round robin over lanes of the issuing bucket
  issue := false;
  issue_lane := 0;
  if grant_open then
    for step: 1..LANE_COUNT do
      l := (refill_last + step) % LANE_COUNT;
      if !issue & region[l][BASE].count > 0 & !refill_to(l, BASE)
         & (REFILL_IGNORES_ROOM | fifo[l][BASE].count < FIFO_DEPTH) then
        issue := true;
        issue_lane := l;
      end;
    end;
  end;

  -- ingress order between the ports
  if PORT0_ALWAYS_FIRST then
    first := 0;
  elsif AGE_AS_WRITTEN then
    if head[1].valid & waited[1] & !waited[0] then first := 1; else first := 0; end;
  else
    if head[0].valid & head[0].ahead > 0 then first := 1; else first := 0; end;
  end;

  -- bucket store, first port then the other
  spill_used := false;
  for n: 0..1 do
    if n = 0 then p := first; else p := 1 - first; end;
    store[p] := 0;
    if head[p].valid then
      if !target(head[p], b) then
        store[p] := 0;
      elsif n = 1 & head[first].valid & store[first] = 0 & same_bucket(head[first], head[p]) then
        store[p] := 0;
      elsif n = 1 & older_skid_blocks(first) then
        store[p] := 0;
      else
        l := head[p].lane;
        tb[p] := b;
        -- room counts earlier writes of this cycle and never a pop of this cycle
        room := fifo[l][b].count;
        if n = 1 & store[first] = 1 & head[first].lane = l & tb[first] = b then
          room := room + 1;
        end;
        if region[l][b].count = 0 & !refill_to(l, b) & room < FIFO_DEPTH then
          store[p] := 1;
        elsif region[l][b].count < REGION_ROWS & !spill_used then
          store[p] := 2;
          spill_used := true;
        end;
      end;
    end;
  end;

  -- UPDATES AT THE END OF THE CYCLE

  -- pops and the order check on the watched pair
  for k: Lane do
    if pop[k] then
      fifo_pop(fifo[k][BASE], popped);
      if popped = MARK_A then
        assert watch = WATCH_A | watch = WATCH_AB "watched event A popped twice";
        if watch = WATCH_AB then watch := WATCH_B; else watch := WATCH_IDLE; undefine watch_offset; end;
      elsif popped = MARK_B then
        assert watch = WATCH_B "event B popped before event A of the same net";
        watch := WATCH_IDLE;
        undefine watch_offset;
      end;
    end;
  end;

  -- refill landing, issued last cycle
  if refill.valid then
    fifo_push(fifo[refill.lane][refill.bucket], refill.mark);
    region[refill.lane][refill.bucket].count := region[refill.lane][refill.bucket].count - 1;
  end;
  undefine refill;
  refill.valid := false;

  -- refill issue, the row goes out of the macro and lands next cycle
  if issue then
    refill.valid := true;
    refill.lane := issue_lane;
    refill.bucket := BASE;
    refill.mark := region[issue_lane][BASE].row[region[issue_lane][BASE].read_pointer];
    undefine region[issue_lane][BASE].row[region[issue_lane][BASE].read_pointer];
    region[issue_lane][BASE].read_pointer := (region[issue_lane][BASE].read_pointer + 1) % REGION_ROWS;
    refill_last := issue_lane;
  end;

  -- stores
  for n: 0..1 do
    if n = 0 then p := first; else p := 1 - first; end;
    if store[p] != 0 then
      l := head[p].lane;
      b := tb[p];
      if store[p] = 1 then
        assert fifo[l][b].count < FIFO_DEPTH "direct write into a full FIFO";
        fifo_push(fifo[l][b], head[p].mark);
      else
        region[l][b].row[region[l][b].write_pointer] := head[p].mark;
        region[l][b].write_pointer := (region[l][b].write_pointer + 1) % REGION_ROWS;
        region[l][b].count := region[l][b].count + 1;
      end;
    end;
  end;

  -- An empty region restarts at row 0. Only the distance between the
  -- pointers matters, and this halves the states.
  for k: Lane do
    for c: Bucket do
      if region[k][c].count = 0 then
        region[k][c].read_pointer := 0;
        region[k][c].write_pointer := 0;
      end;
    end;
  end;

  -- offers and the watched pair
  for q: Port do
    undefine offer[q];
    offer[q].valid := false;
  end;
  if c0 != 0 then
    offer[0].valid := true;
    offer[0].lane := choice_lane(c0);
    offer[0].offset := choice_offset(c0);
    offer[0].mark := PLAIN;
  end;
  if c1 != 0 then
    offer[1].valid := true;
    offer[1].lane := choice_lane(c1);
    offer[1].offset := choice_offset(c1);
    offer[1].mark := PLAIN;
  end;
  for q: Port do
    if offer[q].valid & ((q = 0 & choice_watched(c0)) | (q = 1 & choice_watched(c1))) then
      if watch = WATCH_IDLE then
        offer[q].mark := MARK_A;
        watch := WATCH_A;
        watch_offset := offer[q].offset;
      elsif watch = WATCH_A then
        offer[q].mark := MARK_B;
        watch := WATCH_AB;
        undefine watch_offset;
      end;
    end;
  end;

  -- port 0 entries count the port 1 entries ahead of them
  taken_1 := head[1].valid & store[1] != 0;
  if !AGE_AS_WRITTEN & !PORT0_ALWAYS_FIRST & offer[0].valid then
    offer[0].ahead := held_count(1);
    if taken_1 then offer[0].ahead := offer[0].ahead - 1; end;
  end;
  if !AGE_AS_WRITTEN & !PORT0_ALWAYS_FIRST & taken_1 then
    if head[0].valid & head[0].ahead > 0 then head[0].ahead := head[0].ahead - 1; end;
    if skid[0].valid & skid[0].ahead > 0 then skid[0].ahead := skid[0].ahead - 1; end;
  end;

  -- head and skid registers
  for q: Port do
    if offer[q].valid then
      assert !skid[q].valid "handshake while the skid entry is full";
    end;
    if !head[q].valid | store[q] != 0 then
      waited[q] := false;
      if skid[q].valid then
        head[q] := skid[q];
      else
        head[q] := offer[q];
      end;
      undefine skid[q];
      skid[q].valid := false;
    else
      waited[q] := AGE_AS_WRITTEN;
      if offer[q].valid then skid[q] := offer[q]; end;
    end;
    if !head[q].valid then waited[q] := false; end;
  end;

  -- sequencer handshakes; seq_sent is low in a grant cycle
  if grant_now then
    have_base := true;
    grant_open := true;
  end;
  grant_fresh := grant_now;
  if !done_valid & grant_open & !grant_fresh & sent & g_empty & !grant_now then
    done_valid := true;
  end;
  level := !grant_now & (sent | raise_now);
  sent := level;

  for q: Port do
    ready[q] := have_base & !skid[q].valid;
  end;

  -- done handshake moves the window, after this cycle's writes used the old base
  if done_now then
    assert bucket_empty(BASE) "done reported while its bucket holds an event";
    done_valid := false;
    grant_open := false;
    -- Tables are kept relative to the window base, so the buckets rotate
    -- instead. No rule depends on the absolute bucket number.
    for k: Lane do
      spare_fifo := fifo[k][0];
      spare_region := region[k][0];
      for c: 0..BUCKET_COUNT-2 do
        fifo[k][c] := fifo[k][c + 1];
        region[k][c] := region[k][c + 1];
      end;
      fifo[k][BUCKET_COUNT-1] := spare_fifo;
      region[k][BUCKET_COUNT-1] := spare_region;
    end;
    for q: Port do
      shift_held(head[q]);
      shift_held(skid[q]);
    end;
    if !isundefined(watch_offset) then
      if watch_offset > -1 then watch_offset := watch_offset - 1; end;
    end;
  end;
end;


-- RULES

-- From any state, with no new events, every lane ready and a prompt
-- sequencer, everything held must leave and the grant must close.
function drained(): boolean;
begin
  return held_total() = 0 & !grant_open & watch = WATCH_IDLE;
end;

rule "drain"
  !drained()
==>
begin
  for i: 1..DRAIN_CYCLES do
    if !drained() then
      cycle(0, 0, pop_legal(true, false), pop_legal(false, true), act_legal(true));
    end;
  end;
  assert drained() "held events do not drain";
  refresh();
end;

ruleset c0: Choice; c1: Choice; pop0: boolean; pop1: boolean; act: boolean do
  rule "cycle"
    offer_ok[0][c0] & offer_ok[1][c1] & (!pop0 | pop_ok[0]) & (!pop1 | pop_ok[1]) & (!act | act_ok)
    & (c0 = 0 | c1 = 0 | free >= 2)
    & (LATE_EVENTS | !act | (offer_legal(0, c0, act_ok & grant_open & !sent)
                             & offer_legal(1, c1, act_ok & grant_open & !sent)))
    & watch_legal(c0, c1)
  ==>
  begin
    cycle(c0, c1, pop0, pop1, act);
    refresh();
  end;
end;

startstate "reset"
begin
  for p: Port do
    undefine head[p];
    head[p].valid := false;
    undefine skid[p];
    skid[p].valid := false;
    waited[p] := false;
    ready[p] := false;
  end;
  for l: Lane do
    for b: Bucket do
      undefine fifo[l][b];
      fifo[l][b].count := 0;
      undefine region[l][b];
      region[l][b].count := 0;
      region[l][b].read_pointer := 0;
      region[l][b].write_pointer := 0;
    end;
  end;
  undefine refill;
  refill.valid := false;
  refill_last := LANE_COUNT - 1;
  have_base := false;
  grant_open := false;
  grant_fresh := false;
  done_valid := false;
  sent := false;
  watch := WATCH_IDLE;
  undefine watch_offset;
  refresh();
end;


-- PROPERTIES

invariant "every held watched event is held exactly once"
  (watch = WATCH_A -> mark_copies(MARK_A) = 1)
  & (watch = WATCH_AB -> (mark_copies(MARK_A) = 1 & mark_copies(MARK_B) = 1))
  & (watch = WATCH_B -> mark_copies(MARK_B) = 1);

invariant "region pointers agree with the count"
  forall l: Lane do forall b: Bucket do
    (region[l][b].write_pointer - region[l][b].read_pointer + REGION_ROWS
      + (refill_to(l, b) ? 1 : 0)) % REGION_ROWS = region[l][b].count % REGION_ROWS
  end end;
