-- Chunk replay protocol

-- One step id already reuses its id on every lap change. Two ids take the check past five minutes.
const
  STEPS: 1;
  CHUNKS: 2;
  RAILS: 2;
  LAPS: 2;
  ATTEMPTS: 2;
  MIN_DEPS: 1;
  MAX_DEPS: 2;
  MESSAGES: 2;
  ISSUE_DEPTH: 2;
  REISSUE_DEPTH: 1;
  TIMEOUT_DEPTH: 1;
  LOAD_LIMIT: 2;
  RESETS: 1;

type
  step_t: 0..STEPS-1;
  chunk_t: 0..CHUNKS-1;
  rail_t: 0..RAILS-1;
  lap_t: 0..LAPS-1;
  attempt_t: 0..ATTEMPTS-1;
  dep_t: 0..MAX_DEPS-1;
  deps_t: 0..MAX_DEPS;
  number_t: 0..1;
  load_t: 0..LOAD_LIMIT;
  phase_t: enum { INACTIVE, TABLE, INITIALIZED };
  state_t: enum { IDLE, PENDING, ISSUED, TIMED_OUT };

  entry_t: record
    state: state_t;
    rail: rail_t;
    attempt: attempt_t;
    lap: lap_t;
    remaining: deps_t;
    seen: array [dep_t] of boolean;
    deps: deps_t;
  end;

  step_record_t: record
    phase: phase_t;
    lap: lap_t;
    deps: deps_t;
    inits: 0..CHUNKS;
    gave_up: boolean;
    duplicate_sent: boolean;
  end;

  tag_t: record
    step: step_t;
    chunk: chunk_t;
    lap: lap_t;
    attempt: attempt_t;
  end;

  rail_queue_t: record
    count: 0..ISSUE_DEPTH;
    tag: array [0..ISSUE_DEPTH-1] of tag_t;
  end;

  reissue_t: record
    step: step_t;
    chunk: chunk_t;
    attempt: attempt_t;
    old_rail: rail_t;
  end;

  timeout_op_t: record
    step: step_t;
    chunk: chunk_t;
    attempt: attempt_t;
  end;

  -- completion from the engine: number is the dependency of a receive or the attempt of a sent
  message_t: record
    sent: boolean;
    step: step_t;
    chunk: chunk_t;
    lap: lap_t;
    number: number_t;
    rail: rail_t;
    old: boolean;
  end;

  -- checker state that no hardware holds
  ghost_t: record
    arrived: array [dep_t] of boolean;
    on_wire: boolean;
    charged: boolean;
    charged_rail: rail_t;
    left_issued: boolean;
  end;

var
  enable: boolean;
  rail_enable: array [rail_t] of boolean;
  next_id: step_t;
  next_lap: lap_t;
  step: array [step_t] of step_record_t;
  entry: array [step_t] of array [chunk_t] of entry_t;
  live: array [step_t] of array [chunk_t] of boolean;
  load: array [rail_t] of load_t;
  issue_queue: array [rail_t] of rail_queue_t;
  reissue_count: 0..REISSUE_DEPTH;
  reissue: array [0..REISSUE_DEPTH-1] of reissue_t;
  timeout_count: 0..TIMEOUT_DEPTH;
  timeout_op: array [0..TIMEOUT_DEPTH-1] of timeout_op_t;
  message_count: 0..MESSAGES;
  message: array [0..MESSAGES-1] of message_t;
  ghost: array [step_t] of array [chunk_t] of ghost_t;
  resets_left: 0..RESETS;

-- Message and queue keys

function message_key(m: message_t): 0..1023;
var key: 0..1023;
begin
  key := 0;
  if m.sent then key := 1; end;
  key := key * STEPS + m.step;
  key := key * CHUNKS + m.chunk;
  key := key * LAPS + m.lap;
  key := key * 2 + m.number;
  key := key * RAILS + m.rail;
  key := key * 2;
  if m.old then key := key + 1; end;
  return key;
end;

function timeout_key(t: timeout_op_t): 0..63;
begin
  return (t.step * CHUNKS + t.chunk) * ATTEMPTS + t.attempt;
end;

-- Completions in flight are unordered, so keep them sorted
procedure add_message(m: message_t);
var position: 0..MESSAGES;
begin
  assert message_count < MESSAGES "message pool overflow";
  position := message_count;
  while position > 0 & message_key(message[position - 1]) > message_key(m) do
    message[position] := message[position - 1];
    position := position - 1;
  end;
  message[position] := m;
  message_count := message_count + 1;
