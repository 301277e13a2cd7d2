// Fabric requests. Refill reads of the fill buffer and writebacks of the eviction buffer are requested from the top in
// the order in which they will leave, at most four ahead of their grants. The data of a pass-through writeback comes
// from the write's fill buffer entry. The first beat of the packet at the head waits in the output register, so a
// grant only marks it valid, and a writeback's second beat follows at the next edge. Fabric answers are registered at
// the pins and then handed to the buffers by id.
module llc_slice_fabric_request
  import llc_pkg::*;
#(
  parameter int FB_LINES = 1,
  localparam int FILL_ENTRIES = FB_LINES + 1,
  localparam int SLICE_LINE_W = TAG_W + SET_W
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [SLICE_W-1:0] slice_id,

  // Requests of the buffers
  input  logic fill_request,
  input  logic [ENTRY_W-1:0] fill_entry,
  output logic fill_push,
  input  logic eviction_request,
  input  logic [ENTRY_W-1:0] eviction_entry,
  input  logic eviction_pass,
  input  logic [ENTRY_W-1:0] eviction_fill_entry,
  output logic eviction_push,
  input  logic [FB_LINES-1:0][SLICE_LINE_W-1:0] fill_line,
  input  logic [FILL_ENTRIES-1:0][LINE_W-1:0] fill_data,
  input  logic [FB_LINES-1:0][SLICE_LINE_W-1:0] eviction_line,
  input  logic [FB_LINES-1:0][LINE_W-1:0] eviction_data,
  output logic writeback_sent,

  // Request and grant with the top
  output logic fb_req_req,
  output logic fb_req_len,
  input  logic fb_req_gnt,
  output logic fb_req_valid,
  output logic fb_req_opcode,
  output logic [ADDR_W-1:0] fb_req_addr,
  output logic [SLICE_FB_ID_W-1:0] fb_req_id,
  output logic [DATA_W-1:0] fb_req_data,
  output logic fb_req_last,

  // Fabric answers
  input  logic fb_rsp_valid,
  input  logic fb_rsp_opcode,
  input  logic [SLICE_FB_ID_W-1:0] fb_rsp_id,
  input  logic [DATA_W-1:0] fb_rsp_data,
  input  logic fb_rsp_last,
  output logic refill_valid,
  output logic [ENTRY_W-1:0] refill_entry,
  output logic refill_beat,
  output logic refill_last,
  output logic [DATA_W-1:0] refill_data,
  output logic eviction_ack_valid,
  output logic [ENTRY_W-1:0] ack_entry
);

  localparam int DEPTH = PENDING_PACKETS;

  logic [DEPTH-1:0] queue_eviction;
  logic [DEPTH-1:0][ENTRY_W-1:0] queue_entry;
  logic [DEPTH-1:0] queue_from_fill;
  logic [DEPTH-1:0][ENTRY_W-1:0] queue_data_entry;
  logic [1:0] head_pointer;
  logic [1:0] head;
  logic [1:0] write_pointer;
  logic [2:0] requested;
  logic granted;
  logic push;

  logic head_eviction;
  logic [ENTRY_W-1:0] head_entry;
  logic head_writeback;
  logic head_from_fill;
  logic [ENTRY_W-1:0] head_data_entry;
  logic [SLICE_LINE_W-1:0] head_line;
  logic [SLICE_LINE_W-1:0] head_fill_line;
  logic [SLICE_LINE_W-1:0] head_eviction_line;
  logic [FILL_ENTRIES-1:0][DATA_W-1:0] fill_first_beat;
  logic [FILL_ENTRIES-1:0][DATA_W-1:0] fill_second_beat;
  logic [FB_LINES-1:0][DATA_W-1:0] eviction_first_beat;
  logic [FB_LINES-1:0][DATA_W-1:0] eviction_second_beat;
  logic [DATA_W-1:0] head_fill_beat;
  logic [DATA_W-1:0] head_eviction_beat;
  logic [DATA_W-1:0] head_beat;
  logic [ADDR_W-1:0] head_address;

  logic second_pending;
  logic second_from_fill;
  logic [ENTRY_W-1:0] second_data_entry;
  logic [DATA_W-1:0] second_fill_beat;
  logic [DATA_W-1:0] second_eviction_beat;
  logic [DATA_W-1:0] second_beat;

  logic answer_valid;
  logic answer_opcode;
  logic [SLICE_FB_ID_W-1:0] answer_id;
  logic answer_last;
  logic refill_second;

  // Request pulses, fill buffer first, at most four ahead of the grants
  assign push = (fill_request | eviction_request) & (requested != 3'(DEPTH));
  assign fill_push = push & fill_request;
  assign eviction_push = push & ~fill_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_pointer <= '0;
      requested <= '0;
      granted <= 1'b0;
      fb_req_req <= 1'b0;
      fb_req_len <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      head_pointer <= head;
      granted <= fb_req_gnt;
      requested <= requested + 3'(push) - 3'(granted);
      fb_req_req <= push;
      fb_req_len <= ~fill_request;
    end
  end

  // The kind is reset, so that the output register shows known values before the first request
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        queue_eviction[i] <= 1'b0;
      end else if (push && write_pointer == 2'(i)) begin
        queue_eviction[i] <= ~fill_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == 2'(i)) begin
        queue_entry[i] <= fill_request ? fill_entry : eviction_entry;
        queue_from_fill[i] <= fill_request | eviction_pass;
        queue_data_entry[i] <= fill_request ? fill_entry : (eviction_pass ? eviction_fill_entry : eviction_entry);
      end
    end
  end

  // Packet at the head
  // The head moves one edge after the grant, so the head read adds the registered grant.
  assign head = head_pointer + 2'(granted);

  // A[8:6] is recovered from the tag and the slice index.
  assign head_eviction = queue_eviction[head];
  assign head_entry = queue_entry[head];
  assign head_writeback = head_eviction;
  assign head_from_fill = queue_from_fill[head];
  assign head_data_entry = queue_data_entry[head];

  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_fill_beats
    assign fill_first_beat[e] = fill_data[e][DATA_W-1:0];
    assign fill_second_beat[e] = fill_data[e][LINE_W-1:DATA_W];
  end

  for (genvar e = 0; e < FB_LINES; e++) begin : g_beats
    assign eviction_first_beat[e] = eviction_data[e][DATA_W-1:0];
    assign eviction_second_beat[e] = eviction_data[e][LINE_W-1:DATA_W];
  end

  always_comb begin
    head_fill_line = fill_line[0];
    head_eviction_line = eviction_line[0];
    head_fill_beat = fill_first_beat[0];
    head_eviction_beat = eviction_first_beat[0];
    second_fill_beat = fill_second_beat[0];
    second_eviction_beat = eviction_second_beat[0];
    for (int e = 1; e < FB_LINES; e++) begin
      if (head_entry == ENTRY_W'(e)) begin
        head_fill_line = fill_line[e];
        head_eviction_line = eviction_line[e];
      end
      if (head_data_entry == ENTRY_W'(e)) begin
        head_eviction_beat = eviction_first_beat[e];
      end
      if (second_data_entry == ENTRY_W'(e)) begin
        second_eviction_beat = eviction_second_beat[e];
      end
    end

    // A pass-through write's line can lie in the write entry
    for (int e = 1; e < FILL_ENTRIES; e++) begin
      if (head_data_entry == ENTRY_W'(e)) begin
        head_fill_beat = fill_first_beat[e];
      end
      if (second_data_entry == ENTRY_W'(e)) begin
        second_fill_beat = fill_second_beat[e];
      end
    end
  end

  assign head_line = head_eviction ? head_eviction_line : head_fill_line;
  assign head_beat = head_from_fill ? head_fill_beat : head_eviction_beat;
  assign second_beat = second_from_fill ? second_fill_beat : second_eviction_beat;

  assign head_address[ADDR_W-1:9] = head_line[SLICE_LINE_W-1:SET_W];
  assign head_address[8:6] = slice_id ^ slice_of({head_line[SLICE_LINE_W-1:SET_W], 9'd0});
  assign head_address[SET_W-1:0] = head_line[SET_W-1:0];

  // Output register
  // The head packet's first beat waits in the output register before its grant, so the grant pin drives only valid
  // and the few flip-flops that follow the packet. A writeback's second beat follows from the registered grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_req_valid <= 1'b0;
      second_pending <= 1'b0;
      writeback_sent <= 1'b0;
    end else begin
      fb_req_valid <= fb_req_gnt | second_pending;
      second_pending <= fb_req_gnt & head_writeback;
      writeback_sent <= fb_req_gnt & head_writeback;
    end
  end

  always_ff @(posedge clk) begin
    second_from_fill <= head_from_fill;
    second_data_entry <= head_data_entry;
  end

  always_ff @(posedge clk) begin
    if (second_pending) begin
      fb_req_data <= second_beat;
      fb_req_last <= 1'b1;
    end else begin
      fb_req_opcode <= head_writeback;
      fb_req_addr <= head_address;
      fb_req_id <= {head_eviction, head_entry};
      fb_req_data <= head_writeback ? head_beat : '0;
      fb_req_last <= ~head_writeback;
    end
  end

  // Fabric answers, registered at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= fb_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_opcode <= fb_rsp_opcode;
    answer_id <= fb_rsp_id;
    refill_data <= fb_rsp_data;
    answer_last <= fb_rsp_last;
  end

  // Refill beats come in order and unmixed, so one flag tells the second beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_second <= 1'b0;
    end else if (refill_valid) begin
      refill_second <= ~answer_last;
    end
  end

  assign refill_valid = answer_valid & (answer_opcode == FB_REFILL_DATA) & ~answer_id[ENTRY_W];
  assign refill_entry = answer_id[ENTRY_W-1:0];
  assign refill_beat = refill_second;
  assign refill_last = answer_last;
  assign eviction_ack_valid = answer_valid & (answer_opcode == FB_WRITEBACK_ACK) & answer_id[ENTRY_W];
  assign ack_entry = answer_id[ENTRY_W-1:0];

endmodule
