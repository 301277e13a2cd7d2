// Cluster port model of the testbench, with the request driver, answer checks and scoreboard
module llc_tb_cluster
  import llc_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic cl_req_valid,
  output logic [1:0] cl_req_opcode,
  output logic [33:0] cl_req_addr,
  output logic [1:0] cl_req_src,
  output logic [4:0] cl_req_id,
  output logic [255:0] cl_req_data,
  output logic cl_req_last,
  input  logic cl_req_crd,

  input  logic cl_rsp_valid,
  input  logic [2:0] cl_rsp_opcode,
  input  logic [1:0] cl_rsp_src,
  input  logic [4:0] cl_rsp_id,
  input  logic [255:0] cl_rsp_data,
  input  logic cl_rsp_last,
  output logic cl_rsp_crd
);

  // Outstanding packets by {src, id}
  bit busy [128];
  int unsigned busy_tag [128];
  logic [1:0] busy_opcode [128];
  line_t busy_addr [128];
  line_data_t busy_expected [128];
  bit busy_error [128];
  logic [7:0] busy_way_enable [128];
  bit busy_predict [128];
  bit busy_inject_unknown [128];
  bit busy_pass [128];
  int busy_acknowledged [128];
  int next_id [4];

  longint edge_now = 0;
  int after_reset = -1;
  int low_edges = 0;

  // Request channel
  int request_credits = 0;
  bit second_beat_pending = 0;
  logic [1:0] second_src;
  logic [4:0] second_id;
  line_t second_addr;
  beat_t second_data;

  // Response channel
  int response_credits = 0;
  int response_returnable = 0;
  longint release_due [$];
  bit response_open = 0;
  logic [6:0] response_key;
  longint open_edge;

  initial begin
    cl_req_valid = 1'b0;
    cl_req_opcode = '0;
    cl_req_addr = '0;
    cl_req_src = '0;
    cl_req_id = '0;
    cl_req_data = '0;
    cl_req_last = 1'b0;
    cl_rsp_crd = 1'b0;
    for (int key = 0; key < 128; key++) begin
      busy[key] = 1'b0;
    end
    for (int src = 0; src < 4; src++) begin
      next_id[src] = 0;
    end
  end

  function automatic void drop_everything();
    for (int key = 0; key < 128; key++) begin
      busy[key] = 1'b0;
    end
    outstanding = 0;
    request_credits = 0;
    second_beat_pending = 1'b0;
    response_credits = 0;
    response_returnable = cluster_credit_depth;
    cl_rsp_credits_at_cache = 0;
    release_due.delete();
    response_open = 1'b0;
    cache_request_credits = 0;
    held_request_credits = 0;
    idle_request_credits = -1;
    for (int slice = 0; slice < 8; slice++) begin
      expected_way_enable[slice] = 8'hFF;
      expected_predict[slice] = 1'b1;
      inject_unknown[slice] = 1'b0;
    end
  endfunction

  // Answers
  function automatic void finish_packet(input logic [6:0] key, input beat_t data, input longint first_edge);
    int unsigned tag;
    tag = busy_tag[key];
    answered[tag] = 1'b1;
    answer_edge[tag] = first_edge;
    answer_data[tag] = data;
    busy[key] = 1'b0;
    outstanding--;
  endfunction

  function automatic void check_config_data(input logic [6:0] key, input beat_t data);
    if (data[7:0] !== busy_way_enable[key] || data[8] !== busy_predict[key]) begin
      bench::fail($sformatf("configuration read of slice %0d returns way_enable %h predict_enable %b, expected %h %b",
                            busy_addr[key][2:0], data[7:0], data[8], busy_way_enable[key], busy_predict[key]));
    end
    if (!busy_inject_unknown[key] && data[9] !== 1'b0) begin
      bench::fail($sformatf("configuration read of slice %0d shows parity_inject set", busy_addr[key][2:0]));
    end
    if (data[31:10] !== '0 || data[255:248] !== '0) begin
      bench::fail($sformatf("configuration read of slice %0d has reserved bits set", busy_addr[key][2:0]));
    end
  endfunction

  function automatic void take_response();
    logic [6:0] key;
    logic [2:0] wanted;
    if (cl_rsp_valid !== 1'b1) begin
      if (cl_rsp_valid !== 1'b0) begin
        bench::fail("cl_rsp_valid is unknown");
      end
      return;
    end
    if ($isunknown({cl_rsp_opcode, cl_rsp_src, cl_rsp_id, cl_rsp_data, cl_rsp_last})) begin
      bench::fail("cl_rsp beat has unknown fields");
    end
    if (response_credits <= 0) begin
      bench::fail("cl_rsp beat sent without credit");
    end
    response_credits--;
    release_due.push_back(edge_now + longint'(bench::random_range(0, cluster_credit_delay_max)));
    if (edge_now >= window_start && edge_now < window_end) begin
      window_response_beats++;
    end
    key = {cl_rsp_src, cl_rsp_id};

    // Second beat of read data
    if (response_open) begin
      if (key !== response_key || cl_rsp_opcode !== RSP_READ_DATA) begin
        bench::fail($sformatf("cl_rsp packet of src %0d id %0d interleaved with src %0d id %0d opcode %0d",
                              response_key[6:5], response_key[4:0], cl_rsp_src, cl_rsp_id, cl_rsp_opcode));
      end
      if (cl_rsp_last !== 1'b1) begin
        bench::fail($sformatf("read data of src %0d id %0d has no last flag on beat 1", cl_rsp_src, cl_rsp_id));
      end
      if (cl_rsp_data !== busy_expected[key][511:256]) begin
        bench::fail($sformatf("read of line %h (src %0d id %0d) returns wrong data in beat 1",
                              busy_addr[key], cl_rsp_src, cl_rsp_id));
      end
      response_open = 1'b0;
      finish_packet(key, busy_expected[key][255:0], open_edge);
      return;
    end

    // First beat of a packet
    if (!busy[key]) begin
      bench::fail($sformatf("answer opcode %0d for src %0d id %0d, which has no outstanding request",
                            cl_rsp_opcode, cl_rsp_src, cl_rsp_id));
    end
    case (busy_opcode[key])
      REQ_READ: wanted = RSP_READ_DATA;
      REQ_WRITE: wanted = RSP_WRITE_ACK;
      REQ_CONFIG_WRITE: wanted = RSP_CONFIG_ACK;
      default: wanted = RSP_CONFIG_DATA;
    endcase
    if (busy_error[key]) begin
      wanted = RSP_ERROR;
    end
    if (cl_rsp_opcode !== wanted) begin
      bench::fail($sformatf("request opcode %0d to line %h (src %0d id %0d) answered with opcode %0d, expected %0d",
                            busy_opcode[key], busy_addr[key], cl_rsp_src, cl_rsp_id, cl_rsp_opcode, wanted));
    end
    if (wanted == RSP_READ_DATA) begin
      if (cl_rsp_last !== 1'b0) begin
        bench::fail($sformatf("read data of src %0d id %0d has last set on beat 0", cl_rsp_src, cl_rsp_id));
      end
      if (cl_rsp_data !== busy_expected[key][255:0]) begin
        bench::fail($sformatf("read of line %h (src %0d id %0d) returns wrong data in beat 0",
                              busy_addr[key], cl_rsp_src, cl_rsp_id));
      end
      response_open = 1'b1;
      response_key = key;
      open_edge = edge_now;
      return;
    end
    if (cl_rsp_last !== 1'b1) begin
      bench::fail($sformatf("one-beat answer of src %0d id %0d has no last flag", cl_rsp_src, cl_rsp_id));
    end
    // A pass-through write is acknowledged once the fabric has acknowledged its writeback
    if (wanted == RSP_WRITE_ACK && busy_pass[key]
        && bench::acknowledged_writebacks_of(busy_addr[key]) == busy_acknowledged[key]) begin
      bench::fail($sformatf("pass-through write of line %h (src %0d id %0d) acknowledged before its writeback",
                            busy_addr[key], cl_rsp_src, cl_rsp_id));
    end
    if (wanted == RSP_CONFIG_DATA) begin
      check_config_data(key, cl_rsp_data);
    end else if (cl_rsp_data !== '0) begin
      bench::fail($sformatf("answer opcode %0d of src %0d id %0d carries nonzero data", cl_rsp_opcode, cl_rsp_src,
                            cl_rsp_id));
    end
    finish_packet(key, cl_rsp_data, edge_now);
  endfunction

  // Requests
  function automatic int free_id(input logic [1:0] src);
    int id;
    for (int step = 0; step <= id_high - id_low; step++) begin
      id = id_low + (next_id[src] + step) % (id_high - id_low + 1);
      if (!busy[{src, 5'(id)}]) begin
        next_id[src] = (id - id_low + 1) % (id_high - id_low + 1);
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void register_packet(input packet_t packet, input logic [4:0] id);
    logic [6:0] key;
    int slice;
    key = {packet.src, id};
    busy[key] = 1'b1;
    busy_tag[key] = packet.tag;
    busy_opcode[key] = packet.opcode;
    busy_addr[key] = packet.addr;
    busy_error[key] = packet.expect_error;
    sample_edge[packet.tag] = edge_now + 1;
    outstanding++;
    slice = int'(packet.addr[2:0]);
    case (packet.opcode)
      REQ_READ: begin
        busy_expected[key] = bench::model_value(packet.addr);
      end
      REQ_WRITE: begin
        if (!packet.expect_error) begin
          bench::record_write(packet.addr, packet.data);
        end
        busy_pass[key] = (expected_way_enable[bench::slice_of(packet.addr)] == 8'h00);
        busy_acknowledged[key] = bench::acknowledged_writebacks_of(packet.addr);
      end
      REQ_CONFIG_WRITE: begin
        expected_way_enable[slice] = packet.data[7:0];
        expected_predict[slice] = packet.data[8];
        if (packet.data[9]) begin
          inject_unknown[slice] = 1'b1;
        end
      end
      default: begin
        busy_way_enable[key] = expected_way_enable[slice];
        busy_predict[key] = expected_predict[slice];
        busy_inject_unknown[key] = inject_unknown[slice];
      end
    endcase
  endfunction

  function automatic void count_request_beat();
    if (edge_now + 1 >= window_start && edge_now + 1 < window_end) begin
      window_request_beats++;
    end
  endfunction

  function automatic void drive_request();
    packet_t packet;
    int id;
    cl_req_valid <= 1'b0;
    cl_req_last <= 1'b0;
    if (idle_junk) begin
      cl_req_opcode <= 2'(bench::random_next());
      cl_req_addr <= 34'(bench::random_next());
      cl_req_src <= 2'(bench::random_next());
      cl_req_id <= 5'(bench::random_next());
      cl_req_data <= {4{bench::random_next()}};
    end else begin
      cl_req_opcode <= '0;
      cl_req_addr <= '0;
      cl_req_src <= '0;
      cl_req_id <= '0;
      cl_req_data <= '0;
    end
    if (second_beat_pending) begin
      if (request_credits > 0 && !bench::random_percent(beat_gap_percent)) begin
        cl_req_valid <= 1'b1;
        cl_req_opcode <= REQ_WRITE;
        cl_req_addr <= second_addr;
        cl_req_src <= second_src;
        cl_req_id <= second_id;
        cl_req_data <= second_data;
        cl_req_last <= 1'b1;
        request_credits--;
        second_beat_pending = 1'b0;
        count_request_beat();
      end
      return;
    end
    if (request_queue.size() == 0 || request_credits <= 0) begin
      return;
    end
    if (bench::random_percent(request_gap_percent)) begin
      return;
    end
    packet = request_queue[0];
    id = free_id(packet.src);
    if (id < 0) begin
      return;
    end
    void'(request_queue.pop_front());
    register_packet(packet, 5'(id));
    cl_req_valid <= 1'b1;
    cl_req_opcode <= packet.opcode;
    cl_req_addr <= packet.addr;
    cl_req_src <= packet.src;
    cl_req_id <= 5'(id);
    cl_req_last <= (packet.opcode != REQ_WRITE);
    if (packet.opcode == REQ_WRITE || packet.opcode == REQ_CONFIG_WRITE) begin
      cl_req_data <= packet.data[255:0];
    end
    request_credits--;
    count_request_beat();
    if (packet.opcode == REQ_WRITE) begin
      second_beat_pending = 1'b1;
      second_addr = packet.addr;
      second_src = packet.src;
      second_id = 5'(id);
      second_data = packet.data[511:256];
    end
  endfunction

  // Response credits back to the cache
  function automatic void return_response_credit();
    cl_rsp_crd <= 1'b0;
    while (release_due.size() > 0 && release_due[0] <= edge_now) begin
      void'(release_due.pop_front());
      response_returnable++;
    end
    if (after_reset >= CREDIT_EDGE - 1 && !cluster_credit_hold && response_returnable > 0) begin
      cl_rsp_crd <= 1'b1;
      response_returnable--;
    end
  endfunction

  always @(posedge clk) begin
    edge_now++;
    cluster_edge = edge_now;
    if (rst_n !== 1'b1) begin

      // The partners are in reset with the cache
      if (low_edges >= RESET_PIPELINE) begin
        if (cl_rsp_valid !== 1'b0) begin
          bench::fail("cl_rsp beat while rst_n is low");
        end
        if (cl_req_crd !== 1'b0) begin
          bench::fail("cl_req_crd pulse while rst_n is low");
        end
      end
      // Requests not yet sent are dropped when reset starts
      if (low_edges == 0) begin
        request_queue.delete();
      end
      low_edges++;
      after_reset = -1;
      drop_everything();
      cl_req_valid <= 1'b0;
      cl_req_last <= 1'b0;
      cl_rsp_crd <= 1'b0;
    end else begin
      low_edges = 0;
      after_reset++;
      if (trace && (cl_rsp_valid || cl_req_crd || cl_req_valid)) begin
        $display("%0d cl: edge %0d req %b op %0d src %0d id %0d addr %h last %b crd %b | %s", edge_now, after_reset,
                 cl_req_valid, cl_req_opcode, cl_req_src, cl_req_id, cl_req_addr, cl_req_last, cl_req_crd,
                 $sformatf("rsp %b op %0d src %0d id %0d last %b data %h", cl_rsp_valid, cl_rsp_opcode, cl_rsp_src,
                           cl_rsp_id, cl_rsp_last, cl_rsp_data[31:0]));
      end
      take_response();

      // A pulse sampled now pays for beats from the next edge on
      if (cl_rsp_crd) begin
        response_credits++;
      end

      if (cl_req_crd !== 1'b0) begin
        if (cl_req_crd !== 1'b1) begin
          bench::fail("cl_req_crd is unknown");
        end
        if (after_reset < CREDIT_EDGE) begin
          bench::fail($sformatf("cl_req_crd pulse at edge %0d after reset, before edge %0d", after_reset,
                                CREDIT_EDGE));
        end
        if (cache_request_credits == 0) begin
          first_request_credit_edge = edge_now;
        end
        request_credits++;
        cache_request_credits++;
      end
      return_response_credit();
      drive_request();
      held_request_credits = request_credits;
      cl_rsp_credits_at_cache = response_credits;
    end
  end

endmodule
