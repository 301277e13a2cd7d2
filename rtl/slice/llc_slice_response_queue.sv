// Response queue. Answers are requested from the top in the order in which they will leave, one pulse per packet, and
// the top grants whole packets in that order. The first beat of the packet at the head waits in the output register,
// so a grant only marks it valid at the edge that ends the grant cycle, and a read's second beat follows at the next
// edge. Every issued packet holds one of the answer places until its grant, three for the requests in flight and one
// for each fill buffer line that a miss can hold, and a read or configuration read also holds a line register, so an
// answer always has room when it is ready.
module llc_slice_response_queue
  import llc_pkg::*;
#(
  parameter int FB_LINES = 1
) (
  input  logic clk,
  input  logic rst_n,

  // Places taken at issue
  input  logic issue_packet,
  input  logic issue_line_register_use,
  output logic answer_room,
  output logic line_register_free,
  output logic [1:0] line_register_index,

  // Answers from the tag compare
  input  logic compare_read,
  input  logic compare_write,
  input  logic compare_config_read,
  input  logic [SRC_W-1:0] compare_src,
  input  logic [ID_W-1:0] compare_id,
  input  logic [1:0] compare_line_register,
  input  logic parity_error,
  input  logic lookup_hit,
  input  logic predicted_hit,

  // Answer of a replay
  input  logic replay_answer,
  input  logic [SRC_W-1:0] replay_src,
  input  logic [ID_W-1:0] replay_id,
  input  logic [1:0] replay_line_register,

  // Answers of the fill buffer
  input  logic fill_answer_request,
  input  logic [ENTRY_W-1:0] fill_answer_entry,
  input  logic fill_answer_write,
  input  logic [SRC_W-1:0] fill_answer_src,
  input  logic [ID_W-1:0] fill_answer_id,
  output logic fill_answer_push,
  output logic fill_answer_release,
  output logic [ENTRY_W-1:0] fill_answer_release_entry,

  // Configuration acknowledge
  input  logic config_answer_request,
  input  logic [SRC_W-1:0] config_answer_src,
  input  logic [ID_W-1:0] config_answer_id,
  output logic config_answer_push,

  // Answer data
  input  logic [2:0][LINE_W-1:0] line_register,
  input  logic [FB_LINES-1:0][LINE_W-1:0] fill_data,

  // Request and grant with the top
  output logic cl_rsp_req,
  output logic cl_rsp_len,
  input  logic cl_rsp_gnt,
  output logic cl_rsp_valid,
  output logic [2:0] cl_rsp_opcode,
  output logic [SRC_W-1:0] cl_rsp_src,
  output logic [ID_W-1:0] cl_rsp_id,
  output logic [DATA_W-1:0] cl_rsp_data,
  output logic cl_rsp_last
);

  localparam int PLACES = FLIGHT_ANSWER_PLACES + FB_LINES;
  localparam int POINTER_W = $clog2(PLACES);
  localparam int DEPTH = 2 ** POINTER_W;
  localparam int PLACES_W = $clog2(PLACES + 1);
  localparam int LINE_REGISTERS = 3;
  localparam int DATA_GROUPS = 8;
  localparam int GROUP_W = DATA_W / DATA_GROUPS;

  // Source of an answer's data
  localparam logic [1:0] FROM_NONE = 2'd0;
  localparam logic [1:0] FROM_LINE_REGISTER = 2'd1;
  localparam logic [1:0] FROM_FILL = 2'd2;

  logic [DEPTH-1:0][2:0] queue_opcode;
  logic [DEPTH-1:0][SRC_W-1:0] queue_src;
  logic [DEPTH-1:0][ID_W-1:0] queue_id;
  logic [DEPTH-1:0] queue_len;
  logic [DEPTH-1:0][1:0] queue_from;
  logic [DEPTH-1:0][1:0] queue_index;
  logic [POINTER_W-1:0] head_pointer;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] write_pointer;
  logic [PLACES_W-1:0] places_used;

  logic write_hit;
  logic pipe_push;
  logic push;
  logic [2:0] push_opcode;
  logic [SRC_W-1:0] push_src;
  logic [ID_W-1:0] push_id;
  logic push_len;
  logic [1:0] push_from;
  logic [1:0] push_index;

  logic granted;
  logic [1:0] granted_from;
  logic [1:0] granted_index;
  logic [LINE_REGISTERS-1:0] line_register_busy;
  logic compare_release;

  logic [1:0] head_from;
  logic [1:0] head_index;
  logic [LINE_REGISTERS-1:0][DATA_W-1:0] register_first_beat;
  logic [LINE_REGISTERS-1:0][DATA_W-1:0] register_second_beat;
  logic [FB_LINES-1:0][DATA_W-1:0] fill_first_beat;
  logic [FB_LINES-1:0][DATA_W-1:0] fill_second_beat;
  logic second_pending;
  localparam int SELECTS = 2 * (LINE_REGISTERS + FB_LINES);
  logic [1:0][POINTER_W-1:0] head_candidate;
  logic [1:0][1:0] from_candidate;
  logic [1:0][1:0] index_candidate;
  logic [SELECTS-1:0] select_idle;
  logic [SELECTS-1:0] select_granted;
  logic [DATA_W-1:0] beat;

  // Answer places
  assign answer_room = places_used != PLACES_W'(PLACES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places_used <= '0;
    end else begin
      places_used <= places_used + PLACES_W'(issue_packet) - PLACES_W'(granted);
    end
  end

  // Line registers, taken at issue and given back by a miss or error, or by the grant
  always_comb begin
    line_register_index = '0;
    for (int i = LINE_REGISTERS - 1; i >= 0; i--) begin
      if (!line_register_busy[i]) begin
        line_register_index = 2'(i);
      end
    end
  end

  assign line_register_free = ~(&line_register_busy);
  assign compare_release = compare_read & ~lookup_hit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINE_REGISTERS; i++) begin
      if (!rst_n) begin
        line_register_busy[i] <= 1'b0;
      end else if (issue_line_register_use && line_register_index == 2'(i)) begin
        line_register_busy[i] <= 1'b1;
      end else if (compare_release && compare_line_register == 2'(i)) begin
        line_register_busy[i] <= 1'b0;
      end else if (granted && granted_from == FROM_LINE_REGISTER && granted_index == 2'(i)) begin
        line_register_busy[i] <= 1'b0;
      end
    end
  end

  // Push
  // Answers from the pipeline have fixed timing and never meet. The others wait for a cycle without one.
  assign write_hit = compare_write & lookup_hit;
  assign pipe_push = predicted_hit | write_hit | parity_error | compare_config_read | replay_answer;
  assign fill_answer_push = fill_answer_request & ~pipe_push;
  assign config_answer_push = config_answer_request & ~pipe_push & ~fill_answer_request;
  assign push = pipe_push | fill_answer_request | config_answer_request;

  always_comb begin
    push_opcode = RSP_CFG_ACK;
    push_src = config_answer_src;
    push_id = config_answer_id;
    push_len = 1'b0;
    push_from = FROM_NONE;
    push_index = '0;
    if (predicted_hit) begin
      push_opcode = RSP_READ_DATA;
      push_src = compare_src;
      push_id = compare_id;
      push_len = 1'b1;
      push_from = FROM_LINE_REGISTER;
      push_index = compare_line_register;
    end else if (write_hit) begin
      push_opcode = RSP_WRITE_ACK;
      push_src = compare_src;
      push_id = compare_id;
    end else if (parity_error) begin
      push_opcode = RSP_ERROR;
      push_src = compare_src;
      push_id = compare_id;
    end else if (compare_config_read) begin
      push_opcode = RSP_CFG_DATA;
      push_src = compare_src;
      push_id = compare_id;
      push_from = FROM_LINE_REGISTER;
      push_index = compare_line_register;
    end else if (replay_answer) begin
      push_opcode = RSP_READ_DATA;
      push_src = replay_src;
      push_id = replay_id;
      push_len = 1'b1;
      push_from = FROM_LINE_REGISTER;
      push_index = replay_line_register;
    end else if (fill_answer_request) begin
      push_opcode = fill_answer_write ? RSP_WRITE_ACK : RSP_READ_DATA;
      push_src = fill_answer_src;
      push_id = fill_answer_id;
      push_len = ~fill_answer_write;
      push_from = fill_answer_write ? FROM_NONE : FROM_FILL;
      push_index = 2'(fill_answer_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      cl_rsp_req <= 1'b0;
      cl_rsp_len <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      cl_rsp_req <= push;
      cl_rsp_len <= push_len;
    end
  end

  // Opcode and length are reset, so that the output register shows known values before the first answer
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        queue_opcode[i] <= '0;
        queue_len[i] <= 1'b0;
      end else if (push && write_pointer == POINTER_W'(i)) begin
        queue_opcode[i] <= push_opcode;
        queue_len[i] <= push_len;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == POINTER_W'(i)) begin
        queue_src[i] <= push_src;
        queue_id[i] <= push_id;
        queue_from[i] <= push_from;
        queue_index[i] <= push_index;
      end
    end
  end

  // Grants, registered for the head pointer and the release of places, line registers and fill entries
  // The head moves one edge after the grant, so the head read adds the registered grant.
  assign head = head_pointer + POINTER_W'(granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      granted <= 1'b0;
    end else begin
      head_pointer <= head;
      granted <= cl_rsp_gnt;
    end
  end

  // Source of the packet in the output register
  always_ff @(posedge clk) begin
    granted_from <= head_from;
    granted_index <= head_index;
  end

  assign fill_answer_release = granted & (granted_from == FROM_FILL);
  assign fill_answer_release_entry = ENTRY_W'(granted_index);

  // Source of the head packet
  assign head_from = queue_from[head];
  assign head_index = queue_index[head];

  for (genvar i = 0; i < LINE_REGISTERS; i++) begin : g_register_beats
    assign register_first_beat[i] = line_register[i][DATA_W-1:0];
    assign register_second_beat[i] = line_register[i][LINE_W-1:DATA_W];
  end

  for (genvar e = 0; e < FB_LINES; e++) begin : g_fill_beats
    assign fill_first_beat[e] = fill_data[e][DATA_W-1:0];
    assign fill_second_beat[e] = fill_data[e][LINE_W-1:DATA_W];
  end

  // Beat selects
  // The output register takes, at every edge, the second beat of the packet being sent while second_pending is set,
  // and else the first beat of the head packet. The head's source and index, read through the head pointer and the
  // registered grant, selected the first beat of all 256 bits through one buffer tree of 113 loads, and that path
  // missed setup by 59.3 ps at SS after the ECO (runs r24); the second beat's select, chosen from the registered
  // grant's index, had missed by 64.7 ps (probe e24). Both selects are therefore decided a cycle ahead, and each
  // group of 32 data bits has its own registered one-hot copy of them, so that the output register's input is an
  // AND-OR of the sources under registered selects.
  // Next cycle: second_pending becomes the grant and the head's length, and the head moves on by the grant. The
  // entry at the next head reads the source pushed at this edge if the push writes that entry. The grant port
  // arrives late (644 ps of budget). Taken in front of the select registers it crossed the strip to them, and
  // missed setup by 52.4 ps at global route (r25), so the selects are registered for both values of the grant, and
  // each group's registered copy of the grant picks one set beside its data bits. The reset does not enter the
  // selects, since its port is later still (707 ps), and in the cycle after the reset cl_rsp_valid is low, so the
  // output register's data is not used.
  for (genvar c = 0; c < 2; c++) begin : g_head_candidate
    assign head_candidate[c] = head + POINTER_W'(c);
    assign from_candidate[c] = (push && write_pointer == head_candidate[c]) ? push_from : queue_from[head_candidate[c]];
    assign index_candidate[c] = (push && write_pointer == head_candidate[c]) ? push_index : queue_index[head_candidate[c]];
  end

  // As before, line register 0 and fill entry 0 also serve an index out of their range, and a source other than none
  // or a fill entry reads a line register
  function automatic logic [SELECTS-1:0] selects(logic [1:0] first_from, logic [1:0] first_index, logic second,
                                                 logic [1:0] second_from, logic [1:0] second_index);
    logic [LINE_REGISTERS-1:0] first_register;
    logic [FB_LINES-1:0] first_fill;
    logic [LINE_REGISTERS-1:0] second_register;
    logic [FB_LINES-1:0] second_fill;
    for (int i = 0; i < LINE_REGISTERS; i++) begin
      first_register[i] = !second && (first_from != FROM_NONE) && (first_from != FROM_FILL) &&
        ((i == 0) ? (first_index == 2'd0 || int'(first_index) >= LINE_REGISTERS) : (first_index == 2'(i)));
      second_register[i] = second && (second_from != FROM_FILL) &&
        ((i == 0) ? (second_index == 2'd0 || int'(second_index) >= LINE_REGISTERS) : (second_index == 2'(i)));
    end
    for (int e = 0; e < FB_LINES; e++) begin
      first_fill[e] = !second && (first_from == FROM_FILL) &&
        ((e == 0) ? (first_index == 2'd0 || int'(first_index) >= FB_LINES) : (first_index == 2'(e)));
      second_fill[e] = second && (second_from == FROM_FILL) &&
        ((e == 0) ? (second_index == 2'd0 || int'(second_index) >= FB_LINES) : (second_index == 2'(e)));
    end
    return {second_fill, second_register, first_fill, first_register};
  endfunction

  assign select_idle = selects(from_candidate[0], index_candidate[0], 1'b0, head_from, head_index);
  assign select_granted = selects(from_candidate[1], index_candidate[1], queue_len[head], head_from, head_index);

  // The keep stops synthesis from merging the copies
  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_beat
    logic [SELECTS-1:0] idle_select;
    logic [SELECTS-1:0] granted_select;
    logic grant_copy;
    logic [SELECTS-1:0] group_select;
    logic [LINE_REGISTERS-1:0] first_register_select;
    logic [FB_LINES-1:0] first_fill_select;
    logic [LINE_REGISTERS-1:0] second_register_select;
    logic [FB_LINES-1:0] second_fill_select;

    (* keep *)
    always_ff @(posedge clk) begin
      idle_select <= select_idle;
      granted_select <= select_granted;
      grant_copy <= cl_rsp_gnt;
    end

    assign group_select = grant_copy ? granted_select : idle_select;
    assign {second_fill_select, second_register_select, first_fill_select, first_register_select} = group_select;

    // Sources by beat
    // The first beat's bits come from the line registers' bits in lanes 0 and 1, the second beat's from lanes 2 and
    // 3. Each bit's terms are gathered by beat, and so by lane, so that one lane's register outputs meet in gates
    // beside their fence and one net a bit leaves it. Paired with the other beat's bit in each term, lane 2's
    // register outputs ran to 421 gates west of its fence, and the router's last violations gathered at that corner
    // of the channel's mouth (260 of 479 after nine rounds, probe r25a).
    logic [LINE_REGISTERS-1:0][GROUP_W-1:0] first_term;
    logic [LINE_REGISTERS-1:0][GROUP_W-1:0] second_term;
    logic [FB_LINES-1:0][GROUP_W-1:0] fill_term;
    logic [GROUP_W-1:0] first_part;
    logic [GROUP_W-1:0] second_part;
    logic [GROUP_W-1:0] fill_part;

    for (genvar i = 0; i < LINE_REGISTERS; i++) begin : g_register
      assign first_term[i] = first_register_select[i] ? register_first_beat[i][GROUP_W*g +: GROUP_W] : '0;
      assign second_term[i] = second_register_select[i] ? register_second_beat[i][GROUP_W*g +: GROUP_W] : '0;
    end

    for (genvar e = 0; e < FB_LINES; e++) begin : g_fill
      assign fill_term[e] = (first_fill_select[e] ? fill_first_beat[e][GROUP_W*g +: GROUP_W] : '0) |
        (second_fill_select[e] ? fill_second_beat[e][GROUP_W*g +: GROUP_W] : '0);
    end

    always_comb begin
      first_part = '0;
      second_part = '0;
      fill_part = '0;
      for (int i = 0; i < LINE_REGISTERS; i++) begin
        first_part = first_part | first_term[i];
        second_part = second_part | second_term[i];
      end
      for (int e = 0; e < FB_LINES; e++) begin
        fill_part = fill_part | fill_term[e];
      end
    end

    assign beat[GROUP_W*g +: GROUP_W] = first_part | second_part | fill_part;
  end

  // Output register
  // The head packet's first beat waits in the output register before its grant, so the grant pin drives only valid
  // and the few flip-flops that follow the packet. A read's second beat follows from the registered grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_rsp_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      cl_rsp_valid <= cl_rsp_gnt | second_pending;
      second_pending <= cl_rsp_gnt & queue_len[head];
    end
  end

  always_ff @(posedge clk) begin
    cl_rsp_data <= beat;
    if (second_pending) begin
      cl_rsp_last <= 1'b1;
    end else begin
      cl_rsp_opcode <= queue_opcode[head];
      cl_rsp_src <= queue_src[head];
      cl_rsp_id <= queue_id[head];
      cl_rsp_last <= ~queue_len[head];
    end
  end

endmodule
