// Common state and utility methods of the cache testbench
package llc_tb_pkg;

  typedef logic [33:0] line_t;
  typedef logic [511:0] line_data_t;
  typedef logic [255:0] beat_t;

  // Cluster opcodes
  localparam logic [1:0] REQ_READ = 2'd0;
  localparam logic [1:0] REQ_WRITE = 2'd1;
  localparam logic [1:0] REQ_CONFIG_WRITE = 2'd2;
  localparam logic [1:0] REQ_CONFIG_READ = 2'd3;
  localparam logic [2:0] RSP_READ_DATA = 3'd0;
  localparam logic [2:0] RSP_WRITE_ACK = 3'd1;
  localparam logic [2:0] RSP_CONFIG_ACK = 3'd2;
  localparam logic [2:0] RSP_CONFIG_DATA = 3'd3;
  localparam logic [2:0] RSP_ERROR = 3'd4;

  // Status counters
  localparam int COUNT_ACCESSES = 0;
  localparam int COUNT_HITS = 1;
  localparam int COUNT_LOOKAHEAD = 2;
  localparam int COUNT_MRU = 3;
  localparam int COUNT_REPLAYS = 4;
  localparam int COUNT_MISSES = 5;
  localparam int COUNT_WRITEBACKS = 6;
  localparam int COUNT_PARITY = 7;
  localparam int COUNT_WALK = 8;

  // The first credit pulse of a partner is sampled at this edge after reset
  localparam int CREDIT_EDGE = 8;

  // A reset pipeline of the cache may hold up to eight registers
  localparam int RESET_PIPELINE = 8;

  // Longest wait for an answer or for the cache to drain
  localparam int WAIT_EDGES = 40000;

  typedef struct packed {
    int unsigned tag;
    logic [1:0] opcode;
    line_t addr;
    logic [1:0] src;
    line_data_t data;
    bit expect_error;
  } packet_t;

  // Cluster settings
  int cluster_credit_depth = 16;
  int cluster_credit_delay_max = 0;
  bit cluster_credit_hold = 0;
  int request_gap_percent = 0;
  int beat_gap_percent = 0;
  bit idle_junk = 0;
  int id_low = 0;
  int id_high = 31;

  // Fabric settings
  int fabric_credit_depth = 16;
  int fabric_credit_delay_max = 0;
  bit fabric_credit_hold = 0;
  int fabric_delay_min = 2;
  int fabric_delay_max = 2;
  bit fabric_any_order = 0;
  int fabric_beat_gap_percent = 0;
  bit fabric_hold [line_t];

  // Fill and eviction buffer lines of a slice (+fb_lines), checked at the ports by the rate run
  int fill_buffer_lines = 1;

  // Writebacks must carry the latest written value when set
  bit writeback_strict = 0;

  // Requests waiting to be sent and their answers
  packet_t request_queue[$];
  int unsigned next_tag = 1;
  int outstanding = 0;
  bit answered [int unsigned];
  longint sample_edge [int unsigned];
  longint answer_edge [int unsigned];
  beat_t answer_data [int unsigned];

  // Line contents in cl_req order, and every value written
  line_data_t model_line [line_t];
  line_data_t written_values [line_t][$];

  // Fabric memory and traffic
  line_data_t fabric_memory [line_t];
  int refill_count [line_t];
  int writeback_count [line_t];
  int writeback_acknowledged [line_t];
  int writeback_total [8] = '{default: 0};
  int fabric_pending = 0;
  int fabric_request_beats = 0;

  // Settings of each slice in cl_req order
  logic [7:0] expected_way_enable [8] = '{default: 8'hFF};
  bit expected_predict [8] = '{default: 1'b1};
  bit inject_unknown [8] = '{default: 1'b0};

  // Edges and port activity
  longint cluster_edge = 0;
  longint window_start = -1;
  longint window_end = -1;
  int window_request_beats = 0;
  int window_response_beats = 0;
  int cache_request_credits = 0;
  int cache_response_credits = 0;
  int held_request_credits = 0;
  int held_response_credits = 0;
  int idle_request_credits = -1;
  int idle_response_credits = -1;
  // Credits that the cache holds on cl_rsp and on fb_req, as its partners count them
  int cl_rsp_credits_at_cache = 0;
  int fb_req_credits_at_cache = 0;
  longint first_request_credit_edge = -1;
  int largest [2] = '{0, 0};

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  int unsigned write_serial = 0;

  // Failures that a run reports at its end, so that every figure is printed first
  string deferred_failures [$];

  // Port activity is printed when set (+trace)
  bit trace = 1'b0;

  // Triggered at every rising clock edge
  event edge_event;

  // Level that rst_n takes at the next edge
  bit reset_level = 1'b0;

  // Utility methods are static methods of a class, because Verilator would inline package functions at every call and
  // build the runs into one coroutine too large to compile
  class bench;

    static function automatic void fail(input string message);
      $display("BENCH FAIL %s (edge %0d)", message, cluster_edge);
      $finish;
    endfunction

    // Random numbers
    static function automatic void random_seed(input int unsigned seed);
      random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      if (random_state == 0) begin
        random_state = 1;
      end
    endfunction

    static function automatic longint unsigned random_next();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    static function automatic int random_below(input int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(random_next() % 64'(limit));
    endfunction

    static function automatic int random_range(input int low, input int high);
      return low + random_below(high - low + 1);
    endfunction

    static function automatic bit random_percent(input int percent);
      return random_below(100) < percent;
    endfunction

    // Slice selection
    static function automatic logic [2:0] tag_fold(input logic [24:0] tag);
      logic [26:0] wide;
      logic [2:0] fold;
      wide = {2'b00, tag};
      fold = 3'b000;
      for (int group = 0; group < 9; group++) begin
        fold = fold ^ wide[3*group +: 3];
      end
      return fold;
    endfunction

    static function automatic logic [2:0] slice_of(input line_t line);
      return line[8:6] ^ tag_fold(line[33:9]);
    endfunction

    // The tag is multiplied by an odd constant, so that small tag numbers still set every bit of the tag
    static function automatic line_t line_at(input int slice, input int unsigned tag, input int set);
      logic [24:0] tag_bits;
      tag_bits = 25'(tag * 32'h019E_3779);
      return {tag_bits, 3'(slice) ^ tag_fold(tag_bits), 6'(set)};
    endfunction

    // Data patterns
    static function automatic logic [63:0] mix64(input logic [63:0] value);
      logic [63:0] mixed;
      mixed = value + 64'h9E37_79B9_7F4A_7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    static function automatic line_data_t initial_line(input line_t line);
      line_data_t value;
      for (int word = 0; word < 8; word++) begin
        value[64*word +: 64] = mix64({26'(word), 4'h5, line});
      end
      return value;
    endfunction

    static function automatic line_data_t new_write_value(input line_t line);
      line_data_t value;
      write_serial++;
      for (int word = 0; word < 8; word++) begin
        value[64*word +: 64] = mix64({write_serial[21:0], 4'(word), 4'hA, line});
      end
      return value;
    endfunction

    // Expected contents
    static function automatic line_data_t model_value(input line_t line);
      if (model_line.exists(line)) begin
        return model_line[line];
      end
      return initial_line(line);
    endfunction

    static function automatic line_data_t fabric_value(input line_t line);
      if (fabric_memory.exists(line)) begin
        return fabric_memory[line];
      end
      return initial_line(line);
    endfunction

    static function automatic void record_write(input line_t line, input line_data_t value);
      model_line[line] = value;
      written_values[line].push_back(value);
    endfunction

    static function automatic void check_writeback(input line_t line, input line_data_t value);
      bit found;
      line_data_t history [$];
      if (writeback_strict) begin
        if (value !== model_value(line)) begin
          fail($sformatf("writeback of line %h does not carry its latest data", line));
        end
        return;
      end
      found = 0;
      if (written_values.exists(line)) begin
        history = written_values[line];
      end
      foreach (history[index]) begin
        if (history[index] === value) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("writeback of line %h carries data that was never written to it", line));
      end
    endfunction

    static function automatic int refills_of(input line_t line);
      return refill_count.exists(line) ? refill_count[line] : 0;
    endfunction

    static function automatic int writebacks_of(input line_t line);
      return writeback_count.exists(line) ? writeback_count[line] : 0;
    endfunction

    static function automatic int acknowledged_writebacks_of(input line_t line);
      return writeback_acknowledged.exists(line) ? writeback_acknowledged[line] : 0;
    endfunction

    // Requests
    static function automatic int unsigned push_packet(input logic [1:0] opcode, input int src, input line_t addr,
                                                input line_data_t data, input bit expect_error);
      packet_t packet;
      packet.tag = next_tag;
      packet.opcode = opcode;
      packet.addr = addr;
      packet.src = 2'(src);
      packet.data = data;
      packet.expect_error = expect_error;
      next_tag++;
      request_queue.push_back(packet);
      return packet.tag;
    endfunction

    static function automatic int unsigned read_line(input int src, input line_t line);
      return push_packet(REQ_READ, src, line, '0, 1'b0);
    endfunction

    static function automatic int unsigned read_error(input int src, input line_t line);
      return push_packet(REQ_READ, src, line, '0, 1'b1);
    endfunction

    static function automatic int unsigned write_line(input int src, input line_t line, input line_data_t value);
      return push_packet(REQ_WRITE, src, line, value, 1'b0);
    endfunction

    static function automatic int unsigned write_fresh(input int src, input line_t line);
      return write_line(src, line, new_write_value(line));
    endfunction

    static function automatic beat_t config_data(input logic [7:0] ways, input bit predict, input bit inject,
                                          input bit clear);
      beat_t data;
      data = '0;
      data[7:0] = ways;
      data[8] = predict;
      data[9] = inject;
      data[10] = clear;
      return data;
    endfunction

    static function automatic int unsigned config_write(input int src, input int slice, input logic [7:0] ways,
                                                 input bit predict, input bit inject, input bit clear);
      line_data_t data;
      data = '0;
      data[255:0] = config_data(ways, predict, inject, clear);
      return push_packet(REQ_CONFIG_WRITE, src, 34'(slice), data, 1'b0);
    endfunction

    static function automatic int unsigned config_read(input int src, input int slice);
      return push_packet(REQ_CONFIG_READ, src, 34'(slice), '0, 1'b0);
    endfunction

    static function automatic int counter_of(input beat_t data, input int index);
      return int'(data[32 + 24*index +: 24]);
    endfunction

    // Waiting, counted in rising clock edges
    static task automatic edges(input int count);
      repeat (count) @(edge_event);
    endtask

    static task automatic wait_answer(input int unsigned tag);
      int waited;
      waited = 0;
      while (!answered.exists(tag)) begin
        @(edge_event);
      waited++;
        if (waited > WAIT_EDGES) begin
          fail($sformatf("no answer to request %0d, %0d requests outstanding", tag, outstanding));
        end
      end
    endtask

    static task automatic wait_idle();
      int quiet;
      int waited;
      quiet = 0;
      waited = 0;
      while (quiet < 40) begin
        @(edge_event);
        waited++;
        if (request_queue.size() == 0 && outstanding == 0 && fabric_pending == 0) begin
          quiet++;
        end else begin
          quiet = 0;
        end
        if (waited > WAIT_EDGES) begin
          fail($sformatf("no progress: %0d requests queued, %0d outstanding, %0d at the fabric",
                         request_queue.size(), outstanding, fabric_pending));
        end
      end

      // When idle, the partners hold every credit of the cache, as many as at the first idle point after reset
      if (idle_request_credits < 0) begin
        idle_request_credits = held_request_credits;
        idle_response_credits = held_response_credits;
      end
      if (held_request_credits != idle_request_credits) begin
        fail($sformatf("the cluster holds %0d request credits when idle, and held %0d before", held_request_credits,
                       idle_request_credits));
      end
      if (held_response_credits != idle_response_credits) begin
        fail($sformatf("the fabric holds %0d response credits when idle, and held %0d before", held_response_credits,
                       idle_response_credits));
      end
    endtask

    static task automatic wait_queue_below(input int size);
      while (request_queue.size() >= size) begin
        @(edge_event);
      end
    endtask

    // Configuration packets that the test waits for
    static task automatic set_config(input int src, input int slice, input logic [7:0] ways, input bit predict,
                                     input bit inject, input bit clear);
      wait_answer(config_write(src, slice, ways, predict, inject, clear));
    endtask

    static task automatic get_config(input int src, input int slice, output beat_t data);
      int unsigned tag;
      tag = config_read(src, slice);
      wait_answer(tag);
      data = answer_data[tag];
    endtask

    // Checks
    static function automatic void expect_counter(input beat_t data, input int index, input int expected,
                                                  input string what);
      if (counter_of(data, index) != expected) begin
        fail($sformatf("%s: counter %0d is %0d, expected %0d", what, index, counter_of(data, index), expected));
      end
    endfunction

    static function automatic void expect_true(input bit condition, input string what);
      if (!condition) begin
        fail(what);
      end
    endfunction

    static function automatic void expect_later(input bit condition, input string what);
      if (!condition) begin
        deferred_failures.push_back(what);
      end
    endfunction

    static function automatic void fail_deferred();
      if (deferred_failures.size() == 0) begin
        return;
      end
      for (int index = 0; index + 1 < deferred_failures.size(); index++) begin
        $display("BENCH FAIL %s", deferred_failures[index]);
      end
      fail(deferred_failures[deferred_failures.size() - 1]);
    endfunction

    static function automatic int latency_of(input int unsigned tag);
      return int'(answer_edge[tag] - sample_edge[tag]);
    endfunction

    // Kept in a function, so that Verilator cannot fold the loop that calls it
    static function automatic void keep_largest(input int index, input int value);
      if (value > largest[index]) begin
        largest[index] = value;
      end
    endfunction

    static function automatic int per_kcycle(input int count, input int cycles);
      return (count * 1000 + cycles / 2) / cycles;
    endfunction

    // Answers per 1000 cycles from the second answer to the last, as the stream run counts them
    static function automatic int answer_rate(input int unsigned tags [$]);
      longint edges [$];
      foreach (tags[index]) begin
        edges.push_back(answer_edge[tags[index]]);
      end
      edges.sort();
      return per_kcycle(edges.size() - 2, int'(edges[edges.size() - 1] - edges[1]));
    endfunction

    // Edges from the first request's sample to the last answer
    static function automatic int sequence_cycles(input int unsigned tags [$]);
      longint first;
      longint last;
      first = sample_edge[tags[0]];
      last = 0;
      foreach (tags[index]) begin
        if (answer_edge[tags[index]] > last) begin
          last = answer_edge[tags[index]];
        end
      end
      return int'(last - first);
    endfunction

  endclass

endpackage
