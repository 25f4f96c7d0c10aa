const
  KEYS: 2;
  BUCKETS: 1;
  SLOTS: 2;
  FRAMES: 2;
  BINDS: 1;
  ANALYZERS: 2;
  SESSIONS: 2;
  QUEUES: 2;
  DEPTH: 2;
  HANDOVER_DEPTH: 4;
  PATH_DEPTH: 4;

  -- pipeline positions
  AT_HASH: 0;
  AT_READ: 1;
  AT_RETURN: 2;
  AT_COMPARE: 3;
  AT_MAP: 4;
  AT_DECIDE: 5;
  AT_WRITE: 6;

  -- fault switches, true in the design
  BUCKET_INTERLOCK: true;
  SESSION_INTERLOCK: true;
  COUNT_IN_FLIGHT: true;
  DRAIN_END_SNAPSHOT: true;
  BUSY_SEES_LATE_RECORDS: true;
  COUNT_SINGLE_CYCLE: true;

type
  key_t: 0..KEYS-1;
  bucket_t: 0..BUCKETS-1;
  slot_index_t: 0..SLOTS-1;
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  in_flight_t: 0..KEYS*FRAMES;
  analyzer_t: 0..ANALYZERS-1;
  session_t: 0..SESSIONS-1;
  queue_t: 0..QUEUES-1;
  stage_t: AT_HASH..AT_WRITE;
  epoch_t: 0..1;

  slot_state_t: enum { EMPTY, BOUND_SLOT, PENDING_SLOT };
  kind_t: enum { LOOKUP, BIND, DRAIN_END };
  report_t: enum { LOGGED, DRAIN_END_REPORT };
  disposition_t: enum { DIRECT, PENDING_OLD, PENDING_NEW, INSERT, MOVE_KEY, START_DRAIN, FINISH_DRAIN, DRAIN_BUSY };

  slot_t: record
    state: slot_state_t;
    key: key_t;
    handle: 0..1;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    key: key_t;
    number: frame_t;
    session: session_t;
    queue: queue_t;
    snapshot: array [slot_index_t] of slot_t;
    found: boolean;
    slot: slot_index_t;
    entry: slot_t;
    count: in_flight_t;
    disposition: disposition_t;
    analyzer: analyzer_t;
    moves: boolean;
    old_analyzer: analyzer_t;
  end;

  pass_write_t: record
    valid: boolean;
    session: session_t;
    analyzer: analyzer_t;
    old_analyzer: analyzer_t;
  end;

  handover_t: record
    key: key_t;
    number: frame_t;
    queue: queue_t;
  end;

var
  bucket: array [bucket_t] of array [slot_index_t] of slot_t;

  session: array [session_t] of record
    analyzer: analyzer_t;
    epoch: epoch_t;
  end;
  sessions_on: array [analyzer_t] of 0..SESSIONS;

  analyzer: array [analyzer_t] of record
    live: boolean;
    epoch: epoch_t;
  end;

  queue: array [queue_t] of record
    used: boolean;
    owner: key_t;
    draining: boolean;
    session: session_t;
    in_flight: in_flight_t;
    drain_end_sent: boolean;
    logged_since_drain_end: boolean;
    awaiting_record: boolean;
    length: 0..DEPTH;
    log: array [0..DEPTH-1] of frame_t;
  end;

  stage: array [stage_t] of request_t;
  pass_decide: pass_write_t;
  pass_write: pass_write_t;
  pass: record
    remaining: 0..SESSIONS;
    position: session_t;
  end;

  handover: record
    length: 0..HANDOVER_DEPTH;
    entry: array [0..HANDOVER_DEPTH-1] of handover_t;
  end;

  -- logged reports and drain ends share one ordered path to the engine
  path: record
    length: 0..PATH_DEPTH;
    entry: array [0..PATH_DEPTH-1] of record
      kind: report_t;
      queue: queue_t;
    end;
  end;

  issued: array [key_t] of frame_count_t;
  delivered: array [key_t] of array [frame_t] of boolean;
  last_delivered: array [analyzer_t] of array [key_t] of frame_count_t;
  binds_left: 0..BINDS;
  link_down_left: 0..1;

