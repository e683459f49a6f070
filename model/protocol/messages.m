const
  NET_COUNT: 2;                 -- one net a lane
  WORDS_PER_DELTA: 2;           -- across both engines
  RETURNS_PER_DELTA: 2;
  FIFO_DEPTH: 2;                -- words a lane holds
  CREDIT_LIMIT: 2;              -- gate-side port 0, outbound
  INBOUND_DEPTH: 4;
  ID_COUNT: 4;

  -- VARIANTS (all false is the specified design)
  STEER_BY_PORT: false;         -- words go to the lane of their port, not of their net
  SENT_NOT_RESAMPLED: false;    -- seq_sent seen for one delta also counts for the next
  GATE_KEEPS_OUTBOUND: false;   -- link reset leaves the gate array's outbound buffer and credits
  GATE_KEEPS_INBOUND: false;    -- link reset leaves the gate array's inbound credits
  GATE_CREDITS_AFTER_DONE: false; -- gate array frees its buffer only when the delta is done

type
  Net: 0..NET_COUNT-1;
  Port: 0..1;
  Id: 0..ID_COUNT-1;
  Delta: 0..3;
  BitIndex: 0..1;

  Word: record
    net: Net;
    id: Id;
    bits: 1..2;
    delta: Delta;
  end;

  Bit: record
    net: Net;
    id: Id;
    index: BitIndex;
    last: boolean;
  end;

  Lane: record
    count: 0..FIFO_DEPTH;
    entry: array [0..FIFO_DEPTH-1] of Word;
  end;

  Group: record
    valid: boolean;
    word: Word;
  end;

var
  -- sequencer
  seq: enum { SEQ_READY, SEQ_GRANT, SEQ_WAIT };
  seq_delta: Delta;
  seq_sent: boolean;
  words_sent: 0..WORDS_PER_DELTA;
  engines_finished: boolean;

  -- word ports, valid held by the engines
  word_in: array [Port] of record valid: boolean; word: Word; end;
  returned_words: 0..INBOUND_DEPTH;     -- reassembled words on their way to the engines

  -- bridge
  bridge: enum { BRIDGE_RESET, BRIDGE_SWEEP, BRIDGE_ACTIVE };
  initial_credits: 0..INBOUND_DEPTH;
  grant_open: boolean;
  have_base: boolean;
  granted: Delta;
  sent_seen: boolean;
  done_sent: boolean;
  lane: array [Net] of Lane;
  group: array [Net] of Group;
  outstanding: 0..CREDIT_LIMIT;
  inbound: 0..INBOUND_DEPTH;
  egress: 0..INBOUND_DEPTH;

  -- gate array and the wires between
  gate_buffer: record count: 0..CREDIT_LIMIT; entry: array [0..CREDIT_LIMIT-1] of Bit; end;
  credit_wire: 0..CREDIT_LIMIT;         -- outbound credits on their way back
  gate_credit: 0..INBOUND_DEPTH;        -- inbound credits the gate array holds
  inbound_credit_wire: 0..INBOUND_DEPTH;
  return_wire: 0..INBOUND_DEPTH;
  returns_left: 0..RETURNS_PER_DELTA;
  gate_evaluated: boolean;

  -- checker
  next_id: array [Net] of Id;
  expect_id: array [Net] of Id;
  expect_index: array [Net] of BitIndex;
  in_flight: array [Net] of 0..ID_COUNT;
  resets_enabled: boolean;


-- HELPERS

function lane_of(w: Word; p: Port): Net;
begin
  if STEER_BY_PORT then return p; end;
  return w.net;
end;

function holds_delta(d: Delta): boolean;
begin
  for n: Net do
    for i: 0..FIFO_DEPTH-1 do
      if i < lane[n].count then
        if lane[n].entry[i].delta = d then return true; end;
      end;
    end;
    if group[n].valid then
      if group[n].word.delta = d then return true; end;
    end;
  end;
  return false;
end;

function bridge_idle(): boolean;
begin
  return bridge = BRIDGE_ACTIVE & !holds_delta(granted) & inbound = 0 & egress = 0;
