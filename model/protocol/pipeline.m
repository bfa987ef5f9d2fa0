-- old rules, each switched in alone by model.mk to show its counterexample
const
  OLD_WAITERS_AT_HEADER: 0;
  OLD_MERGE_INTO_CLOSED: 0;
  OLD_REPLAY_ABANDONS_REPLAY: 0;

-- rejected alternative: a lookup holds the tag port for its read only, and
-- a hit writes its pseudo-LRU bits later as a tag-port operation of its own
const
  SPLIT_LRU_WRITE: 0;

-- lane 0 (slots 0 and 1) has its visit loop at 8 units; slot 2 stands for
-- lane 1 and may miss in any cycle
const
  BEATS: 2;
  SLOTS: 3;
  WALKERS: 2;
  LANES: 2;
  ENTRIES: 2;
  NODES: 3;
  WAYS: 2;
  MAX_RECORDS: 2;
  FILL_DEPTH: 2;
  REPLAY_BOUND: 5 + BEATS;

type
  slot_t: 0..SLOTS-1;
  walker_t: 0..WALKERS-1;
  lane_t: 0..LANES-1;
  entry_t: scalarset(ENTRIES);
  way_t: scalarset(WAYS);
  node_t: 0..NODES-1;
  node_choice_t: 0..NODES;
  record_index_t: 0..MAX_RECORDS-1;
  fill_index_t: 0..FILL_DEPTH-1;
  fill_count_t: 0..FILL_DEPTH;
  age_t: 0..REPLAY_BOUND;
  slot_mask_t: array [slot_t] of boolean;

  position_t: enum { READY, AT_A, AT_R, AT_H, AT_S, AT_C0, AT_C1, AT_M, WAITING, PARKED };
  entry_state_t: enum { FREE, FETCHING, ANSWERING, DRAINING };
  hold_t: enum { NO_HOLD, ON_ENTRY, ON_TABLE, FREED_ENTRY, FREED_TABLE };
  port_t: enum { PORT_IDLE, PORT_LOOKUP, PORT_FILL };
  flit_t: enum { NO_FLIT, HEADER_FLIT, BODY_FLIT };
  network_t: enum { NETWORK_IDLE, NETWORK_NEXT, NETWORK_START };

  way_r: record
    valid: boolean;
    node: node_t;
  end;

  event_r: record
    valid: boolean;
    node: node_t;
    hold: hold_t;
    hold_entry: entry_t;
  end;

  entry_r: record
    state: entry_state_t;
    node: node_t;
    waiters: slot_mask_t;
  end;

  fill_r: record
    entry: entry_t;
    node: node_t;
    last: boolean;
  end;

  port_r: record
    op: port_t;
    slot: slot_t;
    fill: fill_r;
  end;

  flit_r: record
    kind: flit_t;
    entry: entry_t;
    first: node_t;
    index: record_index_t;
  end;

  response_r: record
    active: boolean;
    entry: entry_t;
    first: node_t;
    next: record_index_t;
  end;

  unpacker_r: record
    active: boolean;
    entry: entry_t;
    first: node_t;
    slots: slot_mask_t;
    lanes: array [lane_t] of boolean;
  end;

  word_r: record
    valid: boolean;
    node: node_t;
    slots: slot_mask_t;
  end;

  lru_write_r: record
    valid: boolean;
    way: array [way_t] of way_r;
    victim: way_t;
  end;

  walker_r: record
    position: position_t;
    node: node_t;
    replay: boolean;
    age: age_t;
  end;

  tile_r: record
    -- top
    event: array [slot_t] of event_r;
    entry: array [entry_t] of entry_r;
    request: array [entry_t] of boolean;
    port: port_r;
    fill: array [fill_index_t] of fill_r;
    fill_count: fill_count_t;
    way: array [way_t] of way_r;
    victim: way_t;
    data: array [way_t] of node_t;
    lru_write: lru_write_r;
    flit: flit_r;
    unpacker: unpacker_r;
    response: response_r;
    last_lookup: slot_t;
    -- lane 0
    crossbar: word_r;
    fill_register: word_r;
    walker: array [walker_t] of walker_r;
    last_walker: walker_t;
    -- lane 1
    parked: boolean;
    parked_node: node_t;
  end;

var
  tile: tile_r;

function lane_of(s: slot_t): lane_t;
begin
  return s / 2;
