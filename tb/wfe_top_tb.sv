module wfe_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wfe_tb_pkg::*;

  localparam int LANES = 4;
  localparam int SLOTS = 2;
  localparam int ENTRIES = 8;

  // the specification's bound from a body flit to the first entry it causes
  localparam int RESPONSE_LIMIT = 12;

  localparam int POLICY_NORMAL = 0;
  localparam int POLICY_PAIRS = 1;
  localparam int POLICY_STAGGER = 2;
  localparam int POLICY_MEASURE = 3;
  localparam int POLICY_HELD = 4;

  localparam int READY_RANDOM = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_MIXED = 3;

  localparam int SLOT_IDLE = 0;
  localparam int SLOT_ASKED = 1;
  localparam int SLOT_ANSWERED = 2;
  localparam int SLOT_FILLED = 3;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IL_DEPTH = 12'h00C;
  localparam bit [11:0] REG_ERROR = 12'h010;
  localparam bit [11:0] REG_DROPPED = 12'h014;
  localparam bit [11:0] REG_VISITS = 12'h020;
  localparam bit [11:0] REG_MISSES = 12'h024;
  localparam bit [11:0] REG_ENTRIES = 12'h028;
  localparam bit [11:0] REG_GROUPS = 12'h02C;
  localparam bit [11:0] REG_CACHE_HITS = 12'h060;
  localparam bit [11:0] REG_CACHE_MISSES = 12'h064;
  localparam bit [11:0] REG_FETCHES = 12'h068;
  localparam bit [11:0] REG_RESPONSES = 12'h06C;
  localparam bit [11:0] REG_DESCRIPTORS = 12'h070;
  localparam bit [11:0] REG_GROUP_REQS = 12'h074;
  localparam bit [31:0] ID_VALUE = 32'h5746_4531;
  localparam real PCLK_NS = 10.0;

  // ports
  logic         clk;
  logic         rst_n;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [255:0] rsp_data;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;
  logic [3:0]   il_valid;
  logic [127:0] il_data [LANES];
  logic [3:0]   il_credit;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  wfe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .il0_valid  (il_valid[0]),
    .il0_data   (il_data[0]),
    .il0_credit (il_credit[0]),
    .il1_valid  (il_valid[1]),
    .il1_data   (il_data[1]),
    .il1_credit (il_credit[1]),
    .il2_valid  (il_valid[2]),
    .il2_data   (il_data[2]),
    .il2_credit (il_credit[2]),
    .il3_valid  (il_valid[3]),
    .il3_data   (il_data[3]),
    .il3_credit (il_credit[3]),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic         next_rsp_valid;
  logic [255:0] next_rsp_data;
  logic         next_req_ready;
  logic [3:0]   next_il_credit;

  // run settings
  string  test_name;
  string  cases_folder;
  string  case_name;
  string  second_case_name;
  int     seed;
  int     group_limit;
  int     flip_entry;
  int     fetch_latency_min;
  int     fetch_latency_max;
  int     latency_sweep;
  int     descriptor_latency_min;
  int     descriptor_latency_max;
  int     flit_gap_percent;
  int     flit_gap_max;
  int     header_gap_max;
  int     late_sibling_gap;
  int     credit_delay_min;
  int     credit_delay_max;
  int     req_ready_percent;
  int     ready_mode;
  bit     ready_high_for_burst;
  string  required_patterns;
  int     full_format_percent;
  int     depth_change_max;
  int     start_il_depth;
  int     policy;
  int     stagger_max;
  longint cycle_limit;
  int     idle_limit;
  real    period_ns = 1.25;
  bit     configured = 1'b0;
  bit     trace;

  random_source rng;
  tree_case     main_case;
  tree_case     second_case;
  tree_case     edges_case;
  tree_case     net_case;

  // bench state
  longint cycle;
  int     error_count;
  int     entry_check_count;
  longint last_activity;

  int     fall_edges;
  int     rise_edges;
  bit     reset_took;
  bit     top_quiet;
  bit     lane_quiet;
  int     credit_inject_lanes;
  int     ready_low_cycles;
  bit     reset_seen;
  longint reset_end_cycle;
  bit [4:0] reset_history;
  bit     short_resets;
  int     low_samples;
  realtime last_clk_rise;
  bit     group_request_since_reset;

  bit     marker_seen;
  bit     waiting_echo;
  int     drops_expected;
  int     error_expected;
  longint sequence_counter;
  int     fetch_count_total;

  bit     req_hold_pending;
  logic [63:0] req_held_data;
  int     hold_length;
  int     held_beats;
  int     longest_hold;

  // req_ready history (bit 0 the cycle just sampled) and the patterns it has made
  bit [3:0] ready_history;
  bit [3:0] offered_history;
  int     ready_low_streak;
  bit     release_hold;
  bit     marker_held;
  int     release_wait;
  int     release_waited;
  bit     release_low_at_rise;
  int     pattern_release;
  int     pattern_single;
  int     pattern_full;
  int     pattern_toggle;
  int     burst_checks;

  // request scoreboard: the beats whose order the bench has fixed, oldest first
  logic [63:0] expected_requests[$];
  logic [63:0] expected_masks[$];
  string  expected_causes[$];
  logic [63:0] last_request;
  int     scored_requests;

  // group requests after a core reset, round robin
  int     group_burst_next;
  int     group_burst_start;
  longint group_burst_first_cycle;
  bit     group_burst_ready;
  bit     withhold_fetches;
  int     held_rounds;

  net_item items[$];
  net_item current_item;
  int      current_flit;
  int      gap_left;
  net_item entry_item [ENTRIES];
  bit      entry_busy [ENTRIES];
  int      busy_entries;
  int      max_busy_entries;

  int      outstanding [LANES];
  logic [127:0] il_data_held [LANES];
  longint  credit_due [LANES][$];
  int      depth_allowed;
  int      depth_next;
  longint  depth_settle_cycle;
  int      il_depth_value;
  bit      run_enabled;
  longint  run_cleared_cycle;
  bit      dispatch_enable;

  int      slot_state [LANES][SLOTS];
  longint  slot_asked_cycle [LANES][SLOTS];
  group_instance slot_group [LANES][SLOTS];

  group_instance instance_by_id [bit [15:0]];
  group_instance all_instances[$];
  group_instance waiting_groups[$];
  group_instance measure_groups[$];
  bit            reserved_id [bit [15:0]];
  bit [15:0]     next_fresh_id;

  // counts since the last core reset
  int      entries_seen [LANES];
  int      groups_ended [LANES];
  int      visits_expected [LANES];
  int      overflow_lanes;
  int      fetches_seen;
  int      group_requests_seen;
  int      descriptors_seen;
  int      responses_seen;
  int      injected_after_echo;

  // measurement of the response path and the visit loop
  bit          measuring;
  bit [23:0]   measure_fetch_id[$];
  int          measure_fetch_count[$];
  longint      measure_flit_cycle[$];
  int          visit_cycles_figure;
  int          flit_cycles_figure;

  // scenario counters
  int      late_sibling_hits;
  int      full_seen;
  int      pair_dispatches;
  int      stagger_rounds;

  // writes cut by short core resets
  int      recovery_limit;
  int      cut_trials;
  int      cut_double_trials;
  int      cut_errors;
  int      cut_undone;
  int      cut_before;
  int      cut_before_errors;
  int      cut_after;
  realtime cut_recovery_worst;
  realtime cut_falls[$];
  realtime cut_rises[$];

  // apb
  logic    apb_done_sampled;
  logic [31:0] apb_prdata_sampled;
  logic    apb_pslverr_sampled;
  realtime apb_done_time;
  bit      apb_busy;
  bit      background_done;
  int      pfall_edges;
  int      prise_edges;
  bit      preset_took;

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

  // settings by run
  task automatic configure();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    $timeformat(-9, 2, " ns", 12);

    case_name = "workload";
    second_case_name = "";
    group_limit = 0;
    fetch_latency_min = 4;
    fetch_latency_max = 40;
    latency_sweep = 0;
    descriptor_latency_min = 2;
    descriptor_latency_max = 30;
    flit_gap_percent = 20;
    flit_gap_max = 3;
    header_gap_max = 3;
    late_sibling_gap = 0;
    credit_delay_min = 1;
    credit_delay_max = 6;
    req_ready_percent = 85;
    ready_mode = READY_RANDOM;
    ready_high_for_burst = 0;
    required_patterns = "release";
    full_format_percent = 0;
    depth_change_max = 0;
    start_il_depth = 8;
    policy = POLICY_NORMAL;
    stagger_max = 24;
    cycle_limit = 150000;
    idle_limit = 5000;

    case (test_name)
      "workload": begin
        group_limit = 0;
        credit_delay_max = 3;
        ready_high_for_burst = 1;
        required_patterns = "release single burst hold";
      end
      "tags": begin
        case_name = "tags";
        late_sibling_gap = 20;
      end
      "wide": begin
        case_name = "wide";
        start_il_depth = 2;
        credit_delay_max = 30;
        depth_change_max = 6;
      end
      "stress": begin
        group_limit = 0;
        fetch_latency_min = 1;
        fetch_latency_max = 80;
        descriptor_latency_min = 0;
        descriptor_latency_max = 60;
        flit_gap_percent = 40;
        flit_gap_max = 8;
        header_gap_max = 6;
        credit_delay_min = 0;
        credit_delay_max = 20;
        req_ready_percent = 40;
        full_format_percent = 30;
        depth_change_max = 15;
        required_patterns = "release single hold";
      end
      "mirror": begin
        case_name = "mirror";
        req_ready_percent = 50;
        ready_mode = READY_MIXED;
        required_patterns = "release single toggle hold";
        credit_delay_min = 0;
        credit_delay_max = 2;
      end
      "overflow": begin
        case_name = "overflow";
      end
      "replay": begin
        case_name = "shared";
        policy = POLICY_PAIRS;
        latency_sweep = 13;
        fetch_latency_min = 6;
        flit_gap_percent = 0;
        header_gap_max = 0;
      end
      "contention": begin
        case_name = "park";
        fetch_latency_min = 60;
        fetch_latency_max = 160;
        flit_gap_percent = 60;
        flit_gap_max = 16;
        header_gap_max = 12;
        required_patterns = "release full toggle held hold";
      end
      "core_reset": begin
        group_limit = 24;
        descriptor_latency_max = 120;
        credit_delay_min = 4;
        credit_delay_max = 40;
      end
      "apb_reset": begin
        group_limit = 24;
        start_il_depth = 6;
      end
      "invalidate": begin
        case_name = "workload";
        second_case_name = "shared";
        group_limit = 16;
      end
      "errors": begin
        case_name = "shared";
      end
      "apb_cut": ;
      "hit_follow": begin
        flit_gap_percent = 0;
        header_gap_max = 0;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("second_case=%s", second_case_name));
    void'($value$plusargs("groups=%d", group_limit));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("ready_percent=%d", req_ready_percent));
    if (!$value$plusargs("recovery_pclk=%d", recovery_limit))
      recovery_limit = 15;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("flip_entry=%d", flip_entry))
      flip_entry = -1;
    note($sformatf("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns));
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
    while (reserved_id.exists(next_fresh_id) || instance_by_id.exists(next_fresh_id))
      next_fresh_id--;
    reserved_id[next_fresh_id] = 1;
    return next_fresh_id;
  endfunction

  function automatic group_instance make_instance(tree_case source, int index, bit copy);
    group_instance made;
    made = new();
    made.number = all_instances.size();
    made.source = source;
    made.index = index;
    made.id = copy ? fresh_id() : source.groups[index].id;
    if (instance_by_id.exists(made.id))
      made.id = fresh_id();
    made.lane = -1;
    made.slot = -1;
    instance_by_id[made.id] = made;
    all_instances.push_back(made);
    return made;
  endfunction

  function automatic void queue_case_groups(tree_case source, int limit);
    int count;
    count = source.groups.size();
    if (limit > 0 && limit < count)
      count = limit;
    for (int i = 0; i < count; i++)
      waiting_groups.push_back(make_instance(source, i, 0));
  endfunction

  // flits
  function automatic net_item node_response(int entry, bit [23:0] first_id, int count_m1);
    net_item    item;
    bit [255:0] header;
    bit [127:0] records [8];
    bit         compress;
    bit [47:0]  base;
    bit [3:0]   level;
    item = new();
    item.kind = ITEM_NODE;
    item.entry = entry;
    item.first_id = first_id;
    item.count = count_m1 + 1;
    item.measure_index = -1;
    for (int j = 0; j <= count_m1; j++) begin
      bit [23:0] node_id;
      node_id = first_id + 24'(j);
      records[j] = net_case.nodes.exists(node_id) ? net_case.nodes[node_id] : '0;
    end

    // compressed whenever one level and a base fit every center
    compress = !rng.chance(full_format_percent);
    level = record_level(records[0]);
    for (int axis = 0; axis < 3 && compress; axis++) begin
      int low;
      int high;
      low = 65535;
      high = 0;
      for (int j = 0; j <= count_m1; j++) begin
        int value;
        value = int'(records[j][16*axis +: 16]);
        if (value < low)
          low = value;
        if (value > high)
          high = value;
      end
      if (high - low > 255)
        compress = 0;
      else
        base[16*axis +: 16] = 16'(rng.range(high - 127, low + 128));
    end
    for (int j = 0; j <= count_m1; j++)
      if (record_level(records[j]) != level)
        compress = 0;
    item.full_format = !compress;

    header = '0;
    header[255] = 1'b1;
    header[254:253] = 2'd0;
    header[252:250] = 3'(entry);
    header[249:226] = first_id;
    header[225:223] = 3'(count_m1);
    header[222] = !compress;
    if (compress) begin
      header[221:218] = level;
      header[217:170] = base;
    end
    item.flits.push_back(header);

    if (compress) begin
      for (int f = 0; f * 3 <= count_m1; f++) begin
        bit [255:0] body;
        body = '0;
        for (int k = 0; k < 3; k++) begin
          int j;
          bit [84:0] packed_record;
          j = 3 * f + k;
          if (j > count_m1)
            break;
          packed_record = '0;
          for (int axis = 0; axis < 3; axis++)
            packed_record[8*axis +: 8] = 8'(records[j][16*axis +: 16] - base[16*axis +: 16]);
          packed_record[39:24] = record_mass(records[j]);
          packed_record[55:40] = record_threshold(records[j]);
          packed_record[79:56] = record_first_child(records[j]);
          packed_record[82:80] = record_count_m1(records[j]);
          packed_record[83] = record_leaf(records[j]);
          body[85*k +: 85] = packed_record;
        end
        item.flits.push_back(body);
      end
    end else begin
      for (int f = 0; f * 2 <= count_m1; f++) begin
        bit [255:0] body;
        body = '0;
        for (int k = 0; k < 2; k++) begin
          int j;
          j = 2 * f + k;
          if (j > count_m1)
            break;
          body[112*k +: 112] = records[j][111:0];
        end
        item.flits.push_back(body);
      end
    end

    // the unpacking rule must give back every record
    for (int j = 0; j <= count_m1; j++) begin
      bit [127:0] unpacked;
      bit [23:0]  node_id;
      node_id = first_id + 24'(j);
      if (compress) begin
        bit [84:0] packed_record;
        packed_record = item.flits[1 + j / 3][85*(j % 3) +: 85];
        for (int axis = 0; axis < 3; axis++)
          unpacked[16*axis +: 16] = base[16*axis +: 16] + {{8{packed_record[8*axis+7]}}, packed_record[8*axis +: 8]};
        unpacked[63:48] = packed_record[39:24];
        unpacked[79:64] = packed_record[55:40];
        unpacked[103:80] = packed_record[79:56];
        unpacked[106:104] = packed_record[82:80];
        unpacked[110:107] = level;
        unpacked[111] = packed_record[83];
      end else begin
        unpacked[111:0] = item.flits[1 + j / 2][112*(j % 2) +: 112];
      end
      unpacked[127:112] = node_id[23:8];
      if (unpacked != records[j])
        fail($sformatf("bench encoding of node %06h unpacks to %h, not %h", node_id, unpacked, records[j]));
    end
    return item;
  endfunction

  function automatic net_item descriptor_response(group_instance group, int lane, int slot);
    net_item    item;
    group_t     source;
    bit [255:0] flit;
    source = group.source.groups[group.index];
    item = new();
    item.kind = ITEM_DESCRIPTOR;
    item.group = group;
    item.lane = lane;
    item.slot = slot;
    item.measure_index = -1;
    flit = '0;
    flit[255] = 1'b1;
    flit[254:253] = 2'd1;
    flit[252:251] = 2'(lane);
    flit[250] = 1'(slot);
    flit[249:234] = group.id;
    flit[233:210] = source.root;
    flit[209:194] = source.valid_mask;
    flit[143:0] = source.members[143:0];
    item.flits.push_back(flit);
    for (int f = 0; f < 3; f++) begin
      flit = '0;
      for (int k = 0; k < 5; k++) begin
        int member;
        member = 3 + 5 * f + k;
        if (member < 16)
          flit[48*k +: 48] = source.members[48*member +: 48];
      end
      item.flits.push_back(flit);
    end
    return item;
  endfunction

  function automatic net_item junk_item(bit [255:0] flits[$]);
    net_item item;
    item = new();
    item.kind = ITEM_JUNK;
    item.flits = flits;
    item.measure_index = -1;
    return item;
  endfunction

  function automatic void add_item(net_item item, int delay);
    item.ready_cycle = cycle + delay;
    item.sequence_number = sequence_counter++;
    items.push_back(item);
  endfunction

  // request scoreboard
  function automatic void expect_request(logic [63:0] request, string cause);
    expected_requests.push_back(request);
    expected_masks.push_back('1);
    expected_causes.push_back(cause);
  endfunction

  // the interface leaves free which miss-table entry a fetch takes, so the entry field is not compared
  function automatic void expect_fetch(bit [23:0] node_id, int count_m1, string cause);
    expected_requests.push_back({2'd0, 3'd0, node_id, 3'(count_m1), 32'd0});
    expected_masks.push_back(~{2'd0, 3'b111, 59'd0});
    expected_causes.push_back(cause);
  endfunction

  // While the scoreboard holds beats, each request taken must be the oldest of them. A beat found further
  // back has overtaken the ones before it, and one found nowhere was repeated or was never formed.
  function automatic void score_request(logic [63:0] request);
    int position;
    if (expected_requests.size() == 0) begin
      last_request = request;
      return;
    end
    position = -1;
    foreach (expected_requests[i])
      if ((request & expected_masks[i]) === expected_requests[i] && position < 0)
        position = i;
    if (position == 0) begin
      scored_requests++;
    end else if (position > 0) begin
      fail($sformatf("request %016h (%s) overtakes %016h (%s)", request, expected_causes[position],
                     expected_requests[0], expected_causes[0]));
    end else if (request === last_request) begin
      fail($sformatf("request %016h repeated; %016h (%s) expected", request, expected_requests[0],
                     expected_causes[0]));
    end else begin
      fail($sformatf("request %016h where %016h (%s) is expected", request, expected_requests[0],
                     expected_causes[0]));
      position = 0;
    end
    if (position >= 0) begin
      expected_requests.delete(position);
      expected_masks.delete(position);
      expected_causes.delete(position);
    end
    last_request = request;
  endfunction

  function automatic void check_scoreboard_empty(string when);
    foreach (expected_requests[i])
      fail($sformatf("request %016h (%s) never left the port %s", expected_requests[i], expected_causes[i], when));
    expected_requests.delete();
    expected_masks.delete();
    expected_causes.delete();
  endfunction

  // requests
  function automatic void handle_request(logic [63:0] request);
    int kind;
    kind = int'(request[63:62]);
    last_activity = cycle;
    if (trace)
      note($sformatf("request %016h", request));
    score_request(request);
    if (!marker_seen && kind != 2)
      marker_seen = 1;

    case (kind)
      2: begin
        if (marker_seen)
          fail("second resynchronization marker");
        if (request[61:0] != 0)
          fail($sformatf("marker %016h has bits set", request));
        marker_seen = 1;
        if (release_low_at_rise && release_waited > 0)
          pattern_release++;
        // unanswered group requests of before the reset are forgotten
        begin
          net_item echo;
          bit [255:0] flits[$];
          echo = new();
          echo.kind = ITEM_ECHO;
          flits.push_back({1'b1, 2'd2, 253'd0});
          echo.flits = flits;
          echo.measure_index = -1;
          add_item(echo, rng.range(1, 8));
        end
        for (int e = 0; e < ENTRIES; e++)
          entry_busy[e] = 0;
        busy_entries = 0;
      end

      0: begin
        int        entry;
        bit [23:0] first_id;
        int        count_m1;
        net_item   item;
        int        latency;
        entry = int'(request[61:59]);
        first_id = request[58:35];
        count_m1 = int'(request[34:32]);
        fetches_seen++;
        fetch_count_total++;
        if (request[31:0] != 0)
          fail($sformatf("fetch %016h has bits 31:0 set", request));
        if (waiting_echo)
          fail("node fetch before the echo");
        if (entry_busy[entry])
          fail($sformatf("fetch of %06h names entry %0d, which still waits for node %06h", first_id, entry,
                         entry_item[entry].first_id));
        for (int e = 0; e < ENTRIES; e++)
          if (entry_busy[e] && e != entry && entry_item[e].first_id == first_id)
            fail($sformatf("fetch of %06h repeats the fetch of entry %0d, which still waits for it", first_id, e));

        if (!net_case.nodes.exists(first_id)) begin
          fail($sformatf("fetch of node %06h, which is not in the tree", first_id));
        end else begin
          bit root_of_group;
          int expected_m1;
          root_of_group = 0;
          foreach (net_case.groups[g])
            if (net_case.groups[g].root == first_id)
              root_of_group = 1;
          expected_m1 = net_case.block_end.exists(first_id) ? int'(24'(net_case.block_end[first_id] - first_id)) : 0;
          if (count_m1 != expected_m1 && !(root_of_group && count_m1 == 0))
            fail($sformatf("fetch of node %06h asks for %0d records, its siblings make %0d", first_id,
                           count_m1 + 1, expected_m1 + 1));
        end
        item = node_response(entry, first_id, count_m1);
        if (latency_sweep > 0)
          latency = fetch_latency_min + (fetch_count_total % latency_sweep);
        else
          latency = rng.range(fetch_latency_min, fetch_latency_max);
        if (measuring) begin
          item.measure_index = measure_fetch_id.size();
          measure_fetch_id.push_back(first_id);
          measure_fetch_count.push_back(count_m1 + 1);
          measure_flit_cycle.push_back(-1);
        end
        add_item(item, latency);
        item.withheld = withhold_fetches;
        entry_busy[entry] = 1;
        entry_item[entry] = item;
        busy_entries++;
        if (busy_entries > max_busy_entries)
          max_busy_entries = busy_entries;
      end

      1: begin
        int lane;
        int slot;
        lane = int'(request[61:60]);
        slot = int'(request[59]);
        group_requests_seen++;
        // the tag sweep alone takes 256 cycles after the reset
        if (!group_request_since_reset && cycle - reset_end_cycle < 256)
          fail($sformatf("group request %0d cycles after the core reset, before the tag sweep can end",
                         cycle - reset_end_cycle));
        group_request_since_reset = 1;
        if (request[58:0] != 0)
          fail($sformatf("group request %016h has bits 58:0 set", request));
        if (waiting_echo)
          fail("group request before the echo");
        if (!run_enabled && cycle > run_cleared_cycle + 200)
          fail($sformatf("group request for lane %0d slot %0d with CTRL.run clear", lane, slot));
        if (slot_state[lane][slot] == SLOT_ASKED || slot_state[lane][slot] == SLOT_ANSWERED)
          fail($sformatf("lane %0d slot %0d asked for again before a descriptor filled it", lane, slot));

        // Every slot is free after a core reset, so the first eight group requests take all slots round robin
        // from the first one asked, and with req_ready high throughout they leave one a cycle.
        if (group_burst_next < LANES * SLOTS) begin
          int expected;
          if (group_burst_next == 0) begin
            group_burst_first_cycle = cycle;
            group_burst_ready = 1;
            group_burst_start = 2 * lane + slot;
          end
          expected = (group_burst_start + group_burst_next) % (LANES * SLOTS);
          if (2 * lane + slot != expected)
            fail($sformatf("group request %0d after the core reset is for lane %0d slot %0d, not lane %0d slot %0d",
                           group_burst_next, lane, slot, expected / 2, expected % 2));
          group_burst_next++;
          if (group_burst_next == LANES * SLOTS && group_burst_ready) begin
            burst_checks++;
            if (cycle - group_burst_first_cycle != LANES * SLOTS - 1)
              fail($sformatf("the first %0d group requests took %0d cycles with req_ready high throughout",
                             LANES * SLOTS, cycle - group_burst_first_cycle + 1));
          end
        end
        slot_state[lane][slot] = SLOT_ASKED;
        slot_asked_cycle[lane][slot] = cycle;
      end

      default: begin
        fail($sformatf("request %016h of kind 3", request));
      end
    endcase
  endfunction

  // responses
  function automatic void flit_transferred(net_item item, int index);
    last_activity = cycle;
    if (trace)
      note($sformatf("flit %0d of a response of kind %0d: %064h", index, item.kind, item.flits[index]));
    if (waiting_echo) begin
      if (item.kind == ITEM_ECHO) begin
        waiting_echo = 0;
      end else begin
        drops_expected++;
      end
      return;
    end
    case (item.kind)
      ITEM_NODE: begin
        if (index == 0 && !item.injected)
          responses_seen++;
        if (index == 1 && item.measure_index >= 0)
          measure_flit_cycle[item.measure_index] = cycle;
        if (index == item.flits.size() - 1 && !item.injected && entry_busy[item.entry]
            && entry_item[item.entry] == item) begin
          entry_busy[item.entry] = 0;
          busy_entries--;
        end
        if (late_sibling_gap > 0 && index == 1 && item.flits.size() > 2)
          late_sibling_check(item);
      end
      ITEM_DESCRIPTOR: begin
        if (index == 0 && !item.injected)
          descriptors_seen++;
        if (index == item.flits.size() - 1 && !item.injected) begin
          item.group.filled = 1;
          slot_state[item.lane][item.slot] = SLOT_FILLED;
          slot_group[item.lane][item.slot] = item.group;
        end
      end
      ITEM_ECHO: begin
        fail("echo with no marker outstanding");
      end
      default: begin
      end
    endcase
  endfunction

  // a slot that parks on a child with the tag of a sibling still to come
  bit [23:0] late_sibling_ids[$];
  longint    late_sibling_until;
  bit [23:0] late_child_first;
  bit [23:0] late_child_last;

  function automatic void late_sibling_check(net_item item);
    int per_flit;
    per_flit = item.full_format ? 2 : 3;
    late_sibling_ids.delete();
    if (!net_case.nodes.exists(item.first_id) || record_leaf(net_case.nodes[item.first_id]))
      return;
    late_child_first = record_first_child(net_case.nodes[item.first_id]);
    late_child_last = late_child_first + 24'(record_count_m1(net_case.nodes[item.first_id]));
    for (int j = per_flit; j < item.count; j++)
      late_sibling_ids.push_back(item.first_id + 24'(j));
    late_sibling_until = cycle + late_sibling_gap;
  endfunction

  function automatic void sender_step(bit transferred);
    if (transferred) begin
      flit_transferred(current_item, current_flit);
      current_flit++;
      if (current_flit == current_item.flits.size()) begin
        foreach (items[i])
          if (items[i] == current_item) begin
            items.delete(i);
            break;
          end
        current_item = null;
        gap_left = rng.chance(flit_gap_percent) ? rng.range(0, flit_gap_max) : 0;
      end else if (current_flit == 1) begin
        gap_left = rng.range(0, header_gap_max);
      end else begin
        gap_left = rng.chance(flit_gap_percent) ? rng.range(0, flit_gap_max) : 0;
        if (current_flit == 2 && current_item.kind == ITEM_NODE && late_sibling_gap > 0)
          gap_left = late_sibling_gap;
        if (current_item.pause_after == current_flit - 1)
          gap_left = current_item.pause_cycles;
      end
    end else if (rsp_valid === 1'b1) begin
      return;
    end

    if (gap_left > 0) begin
      gap_left--;
      next_rsp_valid = 1'b0;
      return;
    end

    if (current_item == null) begin
      net_item ready_items[$];
      foreach (items[i]) begin
        bit blocked;
        blocked = 0;
        if (items[i].ready_cycle > cycle || items[i].withheld)
          continue;
        if (items[i].kind == ITEM_ECHO)
          foreach (items[k])
            if (items[k].sequence_number < items[i].sequence_number)
              blocked = 1;
        if (!blocked)
          ready_items.push_back(items[i]);
      end
      if (ready_items.size() != 0) begin
        current_item = ready_items[rng.range(0, ready_items.size() - 1)];
        current_flit = 0;
      end
    end

    if (current_item != null) begin
      next_rsp_valid = 1'b1;
      next_rsp_data = current_item.flits[current_flit];
    end else begin
      next_rsp_valid = 1'b0;
      next_rsp_data = rng.wide();
    end
  endfunction

  // interaction lists
  function automatic void entry_received(int lane, logic [127:0] data);
    group_instance group;
    bit [127:0]    expected;
    bit [15:0]     group_id;
    last_activity = cycle;
    entries_seen[lane]++;
    if (trace)
      note($sformatf("lane %0d entry %s", lane, entry_text(data)));
    group_id = data[15:0];
    if ($isunknown(data)) begin
      fail($sformatf("lane %0d sends an entry with unknown bits: %h", lane, data));
      return;
    end
    if (!instance_by_id.exists(group_id)) begin
      fail($sformatf("lane %0d sends an entry of unknown group: %s", lane, entry_text(data)));
      return;
    end
    group = instance_by_id[group_id];
    if (group.aborted) begin
      fail($sformatf("lane %0d sends an entry of a group from before the core reset: %s", lane,
                     entry_text(data)));
      return;
    end
    if (group.ended) begin
      fail($sformatf("lane %0d sends an entry after its group's end: %s", lane, entry_text(data)));
      return;
    end
    if (!group.filled) begin
      fail($sformatf("lane %0d sends an entry of group %04h before its descriptor arrived", lane, group_id));
      return;
    end
    if (group.lane != lane) begin
      fail($sformatf("group %04h was given to lane %0d, its entry leaves lane %0d", group_id, group.lane, lane));
      return;
    end
    if (group.next_entry == 0)
      foreach (all_instances[i])
        if (all_instances[i] != group && all_instances[i].lane == lane && all_instances[i].slot == group.slot
            && all_instances[i].filled && !all_instances[i].ended && !all_instances[i].aborted
            && all_instances[i].number < group.number)
          fail($sformatf("group %04h starts on lane %0d slot %0d before group %04h ended there", group_id,
                         lane, group.slot, all_instances[i].id));
    expected = group.expected_entry(group.next_entry);
    if (entry_check_count == flip_entry)
      expected[16] = ~expected[16];
    entry_check_count++;
    if (data !== expected) begin
      fail($sformatf("lane %0d entry %0d of group %04h:\n    seen     %s\n    expected %s", lane,
                     group.next_entry, group_id, entry_text(data), entry_text(expected)));
      group.ended = entry_kind(data) >= ENTRY_END;
      group.next_entry++;
      return;
    end
    group.entry_cycle.push_back(cycle);
    group.next_entry++;
    if (entry_kind(data) >= ENTRY_END) begin
      group.ended = 1;
      groups_ended[lane]++;
      visits_expected[lane] += group.walk().visits();
      if (entry_kind(data) == ENTRY_ERROR_END)
        overflow_lanes |= 1 << lane;
    end
  endfunction

  // group descriptors
  function automatic void answer(int lane, int slot, group_instance group, int delay);
    net_item item;
    group.given = 1;
    group.lane = lane;
    group.slot = slot;
    item = descriptor_response(group, lane, slot);
    add_item(item, delay);
    slot_state[lane][slot] = SLOT_ANSWERED;
  endfunction

  function automatic int descriptor_delay();
    return rng.range(descriptor_latency_min, descriptor_latency_max);
  endfunction

  function automatic void dispatch_step();
    if (!dispatch_enable || !rst_n || waiting_echo)
      return;

    case (policy)
      POLICY_MEASURE: begin
        if (measure_groups.size() == 0)
          return;
        foreach (all_instances[i])
          if (all_instances[i].given && !all_instances[i].ended && !all_instances[i].aborted)
            return;
        for (int s = 0; s < SLOTS; s++)
          if (slot_state[0][s] == SLOT_ASKED) begin
            answer(0, s, measure_groups.pop_front(), 2);
            return;
          end
      end

      POLICY_PAIRS: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (waiting_groups.size() == 0)
            return;
          if (slot_state[lane][0] == SLOT_ASKED && slot_state[lane][1] == SLOT_ASKED) begin
            group_instance first;
            group_instance second;
            int            delay;
            first = waiting_groups.pop_front();
            second = make_instance(first.source, first.index, 1);
            case (rng.range(0, 5))
              0: delay = 0;
              1: delay = 1;
              2: delay = rng.range(2, 7);
              default: delay = rng.range(8, 300);
            endcase
            answer(lane, rng.range(0, 1), first, 2);
            answer(lane, slot_state[lane][0] == SLOT_ASKED ? 0 : 1, second, 2 + delay);
            pair_dispatches++;
          end else begin
            for (int s = 0; s < SLOTS; s++)
              if (slot_state[lane][s] == SLOT_ASKED && cycle - slot_asked_cycle[lane][s] > 400
                  && waiting_groups.size() != 0)
                answer(lane, s, waiting_groups.pop_front(), descriptor_delay());
          end
        end
      end

      // the held-table rounds and the hit_follow run answer the slots themselves
      POLICY_HELD: begin
      end

      POLICY_STAGGER: begin
        int first_slot [LANES];
        int stagger;
        group_instance base;
        if (waiting_groups.size() == 0)
          return;
        for (int lane = 0; lane < LANES; lane++) begin
          first_slot[lane] = -1;
          for (int s = SLOTS - 1; s >= 0; s--)
            if (slot_state[lane][s] == SLOT_ASKED)
              first_slot[lane] = s;
          if (first_slot[lane] < 0)
            return;
        end
        base = waiting_groups.pop_front();
        stagger = rng.range(0, stagger_max);
        for (int lane = 0; lane < LANES; lane++) begin
          group_instance group;
          group = lane == 0 ? base : make_instance(base.source, base.index, 1);
          answer(lane, first_slot[lane], group, 2 + lane * stagger + rng.range(0, 2));
        end
        stagger_rounds++;
      end

      default: begin
        for (int lane = 0; lane < LANES; lane++)
          for (int s = 0; s < SLOTS; s++)
            if (slot_state[lane][s] == SLOT_ASKED && waiting_groups.size() != 0)
              answer(lane, s, waiting_groups.pop_front(), descriptor_delay());
      end
    endcase
  endfunction

  // core reset bookkeeping
  function automatic void abort_for_reset();
    group_instance requeue[$];
    foreach (all_instances[i]) begin
      group_instance group;
      group = all_instances[i];
      if (group.given && !group.ended && !group.aborted) begin
        group.aborted = 1;
        requeue.push_back(make_instance(group.source, group.index, 1));
      end
    end
    foreach (requeue[i])
      waiting_groups.push_front(requeue[i]);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[lane][s] = SLOT_IDLE;
        slot_group[lane][s] = null;
      end
      credit_due[lane].delete();
      outstanding[lane] = 0;
      entries_seen[lane] = 0;
      groups_ended[lane] = 0;
      visits_expected[lane] = 0;
    end
    overflow_lanes = 0;
    fetches_seen = 0;
    group_requests_seen = 0;
    descriptors_seen = 0;
    responses_seen = 0;
    injected_after_echo = 0;
    error_expected = 0;
    drops_expected = 0;
    depth_allowed = 8;
    depth_next = 8;
    il_depth_value = 8;
    run_enabled = 0;
    run_cleared_cycle = cycle;
    marker_seen = 0;
    waiting_echo = 1;
    req_hold_pending = 0;
    group_request_since_reset = 0;
    group_burst_next = 0;
    expected_requests.delete();
    expected_masks.delete();
    expected_causes.delete();
    expect_request({2'd2, 62'd0}, "the marker after the core reset");
    release_hold = 1;
    release_wait = rng.range(1, 24);
    release_waited = 0;
    release_low_at_rise = 0;
  endfunction

  // req_ready for the next cycle: low from each core reset until the marker has waited, high for the first
  // group requests where a run asks for it, else the run's pattern
  function automatic bit ready_next();
    if (release_hold || marker_held)
      return 0;
    if (ready_high_for_burst)
      return 1;
    case (ready_mode)
      READY_LOW: return 0;
      READY_TOGGLE: return !next_req_ready;
      READY_MIXED: return (cycle / 300) % 2 == 0 ? !next_req_ready : rng.chance(req_ready_percent);
      default: return rng.chance(req_ready_percent);
    endcase
  endfunction

  // clk domain: sample at the edge, drive for the next one
  task automatic monitor_step();
    bit transferred;
    bit reset_clears_port;
    bit ports_reset;
    bit lanes_reset;
    bit reset_ended;
    cycle++;
    last_clk_rise = $realtime;
    reset_history = {reset_history[3:0], rst_n !== 1'b1};
    if (rst_n !== 1'b1) begin
      low_samples++;
      fall_edges++;
      rise_edges = 0;
      if (fall_edges >= 4)
        reset_took = 1;
    end else begin
      rise_edges++;
      fall_edges = 0;
      if (rise_edges > 4)
        reset_took = 0;
    end

    // Short pulses are followed edge by edge. The core registers are in reset at the second edge after each
    // edge that sampled rst_n low, and the ports show it from the edge after that (the lanes one edge later).
    // A transfer in either of those edges is void.
    if (short_resets) begin
      ports_reset = reset_history[3];
      lanes_reset = reset_history[4];
      top_quiet = reset_history[2] || reset_history[3];
      lane_quiet = reset_history[3] || reset_history[4];
      reset_clears_port = reset_history[3];
      reset_ended = reset_history[3] && !reset_history[2];
      if (reset_history[2] && !reset_history[3]) begin
        abort_for_reset();
        reset_seen = 1;
      end
    end else begin
      top_quiet = (rst_n !== 1'b1 && fall_edges >= 5) || (rst_n === 1'b1 && reset_took && rise_edges <= 3);
      lane_quiet = (rst_n !== 1'b1 && fall_edges >= 5) || (rst_n === 1'b1 && reset_took && rise_edges <= 4);
      ports_reset = top_quiet;
      lanes_reset = lane_quiet;
      reset_clears_port = rst_n !== 1'b1 && fall_edges >= 4;
      reset_ended = rst_n === 1'b1 && rise_edges == 1 && reset_took;
      if (rst_n !== 1'b1 && fall_edges == 5) begin
        abort_for_reset();
        reset_seen = 1;
      end
    end

    // outputs mean nothing until the first reset has acted
    if (!reset_seen) begin
      next_req_ready = 1'b0;
      next_rsp_valid = 1'b0;
      next_il_credit = '0;
      return;
    end
    if (reset_ended) begin
      reset_end_cycle = cycle;
      release_low_at_rise = req_ready !== 1'b1;
    end

    // no transfer while in reset
    if (ports_reset) begin
      if (rsp_ready !== 1'b0)
        fail("rsp_ready is not low during the core reset");
      if (req_valid !== 1'b0)
        fail("req_valid is not low during the core reset");
    end
    if (lanes_reset)
      for (int lane = 0; lane < LANES; lane++)
        if (il_valid[lane] !== 1'b0)
          fail($sformatf("il%0d_valid is not low during the core reset", lane));

    // il<n>_data is zero from the core reset until the lane's first entry, then holds the last one
    for (int lane = 0; lane < LANES; lane++) begin
      if (short_resets ? lanes_reset : rst_n !== 1'b1 && fall_edges >= 5)
        il_data_held[lane] = '0;
      if (il_valid[lane] === 1'b1 && !lane_quiet) begin
        il_data_held[lane] = il_data[lane];
      end else if (il_data[lane] !== il_data_held[lane]) begin
        fail($sformatf("il%0d_data is %032h without an entry; %s %032h", lane, il_data[lane],
                       il_data_held[lane] == 0 ? "zero expected since the core reset, or" : "the last entry was",
                       il_data_held[lane]));
        il_data_held[lane] = il_data[lane];
      end
    end
    if (rst_n === 1'b1 && rise_edges > 4 && cycle > 8) begin
      if ($isunknown(rsp_ready) || $isunknown(req_valid) || $isunknown(il_valid))
        fail("a control output is unknown after the reset");
      if (req_valid === 1'b1 && $isunknown(req_data))
        fail("req_data is unknown while req_valid is high");
    end

    // requests
    // A beat offered while req_ready is low must stay, every bit and the valid, until it is taken. The core
    // reset clears the port three edges after rst_n is first sampled low, so only from then on may it go.
    if (req_hold_pending && !reset_clears_port) begin
      request_held: assert (req_valid === 1'b1)
        else fail($sformatf("request %016h was withdrawn after %0d cycles before req_ready", req_held_data,
                            hold_length));
      request_unchanged: assert (req_valid !== 1'b1 || req_data === req_held_data)
        else fail($sformatf("request %016h changed to %016h (bits %016h) after %0d cycles before req_ready",
                            req_held_data, req_data, req_held_data ^ req_data, hold_length));
    end
    ready_history = {ready_history[2:0], req_ready === 1'b1};
    offered_history = {offered_history[2:0], req_valid === 1'b1 && !top_quiet};
    if (req_ready === 1'b1)
      ready_low_streak = 0;
    else
      ready_low_streak++;
    if (group_burst_next > 0 && group_burst_next < LANES * SLOTS && req_ready !== 1'b1)
      group_burst_ready = 0;
    if (release_hold && req_valid === 1'b1 && !top_quiet)
      release_waited++;
    if (req_valid === 1'b1 && req_ready === 1'b1 && !top_quiet) begin
      handle_request(req_data);
      if (ready_history == 4'b0101)
        pattern_toggle++;
      if (hold_length > 0) begin
        held_beats++;
        if (hold_length > longest_hold)
          longest_hold = hold_length;
      end
    end
    if (ready_history == 4'b1101 && offered_history[1])
      pattern_single++;
    req_hold_pending = req_valid === 1'b1 && req_ready !== 1'b1 && !reset_clears_port;
    if (req_hold_pending)
      hold_length++;
    else
      hold_length = 0;
    req_held_data = req_data;
    if (release_hold && release_waited >= release_wait)
      release_hold = 0;
    if (ready_high_for_burst && group_burst_next == LANES * SLOTS)
      ready_high_for_burst = 0;
    next_req_ready = ready_next();

    // responses
    transferred = rsp_valid === 1'b1 && rsp_ready === 1'b1;
    if (rsp_valid === 1'b1 && rsp_ready !== 1'b1 && rst_n === 1'b1 && !top_quiet)
      ready_low_cycles++;
    else
      ready_low_cycles = 0;
    if (ready_low_cycles == 400)
      fail("rsp_ready has been low for 400 cycles with a flit offered");
    if (transferred && top_quiet)
      transferred = 0;
    sender_step(transferred);

    // interaction lists and credits
    if (depth_settle_cycle != 0 && cycle >= depth_settle_cycle) begin
      depth_allowed = depth_next;
      depth_settle_cycle = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int  earlier;
      bit  send;
      earlier = outstanding[lane];
      if (il_valid[lane] === 1'b1 && !lane_quiet) begin
        if (earlier >= depth_allowed)
          fail($sformatf("lane %0d sends an entry with %0d outstanding and IL_DEPTH %0d", lane, earlier,
                         depth_allowed));
        entry_received(lane, il_data[lane]);
        outstanding[lane]++;
        credit_due[lane].push_back(cycle + rng.range(credit_delay_min, credit_delay_max));
      end
      if (il_credit[lane] === 1'b1) begin
        if (earlier == 0)
          error_expected |= 1 << lane;
        else
          outstanding[lane]--;
      end

      // an injected credit is sampled in the lane's first cycle out of reset
      send = 0;
      if (rst_n === 1'b1 && credit_inject_lanes[lane] && rise_edges >= 3) begin
        send = 1;
        credit_inject_lanes[lane] = 0;
      end else if (rst_n === 1'b1 && !lane_quiet) begin
        for (int k = 0; k < credit_due[lane].size(); k++)
          if (credit_due[lane][k] <= cycle) begin
            send = 1;
            credit_due[lane].delete(k);
            break;
          end
      end else if (rst_n !== 1'b1) begin
        credit_due[lane].delete();
      end
      next_il_credit[lane] = send;
    end

    // scenario watch
    if (late_sibling_ids.size() != 0) begin
      if (cycle > late_sibling_until)
        late_sibling_ids.delete();
      else if (req_valid === 1'b1 && req_ready === 1'b1 && req_data[63:62] == 2'd0)
        foreach (late_sibling_ids[i])
          if (late_sibling_ids[i][23:8] == req_data[58:43] && late_sibling_ids[i][7:0] != req_data[42:35]
              && req_data[58:35] >= late_child_first && req_data[58:35] <= late_child_last) begin
            late_sibling_hits++;
            break;
          end
    end

    dispatch_step();

    if (cycle - last_activity > idle_limit && (!all_done() || waiting_echo))
      begin
        fail($sformatf("no progress for %0d cycles", idle_limit));
        report_state();
        $finish;
      end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      report_state();
      $finish;
    end
  endtask

  always @(posedge clk)
    monitor_step();

  // inputs change half a cycle from the sampling edge
  always @(negedge clk) begin
    rsp_valid <= next_rsp_valid;
    rsp_data <= next_rsp_data;
    req_ready <= next_req_ready;
    il_credit <= next_il_credit;
  end

  // apb domain
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      pfall_edges++;
      prise_edges = 0;
      if (pfall_edges >= 4)
        preset_took = 1;
    end else begin
      prise_edges++;
      pfall_edges = 0;
      if (prise_edges > 3)
        preset_took = 0;
    end
    if (((presetn !== 1'b1 && pfall_edges >= 4) || (presetn === 1'b1 && preset_took && prise_edges <= 3))
        && pready !== 1'b0)
      fail("pready is not low during the APB reset");
    apb_done_sampled = psel === 1'b1 && penable === 1'b1 && pready === 1'b1;
    if (apb_done_sampled)
      apb_done_time = $realtime;
    apb_prdata_sampled = prdata;
    apb_pslverr_sampled = pslverr;
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    int waited;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_done_sampled)
        break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("APB access to %03h never ends", address));
        break;
      end
    end
    read_data = apb_prdata_sampled;
    error = apb_pslverr_sampled;
    if ($isunknown(apb_prdata_sampled) && !write)
      fail($sformatf("APB read of %03h returns unknown bits", address));
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_busy = 0;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    apb_access(0, address, 0, value, error);
    if (error)
      fail($sformatf("APB read of %03h ends with pslverr", address));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    bit        error;
    if (address == REG_IL_DEPTH) begin
      depth_next = int'(value[3:0]);
      if (depth_next > depth_allowed)
        depth_allowed = depth_next;
    end
    if (address == REG_CTRL && value[0])
      run_enabled = 1;
    apb_access(1, address, value, ignored, error);
    if (error)
      fail($sformatf("APB write of %08h to %03h ends with pslverr", value, address));
    if (address == REG_IL_DEPTH) begin
      il_depth_value = int'(value[3:0]);
      depth_settle_cycle = cycle + 16;
    end
    if (address == REG_CTRL) begin
      if (!value[0] && run_enabled) begin
        run_enabled = 0;
        run_cleared_cycle = cycle;
      end
    end
  endtask

  task automatic check_register(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                                input string name);
    bit [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, address, value, expected, mask));
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  function automatic bit all_done();
    if (waiting_groups.size() != 0 || measure_groups.size() != 0)
      return 0;
    foreach (all_instances[i])
      if (all_instances[i].given && !all_instances[i].ended && !all_instances[i].aborted)
        return 0;
    return 1;
  endfunction

  function automatic bit quiet();
    if (!all_done() || busy_entries != 0 || items.size() != 0 || current_item != null)
      return 0;
    for (int lane = 0; lane < LANES; lane++)
      if (credit_due[lane].size() != 0 || outstanding[lane] != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_done();
    while (!all_done())
      @(negedge clk);
  endtask

  task automatic wait_quiet();
    int still;
    still = 0;
    while (still < 64) begin
      @(negedge clk);
      if (quiet() && req_valid !== 1'b1)
        still++;
      else
        still = 0;
      if (!all_done() && cycle - last_activity > idle_limit)
        break;
    end
  endtask

  task automatic wait_echo();
    while (waiting_echo)
      @(negedge clk);
  endtask

  function automatic void report_state();
    note($sformatf("state: %0d groups waiting, %0d items pending, %0d entries busy, echo %s",
                   waiting_groups.size(), items.size(), busy_entries, waiting_echo ? "awaited" : "seen"));
    foreach (all_instances[i])
      if (all_instances[i].given && !all_instances[i].ended && !all_instances[i].aborted)
        note($sformatf("group %04h (case %s group %0d) on lane %0d slot %0d: %0d of %0d entries, %s",
                       all_instances[i].id, all_instances[i].source.name, all_instances[i].index,
                       all_instances[i].lane, all_instances[i].slot, all_instances[i].next_entry,
                       all_instances[i].entry_count(), all_instances[i].filled ? "filled" : "descriptor pending"));
    for (int lane = 0; lane < LANES; lane++)
      note($sformatf("lane %0d: slots %0d %0d, %0d outstanding", lane, slot_state[lane][0], slot_state[lane][1],
                     outstanding[lane]));
  endfunction

  // with the walks over and CTRL.run set, every slot is free and must have asked for a group
  task automatic check_all_asked();
    int waited;
    bit all_asked;
    waited = 0;
    do begin
      all_asked = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int s = 0; s < SLOTS; s++)
          if (slot_state[lane][s] != SLOT_ASKED)
            all_asked = 0;
      if (!all_asked) begin
        @(negedge clk);
        waited++;
      end
    end while (!all_asked && waited < 400);
    for (int lane = 0; lane < LANES; lane++)
      for (int s = 0; s < SLOTS; s++)
        if (slot_state[lane][s] != SLOT_ASKED)
          fail($sformatf("lane %0d slot %0d is free with CTRL.run set and has not asked for a group", lane, s));
  endtask

  // registers against what the bench saw
  task automatic check_counters(bit exact_rx);
    bit [31:0] value;
    int        misses;
    int        cache_hits;
    int        cache_misses;
    int        fetches;
    if (run_enabled && waiting_groups.size() == 0)
      check_all_asked();
    misses = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      check_register(REG_ENTRIES + 12'(16 * lane), entries_seen[lane], '1, $sformatf("ENTRIES%0d", lane));
      check_register(REG_GROUPS + 12'(16 * lane), groups_ended[lane], '1, $sformatf("GROUPS%0d", lane));
      check_register(REG_VISITS + 12'(16 * lane), visits_expected[lane], '1, $sformatf("VISITS%0d", lane));
      apb_read(REG_MISSES + 12'(16 * lane), value);
      misses += int'(value);
    end
    check_register(REG_FETCHES, fetches_seen, '1, "FETCHES");
    check_register(REG_GROUP_REQS, group_requests_seen, '1, "GROUP_REQS");
    if (exact_rx) begin
      check_register(REG_DESCRIPTORS, descriptors_seen, '1, "DESCRIPTORS");
      check_register(REG_RESPONSES, responses_seen, '1, "RESPONSES");
    end else begin
      apb_read(REG_DESCRIPTORS, value);
      if (int'(value) < descriptors_seen || int'(value) > descriptors_seen + injected_after_echo)
        fail($sformatf("DESCRIPTORS reads %0d, the bench sent %0d (and %0d dropped flits)", value,
                       descriptors_seen, injected_after_echo));
      apb_read(REG_RESPONSES, value);
      if (int'(value) < responses_seen || int'(value) > responses_seen + injected_after_echo)
        fail($sformatf("RESPONSES reads %0d, the bench sent %0d (and %0d dropped flits)", value,
                       responses_seen, injected_after_echo));
    end
    check_register(REG_DROPPED, drops_expected, '1, "DROPPED");
    apb_read(REG_CACHE_HITS, value);
    cache_hits = int'(value);
    apb_read(REG_CACHE_MISSES, value);
    cache_misses = int'(value);
    fetches = fetches_seen;
    if (cache_misses < fetches)
      fail($sformatf("CACHE_MISSES %0d is below FETCHES %0d", cache_misses, fetches));
    if (misses < fetches)
      fail($sformatf("MISSES add up to %0d, below FETCHES %0d", misses, fetches));
    if (cache_hits + cache_misses < misses)
      fail($sformatf("CACHE_HITS %0d and CACHE_MISSES %0d are fewer lookups than MISSES %0d", cache_hits,
                     cache_misses, misses));
    note($sformatf("counters: misses %0d, cache hits %0d, cache misses %0d, fetches %0d", misses, cache_hits,
                   cache_misses, fetches));
    check_register(REG_ERROR, error_expected | (overflow_lanes << 4), '1, "ERROR");
    check_register(REG_STATUS, 32'h0000_0FF2, 32'h000F_FFFF, "STATUS");
    check_register(REG_CTRL, {31'd0, run_enabled}, 32'h3, "CTRL");
    check_register(REG_IL_DEPTH, il_depth_value, 32'hF, "IL_DEPTH");
  endtask

  task automatic check_reset_values();
    bit [31:0] value;
    apb_read(REG_STATUS, value);
    if (cycle - reset_end_cycle < 200 && !value[0])
      fail($sformatf("STATUS reads %08h %0d cycles after the core reset, with no tag sweep running", value,
                     cycle - reset_end_cycle));
    check_register(REG_ID, ID_VALUE, '1, "ID");
    check_register(REG_CTRL, 0, 32'h3, "CTRL");
    check_register(REG_IL_DEPTH, 8, 32'hF, "IL_DEPTH");
    check_register(REG_ERROR, 0, '1, "ERROR");
    for (int lane = 0; lane < LANES; lane++) begin
      check_register(REG_VISITS + 12'(16 * lane), 0, '1, $sformatf("VISITS%0d", lane));
      check_register(REG_MISSES + 12'(16 * lane), 0, '1, $sformatf("MISSES%0d", lane));
      check_register(REG_ENTRIES + 12'(16 * lane), 0, '1, $sformatf("ENTRIES%0d", lane));
      check_register(REG_GROUPS + 12'(16 * lane), 0, '1, $sformatf("GROUPS%0d", lane));
    end
    check_register(REG_CACHE_HITS, 0, '1, "CACHE_HITS");
    check_register(REG_CACHE_MISSES, 0, '1, "CACHE_MISSES");
    check_register(REG_FETCHES, 0, '1, "FETCHES");
    check_register(REG_RESPONSES, 0, '1, "RESPONSES");
    check_register(REG_DESCRIPTORS, 0, '1, "DESCRIPTORS");
    check_register(REG_GROUP_REQS, 0, '1, "GROUP_REQS");
    check_register(REG_DROPPED, drops_expected, '1, "DROPPED");
  endtask

  // resets
  task automatic core_reset_pulse(int low_cycles);
    #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 99)) / 100.0));
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 99)) / 100.0));
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    realtime released;
    realtime last_error;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6)
      @(negedge pclk);
    presetn = 1'b1;
    wait_cycles(rng.range(3, 20));
    #(period_ns * 0.37);
    rst_n = 1'b1;
    released = $realtime;
    wait_cycles(8);
    wait_apb_up(released, last_error);
  endtask

  // Reads ID back to back until one ends without pslverr. After every core reset the core and APB sides
  // exchange a handshake, and accesses end with pslverr until it is over. last_error is the end of the last
  // read that ended with pslverr, or zero.
  task automatic wait_apb_up(input realtime since, output realtime last_error);
    bit [31:0] value;
    bit        error;
    last_error = 0;
    do begin
      apb_access(0, REG_ID, 0, value, error);
      if (error) begin
        last_error = apb_done_time;
        if (value != 0)
          fail($sformatf("read of ID ends with pslverr and prdata %08h", value));
        if (apb_done_time - since > 64 * PCLK_NS)
          give_up($sformatf("reads of ID still end with pslverr %0.1f pclk cycles after rst_n rose at %0.2f ns",
                            (apb_done_time - since) / PCLK_NS, since));
      end else if (value != ID_VALUE) begin
        fail($sformatf("ID reads %08h once the core is up", value));
      end
    end while (error);
  endtask

  task automatic start_groups(int depth);
    if (depth != 8)
      apb_write(REG_IL_DEPTH, depth);
    apb_write(REG_CTRL, 1);
    dispatch_enable = 1;
  endtask

  // the walk that the measurement uses: most pairs of visits in a row that both send an entry
  function automatic int measure_choice(tree_case source);
    int best;
    int best_score;
    best = 0;
    best_score = -1;
    foreach (source.walks[g]) begin
      walk_result walk;
      int score;
      walk = source.walks[g];
      if (walk.visits() > 300 || walk.overflow)
        continue;
      score = 0;
      for (int v = 0; v + 1 < walk.visits(); v++)
        if (walk.visit_first_entry[v] >= 0 && walk.visit_first_entry[v + 1] >= 0)
          score += 2;
      for (int v = 0; v < walk.visits(); v++)
        if (walk.visit_first_entry[v] >= 0)
          score++;
      if (score > best_score) begin
        best = g;
        best_score = score;
      end
    end
    return best;
  endfunction

  // node buffer of lane 0 replayed from the fetches that the walks made
  function automatic void measure_figures();
    bit        held_valid [256];
    bit [23:0] held_id [256];
    int        fetch_index;
    int        flit_samples;
    int        visit_samples;
    visit_cycles_figure = 0;
    flit_cycles_figure = 0;
    flit_samples = 0;
    visit_samples = 0;
    fetch_index = 0;
    for (int i = 0; i < 256; i++)
      held_valid[i] = 0;
    for (int pass = 0; pass < 2; pass++) begin
      group_instance group;
      walk_result    walk;
      bit            hit[$];
      hit.delete();
      group = all_instances[pass];
      walk = group.walk();
      for (int v = 0; v < walk.visits(); v++) begin
        bit [23:0] node_id;
        node_id = walk.visit_node[v];
        if (held_valid[node_id[7:0]] && held_id[node_id[7:0]] == node_id) begin
          hit.push_back(1);
          continue;
        end
        hit.push_back(0);
        if (fetch_index < measure_fetch_id.size() && measure_fetch_id[fetch_index] == node_id) begin
          for (int j = 0; j < measure_fetch_count[fetch_index]; j++) begin
            bit [23:0] sibling;
            sibling = node_id + 24'(j);
            held_valid[sibling[7:0]] = 1;
            held_id[sibling[7:0]] = sibling;
          end
          if (walk.visit_first_entry[v] >= 0 && measure_flit_cycle[fetch_index] > 0) begin
            longint latency;
            latency = group.entry_cycle[walk.visit_first_entry[v]] - measure_flit_cycle[fetch_index];
            flit_samples++;
            if (latency > flit_cycles_figure)
              flit_cycles_figure = int'(latency);
          end
          fetch_index++;
        end else begin
          held_valid[node_id[7:0]] = 1;
          held_id[node_id[7:0]] = node_id;
        end
      end
      if (pass == 1)
        for (int v = 0; v + 1 < walk.visits(); v++)
          if (hit[v] && hit[v + 1] && walk.visit_first_entry[v] >= 0 && walk.visit_first_entry[v + 1] >= 0) begin
            longint spacing;
            spacing = group.entry_cycle[walk.visit_first_entry[v + 1]] - group.entry_cycle[walk.visit_first_entry[v]];
            visit_samples++;
            if (spacing > visit_cycles_figure)
              visit_cycles_figure = int'(spacing);
          end
    end
    if (fetch_index != measure_fetch_id.size())
      fail($sformatf("lane 0 fetched %0d nodes while its buffer held them (%0d of %0d fetches explained)",
                     measure_fetch_id.size() - fetch_index, fetch_index, measure_fetch_id.size()));
    if (flit_samples == 0)
      fail("no response produced an entry in the measurement, so flit_to_il_cycles is unmeasured");
    if (visit_samples == 0)
      fail("no two hit visits in a row sent entries, so visit_cycles is unmeasured");
    note($sformatf("measurement: %0d response samples, %0d visit samples, %0d fetches", flit_samples,
                   visit_samples, measure_fetch_id.size()));
  endfunction

  // runs
  task automatic run_cases(tree_case source, int limit);
    queue_case_groups(source, limit);
    wait_done();
  endtask

  task automatic test_workload();
    int   chosen;
    longint start_cycle;
    check_reset_values();
    wait_echo();
    chosen = measure_choice(main_case);
    note($sformatf("measurement walks group %0d (%0d visits) twice on lane 0", chosen,
                   main_case.walks[chosen].visits()));
    measure_groups.push_back(make_instance(main_case, chosen, 1));
    measure_groups.push_back(make_instance(main_case, chosen, 1));
    policy = POLICY_MEASURE;
    flit_gap_percent = 0;
    header_gap_max = 0;
    measuring = 1;
    start_groups(start_il_depth);
    wait_done();
    measuring = 0;
    measure_figures();

    policy = POLICY_NORMAL;
    flit_gap_percent = 20;
    header_gap_max = 3;
    start_cycle = cycle;
    run_cases(main_case, group_limit);
    note($sformatf("sustained part: %0d cycles", cycle - start_cycle));
    wait_quiet();
    check_counters(1);
    $display("FIGURE visit_cycles %0d", visit_cycles_figure);
    $display("FIGURE flit_to_il_cycles %0d", flit_cycles_figure);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // credit depth changed while entries are outstanding
  task automatic change_depth_meanwhile();
    fork
      begin
        while (!all_done()) begin
          wait_cycles(rng.range(600, 1800));
          if (!all_done())
            apb_write(REG_IL_DEPTH, rng.range(1, depth_change_max));
        end
      end
    join_none
  endtask

  task automatic test_plain();
    check_reset_values();
    wait_echo();
    start_groups(start_il_depth);
    queue_case_groups(main_case, group_limit);
    if (depth_change_max > 0)
      change_depth_meanwhile();
    wait_done();
    wait_quiet();
    check_counters(1);
    if (test_name == "tags") begin
      note($sformatf("late sibling with a parked child of the same tag: %0d times", late_sibling_hits));
      if (late_sibling_hits == 0)
        fail("no slot parked on a child whose tag matched a late sibling");
    end
    if (test_name == "overflow" && overflow_lanes == 0)
      fail("no group ended on a stack overflow");

    // leaves at the edge of the opening test, on IDs of their own
    if (test_name == "mirror") begin
      tree_case edge_tree;
      string    message;
      edge_tree = new();
      edge_tree.synthesize(rng, 96, 24'h7F0000, 16'h7000, "edge");
      if (!edge_tree.prepare(message))
        fail(message);
      begin
        int kinds [4];
        kinds = '{0, 0, 0, 0};
        foreach (edge_tree.expected[i])
          kinds[entry_kind(edge_tree.expected[i])]++;
        note($sformatf("edge tree: %0d node entries, %0d leaf entries, %0d ends", kinds[0], kinds[1], kinds[2]));
      end
      foreach (edge_tree.groups[i])
        reserved_id[edge_tree.groups[i].id] = 1;
      net_case = edge_tree;
      queue_case_groups(edge_tree, 0);
      wait_done();
      wait_quiet();
      check_counters(1);

      // far distances that must saturate and sums of squares of up to 255 at the threshold,
      // member by member (the edges case), each group on all four lanes
      if (edges_case != null) begin
        net_case = edges_case;
        policy = POLICY_STAGGER;
        stagger_max = 4;
        queue_case_groups(edges_case, 0);
        wait_done();
        wait_quiet();
        check_counters(1);
        note($sformatf("edges case: %0d groups on every lane", stagger_rounds));
        if (stagger_rounds != edges_case.groups.size())
          fail($sformatf("only %0d of the %0d edges groups went to every lane", stagger_rounds,
                         edges_case.groups.size()));
        policy = POLICY_NORMAL;
      end
    end
  endtask

  task automatic test_replay();
    wait_echo();
    start_groups(start_il_depth);
    run_cases(main_case, group_limit);
    wait_quiet();
    check_counters(1);
    note($sformatf("%0d pairs on one lane", pair_dispatches));
    if (pair_dispatches == 0)
      fail("no group pair was given to one lane");
  endtask

  // Leaves that are the roots of their own groups. Members 0 to 7 lie next to the center and 8 to 15 far from it,
  // so a split leaf sends a node entry and a leaf entry, and any other leaf one node entry.
  function automatic tree_case follow_tree(bit split[$], bit [23:0] base_id, bit [15:0] first_group_id);
    tree_case built;
    string    message;
    built = new();
    built.name = "follow";
    foreach (split[k]) begin
      bit [23:0]  leaf_id;
      bit [47:0]  center;
      bit [127:0] record;
      group_t     group;
      leaf_id = base_id + 24'(k);
      for (int axis = 0; axis < 3; axis++)
        center[16*axis +: 16] = 16'(rng.range(16'h1000, 16'hE000));
      record = '0;
      record[47:0] = center;
      record[63:48] = 16'(rng.next());
      record[79:64] = split[k] ? 16'd100 : 16'd0;
      record[111] = 1'b1;
      record[127:112] = leaf_id[23:8];
      built.nodes[leaf_id] = record;
      for (int m = 0; m < 16; m++)
        for (int axis = 0; axis < 3; axis++)
          group.members[48*m + 16*axis +: 16] = center[16*axis +: 16] + 16'(m < 8 ? rng.range(0, 3) : 200);
      group.id = first_group_id + 16'(k);
      group.root = leaf_id;
      group.valid_mask = 16'hFFFF;
      built.groups.push_back(group);
      reserved_id[group.id] = 1;
    end
    if (!built.prepare(message))
      fail(message);
    return built;
  endfunction

  task automatic await_group(group_instance group, string what);
    int waited;
    waited = 0;
    while (!group.ended && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!group.ended)
      give_up($sformatf("group %04h (%s) has not ended after %0d cycles", group.id, what, waited));
  endtask

  task automatic await_asked(int lane, int slot);
    int waited;
    waited = 0;
    while (slot_state[lane][slot] != SLOT_ASKED && waited < 600) begin
      @(negedge clk);
      waited++;
    end
    if (slot_state[lane][slot] != SLOT_ASKED)
      give_up($sformatf("lane %0d slot %0d does not ask for a group after its group ended", lane, slot));
  endtask

  // Slot 0 of lane 0 parks on leaf 2 * step + 1 and its one-record response is held. With replayed set, lane 1
  // walks leaf 2 * step first, so that the cache holds it and lane 0's node buffer does not, and slot 1 of
  // lane 0 is given that leaf. The response may leave from target - 2 cycles after slot 1's last descriptor flit.
  task automatic follow_step(tree_case follow, int step, bit replayed, int target, output int latency,
                             output int offset, output int replay_lead);
    group_instance warm;
    group_instance parked;
    group_instance cached;
    net_item       response;
    net_item       descriptor;
    bit [23:0]     parked_leaf;
    longint        descriptor_end;
    longint        body_cycle;
    int            fetches;
    int            waited;

    // the cached leaf, walked on lane 1
    if (replayed) begin
      warm = make_instance(follow, 2 * step, 0);
      answer(1, 0, warm, 2);
      await_group(warm, "cache fill on lane 1");
      await_asked(1, 0);
    end

    // slot 0 parked on a held response
    parked_leaf = follow.groups[2 * step + 1].root;
    parked = make_instance(follow, 2 * step + 1, 0);
    withhold_fetches = 1;
    measuring = 1;
    answer(0, 0, parked, 2);
    waited = 0;
    response = null;
    while (response == null && waited < 600) begin
      @(negedge clk);
      waited++;
      response = node_item_of(parked_leaf);
    end
    withhold_fetches = 0;
    measuring = 0;
    if (response == null)
      give_up($sformatf("lane 0 slot 0 never fetched leaf %06h", parked_leaf));
    wait_cycles(20);
    fetches = fetch_count_total;

    // slot 1's descriptor, then the response
    descriptor_end = cycle;
    if (replayed) begin
      cached = make_instance(follow, 2 * step, 1);
      answer(0, 1, cached, 0);
      descriptor = items[$];
      while (item_pending(descriptor))
        @(negedge clk);
      descriptor_end = cycle;
    end
    response.withheld = 0;
    response.ready_cycle = descriptor_end + target - 3;
    await_group(parked, "parked on a held response");
    if (replayed)
      await_group(cached, "replayed from the cache");

    body_cycle = measure_flit_cycle[response.measure_index];
    latency = int'(parked.entry_cycle[0] - body_cycle);
    offset = int'(body_cycle - descriptor_end);
    replay_lead = replayed ? int'(parked.entry_cycle[0] - cached.entry_cycle[0]) : 0;

    // slot 1's leaf must come from the cache
    if (fetch_count_total != fetches)
      fail($sformatf("leaf %06h was fetched for lane 0 slot 1, not replayed from the cache",
                     follow.groups[2 * step].root));
    await_asked(0, 0);
    if (replayed)
      await_asked(0, 1);
  endtask

  task automatic test_hit_follow();
    tree_case follow;
    bit       split[$];
    int       step;
    int       latency;
    int       offset;
    int       replay_lead;
    int       alone;
    int       worst;
    int       worst_offset;
    int       worst_entries;
    int       followed;

    split = '{0, 0};
    for (int entries = 1; entries <= 2; entries++)
      for (int target = 5; target <= 16; target++)
        split = {split, entries == 2, 1'b0};
    follow = follow_tree(split, 24'h6A0010, 16'h6A00);
    net_case = follow;
    policy = POLICY_HELD;
    wait_echo();
    start_groups(start_il_depth);
    for (int lane = 0; lane < 2; lane++)
      for (int slot = 0; slot < SLOTS; slot++)
        await_asked(lane, slot);

    follow_step(follow, 0, 0, 0, alone, offset, replay_lead);
    note($sformatf("response alone: %0d cycles from the body flit to the first entry", alone));

    worst = 0;
    worst_offset = -1;
    worst_entries = 0;
    followed = 0;
    step = 1;

    // two aims can give one offset, because rsp_ready is high at most every other cycle
    for (int entries = 1; entries <= 2; entries++)
      for (int target = 5; target <= 16; target++) begin
        follow_step(follow, step, 1, target, latency, offset, replay_lead);
        note($sformatf("cached leaf of %0d %s, offset %0d (aimed at %0d): %0d cycles from the body flit to the first entry, %0d after the replayed group's",
                       entries, entries == 1 ? "entry" : "entries", offset, target, latency, replay_lead));
        if (replay_lead > 0)
          followed++;
        if (latency > worst) begin
          worst = latency;
          worst_offset = offset;
          worst_entries = entries;
        end
        step++;
      end

    wait_quiet();
    check_counters(1);
    note($sformatf("%0d of %0d responses followed the replay, worst %0d cycles at offset %0d with a cached leaf of %0d %s",
                   followed, step - 1, worst, worst_offset, worst_entries, worst_entries == 1 ? "entry" : "entries"));
    $display("FIGURE alone_flit_to_il_cycles %0d", alone);
    $display("FIGURE follow_flit_to_il_cycles %0d", worst);
    $display("FIGURE follow_offset_cycles %0d", worst_offset);
    if (followed == 0)
      fail("no response followed the replay, so the case was never formed");
    if (alone > RESPONSE_LIMIT)
      fail($sformatf("a response alone takes %0d cycles to its first entry, over the bound of %0d", alone,
                     RESPONSE_LIMIT));
    if (worst > RESPONSE_LIMIT)
      fail($sformatf("a response behind a cache replay takes %0d cycles to its first entry (offset %0d, cached leaf of %0d %s), over the bound of %0d",
                     worst, worst_offset, worst_entries, worst_entries == 1 ? "entry" : "entries", RESPONSE_LIMIT));
  endtask

  task automatic test_contention();
    int count;
    wait_echo();
    start_groups(start_il_depth);
    count = main_case.groups.size();
    queue_case_groups(main_case, count);

    // STATUS.full against the busy bits while the table fills
    background_done = 0;
    fork
      begin
        bit [31:0] status;
        while (!all_done()) begin
          apb_read(REG_STATUS, status);
          if (status[3] != (status[19:12] == 8'hFF))
            fail($sformatf("STATUS %08h: miss table full bit disagrees with the busy entries", status));
          if (status[3])
            full_seen++;
        end
        background_done = 1;
      end
    join_none
    wait_done();
    while (!background_done)
      @(negedge clk);
    note($sformatf("at most %0d fetches waiting at once, STATUS full seen %0d times", max_busy_entries, full_seen));
    if (full_seen == 0)
      fail("STATUS never showed the miss table full");
    if (max_busy_entries < ENTRIES)
      fail($sformatf("the miss table never filled (at most %0d entries waiting)", max_busy_entries));

    policy = POLICY_STAGGER;
    fetch_latency_min = 8;
    fetch_latency_max = 40;
    latency_sweep = 0;
    flit_gap_percent = 10;
    flit_gap_max = 4;
    header_gap_max = 10;
    queue_case_groups(main_case, count);
    wait_done();
    wait_quiet();
    check_counters(1);
    note($sformatf("%0d staggered rounds", stagger_rounds));
    held_table_rounds();
  endtask

  function automatic net_item node_item_of(bit [23:0] first_id);
    foreach (items[i])
      if (items[i].kind == ITEM_NODE && items[i].first_id == first_id && !items[i].injected)
        return items[i];
    return null;
  endfunction

  function automatic bit item_pending(net_item item);
    if (current_item == item)
      return 1;
    foreach (items[i])
      if (items[i] == item)
        return 1;
    return 0;
  endfunction

  task automatic give_up(string message);
    fail(message);
    report_state();
    $finish;
  endtask

  // Each slot in turn finds every miss-table entry busy and waits until one is freed. Seven slots wait on
  // root fetches that the bench holds back. The eighth gets its root, misses the block of its eight leaves,
  // and receives that response up to body flit 0 only, so it wakes, walks into a leaf that the flit did not
  // carry and misses again with the table full. The rest of the response then frees the entry.
  task automatic held_table_rounds();
    tree_case      held_tree;
    string         message;
    group_instance walking [LANES * SLOTS];
    bit [31:0]     status;
    int            waited;
    held_tree = new();
    held_tree.synthesize(rng, 2 * LANES * SLOTS, 24'h5C0000, 16'h5C00, "held");
    if (!held_tree.prepare(message))
      fail(message);
    foreach (held_tree.groups[i])
      reserved_id[held_tree.groups[i].id] = 1;
    net_case = held_tree;
    policy = POLICY_HELD;
    flit_gap_percent = 0;
    header_gap_max = 0;
    withhold_fetches = 1;

    // eight root misses, far enough apart to fix their order, while req_ready stays low
    ready_mode = READY_LOW;
    for (int k = 0; k < LANES * SLOTS; k++) begin
      net_item descriptor;
      walking[k] = make_instance(held_tree, k, 0);
      expect_fetch(held_tree.groups[k].root, 0, $sformatf("root miss %0d of lane %0d slot %0d", k, k / 2, k % 2));
      answer(k / 2, k % 2, walking[k], 2);
      descriptor = items[$];
      while (item_pending(descriptor))
        @(negedge clk);
      wait_cycles(100);
    end
    apb_read(REG_STATUS, status);
    if (status[19:12] != 8'hFF || !status[3])
      fail($sformatf("STATUS %08h after eight root misses: the miss table is not full", status));
    else if (ready_low_streak >= 128)
      pattern_full++;
    note($sformatf("req_ready low for %0d cycles, STATUS %08h", ready_low_streak, status));

    // the port drains with req_ready toggling, in the order of the misses
    ready_mode = READY_TOGGLE;
    waited = 0;
    while (expected_requests.size() != 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check_scoreboard_empty("400 cycles after req_ready began to toggle");

    for (int k = 0; k < LANES * SLOTS; k++) begin
      int        lane;
      int        slot;
      net_item   item;
      bit [23:0] root;
      lane = k / 2;
      slot = k % 2;
      root = held_tree.groups[walking[k].index].root;
      item = node_item_of(root);
      if (item == null)
        give_up($sformatf("no fetch of root %06h for lane %0d slot %0d", root, lane, slot));
      expect_fetch(root + 24'd1, 7, $sformatf("leaves of root %06h", root));
      expect_request({2'd1, 2'(lane), 1'(slot), 59'd0}, $sformatf("lane %0d slot %0d free again", lane, slot));
      item.withheld = 0;
      item.ready_cycle = cycle;

      // the leaf block comes up to body flit 0, then pauses
      waited = 0;
      item = null;
      while (item == null && waited < 600) begin
        @(negedge clk);
        waited++;
        item = node_item_of(root + 24'd1);
      end
      if (item == null)
        give_up($sformatf("lane %0d slot %0d never fetched the leaves of root %06h", lane, slot, root));
      if (busy_entries != ENTRIES)
        fail($sformatf("%0d fetches wait when lane %0d slot %0d misses its leaves, not %0d", busy_entries, lane,
                       slot, ENTRIES));
      item.pause_after = 1;
      item.pause_cycles = 200;
      item.withheld = 0;
      item.ready_cycle = cycle;
      while (item_pending(item))
        @(negedge clk);

      // its group ends only if the miss held on the full table was looked up again
      waited = 0;
      while (!walking[k].ended && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (!walking[k].ended)
        give_up($sformatf("lane %0d slot %0d: group %04h stops %0d cycles after the last flit of its leaves; a miss held on the full miss table was not released",
                          lane, slot, walking[k].id, waited));
      held_rounds++;

      // a new group on the slot keeps seven root fetches waiting
      waited = 0;
      while (slot_state[lane][slot] != SLOT_ASKED && waited < 600) begin
        @(negedge clk);
        waited++;
      end
      if (slot_state[lane][slot] != SLOT_ASKED)
        give_up($sformatf("lane %0d slot %0d does not ask for a group after its group ended", lane, slot));
      walking[k] = make_instance(held_tree, LANES * SLOTS + k, 0);
      root = held_tree.groups[walking[k].index].root;
      expect_fetch(root, 0, $sformatf("second root miss of lane %0d slot %0d", lane, slot));
      answer(lane, slot, walking[k], 2);
      waited = 0;
      while (node_item_of(root) == null && waited < 600) begin
        @(negedge clk);
        waited++;
      end
      if (node_item_of(root) == null)
        give_up($sformatf("lane %0d slot %0d never fetched root %06h", lane, slot, root));
    end
    note($sformatf("held table: %0d slots waited on a full miss table and were released", held_rounds));
    check_scoreboard_empty("by the end of the held-table rounds");

    withhold_fetches = 0;
    foreach (items[i])
      if (items[i].withheld) begin
        items[i].withheld = 0;
        items[i].ready_cycle = cycle + rng.range(1, 20);
      end
    ready_mode = READY_RANDOM;
    wait_done();
    wait_quiet();
    check_counters(1);
  endtask

  task automatic core_reset_in_traffic(int round);
    bit [31:0] value;
    bit        error;
    bit        accepted;
    int        waited;
    int        lane;

    // fetches, descriptors and credits outstanding
    waited = 0;
    while (waited < 20000) begin
      bit descriptor_pending;
      bit credit_pending;
      @(negedge clk);
      waited++;
      descriptor_pending = 0;
      foreach (items[i])
        if (items[i].kind == ITEM_DESCRIPTOR)
          descriptor_pending = 1;
      credit_pending = 0;
      for (int l = 0; l < LANES; l++)
        if (outstanding[l] != 0)
          credit_pending = 1;
      if (busy_entries != 0 && descriptor_pending && credit_pending && waited > 300)
        break;
    end
    note($sformatf("core reset %0d: %0d fetches, %0d responses pending, outstanding credits %0d %0d %0d %0d",
                   round, busy_entries, items.size(), outstanding[0], outstanding[1], outstanding[2],
                   outstanding[3]));

    // an access that the reset overtakes
    background_done = 0;
    fork
      begin
        bit [31:0] overtaken;
        bit        overtaken_error;
        apb_access(0, REG_FETCHES, 0, overtaken, overtaken_error);
        if (overtaken_error && overtaken != 0)
          fail($sformatf("an access ended by the core reset returns %08h", overtaken));
        background_done = 1;
      end
    join_none
    @(negedge pclk);
    @(negedge pclk);
    #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 99)) / 100.0));
    rst_n = 1'b0;
    while (!background_done)
      @(negedge pclk);

    // accesses while the core is in reset
    repeat (4)
      @(negedge pclk);
    apb_access(0, REG_ID, 0, value, error);
    if (!error || value != 0)
      fail($sformatf("read of ID during the core reset: pslverr %0d, prdata %08h", error, value));
    apb_access(1, REG_IL_DEPTH, 3, value, error);
    if (!error)
      fail("write of IL_DEPTH during the core reset ends without pslverr");
    wait_cycles(rng.range(4, 40));

    // a flit, a credit and an access in the first cycle after
    begin
      bit any_ready;
      any_ready = current_item != null;
      foreach (items[i])
        if (items[i].ready_cycle <= cycle)
          any_ready = 1;
      if (!any_ready) begin
        bit [255:0] flits[$];
        flits.push_back({1'b0, 255'(rng.wide())});
        add_item(junk_item(flits), 0);
      end
    end
    gap_left = 0;
    wait_cycles(3);
    if (rsp_valid !== 1'b1)
      fail("no flit is offered for the first cycle after the core reset");
    lane = rng.range(0, LANES - 1);
    credit_inject_lanes = 1 << lane;
    #(period_ns * (0.1 + 0.8 * real'(rng.range(0, 99)) / 100.0));
    rst_n = 1'b1;
    if (round == 0) begin
      apb_access(1, REG_IL_DEPTH, 5, value, error);
    end else begin
      run_enabled = 1;
      apb_access(1, REG_CTRL, 1, value, error);
    end
    accepted = !error;
    if (error && value != 0)
      fail($sformatf("write right after the core reset ends with pslverr and prdata %08h", value));
    if (round == 0 && accepted) begin
      il_depth_value = 5;
      depth_next = 5;
      depth_settle_cycle = cycle + 16;
    end
    if (round != 0 && !accepted) begin
      run_enabled = 0;
      run_cleared_cycle = cycle;
    end
    begin
      string outcome;
      outcome = accepted ? "is carried out" : "ends with pslverr";
      note($sformatf("first access after core reset %0d %s", round, outcome));
    end

    wait_echo();
    wait_cycles(40);
    check_register(REG_DROPPED, drops_expected, '1, "DROPPED");
    check_register(REG_ERROR, 1 << lane, '1, "ERROR after a credit with nothing outstanding");
    if (error_expected != 1 << lane)
      fail($sformatf("the credit after the reset was not sent alone (errors expected %0h)", error_expected));
    apb_write(REG_ERROR, 1 << lane);
    error_expected = 0;
    check_register(REG_ERROR, 0, '1, "ERROR after write one to clear");
    check_register(REG_CTRL, (round != 0 && accepted) ? 1 : 0, 32'h3, "CTRL after the core reset");
    check_register(REG_IL_DEPTH, (round == 0 && accepted) ? 5 : 8, 32'hF, "IL_DEPTH after the core reset");
    note($sformatf("core reset %0d: %0d flits dropped before the echo", round, drops_expected));
    if (drops_expected == 0)
      fail("no flit arrived between the core reset and the echo");
    apb_write(REG_IL_DEPTH, 8);
    apb_write(REG_CTRL, 1);
  endtask

  task automatic test_core_reset();
    wait_echo();
    start_groups(start_il_depth);
    queue_case_groups(main_case, group_limit);
    core_reset_in_traffic(0);
    core_reset_in_traffic(1);
    wait_done();
    wait_quiet();
    check_counters(1);
  endtask

  task automatic apb_reset_in_traffic(bit held_access);
    bit [31:0] value;
    bit        error;
    int        entries_before;
    int        entries_during;
    wait_cycles(rng.range(400, 1200));
    entries_before = entries_seen[0] + entries_seen[1] + entries_seen[2] + entries_seen[3];
    #(rng.range(1, 9) * 1.0);
    presetn = 1'b0;
    if (held_access) begin
      background_done = 0;
      fork
        begin
          depth_next = 7;
          depth_allowed = 7;
          apb_access(1, REG_IL_DEPTH, 7, value, error);
          if (error)
            fail("write held by the APB reset ends with pslverr");
          il_depth_value = 7;
          depth_settle_cycle = cycle + 16;
          background_done = 1;
        end
      join_none
    end
    repeat (12)
      @(negedge pclk);
    entries_during = entries_seen[0] + entries_seen[1] + entries_seen[2] + entries_seen[3] - entries_before;
    #(rng.range(1, 9) * 1.0);
    presetn = 1'b1;
    if (held_access) begin
      while (!background_done)
        @(negedge pclk);
    end else begin
      apb_access(0, REG_CTRL, 0, value, error);
      if (error || value[0] != 1'b1)
        fail($sformatf("first read after the APB reset: pslverr %0d, CTRL %08h", error, value));
    end
    note($sformatf("%0d entries left during the APB reset", entries_during));
    if (entries_during == 0)
      fail("no entry left the tile during the APB reset");
    check_register(REG_CTRL, 1, 32'h3, "CTRL after the APB reset");
    check_register(REG_IL_DEPTH, held_access ? 7 : 6, 32'hF, "IL_DEPTH after the APB reset");
  endtask

  task automatic test_apb_reset();
    wait_echo();
    start_groups(start_il_depth);
    queue_case_groups(main_case, group_limit);
    apb_reset_in_traffic(0);
    apb_reset_in_traffic(1);
    wait_done();
    wait_quiet();
    check_counters(1);
  endtask

  task automatic invalidate(bit keep_running);
    bit [31:0] value;
    int        polls;
    apb_write(REG_CTRL, {30'd0, 1'b1, keep_running});
    polls = 0;
    do begin
      apb_read(REG_CTRL, value);
      if (polls == 0 && !value[1])
        fail("CTRL.invalidate reads 0 right after it was written, before a sweep of 256 cycles can end");
      polls++;
    end while (value[1] && polls < 2000);
    if (value[1])
      fail("CTRL.invalidate never clears");
    note($sformatf("invalidation done after %0d reads of CTRL", polls));
    check_register(REG_STATUS, 0, 32'h0000_0004, "STATUS.invalidate after the invalidation");
  endtask

  task automatic test_invalidate();
    bit [31:0] value;
    int        reused;
    int        waited;
    reused = 0;
    foreach (second_case.nodes[node_id])
      if (main_case.nodes.exists(node_id) && main_case.nodes[node_id] != second_case.nodes[node_id])
        reused++;
    note($sformatf("%0d node IDs hold different records in %s and %s", reused, main_case.name, second_case.name));
    if (reused == 0)
      fail("the two trees share no node ID");

    wait_echo();
    start_groups(start_il_depth);
    queue_case_groups(main_case, group_limit);
    wait_cycles(1500);
    note("invalidation while the first tree is walked");
    invalidate(1);
    while (waiting_groups.size() != 0)
      @(negedge clk);
    apb_write(REG_CTRL, 0);
    wait_done();
    wait_quiet();
    check_register(REG_STATUS, 32'h0000_0FF2, 32'h0000_0FFF, "STATUS before the invalidation");
    invalidate(0);
    net_case = second_case;
    queue_case_groups(second_case, group_limit);
    apb_write(REG_CTRL, 1);
    wait_done();
    wait_quiet();
    check_counters(1);
  endtask

  task automatic send_injected(bit [255:0] flits[$], int kind);
    net_item item;
    item = junk_item(flits);
    item.kind = kind;
    item.injected = 1;
    add_item(item, 0);
    injected_after_echo++;
    forever begin
      bit pending;
      pending = current_item == item;
      foreach (items[i])
        if (items[i] == item)
          pending = 1;
      if (!pending)
        break;
      @(negedge clk);
    end
    wait_cycles(20);
  endtask

  task automatic test_errors();
    bit [31:0]  value;
    bit         error;
    bit [255:0] flits[$];
    bit [11:0]  unmapped [5] = '{12'h018, 12'h01C, 12'h078, 12'h100, 12'hFFC};

    check_reset_values();
    wait_echo();
    check_register(REG_STATUS, 32'h0000_0FF2, 32'h000F_FFFF, "STATUS when idle");

    // address decoding and access kinds
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], 0, value, error);
      if (error || value != 0)
        fail($sformatf("unmapped read of %03h: pslverr %0d, prdata %08h", unmapped[i], error, value));
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, value, error);
      if (error)
        fail($sformatf("unmapped write of %03h ends with pslverr", unmapped[i]));
    end
    check_register(12'h003, ID_VALUE, '1, "ID at address 003");
    apb_write(REG_ID, 0);
    apb_write(REG_FETCHES, 32'h1234);
    apb_write(REG_DROPPED, 32'h55);
    apb_write(REG_ENTRIES + 12'h010, 32'h77);
    check_register(REG_ID, ID_VALUE, '1, "ID after a write");
    check_register(REG_FETCHES, 0, '1, "FETCHES after a write");
    check_register(REG_DROPPED, 0, '1, "DROPPED after a write");
    check_register(REG_ENTRIES + 12'h010, 0, '1, "ENTRIES1 after a write");
    apb_write(REG_IL_DEPTH, 32'hFFFF_FFF5);
    check_register(REG_IL_DEPTH, 5, 32'hF, "IL_DEPTH");
    apb_write(REG_IL_DEPTH, 8);
    apb_write(REG_CTRL, 32'hFFFF_FFFC);
    check_register(REG_CTRL, 0, 32'h3, "CTRL after writing the other bits");
    wait_cycles(300);
    if (group_requests_seen != 0)
      fail("group requests with CTRL.run clear");

    // credits with nothing outstanding
    for (int lane = 0; lane < LANES; lane++) begin
      credit_inject_lanes = 1 << lane;
      wait_cycles(5);
    end
    wait_cycles(20);
    check_register(REG_ERROR, 32'hF, '1, "ERROR after four stray credits");
    apb_write(REG_ERROR, 32'h5);
    check_register(REG_ERROR, 32'hA, '1, "ERROR after clearing bits 0 and 2");
    apb_write(REG_ERROR, 0);
    check_register(REG_ERROR, 32'hA, '1, "ERROR after writing zero");
    apb_write(REG_ERROR, 32'hA);
    check_register(REG_ERROR, 0, '1, "ERROR after clearing");
    error_expected = 0;

    // a header of kind 3 and its body
    flits.delete();
    flits.push_back({1'b1, 2'd3, 253'(rng.wide())});
    flits.push_back({1'b0, 255'(rng.wide())});
    flits.push_back({1'b0, 255'(rng.wide())});
    send_injected(flits, ITEM_JUNK);
    check_register(REG_ERROR, 32'h400, '1, "ERROR after a header of kind 3");

    // a node response for an entry that waits for nothing
    begin
      net_item item;
      bit [23:0] node_id;
      node_id = main_case.groups[0].root;
      item = node_response(5, node_id, 0);
      send_injected(item.flits, ITEM_NODE);
    end
    check_register(REG_ERROR, 32'h500, '1, "ERROR after a response for an idle entry");

    // a descriptor for a slot that did not ask
    begin
      net_item       item;
      group_instance group;
      group = make_instance(main_case, 0, 1);
      item = descriptor_response(group, 2, 1);
      send_injected(item.flits, ITEM_DESCRIPTOR);
    end
    check_register(REG_ERROR, 32'h700, '1, "ERROR after a descriptor for a slot that did not ask");
    apb_write(REG_ERROR, 32'h700);
    check_register(REG_ERROR, 0, '1, "ERROR after clearing");

    // walks under a credit depth of one, then none
    apb_write(REG_IL_DEPTH, 1);
    start_groups(1);
    queue_case_groups(main_case, group_limit);
    wait_cycles(1500);

    // a second descriptor for a slot whose group walks
    begin
      int            lane;
      int            slot;
      net_item       item;
      group_instance group;
      lane = -1;
      slot = -1;
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < SLOTS; k++)
          if (slot_state[l][k] == SLOT_FILLED && slot_group[l][k] != null && !slot_group[l][k].ended) begin
            lane = l;
            slot = k;
          end
      if (lane < 0) begin
        fail("no group walks when the second descriptor is due");
      end else begin
        group = make_instance(main_case, 1, 1);
        item = descriptor_response(group, lane, slot);
        send_injected(item.flits, ITEM_DESCRIPTOR);
        check_register(REG_ERROR, 32'h200, '1, "ERROR after a descriptor for a slot that holds a group");
        apb_write(REG_ERROR, 32'h200);
      end
    end
    apb_write(REG_IL_DEPTH, 0);
    wait_cycles(60);
    begin
      int earlier;
      earlier = entries_seen[0] + entries_seen[1] + entries_seen[2] + entries_seen[3];
      wait_cycles(600);
      if (entries_seen[0] + entries_seen[1] + entries_seen[2] + entries_seen[3] != earlier)
        fail("entries leave while IL_DEPTH is 0");
    end
    apb_write(REG_IL_DEPTH, 3);
    wait_done();
    wait_quiet();
    check_counters(0);
  endtask

  // writes cut by short core resets

  // rst_n moves clear of clk edges, so that the bench samples it as the synchronizer does
  task automatic drive_core_reset(bit level);
    if ($realtime - last_clk_rise < 0.02 || last_clk_rise + period_ns - $realtime < 0.02)
      #0.05;
    rst_n = level;
    if (level)
      cut_rises.push_back($realtime);
    else
      cut_falls.push_back($realtime);
  endtask

  task automatic short_core_reset(realtime fall_time, real low_ns);
    int samples;
    if (fall_time > $realtime)
      #(fall_time - $realtime);
    drive_core_reset(0);
    samples = low_samples;
    #(low_ns);
    drive_core_reset(1);
    if (low_samples == samples)
      fail($sformatf("the core reset of %0.2f ns at %0.2f ns was never sampled", low_ns, cut_falls[$]));
  endtask

  // A write of a value other than the reset value, with rst_n falling first_fall ns after psel rises and, for a
  // gap of zero or more, falling again gap ns after it rises.
  task automatic cut_trial(bit [11:0] address, real first_fall, real first_low, real gap, real second_low);
    bit [31:0] value;
    bit [31:0] reset_value;
    bit [31:0] expected;
    bit [31:0] mask;
    bit [31:0] answer;
    bit [31:0] read_back;
    bit        error;
    bit        fell_before;
    bit        fell_during;
    bit        fell_early;
    bit        fell_after;
    int        lead;
    realtime   start;
    realtime   setup_time;
    realtime   access_time;
    realtime   done_time;
    realtime   last_error;
    realtime   recovery;
    string     name;
    string     account;
    string     cause;

    name = address == REG_CTRL ? "CTRL" : "IL_DEPTH";
    value = address == REG_CTRL ? 1 : 5;
    reset_value = address == REG_CTRL ? 0 : 8;
    mask = address == REG_CTRL ? 32'h3 : 32'hF;
    cut_falls.delete();
    cut_rises.delete();
    lead = 1;
    while (first_fall + lead * PCLK_NS < 1.0)
      lead++;

    // psel rises lead falling pclk edges from here
    @(negedge pclk);
    start = $realtime;
    fork
      begin
        repeat (lead - 1)
          @(negedge pclk);
        apb_access(1, address, value, answer, error);
        done_time = apb_done_time;
      end
      begin
        @(posedge psel);
        setup_time = $realtime;
        @(posedge penable);
        @(posedge pclk);
        access_time = $realtime;
      end
      begin
        short_core_reset(start + lead * PCLK_NS + first_fall, first_low);
        if (gap >= 0)
          short_core_reset(cut_rises[$] + gap, second_low);
      end
    join

    account = $sformatf("%s write, psel at %0.2f ns, access phase sampled at +%0.2f, ended at +%0.2f", name,
                        setup_time, access_time - setup_time, done_time - setup_time);
    if (error)
      account = {account, " with pslverr; rst_n low"};
    else
      account = {account, " without pslverr; rst_n low"};
    fell_before = 0;
    fell_during = 0;
    fell_early = 0;
    fell_after = 0;
    foreach (cut_falls[i]) begin
      account = {account, $sformatf(" %0.2f to %0.2f", cut_falls[i] - setup_time, cut_rises[i] - setup_time)};
      if (cut_falls[i] < setup_time) begin
        fell_before = 1;
      end else if (cut_falls[i] > done_time) begin
        fell_after = 1;
      end else begin
        fell_during = 1;
        if (cut_falls[i] < access_time)
          fell_early = 1;
      end
    end
    if (error && answer != 0)
      fail($sformatf("write ends with pslverr and prdata %08h: %s", answer, account));

    // The cut-off is the pclk edge that sampled the access phase. A fall before it is first sampled no later
    // than the first clk edge after it, so the core registers are in reset at the third, the earliest edge at
    // which the request can reach them. The true cut-off lies a few clk edges later.
    if (fell_early && !error)
      fail($sformatf("rst_n fell before the access phase was sampled, yet no pslverr: %s", account));

    // pslverr after rst_n rose
    wait_apb_up(cut_rises[$], last_error);
    if (error && done_time > last_error)
      last_error = done_time;
    recovery = last_error > cut_rises[$] ? last_error - cut_rises[$] : 0;
    if (recovery > cut_recovery_worst)
      cut_recovery_worst = recovery;
    if (recovery > recovery_limit * PCLK_NS)
      fail($sformatf("accesses end with pslverr %0.1f pclk cycles after rst_n rose, the limit is %0d: %s",
                     recovery / PCLK_NS, recovery_limit, account));

    // every core reset restores the register, so only a write wholly after the resets may stay
    expected = fell_during || fell_after || error ? reset_value : value;
    apb_read(address, read_back);
    if ((read_back & mask) != (expected & mask)) begin
      if (error)
        cause = "a write that ended with pslverr took effect";
      else if (fell_during || fell_after)
        cause = "a write outlived a core reset that fell after psel rose";
      else
        cause = "a write that ended without pslverr was lost";
      fail($sformatf("%s reads %08h, not %08h (%s): %s", name, read_back, expected, cause, account));
    end
    if ((read_back & mask) != (reset_value & mask))
      apb_write(address, reset_value);

    cut_trials++;
    if (gap >= 0)
      cut_double_trials++;
    if (fell_during) begin
      if (error)
        cut_errors++;
      else
        cut_undone++;
    end else if (fell_after) begin
      cut_after++;
    end else begin
      cut_before++;
      if (error)
        cut_before_errors++;
    end

    // the marker waits out the trial, so that no echo is in flight at the next reset
    marker_held = 0;
    wait_echo();
    marker_held = 1;
  endtask

  task automatic apb_cut_sweep();
    real   widths [7] = '{1.5, 3.0, 5.0, 7.0, 10.0, 15.0, 19.0};
    real   second_falls [9] = '{-6.0, -2.0, 2.0, 8.0, 13.5, 14.5, 15.5, 17.0, 21.0};
    real   falls [$];
    int    trial;
    string line;
    wait_echo();
    dispatch_enable = 0;
    short_resets = 1;
    marker_held = 1;
    cycle_limit = cycle + 400000;

    // One reset, falling from before psel rises to after an uncut write ends, 0.25 ns apart near the access
    // phase. Every fall is 0.17 ns off the grid, clear of the pclk edges, which lie 5 ns apart from psel.
    for (int quarter = -12; quarter < 228; quarter += (quarter >= 52 && quarter < 84) ? 1 : 4)
      falls.push_back(quarter / 4.0 + 0.17);
    trial = 0;
    foreach (falls[f])
      foreach (widths[w]) begin
        cut_trial(trial % 2 ? REG_CTRL : REG_IL_DEPTH, falls[f], widths[w], -1.0, 0.0);
        trial++;
      end

    // a second reset while the handshake after the first is under way, the write around the second
    for (int step = 0; step < 18; step++)
      foreach (second_falls[s]) begin
        real first_low;
        real second_low;
        real gap;
        first_low = widths[(step + s) % 7];
        second_low = widths[(step + 3 * s + 1) % 7];
        gap = step * 0.7 * PCLK_NS + 0.13;
        cut_trial(trial % 2 ? REG_CTRL : REG_IL_DEPTH, second_falls[s] + 0.17 - gap - first_low, first_low, gap,
                  second_low);
        trial++;
      end
    marker_held = 0;

    line = $sformatf("apb_cut: %0d trials (%0d with two resets): cut by a reset %0d with pslverr, %0d completed",
                     cut_trials, cut_double_trials, cut_errors, cut_undone);
    line = {line, $sformatf(" and undone; reset before psel %0d (%0d with pslverr), after the end %0d;", cut_before,
                            cut_before_errors, cut_after)};
    note({line, $sformatf(" last pslverr %0.1f pclk cycles after rst_n rose (limit %0d)",
                          cut_recovery_worst / PCLK_NS, recovery_limit)});
    if (cut_errors == 0)
      fail("no write cut by a core reset ended with pslverr");
    if (cut_undone == 0)
      fail("no write cut by a core reset completed and was undone");
  endtask

  // the req_ready patterns that the run is meant to make must have occurred
  function automatic void check_patterns();
    string names [7] = '{"release", "single", "full", "toggle", "burst", "held", "hold"};
    int    counts [7];
    string line;
    counts = '{pattern_release, pattern_single, pattern_full, pattern_toggle, burst_checks, held_rounds, held_beats};
    line = "req_ready patterns:";
    foreach (names[i])
      line = {line, $sformatf(" %s %0d", names[i], counts[i])};
    note($sformatf("%s (longest hold %0d cycles); required: %s", line, longest_hold, required_patterns));
    foreach (names[i])
      if (has_word(required_patterns, names[i]) && counts[i] == 0)
        fail($sformatf("the run never made the req_ready pattern %s", names[i]));
    check_scoreboard_empty("by the end of the run");
    note($sformatf("request scoreboard: %0d requests taken in the expected order", scored_requests));
  endfunction

  function automatic bit has_word(string text, string word);
    for (int i = 0; i + word.len() <= text.len(); i++)
      if (text.substr(i, i + word.len() - 1) == word && (i == 0 || text[i - 1] == " ")
          && (i + word.len() == text.len() || text[i + word.len()] == " "))
        return 1;
    return 0;
  endfunction

  // run
  task automatic initialize();
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    req_ready = 1'b0;
    il_credit = '0;
    next_rsp_valid = 1'b0;
    next_rsp_data = '0;
    next_req_ready = 1'b0;
    next_il_credit = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    error_count = 0;
    entry_check_count = 0;
    last_activity = 0;
    fall_edges = 0;
    rise_edges = 0;
    reset_took = 0;
    pfall_edges = 0;
    prise_edges = 0;
    preset_took = 0;
    credit_inject_lanes = 0;
    reset_seen = 0;
    top_quiet = 0;
    lane_quiet = 0;
    visit_cycles_figure = 0;
    flit_cycles_figure = 0;
    background_done = 0;
    late_child_first = 0;
    late_child_last = 0;
    req_held_data = 0;
    apb_prdata_sampled = 0;
    apb_pslverr_sampled = 0;
    ready_low_cycles = 0;
    reset_end_cycle = 0;
    reset_history = 0;
    short_resets = 0;
    low_samples = 0;
    last_clk_rise = 0;
    apb_done_time = 0;
    marker_held = 0;
    cut_trials = 0;
    cut_double_trials = 0;
    cut_errors = 0;
    cut_undone = 0;
    cut_before = 0;
    cut_before_errors = 0;
    cut_after = 0;
    cut_recovery_worst = 0;
    group_request_since_reset = 0;
    marker_seen = 0;
    waiting_echo = 1;
    drops_expected = 0;
    error_expected = 0;
    sequence_counter = 0;
    fetch_count_total = 0;
    req_hold_pending = 0;
    hold_length = 0;
    held_beats = 0;
    longest_hold = 0;
    ready_history = 0;
    offered_history = 0;
    ready_low_streak = 0;
    release_hold = 0;
    release_wait = 0;
    release_waited = 0;
    release_low_at_rise = 0;
    pattern_release = 0;
    pattern_single = 0;
    pattern_full = 0;
    pattern_toggle = 0;
    burst_checks = 0;
    group_burst_next = 0;
    group_burst_start = 0;
    group_burst_first_cycle = 0;
    last_request = '0;
    scored_requests = 0;
    group_burst_ready = 0;
    withhold_fetches = 0;
    held_rounds = 0;
    current_item = null;
    current_flit = 0;
    gap_left = 0;
    busy_entries = 0;
    max_busy_entries = 0;
    depth_allowed = 8;
    depth_next = 8;
    depth_settle_cycle = 0;
    il_depth_value = 8;
    run_enabled = 0;
    run_cleared_cycle = 0;
    dispatch_enable = 0;
    next_fresh_id = 16'hFFFF;
    overflow_lanes = 0;
    fetches_seen = 0;
    group_requests_seen = 0;
    descriptors_seen = 0;
    responses_seen = 0;
    injected_after_echo = 0;
    measuring = 0;
    late_sibling_hits = 0;
    full_seen = 0;
    late_sibling_until = 0;
    pair_dispatches = 0;
    stagger_rounds = 0;
    apb_busy = 0;
    apb_done_sampled = 0;
    for (int e = 0; e < ENTRIES; e++)
      entry_busy[e] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      outstanding[lane] = 0;
      il_data_held[lane] = '0;
      entries_seen[lane] = 0;
      groups_ended[lane] = 0;
      visits_expected[lane] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[lane][s] = SLOT_IDLE;
        slot_asked_cycle[lane][s] = 0;
      end
    end
  endtask

  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  initial begin : run
    initialize();
    configure();
    main_case = load_case(case_name);
    if (second_case_name != "")
      second_case = load_case(second_case_name);
    if (test_name == "mirror") begin
      edges_case = load_case("edges");
      if (edges_case == null) begin
        $display("BENCH FAIL: the edges case cannot be read");
        $finish;
      end
    end
    if (main_case == null || (second_case_name != "" && second_case == null)) begin
      $display("BENCH FAIL: the case files cannot be read");
      $finish;
    end
    // the second tree takes the node IDs of the first
    if (second_case != null) begin
      tree_case moved;
      bit [23:0] lowest_first;
      bit [23:0] lowest_second;
      string message;
      lowest_first = '1;
      lowest_second = '1;
      foreach (main_case.nodes[node_id])
        if (node_id < lowest_first)
          lowest_first = node_id;
      foreach (second_case.nodes[node_id])
        if (node_id < lowest_second)
          lowest_second = node_id;
      moved = new();
      moved.relocate(second_case, lowest_first - lowest_second, {second_case.name, " at the IDs of ", main_case.name});
      if (!moved.prepare(message))
        fail(message);
      second_case = moved;
    end
    net_case = main_case;
    power_on();

    case (test_name)
      "workload": test_workload();
      "tags", "wide", "mirror", "overflow", "stress": test_plain();
      "replay": test_replay();
      "contention": test_contention();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "invalidate": test_invalidate();
      "errors": test_errors();
      "hit_follow": test_hit_follow();
      default: ;
    endcase
    if (test_name == "apb_cut" || $test$plusargs("apb_cut"))
      apb_cut_sweep();

    note($sformatf("%0d groups walked, %0d entries checked, %0d fetches in all", all_instances.size(),
                   entry_check_count, fetch_count_total));
    check_patterns();
    if (error_count != 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