end;

function gate_drained(): boolean;
begin
  return gate_buffer.count = 0 & credit_wire = 0 & returns_left = 0 & return_wire = 0
         & returned_words = 0;
end;

procedure flush_bridge();
begin
  grant_open := false;
  have_base := false;
  undefine granted;
  sent_seen := false;
  done_sent := false;
  for n: Net do
    undefine lane[n];
    lane[n].count := 0;
    undefine group[n];
    group[n].valid := false;
  end;
  outstanding := 0;
  inbound := 0;
  egress := 0;
  initial_credits := 0;
end;


-- SEQUENCER

rule "sequencer grants the next delta"
  seq = SEQ_READY & bridge_idle() & gate_drained() & !grant_open
==>
begin
  seq_delta := (seq_delta + 1) % 4;
  seq := SEQ_GRANT;
  words_sent := 0;
  engines_finished := false;
  gate_evaluated := false;
end;

-- seq_sent falls in the cycle of the grant handshake.
rule "grant handshake"
  seq = SEQ_GRANT & bridge = BRIDGE_ACTIVE & !grant_open
==>
begin
  seq_sent := false;
  seq := SEQ_WAIT;
  grant_open := true;
  have_base := true;
  granted := seq_delta;
  if !SENT_NOT_RESAMPLED then sent_seen := false; end;
end;

rule "grant while a grant is open"
  seq = SEQ_GRANT & bridge = BRIDGE_ACTIVE & grant_open
==>
begin
  error "grant offered while the bridge holds an open grant";
end;

rule "sequencer raises seq_sent"
  seq = SEQ_WAIT & engines_finished & !seq_sent
  & !word_in[0].valid & !word_in[1].valid
==>
begin
  seq_sent := true;
end;

rule "bridge samples seq_sent"
  bridge = BRIDGE_ACTIVE & grant_open & seq_sent & !sent_seen
==>
begin
  sent_seen := true;
end;

rule "bridge reports done"
  bridge = BRIDGE_ACTIVE & grant_open & sent_seen & !done_sent & !holds_delta(granted)
==>
begin
  done_sent := true;
end;

rule "done handshake"
  done_sent
==>
begin
  assert seq = SEQ_WAIT & granted = seq_delta "done for a delta that is not the open one";
  for p: Port do
    if word_in[p].valid then
      assert word_in[p].word.delta != granted "done while an event of the delta waits at a word port";
    end;
  end;
  assert !holds_delta(granted) "done while an event of the delta is held";
  done_sent := false;
  grant_open := false;
  seq := SEQ_READY;
  returns_left := 0;
end;


-- ENGINES

ruleset p: Port; n: Net; bits: 1..2 do
  rule "engine offers a word"
    seq != SEQ_READY & !engines_finished & words_sent < WORDS_PER_DELTA & !word_in[p].valid
  ==>
  begin
    word_in[p].valid := true;
    word_in[p].word.net := n;
    word_in[p].word.bits := bits;
    word_in[p].word.delta := seq_delta;
    undefine word_in[p].word.id;
    words_sent := words_sent + 1;
  end;
end;

rule "engines finish the delta"
  seq = SEQ_WAIT & !engines_finished
==>
begin
  engines_finished := true;
end;

rule "engine takes a reassembled word"
  returned_words > 0
==>
begin
  returned_words := returned_words - 1;
end;


-- BRIDGE OUTBOUND

ruleset p: Port do
  rule "word handshake"
    bridge = BRIDGE_ACTIVE & have_base & word_in[p].valid
    & lane[lane_of(word_in[p].word, p)].count < FIFO_DEPTH
  ==>
  var l: Net;
  begin
    l := lane_of(word_in[p].word, p);
    word_in[p].word.id := next_id[word_in[p].word.net];
    next_id[word_in[p].word.net] := (next_id[word_in[p].word.net] + 1) % ID_COUNT;
    assert in_flight[word_in[p].word.net] < ID_COUNT "identifier space too small";
    in_flight[word_in[p].word.net] := in_flight[word_in[p].word.net] + 1;
    lane[l].entry[lane[l].count] := word_in[p].word;
    lane[l].count := lane[l].count + 1;
    undefine word_in[p];
    word_in[p].valid := false;
  end;
