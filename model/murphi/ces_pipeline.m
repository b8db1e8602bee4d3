const
  K: 3;                    -- slots in the ring
  SEQ: 16;                 -- sequence numbers modulo SEQ
  HALF: 8;
  TARGET: 2;               -- jitter target in full slots
  TURN: 3;                 -- requests per turn
  PAYLOAD: 5;              -- payload beats of a well-formed packet
  SKIPS: true;             -- depth adaptation may skip a turn
  RECENTRE_CANCELS: true;  -- a re-centre cancels the playout update in flight
  TAIL_WRITES: true;       -- the owner's last words may land after its slot became full
  OTHER_PACKETS: false;    -- packets of a second circuit pass between, for the context memory path

type
  seq_t: 0..SEQ-1;
  offset_t: -HALF..HALF-1;
  slot_t: 0..K-1;
  run_t: 0..K;             -- a packet taken by the playout can carry the run to K
  tag_t: 0..1;
  beats_t: 0..PAYLOAD;
  age_t: 0..3;
  byte_t: 0..TURN-1;
  slot_state_t: enum {EMPTY, FILLING, FULL};
  class_t: enum {LATE, OUTSIDE, DUPLICATE, ACCEPTED, RECENTRE};
  playout_t: enum {IDLE, WAITING, PLAYING};
  front_t: enum {F_IDLE, F_HEAD, F_BODY};
  command_t: enum {C_NONE, C_MARK, C_RMARK, C_FINISH, C_RECENTRE};
  request_t: enum {NO_REQUEST, REQUEST, REQUEST_FSYNC, REQUEST_SKIP};
  input_t: 0..SEQ + 4;     -- pause, first header beat with q = 0 to SEQ - 1, second header beat,
                           -- second header beat of another circuit, payload beat, last payload beat
  word_t: record           -- context word 0 without e, which feeds only RX_MISORDERED
    late_run: run_t;
    outside: boolean;
  end;
  update_t: record         -- playout next state in flight
    valid: boolean;
    empty0: boolean;       -- empties the playing slot
    empty1: boolean;       -- also empties the next one (skip)
    slot0: slot_t;
    slot1: slot_t;
    position: boolean;     -- writes mode, v, playing slot and byte
    mode: playout_t;
    v: seq_t;
    play: slot_t;
    b: byte_t;
  end;

var
  -- RECEIVE FRONT
  front: front_t;
  f_q: seq_t;
  f_other: boolean;        -- packet of another circuit
  f_age: age_t;            -- edges since the second header beat
  f_beats: beats_t;
  f_tag: tag_t;

  -- EDGE 1 TO 3 REGISTERS
  ctx: word_t;             -- context word 0 from port 1
  s_v: seq_t;              -- playout state sampled in cycle 0
  s_play: slot_t;
  s_hit: boolean;          -- forwarding register holds this circuit

  -- CLASSIFIED PACKET
  c_valid: boolean;
  c_class: class_t;
  c_slot: slot_t;
  c_q: seq_t;
  c_tag: tag_t;
  c_taken: boolean;
  c_ended: boolean;

  -- PAYLOAD DELAY LINE
  line: array [0..2] of boolean;
  line_tag: array [0..2] of tag_t;

  -- CONTEXT
  acquired: boolean;
  memory: word_t;          -- row of the circuit on the context memory
  truth: word_t;           -- latest word 0 of the circuit, for the check
  fwd_hit: boolean;        -- forwarding register holds the circuit
  fwd: word_t;
  wr_valid: boolean;       -- write presented this cycle
  wr: word_t;

  -- PLAYOUT FLOPS
  mode: playout_t;
  v: seq_t;
  play: slot_t;
  b: byte_t;
  slot: array [slot_t] of slot_state_t;
  owner: array [slot_t] of tag_t;
  held: array [slot_t] of seq_t;   -- sequence number of the words in the slot

  -- PLAYOUT REQUEST PIPELINE
  r0: request_t;
  r1: update_t;

-- HELPERS

function offset(a: seq_t; c: seq_t): offset_t;
begin
  return ((a - c + SEQ + HALF) % SEQ) - HALF;
end;

function marks(c: class_t): boolean;
begin
  return c = ACCEPTED | c = RECENTRE;
end;

-- The atomic rule against v and the playing slot of one instant.
function classify(q: seq_t; known: boolean; v0: seq_t; p0: slot_t; states: array [slot_t] of slot_state_t;
                  word: word_t): class_t;
