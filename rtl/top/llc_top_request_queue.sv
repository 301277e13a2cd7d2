// Request queue at the middle of the spine
// Every cl_req beat gets its slice before it is registered, from the configuration index or the
// address hash on a first beat and from its packet on a second one. The head of the queue is the
// middle register, which drives the shared bus and holds its slice as a one-hot valid until that
// slice has a credit. A beat goes straight into the head when the queue is empty or the head
// leaves in the same cycle, and otherwise waits in the entries behind it in cl_req order.
module llc_top_request_queue
  import llc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic credit_release,

  input  logic cl_req_valid,
  input  logic [1:0] cl_req_opcode,
  input  logic [ADDR_W-1:0] cl_req_addr,
  input  logic [SRC_W-1:0] cl_req_src,
  input  logic [ID_W-1:0] cl_req_id,
  input  logic [DATA_W-1:0] cl_req_data,
  input  logic cl_req_last,
  output logic cl_req_crd,

  input  logic [SLICES-1:0] slice_credit,
  output logic [SLICES-1:0] slice_valid,
  output logic [1:0] slice_opcode,
  output logic [ADDR_W-1:0] slice_addr,
  output logic [SRC_W-1:0] slice_src,
  output logic [ID_W-1:0] slice_id,
  output logic [DATA_W-1:0] slice_data,
  output logic slice_last
);

  // A beat's credit is back at the cluster three edges after the cluster drives the beat, and a
  // cluster that registers the pulse before using it sends again one edge later. Four entries,
  // the middle register and three behind it, cover that loop at one beat per cycle.
  localparam int DEPTH = 4;
  localparam int WAITING = DEPTH - 1;
  localparam int POINTER_W = 2;

  // Head register groups: eight of 32 data bits and one of the other fields
  localparam int DATA_GROUPS = 8;
  localparam int GROUP_W = DATA_W / DATA_GROUPS;
  localparam int HEADER = DATA_GROUPS;
  localparam int GROUPS = DATA_GROUPS + 1;

  typedef struct packed {
    logic [1:0] opcode;
    logic [ADDR_W-1:0] addr;
    logic [SRC_W-1:0] src;
    logic [ID_W-1:0] id;
    logic [DATA_W-1:0] data;
    logic last;
  } beat_t;

  logic first_beat;
  logic [SLICE_W-1:0] packet_slice;
  beat_t incoming;
  logic [SLICE_W-1:0] incoming_slice;
  beat_t [WAITING-1:0] entry;
  logic [WAITING-1:0][SLICE_W-1:0] entry_slice;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_next;
  logic [POINTER_W-1:0] write_next;
  logic [POINTER_W-1:0] count;
  logic [POINTER_W-1:0] count_next;
  logic waiting;
  logic [SLICES-1:0] head_slice;
  logic head_leaves;
  logic head_free;
  logic from_entry;
  logic from_cluster;
  logic push;
  logic [SLICES-1:0][CREDIT_W-1:0] credit;
  logic [SLICES-1:0][CREDIT_W-1:0] credit_next;
  logic [SLICES-1:0] credit_ok;
  logic [SLICES-1:0] credit_ok_next;
  beat_t head_entry;
  logic head_busy_next;
  logic [GROUPS-1:0][SLICE_W-1:0] head_code;
  logic [GROUPS-1:0] head_busy;
  logic [GROUPS-1:0] head_load;
  logic [GROUPS-1:0] head_from_entry;

  // Slice of the incoming beat
  always_comb begin
    incoming.opcode = cl_req_opcode;
    incoming.addr = cl_req_addr;
    incoming.src = cl_req_src;
    incoming.id = cl_req_id;
    incoming.data = cl_req_data;
    incoming.last = cl_req_last;
    if (!first_beat) begin
      incoming_slice = packet_slice;
    end else if (cl_req_opcode == CL_CFG_WRITE || cl_req_opcode == CL_CFG_READ) begin
      incoming_slice = cl_req_addr[SLICE_W-1:0];
    end else begin
      incoming_slice = slice_of(cl_req_addr);
    end
  end

  // Second beat follows the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
    end else if (cl_req_valid) begin
      first_beat <= cl_req_last;
    end
  end

  always_ff @(posedge clk) begin
    if (cl_req_valid) begin
      packet_slice <= incoming_slice;
    end
  end

  // Head and send
  // A slice's valid is its bit of the head ANDed with its registered credit flag
  assign slice_valid = head_slice & credit_ok;
  assign head_leaves = (slice_valid != '0);
  assign head_free = (head_slice == '0) || head_leaves;
  assign waiting = (count != '0);
  assign from_entry = head_free && waiting;
  assign from_cluster = head_free && !waiting && cl_req_valid;
  assign push = cl_req_valid && !from_cluster;

  // Waiting entries
  // Every beat is written at the write pointer, which is free while the beat holds its credit,
  // and the pointer moves only when the beat stays
  assign read_next = (read_pointer == POINTER_W'(WAITING - 1)) ? '0 : read_pointer + POINTER_W'(1);
  assign write_next = (write_pointer == POINTER_W'(WAITING - 1)) ? '0 : write_pointer + POINTER_W'(1);

  assign count_next = count + POINTER_W'(push) - POINTER_W'(from_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (from_entry) begin
        read_pointer <= read_next;
      end
      if (push) begin
        write_pointer <= write_next;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cl_req_valid) begin
      entry[write_pointer] <= incoming;
      entry_slice[write_pointer] <= incoming_slice;
    end
  end

  // Middle register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slice <= '0;
    end else if (from_entry) begin
      head_slice <= SLICES'(1) << entry_slice[read_pointer];
    end else if (from_cluster) begin
      head_slice <= SLICES'(1) << incoming_slice;
    end else if (head_leaves) begin
      head_slice <= '0;
    end
  end

  // Head load enables
  // The credit flags reached the load enables of all 300 head registers within their cycle, over 160 um of spine
  // (setup -286.2 ps at global route in the r20 top, runs r20), and once each group loaded from a registered copy
  // of the next head_free, the port's address came through the slice hash and the credit mux into those copies
  // (setup -198.1 ps after the tree, runs r22 and r23). Each group therefore keeps its own copy of the head's slice
  // number and of whether the head holds a beat, and decides head_free itself from them and the registered credit
  // flags. That is the same head_free as the middle register's, a cycle earlier than the copies could give it. The
  // keep stops synthesis from merging the copies.
  assign head_busy_next = from_entry || from_cluster || !head_free;
  assign head_entry = entry[read_pointer];

  for (genvar g = 0; g < GROUPS; g++) begin : g_head_load
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_busy[g] <= 1'b0;
        head_from_entry[g] <= 1'b0;
      end else begin
        head_busy[g] <= head_busy_next;
        head_from_entry[g] <= (count_next != '0);
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (from_entry) begin
        head_code[g] <= entry_slice[read_pointer];
      end else if (from_cluster) begin
        head_code[g] <= incoming_slice;
      end
    end

    assign head_load[g] = !head_busy[g] || credit_ok[head_code[g]];
  end

  // Head registers
  // A free head with nothing waiting takes the cluster's fields even when they are not valid, which is harmless
  // because head_slice is then 0.
  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_head_data
    always_ff @(posedge clk) begin
      if (head_load[g] && head_from_entry[g]) begin
        slice_data[GROUP_W*g +: GROUP_W] <= head_entry.data[GROUP_W*g +: GROUP_W];
      end else if (head_load[g]) begin
        slice_data[GROUP_W*g +: GROUP_W] <= cl_req_data[GROUP_W*g +: GROUP_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load[HEADER] && head_from_entry[HEADER]) begin
      slice_opcode <= head_entry.opcode;
      slice_addr <= head_entry.addr;
      slice_src <= head_entry.src;
      slice_id <= head_entry.id;
      slice_last <= head_entry.last;
    end else if (head_load[HEADER]) begin
      slice_opcode <= cl_req_opcode;
      slice_addr <= cl_req_addr;
      slice_src <= cl_req_src;
      slice_id <= cl_req_id;
      slice_last <= cl_req_last;
    end
  end

  // Slice credits
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      credit_next[k] = credit[k] + CREDIT_W'(slice_credit[k]) - CREDIT_W'(slice_valid[k]);
      credit_ok_next[k] = (credit_next[k] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_ok <= '0;
    end else begin
      credit <= credit_next;
      credit_ok <= credit_ok_next;
    end
  end

  // Cluster credits
  llc_top_credit_return #(
    .DEPTH(DEPTH)
  ) u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .credit_release(credit_release),
    .free(head_leaves),
    .credit(cl_req_crd)
  );

endmodule
