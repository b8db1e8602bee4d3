const
  K: 3;                    -- slots in the ring
  SEQ: 16;                 -- sequence numbers modulo SEQ
  HALF: 8;
  TARGET: 2;               -- jitter target in full slots
  STALE: 2;                -- old packets still delivered after the network settles
  BOUND: 10;               -- fresh packets within which the circuit must play one
  SKIPS: true;             -- depth adaptation may skip a turn
  CLEARS: true;            -- the circuit can be disabled and enabled again in mid-traffic

type
  seq_t: 0..SEQ-1;
  offset_t: -HALF..HALF-1;
  slot_t: 0..K-1;
  run_t: 0..K;             -- a packet taken by the playout can carry the run to K
  count_t: 0..BOUND;
  stale_t: 0..STALE;
  slot_state_t: enum {EMPTY, FILLING, FULL};
  class_t: enum {LATE, OUTSIDE, DUPLICATE, ACCEPTED, RECENTRE};
  playout_t: enum {IDLE, WAITING, PLAYING};
  receive_t: enum {RX_IDLE, RX_CLASSIFIED, RX_WRITTEN};
  tick_t: enum {SEND, DRAIN};
  packet_t: record
    seq: seq_t;
    fresh: boolean;        -- sent after the network settled
  end;

var
  -- CONTEXT AND ACQUISITION
  acquired: boolean;
  expected: seq_t;         -- e
  late_run: run_t;
  outside: boolean;

  -- PACKET IN THE REASSEMBLER
  rx_phase: receive_t;
  rx_packet: packet_t;
  rx_class: class_t;
  rx_misordered: boolean;
  rx_slot: slot_t;         -- its slot, or s0 for a re-centre
  rx_taken: boolean;       -- the playout or a clear emptied its slot

  -- PLAYOUT
  mode: playout_t;
  v: seq_t;
  play: slot_t;
  slot: array [slot_t] of slot_state_t;
  held: array [slot_t] of packet_t;   -- payload in the slot, defined while it is written
  in_turn: boolean;
  turn_played: boolean;

  -- SETTLED NETWORK
  settled: boolean;
  tick: tick_t;
  tx: seq_t;
  sent: count_t;
  stale_left: stale_t;

-- HELPERS

function offset(a: seq_t; b: seq_t): offset_t;
begin
  return ((a - b + SEQ + HALF) % SEQ) - HALF;
end;

function next_seq(a: seq_t; n: 0..2): seq_t;
begin
  return (a + n) % SEQ;
end;

function next_slot(s: slot_t; n: 0..2): slot_t;
begin
  return (s + n) % K;
end;

function marks(c: class_t): boolean;
begin
  return c = ACCEPTED | c = RECENTRE;
end;

function fill(): 0..K;
var n: 0..K;
begin
  n := 0;
  for s: slot_t do
    if slot[s] = FULL then n := n + 1; end;
  end;
  return n;
end;

-- Sequence numbers are kept relative to v and slots relative to the playing slot. Every rule uses only
-- differences modulo 2^16 and slot offsets modulo K, so this loses no behaviour.
procedure normalize();
var
  shift: seq_t;
  turn: slot_t;
  states: array [slot_t] of slot_state_t;
  packets: array [slot_t] of packet_t;
begin
  shift := v;
  turn := play;
  v := 0;
  play := 0;
  if !isundefined(expected) then expected := (expected + SEQ - shift) % SEQ; end;
  if !isundefined(tx) then tx := (tx + SEQ - shift) % SEQ; end;
  if !isundefined(rx_packet.seq) then rx_packet.seq := (rx_packet.seq + SEQ - shift) % SEQ; end;
  if !isundefined(rx_slot) then rx_slot := (rx_slot + K - turn) % K; end;
  for s: slot_t do
    states[s] := slot[(s + turn) % K];
    if isundefined(held[(s + turn) % K].seq) then
      undefine packets[s];
    else
      packets[s].seq := (held[(s + turn) % K].seq + SEQ - shift) % SEQ;
      packets[s].fresh := held[(s + turn) % K].fresh;
    end;
  end;
  for s: slot_t do
    slot[s] := states[s];
    if isundefined(packets[s].seq) then
      undefine held[s];
    else
      held[s] := packets[s];
    end;
  end;
end;

procedure receiver_idle();
begin
  rx_phase := RX_IDLE;
  undefine rx_packet;
  undefine rx_class;
  undefine rx_misordered;
  undefine rx_slot;
  undefine rx_taken;
end;