end;

function records_of(n: node_t): 1..MAX_RECORDS;
begin
  return n + 1 < NODES ? 2 : 1;
end;

function cached(n: node_t): boolean;
begin
  return exists w: way_t do tile.way[w].valid & tile.way[w].node = n end;
end;

function eligible(s: slot_t): boolean;
begin
  return tile.event[s].valid
       & tile.event[s].hold != ON_ENTRY & tile.event[s].hold != ON_TABLE;
end;

function walker_at_h(): boolean;
begin
  return exists w: walker_t do
    tile.walker[w].position = AT_H & !tile.walker[w].replay
  end;
end;

function rsp_ready(): boolean;
begin
  return tile.fill_count + (tile.flit.kind = BODY_FLIT ? 1 : 0) + 1 <= FILL_DEPTH;
end;

function holders(s: slot_t): 0..6;
var count: 0..6;
begin
  count := 0;
  if tile.event[s].valid then count := count + 1; end;
  for e: entry_t do
    if tile.entry[e].state != FREE & tile.entry[e].waiters[s] then
      count := count + 1;
    end;
  end;
  if tile.unpacker.active & tile.unpacker.slots[s] then count := count + 1; end;
  if tile.crossbar.valid & tile.crossbar.slots[s] then count := count + 1; end;
  if tile.fill_register.valid & tile.fill_register.slots[s] then count := count + 1; end;
  return count;
end;

function slot_parked(s: slot_t): boolean;
begin
  return s < WALKERS ? tile.walker[s].position = PARKED : tile.parked;
end;

procedure clear_mask(var mask: slot_mask_t);
begin
  for s: slot_t do mask[s] := false; end;
end;

procedure clear_event(var event: event_r);
begin
  event.valid := false;
  undefine event.node;
  undefine event.hold;
  undefine event.hold_entry;
end;

procedure clear_word(var word: word_r);
begin
  word.valid := false;
  undefine word.node;
  undefine word.slots;
end;

procedure send_miss(var next: tile_r; s: slot_t; n: node_t);
begin
  assert !tile.event[s].valid "miss event overwrites a waiting event";
  next.event[s].valid := true;
  next.event[s].node := n;
  next.event[s].hold := NO_HOLD;
  undefine next.event[s].hold_entry;
end;

-- one clock cycle of the top and both lanes; every register reads tile and
-- writes next
procedure clock(miss2: node_choice_t; miss0: node_choice_t;
                action: network_t; start: entry_t);
var
  next: tile_r;
  word: array [lane_t] of word_r;
  hit: word_r;
  hit_lane: lane_t;
  closing: boolean;
  closing_entry: entry_t;
  freeing: boolean;
  freed_entry: entry_t;
  pop: boolean;
  push: boolean;
  pushed: fill_r;
  e: entry_t;
  found: boolean;
  j: record_index_t;
  x: node_t;
  s: slot_t;
  slots: slot_mask_t;
  target: way_t;
  replay_in_h: boolean;
  entering: boolean;
  entrant: walker_t;
  position: position_t;
  issue: array [walker_t] of boolean;
  issued: boolean;
  pick: slot_t;
  port_busy: boolean;
  comparing: boolean;
