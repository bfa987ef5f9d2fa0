module wfe_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wfe_tb_pkg::*;

  localparam int STREAM_RESPONSE = 0;
  localparam int STREAM_DESCRIPTOR = 1;
  localparam int STREAM_RECORDS = 2;
  localparam int STREAM_INVALIDATE = 3;

  localparam int POLICY_NORMAL = 0;
  localparam int POLICY_PAIRS = 1;
  localparam int POLICY_MANUAL = 2;

  // a node written this many cycles before a miss event was in the buffer when it was read
  localparam int HELD_MARGIN = 10;

  // ports
  logic         clk;
  logic         rst_n;
  logic         fill_valid;
  logic [1:0]   fill_kind;
  logic [1:0]   fill_slots;
  logic [7:0]   fill_index;
  logic [127:0] fill_data;
  logic         evt_valid;
  logic         evt_kind;
  logic         evt_slot;
  logic [23:0]  evt_node;
  logic [2:0]   evt_count;
  logic [1:0]   slot_free;
  logic [3:0]   cfg_il_depth;
  logic         cnt_visit;
  logic         cnt_miss;
  logic         cnt_entry;
  logic         cnt_group;
  logic         cnt_credit_error;
  logic         cnt_overflow;
  logic         il_valid;
  logic [127:0] il_data;
  logic         il_credit;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  wfe_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_valid       (fill_valid),
    .fill_kind        (fill_kind),
    .fill_slots       (fill_slots),
    .fill_index       (fill_index),
    .fill_data        (fill_data),
    .evt_valid        (evt_valid),
    .evt_kind         (evt_kind),
    .evt_slot         (evt_slot),
    .evt_node         (evt_node),
    .evt_count        (evt_count),
    .slot_free        (slot_free),
    .cfg_il_depth     (cfg_il_depth),
    .cnt_visit        (cnt_visit),
    .cnt_miss         (cnt_miss),
    .cnt_entry        (cnt_entry),
    .cnt_group        (cnt_group),
    .cnt_credit_error (cnt_credit_error),
    .cnt_overflow     (cnt_overflow),
    .il_valid         (il_valid),
    .il_data          (il_data),
    .il_credit        (il_credit),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // the walk of one group with the remaining count of every visit
  class lane_walk;
    bit [23:0]  node[$];
    bit [2:0]   remaining[$];
    bit [127:0] entries[$];
    int         entry_visit[$];
    bit         overflow = 1'b0;
    string      error = "";
  endclass

  // one walk of a group, as given to one slot
  class lane_group;
    int         number = 0;
    tree_case   source = null;
    int         index = 0;
    bit [15:0]  id = 16'd0;
    lane_walk   walk = null;
    int         slot = -1;
    int         next_entry = 0;
    int         pointer = 0;
    bit         parked = 1'b0;
    bit [23:0]  parked_node = 24'd0;
    longint     header_edge = -1;
    longint     described_edge = -1;
    bit         described = 1'b0;
    bit         done_event = 1'b0;
    bit         ended = 1'b0;
    bit         aborted = 1'b0;
    int         misses = 0;
    longint     end_cycle = 0;

    function bit [127:0] expected(int k);
      bit [127:0] entry;
      entry = walk.entries[k];
      entry[15:0] = id;
      return entry;
    endfunction
  endclass

  class fill_word;
    bit [1:0]   kind = 2'd0;
    bit [1:0]   slots = 2'd0;
    bit [7:0]   index = 8'd0;
    bit [127:0] data = '0;
    bit [23:0]  node_id = 24'd0;
  endclass

  class fill_stream;
    int        kind = 0;
    fill_word  words[$];
    longint    ready = 0;
    int        sent = 0;
    bit        no_gaps = 1'b0;
    lane_group group = null;
    bit [23:0] first_id = 24'd0;
    bit [1:0]  wake = 2'd0;
  endclass

  // run settings
  string  test_name;
  string  cases_folder;
  int     seed;
  real    period_ns = 1.25;
  int     latency_min;
  int     latency_max;
  int     latency_sweep;
  int     sibling_percent;
  int     gap_percent;
  int     gap_max;
  int     descriptor_delay_max;
  int     credit_delay_min;
  int     credit_delay_max;
  int     depth_change_max;
  int     depth_change_min_cycles;
  int     junk_percent;
  int     policy;
  longint cycle_limit;
  int     idle_limit;
  int     flip_entry;
  bit     trace;
  bit     configured = 1'b0;

  random_source rng;
  tree_case     net_case;

  // bench state
  longint cycle;
  int     error_count;
  int     entry_check_count;
  longint last_activity;
  bit     reset_seen;
  bit     rst_prev_low;
  int     reset_left;
  longint reset_start_edge;
  int     reset_length;
  bit     credit_on_release;
  int     resets_applied;
  bit     dispatch_enable;
  bit     requeue_on_reset;

  lane_group slot_group [2];
  lane_group all_groups[$];
  lane_group waiting[$];
  lane_group by_id [bit [15:0]];
  bit        reserved_id [bit [15:0]];
  bit [15:0] next_fresh_id;

  fill_stream streams[$];
  bit         hold_active;
  bit [23:0]  hold_node;
  bit [1:0]   hold_missed;
  int         response_count;

  // node buffer as the bench filled it
  bit        held_valid [256];
  bit [23:0] held_id [256];
  longint    held_since [256];

  // credits and depth
  int           outstanding;
  longint       credit_due[$];
  longint       stray_edges[$];
  int           stray_request;
  int           depth_value;
  int           depth_at_edge [8];
  longint       next_depth_change;
  logic [127:0] last_entry;

  // counts since the last reset
  int visits_expected;
  int visit_pulses;
  int overflow_expected;
  int overflow_pulses;
  int credit_error_pulses;
  int strays_sent;
  int miss_balance;
  int miss_balance_age;
  int group_balance;
  int group_balance_age;
  int entry_balance;
  int entry_balance_age;

  // figures of the run
  int     total_misses;
  int     total_entries;
  int     total_groups;
  int     both_wakes;
  int     merged_misses;
  int     collisions;

  // next inputs, applied at the falling edge
  logic         next_rst_n;
  logic         next_fill_valid;
  logic [1:0]   next_fill_kind;
  logic [1:0]   next_fill_slots;
  logic [7:0]   next_fill_index;
  logic [127:0] next_fill_data;
  logic [3:0]   next_cfg_il_depth;
  logic         next_il_credit;

  // report and stop
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %t cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // reference walk, from the rules of *The walk*
  function automatic lane_walk walk_group(tree_case source, group_t group);
    lane_walk     result;
    stack_entry_t pending[$];
    stack_entry_t start;
    result = new();
    start.mask = group.valid_mask;
    start.next_id = group.root;
    start.remaining = 0;
    pending.push_back(start);
    while (pending.size() != 0) begin
      bit [23:0]    node_id;
      bit [15:0]    parent_mask;
      bit [15:0]    opens;
      bit [15:0]    open_mask;
      bit [15:0]    accept_mask;
      bit [127:0]   record;
      int           visit;
      stack_entry_t top;
      top = pending[pending.size() - 1];
      node_id = top.next_id;
      parent_mask = top.mask;
      if (!source.nodes.exists(node_id)) begin
        result.error = $sformatf("node %06h is not in the tree", node_id);
        return result;
      end
      record = source.nodes[node_id];
      for (int m = 0; m < 16; m++)
        opens[m] = member_opens(record, group.members[48*m +: 48]);
      open_mask = parent_mask & opens;
      accept_mask = parent_mask & ~opens;
      visit = result.node.size();
      result.node.push_back(node_id);
      result.remaining.push_back(top.remaining);
      if (top.remaining == 0) begin
        void'(pending.pop_back());
      end else begin
        top.next_id = top.next_id + 24'd1;
        top.remaining = top.remaining - 3'd1;
        pending[pending.size() - 1] = top;
      end
      if (accept_mask != 0) begin
        result.entries.push_back(make_entry(group.id, accept_mask, node_id, record_center(record),
                                            record_mass(record), ENTRY_NODE));
        result.entry_visit.push_back(visit);
      end
      if (open_mask != 0 && record_leaf(record)) begin
        result.entries.push_back(make_entry(group.id, open_mask, node_id, record_center(record),
                                            record_mass(record), ENTRY_LEAF));
        result.entry_visit.push_back(visit);
      end
      if (open_mask != 0 && !record_leaf(record)) begin
        stack_entry_t child;
        if (pending.size() == STACK_DEPTH) begin
          result.overflow = 1;
          result.entries.push_back(make_entry(group.id, group.valid_mask, 0, 0, 0, ENTRY_ERROR_END));
          result.entry_visit.push_back(visit);
          return result;
        end
        child.mask = open_mask;
        child.next_id = record_first_child(record);
        child.remaining = record_count_m1(record);
        pending.push_back(child);
      end
    end
    result.entries.push_back(make_entry(group.id, group.valid_mask, 0, 0, 0, ENTRY_END));
    result.entry_visit.push_back(result.node.size() - 1);
    return result;
  endfunction

  // settings by run
  task automatic configure();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "walk";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    rng = new(64'(seed) * 64'd104729 + 64'd31);
    $timeformat(-9, 2, " ns", 12);

    latency_min = 1;
    latency_max = 30;
    latency_sweep = 0;
    sibling_percent = 70;
    gap_percent = 20;
    gap_max = 3;
    descriptor_delay_max = 20;
    credit_delay_min = 0;
    credit_delay_max = 6;
    depth_change_max = 0;
    depth_change_min_cycles = 300;
    junk_percent = 50;
    policy = POLICY_NORMAL;
    cycle_limit = 200000;
    idle_limit = 3000;
    requeue_on_reset = 1;

    case (test_name)
      "walk": begin
        depth_change_max = 15;
      end
      "pairs": begin
        policy = POLICY_PAIRS;
        latency_min = 3;
        latency_sweep = 11;
        gap_percent = 0;
      end
      "edges": begin
        credit_delay_max = 2;
      end
      "tags": begin
        latency_max = 60;
        sibling_percent = 90;
      end
      "wide": begin
        credit_delay_max = 40;
        depth_change_max = 6;
        depth_change_min_cycles = 100;
      end
      "overflow": begin
        latency_max = 12;
      end
      "collide": begin
        policy = POLICY_MANUAL;
        gap_percent = 0;
        credit_delay_max = 1;
        latency_min = 2;
        latency_max = 9;
      end
      "reset": begin
        policy = POLICY_NORMAL;
        credit_delay_max = 12;
      end
      "credits": begin
        credit_delay_max = 25;
      end
      "invalidate": begin
        latency_max = 20;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("cycles=%d", cycle_limit));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("flip_entry=%d", flip_entry))
      flip_entry = -1;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    configured = 1;
  endtask

  function automatic tree_case load_case(string name);
    tree_case loaded;
    string    message;
    loaded = new();
    if (!loaded.load(cases_folder, name, 1, message)) begin
      fail($sformatf("case %s: %s", name, message));
      return null;
    end
    foreach (loaded.groups[i])
      reserved_id[loaded.groups[i].id] = 1;
    note($sformatf("case %s: %0d nodes, %0d groups, %0d entries", name, loaded.nodes.num(),
                   loaded.groups.size(), loaded.expected.size()));
    return loaded;
  endfunction

  // group instances
  function automatic bit [15:0] fresh_id();
    while (reserved_id.exists(next_fresh_id) || by_id.exists(next_fresh_id))
      next_fresh_id--;
    reserved_id[next_fresh_id] = 1;
    return next_fresh_id;
  endfunction

  function automatic lane_group make_instance(tree_case source, int index, bit copy);
    lane_group made;
    made = new();
    made.number = all_groups.size();
    made.source = source;
    made.index = index;
    made.id = copy ? fresh_id() : source.groups[index].id;
    if (by_id.exists(made.id))
      made.id = fresh_id();
    made.walk = walk_group(source, source.groups[index]);
    if (made.walk.error != "")
      fail($sformatf("group %04h: %s", source.groups[index].id, made.walk.error));
    // the walk here and the package's walk (checked against expected.hex) agree
    if (source.walks.size() > index) begin
      if (source.walks[index].entries.size() != made.walk.entries.size())
        fail($sformatf("group %04h: walks disagree on the entry count", source.groups[index].id));
      else
        foreach (made.walk.entries[k])
          if (made.walk.entries[k] != source.walks[index].entries[k])
            fail($sformatf("group %04h: walks disagree at entry %0d", source.groups[index].id, k));
    end
    by_id[made.id] = made;
    all_groups.push_back(made);
    return made;
  endfunction

  function automatic void queue_groups(tree_case source, int limit);
    int count;
    count = source.groups.size();
    if (limit > 0 && limit < count)
      count = limit;
    for (int i = 0; i < count; i++)
      waiting.push_back(make_instance(source, i, 0));
  endfunction

  // fill words
  function automatic fill_word record_word(bit [23:0] node_id);
    fill_word word;
    word = new();
    word.kind = 2'd0;
    word.slots = 2'd0;
    word.index = node_id[7:0];
    word.node_id = node_id;
    if (net_case.nodes.exists(node_id))
      word.data = net_case.nodes[node_id];
    else
      fail($sformatf("bench asked to send node %06h, which is not in the tree", node_id));
    return word;
  endfunction

  function automatic void give(int slot, lane_group group, int delay, bit no_gaps);
    fill_stream stream;
    fill_word   word;
    group_t     source;
    source = group.source.groups[group.index];
    group.slot = slot;
    slot_group[slot] = group;
    stream = new();
    stream.kind = STREAM_DESCRIPTOR;
    stream.group = group;
    stream.ready = cycle + delay;
    stream.no_gaps = no_gaps;
    word = new();
    word.kind = 2'd1;
    word.slots = 2'(1 << slot);
    word.index = 8'(rng.next());
    word.data = {72'(rng.wide()), source.valid_mask, source.root, group.id};
    stream.words.push_back(word);
    for (int w = 0; w < 6; w++) begin
      word = new();
      word.kind = 2'd2;
      word.slots = 2'(1 << slot);
      word.index = 8'(w);
      word.data = source.members[128*w +: 128];
      stream.words.push_back(word);
    end
    streams.push_back(stream);
    if (trace)
      note($sformatf("group %04h given to slot %0d", group.id, slot));
  endfunction

  function automatic int response_latency();
    response_count++;
    if (latency_sweep > 0)
      return latency_min + (response_count % latency_sweep);
    return rng.range(latency_min, latency_max);
  endfunction

  function automatic fill_stream response(bit [23:0] node_id, int count, bit [1:0] wake, int delay, bit siblings);
    fill_stream stream;
    stream = new();
    stream.kind = STREAM_RESPONSE;
    stream.first_id = node_id;
    stream.wake = wake;
    stream.ready = cycle + delay;
    for (int j = 0; j <= (siblings ? count : 0); j++)
      stream.words.push_back(record_word(node_id + 24'(j)));
    streams.push_back(stream);
    return stream;
  endfunction

  function automatic void respond(int slot, bit [23:0] node_id, int count);
    foreach (streams[i])
      if (streams[i].kind == STREAM_RESPONSE && streams[i].sent == 0 && streams[i].first_id == node_id
          && streams[i].wake != 0) begin
        streams[i].wake[slot] = 1'b1;
        merged_misses++;
        return;
      end
    void'(response(node_id, count, 2'(1 << slot), response_latency(), rng.chance(sibling_percent)));
  endfunction

  function automatic void add_invalidate();
    fill_stream stream;
    fill_word   word;
    stream = new();
    stream.kind = STREAM_INVALIDATE;
    stream.ready = cycle;
    word = new();
    word.kind = 2'd3;
    stream.words.push_back(word);
    streams.push_back(stream);
  endfunction

  function automatic void add_records(bit [23:0] ids[$], int delay);
    fill_stream stream;
    stream = new();
    stream.kind = STREAM_RECORDS;
    stream.ready = cycle + delay;
    foreach (ids[i])
      stream.words.push_back(record_word(ids[i]));
    streams.push_back(stream);
  endfunction

  // a record that wakes slots, sent for the given edge
  function automatic void wake_slots(fill_stream stream, longint at_edge);
    for (int s = 0; s < 2; s++)
      if (stream.wake[s]) begin
        lane_group group;
        group = slot_group[s];
        if (group == null || !group.parked || group.parked_node != stream.first_id) begin
          fail($sformatf("bench: record %06h would wake slot %0d, which is not parked on it", stream.first_id, s));
          continue;
        end
        group.parked = 0;
        group.pointer++;
      end
    if (stream.wake == 2'b11)
      both_wakes++;
  endfunction

  // one word a cycle from the streams that are ready
  function automatic void drive_fill();
    int         ready[$];
    fill_stream stream;
    fill_word   word;
    longint     at_edge;
    at_edge = cycle + 1;
    foreach (streams[i])
      if (streams[i].ready <= cycle)
        ready.push_back(i);
    if (ready.size() == 0) begin
      next_fill_valid = 1'b0;
      if (rng.chance(junk_percent)) begin
        next_fill_kind = 2'(rng.next());
        next_fill_slots = 2'(rng.next());
        next_fill_index = 8'(rng.next());
        next_fill_data = 128'(rng.wide());
      end
      return;
    end
    stream = streams[ready[rng.range(0, ready.size() - 1)]];
    word = stream.words[stream.sent];
    if (stream.kind == STREAM_RESPONSE && stream.sent == 0) begin
      word.slots = stream.wake;
      wake_slots(stream, at_edge);
    end
    next_fill_valid = 1'b1;
    next_fill_kind = word.kind;
    next_fill_slots = word.slots;
    next_fill_index = word.index;
    next_fill_data = word.data;
    if (trace)
      note($sformatf("fill kind %0d slots %0d index %02h data %032h", word.kind, word.slots, word.index, word.data));
    case (word.kind)
      2'd0: begin
        held_valid[word.index] = 1;
        held_id[word.index] = word.node_id;
        held_since[word.index] = at_edge;
      end
      2'd3: begin
        for (int i = 0; i < 256; i++)
          held_valid[i] = 0;
      end
      default: ;
    endcase
    if (stream.kind == STREAM_DESCRIPTOR) begin
      if (stream.sent == 0)
        stream.group.header_edge = at_edge;
      if (stream.sent == 6) begin
        stream.group.described = 1;
        stream.group.described_edge = at_edge;
      end
    end
    stream.sent++;
    stream.ready = cycle + 1;
    if (!stream.no_gaps && rng.chance(gap_percent))
      stream.ready += rng.range(1, gap_max);
    if (stream.sent == stream.words.size())
      foreach (streams[i])
        if (streams[i] == stream) begin
          streams.delete(i);
          break;
        end
  endfunction

  // descriptors to free slots
  function automatic void dispatch_step();
    if (!dispatch_enable || waiting.size() == 0)
      return;
    case (policy)
      POLICY_NORMAL: begin
        for (int s = 0; s < 2; s++)
          if (slot_group[s] == null && waiting.size() != 0)
            give(s, waiting.pop_front(), rng.range(0, descriptor_delay_max), 0);
      end
      POLICY_PAIRS: begin
        if (slot_group[0] == null && slot_group[1] == null) begin
          lane_group first;
          lane_group second;
          int        delay;
          int        slot;
          first = waiting.pop_front();
          second = make_instance(first.source, first.index, 1);
          case (rng.range(0, 5))
            0: delay = 0;
            1: delay = 1;
            2: delay = rng.range(2, 9);
            default: delay = rng.range(10, 200);
          endcase
          slot = rng.range(0, 1);
          give(slot, first, 0, 1);
          give(1 - slot, second, delay, rng.chance(50));
        end
      end
      default: ;
    endcase
  endfunction

  // interaction list
  function automatic void entry_received(logic [127:0] data);
    lane_group  group;
    bit [127:0] expected;
    bit [15:0]  group_id;
    last_activity = cycle;
    total_entries++;
    if (trace)
      note($sformatf("entry %s", entry_text(data)));
    group_id = data[15:0];
    if (!by_id.exists(group_id)) begin
      fail($sformatf("entry of an unknown group: %s", entry_text(data)));
      return;
    end
    group = by_id[group_id];
    if (group.aborted) begin
      fail($sformatf("entry of a group from before the reset: %s", entry_text(data)));
      return;
    end
    if (group.ended) begin
      fail($sformatf("entry after its group's end: %s", entry_text(data)));
      return;
    end
    if (!group.described) begin
      fail($sformatf("entry of group %04h before its sixth member word", group_id));
      return;
    end
    if (group.next_entry >= group.walk.entries.size()) begin
      fail($sformatf("group %04h sends more entries than its walk has", group_id));
      return;
    end
    expected = group.expected(group.next_entry);
    if (entry_check_count == flip_entry)
      expected[16] = ~expected[16];
    entry_check_count++;
    if (data !== expected) begin
      fail($sformatf("entry %0d of group %04h (slot %0d):\n    seen     %s\n    expected %s", group.next_entry,
                     group_id, group.slot, entry_text(data), entry_text(expected)));
    end
    if (group.parked && group.walk.entry_visit[group.next_entry] >= group.pointer)
      fail($sformatf("group %04h sends entry %0d of visit %0d while parked on visit %0d (node %06h)", group_id,
                     group.next_entry, group.walk.entry_visit[group.next_entry], group.pointer, group.parked_node));
    group.next_entry++;
    if (entry_kind(data) >= ENTRY_END) begin
      group.ended = 1;
      group.end_cycle = cycle;
      visits_expected += group.walk.node.size();
      if (entry_kind(data) == ENTRY_ERROR_END)
        overflow_expected++;
      total_groups++;
    end
  endfunction

  // events
  function automatic void miss_event(int slot, bit [23:0] node_id, bit [2:0] count);
    lane_group group;
    int        visit;
    last_activity = cycle;
    total_misses++;
    miss_balance++;
    if (trace)
      note($sformatf("miss slot %0d node %06h count %0d", slot, node_id, count));
    group = slot_group[slot];
    if (group == null) begin
      fail($sformatf("miss event for slot %0d, which holds no group", slot));
      return;
    end
    if (!group.described) begin
      fail($sformatf("miss event for slot %0d before its sixth member word", slot));
      return;
    end
    if (group.parked) begin
      fail($sformatf("miss event for slot %0d, parked on %06h, for %06h", slot, group.parked_node, node_id));
      return;
    end
    visit = -1;
    for (int v = group.pointer; v < group.walk.node.size(); v++)
      if (group.walk.node[v] == node_id) begin
        visit = v;
        break;
      end
    if (visit < 0) begin
      fail($sformatf("slot %0d (group %04h) misses node %06h, which its walk does not visit after visit %0d", slot,
                     group.id, node_id, group.pointer));
      return;
    end
    if (count != group.walk.remaining[visit])
      fail($sformatf("miss of node %06h (group %04h visit %0d) gives count %0d, the stack top has %0d remaining",
                     node_id, group.id, visit, count, group.walk.remaining[visit]));
    if (held_valid[node_id[7:0]] && held_id[node_id[7:0]] == node_id && held_since[node_id[7:0]] <= cycle - HELD_MARGIN)
      fail($sformatf("slot %0d misses node %06h, which the node buffer has held since cycle %0d", slot, node_id,
                     held_since[node_id[7:0]]));
    group.pointer = visit;
    group.parked = 1;
    group.parked_node = node_id;
    group.misses++;
    if (hold_active && node_id == hold_node) begin
      hold_missed[slot] = 1'b1;
      return;
    end
    respond(slot, node_id, int'(count));
  endfunction

  function automatic void done_event(int slot);
    lane_group group;
    last_activity = cycle;
    group_balance++;
    group = slot_group[slot];
    if (trace)
      note($sformatf("done slot %0d", slot));
    if (group == null) begin
      fail($sformatf("done event for slot %0d, which holds no group", slot));
      return;
    end
    if (!group.described)
      fail($sformatf("done event for slot %0d before its sixth member word", slot));
    if (group.parked)
      fail($sformatf("done event for slot %0d while it is parked on %06h", slot, group.parked_node));
    group.done_event = 1;
    slot_group[slot] = null;
  endfunction

  function automatic void balance(ref int value, ref int age, input string name);
    if (value == 0) begin
      age = 0;
      return;
    end
    age++;
    if (value > 1 || value < -1 || age > 2) begin
      fail($sformatf("%s: %0d pulses more than events", name, -value));
      value = 0;
      age = 0;
    end
  endfunction

  // outputs while in reset
  function automatic void check_reset_outputs();
    if (evt_valid !== 1'b0 || evt_kind !== 1'b0 || evt_slot !== 1'b0 || evt_node !== 24'd0 || evt_count !== 3'd0)
      fail($sformatf("event outputs in reset: valid %b kind %b slot %b node %06h count %0d", evt_valid, evt_kind,
                     evt_slot, evt_node, evt_count));
    if (slot_free !== 2'b11)
      fail($sformatf("slot_free is %b in reset", slot_free));
    if ({cnt_visit, cnt_miss, cnt_entry, cnt_group, cnt_credit_error, cnt_overflow} !== 6'd0)
      fail($sformatf("counter pulses in reset: %b", {cnt_visit, cnt_miss, cnt_entry, cnt_group, cnt_credit_error,
                                                       cnt_overflow}));
    if (il_valid !== 1'b0)
      fail("il_valid is high in reset");
    if (il_data !== 128'd0)
      fail($sformatf("il_data is %032h in reset, not zero", il_data));
  endfunction

  function automatic void check_outputs();
    int allowed;
    if ($isunknown({evt_valid, evt_kind, evt_slot, evt_node, evt_count, slot_free, cnt_visit, cnt_miss, cnt_entry,
                    cnt_group, cnt_credit_error, cnt_overflow, il_valid, il_data}))
      fail("an output has unknown bits");

    // entries
    allowed = depth_at_edge[(cycle - 1) % 8];
    if (depth_at_edge[(cycle - 2) % 8] > allowed)
      allowed = depth_at_edge[(cycle - 2) % 8];
    if (depth_at_edge[(cycle - 3) % 8] > allowed)
      allowed = depth_at_edge[(cycle - 3) % 8];
    if (il_valid === 1'b1) begin
      if (outstanding >= allowed)
        fail($sformatf("entry sent with %0d outstanding and a depth of %0d", outstanding, allowed));
      entry_received(il_data);
      outstanding++;
      credit_due.push_back(cycle + rng.range(credit_delay_min, credit_delay_max));
      last_entry = il_data;
      entry_balance++;
    end else if (il_data !== last_entry) begin
      fail($sformatf("il_data changes to %032h without an entry (last entry %032h)", il_data, last_entry));
      last_entry = il_data;
    end

    // credits, as the lane took them at this edge
    if (il_credit === 1'b1) begin
      if (outstanding > 0)
        outstanding--;
    end

    // events: zero without one, one slot's miss or done
    if (evt_valid !== 1'b1) begin
      if (evt_kind !== 1'b0 || evt_slot !== 1'b0 || evt_node !== 24'd0 || evt_count !== 3'd0)
        fail($sformatf("event outputs without an event: kind %b slot %b node %06h count %0d", evt_kind, evt_slot,
                       evt_node, evt_count));
    end else if (evt_kind === 1'b0) begin
      miss_event(int'(evt_slot), evt_node, evt_count);
    end else begin
      if (evt_node !== 24'd0 || evt_count !== 3'd0)
        fail($sformatf("done event of slot %0d carries node %06h count %0d", evt_slot, evt_node, evt_count));
      done_event(int'(evt_slot));
    end

    // slot_free: high for a free slot, low from its header to its done event
    for (int s = 0; s < 2; s++) begin
      lane_group group;
      group = slot_group[s];
      if (group == null || group.header_edge < 0) begin
        if (slot_free[s] !== 1'b1)
          fail($sformatf("slot_free[%0d] is low for a free slot", s));
      end else if (cycle > group.header_edge + 3) begin
        if (slot_free[s] !== 1'b0)
          fail($sformatf("slot_free[%0d] is high while group %04h walks", s, group.id));
      end
    end

    // counter pulses
    if (cnt_miss === 1'b1)
      miss_balance--;
    if (cnt_group === 1'b1)
      group_balance--;
    if (cnt_entry === 1'b1)
      entry_balance--;
    balance(miss_balance, miss_balance_age, "cnt_miss");
    balance(group_balance, group_balance_age, "cnt_group");
    balance(entry_balance, entry_balance_age, "cnt_entry");
    if (cnt_visit === 1'b1)
      visit_pulses++;
    if (cnt_overflow === 1'b1)
      overflow_pulses++;
    if (cnt_credit_error === 1'b1) begin
      if (stray_edges.size() == 0 || cycle - stray_edges[0] > 4)
        fail("cnt_credit_error pulses without a credit sent with nothing outstanding");
      else
        void'(stray_edges.pop_front());
      credit_error_pulses++;
    end
    if (stray_edges.size() != 0 && cycle - stray_edges[0] > 4) begin
      fail($sformatf("no cnt_credit_error pulse for the credit at cycle %0d with nothing outstanding", stray_edges[0]));
      void'(stray_edges.pop_front());
    end
  endfunction

  // lane state after a reset: everything is forgotten
  function automatic void abort_all();
    lane_group requeue[$];
    foreach (all_groups[i]) begin
      lane_group group;
      group = all_groups[i];
      if ((group.slot >= 0 && !group.done_event && !group.aborted) || (group.done_event && !group.ended && !group.aborted)) begin
        group.aborted = 1;
        if (requeue_on_reset && !group.ended)
          requeue.push_back(make_instance(group.source, group.index, 1));
      end
    end
    foreach (requeue[i])
      waiting.push_front(requeue[i]);
    slot_group[0] = null;
    slot_group[1] = null;
    streams.delete();
    hold_missed = 2'b00;
    for (int i = 0; i < 256; i++)
      held_valid[i] = 0;
    outstanding = 0;
    credit_due.delete();
    stray_edges.delete();
    last_entry = '0;
    visits_expected = 0;
    visit_pulses = 0;
    overflow_expected = 0;
    overflow_pulses = 0;
    credit_error_pulses = 0;
    strays_sent = 0;
    miss_balance = 0;
    miss_balance_age = 0;
    group_balance = 0;
    group_balance_age = 0;
    entry_balance = 0;
    entry_balance_age = 0;
  endfunction

  function automatic bit lane_idle();
    if (slot_group[0] != null || slot_group[1] != null || streams.size() != 0)
      return 0;
    if (outstanding != 0 || credit_due.size() != 0 || stray_edges.size() != 0)
      return 0;
    if (cycle - last_activity < 12)
      return 0;
    foreach (all_groups[i])
      if (!all_groups[i].aborted && all_groups[i].slot >= 0 && !all_groups[i].ended)
        return 0;
    return 1;
  endfunction

  // sample at the rising edge, decide the inputs for the next one
  task automatic monitor_step();
    longint at_edge;
    cycle++;
    at_edge = cycle + 1;
    if (rst_prev_low)
      reset_seen = 1;
    if (reset_seen) begin
      if (rst_prev_low)
        check_reset_outputs();
      else
        check_outputs();
    end
    if (rst_n !== 1'b1) begin
      if (reset_seen && !rst_prev_low)
        resets_applied++;
      abort_all();
    end
    rst_prev_low = rst_n !== 1'b1;

    // reset requests
    next_rst_n = 1'b1;
    if (reset_left > 0) begin
      next_rst_n = 1'b0;
      reset_left--;
    end
    if (reset_start_edge >= 0 && at_edge >= reset_start_edge && at_edge < reset_start_edge + reset_length)
      next_rst_n = 1'b0;
    if (reset_start_edge >= 0 && at_edge >= reset_start_edge + reset_length)
      reset_start_edge = -1;

    next_il_credit = 1'b0;
    next_fill_valid = 1'b0;
    if (!reset_seen || next_rst_n !== 1'b1) begin
      depth_at_edge[at_edge % 8] = int'(next_cfg_il_depth);
      return;
    end

    // a credit at the first edge after the reset, with nothing outstanding
    if (credit_on_release && rst_n !== 1'b1) begin
      next_il_credit = 1'b1;
      stray_edges.push_back(at_edge);
      strays_sent++;
      credit_on_release = 0;
    end else if (stray_request > 0 && lane_idle()) begin
      next_il_credit = 1'b1;
      stray_edges.push_back(at_edge);
      strays_sent++;
      stray_request--;
    end else begin
      for (int k = 0; k < credit_due.size(); k++)
        if (credit_due[k] <= cycle) begin
          next_il_credit = 1'b1;
          credit_due.delete(k);
          break;
        end
    end

    // credit depth
    if (depth_change_max > 0 && cycle >= next_depth_change) begin
      depth_value = rng.range(1, depth_change_max);
      next_depth_change = cycle + rng.range(depth_change_min_cycles, 4 * depth_change_min_cycles);
    end
    next_cfg_il_depth = 4'(depth_value);
    depth_at_edge[at_edge % 8] = depth_value;

    dispatch_step();
    drive_fill();

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      report_state();
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - last_activity > idle_limit && !lane_idle_groups()) begin
      fail($sformatf("no entry or event for %0d cycles with groups given", idle_limit));
      report_state();
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic bit lane_idle_groups();
    if (waiting.size() != 0 && dispatch_enable)
      return 0;
    foreach (all_groups[i])
      if (!all_groups[i].aborted && all_groups[i].slot >= 0 && (!all_groups[i].ended || !all_groups[i].done_event))
        return 0;
    return 1;
  endfunction

  function automatic void report_state();
    note($sformatf("state: %0d groups waiting, %0d streams, %0d outstanding, depth %0d", waiting.size(),
                   streams.size(), outstanding, depth_value));
    foreach (all_groups[i])
      if (!all_groups[i].aborted && all_groups[i].slot >= 0 && (!all_groups[i].ended || !all_groups[i].done_event))
        note($sformatf("group %04h on slot %0d: %0d of %0d entries, visit pointer %0d of %0d, %s%s%s", all_groups[i].id,
                       all_groups[i].slot, all_groups[i].next_entry, all_groups[i].walk.entries.size(),
                       all_groups[i].pointer, all_groups[i].walk.node.size(),
                       all_groups[i].parked ? $sformatf("parked on %06h ", all_groups[i].parked_node) : "",
                       all_groups[i].described ? "described" : "descriptor pending",
                       all_groups[i].done_event ? ", done" : ""));
  endfunction

  always @(posedge clk)
    if (configured)
      monitor_step();

  // inputs change half a cycle from the sampling edge
  always @(negedge clk) begin
    rst_n <= next_rst_n;
    il_credit <= next_il_credit;
    cfg_il_depth <= next_cfg_il_depth;
    fill_valid <= next_fill_valid;
    fill_kind <= next_fill_kind;
    fill_slots <= next_fill_slots;
    fill_index <= next_fill_index;
    fill_data <= next_fill_data;
  end

  // waits
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_idle();
    int still;
    still = 0;
    while (still < 4) begin
      @(negedge clk);
      if (lane_idle() && lane_idle_groups() && waiting.size() == 0)
        still++;
      else
        still = 0;
    end
  endtask

  task automatic wait_streams();
    while (streams.size() != 0)
      @(negedge clk);
  endtask

  // counts against what the bench saw, with the lane idle
  function automatic void check_counts(string where);
    if (visit_pulses != visits_expected)
      fail($sformatf("%s: %0d cnt_visit pulses, the walks of the ended groups have %0d visits", where, visit_pulses,
                     visits_expected));
    if (overflow_pulses != overflow_expected)
      fail($sformatf("%s: %0d cnt_overflow pulses, %0d groups ended with an error-end entry", where, overflow_pulses,
                     overflow_expected));
    if (credit_error_pulses != strays_sent)
      fail($sformatf("%s: %0d cnt_credit_error pulses for %0d credits with nothing outstanding", where,
                     credit_error_pulses, strays_sent));
    foreach (all_groups[i])
      if (!all_groups[i].aborted && all_groups[i].slot >= 0) begin
        if (!all_groups[i].ended)
          fail($sformatf("%s: group %04h has not ended", where, all_groups[i].id));
        if (!all_groups[i].done_event)
          fail($sformatf("%s: group %04h ended with no done event", where, all_groups[i].id));
      end
    note($sformatf("%s: %0d visits, %0d entries, %0d misses, %0d groups, %0d overflows, %0d credit errors", where,
                   visit_pulses, total_entries, total_misses, total_groups, overflow_pulses, credit_error_pulses));
  endfunction

  task automatic run_groups(tree_case source, int limit);
    net_case = source;
    queue_groups(source, limit);
    dispatch_enable = 1;
    wait_idle();
  endtask

  // runs
  task automatic test_walk();
    tree_case  workload;
    lane_group first;
    lane_group second;
    bit        all_held;
    workload = load_case("workload");
    if (workload == null)
      return;
    run_groups(workload, 14);
    check_counts("workload groups");

    // a group walked twice in a row on one slot: the second walk finds its nodes in the buffer
    policy = POLICY_MANUAL;
    depth_value = 15;
    depth_change_max = 0;
    sibling_percent = 100;
    for (int g = 48; g < 52; g++) begin
      wait_idle();
      first = make_instance(workload, g, 1);
      give(0, first, 0, 0);
      wait_idle();
      all_held = 1;
      foreach (first.walk.node[v])
        if (!held_valid[first.walk.node[v][7:0]] || held_id[first.walk.node[v][7:0]] != first.walk.node[v])
          all_held = 0;
      second = make_instance(workload, g, 1);
      give(g % 2, second, 0, 0);
      wait_idle();
      if (all_held)
        note($sformatf("group %04h walked twice: %0d then %0d misses, every node held", workload.groups[g].id,
                       first.misses, second.misses));
      else
        note($sformatf("group %04h walked twice: %0d then %0d misses, some nodes replaced", workload.groups[g].id,
                       first.misses, second.misses));
      if (all_held && second.misses != 0)
        fail($sformatf("group %04h: the second walk misses %0d times with every node in the buffer",
                       workload.groups[g].id, second.misses));
    end
    check_counts("second walks");
  endtask

  task automatic test_plain(string name, int limit);
    tree_case source;
    source = load_case(name);
    if (source == null)
      return;
    run_groups(source, limit);
    check_counts(name);
  endtask

  task automatic test_edges();
    tree_case edges;
    tree_case mirror;
    edges = load_case("edges");
    mirror = load_case("mirror");
    if (edges == null || mirror == null)
      return;
    depth_value = 15;
    run_groups(edges, 0);
    check_counts("edges");
    run_groups(mirror, 0);
    check_counts("mirror");
  endtask

  // a chain of open inner nodes ending in a leaf, and a root that is a leaf
  function automatic tree_case collide_tree();
    tree_case   made;
    string      message;
    bit [127:0] record;
    bit [47:0]  center;
    made = new();
    made.name = "collide";
    center = {16'h8000, 16'h8000, 16'h8000};
    // 0x7a0000: leaf root of the slot that is woken; 0x7a0010 to 0x7a0012: chain; 0x7a0013: tail leaf
    for (int n = 0; n < 5; n++) begin
      bit [23:0] node_id;
      node_id = n == 0 ? 24'h7A0000 : 24'h7A000F + 24'(n);
      record = '0;
      record[47:0] = center + 48'(n);
      record[63:48] = 16'(100 + n);
      record[79:64] = 16'hFFFF;
      record[110:107] = 4'd15;
      if (n == 0 || n == 4) begin
        record[111] = 1'b1;
      end else begin
        record[103:80] = node_id + 24'd1;
        record[106:104] = 3'd0;
      end
      record[127:112] = node_id[23:8];
      made.nodes[node_id] = record;
    end
    for (int g = 0; g < 4; g++) begin
      group_t group;
      group.id = 16'h7A00 + 16'(g);
      group.root = g == 0 ? 24'h7A0000 : 24'h7A0013 - 24'(g);
      group.valid_mask = 16'hFFFF;
      for (int m = 0; m < 16; m++)
        group.members[48*m +: 48] = {16'(16'h8000 + 16'(m)), 16'(16'h8000 - 16'(m)), 16'(16'h8000 + 16'(3 * m))};
      made.groups.push_back(group);
      reserved_id[group.id] = 1;
    end
    if (!made.prepare(message))
      fail(message);
    return made;
  endfunction

  // slot 'woken' parks on a leaf root; the other slot walks a chain of hits into a miss, and the
  // record that wakes the first slot comes 'offset' cycles after the second slot's sixth word
  task automatic collide_trial(tree_case tree, int woken, int chain, int offset);
    lane_group  ending;
    lane_group  walking;
    bit [23:0]  chain_ids[$];
    fill_stream wake;
    wait_idle();
    add_invalidate();
    for (int n = 0; n < 3; n++)
      chain_ids.push_back(24'h7A0010 + 24'(n));
    add_records(chain_ids, 0);
    wait_streams();
    wait_cycles(3);
    hold_active = 1;
    hold_node = 24'h7A0000;
    hold_missed = 2'b00;
    ending = make_instance(tree, 0, 1);
    give(woken, ending, 0, 1);
    while (!hold_missed[woken])
      @(negedge clk);
    walking = make_instance(tree, chain, 1);
    give(1 - woken, walking, 0, 1);
    while (walking.header_edge < 0)
      @(negedge clk);
    // the sixth word follows the header by six edges
    wake = response(24'h7A0000, 0, 2'(1 << woken), int'(walking.header_edge + 6 + offset - 1 - cycle), 0);
    wake.no_gaps = 1;
    hold_active = 0;
    collisions++;
    wait_idle();
  endtask

  task automatic test_collide();
    tree_case tree;
    tree = collide_tree();
    net_case = tree;
    depth_value = 15;
    dispatch_enable = 1;
    for (int woken = 0; woken < 2; woken++)
      for (int chain = 1; chain <= 3; chain++)
        for (int offset = 0; offset <= 24; offset++)
          collide_trial(tree, woken, chain, offset);
    check_counts("collisions");

    // one record wakes both slots parked on one node
    for (int trial = 0; trial < 12; trial++) begin
      lane_group one;
      lane_group two;
      wait_idle();
      add_invalidate();
      wait_streams();
      hold_active = 1;
      hold_node = 24'h7A0000;
      hold_missed = 2'b00;
      one = make_instance(tree, 0, 1);
      two = make_instance(tree, 0, 1);
      give(0, one, 0, 1);
      give(1, two, trial, 1);
      while (hold_missed != 2'b11)
        @(negedge clk);
      void'(response(24'h7A0000, 0, 2'b11, trial % 4, 0));
      hold_active = 0;
      wait_idle();
    end
    check_counts("both slots woken");

    // the shared case on both slots with short latencies
    begin
      tree_case shared;
      shared = load_case("shared");
      if (shared != null) begin
        policy = POLICY_PAIRS;
        latency_sweep = 9;
        latency_min = 1;
        run_groups(shared, 0);
        check_counts("shared pairs");
      end
    end
  endtask

  // resets: swept around a root miss, then in traffic
  task automatic test_reset();
    tree_case  shared;
    tree_case  workload;
    lane_group group;
    shared = load_case("shared");
    workload = load_case("workload");
    if (shared == null || workload == null)
      return;
    net_case = shared;
    depth_value = 8;
    requeue_on_reset = 0;
    policy = POLICY_MANUAL;
    dispatch_enable = 1;
    for (int offset = 0; offset < 14; offset++)
      for (int slot = 0; slot < 2; slot++) begin
        wait_idle();
        add_invalidate();
        wait_streams();
        group = make_instance(shared, offset % shared.groups.size(), 1);
        give(slot, group, 0, 1);
        while (!group.described)
          @(negedge clk);
        reset_length = 1 + (offset % 3);
        reset_start_edge = group.described_edge + offset;
        credit_on_release = offset % 2;
        while (reset_start_edge >= 0 || rst_n !== 1'b1)
          @(negedge clk);
        wait_cycles(8);
      end
    check_counts("reset sweep");

    // resets in traffic; the groups cut off are walked again
    requeue_on_reset = 1;
    policy = POLICY_NORMAL;
    net_case = workload;
    queue_groups(workload, 10);
    for (int round = 0; round < 6; round++) begin
      wait_cycles(rng.range(150, 900));
      reset_length = rng.range(1, 6);
      reset_start_edge = cycle + 2;
      credit_on_release = rng.chance(50);
      while (reset_start_edge >= 0 || rst_n !== 1'b1)
        @(negedge clk);
    end
    wait_idle();
    check_counts("resets in traffic");
    note($sformatf("%0d resets applied", resets_applied));
  endtask

  // credits: stray ones, a depth of zero, slow returns
  task automatic test_credits();
    tree_case wide;
    int       entries_before;
    wide = load_case("wide");
    if (wide == null)
      return;
    net_case = wide;
    depth_value = 8;
    stray_request = 3;
    while (stray_request != 0)
      @(negedge clk);
    wait_cycles(10);
    check_counts("stray credits");
    queue_groups(wide, 0);
    dispatch_enable = 1;
    wait_cycles(600);
    depth_value = 0;
    wait_cycles(10);
    entries_before = total_entries;
    wait_cycles(400);
    if (total_entries != entries_before)
      fail("entries leave while the credit depth is 0");
    depth_value = 1;
    wait_cycles(500);
    depth_value = 3;
    wait_cycles(300);
    depth_change_max = 15;
    depth_change_min_cycles = 60;
    wait_idle();
    stray_request = 2;
    while (stray_request != 0)
      @(negedge clk);
    wait_cycles(10);
    check_counts("credits");
  endtask

  // invalidations while a tree is walked, then a second tree on the same IDs
  task automatic test_invalidate();
    tree_case workload;
    tree_case shared;
    tree_case moved;
    string    message;
    workload = load_case("workload");
    shared = load_case("shared");
    if (workload == null || shared == null)
      return;
    net_case = workload;
    depth_value = 8;
    queue_groups(workload, 8);
    dispatch_enable = 1;
    for (int k = 0; k < 6; k++) begin
      wait_cycles(rng.range(200, 700));
      add_invalidate();
    end
    wait_idle();
    check_counts("invalidations while walking");
    moved = new();
    moved.relocate(shared, 24'h010000 - 24'h040000, "shared at the workload's IDs");
    if (!moved.prepare(message))
      fail(message);
    foreach (moved.groups[i])
      reserved_id[moved.groups[i].id] = 1;
    add_invalidate();
    wait_streams();
    run_groups(moved, 0);
    check_counts("second tree");
  endtask

  // run
  task automatic initialize();
    clk = 1'b0;
    rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_kind = '0;
    fill_slots = '0;
    fill_index = '0;
    fill_data = '0;
    cfg_il_depth = 4'd8;
    il_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    next_rst_n = 1'b0;
    next_fill_valid = 1'b0;
    next_fill_kind = '0;
    next_fill_slots = '0;
    next_fill_index = '0;
    next_fill_data = '0;
    next_cfg_il_depth = 4'd8;
    next_il_credit = 1'b0;
    cycle = 0;
    error_count = 0;
    entry_check_count = 0;
    last_activity = 0;
    reset_seen = 0;
    rst_prev_low = 0;
    reset_left = 6;
    reset_start_edge = -1;
    reset_length = 0;
    credit_on_release = 0;
    resets_applied = 0;
    dispatch_enable = 0;
    slot_group[0] = null;
    slot_group[1] = null;
    next_fresh_id = 16'hFFFF;
    hold_active = 0;
    hold_node = '0;
    hold_missed = '0;
    response_count = 0;
    for (int i = 0; i < 256; i++) begin
      held_valid[i] = 0;
      held_id[i] = '0;
      held_since[i] = 0;
    end
    outstanding = 0;
    stray_request = 0;
    depth_value = 8;
    for (int i = 0; i < 8; i++)
      depth_at_edge[i] = 8;
    next_depth_change = 0;
    last_entry = '0;
    visits_expected = 0;
    visit_pulses = 0;
    overflow_expected = 0;
    overflow_pulses = 0;
    credit_error_pulses = 0;
    strays_sent = 0;
    miss_balance = 0;
    miss_balance_age = 0;
    group_balance = 0;
    group_balance_age = 0;
    entry_balance = 0;
    entry_balance_age = 0;
    total_misses = 0;
    total_entries = 0;
    total_groups = 0;
    both_wakes = 0;
    merged_misses = 0;
    collisions = 0;
  endtask

  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : run
    initialize();
    configure();
    while (!reset_seen || rst_n !== 1'b1)
      @(negedge clk);
    wait_cycles(4);

    case (test_name)
      "walk": test_walk();
      "pairs": test_plain("shared", 0);
      "edges": test_edges();
      "tags": test_plain("tags", 0);
      "wide": test_plain("wide", 0);
      "overflow": test_plain("overflow", 0);
      "collide": test_collide();
      "reset": test_reset();
      "credits": test_credits();
      "invalidate": test_invalidate();
      default: ;
    endcase

    note($sformatf("%0d groups, %0d entries checked, %0d misses (%0d merged, %0d records woke both slots), %0d resets",
                   all_groups.size(), entry_check_count, total_misses, merged_misses, both_wakes, resets_applied));
    if (error_count != 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