procedure empty_slot(s: slot_t);
begin
  if slot[s] = FILLING then
    assert rx_phase != RX_IDLE & marks(rx_class) & rx_slot = s & !rx_taken "filling slot without its packet";
    rx_taken := true;
  end;
  slot[s] := EMPTY;
  undefine held[s];
end;

-- PLAYOUT SIDE OF THE COMMANDS

procedure mark(s: slot_t; recentre: boolean);
begin
  if recentre then
    if in_turn & s = play then error "re-centre marks the slot being played"; end;
    undefine held[s];
  else
    if slot[s] != EMPTY then error "mark of a slot that is not empty"; end;
  end;
  slot[s] := FILLING;
end;

procedure finish(s: slot_t; good: boolean);
begin
  switch slot[s]
  case FILLING:
    if rx_taken then error "finish of a slot that was taken and marked again"; end;
    if good then
      slot[s] := FULL;
    else
      slot[s] := EMPTY;
      undefine held[s];
    end;
  case EMPTY:
    if !rx_taken then error "finish of an empty slot that nobody took"; end;
  case FULL:
    error "finish of a full slot";
  end;
end;

procedure recentre(s0: slot_t; q: seq_t);
begin
  if slot[s0] = FULL then error "re-centre finds its slot full"; end;
  if slot[s0] = FILLING & rx_taken then error "re-centre slot marked by another packet"; end;
  for s: slot_t do
    if s != s0 then
      slot[s] := EMPTY;
      undefine held[s];
    end;
  end;
  -- The payload words reached memory even where the playout took the slot meanwhile.
  slot[s0] := FULL;
  held[s0] := rx_packet;
  v := q;
  play := s0;
  mode := WAITING;
  in_turn := false;
  undefine turn_played;
end;

-- RECEIVER

procedure classify(p: packet_t);
var d: offset_t;
    s: slot_t;
begin
  rx_packet := p;
  rx_taken := false;
  rx_phase := RX_CLASSIFIED;
  if !acquired then
    rx_class := RECENTRE;
  else
    d := offset(p.seq, v);
    if d <= 0 then
      if late_run >= K - 1 then rx_class := RECENTRE; else rx_class := LATE; end;
    elsif d >= K then
      if outside then rx_class := RECENTRE; else rx_class := OUTSIDE; end;
    else
      s := next_slot(play, d);
      if slot[s] != EMPTY then
        rx_class := DUPLICATE;
      else
        rx_class := ACCEPTED;
        rx_slot := s;
        rx_misordered := offset(p.seq, expected) < 0;
        mark(s, false);
      end;
    end;
  end;
  if rx_class = RECENTRE then
    rx_slot := next_slot(play, 2);
    mark(rx_slot, true);
  end;
end;

procedure last_beat(good: boolean);
begin
  switch rx_class
  case ACCEPTED:
    finish(rx_slot, good);
    if good & acquired & rx_taken then
      -- The playout took the slot, so the packet ends as late.
      if late_run < K then late_run := late_run + 1; end;
      outside := false;
    elsif good & acquired then
      if !rx_misordered then expected := next_seq(rx_packet.seq, 1); end;
      late_run := 0;
      outside := false;
    end;
  case RECENTRE:
    if good then
      recentre(rx_slot, rx_packet.seq);
      acquired := true;
      expected := next_seq(rx_packet.seq, 1);
      late_run := 0;
      outside := false;
    else
      finish(rx_slot, false);
    end;
  case LATE:
    if good & acquired then
      late_run := late_run + 1;
      outside := false;
    end;
  case OUTSIDE:
    if good & acquired then
      outside := true;
      late_run := 0;
    end;
  case DUPLICATE:
    if good & acquired then
      late_run := 0;
      outside := false;
    end;
  end;
  receiver_idle();
end;

-- PLAYOUT TURNS

procedure turn_begin();
begin
  in_turn := true;
  if slot[play] = FULL then
    if held[play].seq != v then error "turn plays a packet of another sequence number"; end;
    turn_played := true;
    if settled & held[play].fresh then
      -- Heard again: the network may be disturbed once more.
      settled := false;
      undefine tick;
      undefine tx;
      undefine sent;
      undefine stale_left;
    end;
  else
    empty_slot(play);
    turn_played := false;
  end;
end;

procedure turn_end(skip: boolean);
begin
  if turn_played & slot[play] != FULL then error "played slot changed during its turn"; end;
  if !turn_played & slot[play] != EMPTY then error "lost slot refilled during its turn"; end;
  empty_slot(play);
  v := next_seq(v, 1);
  play := next_slot(play, 1);
  if skip then
    empty_slot(play);
    v := next_seq(v, 1);
    play := next_slot(play, 1);
  end;
  in_turn := false;
  undefine turn_played;
end;

