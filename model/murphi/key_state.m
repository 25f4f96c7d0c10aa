const
  TAPS: 2;
  KEYS: 2;
  FRAMES: 2;
  ANALYZERS: 2;
  SESSIONS: 2;
  RESERVED: 1;
  QUEUES: 2;
  DEPTH: 3;
  HANDOVER_DEPTH: 2;
  BINDS: 2;
  LINK_DOWNS: 2;

  -- fault switches, true in the design
  COUNT_IN_FLIGHT: true;
  HOLD_OUTLASTS_PASS: true;
  EPOCH_ON_SERVICE_LOSS: true;
  DRAINING_JOINS_TAIL: true;
  STALE_LOOKUP_MOVES: true;
  SURVIVOR_IN_SERVICE: true;

type
  tap_t: scalarset(TAPS);
  key_t: scalarset(KEYS);
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  analyzer_t: 0..ANALYZERS-1;
  session_t: 0..SESSIONS-1;
  queue_t: 0..QUEUES-1;
  epoch_t: 0..1;

  key_state_t: enum { UNBOUND, PENDING, DRAINING, BOUND };

  record_t: record
    number: frame_t;
    tap: tap_t;
  end;

  handover_t: record
    key: key_t;
    number: frame_t;
    queue: queue_t;
  end;

var
  key: array [key_t] of record
    state: key_state_t;
    queue: queue_t;
    session: session_t;
    arrived: frame_count_t;
  end;

  session: array [session_t] of record
    used: boolean;
    analyzer: analyzer_t;
    epoch: epoch_t;
  end;

  analyzer: array [analyzer_t] of record
    up: boolean;
    live: boolean;
    epoch: epoch_t;
    pass_owed: boolean;
  end;

  queue: array [queue_t] of record
    used: boolean;
    owner: key_t;
    draining: boolean;
    session: session_t;
    in_flight: frame_count_t;
    length: 0..DEPTH;
    log: array [0..DEPTH-1] of record_t;
  end;

  handover: array [tap_t] of record
    length: 0..HANDOVER_DEPTH;
    entry: array [0..HANDOVER_DEPTH-1] of handover_t;
  end;

  pass: record
    remaining: 0..SESSIONS;
    position: session_t;
  end;

  delivered: array [key_t] of array [frame_t] of boolean;
  last_delivered: array [analyzer_t] of array [tap_t] of array [key_t] of frame_count_t;
  binds_left: 0..BINDS;
  link_downs_left: 0..LINK_DOWNS;

-- analyzer choice

function stale(s: session_t): boolean;
begin
  return session[s].epoch != analyzer[session[s].analyzer].epoch;
end;

function load(a: analyzer_t): 0..SESSIONS;
var count: 0..SESSIONS;
begin
  count := 0;
  for s: session_t do
    if session[s].used & session[s].analyzer = a then
      count := count + 1;
    end;
  end;
  return count;
end;

function least_loaded(any_state: boolean): analyzer_t;
var best: analyzer_t;
    found: boolean;
begin
  found := false;
  best := 0;
  for a: analyzer_t do
    if analyzer[a].live | any_state then
      if !found | load(a) < load(best) then
        best := a;
        found := true;
      end;
    end;
  end;
  assert found "no live analyzer";
  return best;
end;

-- session read-modify-write

procedure move_if_stale(s: session_t);
var target: analyzer_t;
begin
  if session[s].used & stale(s) then
    target := least_loaded(!SURVIVOR_IN_SERVICE);
    assert target != session[s].analyzer "stale session returned to its own analyzer";
    session[s].analyzer := target;
    session[s].epoch := analyzer[target].epoch;
  end;
end;

function session_analyzer(s: session_t): analyzer_t;
begin
  if STALE_LOOKUP_MOVES then
    move_if_stale(s);
  end;
  assert session[s].used "frame steered by a free session";
  return session[s].analyzer;
end;

-- egress push, where order and exactly-once are checked

procedure deliver(a: analyzer_t; t: tap_t; k: key_t; n: frame_t);
begin
  assert analyzer[a].live "frame sent to an analyzer out of service";
  assert !delivered[k][n] "frame delivered twice";
  assert last_delivered[a][t][k] <= n "frames of one key and tap out of order";
  delivered[k][n] := true;
  last_delivered[a][t][k] := n + 1;
end;

procedure free_queue(q: queue_t);
begin
  queue[q].used := false;
  undefine queue[q].owner;
  undefine queue[q].session;
  queue[q].draining := false;
  queue[q].in_flight := 0;
  queue[q].length := 0;
  undefine queue[q].log;
