// Tag pipe. It registers the tag operation that the issue stage decides for the next cycle and drives the eight tag
// macros from that register, or from the head read's probe when the register is idle. In the cycle after a read it
// checks the parity of every way and compares the tags. A request's result gives its hit way,
// or its victim among the enabled ways (invalid ways first, then the pseudo-LRU way). A parity error leaves an
// invalidation of the bad entries pending, which takes the next free tag cycle.
module llc_slice_tag_pipe
  import llc_pkg::*;
#(
  localparam int SLICE_LINE_W = TAG_W + SET_W
) (
  input  logic clk,
  input  logic rst_n,

  // Operations decided for the next cycle
  input  logic init_active,
  input  logic [SET_W-1:0] init_set,
  input  logic issue_lookup_next,
  input  logic fill_grant,
  input  logic fill_tag_write,
  input  logic [WAY_W-1:0] fill_way,
  input  logic [SLICE_LINE_W-1:0] fill_line,
  input  logic fill_dirty,
  input  logic parity_grant,
  input  logic walk_grant,
  input  logic walk_write,
  input  logic [WAY_W-1:0] walk_way,
  input  logic [SET_W-1:0] walk_set,
  input  logic parity_inject,
  output logic tag_write_next,
  output logic tag_idle,

  // Probe in this cycle
  input  logic probe_grant,
  input  logic [SET_W-1:0] head_next_set,

  // Request taken at issue
  input  logic issue_read,
  input  logic issue_write,
  input  logic issue_config_read,
  input  logic [SLICE_LINE_W-1:0] head_line,
  input  logic [SRC_W-1:0] head_src,
  input  logic [ID_W-1:0] head_id,
  input  logic predict_enable,
  input  logic [WAY_W-1:0] predicted_way,
  input  logic predicted_by_lookahead,
  input  logic [1:0] issue_line_register,
  input  logic [ENTRY_W-1:0] issue_fill_entry,
  input  logic [WAY_W-1:0] plru_victim,

  // Configuration write
  input  logic config_write,
  input  logic [WAYS-1:0] config_way_enable,

  // Tag macro pins
  output logic [WAYS-1:0] tag_enable,
  output logic tag_write,
  output logic [SET_W-1:0] tag_set,
  output logic [TAG_ENTRY_W-1:0] tag_write_data,
  input  logic [WAYS-1:0][TAG_ENTRY_W-1:0] tag_read_data,

  // Pending parity invalidation
  output logic parity_pending,
  output logic [SET_W-1:0] parity_set,

  // Probe and walk reads
  output logic probe_result_valid,
  output logic probe_hit,
  output logic [WAY_W-1:0] probe_way,
  output logic walk_entry_valid,
  output logic walk_entry_dirty,
  output logic walk_entry_bad,
  output logic [TAG_W-1:0] walk_entry_tag,

  // Request in the compare cycle
  output logic compare_read,
  output logic compare_write,
  output logic compare_config_read,
  output logic [SLICE_LINE_W-1:0] compare_line,
  output logic [SRC_W-1:0] compare_src,
  output logic [ID_W-1:0] compare_id,
  output logic [1:0] compare_line_register,
  output logic [ENTRY_W-1:0] compare_fill_entry,
  output logic compare_by_lookahead,

  // Its result
  output logic parity_error,
  output logic [3:0] parity_count,
  output logic lookup_hit,
  output logic lookup_miss,
  output logic [WAY_W-1:0] hit_way,
  output logic hit_dirty,
  output logic predicted_hit,
  output logic replay,
  output logic pass,
  output logic [WAY_W-1:0] victim_way,
  output logic victim_writeback,
  output logic [TAG_W-1:0] victim_tag
);

  localparam int VALID_BIT = TAG_W;
  localparam int DIRTY_BIT = TAG_W + 1;

  logic request_valid;
  logic request_read;
  logic request_write;
  logic request_data_read;
  logic [WAY_W-1:0] request_predicted_way;

  logic read_request;
  logic read_probe;
  logic [TAG_W-1:0] read_tag;
  logic [WAY_W-1:0] read_walk_way;

  logic [WAYS-1:0] parity_ways;
  logic [WAYS-1:0] fill_way_select;
  logic [WAYS-1:0] walk_way_select;
  logic fill_tag;
  logic [TAG_ENTRY_W-1:0] fill_entry;
  logic [WAYS-1:0] operation_enable;
  logic operation_write;
  logic [SET_W-1:0] operation_set;
  logic [TAG_ENTRY_W-1:0] operation_write_data;
  logic [WAYS-1:0] operation_enable_register;
  logic [SET_W-1:0] operation_set_register;

  logic [TAG_ENTRY_W-1:0] entry;
  logic [WAYS-1:0][TAG_W-1:0] entry_tag;
  logic [WAYS-1:0] entry_bad;
  logic [WAYS-1:0] entry_valid;
  logic [WAYS-1:0] entry_dirty;
  logic [WAYS-1:0] entry_match;
  logic [WAYS-1:0] invalid_enabled;
  logic [WAY_W-1:0] match_way;
  logic [WAY_W-1:0] invalid_way;
  logic lookup;
  logic [WAYS-1:0] way_enable;

  // Operation of the next cycle
  assign fill_tag = fill_grant & fill_tag_write;
  assign fill_way_select = WAYS'(1) << fill_way;
  assign walk_way_select = WAYS'(1) << walk_way;
  assign fill_entry[TAG_W-1:0] = fill_line[SLICE_LINE_W-1:SET_W];
  assign fill_entry[VALID_BIT] = 1'b1;
  assign fill_entry[DIRTY_BIT] = fill_dirty;
  assign fill_entry[TAG_ENTRY_W-1] = ^fill_entry[TAG_ENTRY_W-2:0];

  assign operation_enable = ({WAYS{init_active | issue_lookup_next}})
                          | ({WAYS{fill_tag}} & fill_way_select)
                          | ({WAYS{parity_grant}} & parity_ways)
                          | ({WAYS{walk_grant}} & walk_way_select);
  assign tag_write_next = init_active | fill_tag | parity_grant | (walk_grant & walk_write);

  always_comb begin
    if (init_active) begin
      operation_set = init_set;
    end else if (issue_lookup_next) begin
      operation_set = head_line[SET_W-1:0];
    end else if (fill_tag) begin
      operation_set = fill_line[SET_W-1:0];
    end else if (parity_grant) begin
      operation_set = parity_set;
    end else begin
      operation_set = walk_set;
    end
  end

  // Invalidations write zeros. An injection inverts the parity of the next write.
  always_comb begin
    operation_write_data = fill_tag ? fill_entry : '0;
    operation_write_data[TAG_ENTRY_W-1] = operation_write_data[TAG_ENTRY_W-1] ^ parity_inject;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_enable_register <= '0;
      operation_write <= 1'b0;
      tag_idle <= 1'b1;
    end else begin
      operation_enable_register <= operation_enable;
      operation_write <= tag_write_next;
      tag_idle <= ~(|operation_enable);
    end
  end

  always_ff @(posedge clk) begin
    operation_set_register <= operation_set;
    tag_write_data <= operation_write_data;
  end

  // Tag macro pins, from the register or from the probe
  assign tag_enable = probe_grant ? '1 : operation_enable_register;
  assign tag_set = probe_grant ? head_next_set : operation_set_register;
  assign tag_write = operation_write;

  // Request taken at issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue_read | issue_write | issue_config_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read | issue_write | issue_config_read) begin
      request_read <= issue_read;
      request_write <= issue_write;
      request_data_read <= issue_read & predict_enable;
      request_predicted_way <= predicted_way;
      compare_by_lookahead <= predicted_by_lookahead;
      compare_line <= head_line;
      compare_src <= head_src;
      compare_id <= head_id;
      compare_line_register <= issue_line_register;
      compare_fill_entry <= issue_fill_entry;
    end
  end

  // What the tag outputs hold in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_probe <= 1'b0;
    end else begin
      read_request <= issue_read | issue_write;
      read_probe <= probe_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read | issue_write | probe_grant) begin
      read_tag <= head_line[SLICE_LINE_W-1:SET_W];
    end
  end

  // The walk decides a read one cycle ahead and looks at it two cycles later
  always_ff @(posedge clk) begin
    if (walk_grant) begin
      read_walk_way <= walk_way;
    end
  end

  // Parity and compare of all ways
  for (genvar w = 0; w < WAYS; w++) begin : g_tags
    assign entry_tag[w] = tag_read_data[w][TAG_W-1:0];
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      entry = tag_read_data[w];
      entry_bad[w] = ^entry;
      entry_valid[w] = entry[VALID_BIT];
      entry_dirty[w] = entry[DIRTY_BIT];
      entry_match[w] = entry_valid[w] & ~entry_bad[w] & (entry_tag[w] == read_tag);
    end
  end

  always_comb begin
    match_way = '0;
    invalid_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (entry_match[w]) begin
        match_way = WAY_W'(w);
      end
      if (invalid_enabled[w]) begin
        invalid_way = WAY_W'(w);
      end
    end
  end

  always_comb begin
    parity_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      parity_count = parity_count + 4'(entry_bad[w]);
    end
  end

  // Probe and walk results
  assign probe_result_valid = read_probe;
  assign probe_hit = |entry_match;
  assign probe_way = match_way;
  assign walk_entry_valid = entry_valid[read_walk_way];
  assign walk_entry_dirty = entry_dirty[read_walk_way];
  assign walk_entry_bad = entry_bad[read_walk_way];
  assign walk_entry_tag = entry_tag[read_walk_way];

  // Request result
  assign compare_read = request_valid & request_read;
  assign compare_write = request_valid & request_write;
  assign compare_config_read = request_valid & ~request_read & ~request_write;
  assign lookup = read_request;
  assign parity_error = lookup & (|entry_bad);
  assign lookup_hit = lookup & ~(|entry_bad) & (|entry_match);
  assign lookup_miss = lookup & ~(|entry_bad) & ~(|entry_match);
  assign hit_way = match_way;
  assign hit_dirty = entry_dirty[match_way];
  assign predicted_hit = compare_read & request_data_read & lookup_hit & (match_way == request_predicted_way);
  assign replay = compare_read & lookup_hit & ~predicted_hit;
  assign pass = ~(|way_enable);

  // Own copy of the way-enable mask
  // The compare and the victim tree each keep a copy of u_config.way_enable beside them, written by the same
  // configuration write, because the path from that register across the slice into the eviction buffer was the worst
  // of the r19 slice at sign-off (-182.5 ps, runs r19). The keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_enable <= '1;
    end else if (config_write) begin
      way_enable <= config_way_enable;
    end
  end

  // Victim, an invalid enabled way first, else the pseudo-LRU way
  assign invalid_enabled = ~entry_valid & way_enable;
  assign victim_way = (|invalid_enabled) ? invalid_way : plru_victim;
  assign victim_writeback = entry_valid[victim_way] & entry_dirty[victim_way];
  assign victim_tag = entry_tag[victim_way];

  // Pending parity invalidation
  // A new error can meet the grant of the old one, and then it is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_pending <= 1'b0;
    end else if (parity_error) begin
      parity_pending <= 1'b1;
    end else if (parity_grant) begin
      parity_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (parity_error) begin
      parity_set <= compare_line[SET_W-1:0];
      parity_ways <= entry_bad;
    end
  end

endmodule