var d: offset_t;
begin
  if !known then return RECENTRE; end;
  d := offset(q, v0);
  if d <= 0 then
    if word.late_run >= K - 1 then return RECENTRE; else return LATE; end;
  elsif d >= K then
    if word.outside then return RECENTRE; else return OUTSIDE; end;
  elsif states[(p0 + d) % K] != EMPTY then
    return DUPLICATE;
  else
    return ACCEPTED;
  end;
end;

-- The pipeline rule: d against the sample of cycle 0, shifted by the slots that the live playing slot has moved
-- since (none, one, or two for a skip).
function step_of(p0: slot_t; live: slot_t): 0..2;
begin
  if live = p0 then return 0;
  elsif live = (p0 + 1) % K then return 1;
  else return 2;
  end;
end;

function classify_late(q: seq_t; known: boolean; v0: seq_t; p0: slot_t; live: slot_t;
                       states: array [slot_t] of slot_state_t; word: word_t): class_t;
var d: offset_t;
    step: 0..2;
begin
  step := step_of(p0, live);
  d := offset(q, v0);
  if !known then return RECENTRE; end;
  if d <= step then
    if word.late_run + 1 >= K then return RECENTRE; else return LATE; end;
  elsif d >= K + step then
    if word.outside then return RECENTRE; else return OUTSIDE; end;
  elsif states[(p0 + d) % K] != EMPTY then
    return DUPLICATE;
  else
    return ACCEPTED;
  end;
end;

function sequence_of(s: slot_t; v0: seq_t; p0: slot_t): seq_t;
begin
  return (v0 + (s + K - p0) % K) % SEQ;
end;

function minus(a: seq_t; c: seq_t): seq_t;
begin
  return (a + SEQ - c) % SEQ;
end;

-- Sequence numbers are kept relative to v. Every rule uses differences modulo 2^16 only, so this loses no
-- behaviour.
procedure normalize();
var shift: seq_t;
begin
  shift := v;
  v := 0;
  if !isundefined(f_q) then f_q := minus(f_q, shift); end;
  if !isundefined(s_v) then s_v := minus(s_v, shift); end;
  if !isundefined(c_q) then c_q := minus(c_q, shift); end;
  if !isundefined(r1.v) then r1.v := minus(r1.v, shift); end;
  for s: slot_t do
    if !isundefined(held[s]) then held[s] := minus(held[s], shift); end;
  end;
end;

procedure take(s: slot_t);
begin
  if slot[s] = FILLING then
    if !(c_valid & marks(c_class) & c_slot = s & owner[s] = c_tag & !c_taken) then
      error "filling slot without its packet";
    end;
    c_taken := true;
  end;
  slot[s] := EMPTY;
  undefine owner[s];
  undefine held[s];
end;

startstate "circuit enabled"
begin
  front := F_IDLE;
  undefine f_q; undefine f_other; undefine f_age; undefine f_beats; undefine f_tag;
  undefine ctx; undefine s_v; undefine s_play; undefine s_hit;
  c_valid := false;
  undefine c_class; undefine c_slot; undefine c_q; undefine c_taken; undefine c_ended;
  c_tag := 0;
  for i: 0..2 do line[i] := false; undefine line_tag[i]; end;
  acquired := false;
  clear memory;
  clear truth;
  fwd_hit := false;
  undefine fwd;
  wr_valid := false;
  undefine wr;
  mode := IDLE;
  v := 0;
  play := 0;
  b := 0;
  for s: slot_t do slot[s] := EMPTY; undefine owner[s]; undefine held[s]; end;
  r0 := NO_REQUEST;
  r1.valid := false;
  undefine r1.empty0; undefine r1.empty1; undefine r1.slot0; undefine r1.slot1; undefine r1.position;
  undefine r1.mode; undefine r1.v; undefine r1.play; undefine r1.b;
end;

-- ONE CLOCK CYCLE
-- A first header beat carries q from v - 2 to v + K + 3, which gives every class for every playout move
-- before the classification. A request with skip lets depth adaptation skip the next turn if it ends a turn.

