// One 32 KB slice of the cluster last-level cache, with 8 ways of 64 sets, a way predictor, fill and eviction
// buffers and replay control. A read takes the tags of all ways and the predicted way's line in one request slot, and
// the next cycle is left free for probes, tag writes, line writes and read-outs. A read that hits another way reads
// the line again from the registered hit way.
module llc_slice
  import llc_pkg::*;
#(
  parameter int FB_LINES = 1,
  localparam int FILL_ENTRIES = FB_LINES + 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic [SLICE_W-1:0] slice_id,

  input  logic cl_req_valid,
  input  logic [1:0] cl_req_opcode,
  input  logic [ADDR_W-1:0] cl_req_addr,
  input  logic [SRC_W-1:0] cl_req_src,
  input  logic [ID_W-1:0] cl_req_id,
  input  logic [DATA_W-1:0] cl_req_data,
  input  logic cl_req_last,
  output logic cl_req_crd,

  output logic cl_rsp_req,
  output logic cl_rsp_len,
  input  logic cl_rsp_gnt,
  output logic cl_rsp_valid,
  output logic [2:0] cl_rsp_opcode,
  output logic [SRC_W-1:0] cl_rsp_src,
  output logic [ID_W-1:0] cl_rsp_id,
  output logic [DATA_W-1:0] cl_rsp_data,
  output logic cl_rsp_last,

  output logic fb_req_req,
  output logic fb_req_len,
  input  logic fb_req_gnt,
  output logic fb_req_valid,
  output logic fb_req_opcode,
  output logic [ADDR_W-1:0] fb_req_addr,
  output logic [SLICE_FB_ID_W-1:0] fb_req_id,
  output logic [DATA_W-1:0] fb_req_data,
  output logic fb_req_last,

  input  logic fb_rsp_valid,
  input  logic fb_rsp_opcode,
  input  logic [SLICE_FB_ID_W-1:0] fb_rsp_id,
  input  logic [DATA_W-1:0] fb_rsp_data,
  input  logic fb_rsp_last
);

  localparam int SLICE_LINE_W = TAG_W + SET_W;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Local reset register, so that the reset pin drives one flip-flop
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Initialisation
  logic init_active;
  logic [SET_W-1:0] init_set;

  // Request queue head
  logic head_ready;
  logic [1:0] head_opcode;
  logic [SLICE_LINE_W-1:0] head_line;
  logic [SRC_W-1:0] head_src;
  logic [ID_W-1:0] head_id;
  logic [LINE_W-1:0] head_data;
  logic head_probe;
  logic [SET_W-1:0] head_next_set;

  // Issue
  logic issue_lookup_next;
  logic issue_read_data_next;
  logic issue_read;
  logic issue_write;
  logic issue_config_read;
  logic issue_config_write;
  logic issue_read_data;
  logic [SET_W-1:0] issue_set;
  logic dequeue;
  logic readout_grant;
  logic fill_grant;
  logic parity_grant;
  logic walk_grant;
  logic probe_grant;

  // Predictor and replacement
  logic [WAY_W-1:0] prediction;
  logic head_lookahead;
  logic [WAY_W-1:0] predicted_way;
  logic predicted_by_lookahead;
  logic [WAY_W-1:0] plru_victim;
  logic touch;
  logic [WAY_W-1:0] touch_way;

  // Tag macros
  logic [WAYS-1:0] tag_enable;
  logic tag_write;
  logic [SET_W-1:0] tag_set;
  logic [TAG_ENTRY_W-1:0] tag_write_data;
  logic [WAYS-1:0][TAG_ENTRY_W-1:0] tag_read_data;
  logic tag_write_next;
  logic tag_idle;

  // Tag compare
  logic parity_pending;
  logic [SET_W-1:0] parity_set;
  logic probe_result_valid;
  logic probe_hit;
  logic [WAY_W-1:0] probe_way;
  logic walk_entry_valid;
  logic walk_entry_dirty;
  logic walk_entry_bad;
  logic [TAG_W-1:0] walk_entry_tag;
  logic compare_read;
  logic compare_write;
  logic compare_config_read;
  logic [SLICE_LINE_W-1:0] compare_line;
  logic [SRC_W-1:0] compare_src;
  logic [ID_W-1:0] compare_id;
  logic [1:0] compare_line_register;
  logic [ENTRY_W-1:0] compare_fill_entry;
  logic compare_by_lookahead;
  logic parity_error;
  logic [3:0] parity_count;
  logic lookup_hit;
  logic lookup_miss;
  logic [WAY_W-1:0] hit_way;
  logic hit_dirty;
  logic predicted_hit;
  logic replay;
  logic pass;
  logic [WAY_W-1:0] victim_way;
  logic victim_writeback;
  logic [TAG_W-1:0] victim_tag;

  // Data macros and pipe
  logic [1:0] data_enable;
  logic data_write;
  logic [DATA_ROW_W-1:0] data_row;
  logic [LINE_W-1:0] data_write_data;
  logic [1:0][LINE_W-1:0] data_read_data;
  logic replay_active;
  logic [LINE_W-1:0] read_line;
  logic eviction_load;
  logic [ENTRY_W-1:0] eviction_load_entry;
  logic [2:0][LINE_W-1:0] line_register;
  logic replay_answer;
  logic [SRC_W-1:0] replay_answer_src;
  logic [ID_W-1:0] replay_answer_id;
  logic [1:0] replay_answer_line_register;

  // Fill buffer
  logic fill_request;
  logic [ENTRY_W-1:0] fill_entry;
  logic [WAY_W-1:0] fill_way;
  logic [SLICE_LINE_W-1:0] fill_line;
  logic fill_dirty;
  logic fill_tag_write;
  logic fill_fabric_request;
  logic [ENTRY_W-1:0] fill_fabric_entry;
  logic fill_fabric_push;
  logic fill_answer_request;
  logic [ENTRY_W-1:0] fill_answer_entry;
  logic fill_answer_write;
  logic [SRC_W-1:0] fill_answer_src;
  logic [ID_W-1:0] fill_answer_id;
  logic fill_answer_push;
  logic fill_answer_release;
  logic [ENTRY_W-1:0] fill_answer_release_entry;
  logic [FILL_ENTRIES-1:0] fill_busy;
  logic [FILL_ENTRIES-1:0][SLICE_LINE_W-1:0] fill_buffer_line;
  logic [FILL_ENTRIES-1:0][LINE_W-1:0] fill_buffer_data;
  logic [ENTRY_W-1:0] fill_write_entry;

  // Eviction buffer
  logic eviction_allocate;
  logic eviction_allocate_pass;
  logic [SLICE_LINE_W-1:0] eviction_allocate_line;
  logic [WAY_W-1:0] eviction_allocate_way;
  logic readout_request;
  logic [ENTRY_W-1:0] readout_entry;
  logic [WAY_W-1:0] readout_way;
  logic [SET_W-1:0] readout_set;
  logic eviction_fabric_request;
  logic [ENTRY_W-1:0] eviction_fabric_entry;
  logic eviction_fabric_pass;
  logic [ENTRY_W-1:0] eviction_fabric_fill_entry;
  logic pass_ack_valid;
  logic [ENTRY_W-1:0] pass_ack_entry;
  logic eviction_fabric_push;
  logic [FB_LINES-1:0] eviction_busy;
  logic [FB_LINES-1:0] eviction_read_pending;
  logic [FB_LINES-1:0][SLICE_LINE_W-1:0] eviction_buffer_line;
  logic [FB_LINES-1:0][LINE_W-1:0] eviction_buffer_data;

  // Fabric answers
  logic writeback_sent;
  logic refill_valid;
  logic [ENTRY_W-1:0] refill_entry;
  logic refill_beat;
  logic refill_last;
  logic [DATA_W-1:0] refill_data;
  logic eviction_ack_valid;
  logic [ENTRY_W-1:0] ack_entry;

  // Response queue
  logic answer_room;
  logic line_register_free;
  logic [1:0] line_register_index;
  logic config_answer_push;

  // Configuration and walk
  logic [WAYS-1:0] way_enable;
  logic predict_enable;
  logic parity_inject;
  logic [DATA_W-1:0] config_word;
  logic config_answer_pending;
  logic config_answer_request;
  logic [SRC_W-1:0] config_answer_src;
  logic [ID_W-1:0] config_answer_id;
  logic walk_start;
  logic walk_active;
  logic walk_request;
  logic walk_write;
  logic [WAY_W-1:0] walk_way;
  logic [SET_W-1:0] walk_set;
  logic walk_eviction_allocate;
  logic [SLICE_LINE_W-1:0] walk_eviction_line;
  logic walk_bad_found;

  llc_slice_init u_init (
    .clk        (clk),
    .rst_n      (reset_n),
    .init_active(init_active),
    .init_set   (init_set)
  );

  llc_slice_request_queue u_request_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .cl_req_valid (cl_req_valid),
    .cl_req_opcode(cl_req_opcode),
    .cl_req_addr  (cl_req_addr),
    .cl_req_src   (cl_req_src),
    .cl_req_id    (cl_req_id),
    .cl_req_data  (cl_req_data),
    .cl_req_last  (cl_req_last),
    .cl_req_crd   (cl_req_crd),
    .credit_enable(~init_active),
    .head_ready   (head_ready),
    .head_opcode  (head_opcode),
    .head_line    (head_line),
    .head_src     (head_src),
    .head_id      (head_id),
    .head_data    (head_data),
    .head_probe   (head_probe),
    .head_next_set(head_next_set),
    .dequeue      (dequeue)
  );

  llc_slice_issue #(
    .FB_LINES(FB_LINES)
  ) u_issue (
    .clk                  (clk),
    .rst_n                (reset_n),
    .init_active          (init_active),
    .walk_active          (walk_active),
    .predict_enable       (predict_enable),
    .head_ready           (head_ready),
    .head_opcode          (head_opcode),
    .head_line            (head_line),
    .head_probe           (head_probe),
    .head_lookahead       (head_lookahead),
    .fill_busy            (fill_busy),
    .fill_line            (fill_buffer_line),
    .eviction_busy        (eviction_busy),
    .eviction_line        (eviction_buffer_line),
    .compare_read         (compare_read),
    .compare_write        (compare_write),
    .compare_miss         (lookup_miss),
    .compare_parity_error (parity_error),
    .compare_set          (compare_line[SET_W-1:0]),
    .replay_start         (replay),
    .replay_active        (replay_active),
    .parity_pending       (parity_pending),
    .parity_set           (parity_set),
    .answer_room          (answer_room),
    .line_register_free   (line_register_free),
    .config_answer_pending(config_answer_pending),
    .tag_idle             (tag_idle),
    .tag_write            (tag_write),
    .readout_request      (readout_request),
    .fill_request         (fill_request),
    .fill_tag_write       (fill_tag_write),
    .walk_request         (walk_request),
    .issue_lookup_next    (issue_lookup_next),
    .issue_read_data_next (issue_read_data_next),
    .issue_read           (issue_read),
    .issue_write          (issue_write),
    .issue_config_read    (issue_config_read),
    .issue_config_write   (issue_config_write),
    .issue_read_data      (issue_read_data),
    .issue_set            (issue_set),
    .dequeue              (dequeue),
    .readout_grant        (readout_grant),
    .fill_grant           (fill_grant),
    .parity_grant         (parity_grant),
    .walk_grant           (walk_grant),
    .probe_grant          (probe_grant)
  );

  // Each hit and each allocation makes its way the most recently used. A miss does this at its allocation rather
  // than at its fill, which is the same because its set is held until then.
  assign touch = (compare_read | compare_write) & (lookup_hit | (lookup_miss & ~pass));
  assign touch_way = lookup_hit ? hit_way : victim_way;

  llc_slice_predictor u_predictor (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .head_line             (head_line),
    .head_src              (head_src),
    .head_issue            (dequeue),
    .prediction            (prediction),
    .head_lookahead        (head_lookahead),
    .predicted_way         (predicted_way),
    .predicted_by_lookahead(predicted_by_lookahead),
    .mru_write             (init_active | touch),
    .mru_set               (init_active ? init_set : compare_line[SET_W-1:0]),
    .mru_way               (init_active ? '0 : touch_way),
    .probe_result_valid    (probe_result_valid),
    .probe_hit             (probe_hit),
    .probe_way             (probe_way),
    .tag_write             (tag_write),
    .tag_write_set         (tag_set),
    .tag_write_ways        (tag_enable)
  );

  llc_slice_replacement u_replacement (
    .clk              (clk),
    .rst_n            (reset_n),
    .config_write     (issue_config_write),
    .config_way_enable(head_data[WAYS-1:0]),
    .capture          (issue_read | issue_write),
    .capture_set      (issue_set),
    .victim_way       (plru_victim),
    .touch            (touch),
    .touch_set        (compare_line[SET_W-1:0]),
    .touch_way        (touch_way),
    .clear            (init_active),
    .clear_set        (init_set)
  );

  llc_slice_tag_pipe u_tag_pipe (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .init_active           (init_active),
    .init_set              (init_set),
    .issue_lookup_next     (issue_lookup_next),
    .fill_grant            (fill_grant),
    .fill_tag_write        (fill_tag_write),
    .fill_way              (fill_way),
    .fill_line             (fill_line),
    .fill_dirty            (fill_dirty),
    .parity_grant          (parity_grant),
    .walk_grant            (walk_grant),
    .walk_write            (walk_write),
    .walk_way              (walk_way),
    .walk_set              (walk_set),
    .parity_inject         (parity_inject),
    .tag_write_next        (tag_write_next),
    .tag_idle              (tag_idle),
    .probe_grant           (probe_grant),
    .head_next_set         (head_next_set),
    .issue_read            (issue_read),
    .issue_write           (issue_write),
    .issue_config_read     (issue_config_read),
    .head_line             (head_line),
    .head_src              (head_src),
    .head_id               (head_id),
    .predict_enable        (predict_enable),
    .predicted_way         (predicted_way),
    .predicted_by_lookahead(predicted_by_lookahead),
    .issue_line_register   (line_register_index),
    .issue_fill_entry      (fill_write_entry),
    .plru_victim           (plru_victim),
    .config_write          (issue_config_write),
    .config_way_enable     (head_data[WAYS-1:0]),
    .tag_enable            (tag_enable),
    .tag_write             (tag_write),
    .tag_set               (tag_set),
    .tag_write_data        (tag_write_data),
    .tag_read_data         (tag_read_data),
    .parity_pending        (parity_pending),
    .parity_set            (parity_set),
    .probe_result_valid    (probe_result_valid),
    .probe_hit             (probe_hit),
    .probe_way             (probe_way),
    .walk_entry_valid      (walk_entry_valid),
    .walk_entry_dirty      (walk_entry_dirty),
    .walk_entry_bad        (walk_entry_bad),
    .walk_entry_tag        (walk_entry_tag),
    .compare_read          (compare_read),
    .compare_write         (compare_write),
    .compare_config_read   (compare_config_read),
    .compare_line          (compare_line),
    .compare_src           (compare_src),
    .compare_id            (compare_id),
    .compare_line_register (compare_line_register),
    .compare_fill_entry    (compare_fill_entry),
    .compare_by_lookahead  (compare_by_lookahead),
    .parity_error          (parity_error),
    .parity_count          (parity_count),
    .lookup_hit            (lookup_hit),
    .lookup_miss           (lookup_miss),
    .hit_way               (hit_way),
    .hit_dirty             (hit_dirty),
    .predicted_hit         (predicted_hit),
    .replay                (replay),
    .pass                  (pass),
    .victim_way            (victim_way),
    .victim_writeback      (victim_writeback),
    .victim_tag            (victim_tag)
  );

  // Tag macros, one per way
  llc_sram_tag u_tag_w0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (tag_enable[0]),
    .write     (tag_write),
    .address   (tag_set),
    .write_data(tag_write_data),
    .read_data (tag_read_data[0])
  );

  llc_sram_tag u_tag_w1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (tag_enable[1]),
    .write     (tag_write),
    .address   (tag_set),
    .write_data(tag_write_data),
    .read_data (tag_read_data[1])
  );

  llc_sram_tag u_tag_w2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (tag_enable[2]),
    .write     (tag_write),
    .address   (tag_set),
    .write_data(tag_write_data),
    .read_data (tag_read_data[2])
  );

  llc_sram_tag u_tag_w3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (tag_enable[3]),
    .write     (tag_write),
    .address   (tag_set),
    .write_data(tag_write_data),
    .read_data (tag_read_data[3])
  );

  llc_sram_tag u_tag_w4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (tag_enable[4]),
    .write     (tag_write),
    .address   (tag_set),
    .write_data(tag_write_data),
    .read_data (tag_read_data[4])
  );

  llc_sram_tag u_tag_w5 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (tag_enable[5]),
    .write     (tag_write),
    .address   (tag_set),
    .write_data(tag_write_data),
    .read_data (tag_read_data[5])
  );

  llc_sram_tag u_tag_w6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (tag_enable[6]),
    .write     (tag_write),
    .address   (tag_set),
    .write_data(tag_write_data),
    .read_data (tag_read_data[6])
  );

  llc_sram_tag u_tag_w7 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (tag_enable[7]),
    .write     (tag_write),
    .address   (tag_set),
    .write_data(tag_write_data),
    .read_data (tag_read_data[7])
  );

  llc_slice_data_pipe #(
    .FB_LINES(FB_LINES)
  ) u_data_pipe (
    .clk                        (clk),
    .rst_n                      (reset_n),
    .issue_read_data_next       (issue_read_data_next),
    .prediction                 (prediction),
    .head_set                   (head_line[SET_W-1:0]),
    .issue_read_data            (issue_read_data),
    .issue_config_read          (issue_config_read),
    .issue_line_register        (line_register_index),
    .config_word                (config_word),
    .replay_start               (replay),
    .replay_way                 (hit_way),
    .replay_set                 (compare_line[SET_W-1:0]),
    .replay_line_register       (compare_line_register),
    .replay_src                 (compare_src),
    .replay_id                  (compare_id),
    .replay_active              (replay_active),
    .readout_grant              (readout_grant),
    .readout_way                (readout_way),
    .readout_set                (readout_set),
    .readout_entry              (readout_entry),
    .fill_grant                 (fill_grant),
    .fill_entry                 (fill_entry),
    .fill_way                   (fill_way),
    .fill_set                   (fill_line[SET_W-1:0]),
    .fill_data                  (fill_buffer_data),
    .data_enable                (data_enable),
    .data_write                 (data_write),
    .data_row                   (data_row),
    .data_write_data            (data_write_data),
    .data_read_data             (data_read_data),
    .read_line                  (read_line),
    .eviction_load              (eviction_load),
    .eviction_load_entry        (eviction_load_entry),
    .line_register              (line_register),
    .replay_answer              (replay_answer),
    .replay_answer_src          (replay_answer_src),
    .replay_answer_id           (replay_answer_id),
    .replay_answer_line_register(replay_answer_line_register)
  );

  // Data macros, group g for ways 4g to 4g+3 and lane k for bytes 16k to 16k+15
  llc_sram_data u_data_g0_l0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (data_enable[0]),
    .write     (data_write),
    .address   (data_row),
    .write_data(data_write_data[0*LANE_W +: LANE_W]),
    .read_data (data_read_data[0][0*LANE_W +: LANE_W])
  );

  llc_sram_data u_data_g0_l1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (data_enable[0]),
    .write     (data_write),
    .address   (data_row),
    .write_data(data_write_data[1*LANE_W +: LANE_W]),
    .read_data (data_read_data[0][1*LANE_W +: LANE_W])
  );

  llc_sram_data u_data_g0_l2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (data_enable[0]),
    .write     (data_write),
    .address   (data_row),
    .write_data(data_write_data[2*LANE_W +: LANE_W]),
    .read_data (data_read_data[0][2*LANE_W +: LANE_W])
  );

  llc_sram_data u_data_g0_l3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (data_enable[0]),
    .write     (data_write),
    .address   (data_row),
    .write_data(data_write_data[3*LANE_W +: LANE_W]),
    .read_data (data_read_data[0][3*LANE_W +: LANE_W])
  );

  llc_sram_data u_data_g1_l0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (data_enable[1]),
    .write     (data_write),
    .address   (data_row),
    .write_data(data_write_data[0*LANE_W +: LANE_W]),
    .read_data (data_read_data[1][0*LANE_W +: LANE_W])
  );

  llc_sram_data u_data_g1_l1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (data_enable[1]),
    .write     (data_write),
    .address   (data_row),
    .write_data(data_write_data[1*LANE_W +: LANE_W]),
    .read_data (data_read_data[1][1*LANE_W +: LANE_W])
  );

  llc_sram_data u_data_g1_l2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (data_enable[1]),
    .write     (data_write),
    .address   (data_row),
    .write_data(data_write_data[2*LANE_W +: LANE_W]),
    .read_data (data_read_data[1][2*LANE_W +: LANE_W])
  );

  llc_sram_data u_data_g1_l3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (data_enable[1]),
    .write     (data_write),
    .address   (data_row),
    .write_data(data_write_data[3*LANE_W +: LANE_W]),
    .read_data (data_read_data[1][3*LANE_W +: LANE_W])
  );

  llc_slice_fill_buffer #(
    .FB_LINES(FB_LINES)
  ) u_fill_buffer (
    .clk                  (clk),
    .rst_n                (reset_n),
    .issue_write          (issue_write),
    .issue_line           (head_line),
    .issue_src            (head_src),
    .issue_id             (head_id),
    .issue_data           (head_data),
    .compare_read         (compare_read),
    .compare_write        (compare_write),
    .compare_entry        (compare_fill_entry),
    .compare_line         (compare_line),
    .compare_src          (compare_src),
    .compare_id           (compare_id),
    .parity_error         (parity_error),
    .lookup_hit           (lookup_hit),
    .lookup_miss          (lookup_miss),
    .hit_way              (hit_way),
    .hit_dirty            (hit_dirty),
    .pass                 (pass),
    .victim_way           (victim_way),
    .eviction_read_pending(eviction_read_pending),
    .eviction_line        (eviction_buffer_line),
    .fill_request         (fill_request),
    .fill_entry           (fill_entry),
    .fill_way             (fill_way),
    .fill_line            (fill_line),
    .fill_dirty           (fill_dirty),
    .fill_tag_write       (fill_tag_write),
    .fill_grant           (fill_grant),
    .fabric_request       (fill_fabric_request),
    .fabric_entry         (fill_fabric_entry),
    .fabric_push          (fill_fabric_push),
    .refill_valid         (refill_valid),
    .refill_entry         (refill_entry),
    .refill_beat          (refill_beat),
    .refill_last          (refill_last),
    .refill_data          (refill_data),
    .pass_ack_valid       (pass_ack_valid),
    .pass_ack_entry       (pass_ack_entry),
    .answer_request       (fill_answer_request),
    .answer_entry         (fill_answer_entry),
    .answer_write         (fill_answer_write),
    .answer_src           (fill_answer_src),
    .answer_id            (fill_answer_id),
    .answer_push          (fill_answer_push),
    .answer_release       (fill_answer_release),
    .answer_release_entry (fill_answer_release_entry),
    .busy                 (fill_busy),
    .line                 (fill_buffer_line),
    .data                 (fill_buffer_data),
    .write_entry          (fill_write_entry)
  );

  // Dirty victims, pass-through writes and walk steps share the allocation, since no request issues during a walk
  assign eviction_allocate_pass = compare_write & lookup_miss & pass;
  assign eviction_allocate = ((compare_read | compare_write) & lookup_miss & ~pass & victim_writeback)
                           | eviction_allocate_pass | walk_eviction_allocate;
  always_comb begin
    if (walk_active) begin
      eviction_allocate_line = walk_eviction_line;
    end else if (pass) begin
      eviction_allocate_line = compare_line;
    end else begin
      eviction_allocate_line = {victim_tag, compare_line[SET_W-1:0]};
    end
  end
  assign eviction_allocate_way = walk_active ? walk_way : victim_way;

  llc_slice_eviction_buffer #(
    .FB_LINES(FB_LINES)
  ) u_eviction_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .allocate       (eviction_allocate),
    .allocate_line  (eviction_allocate_line),
    .allocate_way   (eviction_allocate_way),
    .allocate_pass  (eviction_allocate_pass),
    .allocate_fill_entry(compare_fill_entry),
    .readout_request(readout_request),
    .readout_entry  (readout_entry),
    .readout_way    (readout_way),
    .readout_set    (readout_set),
    .readout_grant  (readout_grant),
    .load           (eviction_load),
    .load_entry     (eviction_load_entry),
    .load_data      (read_line),
    .fabric_request (eviction_fabric_request),
    .fabric_entry   (eviction_fabric_entry),
    .fabric_pass    (eviction_fabric_pass),
    .fabric_fill_entry(eviction_fabric_fill_entry),
    .fabric_push    (eviction_fabric_push),
    .ack_valid      (eviction_ack_valid),
    .ack_entry      (ack_entry),
    .pass_ack_valid (pass_ack_valid),
    .pass_ack_entry (pass_ack_entry),
    .busy           (eviction_busy),
    .read_pending   (eviction_read_pending),
    .line           (eviction_buffer_line),
    .data           (eviction_buffer_data)
  );

  llc_slice_fabric_request #(
    .FB_LINES(FB_LINES)
  ) u_fabric_request (
    .clk               (clk),
    .rst_n             (reset_n),
    .slice_id          (slice_id),
    .fill_request      (fill_fabric_request),
    .fill_entry        (fill_fabric_entry),
    .fill_push         (fill_fabric_push),
    .eviction_request  (eviction_fabric_request),
    .eviction_entry    (eviction_fabric_entry),
    .eviction_pass     (eviction_fabric_pass),
    .eviction_fill_entry(eviction_fabric_fill_entry),
    .eviction_push     (eviction_fabric_push),
    .fill_line         (fill_buffer_line[FB_LINES-1:0]),
    .fill_data         (fill_buffer_data),
    .eviction_line     (eviction_buffer_line),
    .eviction_data     (eviction_buffer_data),
    .writeback_sent    (writeback_sent),
    .fb_req_req        (fb_req_req),
    .fb_req_len        (fb_req_len),
    .fb_req_gnt        (fb_req_gnt),
    .fb_req_valid      (fb_req_valid),
    .fb_req_opcode     (fb_req_opcode),
    .fb_req_addr       (fb_req_addr),
    .fb_req_id         (fb_req_id),
    .fb_req_data       (fb_req_data),
    .fb_req_last       (fb_req_last),
    .fb_rsp_valid      (fb_rsp_valid),
    .fb_rsp_opcode     (fb_rsp_opcode),
    .fb_rsp_id         (fb_rsp_id),
    .fb_rsp_data       (fb_rsp_data),
    .fb_rsp_last       (fb_rsp_last),
    .refill_valid      (refill_valid),
    .refill_entry      (refill_entry),
    .refill_beat       (refill_beat),
    .refill_last       (refill_last),
    .refill_data       (refill_data),
    .eviction_ack_valid(eviction_ack_valid),
    .ack_entry         (ack_entry)
  );

  llc_slice_response_queue #(
    .FB_LINES(FB_LINES)
  ) u_response_queue (
    .clk                      (clk),
    .rst_n                    (reset_n),
    .issue_packet             (dequeue),
    .issue_line_register_use  (issue_read | issue_config_read),
    .answer_room              (answer_room),
    .line_register_free       (line_register_free),
    .line_register_index      (line_register_index),
    .compare_read             (compare_read),
    .compare_write            (compare_write),
    .compare_config_read      (compare_config_read),
    .compare_src              (compare_src),
    .compare_id               (compare_id),
    .compare_line_register    (compare_line_register),
    .parity_error             (parity_error),
    .lookup_hit               (lookup_hit),
    .predicted_hit            (predicted_hit),
    .replay_answer            (replay_answer),
    .replay_src               (replay_answer_src),
    .replay_id                (replay_answer_id),
    .replay_line_register     (replay_answer_line_register),
    .fill_answer_request      (fill_answer_request),
    .fill_answer_entry        (fill_answer_entry),
    .fill_answer_write        (fill_answer_write),
    .fill_answer_src          (fill_answer_src),
    .fill_answer_id           (fill_answer_id),
    .fill_answer_push         (fill_answer_push),
    .fill_answer_release      (fill_answer_release),
    .fill_answer_release_entry(fill_answer_release_entry),
    .config_answer_request    (config_answer_request),
    .config_answer_src        (config_answer_src),
    .config_answer_id         (config_answer_id),
    .config_answer_push       (config_answer_push),
    .line_register            (line_register),
    .fill_data                (fill_buffer_data[FB_LINES-1:0]),
    .cl_rsp_req               (cl_rsp_req),
    .cl_rsp_len               (cl_rsp_len),
    .cl_rsp_gnt               (cl_rsp_gnt),
    .cl_rsp_valid             (cl_rsp_valid),
    .cl_rsp_opcode            (cl_rsp_opcode),
    .cl_rsp_src               (cl_rsp_src),
    .cl_rsp_id                (cl_rsp_id),
    .cl_rsp_data              (cl_rsp_data),
    .cl_rsp_last              (cl_rsp_last)
  );

  llc_slice_config u_config (
    .clk                (clk),
    .rst_n              (reset_n),
    .apply              (issue_config_write),
    .apply_data         (head_data[DATA_W-1:0]),
    .apply_src          (head_src),
    .apply_id           (head_id),
    .walk_start         (walk_start),
    .walk_active        (walk_active),
    .eviction_busy      (|eviction_busy),
    .way_enable         (way_enable),
    .predict_enable     (predict_enable),
    .parity_inject      (parity_inject),
    .tag_write          (tag_write_next),
    .count_access       (compare_read | compare_write),
    .count_hit          (lookup_hit),
    .count_lookahead_hit(predicted_hit & compare_by_lookahead),
    .count_mru_hit      (predicted_hit & ~compare_by_lookahead),
    .count_replay       (replay),
    .count_miss         (lookup_miss),
    .count_writeback    (writeback_sent),
    .count_parity       (parity_error ? parity_count : 4'(walk_bad_found)),
    .config_word        (config_word),
    .answer_pending     (config_answer_pending),
    .answer_request     (config_answer_request),
    .answer_src         (config_answer_src),
    .answer_id          (config_answer_id),
    .answer_push        (config_answer_push)
  );

  llc_slice_walk u_walk (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (walk_start),
    .disabled_ways    (~head_data[WAYS-1:0]),
    .active           (walk_active),
    .tag_request      (walk_request),
    .tag_write        (walk_write),
    .way              (walk_way),
    .set              (walk_set),
    .tag_grant        (walk_grant),
    .entry_valid      (walk_entry_valid),
    .entry_dirty      (walk_entry_dirty),
    .entry_bad        (walk_entry_bad),
    .entry_tag        (walk_entry_tag),
    .bad_found        (walk_bad_found),
    .eviction_free    (~(&eviction_busy)),
    .eviction_allocate(walk_eviction_allocate),
    .eviction_line    (walk_eviction_line)
  );

endmodule