end;

ruleset l: Net do
  rule "lane pops its granted word"
    bridge = BRIDGE_ACTIVE & grant_open & lane[l].count > 0 & !group[l].valid
    & lane[l].entry[0].delta = granted
  ==>
  begin
    group[l].valid := true;
    group[l].word := lane[l].entry[0];
    for i: 0..FIFO_DEPTH-2 do
      if i + 1 < lane[l].count then
        lane[l].entry[i] := lane[l].entry[i + 1];
      else
        undefine lane[l].entry[i];
      end;
    end;
    undefine lane[l].entry[FIFO_DEPTH-1];
    lane[l].count := lane[l].count - 1;
  end;

  -- A group goes out whole, and only when the free credit covers it.
  rule "crossbar grants a group"
    bridge = BRIDGE_ACTIVE & group[l].valid
    & outstanding + group[l].word.bits <= CREDIT_LIMIT
  ==>
  var w: Word;
  begin
    w := group[l].word;
    for i: 0..1 do
      if i < w.bits then
        assert gate_buffer.count < CREDIT_LIMIT "outbound credit overrun at the gate array";
        gate_buffer.entry[gate_buffer.count].net := w.net;
        gate_buffer.entry[gate_buffer.count].id := w.id;
        gate_buffer.entry[gate_buffer.count].index := i;
        gate_buffer.entry[gate_buffer.count].last := (i + 1 = w.bits);
        gate_buffer.count := gate_buffer.count + 1;
      end;
    end;
    outstanding := outstanding + w.bits;
    undefine group[l];
    group[l].valid := false;
  end;
end;

rule "bridge takes an outbound credit"
  credit_wire > 0
==>
begin
  if bridge = BRIDGE_ACTIVE then
    assert outstanding > 0 "credit returned with nothing outstanding";
    outstanding := outstanding - 1;
  end;
  credit_wire := credit_wire - 1;
end;


-- GATE ARRAY

rule "gate array consumes a bit event"
  gate_buffer.count > 0
  & (!GATE_CREDITS_AFTER_DONE | seq = SEQ_READY)
==>
var b: Bit;
begin
  b := gate_buffer.entry[0];
  assert b.id = expect_id[b.net] & b.index = expect_index[b.net]
    "bit event lost, repeated or out of order for its net";
  if b.last then
    expect_id[b.net] := (expect_id[b.net] + 1) % ID_COUNT;
    expect_index[b.net] := 0;
    in_flight[b.net] := in_flight[b.net] - 1;
  else
    expect_index[b.net] := 1;
  end;
  for i: 0..CREDIT_LIMIT-2 do
    if i + 1 < gate_buffer.count then
      gate_buffer.entry[i] := gate_buffer.entry[i + 1];
    else
      undefine gate_buffer.entry[i];
    end;
  end;
  undefine gate_buffer.entry[CREDIT_LIMIT-1];
  gate_buffer.count := gate_buffer.count - 1;
  assert credit_wire < CREDIT_LIMIT "more outbound credits than the limit";
  credit_wire := credit_wire + 1;
end;

ruleset r: 0..RETURNS_PER_DELTA do
  rule "gate array evaluates the done delta"
    seq = SEQ_READY & !gate_evaluated & gate_buffer.count = 0
  ==>
  begin
    returns_left := r;
    gate_evaluated := true;
  end;
end;

rule "gate array returns a bit event"
  returns_left > 0 & gate_credit > 0
==>
begin
  gate_credit := gate_credit - 1;
  returns_left := returns_left - 1;
  return_wire := return_wire + 1;
end;

rule "gate array takes an inbound credit"
  inbound_credit_wire > 0
==>
begin
  assert gate_credit < INBOUND_DEPTH "inbound credits above the buffer depth";
  gate_credit := gate_credit + 1;
  inbound_credit_wire := inbound_credit_wire - 1;