ruleset input: input_t; request: request_t do
rule "cycle"
  (input = 0 |
   (front = F_IDLE & input >= 1 & input <= SEQ & offset(input - 1, v) >= -2 & offset(input - 1, v) <= K + 3) |
   (front = F_HEAD & (input = SEQ + 1 | (OTHER_PACKETS & input = SEQ + 2))) |
   (front = F_BODY & input = SEQ + 3 & f_beats + 1 < PAYLOAD) |
   (front = F_BODY & input = SEQ + 4 &
    (f_beats + 1 = PAYLOAD | (!f_other & f_beats + 1 = 3)))) &
  (request = REQUEST_FSYNC -> mode = WAITING) &
  (request = REQUEST_SKIP -> (SKIPS & mode = PLAYING))
==>
var
  q: seq_t;
  other: boolean;
  last: boolean;
  pause: boolean;
  skip: boolean;
  edge: 0..4;              -- the edge at the end of this cycle, counted from the second header beat
  beat: boolean;
  word: word_t;
  atomic: class_t;
  view_mode: playout_t;
  view_v: seq_t;
  view_play: slot_t;
  view_b: byte_t;
  view_slot: array [slot_t] of slot_state_t;
  full: 0..K;
  next: update_t;
  applied: command_t;
  ended_early: boolean;
  cmd: command_t;          -- command taking effect at this edge
  cmd_slot: slot_t;
  cmd_good: boolean;
  cmd_q: seq_t;
  new_wr_valid: boolean;
  new_wr: word_t;
  good: boolean;