end;

procedure remove_message(index: 0..MESSAGES-1);
begin
  for i: 0..MESSAGES-1 do
    if i >= index & i + 1 < message_count then
      message[i] := message[i + 1];
    end;
  end;
  message_count := message_count - 1;
  undefine message[message_count];
end;

-- TIMEOUT operations of different banks run in any order
procedure add_timeout(t: timeout_op_t);
var position: 0..TIMEOUT_DEPTH;
begin
  position := timeout_count;
  while position > 0 & timeout_key(timeout_op[position - 1]) > timeout_key(t) do
    timeout_op[position] := timeout_op[position - 1];
    position := position - 1;
  end;
  timeout_op[position] := t;
  timeout_count := timeout_count + 1;
end;

procedure remove_timeout(index: 0..TIMEOUT_DEPTH-1);
begin
  for i: 0..TIMEOUT_DEPTH-1 do
    if i >= index & i + 1 < timeout_count then
      timeout_op[i] := timeout_op[i + 1];
    end;
  end;
  timeout_count := timeout_count - 1;
  undefine timeout_op[timeout_count];
end;

procedure pop_issue(r: rail_t; index: 0..ISSUE_DEPTH-1);
begin
  for i: 0..ISSUE_DEPTH-1 do
    if i >= index & i + 1 < issue_queue[r].count then
      issue_queue[r].tag[i] := issue_queue[r].tag[i + 1];
    end;
  end;
  issue_queue[r].count := issue_queue[r].count - 1;
  undefine issue_queue[r].tag[issue_queue[r].count];
end;

procedure pop_reissue();
begin
  for i: 0..REISSUE_DEPTH-1 do
    if i + 1 < reissue_count then
      reissue[i] := reissue[i + 1];
    end;
  end;
  reissue_count := reissue_count - 1;
  undefine reissue[reissue_count];
end;

-- Entry writes

procedure release_entry(s: step_t; c: chunk_t);
begin
  undefine entry[s][c];
  entry[s][c].state := IDLE;
  live[s][c] := false;
end;

-- Every exit from ISSUED goes through here, and only it releases a load
procedure leave_issued(s: step_t; c: chunk_t);
var r: rail_t;
begin
  r := entry[s][c].rail;
  assert !ghost[s][c].left_issued "attempt left the issued state twice";
  assert ghost[s][c].charged & ghost[s][c].charged_rail = r "load released without a charge";
  assert load[r] > 0 "load underflow";
  load[r] := load[r] - 1;
  ghost[s][c].charged := false;
  undefine ghost[s][c].charged_rail;
  ghost[s][c].left_issued := true;
end;

-- Step order

function oldest_first(offset: step_t): step_t;
begin
  return (next_id + offset) % STEPS;
end;

function active(s: step_t): boolean;
begin
  return step[s].phase != INACTIVE;
end;

function ready(s: step_t; c: chunk_t): boolean;
begin
  return live[s][c] & entry[s][c].state = PENDING & entry[s][c].remaining = 0;
end;

function holds_step(s: step_t): boolean;
begin
  for r: rail_t do
    for i: 0..ISSUE_DEPTH-1 do
      if i < issue_queue[r].count & issue_queue[r].tag[i].step = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function report_pending(s: step_t): boolean;
begin
  if step[s].phase != INITIALIZED | holds_step(s) then
    return false;
  end;
  for c: chunk_t do
    if live[s][c] then
      return false;
    end;
  end;
  return true;
end;

-- The lowest pending id at or after the oldest active id
function report_choice(): -1..STEPS-1;
var s: step_t;
begin
  for offset: step_t do
    s := oldest_first(offset);
    if report_pending(s) then
      return s;
    end;
  end;
  return -1;
end;

-- Rail choice

function eligible(r: rail_t): boolean;
begin
  return rail_enable[r] & issue_queue[r].count < ISSUE_DEPTH & load[r] + 1 <= LOAD_LIMIT;
end;

function enabled_rails(): 0..RAILS;
var n: 0..RAILS;
begin
  n := 0;
  for r: rail_t do
    if rail_enable[r] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Least-loaded eligible rail, lower number on a tie, skipping excluded unless it is the only enabled rail
function least_loaded(excluded: -1..RAILS-1): -1..RAILS-1;
var best: -1..RAILS-1;
begin
  best := -1;
  for r: rail_t do
    if eligible(r) & (r != excluded | enabled_rails() = 1) then
      if best = -1 then
        best := r;
      elsif load[r] < load[best] then
        best := r;
      end;
    end;
  end;
  return best;