function bucket_of(k: key_t): bucket_t;
begin
  return k % BUCKETS;
end;

function stale(s: session_t): boolean;
begin
  return session[s].epoch != analyzer[session[s].analyzer].epoch;
end;

function survivor(): analyzer_t;
var best: analyzer_t;
    found: boolean;
begin
  found := false;
  best := 0;
  for a: analyzer_t do
    if analyzer[a].live & (!found | sessions_on[a] < sessions_on[best]) then
      best := a;
      found := true;
    end;
  end;
  assert found "no live analyzer";
  return best;
end;

procedure vacate(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure vacate_pass(var p: pass_write_t);
begin
  undefine p;
  p.valid := false;
end;

-- egress push, where order and exactly-once are checked

procedure deliver(a: analyzer_t; k: key_t; n: frame_t);
begin
  assert !delivered[k][n] "frame delivered twice";
  assert last_delivered[a][k] <= n "frames of one key out of order";
  delivered[k][n] := true;
  last_delivered[a][k] := n + 1;
end;

-- session write through the read-modify-write port

procedure move_session(s: session_t; from: analyzer_t; target: analyzer_t);
begin
  assert sessions_on[from] > 0 "session count underflow";
  sessions_on[from] := sessions_on[from] - 1;
  sessions_on[target] := sessions_on[target] + 1;
  session[s].analyzer := target;
  session[s].epoch := analyzer[target].epoch;
end;

-- a session write is in flight from a read that has not yet written back
function session_write_pending(s: session_t): boolean;
begin
  return (stage[AT_DECIDE].valid & stage[AT_DECIDE].moves & stage[AT_DECIDE].session = s)
       | (stage[AT_WRITE].valid & stage[AT_WRITE].moves & stage[AT_WRITE].session = s)
       | (pass_decide.valid & pass_decide.session = s)
       | (pass_write.valid & pass_write.session = s);
end;

-- called after the later stages have moved, when first to WRITE hold unwritten requests
function bucket_in_flight(b: bucket_t; first: stage_t): boolean;
begin
  for i := first to AT_WRITE do
    if stage[i].valid & bucket_of(stage[i].key) = b then
      return true;
    end;
  end;
  return false;
end;

function needs_session(r: request_t): boolean;
begin
  return r.valid & r.kind = LOOKUP & r.found & r.entry.state = BOUND_SLOT;
end;

function frames_in_flight(q: queue_t): in_flight_t;
var count: in_flight_t;
begin
  count := 0;
  for i := 0 to HANDOVER_DEPTH - 1 do
    if i < handover.length then
      if handover.entry[i].queue = q then
        count := count + 1;
      end;
    end;
  end;
  for i := 0 to PATH_DEPTH - 1 do
    if i < path.length then
      if path.entry[i].kind = LOGGED & path.entry[i].queue = q then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure free_queue(q: queue_t);
begin
  queue[q].used := false;
  undefine queue[q].owner;
  undefine queue[q].session;
  queue[q].draining := false;
  queue[q].in_flight := 0;
  queue[q].drain_end_sent := false;
  queue[q].logged_since_drain_end := false;
  queue[q].awaiting_record := false;
  queue[q].length := 0;
  undefine queue[q].log;
end;

-- write-back stage

procedure write_back(r: request_t);
var b: bucket_t;
    q: queue_t;
    found: boolean;
begin
  b := bucket_of(r.key);
  switch r.disposition
  case DIRECT:
    if r.moves then
      move_session(r.session, r.old_analyzer, r.analyzer);
    end;
    deliver(r.analyzer, r.key, r.number);

  case PENDING_OLD:
    q := r.entry.handle;
    if !queue[q].used | queue[q].owner != r.key then
      error "pending answer for a queue the key does not own";
    end;
    if COUNT_SINGLE_CYCLE then
      queue[q].in_flight := queue[q].in_flight + 1;
    else
      queue[q].in_flight := r.count + 1;
    end;
    assert handover.length < HANDOVER_DEPTH "lane hand-over full";
    handover.entry[handover.length].key := r.key;
    handover.entry[handover.length].number := r.number;
    handover.entry[handover.length].queue := q;
    handover.length := handover.length + 1;

  case PENDING_NEW:
    if bucket[b][r.slot].state != EMPTY then
      error "insert overwrites a slot in use";
    end;
    found := false;
    for i: queue_t do
      if !found & !queue[i].used then
        q := i;
        found := true;
      end;
    end;
    assert found "pending queue pool empty";
    queue[q].used := true;
    queue[q].owner := r.key;
    queue[q].in_flight := 1;
    bucket[b][r.slot].state := PENDING_SLOT;
    bucket[b][r.slot].key := r.key;
    bucket[b][r.slot].handle := q;
    assert handover.length < HANDOVER_DEPTH "lane hand-over full";
    handover.entry[handover.length].key := r.key;
    handover.entry[handover.length].number := r.number;
    handover.entry[handover.length].queue := q;
    handover.length := handover.length + 1;

  case INSERT:
    if bucket[b][r.slot].state != EMPTY then
      error "insert overwrites a slot in use";
    end;
    bucket[b][r.slot].state := BOUND_SLOT;
    bucket[b][r.slot].key := r.key;
    bucket[b][r.slot].handle := r.session;

  case MOVE_KEY:
    if bucket[b][r.slot].state != BOUND_SLOT | bucket[b][r.slot].key != r.key then
      error "key move on a slot that changed";
    end;
    bucket[b][r.slot].handle := r.session;

  case START_DRAIN:
    q := r.entry.handle;
    if !queue[q].used | queue[q].owner != r.key then
      error "bind of a queue the key does not own";
    end;
    queue[q].draining := true;
    queue[q].session := r.session;

  case FINISH_DRAIN:
    q := r.queue;
    if bucket[b][r.slot].state != PENDING_SLOT | bucket[b][r.slot].handle != q then
      error "drain finish on a slot that changed";
    end;
    if queue[q].length != 0 then
      error "drain finished with records still in the log";
    end;
    if frames_in_flight(q) != 0 then
      error "drain finished with frames still on their way to the log";
    end;
    bucket[b][r.slot].state := BOUND_SLOT;
    bucket[b][r.slot].handle := queue[q].session;
    free_queue(q);

  -- records logged while the drain end was on its way count as the records still to come
  case DRAIN_BUSY:
    queue[r.queue].drain_end_sent := false;
    queue[r.queue].awaiting_record := !(BUSY_SEES_LATE_RECORDS & queue[r.queue].logged_since_drain_end);
  end;
end;

-- decision, as the request enters decide

procedure decide(var r: request_t);
var s: session_t;
begin
  r.moves := false;
  switch r.kind
  case LOOKUP:
    if !r.found then
      r.disposition := PENDING_NEW;
    elsif r.entry.state = PENDING_SLOT then
      r.disposition := PENDING_OLD;
      r.count := queue[r.entry.handle].in_flight;
    else
      s := r.entry.handle;
      r.session := s;
      r.disposition := DIRECT;
      r.analyzer := session[s].analyzer;
      if stale(s) then
        r.moves := true;
        r.old_analyzer := session[s].analyzer;
        r.analyzer := survivor();
      end;
      -- checked here because the link can still drop before write-back, and the frame then goes to the old port
      assert analyzer[r.analyzer].live "frame steered to an analyzer out of service";
    end;

  case BIND:
    if !r.found then
      r.disposition := INSERT;
    elsif r.entry.state = PENDING_SLOT then
      r.disposition := START_DRAIN;
    else
      r.disposition := MOVE_KEY;
    end;

  case DRAIN_END:
    if !(r.found & r.entry.state = PENDING_SLOT & r.entry.handle = r.queue
         & queue[r.queue].used & queue[r.queue].draining) then
      error "drain end for a queue whose slot is not pending on it";
    end;
    if !DRAIN_END_SNAPSHOT then
      r.count := queue[r.queue].in_flight;
    end;
    if r.count = 0 | !COUNT_IN_FLIGHT then
      r.disposition := FINISH_DRAIN;
    else
      r.disposition := DRAIN_BUSY;
    end;
  end;
end;

procedure compare(var r: request_t);
var free: boolean;
begin
  r.found := false;
  free := false;
  for i: slot_index_t do
    if r.snapshot[i].state != EMPTY & r.snapshot[i].key = r.key then
      r.found := true;
      r.slot := i;
      r.entry := r.snapshot[i];
    end;
  end;
  if !r.found then
    for i: slot_index_t do
      if !free & r.snapshot[i].state = EMPTY then
        r.slot := i;
        free := true;
      end;
    end;
    assert free "bucket full";
  end;
  undefine r.snapshot;
end;

procedure pop_path();
begin
  for i := 1 to PATH_DEPTH - 1 do
    if i < path.length then
      path.entry[i - 1] := path.entry[i];
    end;
  end;
  undefine path.entry[path.length - 1];
  path.length := path.length - 1;
end;

procedure push_path(kind: report_t; q: queue_t);
begin
  assert path.length < PATH_DEPTH "report path full";
  path.entry[path.length].kind := kind;
  path.entry[path.length].queue := q;
  path.length := path.length + 1;
end;

-- one core clock

procedure clock(input: request_t; take_drain_end: boolean);
var map_stall: boolean;
    r: request_t;
    q: queue_t;
    hash_stall: boolean;
    port_used: boolean;
    s: session_t;
    target: analyzer_t;
begin
  -- writes of the cycle
  if stage[AT_WRITE].valid then
    write_back(stage[AT_WRITE]);
  end;
  if pass_write.valid then
    move_session(pass_write.session, pass_write.old_analyzer, pass_write.analyzer);
  end;
  pass_write := pass_decide;
  vacate_pass(pass_decide);

  -- session map read and decision
  stage[AT_WRITE] := stage[AT_DECIDE];
  vacate(stage[AT_DECIDE]);
  port_used := needs_session(stage[AT_MAP]);
  map_stall := port_used & SESSION_INTERLOCK & session_write_pending(stage[AT_MAP].entry.handle);
  if !map_stall & stage[AT_MAP].valid then
    stage[AT_DECIDE] := stage[AT_MAP];
    decide(stage[AT_DECIDE]);
    vacate(stage[AT_MAP]);
  end;

  -- rebind pass takes the port when the lookup leaves it free
  if pass.remaining > 0 & !port_used then
    s := pass.position;
    if !(SESSION_INTERLOCK & session_write_pending(s)) then
      if stale(s) then
        target := survivor();
        assert target != session[s].analyzer "stale session returned to its own analyzer";
        pass_decide.valid := true;
        pass_decide.session := s;
        pass_decide.analyzer := target;
        pass_decide.old_analyzer := session[s].analyzer;
      end;
      pass.position := (pass.position + 1) % SESSIONS;
      pass.remaining := pass.remaining - 1;
    end;
  end;

  -- front of the pipeline
  if !map_stall then
    stage[AT_MAP] := stage[AT_COMPARE];
    stage[AT_COMPARE] := stage[AT_RETURN];
    if stage[AT_COMPARE].valid then
      compare(stage[AT_COMPARE]);
    end;
    stage[AT_RETURN] := stage[AT_READ];
    vacate(stage[AT_READ]);
    hash_stall := stage[AT_HASH].valid & BUCKET_INTERLOCK & bucket_in_flight(bucket_of(stage[AT_HASH].key), AT_RETURN);
    if stage[AT_HASH].valid & !hash_stall then
      stage[AT_READ] := stage[AT_HASH];
      stage[AT_READ].snapshot := bucket[bucket_of(stage[AT_READ].key)];
      vacate(stage[AT_HASH]);
    end;
  end;

  if input.valid then
    assert !stage[AT_HASH].valid "request accepted into a busy stage";
    stage[AT_HASH] := input;
  end;

  -- ordered path from the pending queue manager
  if path.length > 0 then
    q := path.entry[0].queue;
    if path.entry[0].kind = LOGGED then
      assert queue[q].used & queue[q].in_flight > 0 "logged report without a frame in flight";
      queue[q].in_flight := queue[q].in_flight - 1;
      pop_path();
    elsif take_drain_end & !stage[AT_HASH].valid
          & !(DRAIN_END_SNAPSHOT & bucket_in_flight(bucket_of(queue[q].owner), AT_READ)) then
      -- take the count only once no earlier request of the bucket is left to write back
      vacate(r);
      r.valid := true;
      r.kind := DRAIN_END;
      r.key := queue[q].owner;
      r.queue := q;
      if DRAIN_END_SNAPSHOT then
        r.count := queue[q].in_flight;
      end;
      stage[AT_HASH] := r;
      pop_path();
    end;
  end;
end;

function busy(): boolean;
begin
  return (exists i: stage_t do stage[i].valid end)
       | pass.remaining > 0 | pass_decide.valid | pass_write.valid
       | (path.length > 0 & path.entry[0].kind = LOGGED);
end;

function hash_free(): boolean;
begin
  return !stage[AT_HASH].valid;
end;

-- lane and pending queue manager requests

-- idle clocks only while something is in flight, so a stuck state shows as a deadlock
rule "idle cycle"
  busy()
==>
var r: request_t;
begin
  vacate(r);
  clock(r, false);
end;

ruleset k: key_t do
  rule "lookup cycle"
    hash_free() & issued[k] < FRAMES
  ==>
  var r: request_t;
  begin
    vacate(r);
    r.valid := true;
    r.kind := LOOKUP;
    r.key := k;
    r.number := issued[k];
    issued[k] := issued[k] + 1;
    clock(r, false);
  end;
end;

ruleset k: key_t; s: session_t do
  rule "bind cycle"
    hash_free() & binds_left > 0
  ==>
  var r: request_t;
  begin
    vacate(r);
    r.valid := true;
    r.kind := BIND;
    r.key := k;
    r.session := s;
    binds_left := binds_left - 1;
    clock(r, false);
  end;
end;

rule "drain end cycle"
  hash_free() & path.length > 0 & path.entry[0].kind = DRAIN_END_REPORT
==>
var r: request_t;
begin
  vacate(r);
  clock(r, true);
end;

-- pending queue manager, between clocks

rule "log write"
  handover.length > 0 & path.length < PATH_DEPTH
==>
var h: handover_t;
begin
  h := handover.entry[0];
  if !queue[h.queue].used | queue[h.queue].owner != h.key then
    error "log write for a queue the key does not own";
  end;
  assert queue[h.queue].length < DEPTH "pending queue deeper than the model allows";
  queue[h.queue].log[queue[h.queue].length] := h.number;
  queue[h.queue].length := queue[h.queue].length + 1;
  queue[h.queue].awaiting_record := false;
  queue[h.queue].logged_since_drain_end := true;
  push_path(LOGGED, h.queue);
  for i := 1 to HANDOVER_DEPTH - 1 do
    if i < handover.length then
      handover.entry[i - 1] := handover.entry[i];
    end;
  end;
  undefine handover.entry[handover.length - 1];
  handover.length := handover.length - 1;
end;

ruleset q: queue_t do
  rule "release"
    queue[q].used & queue[q].draining & queue[q].length > 0
  ==>
  begin
    deliver(session[queue[q].session].analyzer, queue[q].owner, queue[q].log[0]);
    for i := 1 to DEPTH - 1 do
      if i < queue[q].length then
        queue[q].log[i - 1] := queue[q].log[i];
      end;
    end;
    undefine queue[q].log[queue[q].length - 1];
    queue[q].length := queue[q].length - 1;
  end;

  -- sent once the copy of the last linked record has begun
  rule "drain end"
    queue[q].used & queue[q].draining & queue[q].length = 0
    & !queue[q].drain_end_sent & !queue[q].awaiting_record & path.length < PATH_DEPTH
  ==>
  begin
    queue[q].drain_end_sent := true;
    queue[q].logged_since_drain_end := false;
    push_path(DRAIN_END_REPORT, q);
  end;
end;

-- a timed-out queue drains to the reserved session, which is session 1 here

ruleset q: queue_t do
  rule "timeout"
    queue[q].used & !queue[q].draining
  ==>
  begin
    queue[q].draining := true;
    queue[q].session := SESSIONS - 1;
  end;
end;

-- analyzer 0 link loss; the filter and epoch step are one event here

rule "link down"
  link_down_left > 0
==>
begin
  link_down_left := 0;
  analyzer[0].live := false;
  analyzer[0].epoch := 1 - analyzer[0].epoch;
  pass.remaining := SESSIONS;
end;

startstate
begin
  for b: bucket_t do
    for i: slot_index_t do
      bucket[b][i].state := EMPTY;
      undefine bucket[b][i].key;
      undefine bucket[b][i].handle;
    end;
  end;

  for s: session_t do
    session[s].analyzer := 0;
    session[s].epoch := 0;
  end;
  sessions_on[0] := SESSIONS;
  for a: analyzer_t do
    analyzer[a].live := true;
    analyzer[a].epoch := 0;
    if a != 0 then
      sessions_on[a] := 0;
    end;
    for k: key_t do
      last_delivered[a][k] := 0;
    end;
  end;

  for q: queue_t do
    free_queue(q);
  end;

  for i: stage_t do
    vacate(stage[i]);
  end;
  vacate_pass(pass_decide);
  vacate_pass(pass_write);
  pass.remaining := 0;
  pass.position := 0;

  handover.length := 0;
  undefine handover.entry;
  path.length := 0;
  undefine path.entry;

  for k: key_t do
    issued[k] := 0;
    for n: frame_t do
      delivered[k][n] := false;
    end;
  end;
  binds_left := BINDS;
  link_down_left := 1;
end;

-- properties

invariant "a key is in at most one slot"
  forall b: bucket_t do forall i: slot_index_t do forall j: slot_index_t do
    (i != j & bucket[b][i].state != EMPTY & bucket[b][j].state != EMPTY)
      -> bucket[b][i].key != bucket[b][j].key
  end end end;

invariant "a key is owned by exactly one of no one, a queue or a session"
  forall q: queue_t do
    queue[q].used ->
      exists i: slot_index_t do
        bucket[bucket_of(queue[q].owner)][i].state = PENDING_SLOT
        & bucket[bucket_of(queue[q].owner)][i].key = queue[q].owner
        & bucket[bucket_of(queue[q].owner)][i].handle = q
      end
  end
  & forall b: bucket_t do forall i: slot_index_t do
    bucket[b][i].state = PENDING_SLOT ->
      queue[bucket[b][i].handle].used & queue[bucket[b][i].handle].owner = bucket[b][i].key
  end end;

function sessions_mapped(a: analyzer_t): 0..SESSIONS;
var count: 0..SESSIONS;
begin
  count := 0;
  for s: session_t do
    if session[s].analyzer = a then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "session counts match the session map"
  forall a: analyzer_t do sessions_on[a] = sessions_mapped(a) end;

function quiescent(): boolean;
begin
  return (forall k: key_t do issued[k] = FRAMES end)
       & (forall i: stage_t do !stage[i].valid end)
       & handover.length = 0
       & path.length = 0
       & (forall q: queue_t do !queue[q].used end);
end;

invariant "in-flight count equals frames answered pending and not yet reported logged"
  forall q: queue_t do queue[q].used -> queue[q].in_flight = frames_in_flight(q) end;

invariant "every frame delivered exactly once at the end of traffic"
  quiescent() -> forall k: key_t do forall n: frame_t do delivered[k][n] end end;

rule "end of traffic"
  quiescent() & !busy()
==>
begin
end;
