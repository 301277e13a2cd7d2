// Request queue of six beat entries, written straight from the pins. The entry after the last beat is free, so it
// takes the pins in every cycle and keeps them when valid was high, which is seen one edge later from a registered
// copy of valid. Pointers and count follow that registered valid too, so no request pin drives more than a flip-flop
// input mux. A packet can leave once its last beat is in, and leaves whole. Each freed entry returns one credit pulse,
// from the end of the tag initialisation on.
module llc_slice_request_queue
  import llc_pkg::*;
#(
  localparam int SLICE_LINE_W = TAG_W + SET_W
) (
  input  logic clk,
  input  logic rst_n,

  input  logic cl_req_valid,
  input  logic [1:0] cl_req_opcode,
  input  logic [ADDR_W-1:0] cl_req_addr,
  input  logic [SRC_W-1:0] cl_req_src,
  input  logic [ID_W-1:0] cl_req_id,
  input  logic [DATA_W-1:0] cl_req_data,
  input  logic cl_req_last,
  output logic cl_req_crd,

  input  logic credit_enable,

  output logic head_ready,
  output logic [1:0] head_opcode,
  output logic [SLICE_LINE_W-1:0] head_line,
  output logic [SRC_W-1:0] head_src,
  output logic [ID_W-1:0] head_id,
  output logic [LINE_W-1:0] head_data,
  output logic head_probe,
  output logic [SET_W-1:0] head_next_set,
  input  logic dequeue
);

  // The credit loop with the top takes six cycles from a beat's arrival to the beat sent on its returned credit, so
  // six entries carry a beat in every cycle, as a write stream needs.
  localparam int DEPTH = 6;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int DATA_GROUPS = 8;
  localparam int GROUP_W = DATA_W / DATA_GROUPS;

  logic [DEPTH-1:0][1:0] entry_opcode;
  logic [DEPTH-1:0][SLICE_LINE_W-1:0] entry_line;
  logic [DEPTH-1:0][SRC_W-1:0] entry_src;
  logic [DEPTH-1:0][ID_W-1:0] entry_id;
  logic [DEPTH-1:0][DATA_W-1:0] entry_data;
  logic [DEPTH-1:0] entry_last;

  logic arrived;
  logic [POINTER_W-1:0] head_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] free_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] filled;
  logic [1:0] freed;
  logic [COUNT_W-1:0] credit_pending;
  logic credit_pulse;
  logic [POINTER_W-1:0] next_head;
  logic [DEPTH-1:0] field_select;

  // Beat taken at the last edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= cl_req_valid;
    end
  end

  // Pointer arithmetic modulo the depth
  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer, input logic [1:0] step);
    logic [POINTER_W:0] sum;
    sum = (POINTER_W + 1)'(pointer) + (POINTER_W + 1)'(step);
    advance = (sum >= (POINTER_W + 1)'(DEPTH)) ? POINTER_W'(sum - (POINTER_W + 1)'(DEPTH)) : POINTER_W'(sum);
  endfunction

  assign free_pointer = advance(write_pointer, 2'(arrived));
  assign filled = count + COUNT_W'(arrived);

  // Entry writes
  // A[8:6] is not kept, because it follows from the tag and the slice index.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (filled != COUNT_W'(DEPTH) && free_pointer == POINTER_W'(i)) begin
        entry_opcode[i] <= cl_req_opcode;
        entry_line[i] <= {cl_req_addr[ADDR_W-1:9], cl_req_addr[SET_W-1:0]};
        entry_src[i] <= cl_req_src;
        entry_id[i] <= cl_req_id;
        entry_data[i] <= cl_req_data;
        entry_last[i] <= cl_req_last;
      end
    end
  end

  // Head packet, and the probe of a read's next set (none at the last set)
  // The head's fields and beats are read through registered one-hot selects, which follow the head pointer: one set
  // for the fields, and for each group of 32 data bits its own pair for the head's beat and the next one, so that
  // each output bit is an AND-OR of the entries under selects beside it. Read through the head pointer, the select
  // tree of 1,536 loads put 170 ps between the pointer and the fill buffer's data, and its field reads led the
  // slice's worst path at global route, into a clock gate's enable (-158.5 ps, runs r31). The keep stops synthesis
  // from merging the copies.
  function automatic logic [DEPTH-1:0] one_hot(input logic [POINTER_W-1:0] pointer);
    for (int i = 0; i < DEPTH; i++) begin
      one_hot[i] = pointer == POINTER_W'(i);
    end
  endfunction

  (* keep *)
  always_ff @(posedge clk) begin
    field_select <= one_hot(rst_n ? next_head : '0);
  end

  always_comb begin
    head_opcode = '0;
    head_line = '0;
    head_src = '0;
    head_id = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_opcode |= field_select[i] ? entry_opcode[i] : '0;
      head_line |= field_select[i] ? entry_line[i] : '0;
      head_src |= field_select[i] ? entry_src[i] : '0;
      head_id |= field_select[i] ? entry_id[i] : '0;
    end
  end

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_head_group
    logic [DEPTH-1:0] first_select;
    logic [DEPTH-1:0] second_select;

    (* keep *)
    always_ff @(posedge clk) begin
      first_select <= one_hot(rst_n ? next_head : '0);
      second_select <= one_hot(rst_n ? advance(next_head, 2'd1) : POINTER_W'(1));
    end

    always_comb begin
      head_data[GROUP_W*g +: GROUP_W] = '0;
      head_data[DATA_W + GROUP_W*g +: GROUP_W] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_data[GROUP_W*g +: GROUP_W] |= first_select[i] ? entry_data[i][GROUP_W*g +: GROUP_W] : '0;
        head_data[DATA_W + GROUP_W*g +: GROUP_W] |= second_select[i] ? entry_data[i][GROUP_W*g +: GROUP_W] : '0;
      end
    end
  end

  assign head_ready = (filled >= COUNT_W'(2)) | (filled == COUNT_W'(1) & entry_last[head_pointer]);
  assign head_probe = (head_opcode == CL_READ) & ~(&head_line[SET_W-1:0]);
  assign head_next_set = head_line[SET_W-1:0] + 1'b1;

  // Pointers
  always_comb begin
    freed = 2'd0;
    if (dequeue) begin
      freed = entry_last[head_pointer] ? 2'd1 : 2'd2;
    end
  end

  assign next_head = advance(head_pointer, freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      head_pointer <= next_head;
      write_pointer <= free_pointer;
      count <= filled - COUNT_W'(freed);
    end
  end

  // Credit return
  assign credit_pulse = credit_enable & (credit_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= COUNT_W'(DEPTH);
      cl_req_crd <= 1'b0;
    end else begin
      credit_pending <= credit_pending + COUNT_W'(freed) - COUNT_W'(credit_pulse);
      cl_req_crd <= credit_pulse;
    end
  end

endmodule
