const
  log_records: 2;
  commands_per_round: 3;

type
  port_t: 0..1;
  tag_t: scalarset(2);
  granule_t: 0..2;
  index_t: 0..1;
  count_t: 0..2;
  range_t: 0..3;
  queue_t: 0..2;

  slot_state_t: enum { slot_free, acquiring, granted, committed, releasing };
  view_t: enum { idle, opened, holding, committing, aborting, aborting_granted };
  kind_t: enum { msg_grant, msg_complete, msg_error };
  mode_t: enum { running, walking, waiting };

  way_t: record
    locked: boolean;
    granule: granule_t;
    owner: tag_t;
  end;

  slot_t: record
    state: slot_state_t;
    range: range_t;
    locked: count_t;
    released: count_t;
    aborted: boolean;
    silent: boolean;
  end;

  message_t: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    code: 2..4;
  end;

  tag_queue_t: record
    count: queue_t;
    entry: array[0..1] of tag_t;
  end;

  port_state_t: record
    mode: mode_t;
    reset_pin: boolean;
    slot: array[tag_t] of slot_t;
    acquire: tag_queue_t;
    pool: tag_queue_t;
    release: tag_queue_t;
    grant_pending: array[tag_t] of boolean;
    complete_pending: array[tag_t] of boolean;
    error_pending: message_t;
    link: message_t;
    walked: array[tag_t] of boolean;
  end;

  host_t: record
    view: array[tag_t] of view_t;
    range: array[tag_t] of range_t;
    expected_error: message_t;
  end;

  log_entry_t: record
    port: port_t;
    tag: tag_t;
  end;

  record_t: record
    port: port_t;
    tag: tag_t;
    range: range_t;
  end;

var
  table: array[index_t] of array[port_t] of way_t;
  port: array[port_t] of port_state_t;
  host: array[port_t] of host_t;
  log_count: 0..log_records;
  log: array[0..log_records - 1] of log_entry_t;
  expected_count: 0..4;
  expected: array[0..3] of record_t;
  resets: 0..1;
  commands: 0..commands_per_round;

-- ranges: [0] [2] [0,1] [1,2]

function first_of(r: range_t): granule_t;
begin
  if r = 1 then return 2; end;
  if r = 3 then return 1; end;
  return 0;
end;

function count_of(r: range_t): count_t;
begin
  if r >= 2 then return 2; end;
  return 1;
end;

function covers(r: range_t; g: granule_t): boolean;
begin
  return g >= first_of(r) & g < first_of(r) + count_of(r);
end;

function overlap(a: range_t; b: range_t): boolean;
begin
  return exists g: granule_t do covers(a, g) & covers(b, g) end;
end;

function index_of(g: granule_t): index_t;
begin
  return g % 2;
end;

-- lookup: no same granule in either way and own way free
function lookup_ok(p: port_t; g: granule_t): boolean;
begin
  for q: port_t do
    if table[index_of(g)][q].locked & table[index_of(g)][q].granule = g then
      return false;
    end;
  end;
  return !table[index_of(g)][p].locked;
end;

procedure push(var queue: tag_queue_t; t: tag_t);
begin
  assert queue.count < 2 "tag queue overflow";
  queue.entry[queue.count] := t;
  queue.count := queue.count + 1;
end;

procedure remove(var queue: tag_queue_t; position: 0..1);
begin
  if position = 0 & queue.count = 2 then
    queue.entry[0] := queue.entry[1];
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure clear_queue(var queue: tag_queue_t);
begin
  queue.count := 0;
  undefine queue.entry;
end;

procedure lock(p: port_t; t: tag_t; g: granule_t);
begin
  assert !table[index_of(g)][p].locked "lock over a held way";
  table[index_of(g)][p].locked := true;
  table[index_of(g)][p].granule := g;
  table[index_of(g)][p].owner := t;
  port[p].slot[t].locked := port[p].slot[t].locked + 1;
end;

-- a group whose last granule is locked
procedure acquired(p: port_t; t: tag_t);
begin
  if port[p].slot[t].aborted then
    port[p].slot[t].state := releasing;
    push(port[p].release, t);
  else
    port[p].slot[t].state := granted;
    port[p].grant_pending[t] := true;
  end;
end;