begin
  next := tile;

  -- flit register: header decode, or one record leaving the unpacker
  for l: lane_t do clear_word(word[l]); end;
  closing := false;
  push := false;
  if tile.flit.kind = HEADER_FLIT then
    e := tile.flit.entry;
    assert tile.entry[e].state = FETCHING "response for an entry that is not waiting";
    assert tile.entry[e].node = tile.flit.first "response for another node";
    next.entry[e].state := ANSWERING;
    next.unpacker.active := true;
    next.unpacker.entry := e;
    next.unpacker.first := tile.flit.first;
    clear_mask(next.unpacker.slots);
    for l: lane_t do next.unpacker.lanes[l] := false; end;
    if OLD_WAITERS_AT_HEADER = 1 then
      next.unpacker.slots := tile.entry[e].waiters;
      for t: slot_t do
        if tile.entry[e].waiters[t] then next.unpacker.lanes[lane_of(t)] := true; end;
      end;
      clear_mask(next.entry[e].waiters);
    end;
  elsif tile.flit.kind = BODY_FLIT then
    assert tile.unpacker.active "body flit without a header";
    e := tile.unpacker.entry;
    j := tile.flit.index;
    x := tile.unpacker.first + j;
    clear_mask(slots);
    if j = 0 then
      -- record 0 reads the waiting slots and closes the entry in this cycle;
      -- the lookup below sees the entry closed through closing
      assert tile.entry[e].state = ANSWERING "record 0 for an entry that is not answering";
      if OLD_WAITERS_AT_HEADER = 1 then
        slots := tile.unpacker.slots;
        clear_mask(next.unpacker.slots);
      else
        slots := tile.entry[e].waiters;
        clear_mask(next.entry[e].waiters);
        for t: slot_t do
          if slots[t] then next.unpacker.lanes[lane_of(t)] := true; end;
        end;
      end;
      next.entry[e].state := DRAINING;
      closing := true;
      closing_entry := e;
    end;
    for l: lane_t do
      if next.unpacker.lanes[l] then
        word[l].valid := true;
        word[l].node := x;
        word[l].slots := slots;
        for t: slot_t do
          if lane_of(t) != l then word[l].slots[t] := false; end;
        end;
      end;
    end;
    push := true;
    pushed.entry := e;
    pushed.node := x;
    pushed.last := j + 1 = records_of(tile.unpacker.first);
    if pushed.last then
      next.unpacker.active := false;
      undefine next.unpacker.entry;
      undefine next.unpacker.first;
      undefine next.unpacker.slots;
      undefine next.unpacker.lanes;
    end;
  end;

  -- tag port: the second cycle of a lookup or a fill, or a new operation
  clear_word(hit);
  freeing := false;
  pop := false;
  port_busy := false;
  comparing := false;
  if tile.port.op = PORT_LOOKUP then
    s := tile.port.slot;
    x := tile.event[s].node;
    assert tile.event[s].valid "lookup without an event";
    if cached(x) then
      if word[lane_of(s)].valid then
        -- the unpacker owns the lane's crossbar register; look up again
        cover "cache hit meets the unpacker at the crossbar" true;
        next.event[s].hold := NO_HOLD;
        undefine next.event[s].hold_entry;
      else
        cover "held miss hits after the tag write" tile.event[s].hold = FREED_ENTRY;
        cover "miss hits while its entry drains"
          exists d: entry_t do tile.entry[d].state = DRAINING & tile.entry[d].node = x end;
        hit.valid := true;
        hit.node := x;
        clear_mask(hit.slots);
        hit.slots[s] := true;
        hit_lane := lane_of(s);
        for w: way_t do
          if tile.way[w].valid & tile.way[w].node = x then
            assert tile.data[w] = x "hit returns the record of another node";
            for v: way_t do
              if v != w then
                if SPLIT_LRU_WRITE = 1 then
                  next.lru_write.valid := true;
                  next.lru_write.way := tile.way;
                  next.lru_write.victim := v;
                else
                  next.victim := v;
                end;
              end;
            end;
          end;
        end;
        clear_event(next.event[s]);
      end;
    else
      found := false;
      for d: entry_t do
        if tile.entry[d].state != FREE & tile.entry[d].node = x then
          found := true;
          e := d;
        end;
      end;
      if found then
        if (tile.entry[e].state = FETCHING
            | tile.entry[e].state = ANSWERING & !(closing & closing_entry = e))
           | OLD_MERGE_INTO_CLOSED = 1 then
          cover "miss merges between header and record 0"
            tile.entry[e].state = ANSWERING;
          next.entry[e].waiters[s] := true;
          clear_event(next.event[s]);
        else
          cover "miss meets its entry in the cycle record 0 closes it"
            closing & closing_entry = e;
          cover "miss held on a draining entry" tile.entry[e].state = DRAINING;
          next.event[s].hold := ON_ENTRY;
          next.event[s].hold_entry := e;
        end;
      else
        found := false;
        for d: entry_t do
          if !found & tile.entry[d].state = FREE then
            found := true;
            e := d;
          end;
        end;
        if found then
          cover "held miss fetches again" tile.event[s].hold = FREED_ENTRY;
          cover "held miss takes a freed entry" tile.event[s].hold = FREED_TABLE;
          next.entry[e].state := FETCHING;
          next.entry[e].node := x;
          clear_mask(next.entry[e].waiters);
          next.entry[e].waiters[s] := true;
          next.request[e] := true;
          clear_event(next.event[s]);
        else
          cover "miss held on a full table" true;
          next.event[s].hold := ON_TABLE;
          undefine next.event[s].hold_entry;
        end;
      end;
    end;
    next.port.op := PORT_IDLE;
    undefine next.port.slot;
    port_busy := SPLIT_LRU_WRITE = 0;
    comparing := true;
  elsif tile.port.op = PORT_FILL then
    -- in place over an existing copy, else an empty way, else the LRU way
    x := tile.port.fill.node;
    found := false;
    for w: way_t do
      if tile.way[w].valid & tile.way[w].node = x then
        found := true;
        target := w;
      end;
    end;
    for w: way_t do
      if !found & !tile.way[w].valid then
        found := true;
        target := w;
      end;
    end;
    if !found then
      target := tile.victim;
    end;
    cover "fill evicts a node" tile.way[target].valid & tile.way[target].node != x;
    next.way[target].valid := true;
    next.way[target].node := x;
    next.data[target] := x;
    for v: way_t do
      if v != target then next.victim := v; end;
    end;
    if tile.port.fill.last then
      freeing := true;
      freed_entry := tile.port.fill.entry;
    end;
    next.port.op := PORT_IDLE;
    undefine next.port.fill;
    port_busy := true;
  end;

  -- a free tag port takes a fill first, then a lookup, round robin from the
  -- register after the last one looked up
  if !port_busy then
    if tile.fill_count > 0 then
      next.port.op := PORT_FILL;
      next.port.fill := tile.fill[0];
      pop := true;
    elsif tile.lru_write.valid then
      next.way := tile.lru_write.way;
      next.victim := tile.lru_write.victim;
      next.lru_write.valid := false;
      undefine next.lru_write.way;
      undefine next.lru_write.victim;
    else
      pick := tile.last_lookup;
      found := false;
      for i: slot_t do
        if !found then
          pick := pick = SLOTS - 1 ? 0 : pick + 1;
          found := eligible(pick) & !(comparing & pick = tile.port.slot);
        end;
      end;
      if found then
        next.port.op := PORT_LOOKUP;
        next.port.slot := pick;
        next.last_lookup := pick;
      end;
    end;
  end;

  -- an entry frees when the tag write of its last record is done, and
  -- releases the misses held on it or on the full table, including one
  -- held in this cycle
  if freeing then
    for t: slot_t do
      assert !next.entry[freed_entry].waiters[t] "entry freed with a slot still waiting";
    end;
    next.entry[freed_entry].state := FREE;
    undefine next.entry[freed_entry].node;
    undefine next.entry[freed_entry].waiters;
    for t: slot_t do
      if next.event[t].valid & next.event[t].hold = ON_ENTRY
         & next.event[t].hold_entry = freed_entry then
        next.event[t].hold := FREED_ENTRY;
        undefine next.event[t].hold_entry;
      elsif next.event[t].valid & next.event[t].hold = ON_TABLE then
        next.event[t].hold := FREED_TABLE;
      end;
    end;
  end;

  -- fill queue
  if pop then
    for i: fill_index_t do
      if i + 1 < tile.fill_count then
        next.fill[i] := tile.fill[i + 1];
      end;
    end;
    next.fill_count := tile.fill_count - 1;
    undefine next.fill[next.fill_count];
  end;
  if push then
    assert next.fill_count < FILL_DEPTH "fill queue overflow";
    next.fill[next.fill_count] := pushed;
    next.fill_count := next.fill_count + 1;
  end;

  -- network stop
  next.flit.kind := NO_FLIT;
  undefine next.flit.entry;
  undefine next.flit.first;
  undefine next.flit.index;
  if action = NETWORK_START then
    next.flit.kind := HEADER_FLIT;
    next.flit.entry := start;
    next.flit.first := tile.entry[start].node;
    next.request[start] := false;
    next.response.active := true;
    next.response.entry := start;
    next.response.first := tile.entry[start].node;
    next.response.next := 0;
  elsif action = NETWORK_NEXT then
    next.flit.kind := BODY_FLIT;
    next.flit.entry := tile.response.entry;
    next.flit.index := tile.response.next;
    if tile.response.next + 1 = records_of(tile.response.first) then
      next.response.active := false;
      undefine next.response.entry;
      undefine next.response.first;
      undefine next.response.next;
    else
      next.response.next := tile.response.next + 1;
    end;
  end;

  -- crossbar: the unpacker first, then a cache hit
  if hit.valid & !word[hit_lane].valid then
    word[hit_lane] := hit;
  end;

  -- lane 1 takes its word at once
  if word[1].valid & word[1].slots[2] then
    assert tile.parked "record names a slot that is not parked";
    assert tile.parked_node = word[1].node "slot woken by another node";
    next.parked := false;
    undefine next.parked_node;
  end;
  if miss2 < NODES then
    next.parked := true;
    next.parked_node := miss2;
    send_miss(next, 2, miss2);
  end;

  -- lane 0: crossbar register, fill register, visit loop
  next.crossbar := word[0];
  next.fill_register := tile.crossbar;

  for w: walker_t do
    if tile.fill_register.valid & tile.fill_register.slots[w] then
      assert tile.walker[w].position = PARKED "record names a slot that is not parked";
      assert tile.walker[w].node = tile.fill_register.node "slot woken by another node";
    end;
  end;
  cover "one record wakes both slots of a lane"
    tile.fill_register.valid & tile.fill_register.slots[0] & tile.fill_register.slots[1];
  cover "later sibling reaches a lane with a slot parked on another node"
    tile.fill_register.valid
    & !tile.fill_register.slots[0] & !tile.fill_register.slots[1]
    & exists w: walker_t do
        tile.walker[w].position = PARKED & tile.walker[w].node != tile.fill_register.node
      end;

  -- each token advances one stage; a node buffer write holds stage A
  for w: walker_t do
    position := tile.walker[w].position;
    issue[w] := false;
    if position = READY then
      issue[w] := true;
    elsif position = AT_A then
      if tile.fill_register.valid then
        cover "node buffer write holds the walker at stage A" true;
      else
        next.walker[w].position := AT_R;
      end;
    elsif position = AT_R then
      next.walker[w].position := AT_H;
    elsif position = AT_H then
      if !tile.walker[w].replay & miss0 < NODES then
        next.walker[w].position := PARKED;
        next.walker[w].node := miss0;
        send_miss(next, w, miss0);
      else
        next.walker[w].position := AT_S;
      end;
    elsif position = AT_S then
      next.walker[w].position := AT_C0;
    elsif position = AT_C0 then
      next.walker[w].position := AT_C1;
    elsif position = AT_C1 then
      next.walker[w].position := AT_M;
    elsif position = AT_M then
      next.walker[w].position := READY;
      next.walker[w].replay := false;
      undefine next.walker[w].age;
      issue[w] := true;
    end;
    if !isundefined(tile.walker[w].age) & position != AT_M then
      assert tile.walker[w].age < REPLAY_BOUND
        "replayed record reaches stage M within the response bound";
      next.walker[w].age := tile.walker[w].age + 1;
    end;
  end;

  -- replays: the waiting one first, then the fill register's, lower slot
  -- first; a replay takes H only B cycles after the previous replay
  replay_in_h := exists w: walker_t do
    tile.walker[w].position = AT_H & tile.walker[w].replay
  end;
  entering := false;
  for w: walker_t do
    if tile.walker[w].position = WAITING & !replay_in_h then
      entering := true;
      entrant := w;
    end;
  end;
  for w: walker_t do
    if tile.fill_register.valid & tile.fill_register.slots[w] then
      next.walker[w].age := 1;
      undefine next.walker[w].node;
      if !entering & (!replay_in_h | OLD_REPLAY_ABANDONS_REPLAY = 1) then
        entering := true;
        entrant := w;
      else
        cover "second replay waits for stage H" true;
        next.walker[w].position := WAITING;
      end;
    end;
  end;

  if entering then
    -- tokens that would share the deltas with the replay are abandoned and
    -- their addresses issued again
    for w: walker_t do
      if w != entrant
         & (next.walker[w].position = AT_R | next.walker[w].position = AT_H
            | next.walker[w].position = AT_S)
         & (!next.walker[w].replay | OLD_REPLAY_ABANDONS_REPLAY = 1) then
        cover "replay abandons a walker node" !next.walker[w].replay;
        next.walker[w].position := READY;
        next.walker[w].replay := false;
        issue[w] := false;
      end;
    end;
    next.walker[entrant].position := AT_H;
    next.walker[entrant].replay := true;
    issue[entrant] := false;
  end;

  -- stage A: one node at a time, B cycles apart, slots taking turns
  for w: walker_t do
    if issue[w] & (w != tile.last_walker | !issue[tile.last_walker]) then
      issued := true;
      for v: walker_t do
        if v != w & (next.walker[v].position = AT_A | next.walker[v].position = AT_R) then
          issued := false;
        end;
      end;
      if issued then
        next.walker[w].position := AT_A;
        next.last_walker := w;
      end;
    end;
  end;

  for w: walker_t do
    assert
      (next.walker[w].position = WAITING) -> forall v: walker_t do
        v = w | next.walker[v].position != WAITING end
      "more than one replay waiting for stage H";
  end;

  tile := next;