end;

function reissue_rail(): -1..RAILS-1;
begin
  if reissue_count = 0 then
    return -1;
  end;
  return least_loaded(reissue[0].old_rail);
end;

-- Oldest-first pick over slot {oldest active id, 0} onwards
function pick(): -1..STEPS*CHUNKS-1;
var s: step_t;
begin
  for offset: step_t do
    s := oldest_first(offset);
    for c: chunk_t do
      if ready(s, c) then
        return s * CHUNKS + c;
      end;
    end;
  end;
  return -1;
end;

procedure charge(s: step_t; c: chunk_t; r: rail_t; a: attempt_t);
var tag: tag_t;
begin
  assert !ghost[s][c].charged "load charged twice";
  assert issue_queue[r].count < ISSUE_DEPTH "issue skid overflow";
  entry[s][c].state := ISSUED;
  entry[s][c].rail := r;
  entry[s][c].attempt := a;
  load[r] := load[r] + 1;
  ghost[s][c].charged := true;
  ghost[s][c].charged_rail := r;
  ghost[s][c].left_issued := false;
  tag.step := s;
  tag.chunk := c;
  tag.lap := entry[s][c].lap;
  tag.attempt := a;
  issue_queue[r].tag[issue_queue[r].count] := tag;
  issue_queue[r].count := issue_queue[r].count + 1;
end;

-- Core reset

-- The banks keep their contents through a core reset. Only live slots are ever read, so the model forgets them.
procedure core_reset();
begin
  enable := false;
  next_id := 0;
  next_lap := 0;
  for s: step_t do
    undefine step[s];
    step[s].phase := INACTIVE;
    for c: chunk_t do
      undefine entry[s][c];
      entry[s][c].state := IDLE;
      live[s][c] := false;
      undefine ghost[s][c];
      ghost[s][c].charged := false;
      ghost[s][c].on_wire := false;
    end;
  end;
  for r: rail_t do
    load[r] := 0;
    undefine issue_queue[r];
    issue_queue[r].count := 0;
  end;
  undefine reissue;
  reissue_count := 0;
  undefine timeout_op;
  timeout_count := 0;
  for i: 0..MESSAGES-1 do
    if i < message_count then
      message[i].old := true;
    end;
  end;
end;

startstate "power up"
begin
  undefine step;
  undefine entry;
  undefine live;
  undefine ghost;
  undefine issue_queue;
  undefine message;
  message_count := 0;
  for r: rail_t do
    rail_enable[r] := true;
  end;
  core_reset();
  enable := true;
  resets_left := RESETS;
end;

-- Intake

-- The descriptor skid and the step table write are one phase, since completions wait through both.
ruleset d: MIN_DEPS..MAX_DEPS do
  rule "accept descriptor"
    enable
    & step[next_id].phase = INACTIVE
    & !exists s: step_t do step[s].phase = TABLE endexists
  ==>
  var s: step_t;
      j: 0..MESSAGES-1;
  begin
    s := next_id;

    -- The engine discards completions older than its age bound before the lap comes round again.
    for i: 0..MESSAGES-1 do
      j := MESSAGES - 1 - i;
      if j < message_count then
        if message[j].step = s & message[j].lap = next_lap & !message[j].old then
          remove_message(j);
        end;
      end;
    end;

    step[s].phase := TABLE;
    step[s].lap := next_lap;
    step[s].deps := d;
    step[s].inits := 0;
    step[s].gave_up := false;
    step[s].duplicate_sent := false;
    for c: chunk_t do
      assert !ghost[s][c].charged "slot of a new step still charged";
      for k: dep_t do
        ghost[s][c].arrived[k] := false;
      end;
      ghost[s][c].on_wire := false;
    end;

    if next_id = STEPS - 1 then
      next_lap := (next_lap + 1) % LAPS;
    end;
    next_id := (next_id + 1) % STEPS;
  end;
end;

ruleset s: step_t do
  rule "land INIT"
    step[s].phase = TABLE
  ==>
  var c: chunk_t;
  begin
    c := step[s].inits;
    assert !live[s][c] "INIT into a live slot";
    undefine entry[s][c];
    entry[s][c].state := PENDING;
    entry[s][c].lap := step[s].lap;
    entry[s][c].remaining := step[s].deps;
    entry[s][c].deps := step[s].deps;
    entry[s][c].attempt := 0;
    for k: dep_t do
      entry[s][c].seen[k] := false;
    end;
    live[s][c] := true;
    step[s].inits := step[s].inits + 1;
    if step[s].inits = CHUNKS then
      step[s].phase := INITIALIZED;
    end;
  end;