procedure free_slot(p: port_t; t: tag_t);
begin
  if !port[p].slot[t].silent then
    port[p].complete_pending[t] := true;
  end;
  port[p].slot[t].state := slot_free;
  undefine port[p].slot[t].range;
  undefine port[p].slot[t].locked;
  undefine port[p].slot[t].released;
  undefine port[p].slot[t].aborted;
  undefine port[p].slot[t].silent;
end;

-- a pool group is held back while it overlaps the current group or needs the index it waits on
function pool_ready(p: port_t; t: tag_t): boolean;
var
  current: tag_t;
  next: 0..3;
begin
  if !lookup_ok(p, first_of(port[p].slot[t].range)) then
    return false;
  end;
  if port[p].acquire.count = 0 then
    return true;
  end;
  current := port[p].acquire.entry[0];
  next := first_of(port[p].slot[current].range) + port[p].slot[current].locked;
  if overlap(port[p].slot[t].range, port[p].slot[current].range) then
    return false;
  end;
  return lookup_ok(p, next) | index_of(next) != index_of(first_of(port[p].slot[t].range));
end;

function accepting(p: port_t): boolean;
begin
  return port[p].mode = running & !port[p].reset_pin & log_count < log_records & !port[p].error_pending.valid;
end;

procedure refuse(p: port_t; t: tag_t; code: 2..4);
begin
  port[p].error_pending.valid := true;
  port[p].error_pending.kind := msg_error;
  port[p].error_pending.tag := t;
  port[p].error_pending.code := code;
end;

procedure empty_message(var message: message_t);
begin
  message.valid := false;
  undefine message.kind;
  undefine message.tag;
  undefine message.code;
end;

startstate begin
  for i: index_t do
    for p: port_t do
      table[i][p].locked := false;
      undefine table[i][p].granule;
      undefine table[i][p].owner;
    end;
  end;

  for p: port_t do
    port[p].mode := running;
    port[p].reset_pin := false;
    for t: tag_t do
      port[p].slot[t].state := slot_free;
      undefine port[p].slot[t].range;
      undefine port[p].slot[t].locked;
      undefine port[p].slot[t].released;
      undefine port[p].slot[t].aborted;
      undefine port[p].slot[t].silent;
      port[p].grant_pending[t] := false;
      port[p].complete_pending[t] := false;
      port[p].walked[t] := false;
      host[p].view[t] := idle;
      undefine host[p].range[t];
    end;
    clear_queue(port[p].acquire);
    clear_queue(port[p].pool);
    clear_queue(port[p].release);
    empty_message(port[p].error_pending);
    empty_message(port[p].link);
    empty_message(host[p].expected_error);
  end;

  log_count := 0;
  undefine log;
  expected_count := 0;
  undefine expected;
  resets := 0;
  commands := 0;
end;