end;

startstate
begin
  for s: slot_t do clear_event(tile.event[s]); end;
  for e: entry_t do
    tile.entry[e].state := FREE;
    tile.request[e] := false;
  end;
  tile.port.op := PORT_IDLE;
  tile.fill_count := 0;
  tile.lru_write.valid := false;
  for w: way_t do
    tile.way[w].valid := false;
    tile.victim := w;
  end;
  tile.flit.kind := NO_FLIT;
  tile.unpacker.active := false;
  tile.response.active := false;
  clear_word(tile.crossbar);
  clear_word(tile.fill_register);
  for w: walker_t do
    tile.walker[w].position := READY;
    tile.walker[w].replay := false;
  end;
  tile.parked := false;
  tile.last_lookup := SLOTS - 1;
  tile.last_walker := WALKERS - 1;
end;

-- the inputs of a cycle: a miss of slot 2, the outcome of the tag compare
-- at stage H of lane 0, and the network stop's flit
ruleset miss2: node_choice_t; miss0: node_choice_t; sending: boolean do
  rule "clock"
    (!sending | tile.response.active & rsp_ready())
    & (miss2 = NODES | !tile.parked)
    & (miss0 = NODES | walker_at_h())
  ==>
  var unused: entry_t;
  begin
    clock(miss2, miss0, sending ? NETWORK_NEXT : NETWORK_IDLE, unused);
  end;
