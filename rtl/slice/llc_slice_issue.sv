// Issue stage. The head packet of the request queue issues when nothing holds it, at most once every two cycles and
// never in the cycle after a replay. In every cycle the stage decides what the tag and data macros do in the next
// cycle, so that their pins are driven from registers: a request, or else the parity invalidation, a victim read-out,
// a line write or a walk step. Only the probe of the head read's next line is decided in its own cycle, when the tag
// macros have nothing else to do, so that a request can probe in the cycle after it arrives.
module llc_slice_issue
  import llc_pkg::*;
#(
  parameter int FB_LINES = 1,
  localparam int FILL_ENTRIES = FB_LINES + 1,
  localparam int SLICE_LINE_W = TAG_W + SET_W
) (
  input  logic clk,
  input  logic rst_n,

  input  logic init_active,
  input  logic walk_active,
  input  logic predict_enable,

  // Head packet
  input  logic head_ready,
  input  logic [1:0] head_opcode,
  input  logic [SLICE_LINE_W-1:0] head_line,
  input  logic head_probe,
  input  logic head_lookahead,

  // State that can hold it
  input  logic [FILL_ENTRIES-1:0] fill_busy,
  input  logic [FILL_ENTRIES-1:0][SLICE_LINE_W-1:0] fill_line,
  input  logic [FB_LINES-1:0] eviction_busy,
  input  logic [FB_LINES-1:0][SLICE_LINE_W-1:0] eviction_line,
  input  logic compare_read,
  input  logic compare_write,
  input  logic compare_miss,
  input  logic compare_parity_error,
  input  logic [SET_W-1:0] compare_set,
  input  logic replay_start,
  input  logic replay_active,
  input  logic parity_pending,
  input  logic [SET_W-1:0] parity_set,
  input  logic answer_room,
  input  logic line_register_free,
  input  logic config_answer_pending,
  input  logic tag_idle,
  input  logic tag_write,

  // Free cycle requests
  input  logic readout_request,
  input  logic fill_request,
  input  logic fill_tag_write,
  input  logic walk_request,

  // Issue in the next cycle
  output logic issue_lookup_next,
  output logic issue_read_data_next,

  // Issue in this cycle
  output logic issue_read,
  output logic issue_write,
  output logic issue_config_read,
  output logic issue_config_write,
  output logic issue_read_data,
  output logic [SET_W-1:0] issue_set,
  output logic dequeue,

  // Free cycle operations for the next cycle, and the probe in this one
  output logic readout_grant,
  output logic fill_grant,
  output logic parity_grant,
  output logic walk_grant,
  output logic probe_grant
);

  logic head_read;
  logic head_write;
  logic head_config_read;
  logic head_config_write;
  logic [SET_W-1:0] head_set;
  logic head_probed;
  logic probe_request;
  logic probe_lost;
  logic probe_done;

  logic [FILL_ENTRIES-1:0][SET_W-1:0] fill_set;
  logic compare_set_match;
  logic other_conflict;
  logic line_conflict;
  logic [2:0] fill_free;
  logic [2:0] write_free;
  logic [2:0] eviction_free;
  logic drained;
  logic slot_free;
  logic common;
  logic config_read_go;
  logic config_write_go;
  logic issue_read_next;
  logic issue_write_next;
  logic issue_config_read_next;
  logic issue_config_write_next;

  assign head_read = head_opcode == CL_READ;
  assign head_write = head_opcode == CL_WRITE;
  assign head_config_read = head_opcode == CL_CFG_READ;
  assign head_config_write = head_opcode == CL_CFG_WRITE;
  assign head_set = head_line[SET_W-1:0];

  // Probe of the head read's next line, in a cycle without another tag operation
  // A tag write in the free cycle goes ahead of the probe. The read then issues without a probe result, so that the
  // write does not cost it a request slot, and its core's look-ahead entry stays as it was.
  assign probe_request = head_ready & head_probe & predict_enable & ~head_probed;
  assign probe_grant = probe_request & tag_idle;
  assign probe_lost = probe_request & tag_write;
  assign probe_done = ~head_probe | ~predict_enable | head_probed | probe_grant | probe_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_probed <= 1'b0;
    end else if (dequeue) begin
      head_probed <= 1'b0;
    end else if (probe_grant) begin
      head_probed <= 1'b1;
    end
  end

  // Holds
  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_fill_sets
    assign fill_set[e] = fill_line[e][SET_W-1:0];
  end

  // The request in its compare cycle writes its set if it is a write, or a read that misses or meets a parity error.
  // A read hit only makes its way the set's MRU way at the end of the cycle, which a head read predicted from the MRU
  // way must see. A read that misses takes a fill buffer entry, and a miss may take an eviction buffer entry, at the
  // end of the cycle. Reads take only the first FB_LINES fill buffer entries, and writes the last entry first.
  always_comb begin
    other_conflict = parity_pending & (parity_set == head_set);
    line_conflict = 1'b0;
    fill_free = '0;
    write_free = '0;
    eviction_free = '0;
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (fill_busy[e] && fill_set[e] == head_set) begin
        other_conflict = 1'b1;
      end
      write_free = write_free + 3'(!fill_busy[e]);
    end
    for (int e = 0; e < FB_LINES; e++) begin
      if (eviction_busy[e] && eviction_line[e] == head_line) begin
        line_conflict = 1'b1;
      end
      fill_free = fill_free + 3'(!fill_busy[e]);
      eviction_free = eviction_free + 3'(!eviction_busy[e]);
    end
  end

  assign compare_set_match = compare_set == head_set;
  assign drained = ~(|fill_busy) & ~(|eviction_busy) & ~compare_read & ~compare_write & ~parity_pending
                 & ~config_answer_pending;

  // Issue decision for the next cycle
  // A configuration write needs a drained slice, so no compare can replay, and its decision leaves the compare out.
  assign slot_free = ~dequeue & ~replay_active;
  assign common = head_ready & ~init_active & ~walk_active & slot_free & answer_room;
  assign config_read_go = head_config_read & line_register_free;
  assign config_write_go = head_config_write & drained;
  assign issue_config_read_next = common & ~replay_start & config_read_go;
  assign issue_config_write_next = common & config_write_go;

  // The compare's miss and parity error come from the tag macros' read through the tag compare and the parity trees,
  // the latest of the decision's inputs. Taken through the holds, the grants and the free cycles, they led the paths
  // into the data macros' enables at global route (-135.2 ps at SS, runs r31). The decision and the free cycle grants
  // are therefore made for each of their four values from the other inputs, and the two results choose among them
  // last. The keep holds the four decisions as nets of their own, so that synthesis leaves the choice last.
  (* keep *) logic [3:0][7:0] decision;

  for (genvar c = 0; c < 4; c++) begin : g_decision
    localparam bit MISS = 1'(c / 2);
    localparam bit PARITY_ERROR = 1'(c % 2);
    logic holds_set;
    logic set_conflict;
    logic fill_room;
    logic write_room;
    logic eviction_room;
    logic read_next;
    logic write_next;
    logic lookup_next;
    logic read_data_next;
    logic tag_free;
    logic data_free;
    logic fill_now;
    logic tag_left;

    assign holds_set = compare_write | (compare_read & (MISS | PARITY_ERROR))
                     | (compare_read & head_read & predict_enable & ~head_lookahead);
    assign set_conflict = (holds_set & compare_set_match) | other_conflict;
    assign fill_room = fill_free > 3'(compare_read & MISS);
    assign write_room = write_free > 3'(compare_read & MISS);
    assign eviction_room = eviction_free > 3'(MISS);
    assign read_next = common & ~replay_start & head_read & probe_done & ~set_conflict & ~line_conflict & fill_room
                     & eviction_room & line_register_free;
    assign write_next = common & ~replay_start & head_write & ~set_conflict & ~line_conflict & write_room
                      & eviction_room;
    assign lookup_next = read_next | write_next;
    assign read_data_next = read_next & predict_enable;

    // Free tag and data cycles of the next cycle
    assign tag_free = ~init_active & ~lookup_next;
    assign data_free = ~replay_start & ~read_data_next & ~issue_config_read_next;
    assign fill_now = fill_request & data_free & ~readout_request & tag_free & ~parity_pending;
    assign tag_left = tag_free & ~parity_pending & ~(fill_now & fill_tag_write);

    assign decision[c] = {read_next, write_next, lookup_next, read_data_next, readout_request & data_free,
                          fill_now, parity_pending & tag_free, walk_request & tag_left};
  end

  assign {issue_read_next, issue_write_next, issue_lookup_next, issue_read_data_next, readout_grant, fill_grant,
          parity_grant, walk_grant} = decision[{compare_miss, compare_parity_error}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_read <= 1'b0;
      issue_write <= 1'b0;
      issue_config_read <= 1'b0;
      issue_config_write <= 1'b0;
      issue_read_data <= 1'b0;
    end else begin
      issue_read <= issue_read_next;
      issue_write <= issue_write_next;
      issue_config_read <= issue_config_read_next;
      issue_config_write <= issue_config_write_next;
      issue_read_data <= issue_read_data_next;
    end
  end

  always_ff @(posedge clk) begin
    issue_set <= head_set;
  end

  assign dequeue = issue_read | issue_write | issue_config_read | issue_config_write;


endmodule
