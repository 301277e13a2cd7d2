// Response queue. Answers are requested from the top in the order in which they will leave, one pulse per packet, and
// the top grants whole packets in that order. The first beat of the packet at the head waits in the output register,
// so a grant only marks it valid at the edge that ends the grant cycle, and a read's second beat follows at the next
// edge. Every issued packet holds one of four answer places until its grant,
// and a read or configuration read also holds a line register, so an answer always has room when it is ready.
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

  localparam int DEPTH = PENDING_PACKETS;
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
  logic [1:0] head_pointer;
  logic [1:0] head;
  logic [1:0] write_pointer;
  logic [2:0] places_used;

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
  logic [DATA_W-1:0] head_register_beat;
  logic [DATA_W-1:0] head_fill_beat;
  logic [DATA_W-1:0] head_beat;
  logic second_pending;
  logic [1:0] register_choice;
  logic [1:0] fill_choice;
  logic [DATA_GROUPS-1:0][LINE_REGISTERS-1:0] second_register_select;
  logic [DATA_GROUPS-1:0][FB_LINES-1:0] second_fill_select;
  logic [DATA_W-1:0] second_beat;

  // Answer places
  assign answer_room = places_used != 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places_used <= '0;
    end else begin
      places_used <= places_used + 3'(issue_packet) - 3'(granted);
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
  assign pipe_push = predicted_hit | parity_error | compare_config_read | replay_answer;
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
      write_pointer <= write_pointer + 2'(push);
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
      end else if (push && write_pointer == 2'(i)) begin
        queue_opcode[i] <= push_opcode;
        queue_len[i] <= push_len;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == 2'(i)) begin
        queue_src[i] <= push_src;
        queue_id[i] <= push_id;
        queue_from[i] <= push_from;
        queue_index[i] <= push_index;
      end
    end
  end

  // Grants, registered for the head pointer and the release of places, line registers and fill entries
  // The head moves one edge after the grant, so the head read adds the registered grant.
  assign head = head_pointer + 2'(granted);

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

  // First beat of the head packet and second beat of the packet being sent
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

  always_comb begin
    head_register_beat = register_first_beat[0];
    head_fill_beat = fill_first_beat[0];
    for (int i = 1; i < LINE_REGISTERS; i++) begin
      if (head_index == 2'(i)) begin
        head_register_beat = register_first_beat[i];
      end
    end
    for (int e = 1; e < FB_LINES; e++) begin
      if (head_index == 2'(e)) begin
        head_fill_beat = fill_first_beat[e];
      end
    end
  end

  assign head_beat = (head_from == FROM_NONE) ? '0 : (head_from == FROM_FILL) ? head_fill_beat : head_register_beat;

  // Second beat
  // The registered grant's index selected the second beat of all 256 bits through one buffer tree of about 770
  // loads, and that path missed setup by 64.7 ps after the ECO (runs r24). The sources of the second beat are
  // therefore chosen a cycle ahead, with the head's index, and each group of 32 data bits has its own registered
  // one-hot copy of the choice. The keep stops synthesis from merging the copies.
  always_comb begin
    register_choice = '0;
    fill_choice = '0;
    for (int i = 1; i < LINE_REGISTERS; i++) begin
      if (head_index == 2'(i)) begin
        register_choice = 2'(i);
      end
    end
    for (int e = 1; e < FB_LINES; e++) begin
      if (head_index == 2'(e)) begin
        fill_choice = 2'(e);
      end
    end
  end

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_second_beat
    (* keep *)
    always_ff @(posedge clk) begin
      for (int i = 0; i < LINE_REGISTERS; i++) begin
        second_register_select[g][i] <= (head_from != FROM_FILL) && (register_choice == 2'(i));
      end
      for (int e = 0; e < FB_LINES; e++) begin
        second_fill_select[g][e] <= (head_from == FROM_FILL) && (fill_choice == 2'(e));
      end
    end

    logic [LINE_REGISTERS-1:0][GROUP_W-1:0] register_part;
    logic [FB_LINES-1:0][GROUP_W-1:0] fill_part;

    for (genvar i = 0; i < LINE_REGISTERS; i++) begin : g_register
      assign register_part[i] = second_register_select[g][i] ? register_second_beat[i][GROUP_W*g +: GROUP_W] : '0;
    end

    for (genvar e = 0; e < FB_LINES; e++) begin : g_fill
      assign fill_part[e] = second_fill_select[g][e] ? fill_second_beat[e][GROUP_W*g +: GROUP_W] : '0;
    end

    always_comb begin
      second_beat[GROUP_W*g +: GROUP_W] = '0;
      for (int i = 0; i < LINE_REGISTERS; i++) begin
        second_beat[GROUP_W*g +: GROUP_W] = second_beat[GROUP_W*g +: GROUP_W] | register_part[i];
      end
      for (int e = 0; e < FB_LINES; e++) begin
        second_beat[GROUP_W*g +: GROUP_W] = second_beat[GROUP_W*g +: GROUP_W] | fill_part[e];
      end
    end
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
    if (second_pending) begin
      cl_rsp_data <= second_beat;
      cl_rsp_last <= 1'b1;
    end else begin
      cl_rsp_opcode <= queue_opcode[head];
      cl_rsp_src <= queue_src[head];
      cl_rsp_id <= queue_id[head];
      cl_rsp_data <= head_beat;
      cl_rsp_last <= ~queue_len[head];
    end
  end

endmodule