end;

-- Engine sends receives

-- The engine sends each dependency once and one duplicate per step. No rule reads the received-rail mask, so every receive arrives on rail 0.
ruleset s: step_t; c: chunk_t; k: dep_t do
  rule "engine presents a receive"
    active(s) & message_count < MESSAGES & (!ghost[s][c].arrived[k] | !step[s].duplicate_sent)
  ==>
  var m: message_t;
  begin
    m.sent := false;
    m.step := s;
    m.chunk := c;
    m.lap := step[s].lap;
    m.number := k;
    m.rail := 0;
    m.old := false;
    add_message(m);
    if ghost[s][c].arrived[k] then
      step[s].duplicate_sent := true;
    end;
    ghost[s][c].arrived[k] := true;
  end;
end;

-- Completion port, crossbar and bank

ruleset i: 0..MESSAGES-1 do
  rule "take completion"
    i < message_count
    & step[message[i].step].phase != TABLE
  ==>
  var m: message_t;
      s: step_t;
      c: chunk_t;
      before: entry_t;
      load_before: array [rail_t] of load_t;
      accepted: boolean;
  begin
    m := message[i];
    remove_message(i);
    s := m.step;
    c := m.chunk;
    before := entry[s][c];
    load_before := load;
    accepted := false;

    -- Drop completions of inactive steps at the crossbar, because a core reset leaves the banks' contents behind.
    if active(s) then
      if !m.sent then
        if entry[s][c].state = PENDING & entry[s][c].lap = m.lap & m.number < entry[s][c].deps then
          if !entry[s][c].seen[m.number] then
            entry[s][c].seen[m.number] := true;
            entry[s][c].remaining := entry[s][c].remaining - 1;
            accepted := true;
          end;
        end;
      else
        if entry[s][c].state = ISSUED
           & entry[s][c].lap = m.lap
           & entry[s][c].attempt = m.number
           & entry[s][c].rail = m.rail then
          assert ghost[s][c].on_wire "chunk released before it was sent";
          leave_issued(s, c);
          release_entry(s, c);
          accepted := true;
        end;
      end;
    end;

    if !accepted then
      assert entry[s][c] = before & load = load_before "dropped completion changed state";
    end;
  end;
end;

-- Stall monitor

ruleset s: step_t; c: chunk_t do
  rule "scan finds timeout"
    live[s][c]
    & entry[s][c].state = ISSUED
    & timeout_count < TIMEOUT_DEPTH
  ==>
  var t: timeout_op_t;
  begin
    t.step := s;
    t.chunk := c;
    t.attempt := entry[s][c].attempt;
    add_timeout(t);
  end;
end;

function timeout_hits(t: timeout_op_t): boolean;
begin
  return entry[t.step][t.chunk].state = ISSUED & entry[t.step][t.chunk].attempt = t.attempt;
end;

ruleset i: 0..TIMEOUT_DEPTH-1 do
  rule "run TIMEOUT"
    i < timeout_count
    & !(timeout_hits(timeout_op[i]) & timeout_op[i].attempt < ATTEMPTS - 1 & reissue_count = REISSUE_DEPTH)
  ==>
  var t: timeout_op_t;
      s: step_t;
      c: chunk_t;
      r: rail_t;
      before: entry_t;
      load_before: array [rail_t] of load_t;
  begin
    t := timeout_op[i];
    remove_timeout(i);
    s := t.step;
    c := t.chunk;
    before := entry[s][c];
    load_before := load;

    if timeout_hits(t) then
      r := entry[s][c].rail;
      leave_issued(s, c);

      -- Remove a copy still in the skid entry, but never one already presented at the pins
      for j: 1..ISSUE_DEPTH-1 do
        if j < issue_queue[r].count then
          if issue_queue[r].tag[j].step = s
             & issue_queue[r].tag[j].chunk = c
             & issue_queue[r].tag[j].attempt = t.attempt then
            pop_issue(r, j);
          end;
        end;
      end;

      if t.attempt < ATTEMPTS - 1 then
        entry[s][c].state := TIMED_OUT;
        reissue[reissue_count].step := s;
        reissue[reissue_count].chunk := c;
        reissue[reissue_count].attempt := t.attempt + 1;
        reissue[reissue_count].old_rail := r;
        reissue_count := reissue_count + 1;
      else
        release_entry(s, c);
        step[s].gave_up := true;
      end;
    else
      assert entry[s][c] = before & load = load_before "dropped TIMEOUT changed state";
    end;
  end;