ruleset p: port_t; t: tag_t do

  -- host commands
  ruleset r: range_t do
    rule "open"
      accepting(p) & host[p].view[t] = idle & commands < commands_per_round
    ==>
    begin
      commands := commands + 1;
      assert port[p].slot[t].state = slot_free "open finds a busy slot";
      port[p].slot[t].state := acquiring;
      port[p].slot[t].range := r;
      port[p].slot[t].locked := 0;
      port[p].slot[t].released := 0;
      port[p].slot[t].aborted := false;
      port[p].slot[t].silent := false;
      if count_of(r) = 1 then
        push(port[p].pool, t);
      else
        push(port[p].acquire, t);
      end;
      host[p].view[t] := opened;
      host[p].range[t] := r;
    end;
  end;

  rule "abort on a free tag"
    accepting(p) & !host[p].expected_error.valid & host[p].view[t] = idle & commands < commands_per_round
  ==>
  begin
    commands := commands + 1;
    assert port[p].slot[t].state = slot_free "idle tag found busy";
    refuse(p, t, 4);
    host[p].expected_error := port[p].error_pending;
  end;

  rule "commit"
    accepting(p) & host[p].view[t] = holding
  ==>
  begin
    assert port[p].slot[t].state = granted "commit on a group that is not granted";
    port[p].slot[t].state := committed;
    log[log_count].port := p;
    log[log_count].tag := t;
    log_count := log_count + 1;
    expected[expected_count].port := p;
    expected[expected_count].tag := t;
    expected[expected_count].range := host[p].range[t];
    expected_count := expected_count + 1;
    host[p].view[t] := committing;
  end;

  rule "abort"
    accepting(p) & (host[p].view[t] = opened | host[p].view[t] = holding)
  ==>
  begin
    if port[p].slot[t].state = acquiring then
      port[p].slot[t].aborted := true;
    else
      assert port[p].slot[t].state = granted "abort finds no open group";
      port[p].slot[t].state := releasing;
      push(port[p].release, t);
    end;
    host[p].view[t] := aborting;
  end;

  -- pool groups lock all or nothing
  rule "pool lock"
    port[p].mode = running & !port[p].reset_pin
    & exists position: 0..1 do position < port[p].pool.count & port[p].pool.entry[position] = t end
    & pool_ready(p, t)
  ==>
  begin
    lock(p, t, first_of(port[p].slot[t].range));
    if port[p].pool.entry[0] = t then
      remove(port[p].pool, 0);
    else
      remove(port[p].pool, 1);
    end;
    acquired(p, t);
  end;

  -- back end takes the log head
  rule "back end"
    log_count > 0 & log[0].port = p & log[0].tag = t
  ==>
  begin
    assert port[p].slot[t].state = committed "record of a group that is not committed";
    assert expected_count > 0 "record that was never committed";
    assert expected[0].port = p & expected[0].tag = t "record out of commit order";
    assert expected[0].range = port[p].slot[t].range "record with a foreign range";

    for position: 0..log_records - 2 do
      log[position] := log[position + 1];
    end;
    undefine log[log_records - 1];
    log_count := log_count - 1;
    for position: 0..2 do
      expected[position] := expected[position + 1];
    end;
    undefine expected[3];
    expected_count := expected_count - 1;

    port[p].slot[t].state := releasing;
    push(port[p].release, t);
  end;

  -- recovery walker
  rule "walk"
    port[p].mode = walking & !port[p].walked[t]
  ==>
  begin
    port[p].walked[t] := true;
    switch port[p].slot[t].state
    case acquiring:
      if port[p].slot[t].locked = 0 then
        free_slot(p, t);
      else
        port[p].slot[t].state := releasing;
        push(port[p].release, t);
      end;
    case granted:
      port[p].slot[t].state := releasing;
      push(port[p].release, t);
    else
    endswitch;
  end;

end;

