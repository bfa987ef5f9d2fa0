package wfe_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRY_NODE = 0;
  localparam int ENTRY_LEAF = 1;
  localparam int ENTRY_END = 2;
  localparam int ENTRY_ERROR_END = 3;
  localparam int STACK_DEPTH = 32;

  typedef struct {
    bit [15:0]  id;
    bit [23:0]  root;
    bit [15:0]  valid_mask;
    bit [767:0] members;
  } group_t;

  typedef struct {
    bit [15:0] mask;
    bit [23:0] next_id;
    bit [2:0]  remaining;
  } stack_entry_t;

  // xorshift64*, so that every simulator draws the same sequence for a seed
  class random_source;
    bit [63:0] state = 64'd1;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // record fields
  function automatic bit [47:0] record_center(bit [127:0] record);
    return record[47:0];
  endfunction

  function automatic bit [15:0] record_mass(bit [127:0] record);
    return record[63:48];
  endfunction

  function automatic bit [15:0] record_threshold(bit [127:0] record);
    return record[79:64];
  endfunction

  function automatic bit [23:0] record_first_child(bit [127:0] record);
    return record[103:80];
  endfunction

  function automatic bit [2:0] record_count_m1(bit [127:0] record);
    return record[106:104];
  endfunction

  function automatic bit [3:0] record_level(bit [127:0] record);
    return record[110:107];
  endfunction

  function automatic bit record_leaf(bit [127:0] record);
    return record[111];
  endfunction

  // entry fields
  function automatic bit [127:0] make_entry(bit [15:0] group_id, bit [15:0] mask, bit [23:0] node,
                                            bit [47:0] center, bit [15:0] mass, int kind);
    bit [127:0] entry;
    entry = '0;
    entry[15:0] = group_id;
    entry[31:16] = mask;
    entry[55:32] = node;
    entry[103:56] = center;
    entry[119:104] = mass;
    entry[121:120] = 2'(kind);
    return entry;
  endfunction

  function automatic int entry_kind(bit [127:0] entry);
    return int'(entry[121:120]);
  endfunction

  function automatic bit [127:0] entry_with_group(bit [127:0] entry, bit [15:0] group_id);
    entry[15:0] = group_id;
    return entry;
  endfunction

  function automatic string entry_text(bit [127:0] entry);
    string text;
    text = $sformatf("group %04h kind %0d mask %04h node %06h center %012h mass %04h", entry[15:0],
                     entry[121:120], entry[31:16], entry[55:32], entry[103:56], entry[119:104]);
    if (entry[127:122] != 0)
      text = {text, " with bits 127:122 set"};
    return text;
  endfunction

  // opening test of one member: magnitude, then shift, then saturate
  function automatic int member_sum(bit [127:0] record, bit [47:0] position);
    int sum;
    sum = 0;
    for (int axis = 0; axis < 3; axis++) begin
      int difference;
      int magnitude;
      int shifted;
      difference = int'(position[16*axis +: 16]) - int'(record[16*axis +: 16]);
      magnitude = difference < 0 ? -difference : difference;
      shifted = magnitude >> record_level(record);
      if (shifted > 1023)
        shifted = 1023;
      sum += shifted * shifted;
    end
    return sum;
  endfunction

  function automatic bit member_opens(bit [127:0] record, bit [47:0] position);
    return member_sum(record, position) < int'(record_threshold(record));
  endfunction

  class walk_result;
    bit [127:0] entries[$];
    bit [23:0]  visit_node[$];
    int         visit_first_entry[$];
    int         entry_visit[$];
    bit         overflow = 1'b0;
    string      error = "";

    function int visits();
      return visit_node.size();
    endfunction
  endclass

  class tree_case;
    string      name = "";
    string      folder = "";
    bit [127:0] nodes[bit [23:0]];
    bit [23:0]  block_end[bit [23:0]];
    group_t     groups[$];
    bit [127:0] expected[$];
    int         expected_start[$];
    int         expected_count[$];
    walk_result walks[$];
    bit         has_expected = 1'b0;

    // line 1 holds the count of the lines that follow
    function automatic bit read_hex(string path, ref bit [823:0] words[$], output string message);
      int    handle;
      string line;
      bit [823:0] value;
      int    count_hex;
      int    count_decimal;
      int    line_number;
      bit    got_count;
      words.delete();
      handle = $fopen(path, "r");
      if (handle == 0) begin
        message = $sformatf("cannot open %s", path);
        return 0;
      end
      got_count = 0;
      count_hex = -1;
      count_decimal = -1;
      line_number = 0;
      while ($fgets(line, handle) != 0) begin
        line_number++;
        if ($sscanf(line, "%h", value) != 1)
          continue;
        if (!got_count) begin
          void'($sscanf(line, "%h", count_hex));
          void'($sscanf(line, "%d", count_decimal));
          got_count = 1;
        end else begin
          words.push_back(value);
        end
      end
      $fclose(handle);
      if (!got_count) begin
        message = $sformatf("%s has no count line", path);
        return 0;
      end
      if (count_hex != words.size() && count_decimal != words.size()) begin
        message = $sformatf("%s: count line says %0h (hex) or %0d, file has %0d lines", path,
                            count_hex, count_decimal, words.size());
        return 0;
      end
      return 1;
    endfunction

    function automatic bit load(string base, string case_name, bit need_expected, output string message);
      bit [823:0] words[$];
      name = case_name;
      folder = {base, "/", case_name};
      message = "";
      if (!read_hex({folder, "/nodes.hex"}, words, message))
        return 0;
      foreach (words[i]) begin
        bit [23:0] node_id;
        bit [127:0] record;
        node_id = words[i][151:128];
        record = words[i][127:0];
        if (nodes.exists(node_id)) begin
          message = $sformatf("%s: node %06h appears twice", folder, node_id);
          return 0;
        end
        if (record[127:112] != node_id[23:8]) begin
          message = $sformatf("%s: node %06h has tag %04h", folder, node_id, record[127:112]);
          return 0;
        end
        nodes[node_id] = record;
      end

      if (!read_hex({folder, "/groups.hex"}, words, message))
        return 0;
      foreach (words[i]) begin
        group_t group;
        group.id = words[i][823:808];
        group.root = words[i][807:784];
        group.valid_mask = words[i][783:768];
        group.members = words[i][767:0];
        groups.push_back(group);
      end

      has_expected = 0;
      if (read_hex({folder, "/expected.hex"}, words, message)) begin
        has_expected = 1;
        foreach (words[i])
          expected.push_back(words[i][127:0]);
      end else if (need_expected) begin
        return 0;
      end
      return prepare(message);
    endfunction

    // the same tree and groups with every node ID moved by offset
    function automatic void relocate(tree_case source, bit [23:0] offset, string new_name);
      name = new_name;
      folder = source.folder;
      foreach (source.nodes[node_id]) begin
        bit [23:0]  moved;
        bit [127:0] record;
        moved = node_id + offset;
        record = source.nodes[node_id];
        if (!record_leaf(record))
          record[103:80] = record[103:80] + offset;
        record[127:112] = moved[23:8];
        nodes[moved] = record;
      end
      foreach (source.groups[i]) begin
        group_t group;
        group = source.groups[i];
        group.root = group.root + offset;
        groups.push_back(group);
      end
      has_expected = 0;
    endfunction

    // groups of one root and eight leaves, each leaf's threshold within one of
    // some member's sum, so that every bit of the test array decides an entry
    function automatic void synthesize(random_source rng, int group_count, bit [23:0] base_id,
                                       bit [15:0] first_group_id, string new_name);
      name = new_name;
      folder = "";
      for (int g = 0; g < group_count; g++) begin
        bit [23:0]  root;
        bit [47:0]  middle;
        bit [127:0] record;
        group_t     group;
        root = base_id + 24'(16 * g);
        middle = {rng.next(), rng.next()};
        for (int m = 0; m < 16; m++)
          for (int axis = 0; axis < 3; axis++) begin
            int reach;
            reach = 1 << rng.range(0, 15);
            group.members[48*m + 16*axis +: 16] = middle[16*axis +: 16] + 16'(rng.range(-reach, reach));
          end
        group.id = first_group_id + 16'(g);
        group.root = root;
        group.valid_mask = rng.chance(75) ? 16'hFFFF : 16'(rng.next()) | 16'h0001;
        groups.push_back(group);

        record = '0;
        record[47:0] = middle;
        record[63:48] = 16'(rng.next());
        record[79:64] = 16'hFFFF;
        record[103:80] = root + 24'd1;
        record[106:104] = 3'd7;
        record[110:107] = 4'd15;
        record[127:112] = root[23:8];
        nodes[root] = record;
        for (int k = 0; k < 8; k++) begin
          bit [23:0] leaf_id;
          int        sum;
          int        threshold;
          leaf_id = root + 24'(1 + k);
          record = '0;
          for (int axis = 0; axis < 3; axis++) begin
            int reach;
            reach = 1 << rng.range(0, 15);
            record[16*axis +: 16] = middle[16*axis +: 16] + 16'(rng.range(-reach, reach));
          end
          record[63:48] = 16'(rng.next());
          record[110:107] = rng.chance(50) ? 4'(rng.range(0, 6)) : 4'(rng.range(0, 15));
          record[111] = 1'b1;
          record[127:112] = leaf_id[23:8];
          sum = member_sum(record, group.members[48*rng.range(0, 15) +: 48]);
          if (sum > 65535)
            threshold = rng.range(0, 65535);
          else
            threshold = sum + rng.range(-1, 1);
          if (threshold < 0)
            threshold = 0;
          if (threshold > 65535)
            threshold = 65535;
          record[79:64] = 16'(threshold);
          nodes[leaf_id] = record;
        end
      end
      has_expected = 0;
    endfunction

    // sibling blocks, walks, and the walks against expected.hex
    function automatic bit prepare(output string message);
      int group_index;
      message = "";
      foreach (nodes[node_id]) begin
        if (!record_leaf(nodes[node_id])) begin
          bit [23:0] first;
          bit [23:0] last;
          first = record_first_child(nodes[node_id]);
          last = first + 24'(record_count_m1(nodes[node_id]));
          for (int k = 0; k <= int'(record_count_m1(nodes[node_id])); k++)
            block_end[first + 24'(k)] = last;
        end
      end

      // walks from the specification's rules, checked against expected.hex
      foreach (groups[i])
        walks.push_back(walk(groups[i]));
      if (!has_expected) begin
        foreach (walks[i]) begin
          expected_start.push_back(expected.size());
          expected_count.push_back(walks[i].entries.size());
          foreach (walks[i].entries[k])
            expected.push_back(walks[i].entries[k]);
        end
        return 1;
      end
      group_index = 0;
      expected_start.push_back(0);
      foreach (expected[i]) begin
        if (group_index >= groups.size()) begin
          message = $sformatf("%s: expected.hex has entries after the last group's end", folder);
          return 0;
        end
        if (entry_kind(expected[i]) >= ENTRY_END) begin
          expected_count.push_back(i + 1 - expected_start[group_index]);
          group_index++;
          if (i + 1 < expected.size())
            expected_start.push_back(i + 1);
        end
      end
      if (group_index != groups.size()) begin
        message = $sformatf("%s: expected.hex ends %0d groups, groups.hex has %0d", folder, group_index,
                            groups.size());
        return 0;
      end
      foreach (groups[g]) begin
        walk_result result;
        result = walks[g];
        if (result.error != "") begin
          message = $sformatf("%s: group %04h: %s", folder, groups[g].id, result.error);
          return 0;
        end
        if (result.entries.size() != expected_count[g]) begin
          message = $sformatf("%s: group %04h: the walk gives %0d entries, expected.hex %0d", folder,
                              groups[g].id, result.entries.size(), expected_count[g]);
          return 0;
        end
        for (int k = 0; k < expected_count[g]; k++) begin
          bit [127:0] mine;
          bit [127:0] theirs;
          mine = result.entries[k];
          theirs = expected[expected_start[g] + k];
          // the error-end entry's mask is not fixed by the walk rules
          if (entry_kind(mine) == ENTRY_ERROR_END) begin
            mine[31:16] = 0;
            theirs[31:16] = 0;
          end
          if (mine != theirs) begin
            message = $sformatf("%s: group %04h entry %0d: walk gives %s, expected.hex %s", folder,
                                groups[g].id, k, entry_text(mine), entry_text(theirs));
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function automatic walk_result walk(group_t group);
      walk_result   result;
      stack_entry_t pending[$];
      stack_entry_t start;
      result = new();
      start.mask = group.valid_mask;
      start.next_id = group.root;
      start.remaining = 0;
      pending.push_back(start);
      while (pending.size() != 0) begin
        bit [23:0]  node_id;
        bit [15:0]  parent_mask;
        bit [15:0]  opens;
        bit [15:0]  open_mask;
        bit [15:0]  accept_mask;
        bit [127:0] record;
        int         visit;
        node_id = pending[$].next_id;
        parent_mask = pending[$].mask;
        if (!nodes.exists(node_id)) begin
          result.error = $sformatf("node %06h is not in nodes.hex", node_id);
          return result;
        end
        record = nodes[node_id];
        for (int m = 0; m < 16; m++)
          opens[m] = member_opens(record, group.members[48*m +: 48]);
        open_mask = parent_mask & opens;
        accept_mask = parent_mask & ~opens;
        if (pending[$].remaining == 0) begin
          void'(pending.pop_back());
        end else begin
          pending[$].next_id = pending[$].next_id + 1;
          pending[$].remaining = pending[$].remaining - 1;
        end
        visit = result.visit_node.size();
        result.visit_node.push_back(node_id);
        result.visit_first_entry.push_back(-1);
        if (accept_mask != 0) begin
          result.visit_first_entry[visit] = result.entries.size();
          result.entries.push_back(make_entry(group.id, accept_mask, node_id, record_center(record),
                                              record_mass(record), ENTRY_NODE));
          result.entry_visit.push_back(visit);
        end
        if (open_mask != 0 && record_leaf(record)) begin
          if (result.visit_first_entry[visit] < 0)
            result.visit_first_entry[visit] = result.entries.size();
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
      result.entry_visit.push_back(result.visit_node.size() - 1);
      return result;
    endfunction
  endclass

  // one walk of a group, as given to one lane and slot
  class group_instance;
    int         number = 0;
    tree_case   source = null;
    int         index = 0;
    bit [15:0]  id = 16'd0;
    int         lane = -1;
    int         slot = -1;
    int         next_entry = 0;
    bit         given = 1'b0;
    bit         filled = 1'b0;
    bit         ended = 1'b0;
    bit         aborted = 1'b0;
    longint     entry_cycle[$];

    function bit [127:0] expected_entry(int k);
      return entry_with_group(source.expected[source.expected_start[index] + k], id);
    endfunction

    function int entry_count();
      return source.expected_count[index];
    endfunction

    function walk_result walk();
      return source.walks[index];
    endfunction
  endclass

  localparam int ITEM_NODE = 0;
  localparam int ITEM_DESCRIPTOR = 1;
  localparam int ITEM_ECHO = 2;
  localparam int ITEM_JUNK = 3;

  // one response of the network stop, sent as contiguous flits
  class net_item;
    int            kind = 0;
    bit [255:0]    flits[$];
    longint        ready_cycle = 0;
    longint        sequence_number = 0;
    int            entry = 0;
    bit [23:0]     first_id = 24'd0;
    int            count = 0;
    bit            full_format = 1'b0;
    group_instance group = null;
    int            lane = 0;
    int            slot = 0;
    bit            injected = 1'b0;
    int            measure_index = -1;
    bit            withheld = 1'b0;
    int            pause_after = -1;
    int            pause_cycles = 0;
  endclass

endpackage