end;

-- Rail selector

rule "issue reissue"
  reissue_rail() != -1
==>
var head: reissue_t;
    r: rail_t;
begin
  head := reissue[0];
  r := reissue_rail();
  pop_reissue();
  assert live[head.step][head.chunk]
         & entry[head.step][head.chunk].state = TIMED_OUT
         & entry[head.step][head.chunk].attempt + 1 = head.attempt
         "reissue of an entry that is not timed out";
  charge(head.step, head.chunk, r, head.attempt);
end;

rule "issue new pick"
  reissue_rail() = -1 & pick() != -1 & least_loaded(-1) != -1
==>
var slot: 0..STEPS*CHUNKS-1;
    s: step_t;
    c: chunk_t;
begin
  slot := pick();
  s := slot / CHUNKS;
  c := slot % CHUNKS;
  for k: dep_t do
    if k < entry[s][c].deps then
      assert ghost[s][c].arrived[k] "chunk issued before its dependencies arrived";
    end;
  end;
  charge(s, c, least_loaded(-1), 0);
end;

-- Engine takes issues

ruleset r: rail_t; send: boolean do
  rule "engine takes issue"
    issue_queue[r].count > 0 & (!send | message_count < MESSAGES)
  ==>
  var tag: tag_t;
      m: message_t;
  begin
    tag := issue_queue[r].tag[0];
    pop_issue(r, 0);
    if send then
      if active(tag.step) & step[tag.step].lap = tag.lap then
        ghost[tag.step][tag.chunk].on_wire := true;
      end;
      m.sent := true;
      m.step := tag.step;
      m.chunk := tag.chunk;
      m.lap := tag.lap;
      m.number := tag.attempt;
      m.rail := r;
      m.old := false;
      add_message(m);
    end;
  end;
end;

-- Report port

ruleset s: step_t do
  rule "take report"
    report_choice() = s
  ==>
  var older: boolean;
  begin
    for c: chunk_t do
      assert entry[s][c].state = IDLE "report with a chunk still held";
      assert ghost[s][c].on_wire | step[s].gave_up "report before every chunk was sent";
    end;
    older := true;
    for offset: step_t do
      if oldest_first(offset) = s then
        older := false;
      elsif older then
        assert !report_pending(oldest_first(offset)) "report out of order";
      end;
    end;
    undefine step[s];
    step[s].phase := INACTIVE;
    for c: chunk_t do
      undefine ghost[s][c];
      ghost[s][c].charged := false;
      ghost[s][c].on_wire := false;
    end;
  end;
end;

-- Software and reset

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

ruleset i: 0..MESSAGES-1 do
  rule "engine discards old traffic"
    i < message_count & message[i].old
  ==>
  begin
    remove_message(i);
  end;
end;

-- Software enables only once the engine holds no traffic from before the reset
rule "software sets ENABLE"
  !enable & !exists i: 0..MESSAGES-1 do i < message_count & message[i].old endexists
==>
begin
  enable := true;
end;

-- Properties

function charges_on(r: rail_t): 0..STEPS*CHUNKS;
var n: 0..STEPS*CHUNKS;
begin
  n := 0;
  for s: step_t do
    for c: chunk_t do
      if ghost[s][c].charged then
        if ghost[s][c].charged_rail = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "loads match charges"
  forall r: rail_t do load[r] = charges_on(r) endforall;

invariant "loads are zero when idle"
  (forall s: step_t do step[s].phase = INACTIVE endforall)
  -> (forall r: rail_t do load[r] = 0 endforall);

invariant "issue registers hold only current chunks"
  forall r: rail_t do forall i: 0..ISSUE_DEPTH-1 do
    i < issue_queue[r].count
    -> (active(issue_queue[r].tag[i].step)
        & step[issue_queue[r].tag[i].step].lap = issue_queue[r].tag[i].lap)
  endforall endforall;

invariant "live chunks belong to active steps"
  forall s: step_t do forall c: chunk_t do
    live[s][c] -> (active(s) & entry[s][c].state != IDLE & entry[s][c].lap = step[s].lap)
  endforall endforall;

liveness "every active step can report"
  forall s: step_t do step[s].phase = INACTIVE endforall;