ruleset p: port_t do

  rule "current lock"
    port[p].mode = running & !port[p].reset_pin & port[p].acquire.count > 0
    & lookup_ok(p, first_of(port[p].slot[port[p].acquire.entry[0]].range)
                   + port[p].slot[port[p].acquire.entry[0]].locked)
  ==>
  var
    current: tag_t;
  begin
    current := port[p].acquire.entry[0];
    lock(p, current, first_of(port[p].slot[current].range) + port[p].slot[current].locked);
    if port[p].slot[current].locked = count_of(port[p].slot[current].range) then
      remove(port[p].acquire, 0);
      acquired(p, current);
    end;
  end;

  rule "release"
    port[p].release.count > 0
  ==>
  var
    head: tag_t;
    g: granule_t;
  begin
    head := port[p].release.entry[0];
    g := first_of(port[p].slot[head].range) + port[p].slot[head].released;
    assert table[index_of(g)][p].locked & table[index_of(g)][p].granule = g
           & table[index_of(g)][p].owner = head "release of a granule the group does not hold";
    table[index_of(g)][p].locked := false;
    undefine table[index_of(g)][p].granule;
    undefine table[index_of(g)][p].owner;
    port[p].slot[head].released := port[p].slot[head].released + 1;
    if port[p].slot[head].released = port[p].slot[head].locked then
      remove(port[p].release, 0);
      free_slot(p, head);
    end;
  end;

  -- grant link, grant first, then error, then complete
  rule "load link"
    port[p].mode = running & !port[p].link.valid
    & (port[p].error_pending.valid
       | exists t: tag_t do port[p].grant_pending[t] | port[p].complete_pending[t] end)
  ==>
  begin
    for t: tag_t do
      if !port[p].link.valid & port[p].grant_pending[t] then
        port[p].link.valid := true;
        port[p].link.kind := msg_grant;
        port[p].link.tag := t;
        port[p].grant_pending[t] := false;
      end;
    end;
    if !port[p].link.valid & port[p].error_pending.valid then
      port[p].link := port[p].error_pending;
      empty_message(port[p].error_pending);
    end;
    for t: tag_t do
      if !port[p].link.valid & port[p].complete_pending[t] then
        port[p].link.valid := true;
        port[p].link.kind := msg_complete;
        port[p].link.tag := t;
        port[p].complete_pending[t] := false;
      end;
    end;
  end;

  rule "host takes message"
    port[p].link.valid & !port[p].reset_pin
  ==>
  var
    t: tag_t;
  begin
    t := port[p].link.tag;
    switch port[p].link.kind
    case msg_grant:
      if host[p].view[t] = opened then
        for g: granule_t do
          if covers(host[p].range[t], g) then
            assert table[index_of(g)][p].locked & table[index_of(g)][p].granule = g
                   & table[index_of(g)][p].owner = t "grant without every granule held";
          end;
        end;
        host[p].view[t] := holding;
      elsif host[p].view[t] = aborting then
        host[p].view[t] := aborting_granted;
      else
        error "unexpected grant";
      end;
    case msg_complete:
      if host[p].view[t] = committing | host[p].view[t] = aborting | host[p].view[t] = aborting_granted then
        host[p].view[t] := idle;
        undefine host[p].range[t];
      else
        error "unexpected complete";
      end;
    case msg_error:
      assert host[p].expected_error.valid & host[p].expected_error.tag = t
             & host[p].expected_error.code = port[p].link.code "unexpected error";
      empty_message(host[p].expected_error);
    endswitch;
    empty_message(port[p].link);
  end;

  -- port reset drops the links and clears the front end
  -- every open group goes silent here, not at its walk, because a group already releasing can free its slot before the walker reaches it
  rule "port reset"
    port[p].mode = running & !port[p].reset_pin & resets = 0
  ==>
  begin
    resets := 1;
    port[p].reset_pin := true;
    port[p].mode := walking;
    empty_message(port[p].link);
    empty_message(port[p].error_pending);
    clear_queue(port[p].acquire);
    clear_queue(port[p].pool);
    for t: tag_t do
      if port[p].slot[t].state != slot_free then
        port[p].slot[t].silent := true;
      end;
      port[p].grant_pending[t] := false;
      port[p].complete_pending[t] := false;
      port[p].walked[t] := false;
      host[p].view[t] := idle;
      undefine host[p].range[t];
    end;
    empty_message(host[p].expected_error);
  end;

  rule "walk done"
    port[p].mode = walking & forall t: tag_t do port[p].walked[t] end
  ==>
  begin
    port[p].mode := waiting;
    for t: tag_t do
      port[p].walked[t] := false;
    end;
  end;

  rule "reset released"
    port[p].reset_pin
  ==>
  begin
    port[p].reset_pin := false;
  end;

  rule "recovery ends"
    port[p].mode = waiting & !port[p].reset_pin
    & forall t: tag_t do port[p].slot[t].state = slot_free end
  ==>
  begin
    port[p].mode := running;
  end;

end;

-- a new round of commands once everything is quiet
rule "quiet"
  log_count = 0
  & forall p: port_t do
      port[p].mode = running & !port[p].reset_pin & !port[p].link.valid & !port[p].error_pending.valid
      & forall t: tag_t do
          port[p].slot[t].state = slot_free & host[p].view[t] = idle
          & !port[p].grant_pending[t] & !port[p].complete_pending[t]
        end
    end
  & commands > 0
==>
begin
  resets := 0;
  commands := 0;
end;

-- ownership
invariant "granule locked by both ports"
  forall i: index_t do
    !(table[i][0].locked & table[i][1].locked & table[i][0].granule = table[i][1].granule)
  end;

invariant "lock held by a group that does not own it"
  forall i: index_t do forall p: port_t do
    table[i][p].locked ->
      (port[p].slot[table[i][p].owner].state != slot_free
       & covers(port[p].slot[table[i][p].owner].range, table[i][p].granule)
       & index_of(table[i][p].granule) = i)
  end end;

invariant "commit log and expected order differ in length"
  log_count = expected_count;

-- progress
ruleset p: port_t; t: tag_t do
  liveness "open group never granted or aborted"
    port[p].slot[t].state != acquiring;
end;

ruleset p: port_t do
  liveness "recovery never ends"
    port[p].mode = running;
end;

liveness "committed group never reaches the back end"
  expected_count = 0;