end;

-- frame arrival and lookup

ruleset t: tap_t; k: key_t do
  rule "arrive"
    key[k].arrived < FRAMES & handover[t].length < HANDOVER_DEPTH
  ==>
  var n: frame_t;
      q: queue_t;
      found: boolean;
  begin
    n := key[k].arrived;
    key[k].arrived := key[k].arrived + 1;

    if key[k].state = DRAINING & !DRAINING_JOINS_TAIL then
      deliver(session_analyzer(queue[key[k].queue].session), t, k, n);
      return;
    end;

    switch key[k].state
    case BOUND:
      deliver(session_analyzer(key[k].session), t, k, n);

    case UNBOUND:
      found := false;
      for i: queue_t do
        if !found & !queue[i].used then
          q := i;
          found := true;
        end;
      end;
      assert found "pending queue pool empty";
      queue[q].used := true;
      queue[q].owner := k;
      queue[q].draining := false;
      queue[q].in_flight := 1;
      key[k].state := PENDING;
      key[k].queue := q;
      handover[t].entry[handover[t].length].key := k;
      handover[t].entry[handover[t].length].number := n;
      handover[t].entry[handover[t].length].queue := q;
      handover[t].length := handover[t].length + 1;

    case PENDING, DRAINING:
      q := key[k].queue;
      assert queue[q].used & queue[q].owner = k "key names a queue it does not own";
      queue[q].in_flight := queue[q].in_flight + 1;
      handover[t].entry[handover[t].length].key := k;
      handover[t].entry[handover[t].length].number := n;
      handover[t].entry[handover[t].length].queue := q;
      handover[t].length := handover[t].length + 1;
    end;
  end;
end;

-- lane hands a pending frame to the log

ruleset t: tap_t do
  rule "log write"
    handover[t].length > 0
  ==>
  var h: handover_t;
      q: queue_t;
  begin
    h := handover[t].entry[0];
    q := h.queue;
    if !queue[q].used then
      error "log write for a closed queue";
    end;
    if queue[q].owner != h.key then
      error "log write for a queue of another key";
    end;
    assert queue[q].length < DEPTH "pending queue deeper than the model allows";
    queue[q].log[queue[q].length].number := h.number;
    queue[q].log[queue[q].length].tap := t;
    queue[q].length := queue[q].length + 1;
    if COUNT_IN_FLIGHT then
      assert queue[q].in_flight > 0 "in-flight count underflow";
      queue[q].in_flight := queue[q].in_flight - 1;
    end;

    for i := 1 to HANDOVER_DEPTH - 1 do
      if i < handover[t].length then
        handover[t].entry[i - 1] := handover[t].entry[i];
      end;
    end;
    undefine handover[t].entry[handover[t].length - 1];
    handover[t].length := handover[t].length - 1;
  end;
end;

-- control message binds a key

ruleset k: key_t; s: 0..RESERVED-1 do
  rule "bind"
    binds_left > 0
  ==>
  var a: analyzer_t;
  begin
    binds_left := binds_left - 1;
    if !session[s].used then
      a := least_loaded(false);
      session[s].used := true;
      session[s].analyzer := a;
      session[s].epoch := analyzer[a].epoch;
    else
      move_if_stale(s);
    end;

    switch key[k].state
    case UNBOUND, BOUND:
      key[k].state := BOUND;
      key[k].session := s;
    case PENDING, DRAINING:
      queue[key[k].queue].draining := true;
      queue[key[k].queue].session := s;
      key[k].state := DRAINING;
    end;
  end;
end;

-- pending queue timeout and release

ruleset q: queue_t do
  rule "timeout"
    queue[q].used & !queue[q].draining
  ==>
  begin
    assert key[queue[q].owner].state = PENDING "timeout of a queue whose key is not pending";
    queue[q].draining := true;
    queue[q].session := RESERVED;
    key[queue[q].owner].state := DRAINING;
  end;

  rule "release"
    queue[q].used & queue[q].draining & queue[q].length > 0
  ==>
  var head: record_t;
  begin
    head := queue[q].log[0];
    deliver(session_analyzer(queue[q].session), head.tap, queue[q].owner, head.number);
    for i := 1 to DEPTH - 1 do
      if i < queue[q].length then
        queue[q].log[i - 1] := queue[q].log[i];
      end;
    end;
    undefine queue[q].log[queue[q].length - 1];
    queue[q].length := queue[q].length - 1;
  end;

  rule "drain done"
    queue[q].used & queue[q].draining & queue[q].length = 0
    & (queue[q].in_flight = 0 | !COUNT_IN_FLIGHT)
  ==>
  var k: key_t;
  begin
    k := queue[q].owner;
    assert key[k].state = DRAINING & key[k].queue = q "drain of a queue its key does not name";
    key[k].state := BOUND;
    key[k].session := queue[q].session;
    undefine key[k].queue;
    free_queue(q);
  end;