procedure frame_tick();
begin
  if in_turn then turn_end(false); end;
  if mode = PLAYING then
    turn_begin();
  elsif mode = WAITING & fill() >= TARGET then
    mode := PLAYING;
    turn_begin();
  end;
end;

-- START

startstate "circuit enabled"
begin
  acquired := false;
  undefine expected;
  undefine late_run;
  undefine outside;
  receiver_idle();
  mode := IDLE;
  v := 0;
  play := 0;
  for s: slot_t do
    slot[s] := EMPTY;
    undefine held[s];
  end;
  in_turn := false;
  undefine turn_played;
  settled := false;
  undefine tick;
  undefine tx;
  undefine sent;
  undefine stale_left;
end;

-- DISTURBED NETWORK
-- Any sequence number can arrive next, which covers loss, duplication, reordering, delay and far-end
-- restarts at a higher or lower number.

ruleset q: seq_t do
  rule "packet arrives"
    !settled & rx_phase = RX_IDLE
  ==>
  var p: packet_t;
  begin
    p.seq := q;
    p.fresh := false;
    classify(p);
    normalize();
  end;
end;

rule "payload written"
  rx_phase = RX_CLASSIFIED & marks(rx_class)
==>
begin
  if slot[rx_slot] = FILLING & !rx_taken then
    held[rx_slot] := rx_packet;
  elsif slot[rx_slot] = EMPTY & rx_taken then
    -- The playout took the slot, and the remaining words land unread.
  else
    error "payload written into a slot it does not own";
  end;
  rx_phase := RX_WRITTEN;
  normalize();
end;

ruleset good: boolean do
  rule "last beat"
    (rx_phase = RX_WRITTEN | (rx_phase = RX_CLASSIFIED & !marks(rx_class))) & (good | !settled)
  ==>
  begin
    last_beat(good);
    normalize();
  end;
end;

rule "turn begins"
  !settled & mode = PLAYING & !in_turn
==>
begin
  turn_begin();
  normalize();
end;

rule "playout starts"
  !settled & mode = WAITING & fill() >= TARGET
==>
begin
  mode := PLAYING;
  turn_begin();
  normalize();
end;

ruleset skip: boolean do
  rule "turn ends"
    !settled & in_turn & (!skip | SKIPS)
  ==>
  begin
    turn_end(skip);
    normalize();
  end;
end;

rule "circuit cleared"
  !settled & CLEARS
==>
begin
  for s: slot_t do
    empty_slot(s);
  end;
  mode := IDLE;
  in_turn := false;
  undefine turn_played;
  acquired := false;
  undefine expected;
  undefine late_run;
  undefine outside;
  normalize();
end;

-- SETTLED NETWORK
-- From here the far end sends in order at the playout rate, and at most STALE old packets still arrive.

ruleset t: seq_t do
  rule "network settles"
    !settled
  ==>
  begin
    settled := true;
    tick := SEND;
    tx := t;
    sent := 0;
    stale_left := STALE;
  end;
end;

rule "far end sends"
  settled & tick = SEND & rx_phase = RX_IDLE & sent < BOUND
==>
var p: packet_t;
begin
  p.seq := tx;
  p.fresh := true;
  tx := next_seq(tx, 1);
  sent := sent + 1;
  tick := DRAIN;
  classify(p);
  normalize();
end;

ruleset q: seq_t do
  rule "old packet arrives"
    settled & rx_phase = RX_IDLE & stale_left > 0
  ==>
  var p: packet_t;
  begin
    p.seq := q;
    p.fresh := false;
    stale_left := stale_left - 1;
    classify(p);
    normalize();
  end;
end;

rule "frame tick"
  settled & tick = DRAIN & rx_phase = RX_IDLE
==>
begin
  tick := SEND;
  frame_tick();
  normalize();
end;

-- PROPERTIES

invariant "filling slot belongs to the packet in flight"
  forall s: slot_t do
    slot[s] = FILLING -> (rx_phase != RX_IDLE & marks(rx_class) & rx_slot = s & !rx_taken)
  end;

invariant "packet in flight owns its slot"
  (rx_phase != RX_IDLE & marks(rx_class) & !rx_taken) -> slot[rx_slot] = FILLING;

invariant "full slot holds the packet of its turn"
  forall s: slot_t do
    slot[s] = FULL -> held[s].seq = next_seq(v, (s + K - play) % K)
  end;

invariant "no slot is full while not acquired"
  !acquired -> forall s: slot_t do slot[s] != FULL end;

invariant "settled circuit plays within the bound"
  settled -> (sent < BOUND | rx_phase != RX_IDLE | tick = DRAIN);
