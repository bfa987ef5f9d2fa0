-- old rules, each switched in alone by model.mk to show its counterexample
const
  OLD_WAITERS_AT_HEADER: 0;
  OLD_MERGE_INTO_CLOSED: 0;
  OLD_SLOTS_ON_EVERY_RECORD: 0;

-- slots 0 and 1 sit on lane 0, slot 2 on lane 1
const
  SLOTS: 3;
  LANES: 2;
  ENTRIES: 2;
  NODES: 3;
  WAYS: 2;
  MAX_RECORDS: 2;
  FILL_DEPTH: 2;

type
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  entry_t: scalarset(ENTRIES);
  way_t: scalarset(WAYS);
  node_t: 0..NODES-1;
  records_t: 1..MAX_RECORDS;
  record_index_t: 0..MAX_RECORDS-1;
  fill_index_t: 0..FILL_DEPTH-1;
  fill_count_t: 0..FILL_DEPTH;
  request_index_t: 0..ENTRIES-1;
  request_count_t: 0..ENTRIES;
  slot_mask_t: array [slot_t] of boolean;

  slot_state_t: enum { WALKING, PARKED };
  entry_state_t: enum { FREE, FETCHING, ANSWERING, DRAINING };

  slot_r: record
    state: slot_state_t;
    node: node_t;
  end;

  event_r: record
    valid: boolean;
    node: node_t;
    records: records_t;
  end;

  entry_r: record
    state: entry_state_t;
    node: node_t;
    records: records_t;
    waiters: slot_mask_t;
  end;

  request_r: record
    valid: boolean;
    node: node_t;
    records: records_t;
  end;

  fetch_r: record
    entry: entry_t;
    node: node_t;
    records: records_t;
  end;

  unpacker_r: record
    active: boolean;
    body: boolean;
    entry: entry_t;
    first: node_t;
    records: records_t;
    next: record_index_t;
    slots: slot_mask_t;
    lanes: array [lane_t] of boolean;
  end;

  fill_r: record
    entry: entry_t;
    node: node_t;
    last: boolean;
  end;

  way_r: record
    valid: boolean;
    node: node_t;
  end;

var
  slot: array [slot_t] of slot_r;
  event: array [slot_t] of event_r;
  entry: array [entry_t] of entry_r;
  request_queue: array [request_index_t] of fetch_r;
  request_count: request_count_t;
  request: array [entry_t] of request_r;
  unpacker: unpacker_r;
  fill: array [fill_index_t] of fill_r;
  fill_count: fill_count_t;
  way: array [way_t] of way_r;

function lane_of(s: slot_t): lane_t;
begin
  return s / 2;
end;

function cached(n: node_t): boolean;
begin
  return exists w: way_t do way[w].valid & way[w].node = n end;
end;

function entry_busy_for(n: node_t): boolean;
begin
  return exists e: entry_t do entry[e].state != FREE & entry[e].node = n end;
end;

function open_to_merge(e: entry_t): boolean;
begin
  return entry[e].state = FETCHING
       | entry[e].state = ANSWERING
       | (OLD_MERGE_INTO_CLOSED = 1 & entry[e].state = DRAINING);
end;

