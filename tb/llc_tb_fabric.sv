// Fabric port model of the testbench, with the memory image
module llc_tb_fabric
  import llc_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fb_req_valid,
  input  logic fb_req_opcode,
  input  logic [33:0] fb_req_addr,
  input  logic [5:0] fb_req_id,
  input  logic [255:0] fb_req_data,
  input  logic fb_req_last,
  output logic fb_req_crd,

  output logic fb_rsp_valid,
  output logic fb_rsp_opcode,
  output logic [5:0] fb_rsp_id,
  output logic [255:0] fb_rsp_data,
  output logic fb_rsp_last,
  input  logic fb_rsp_crd
);

  typedef struct packed {
    logic opcode;
    logic [5:0] id;
    line_t addr;
    line_data_t data;
    longint due;
  } answer_t;

  answer_t answers [$];
  bit id_busy [64];
  int refill_open [line_t];
  int writeback_open [line_t];

  longint edge_now = 0;
  int after_reset = -1;
  int low_edges = 0;

  // Request channel
  int request_credits = 0;
  int request_returnable = 0;
  longint release_due [$];
  bit writeback_started = 0;
  logic [5:0] writeback_id;
  line_t writeback_addr;
  beat_t writeback_first;

  // Response channel
  int response_credits = 0;
  bit second_beat_pending = 0;
  answer_t current;

  initial begin
    fb_req_crd = 1'b0;
    fb_rsp_valid = 1'b0;
    fb_rsp_opcode = 1'b0;
    fb_rsp_id = '0;
    fb_rsp_data = '0;
    fb_rsp_last = 1'b0;
    for (int id = 0; id < 64; id++) begin
      id_busy[id] = 1'b0;
    end
  end

  function automatic void drop_everything();
    answers.delete();
    for (int id = 0; id < 64; id++) begin
      id_busy[id] = 1'b0;
    end
    refill_open.delete();
    writeback_open.delete();
    fabric_pending = 0;
    request_credits = 0;
    request_returnable = fabric_credit_depth;
    fb_req_credits_at_cache = 0;
    release_due.delete();
    writeback_started = 1'b0;
    response_credits = 0;
    second_beat_pending = 1'b0;
    cache_response_credits = 0;
    held_response_credits = 0;
    idle_response_credits = -1;
  endfunction

  function automatic int open_count(input int table_kind, input line_t line);
    if (table_kind == 0) begin
      return refill_open.exists(line) ? refill_open[line] : 0;
    end
    return writeback_open.exists(line) ? writeback_open[line] : 0;
  endfunction

  function automatic longint answer_due();
    return edge_now + longint'(bench::random_range(fabric_delay_min, fabric_delay_max));
  endfunction

  // Requests from the cache
  function automatic void finish_writeback();
    line_data_t value;
    int slice;
    answer_t answer;
    value = {fb_req_data, writeback_first};
    slice = int'(bench::slice_of(writeback_addr));
    if (open_count(0, writeback_addr) > 0) begin
      bench::fail($sformatf("writeback of line %h while its refill is outstanding", writeback_addr));
    end
    if (open_count(1, writeback_addr) > 0) begin
      bench::fail($sformatf("second writeback of line %h before the first is acknowledged", writeback_addr));
    end
    bench::check_writeback(writeback_addr, value);
    fabric_memory[writeback_addr] = value;
    writeback_count[writeback_addr] = bench::writebacks_of(writeback_addr) + 1;
    writeback_total[slice]++;
    writeback_open[writeback_addr] = 1;
    answer.opcode = 1'b1;
    answer.id = writeback_id;
    answer.addr = writeback_addr;
    answer.data = '0;
    answer.due = answer_due();
    answers.push_back(answer);
  endfunction

  function automatic void take_request();
    answer_t answer;
    int slice;
    if (fb_req_valid !== 1'b1) begin
      if (fb_req_valid !== 1'b0) begin
        bench::fail("fb_req_valid is unknown");
      end
      return;
    end
    if ($isunknown({fb_req_opcode, fb_req_addr, fb_req_id, fb_req_data, fb_req_last})) begin
      bench::fail("fb_req beat has unknown fields");
    end
    if (request_credits <= 0) begin
      bench::fail("fb_req beat sent without credit");
    end
    request_credits--;
    release_due.push_back(edge_now + longint'(bench::random_range(0, fabric_credit_delay_max)));
    fabric_request_beats++;

    // Second beat of a writeback
    if (writeback_started) begin
      if (fb_req_opcode !== 1'b1 || fb_req_id !== writeback_id || fb_req_addr !== writeback_addr) begin
        bench::fail($sformatf("fb_req writeback of line %h id %h interleaved with opcode %0d line %h id %h",
                              writeback_addr, writeback_id, fb_req_opcode, fb_req_addr, fb_req_id));
      end
      if (fb_req_last !== 1'b1) begin
        bench::fail($sformatf("writeback of line %h has no last flag on beat 1", writeback_addr));
      end
      writeback_started = 1'b0;
      finish_writeback();
      return;
    end

    // First beat of a packet
    slice = int'(bench::slice_of(fb_req_addr));
    if (id_busy[fb_req_id]) begin
      bench::fail($sformatf("fabric id %h reused while outstanding (line %h)", fb_req_id, fb_req_addr));
    end
    if (fb_req_id[5:3] !== 3'(slice)) begin
      bench::fail($sformatf("fabric id %h names slice %0d for line %h of slice %0d", fb_req_id, fb_req_id[5:3],
                            fb_req_addr, slice));
    end
    if (fb_req_id[2] !== fb_req_opcode) begin
      bench::fail($sformatf("fabric id %h has kind %0d for opcode %0d", fb_req_id, fb_req_id[2], fb_req_opcode));
    end
    id_busy[fb_req_id] = 1'b1;
    fabric_pending++;
    if (fb_req_opcode == 1'b1) begin
      if (fb_req_last !== 1'b0) begin
        bench::fail($sformatf("writeback of line %h has last set on beat 0", fb_req_addr));
      end
      writeback_started = 1'b1;
      writeback_id = fb_req_id;
      writeback_addr = fb_req_addr;
      writeback_first = fb_req_data;
      return;
    end
    if (fb_req_last !== 1'b1) begin
      bench::fail($sformatf("refill read of line %h has no last flag", fb_req_addr));
    end
    if (fb_req_data !== '0) begin
      bench::fail($sformatf("refill read of line %h carries nonzero data", fb_req_addr));
    end
    if (open_count(1, fb_req_addr) > 0) begin
      bench::fail($sformatf("refill read of line %h while its writeback is unacknowledged", fb_req_addr));
    end
    if (open_count(0, fb_req_addr) > 0) begin
      bench::fail($sformatf("second refill read of line %h while the first is outstanding", fb_req_addr));
    end
    refill_open[fb_req_addr] = 1;
    refill_count[fb_req_addr] = bench::refills_of(fb_req_addr) + 1;
    answer.opcode = 1'b0;
    answer.id = fb_req_id;
    answer.addr = fb_req_addr;
    answer.data = bench::fabric_value(fb_req_addr);
    answer.due = answer_due();
    answers.push_back(answer);
  endfunction

  // Answers to the cache
  function automatic void close_answer(input answer_t answer);
    id_busy[answer.id] = 1'b0;
    if (answer.opcode == 1'b0) begin
      refill_open.delete(answer.addr);
    end else begin
      writeback_open.delete(answer.addr);
      writeback_acknowledged[answer.addr] = bench::acknowledged_writebacks_of(answer.addr) + 1;
    end
    fabric_pending--;
  endfunction

  function automatic void drive_answer();
    int ready [$];
    int pick;
    answer_t answer;
    fb_rsp_valid <= 1'b0;
    fb_rsp_last <= 1'b0;
    if (idle_junk) begin
      fb_rsp_opcode <= 1'(bench::random_next());
      fb_rsp_id <= 6'(bench::random_next());
      fb_rsp_data <= {4{bench::random_next()}};
    end else begin
      fb_rsp_opcode <= 1'b0;
      fb_rsp_id <= '0;
      fb_rsp_data <= '0;
    end
    if (response_credits <= 0 || bench::random_percent(fabric_beat_gap_percent)) begin
      return;
    end
    if (second_beat_pending) begin
      fb_rsp_valid <= 1'b1;
      fb_rsp_opcode <= 1'b0;
      fb_rsp_id <= current.id;
      fb_rsp_data <= current.data[511:256];
      fb_rsp_last <= 1'b1;
      response_credits--;
      second_beat_pending = 1'b0;
      close_answer(current);
      return;
    end
    foreach (answers[index]) begin
      if (answers[index].due <= edge_now && !fabric_hold.exists(answers[index].addr)) begin
        ready.push_back(index);
      end
    end
    if (ready.size() == 0) begin
      return;
    end
    pick = fabric_any_order ? ready[bench::random_below(ready.size())] : ready[0];
    answer = answers[pick];
    answers.delete(pick);
    fb_rsp_valid <= 1'b1;
    fb_rsp_opcode <= answer.opcode;
    fb_rsp_id <= answer.id;
    response_credits--;
    if (answer.opcode == 1'b0) begin
      fb_rsp_data <= answer.data[255:0];
      second_beat_pending = 1'b1;
      current = answer;
    end else begin
      fb_rsp_data <= '0;
      fb_rsp_last <= 1'b1;
      close_answer(answer);
    end
  endfunction

  // Request credits back to the cache
  function automatic void return_request_credit();
    fb_req_crd <= 1'b0;
    while (release_due.size() > 0 && release_due[0] <= edge_now) begin
      void'(release_due.pop_front());
      request_returnable++;
    end
    if (after_reset >= CREDIT_EDGE - 1 && !fabric_credit_hold && request_returnable > 0) begin
      fb_req_crd <= 1'b1;
      request_returnable--;
    end
  endfunction

  always @(posedge clk) begin
    edge_now++;
    if (rst_n !== 1'b1) begin

      // The partners are in reset with the cache
      if (low_edges >= RESET_PIPELINE) begin
        if (fb_req_valid !== 1'b0) begin
          bench::fail("fb_req beat while rst_n is low");
        end
        if (fb_rsp_crd !== 1'b0) begin
          bench::fail("fb_rsp_crd pulse while rst_n is low");
        end
      end
      low_edges++;
      after_reset = -1;
      drop_everything();
      fb_req_crd <= 1'b0;
      fb_rsp_valid <= 1'b0;
      fb_rsp_last <= 1'b0;
    end else begin
      low_edges = 0;
      after_reset++;
      if (trace && (fb_req_valid || fb_rsp_valid)) begin
        $display("%0d fb: req %b op %0d id %h addr %h last %b | rsp %b op %0d id %h last %b", edge_now, fb_req_valid,
                 fb_req_opcode, fb_req_id, fb_req_addr, fb_req_last, fb_rsp_valid, fb_rsp_opcode, fb_rsp_id,
                 fb_rsp_last);
      end
      take_request();

      // A pulse sampled now pays for beats from the next edge on
      if (fb_req_crd) begin
        request_credits++;
      end

      if (fb_rsp_crd !== 1'b0) begin
        if (fb_rsp_crd !== 1'b1) begin
          bench::fail("fb_rsp_crd is unknown");
        end
        if (after_reset < CREDIT_EDGE) begin
          bench::fail($sformatf("fb_rsp_crd pulse at edge %0d after reset, before edge %0d", after_reset,
                                CREDIT_EDGE));
        end
        response_credits++;
        cache_response_credits++;
      end
      return_request_credit();
      drive_answer();
      held_response_credits = response_credits;
      fb_req_credits_at_cache = request_credits;
    end
  end

endmodule