begin
  pause := input = 0;
  beat := !pause;
  if front = F_IDLE & beat then q := input - 1; else q := 0; end;
  other := front = F_HEAD & input = SEQ + 2;
  last := input = SEQ + 4;
  skip := r0 = REQUEST_SKIP;
  cmd := C_NONE;
  new_wr_valid := false;
  undefine new_wr;
  ended_early := false;
  if front = F_BODY then edge := f_age + 1; else edge := 0; end;

  -- JITTER WRITE FROM THE DELAY LINE
  if line[2] then
    if c_valid & c_tag = line_tag[2] & marks(c_class) then
      if slot[c_slot] = FILLING & owner[c_slot] = c_tag & !c_taken then
        held[c_slot] := c_q;
      elsif slot[c_slot] = EMPTY & c_taken then
        -- The playout took the slot, and the remaining words land unread.
      elsif c_ended & !c_taken & (slot[c_slot] = EMPTY | (slot[c_slot] = FULL & owner[c_slot] = c_tag)) then
        if !TAIL_WRITES then error "payload word written after its slot stopped filling"; end;
      else
        error "payload word written into a slot it does not own";
      end;
    end;
  end;

  -- CONTEXT READ, SNAPSHOT AND CLASSIFICATION
  if front = F_BODY & !f_other then
    if edge = 1 then
      if wr_valid then undefine ctx; else ctx := memory; end;
      s_v := v;
      s_play := play;
    elsif edge = 2 then
      s_hit := fwd_hit;
    elsif edge = 3 & !(beat & last) then
      if s_hit then word := fwd; else word := ctx; end;
      if acquired & isundefined(word.late_run) then error "context word read in the cycle of its write"; end;
      if c_valid then error "classified packet overlaps the previous one"; end;
      atomic := classify(f_q, acquired, v, play, slot, truth);
      c_valid := true;
      c_tag := f_tag;
      c_q := f_q;
      c_taken := false;
      c_ended := false;
      c_class := classify_late(f_q, acquired, s_v, s_play, play, slot, word);
      -- A packet half the sequence space away is late against the sample and outside against the live v.
      -- Both drop it, so that case is left out of the comparison.
      if c_class != atomic & offset(f_q, s_v) - step_of(s_play, play) = offset(f_q, v) then
        error "classification differs from the atomic rules";
      end;
      undefine c_slot;
      if c_class = ACCEPTED then
        c_slot := (s_play + offset(f_q, s_v)) % K;
        cmd := C_MARK;
      elsif c_class = RECENTRE then
        c_slot := (s_play + step_of(s_play, play) + 2) % K;
        cmd := C_RMARK;
      end;
      if marks(c_class) then
        cmd_slot := c_slot;
        cmd_q := f_q;
      end;
      undefine ctx; undefine s_v; undefine s_play; undefine s_hit;
    end;
  end;

  -- LAST BEAT
  if beat & last then
    good := f_beats + 1 = PAYLOAD;
    if f_other then
      -- The forwarding register now holds the other circuit.
      fwd_hit := false;
      undefine fwd;
    elsif edge <= 3 then
      -- Ended before classification: too short to be well formed, so it has no effect.
      ended_early := true;
      undefine ctx; undefine s_v; undefine s_play; undefine s_hit;
    else
      c_ended := true;
      new_wr := truth;
      switch c_class
      case ACCEPTED:
        cmd := C_FINISH;
        cmd_slot := c_slot;
        cmd_good := good;
        if c_taken | (r1.valid & ((r1.empty0 & r1.slot0 = c_slot) | (r1.empty1 & r1.slot1 = c_slot))) then
          -- Taken by the playout, at the latest at this edge: the packet ends as late.
          if new_wr.late_run < K then new_wr.late_run := new_wr.late_run + 1; end;
        else
          new_wr.late_run := 0;
        end;
        new_wr.outside := false;
      case RECENTRE:
        if good then
          cmd := C_RECENTRE;
          cmd_q := c_q;
          acquired := true;
          new_wr.late_run := 0;
          new_wr.outside := false;
        else
          cmd := C_FINISH;
          cmd_good := false;
        end;
        cmd_slot := c_slot;
      case LATE:
        if new_wr.late_run < K then new_wr.late_run := new_wr.late_run + 1; end;
        new_wr.outside := false;
      case OUTSIDE:
        new_wr.late_run := 0;
        new_wr.outside := true;
      case DUPLICATE:
        new_wr.late_run := 0;
        new_wr.outside := false;
      end;
      if good then
        new_wr_valid := true;
        truth := new_wr;
        fwd_hit := true;
        fwd := new_wr;
      else
        undefine new_wr;
      end;
    end;
  end;

  -- PLAYOUT DECISION FROM THE FLOPS AND THE UPDATE IN FLIGHT
  view_mode := mode;
  view_v := v;
  view_play := play;
  view_b := b;
  view_slot := slot;
  if r1.valid then
    if r1.empty0 then view_slot[r1.slot0] := EMPTY; end;
    if r1.empty1 then view_slot[r1.slot1] := EMPTY; end;
    if r1.position then
      view_mode := r1.mode; view_v := r1.v; view_play := r1.play; view_b := r1.b;
    end;
  end;
  next.valid := false;
  next.empty0 := false;
  next.empty1 := false;
  next.position := false;
  undefine next.slot0; undefine next.slot1; undefine next.mode; undefine next.v; undefine next.play;
  undefine next.b;
  full := 0;
  for s: slot_t do if view_slot[s] = FULL then full := full + 1; end; end;
  if r0 != NO_REQUEST & (view_mode = PLAYING | (view_mode = WAITING & r0 = REQUEST_FSYNC & full >= TARGET)) then
    next.valid := true;
    next.position := true;
    next.mode := PLAYING;
    next.v := view_v;
    next.play := view_play;
    if view_mode = WAITING | view_b = 0 then
      if view_slot[view_play] = FULL then
        if held[view_play] != view_v then error "turn plays a packet of another sequence number"; end;
      else
        next.empty0 := true;
        next.slot0 := view_play;
      end;
      next.b := 1;
    elsif view_b < TURN - 1 then
      next.b := view_b + 1;
    else
      next.empty0 := true;
      next.slot0 := view_play;
      next.v := (view_v + 1) % SEQ;
      next.play := (view_play + 1) % K;
      next.b := 0;
      if skip then
        next.empty1 := true;
        next.slot1 := next.play;
        next.v := (view_v + 2) % SEQ;
        next.play := (view_play + 2) % K;
      end;
    end;
  end;

  -- COMMAND FROM THE REASSEMBLER, TAKING EFFECT AT THIS EDGE
  applied := cmd;
  switch cmd
  case C_MARK:
    if slot[cmd_slot] != EMPTY then error "mark of a slot that is not empty"; end;
    if r1.valid & r1.empty0 & r1.slot0 = cmd_slot & !r1.empty1 & r1.b = 1 then
      -- Same-cycle rule: the turn begins on this slot, so the playout wins.
      c_taken := true;
      applied := C_NONE;
    end;
    if applied = C_MARK then
      slot[cmd_slot] := FILLING;
      owner[cmd_slot] := c_tag;
    end;
  case C_RMARK:
    if mode = PLAYING & b != 0 & play = cmd_slot then error "re-centre marks the slot being played"; end;
    slot[cmd_slot] := FILLING;
    owner[cmd_slot] := c_tag;
    undefine held[cmd_slot];
  case C_FINISH:
    switch slot[cmd_slot]
    case FILLING:
      if owner[cmd_slot] != c_tag | c_taken then error "finish of a slot marked by another packet"; end;
      if cmd_good then
        slot[cmd_slot] := FULL;
      else
        slot[cmd_slot] := EMPTY;
        undefine owner[cmd_slot];
        undefine held[cmd_slot];
      end;
    case EMPTY:
      if !c_taken then error "finish of an empty slot that nobody took"; end;
    case FULL:
      error "finish of a full slot";
    end;
  case C_RECENTRE:
    if slot[cmd_slot] = FULL then error "re-centre finds its slot full"; end;
    for s: slot_t do
      if s != cmd_slot then
        slot[s] := EMPTY;
        undefine owner[s];
        undefine held[s];
      end;
    end;
    -- The slot is the packet's again even where the playout took it meanwhile.
    slot[cmd_slot] := FULL;
    owner[cmd_slot] := c_tag;
    held[cmd_slot] := cmd_q;
    c_taken := false;
    mode := WAITING;
    v := cmd_q;
    play := cmd_slot;
    b := 0;
  end;

  -- PLAYOUT WRITE-BACK, AFTER THE COMMAND SO THAT THE PLAYOUT WINS
  if r1.valid & !(cmd = C_RECENTRE & RECENTRE_CANCELS) then
    if r1.empty0 then take(r1.slot0); end;
    if r1.empty1 then take(r1.slot1); end;
    if r1.position then
      mode := r1.mode; v := r1.v; play := r1.play; b := r1.b;
    end;
  end;
  if cmd = C_RECENTRE & RECENTRE_CANCELS then next.valid := false; end;

  -- MARK CHECKS AGAINST THE STATE IT LANDS IN
  if applied = C_MARK & slot[cmd_slot] = FILLING then
    if sequence_of(cmd_slot, v, play) != cmd_q then error "mark lands on a slot of another sequence number"; end;
    if mode = PLAYING & b != 0 & play = cmd_slot then error "mark fills a slot whose turn has begun"; end;
  end;

  if !next.valid then
    undefine next.empty0; undefine next.empty1; undefine next.position;
  end;
  r1 := next;
  r0 := request;

  -- CONTEXT WRITE REGISTER
  if wr_valid then memory := wr; end;
  wr_valid := new_wr_valid;
  wr := new_wr;


  -- DELAY LINE
  for i := 2 to 1 by -1 do
    line[i] := line[i - 1];
    if line[i] then line_tag[i] := line_tag[i - 1]; else undefine line_tag[i]; end;
  end;
  line[0] := beat & front = F_BODY & !f_other & !ended_early;
  if line[0] then line_tag[0] := f_tag; else undefine line_tag[0]; end;

  -- RECEIVE FRONT
  if front = F_BODY & f_age < 3 then f_age := f_age + 1; end;
  if beat then
    switch front
    case F_IDLE:
      front := F_HEAD;
      f_q := q;
    case F_HEAD:
      front := F_BODY;
      f_other := other;
      f_age := 0;
      f_beats := 0;
      if !other then f_tag := 1 - c_tag; end;
    case F_BODY:
      f_beats := f_beats + 1;
      if last then
        front := F_IDLE;
        undefine f_q; undefine f_other; undefine f_age; undefine f_beats; undefine f_tag;
      end;
    end;
  end;

  -- RETIRE THE CLASSIFIED PACKET ONCE ITS TAIL IS WRITTEN
  if c_valid & c_ended & !exists i: 0..2 do line[i] & line_tag[i] = c_tag end then
    c_valid := false;
    undefine c_class; undefine c_slot; undefine c_q; undefine c_taken;
    undefine c_ended;
  end;
  if c_valid & !marks(c_class) & c_ended then
    c_valid := false;
    undefine c_class; undefine c_slot; undefine c_q; undefine c_taken;
    undefine c_ended;
  end;

  normalize();
end;
end;

-- PROPERTIES

invariant "full slot holds the packet of its turn"
  forall s: slot_t do
    slot[s] = FULL -> held[s] = sequence_of(s, v, play)
  end;

invariant "filling slot belongs to the classified packet"
  forall s: slot_t do
    slot[s] = FILLING -> (c_valid & marks(c_class) & c_slot = s & owner[s] = c_tag & !c_taken)
  end;