function holders(s: slot_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if event[s].valid then count := count + 1; end;
  for e: entry_t do
    if entry[e].state != FREE & entry[e].waiters[s] then count := count + 1; end;
  end;
  if unpacker.active & unpacker.next = 0 & unpacker.slots[s] then
    count := count + 1;
  end;
  return count;
end;

procedure clear_mask(var mask: slot_mask_t);
begin
  for s: slot_t do mask[s] := false; end;
end;

-- fill word at a lane; every slot named in fill_slots must be parked on
-- exactly this node
procedure fill_word(lane: lane_t; n: node_t; wake: slot_mask_t);
begin
  for s: slot_t do
    if lane_of(s) = lane & wake[s] then
      assert slot[s].state = PARKED "record names a slot that is not parked";
      assert slot[s].node = n "slot woken by another node";
      slot[s].state := WALKING;
      undefine slot[s].node;
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  for s: slot_t do
    assert !entry[e].waiters[s] "entry freed with a slot still waiting";
  end;
  entry[e].state := FREE;
  undefine entry[e].node;
  undefine entry[e].records;
  undefine entry[e].waiters;
end;

startstate
begin
  for s: slot_t do
    slot[s].state := WALKING;
    event[s].valid := false;
  end;
  for e: entry_t do
    entry[e].state := FREE;
    request[e].valid := false;
  end;
  request_count := 0;
  unpacker.active := false;
  fill_count := 0;
  for w: way_t do way[w].valid := false; end;
end;

-- walk: a walking slot misses on any node, remaining siblings permitting
ruleset s: slot_t; n: node_t; r: records_t do
  rule "lane sends miss"
    slot[s].state = WALKING & n + r <= NODES
  ==>
  begin
    assert !event[s].valid "miss event overwrites a waiting event";
    slot[s].state := PARKED;
    slot[s].node := n;
    event[s].valid := true;
    event[s].node := n;
    event[s].records := r;
  end;
end;

-- lookup; a miss that finds its entry closed or the table full has no rule,
-- so the event stays in its register until the tables change
ruleset s: slot_t do
  rule "lookup hit"
    event[s].valid & cached(event[s].node)
  ==>
  var wake: slot_mask_t;
  begin
    clear_mask(wake);
    wake[s] := true;
    fill_word(lane_of(s), event[s].node, wake);
    event[s].valid := false;
    undefine event[s].node;
    undefine event[s].records;
  end;
end;

ruleset s: slot_t; e: entry_t do
  rule "lookup merges"
    event[s].valid & !cached(event[s].node)
    & entry[e].state != FREE & entry[e].node = event[s].node & open_to_merge(e)
  ==>
  begin
    cover "miss merges between header and record 0" entry[e].state = ANSWERING;
    entry[e].waiters[s] := true;
    event[s].valid := false;
    undefine event[s].node;
    undefine event[s].records;
  end;

  rule "lookup takes entry"
    event[s].valid & !cached(event[s].node)
    & !entry_busy_for(event[s].node) & entry[e].state = FREE
  ==>
  begin
    entry[e].state := FETCHING;
    entry[e].node := event[s].node;
    entry[e].records := event[s].records;
    clear_mask(entry[e].waiters);
    entry[e].waiters[s] := true;
    assert request_count < ENTRIES "request queue overflow";
    request_queue[request_count].entry := e;
    request_queue[request_count].node := event[s].node;
    request_queue[request_count].records := event[s].records;
    request_count := request_count + 1;
    event[s].valid := false;
    undefine event[s].node;
    undefine event[s].records;
  end;
end;

-- request port: fetches leave in the order their entries were taken
rule "network accepts request"
  request_count > 0
==>
var head: fetch_r;
begin
  head := request_queue[0];
  assert !request[head.entry].valid "second request for one entry";
  request[head.entry].valid := true;
  request[head.entry].node := head.node;
  request[head.entry].records := head.records;
  for i: request_index_t do
    if i < request_count - 1 then
      request_queue[i] := request_queue[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_queue[request_count];
end;

-- network stop: any accepted request may be answered next
ruleset e: entry_t do
  rule "network sends header"
    request[e].valid & !unpacker.active
  ==>
  begin
    assert entry[e].state = FETCHING "response for an entry that is not waiting";
    assert entry[e].node = request[e].node "response for another node";
    entry[e].state := ANSWERING;
    unpacker.active := true;
    unpacker.body := false;
    unpacker.entry := e;
    unpacker.first := request[e].node;
    unpacker.records := request[e].records;
    unpacker.next := 0;
    clear_mask(unpacker.slots);
    for l: lane_t do unpacker.lanes[l] := false; end;
    if OLD_WAITERS_AT_HEADER = 1 then
      for s: slot_t do
        if entry[e].waiters[s] then
          unpacker.slots[s] := true;
          unpacker.lanes[lane_of(s)] := true;
        end;
      end;
      clear_mask(entry[e].waiters);
    end;
    request[e].valid := false;
    undefine request[e].node;
    undefine request[e].records;
  end;
end;

-- rsp_ready needs room in the fill queue for every record of the flit
rule "network sends body flit"
  unpacker.active & !unpacker.body
  & fill_count + unpacker.records <= FILL_DEPTH
==>
begin
  unpacker.body := true;
end;

rule "unpacker sends record"
  unpacker.active & unpacker.body
==>
var e: entry_t;
    j: record_index_t;
    n: node_t;
    wake: slot_mask_t;
begin
  e := unpacker.entry;
  j := unpacker.next;
  n := unpacker.first + j;
  assert j > 0 | n = entry[e].node "record 0 is not the missed node";

  -- record 0 reads the waiting slots and closes the entry in one step
  if j = 0 then
    assert entry[e].state = ANSWERING "record 0 for an entry that is not answering";
    if OLD_WAITERS_AT_HEADER = 0 then
      for s: slot_t do
        if entry[e].waiters[s] then
          unpacker.slots[s] := true;
          unpacker.lanes[lane_of(s)] := true;
        end;
      end;
      clear_mask(entry[e].waiters);
    end;
    entry[e].state := DRAINING;
  end;

  clear_mask(wake);
  if j = 0 | OLD_SLOTS_ON_EVERY_RECORD = 1 then
    wake := unpacker.slots;
  end;
  cover "one record wakes both slots of a lane" j = 0 & wake[0] & wake[1];
  cover "later sibling reaches a lane with a slot parked on another node"
    j > 0 & exists s: slot_t do
      unpacker.lanes[lane_of(s)] & slot[s].state = PARKED & slot[s].node != n
    end;
  for l: lane_t do
    if unpacker.lanes[l] then
      fill_word(l, n, wake);
    end;
  end;

  assert fill_count < FILL_DEPTH "fill queue overflow";
  fill[fill_count].entry := e;
  fill[fill_count].node := n;
  fill[fill_count].last := j = unpacker.records - 1;
  fill_count := fill_count + 1;

  if j = unpacker.records - 1 then
    unpacker.active := false;
    undefine unpacker.body;
    undefine unpacker.entry;
    undefine unpacker.first;
    undefine unpacker.records;
    undefine unpacker.next;
    undefine unpacker.slots;
    undefine unpacker.lanes;
  else
    unpacker.next := j + 1;
  end;
end;

-- fill: an existing copy is overwritten in place, else any way is the victim
ruleset w: way_t do
  rule "fill writes cache"
    fill_count > 0
    & (way[w].valid & way[w].node = fill[0].node | !cached(fill[0].node))
  ==>
  var head: fill_r;
  begin
    head := fill[0];
    cover "fill evicts a node" way[w].valid & way[w].node != head.node;
    way[w].valid := true;
    way[w].node := head.node;
    for i: fill_index_t do
      if i < fill_count - 1 then
        fill[i] := fill[i + 1];
      end;
    end;
    fill_count := fill_count - 1;
    undefine fill[fill_count];
    if head.last then
      free_entry(head.entry);
    end;
  end;
end;

invariant "every parked slot is waited for exactly once"
  forall s: slot_t do
    slot[s].state = PARKED -> holders(s) = 1
  end
  & forall s: slot_t do
    slot[s].state = WALKING -> holders(s) = 0
  end;

invariant "one copy of a node in the cache"
  forall v: way_t do forall w: way_t do
    v != w & way[v].valid & way[w].valid -> way[v].node != way[w].node
  end end;

invariant "one entry a node"
  forall d: entry_t do forall e: entry_t do
    d != e & entry[d].state != FREE & entry[e].state != FREE
    -> entry[d].node != entry[e].node
  end end;

invariant "request outstanding only while fetching"
  forall e: entry_t do
    request[e].valid -> entry[e].state = FETCHING
  end
  & forall i: request_index_t do
    i < request_count -> entry[request_queue[i].entry].state = FETCHING
  end;

cover "miss table full with every slot parked"
  forall s: slot_t do slot[s].state = PARKED end
  & forall e: entry_t do entry[e].state != FREE end;

cover "miss held on a draining entry"
  exists s: slot_t do exists e: entry_t do
    event[s].valid & !cached(event[s].node)
    & entry[e].state = DRAINING & entry[e].node = event[s].node
  end end;

cover "miss held on a full table"
  exists s: slot_t do
    event[s].valid & !cached(event[s].node) & !entry_busy_for(event[s].node)
  end
  & forall e: entry_t do entry[e].state != FREE end;

cover "two requests outstanding, either answered first"
  forall e: entry_t do request[e].valid end;

ruleset s: slot_t do
  liveness "parked slot is woken" slot[s].state = WALKING;
end;