end;

-- analyzer link and rebind pass

ruleset a: analyzer_t do
  rule "link down"
    analyzer[a].up & link_downs_left > 0
    & exists b: analyzer_t do b != a & analyzer[b].live end
  ==>
  begin
    link_downs_left := link_downs_left - 1;
    analyzer[a].up := false;
    if analyzer[a].live | !EPOCH_ON_SERVICE_LOSS then
      analyzer[a].live := false;
      analyzer[a].epoch := 1 - analyzer[a].epoch;
      analyzer[a].pass_owed := true;
      pass.remaining := SESSIONS;
    end;
  end;

  rule "link up"
    !analyzer[a].up
  ==>
  begin
    analyzer[a].up := true;
  end;

  -- the hold time outlasts a pass, so a hold ends only once the turn started by the loss is complete
  rule "hold expiry"
    analyzer[a].up & !analyzer[a].live & (!analyzer[a].pass_owed | !HOLD_OUTLASTS_PASS)
  ==>
  begin
    analyzer[a].live := true;
  end;
end;

rule "pass step"
  pass.remaining > 0
==>
begin
  move_if_stale(pass.position);
  pass.position := (pass.position + 1) % SESSIONS;
  pass.remaining := pass.remaining - 1;
  if pass.remaining = 0 then
    for a: analyzer_t do
      analyzer[a].pass_owed := false;
    end;
  end;
end;

-- end of traffic

function quiescent(): boolean;
begin
  return (forall k: key_t do key[k].arrived = FRAMES end)
       & (forall t: tap_t do handover[t].length = 0 end)
       & (forall q: queue_t do !queue[q].used end);
end;

rule "idle"
  quiescent()
==>
begin
end;

startstate
begin
  for k: key_t do
    key[k].state := UNBOUND;
    undefine key[k].queue;
    undefine key[k].session;
    key[k].arrived := 0;
    for n: frame_t do
      delivered[k][n] := false;
    end;
  end;

  for s: session_t do
    session[s].used := false;
    undefine session[s].analyzer;
    undefine session[s].epoch;
  end;
  session[RESERVED].used := true;
  session[RESERVED].analyzer := 0;
  session[RESERVED].epoch := 0;

  for a: analyzer_t do
    analyzer[a].up := true;
    analyzer[a].live := true;
    analyzer[a].epoch := 0;
    analyzer[a].pass_owed := false;
    for t: tap_t do
      for k: key_t do
        last_delivered[a][t][k] := 0;
      end;
    end;
  end;

  for q: queue_t do
    free_queue(q);
  end;

  for t: tap_t do
    handover[t].length := 0;
    undefine handover[t].entry;
  end;

  pass.remaining := 0;
  pass.position := 0;
  binds_left := BINDS;
  link_downs_left := LINK_DOWNS;
end;

-- properties

invariant "a key is owned by exactly one of no one, a queue or a session"
  forall k: key_t do
    (key[k].state = UNBOUND ->
       forall q: queue_t do !(queue[q].used & queue[q].owner = k) end)
    & (key[k].state = BOUND ->
       session[key[k].session].used
       & forall q: queue_t do !(queue[q].used & queue[q].owner = k) end)
    & ((key[k].state = PENDING | key[k].state = DRAINING) ->
       queue[key[k].queue].used & queue[key[k].queue].owner = k
       & forall q: queue_t do q = key[k].queue | !(queue[q].used & queue[q].owner = k) end)
  end;

invariant "an open queue is named by its key"
  forall q: queue_t do
    queue[q].used ->
      (key[queue[q].owner].state = PENDING | key[queue[q].owner].state = DRAINING)
      & key[queue[q].owner].queue = q
      & (queue[q].draining = (key[queue[q].owner].state = DRAINING))
  end;

invariant "a session in use names an analyzer in service or is stale"
  forall s: session_t do
    session[s].used -> (analyzer[session[s].analyzer].live | stale(s))
  end;

invariant "every frame delivered exactly once at the end of traffic"
  quiescent() -> forall k: key_t do forall n: frame_t do delivered[k][n] end end;

liveness "traffic can always finish"
  quiescent();
