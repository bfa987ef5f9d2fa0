module wfe_top (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         rsp_valid,
  output wire         rsp_ready,
  input  wire [255:0] rsp_data,

  output wire         req_valid,
  input  wire         req_ready,
  output wire [63:0]  req_data,

  output wire         il0_valid,
  output wire [127:0] il0_data,
  input  wire         il0_credit,
  output wire         il1_valid,
  output wire [127:0] il1_data,
  input  wire         il1_credit,
  output wire         il2_valid,
  output wire [127:0] il2_data,
  input  wire         il2_credit,
  output wire         il3_valid,
  output wire [127:0] il3_data,
  input  wire         il3_credit,

  input  wire         pclk,
  input  wire         presetn,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [11:0]  paddr,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,

  input  wire         scan_en,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out
);

  // reset synchronizers
  wire core_reset_n;
  wire apb_reset_n;
  reg  [3:0] lane_reset_n;

  wfe_sync2 u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  wfe_sync2 u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_n)
  );

  always @(posedge clk) begin
    lane_reset_n <= {4{core_reset_n}};
  end

  // response input and decode
  wire [255:0] flit_data;
  wire         node_header;
  wire         node_body;
  wire         desc_header;
  wire         desc_body;
  wire         echo_seen;
  wire         dropped_pulse;
  wire         response_pulse;
  wire         descriptor_pulse;
  wire         error_entry;
  wire         error_slot;
  wire         error_kind;

  wire         unpack_ready;
  wire         desc_ready;
  wire [2:0]   records_pending;
  wire [2:0]   fill_count;
  wire [7:0]   entry_waiting;
  wire [7:0]   slot_asked;

  top_rsp u_rsp (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .unpack_ready     (unpack_ready),
    .desc_ready       (desc_ready),
    .records_pending  (records_pending),
    .fill_count       (fill_count),
    .entry_waiting    (entry_waiting),
    .slot_asked       (slot_asked),
    .flit_data        (flit_data),
    .node_header      (node_header),
    .node_body        (node_body),
    .desc_header      (desc_header),
    .desc_body        (desc_body),
    .echo_seen        (echo_seen),
    .dropped_pulse    (dropped_pulse),
    .response_pulse   (response_pulse),
    .descriptor_pulse (descriptor_pulse),
    .error_entry      (error_entry),
    .error_slot       (error_slot),
    .error_kind       (error_kind)
  );

  // unpacker
  wire [63:0]  entry_slots;
  wire         close_valid;
  wire [2:0]   close_entry;
  wire         record_load;
  wire         record_valid;
  wire [127:0] record_data;
  wire [7:0]   record_index;
  wire [3:0]   record_lanes;
  wire [7:0]   record_slots;
  wire [2:0]   record_entry;
  wire         record_last;

  top_unpack u_unpack (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .flit_data       (flit_data),
    .node_header     (node_header),
    .node_body       (node_body),
    .entry_slots     (entry_slots),
    .close_valid     (close_valid),
    .close_entry     (close_entry),
    .record_load     (record_load),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_index    (record_index),
    .record_lanes    (record_lanes),
    .record_slots    (record_slots),
    .record_entry    (record_entry),
    .record_last     (record_last),
    .unpack_ready    (unpack_ready),
    .records_pending (records_pending)
  );

  // descriptors
  wire         word_valid;
  wire [1:0]   word_kind;
  wire [2:0]   word_slot;
  wire [7:0]   word_index;
  wire [127:0] word_data;
  wire         word_grant;

  top_desc u_desc (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .flit_data   (flit_data),
    .desc_header (desc_header),
    .desc_body   (desc_body),
    .word_valid  (word_valid),
    .word_kind   (word_kind),
    .word_slot   (word_slot),
    .word_index  (word_index),
    .word_data   (word_data),
    .word_grant  (word_grant),
    .desc_ready  (desc_ready)
  );

  // miss table
  wire         lookup_valid;
  wire [23:0]  lookup_node;
  wire [2:0]   lookup_count;
  wire [2:0]   lookup_slot;
  wire         lookup_taken;
  wire         lookup_matched;
  wire [2:0]   lookup_entry;
  wire         free_valid;
  wire [2:0]   free_entry;
  wire         fetch_valid;
  wire [2:0]   fetch_entry;
  wire [23:0]  fetch_node;
  wire [2:0]   fetch_count;
  wire         fetch_taken;
  wire [7:0]   entry_busy;
  wire         table_full;
  wire         table_empty;

  top_miss u_miss (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_node   (lookup_node),
    .lookup_count  (lookup_count),
    .lookup_slot   (lookup_slot),
    .lookup_taken  (lookup_taken),
    .lookup_matched (lookup_matched),
    .lookup_entry  (lookup_entry),
    .answer_valid  (node_header),
    .answer_entry  (flit_data[252:250]),
    .entry_waiting (entry_waiting),
    .close_valid   (close_valid),
    .close_entry   (close_entry),
    .entry_slots   (entry_slots),
    .free_valid    (free_valid),
    .free_entry    (free_entry),
    .fetch_valid   (fetch_valid),
    .fetch_entry   (fetch_entry),
    .fetch_node    (fetch_node),
    .fetch_count   (fetch_count),
    .fetch_taken   (fetch_taken),
    .entry_busy    (entry_busy),
    .table_full    (table_full),
    .table_empty   (table_empty)
  );

  // cache
  wire [7:0]   event_valid;
  wire [191:0] event_node;
  wire [23:0]  event_count;
  wire [7:0]   event_take;
  wire         replay_valid;
  wire [127:0] replay_data;
  wire [7:0]   replay_index;
  wire [2:0]   replay_slot;
  wire         invalidate;
  wire         invalidate_done;
  wire         lane_invalidate;
  wire         lane_invalidate_grant;
  wire         sweep_running;
  wire         hit_pulse;
  wire         miss_pulse;

  top_cache u_cache (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .event_valid           (event_valid),
    .event_node            (event_node),
    .event_count           (event_count),
    .event_take            (event_take),
    .lookup_valid          (lookup_valid),
    .lookup_node           (lookup_node),
    .lookup_count          (lookup_count),
    .lookup_slot           (lookup_slot),
    .lookup_taken          (lookup_taken),
    .lookup_matched        (lookup_matched),
    .lookup_entry          (lookup_entry),
    .free_valid            (free_valid),
    .free_entry            (free_entry),
    .table_empty           (table_empty),
    .record_load           (record_load),
    .record_valid          (record_valid),
    .record_data           (record_data),
    .record_index          (record_index),
    .record_entry          (record_entry),
    .record_last           (record_last),
    .fill_count            (fill_count),
    .replay_valid          (replay_valid),
    .replay_data           (replay_data),
    .replay_index          (replay_index),
    .replay_slot           (replay_slot),
    .invalidate            (invalidate),
    .invalidate_done       (invalidate_done),
    .lane_invalidate       (lane_invalidate),
    .lane_invalidate_grant (lane_invalidate_grant),
    .sweep_running         (sweep_running),
    .hit_pulse             (hit_pulse),
    .miss_pulse            (miss_pulse)
  );

  // crossbar and lane edge registers
  wire [3:0]   fill_valid;
  wire [7:0]   fill_kind;
  wire [7:0]   fill_slots;
  wire [31:0]  fill_index;
  wire [511:0] fill_data;
  wire [3:0]   evt_valid;
  wire [3:0]   evt_kind;
  wire [3:0]   evt_slot;
  wire [95:0]  evt_node;
  wire [11:0]  evt_count;
  wire [7:0]   slot_done;
  wire [7:0]   slot_free;
  wire [7:0]   slot_free_seen;
  wire [3:0]   cnt_visit;
  wire [3:0]   cnt_miss;
  wire [3:0]   cnt_entry;
  wire [3:0]   cnt_group;
  wire [3:0]   cnt_credit_error;
  wire [3:0]   cnt_overflow;
  wire [23:0]  lane_pulses;
  wire [3:0]   il_depth;
  wire [15:0]  cfg_il_depth;

  top_xbar u_xbar (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_index     (record_index),
    .record_lanes     (record_lanes),
    .record_slots     (record_slots),
    .replay_valid     (replay_valid),
    .replay_data      (replay_data),
    .replay_index     (replay_index),
    .replay_slot      (replay_slot),
    .word_valid       (word_valid),
    .word_kind        (word_kind),
    .word_slot        (word_slot),
    .word_index       (word_index),
    .word_data        (word_data),
    .word_grant       (word_grant),
    .invalidate_valid (lane_invalidate),
    .invalidate_grant (lane_invalidate_grant),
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
    .event_take       (event_take),
    .event_valid      (event_valid),
    .event_node       (event_node),
    .event_count      (event_count),
    .event_done       (slot_done),
    .slot_free        (slot_free),
    .slot_free_seen   (slot_free_seen),
    .cnt_visit        (cnt_visit),
    .cnt_miss         (cnt_miss),
    .cnt_entry        (cnt_entry),
    .cnt_group        (cnt_group),
    .cnt_credit_error (cnt_credit_error),
    .cnt_overflow     (cnt_overflow),
    .count_pulses     (lane_pulses),
    .il_depth         (il_depth),
    .cfg_il_depth     (cfg_il_depth)
  );

  // request port
  wire fetch_pulse;
  wire group_pulse;
  wire run;

  top_req u_req (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .fetch_valid   (fetch_valid),
    .fetch_entry   (fetch_entry),
    .fetch_node    (fetch_node),
    .fetch_count   (fetch_count),
    .fetch_taken   (fetch_taken),
    .run           (run),
    .echo_seen     (echo_seen),
    .sweep_running (sweep_running),
    .slot_free     (slot_free_seen),
    .slot_done     (slot_done),
    .desc_header   (desc_header),
    .desc_slot     (flit_data[252:250]),
    .slot_asked    (slot_asked),
    .fetch_pulse   (fetch_pulse),
    .group_pulse   (group_pulse)
  );

  // registers and their apb access
  wire        access_valid;
  wire        access_write;
  wire [9:0]  access_address;
  wire [31:0] access_write_data;
  wire [31:0] access_read_data;

  top_apb u_apb (
    .pclk              (pclk),
    .apb_reset_n       (apb_reset_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  top_csr u_csr (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .run               (run),
    .invalidate        (invalidate),
    .invalidate_done   (invalidate_done),
    .il_depth          (il_depth),
    .sweep_running     (sweep_running),
    .echo_seen         (echo_seen),
    .table_full        (table_full),
    .slot_free         (slot_free_seen),
    .entry_busy        (entry_busy),
    .lane_pulses       (lane_pulses),
    .error_entry       (error_entry),
    .error_slot        (error_slot),
    .error_kind        (error_kind),
    .dropped_pulse     (dropped_pulse),
    .hit_pulse         (hit_pulse),
    .miss_pulse        (miss_pulse),
    .fetch_pulse       (fetch_pulse),
    .response_pulse    (response_pulse),
    .descriptor_pulse  (descriptor_pulse),
    .group_pulse       (group_pulse)
  );

  // lanes, north to south
  wire [3:0]   il_valid;
  wire [511:0] il_data;
  wire [3:0]   il_credit = {il3_credit, il2_credit, il1_credit, il0_credit};

  assign il0_valid = il_valid[0];
  assign il1_valid = il_valid[1];
  assign il2_valid = il_valid[2];
  assign il3_valid = il_valid[3];
  assign il0_data = il_data[127:0];
  assign il1_data = il_data[255:128];
  assign il2_data = il_data[383:256];
  assign il3_data = il_data[511:384];

  // the top's own chains are stitched after placement
  assign scan_out[3:0] = 4'd0;

  wfe_lane u_lane0 (
    .clk              (clk),
    .rst_n            (lane_reset_n[0]),
    .fill_valid       (fill_valid[0]),
    .fill_kind        (fill_kind[1:0]),
    .fill_slots       (fill_slots[1:0]),
    .fill_index       (fill_index[7:0]),
    .fill_data        (fill_data[127:0]),
    .evt_valid        (evt_valid[0]),
    .evt_kind         (evt_kind[0]),
    .evt_slot         (evt_slot[0]),
    .evt_node         (evt_node[23:0]),
    .evt_count        (evt_count[2:0]),
    .slot_free        (slot_free[1:0]),
    .cfg_il_depth     (cfg_il_depth[3:0]),
    .cnt_visit        (cnt_visit[0]),
    .cnt_miss         (cnt_miss[0]),
    .cnt_entry        (cnt_entry[0]),
    .cnt_group        (cnt_group[0]),
    .cnt_credit_error (cnt_credit_error[0]),
    .cnt_overflow     (cnt_overflow[0]),
    .il_valid         (il_valid[0]),
    .il_data          (il_data[127:0]),
    .il_credit        (il_credit[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  wfe_lane u_lane1 (
    .clk              (clk),
    .rst_n            (lane_reset_n[1]),
    .fill_valid       (fill_valid[1]),
    .fill_kind        (fill_kind[3:2]),
    .fill_slots       (fill_slots[3:2]),
    .fill_index       (fill_index[15:8]),
    .fill_data        (fill_data[255:128]),
    .evt_valid        (evt_valid[1]),
    .evt_kind         (evt_kind[1]),
    .evt_slot         (evt_slot[1]),
    .evt_node         (evt_node[47:24]),
    .evt_count        (evt_count[5:3]),
    .slot_free        (slot_free[3:2]),
    .cfg_il_depth     (cfg_il_depth[7:4]),
    .cnt_visit        (cnt_visit[1]),
    .cnt_miss         (cnt_miss[1]),
    .cnt_entry        (cnt_entry[1]),
    .cnt_group        (cnt_group[1]),
    .cnt_credit_error (cnt_credit_error[1]),
    .cnt_overflow     (cnt_overflow[1]),
    .il_valid         (il_valid[1]),
    .il_data          (il_data[255:128]),
    .il_credit        (il_credit[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  wfe_lane u_lane2 (
    .clk              (clk),
    .rst_n            (lane_reset_n[2]),
    .fill_valid       (fill_valid[2]),
    .fill_kind        (fill_kind[5:4]),
    .fill_slots       (fill_slots[5:4]),
    .fill_index       (fill_index[23:16]),
    .fill_data        (fill_data[383:256]),
    .evt_valid        (evt_valid[2]),
    .evt_kind         (evt_kind[2]),
    .evt_slot         (evt_slot[2]),
    .evt_node         (evt_node[71:48]),
    .evt_count        (evt_count[8:6]),
    .slot_free        (slot_free[5:4]),
    .cfg_il_depth     (cfg_il_depth[11:8]),
    .cnt_visit        (cnt_visit[2]),
    .cnt_miss         (cnt_miss[2]),
    .cnt_entry        (cnt_entry[2]),
    .cnt_group        (cnt_group[2]),
    .cnt_credit_error (cnt_credit_error[2]),
    .cnt_overflow     (cnt_overflow[2]),
    .il_valid         (il_valid[2]),
    .il_data          (il_data[383:256]),
    .il_credit        (il_credit[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  wfe_lane u_lane3 (
    .clk              (clk),
    .rst_n            (lane_reset_n[3]),
    .fill_valid       (fill_valid[3]),
    .fill_kind        (fill_kind[7:6]),
    .fill_slots       (fill_slots[7:6]),
    .fill_index       (fill_index[31:24]),
    .fill_data        (fill_data[511:384]),
    .evt_valid        (evt_valid[3]),
    .evt_kind         (evt_kind[3]),
    .evt_slot         (evt_slot[3]),
    .evt_node         (evt_node[95:72]),
    .evt_count        (evt_count[11:9]),
    .slot_free        (slot_free[7:6]),
    .cfg_il_depth     (cfg_il_depth[15:12]),
    .cnt_visit        (cnt_visit[3]),
    .cnt_miss         (cnt_miss[3]),
    .cnt_entry        (cnt_entry[3]),
    .cnt_group        (cnt_group[3]),
    .cnt_credit_error (cnt_credit_error[3]),
    .cnt_overflow     (cnt_overflow[3]),
    .il_valid         (il_valid[3]),
    .il_data          (il_data[511:384]),
    .il_credit        (il_credit[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10])
  );

endmodule
