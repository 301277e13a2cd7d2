// Fill buffer. An entry is taken by a write at issue, with its data, or by a read that misses at the tag compare. A
// miss then sends its refill read, writes its line and tag into the arrays once the victim has been read out, and
// asks for its answer. A write hit is answered from its compare and only writes its line and tag. A pass-through
// write keeps its data here while an eviction buffer entry sends it, and waits for that entry's acknowledge. The entry
// is free again when all of this is done and a data answer has been granted, so its set stays held until then. Reads
// take only the first FB_LINES entries, and writes take the one entry beyond them first. A write hit holds its entry
// for four cycles, so write hits keep the request rate while the extra entry and one other are free.
module llc_slice_fill_buffer
  import llc_pkg::*;
#(
  parameter int FB_LINES = 1,
  localparam int FILL_ENTRIES = FB_LINES + 1,
  localparam int SLICE_LINE_W = TAG_W + SET_W
) (
  input  logic clk,
  input  logic rst_n,

  // Write at issue
  input  logic issue_write,
  input  logic [SLICE_LINE_W-1:0] issue_line,
  input  logic [SRC_W-1:0] issue_src,
  input  logic [ID_W-1:0] issue_id,
  input  logic [LINE_W-1:0] issue_data,

  // Tag compare result
  input  logic compare_read,
  input  logic compare_write,
  input  logic [ENTRY_W-1:0] compare_entry,
  input  logic [SLICE_LINE_W-1:0] compare_line,
  input  logic [SRC_W-1:0] compare_src,
  input  logic [ID_W-1:0] compare_id,
  input  logic parity_error,
  input  logic lookup_hit,
  input  logic lookup_miss,
  input  logic [WAY_W-1:0] hit_way,
  input  logic hit_dirty,
  input  logic pass,
  input  logic [WAY_W-1:0] victim_way,

  // Victim read-outs still to be made
  input  logic [FB_LINES-1:0] eviction_read_pending,
  input  logic [FB_LINES-1:0][SLICE_LINE_W-1:0] eviction_line,

  // Line and tag write
  output logic fill_request,
  output logic [ENTRY_W-1:0] fill_entry,
  output logic [WAY_W-1:0] fill_way,
  output logic [SLICE_LINE_W-1:0] fill_line,
  output logic fill_dirty,
  output logic fill_tag_write,
  input  logic fill_grant,

  // Fabric requests and answers
  output logic fabric_request,
  output logic [ENTRY_W-1:0] fabric_entry,
  input  logic fabric_push,
  input  logic refill_valid,
  input  logic [ENTRY_W-1:0] refill_entry,
  input  logic refill_beat,
  input  logic refill_last,
  input  logic [DATA_W-1:0] refill_data,
  input  logic pass_ack_valid,
  input  logic [ENTRY_W-1:0] pass_ack_entry,

  // Answers
  output logic answer_request,
  output logic [ENTRY_W-1:0] answer_entry,
  output logic answer_write,
  output logic [SRC_W-1:0] answer_src,
  output logic [ID_W-1:0] answer_id,
  input  logic answer_push,
  input  logic answer_release,
  input  logic [ENTRY_W-1:0] answer_release_entry,

  // State
  output logic [FILL_ENTRIES-1:0] busy,
  output logic [FILL_ENTRIES-1:0][SLICE_LINE_W-1:0] line,
  output logic [FILL_ENTRIES-1:0][LINE_W-1:0] data,
  output logic [ENTRY_W-1:0] write_entry
);

  logic [FILL_ENTRIES-1:0] compare_wait;
  logic [FILL_ENTRIES-1:0] array_pending;
  logic [FILL_ENTRIES-1:0] fabric_pending;
  logic [FILL_ENTRIES-1:0] fabric_wait;
  logic [FILL_ENTRIES-1:0] answer_pending;
  logic [FILL_ENTRIES-1:0] answer_wait;
  logic [FILL_ENTRIES-1:0] data_valid;
  logic [FILL_ENTRIES-1:0] is_write;
  logic [FILL_ENTRIES-1:0] tag_needed;
  logic [FILL_ENTRIES-1:0][WAY_W-1:0] way;
  logic [FILL_ENTRIES-1:0][SRC_W-1:0] src;
  logic [FILL_ENTRIES-1:0][ID_W-1:0] id;
  logic [FILL_ENTRIES-1:0][DATA_W-1:0] data_low;
  logic [FILL_ENTRIES-1:0][DATA_W-1:0] data_high;
  logic [FILL_ENTRIES-1:0][SET_W-1:0] entry_set;
  logic [FB_LINES-1:0][SET_W-1:0] victim_set;

  logic [FILL_ENTRIES-1:0] victim_wait;
  logic [FILL_ENTRIES-1:0] fill_ready;
  logic [FILL_ENTRIES-1:0] answer_ready;
  logic allocate_read;
  logic [ENTRY_W-1:0] read_entry;

  assign busy = compare_wait | array_pending | fabric_pending | fabric_wait | answer_pending | answer_wait;
  assign allocate_read = compare_read & lookup_miss;

  // Entry state
  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!rst_n) begin
        compare_wait[e] <= 1'b0;
        array_pending[e] <= 1'b0;
        fabric_pending[e] <= 1'b0;
        fabric_wait[e] <= 1'b0;
        answer_pending[e] <= 1'b0;
        answer_wait[e] <= 1'b0;
      end else begin

        // Taken by a write at issue, resolved at its compare
        // A hit's acknowledge leaves from the compare
        if (issue_write && write_entry == ENTRY_W'(e)) begin
          compare_wait[e] <= 1'b1;
          answer_pending[e] <= 1'b1;
        end
        if (compare_write && compare_entry == ENTRY_W'(e)) begin
          compare_wait[e] <= 1'b0;
          array_pending[e] <= ~parity_error & ~(lookup_miss & pass);
          fabric_wait[e] <= lookup_miss & pass;
          answer_pending[e] <= ~parity_error & ~lookup_hit;
        end

        // Taken by a read miss at its compare
        if (allocate_read && read_entry == ENTRY_W'(e) && e < FB_LINES) begin
          array_pending[e] <= ~pass;
          fabric_pending[e] <= 1'b1;
          answer_pending[e] <= 1'b1;
        end

        // Progress
        if (fill_grant && fill_entry == ENTRY_W'(e)) begin
          array_pending[e] <= 1'b0;
        end
        if (fabric_push && fabric_entry == ENTRY_W'(e)) begin
          fabric_pending[e] <= 1'b0;
          fabric_wait[e] <= 1'b1;
        end
        if ((refill_valid && refill_last && refill_entry == ENTRY_W'(e) && e < FB_LINES)
            || (pass_ack_valid && pass_ack_entry == ENTRY_W'(e))) begin
          fabric_wait[e] <= 1'b0;
        end
        if (answer_push && answer_entry == ENTRY_W'(e)) begin
          answer_pending[e] <= 1'b0;
          answer_wait[e] <= ~is_write[e];
        end
        if (answer_release && answer_release_entry == ENTRY_W'(e)) begin
          answer_wait[e] <= 1'b0;
        end
      end
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (issue_write && write_entry == ENTRY_W'(e)) begin
        is_write[e] <= 1'b1;
        line[e] <= issue_line;
        src[e] <= issue_src;
        id[e] <= issue_id;
        data_valid[e] <= 1'b1;
      end
      if (allocate_read && read_entry == ENTRY_W'(e) && e < FB_LINES) begin
        is_write[e] <= 1'b0;
        line[e] <= compare_line;
        src[e] <= compare_src;
        id[e] <= compare_id;
        data_valid[e] <= 1'b0;
        way[e] <= victim_way;
        tag_needed[e] <= 1'b1;
      end
      if (compare_write && compare_entry == ENTRY_W'(e)) begin
        way[e] <= lookup_hit ? hit_way : victim_way;
        tag_needed[e] <= ~(lookup_hit & hit_dirty);
      end
      if (refill_valid && refill_last && refill_entry == ENTRY_W'(e) && e < FB_LINES) begin
        data_valid[e] <= 1'b1;
      end
    end
  end

  // Line data, from the write beats at issue or from refill beats
  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (issue_write && write_entry == ENTRY_W'(e)) begin
        data_low[e] <= issue_data[DATA_W-1:0];
        data_high[e] <= issue_data[LINE_W-1:DATA_W];
      end else if (refill_valid && refill_entry == ENTRY_W'(e) && e < FB_LINES) begin
        if (refill_beat) begin
          data_high[e] <= refill_data;
        end else begin
          data_low[e] <= refill_data;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      data[e] = {data_high[e], data_low[e]};
    end
  end

  // Requests, lowest entry first
  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_sets
    assign entry_set[e] = line[e][SET_W-1:0];
  end

  for (genvar v = 0; v < FB_LINES; v++) begin : g_victim_sets
    assign victim_set[v] = eviction_line[v][SET_W-1:0];
  end

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      victim_wait[e] = 1'b0;
      for (int v = 0; v < FB_LINES; v++) begin
        if (eviction_read_pending[v] && victim_set[v] == entry_set[e]) begin
          victim_wait[e] = 1'b1;
        end
      end
      fill_ready[e] = array_pending[e] & data_valid[e] & ~victim_wait[e];
      answer_ready[e] = answer_pending[e] & ~compare_wait[e] & ~fabric_pending[e] & ~fabric_wait[e]
                      & (is_write[e] ? ~array_pending[e] : data_valid[e]);
    end
  end

  always_comb begin
    read_entry = '0;
    write_entry = '0;
    fill_entry = '0;
    fabric_entry = '0;
    answer_entry = '0;
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!busy[e]) begin
        write_entry = ENTRY_W'(e);
      end
    end
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e] && e < FB_LINES) begin
        read_entry = ENTRY_W'(e);
      end
      if (fill_ready[e]) begin
        fill_entry = ENTRY_W'(e);
      end
      if (fabric_pending[e]) begin
        fabric_entry = ENTRY_W'(e);
      end
      if (answer_ready[e]) begin
        answer_entry = ENTRY_W'(e);
      end
    end
  end

  assign fill_request = |fill_ready;
  assign fabric_request = |fabric_pending;
  assign answer_request = |answer_ready;

  // Fields of the chosen entries
  always_comb begin
    fill_way = '0;
    fill_line = '0;
    fill_dirty = 1'b0;
    fill_tag_write = 1'b0;
    answer_write = 1'b0;
    answer_src = '0;
    answer_id = '0;
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (fill_entry == ENTRY_W'(e)) begin
        fill_way = way[e];
        fill_line = line[e];
        fill_dirty = is_write[e];
        fill_tag_write = tag_needed[e];
      end
      if (answer_entry == ENTRY_W'(e)) begin
        answer_write = is_write[e];
        answer_src = src[e];
        answer_id = id[e];
      end
    end
  end

endmodule