end;


-- BRIDGE RETURN PATH

rule "returning bit event arrives"
  return_wire > 0
==>
begin
  return_wire := return_wire - 1;
  if bridge = BRIDGE_ACTIVE then
    assert inbound < INBOUND_DEPTH "inbound buffer overrun";
    inbound := inbound + 1;
  end;
end;

-- The reassembler is folded into the egress count: a run becomes a word.
rule "inbound entry leaves, credit returned"
  bridge = BRIDGE_ACTIVE & inbound > 0 & egress < INBOUND_DEPTH
==>
begin
  inbound := inbound - 1;
  egress := egress + 1;
  inbound_credit_wire := inbound_credit_wire + 1;
end;

rule "egress hands a word to the engines"
  bridge = BRIDGE_ACTIVE & egress > 0 & returned_words < INBOUND_DEPTH
==>
begin
  egress := egress - 1;
  returned_words := returned_words + 1;
end;

rule "bridge sends an initial inbound credit"
  bridge = BRIDGE_ACTIVE & initial_credits > 0
==>
begin
  initial_credits := initial_credits - 1;
  inbound_credit_wire := inbound_credit_wire + 1;
end;


-- CORE RESET AND SWEEP

-- The link reset reaches the bridge, the gate array's side of the ports and
-- the sequencer's state for this bridge. Words already taken are lost, so
-- the checker expects the next identifier after them.
rule "core reset"
  resets_enabled
==>
begin
  bridge := BRIDGE_RESET;
  flush_bridge();
  if !GATE_KEEPS_OUTBOUND then
    undefine gate_buffer;
    gate_buffer.count := 0;
    credit_wire := 0;
  end;
  if !GATE_KEEPS_INBOUND then
    gate_credit := 0;
    inbound_credit_wire := 0;
  end;
  return_wire := 0;
  returns_left := 0;
  egress := 0;
  if seq = SEQ_WAIT then seq := SEQ_GRANT; end;
  for n: Net do
    if !GATE_KEEPS_OUTBOUND then
      expect_id[n] := next_id[n];
      expect_index[n] := 0;
      in_flight[n] := 0;
    end;
  end;
end;

-- Progress is checked from states that take no further reset, else a reset
-- would always reach the idle sequencer.
rule "no further resets"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

rule "reset ends, sweep runs"
  bridge = BRIDGE_RESET
==>
begin
  bridge := BRIDGE_SWEEP;
end;

rule "sweep ends"
  bridge = BRIDGE_SWEEP
==>
begin
  bridge := BRIDGE_ACTIVE;
  initial_credits := INBOUND_DEPTH;
end;


startstate "after core reset"
begin
  seq := SEQ_READY;
  seq_delta := 0;
  seq_sent := true;
  words_sent := 0;
  engines_finished := true;
  for p: Port do
    undefine word_in[p];
    word_in[p].valid := false;
  end;
  returned_words := 0;
  bridge := BRIDGE_RESET;
  flush_bridge();
  undefine gate_buffer;
  gate_buffer.count := 0;
  credit_wire := 0;
  gate_credit := 0;
  inbound_credit_wire := 0;
  return_wire := 0;
  returns_left := 0;
  gate_evaluated := true;
  for n: Net do
    next_id[n] := 0;
    expect_id[n] := 0;
    expect_index[n] := 0;
    in_flight[n] := 0;
  end;
  resets_enabled := true;
end;


-- PROPERTIES

invariant "outbound credits balance"
  bridge != BRIDGE_ACTIVE | outstanding = gate_buffer.count + credit_wire;

invariant "inbound credits balance"
  bridge != BRIDGE_ACTIVE
  | gate_credit + inbound_credit_wire + return_wire + inbound + initial_credits = INBOUND_DEPTH;

liveness "every granted delta is reported done"
  seq = SEQ_READY;

liveness "every word taken reaches the gate array"
  in_flight[0] = 0 & in_flight[1] = 0;