end;

ruleset miss2: node_choice_t; miss0: node_choice_t; start: entry_t do
  rule "clock, network starts a response"
    !tile.response.active & tile.request[start] & rsp_ready()
    & (miss2 = NODES | !tile.parked)
    & (miss0 = NODES | walker_at_h())
  ==>
  begin
    clock(miss2, miss0, NETWORK_START, start);
  end;
end;

invariant "every parked slot is waited for exactly once"
  forall s: slot_t do
    slot_parked(s) ? holders(s) = 1 : holders(s) = 0
  end;

invariant "deltas, squares and compares each serve one node a cycle"
  forall v: walker_t do forall w: walker_t do
    v != w ->
      !((tile.walker[v].position = AT_H | tile.walker[v].position = AT_S)
        & (tile.walker[w].position = AT_H | tile.walker[w].position = AT_S))
      & !((tile.walker[v].position = AT_S | tile.walker[v].position = AT_C0)
          & (tile.walker[w].position = AT_S | tile.walker[w].position = AT_C0))
      & !((tile.walker[v].position = AT_C0 | tile.walker[v].position = AT_C1)
          & (tile.walker[w].position = AT_C0 | tile.walker[w].position = AT_C1))
  end end;

invariant "every valid tag names the record in its data macro"
  forall w: way_t do
    tile.way[w].valid -> tile.data[w] = tile.way[w].node
  end;

invariant "one copy of a node in the cache"
  forall v: way_t do forall w: way_t do
    v != w & tile.way[v].valid & tile.way[w].valid -> tile.way[v].node != tile.way[w].node
  end end;

invariant "one entry a node"
  forall d: entry_t do forall e: entry_t do
    d != e & tile.entry[d].state != FREE & tile.entry[e].state != FREE
    -> tile.entry[d].node != tile.entry[e].node
  end end;

invariant "request outstanding only while fetching"
  forall e: entry_t do
    tile.request[e] -> tile.entry[e].state = FETCHING
  end;

cover "miss table full with every slot parked"
  forall s: slot_t do slot_parked(s) end
  & forall e: entry_t do tile.entry[e].state != FREE end;

ruleset s: slot_t do
  liveness "parked slot is woken" !slot_parked(s);
end;
