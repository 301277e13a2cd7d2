// Runs of the cache testbench, selected by +test
package llc_tb_runs_pkg;
  import llc_tb_pkg::*;

  // Each run is a static task of its own, for the same reason as the utility methods
  class runs;

    // Workload run

    localparam int WINDOW = 4000;

    static function automatic void push_workload_pass(input int pass);
      int slices [4];
      line_t line;
      slices = '{0, 3, 4, 7};
      for (int set = 0; set < 64; set++) begin
        for (int core = 0; core < 4; core++) begin
          line = bench::line_at(slices[core], 32'h2000 + core, set);
          if ((set + pass) % 2 == 0) begin
            void'(bench::read_line(core, line));
          end else begin
            void'(bench::write_fresh(core, line));
          end
        end
      end
    endfunction

    static task automatic run_workload();
      int slices [4];
      beat_t status;
      int passes;
      slices = '{0, 3, 4, 7};
      passes = 14;

      // Warm-up fills every line of the four pages
      push_workload_pass(0);
      bench::wait_idle();
      for (int core = 0; core < 4; core++) begin
        bench::set_config(core, slices[core], 8'hFF, 1'b1, 1'b0, 1'b1);
      end

      // Sustained hits, measured once the pipeline has filled
      push_workload_pass(1);
      window_start = cluster_edge + 400;
      window_end = window_start + longint'(WINDOW);
      for (int pass = 2; pass <= passes; pass++) begin
        bench::wait_queue_below(300);
        push_workload_pass(pass);
      end
      bench::wait_idle();
      bench::expect_true(cluster_edge > window_end, "the workload stream ended inside the measuring window");
      $display("FIGURE req_beats_per_kcycle %0d", bench::per_kcycle(window_request_beats, WINDOW));
      $display("FIGURE rsp_beats_per_kcycle %0d", bench::per_kcycle(window_response_beats, WINDOW));
      bench::expect_true(bench::per_kcycle(window_request_beats, WINDOW) >= 1000,
                         "cl_req carried less than a beat per cycle");
      bench::expect_true(bench::per_kcycle(window_response_beats, WINDOW) >= 1000,
                         "cl_rsp carried less than a beat per cycle");

      // Every request after the warm-up hit
      for (int core = 0; core < 4; core++) begin
        bench::get_config(core, slices[core], status);
        bench::expect_counter(status, COUNT_ACCESSES, passes * 64, "workload accesses");
        bench::expect_counter(status, COUNT_HITS, passes * 64, "workload hits");
        bench::expect_counter(status, COUNT_MISSES, 0, "workload misses");
      end
    endtask

    // Stream run

    static function automatic line_t stream_line(input int slice, input int set);
      return bench::line_at(slice, 32'h3000, set);
    endfunction

    static task automatic check_stream_counters(input int slice);
      beat_t status;
      bench::get_config(2, slice, status);
      bench::expect_counter(status, COUNT_ACCESSES, 64, "stream accesses");
      bench::expect_counter(status, COUNT_HITS, 64, "stream hits");
      bench::expect_counter(status, COUNT_LOOKAHEAD, 63, "stream look-ahead hits");
      bench::expect_counter(status, COUNT_MRU, 0, "stream MRU hits");
      bench::expect_counter(status, COUNT_REPLAYS, 1, "stream replays");
      bench::expect_counter(status, COUNT_MISSES, 0, "stream misses");
    endtask

    static task automatic run_stream();
      int unsigned tags [64];
      int span;
      fabric_delay_min = 1;
      fabric_delay_max = 1;

      // Page lines in varying ways other than way 0, then another line of each set made MRU
      for (int set = 0; set < 64; set++) begin
        for (int slice = 0; slice < 8; slice++) begin
          for (int filler = 0; filler <= (set + slice) % 4; filler++) begin
            void'(bench::read_line(1, bench::line_at(slice, 32'h3100 + filler, set)));
          end
          void'(bench::read_line(1, stream_line(slice, set)));
          void'(bench::read_line(1, bench::line_at(slice, 32'h3200, set)));
        end
      end
      bench::wait_idle();
      for (int slice = 0; slice < 8; slice++) begin
        bench::set_config(2, slice, 8'hFF, 1'b1, 1'b0, 1'b1);
      end

      // Measured on slice 5 alone, where the first read has no look-ahead entry and replays
      for (int set = 0; set < 64; set++) begin
        tags[set] = bench::read_line(0, stream_line(5, set));
      end
      bench::wait_idle();
      span = int'(answer_edge[tags[63]] - answer_edge[tags[1]]);
      $display("FIGURE slice_req_per_kcycle %0d", bench::per_kcycle(62, span));
      bench::expect_true(bench::per_kcycle(62, span) >= 500, "the slice took fewer than 500 requests per 1000 cycles");
      check_stream_counters(5);

      // The other slices, one core each
      for (int set = 0; set < 64; set++) begin
        for (int slice = 0; slice < 4; slice++) begin
          void'(bench::read_line(slice, stream_line(slice, set)));
        end
      end
      bench::wait_idle();
      for (int set = 0; set < 64; set++) begin
        for (int slice = 4; slice < 8; slice++) begin
          if (slice != 5) begin
            void'(bench::read_line(slice - 4, stream_line(slice, set)));
          end
        end
      end
      bench::wait_idle();
      for (int slice = 0; slice < 8; slice++) begin
        if (slice != 5) begin
          check_stream_counters(slice);
        end
      end
    endtask

    // Rate run

    // Five misses in five sets of slice 7 wait at the fabric, and exactly one refill read leaves for each fill
    // buffer line
    static task automatic check_buffer_lines();
      line_t lines [5];
      int sent;
      for (int index = 0; index < 5; index++) begin
        lines[index] = bench::line_at(7, 32'hC700, 40 + index);
        fabric_hold[lines[index]] = 1'b1;
        void'(bench::read_line(index % 4, lines[index]));
      end
      bench::edges(200);
      sent = 0;
      for (int index = 0; index < 5; index++) begin
        sent += bench::refills_of(lines[index]);
      end
      fabric_hold.delete();
      bench::wait_idle();
      $display("refill reads open in slice 7: %0d, with +fb_lines=%0d", sent, fill_buffer_lines);
      bench::expect_true(sent == fill_buffer_lines,
                         $sformatf("a slice kept %0d refills open, but the bench was built for FB_LINES = %0d", sent,
                                   fill_buffer_lines));
    endtask

    // Hits on resident pages, where every read is predicted right. Back-to-back writes fill the cluster's request
    // channel at one write every two cycles, reads and writes alternating take three beats for two requests, and
    // a copy from slice 2 to slice 6 takes three beats each way for each line.
    static task automatic check_hit_rates();
      int unsigned tags [$];
      int write_rate;
      int mixed_rate;
      int copy_rate;
      for (int set = 0; set < 64; set++) begin
        void'(bench::read_line(0, bench::line_at(1, 32'hC100, set)));
        void'(bench::read_line(1, bench::line_at(2, 32'hC200, set)));
        void'(bench::read_line(2, bench::line_at(6, 32'hC600, set)));
      end
      bench::wait_idle();

      // Write hits to slice 1
      for (int index = 0; index < 1000; index++) begin
        tags.push_back(bench::write_fresh(index % 4, bench::line_at(1, 32'hC100, index % 64)));
      end
      bench::wait_idle();
      write_rate = bench::answer_rate(tags);

      // Reads and writes alternating, half a page apart. A write may be acknowledged later after its issue than a
      // read is answered, so the reads mark the time, and two requests issue for each read.
      tags.delete();
      for (int index = 0; index < 500; index++) begin
        tags.push_back(bench::read_line(0, bench::line_at(1, 32'hC100, index % 64)));
        void'(bench::write_fresh(1, bench::line_at(1, 32'hC100, (index + 32) % 64)));
      end
      bench::wait_idle();
      mixed_rate = bench::per_kcycle(2 * (tags.size() - 2),
                                     int'(answer_edge[tags[tags.size() - 1]] - answer_edge[tags[1]]));

      // Page copy, counted by its writes
      tags.delete();
      for (int index = 0; index < 600; index++) begin
        void'(bench::read_line(2, bench::line_at(2, 32'hC200, index % 64)));
        tags.push_back(bench::write_fresh(3, bench::line_at(6, 32'hC600, index % 64)));
      end
      bench::wait_idle();
      copy_rate = bench::answer_rate(tags);

      $display("FIGURE slice_write_req_per_kcycle %0d", write_rate);
      $display("FIGURE slice_mixed_req_per_kcycle %0d", mixed_rate);
      $display("FIGURE copy_lines_per_kcycle %0d", copy_rate);
      bench::expect_later(write_rate >= 500, "write hits to one slice took fewer than 500 requests per 1000 cycles");
      bench::expect_later(mixed_rate >= 500,
                          "reads and writes to one slice took fewer than 500 requests per 1000 cycles");
      bench::expect_later(copy_rate >= 333,
                          "a page copy between two slices moved fewer than 333 lines per 1000 cycles");
    endtask

    // Cores 0 and 1 read in step, a line each in turn, so that each read after a core's first is a look-ahead
    // hit. From the first request's sample at edge 0, the first read issues at edge 3, every later read two
    // cycles after the one before, and two more after a replay. The last read is a predicted hit, which the
    // latency table answers 5 edges after its issue and at most 6, so the sequence ends by edge
    // 3 + 2 * (count - 1) + 2 * replays + 6.
    static task automatic paired_reads(input string name, input line_t first [$], input line_t second [$]);
      int unsigned tags [$];
      beat_t status;
      int count;
      int replays;
      int cycles;
      int bound;
      bench::set_config(0, 3, 8'hFF, 1'b1, 1'b0, 1'b1);
      foreach (first[index]) begin
        tags.push_back(bench::read_line(0, first[index]));
        tags.push_back(bench::read_line(1, second[index]));
      end
      bench::wait_idle();
      count = tags.size();
      cycles = bench::sequence_cycles(tags);
      bench::get_config(2, 3, status);
      replays = bench::counter_of(status, COUNT_REPLAYS);
      bound = 2 * count + 2 * replays + 7;
      $display("FIGURE %s_cycles %0d", name, cycles);
      $display("%s: %0d reads with %0d replays in %0d cycles, at most %0d", name, count, replays, cycles, bound);
      bench::expect_later(cycles <= bound, $sformatf("%s: %0d reads took %0d cycles, more than %0d", name, count,
                                                     cycles, bound));
      bench::expect_counter(status, COUNT_HITS, count, $sformatf("%s hits", name));
      bench::expect_counter(status, COUNT_LOOKAHEAD, count - 2, $sformatf("%s look-ahead hits", name));
    endtask

    static task automatic check_paired_reads();
      line_t first [$];
      line_t second [$];
      for (int set = 0; set < 64; set++) begin
        void'(bench::read_line(0, bench::line_at(3, 32'hC300, set)));
        void'(bench::read_line(1, bench::line_at(3, 32'hC301, set)));
      end
      bench::wait_idle();

      // Two pages, each read right behind the other's line of the same set
      for (int set = 0; set < 64; set++) begin
        first.push_back(bench::line_at(3, 32'hC300, set));
        second.push_back(bench::line_at(3, 32'hC301, set));
      end
      paired_reads("two_page_reads", first, second);

      // One page, each line read twice in a row
      paired_reads("one_page_reads", first, first);

      // Two pages nine sets apart
      first.delete();
      second.delete();
      for (int set = 0; set < 55; set++) begin
        first.push_back(bench::line_at(3, 32'hC300, set));
        second.push_back(bench::line_at(3, 32'hC301, set + 9));
      end
      paired_reads("offset_page_reads", first, second);
    endtask

    // Look-ahead hits of core 0 in sets 0 to 23 of slice 4 alternate with write hits of core 1 to dirty lines in
    // sets 24 to 31, so that the slice's rate takes three beats in four cycles on each cluster channel. Every
    // eighth read is instead a miss of core 2 in sets 32 to 63 whose victim is an invalid way, so that its fill
    // writes its line and a clean tag in free slots. The write hits make no tag write, no read hit probes a set
    // that a fill writes, and every hit line is the MRU way of its set.
    //
    // With the fabric answering at once, a lone miss sampled at edge 0 sends its refill read at edge 10, takes the
    // refill beats at edges 11 and 12 and is answered at edge 20, so its fill buffer entry is open for about 14
    // cycles. The misses come 32 cycles apart, and only one is open at a time.
    //
    // At this delay a fill's tag write falls in the free slot in which the next read hit would probe. That read
    // issues without its probe and leaves core 0's look-ahead entry as it was, so the read after it is predicted
    // from the MRU way and still hits, and the MRU count shows how many reads did so. A slice in which the read
    // waited for the next free slot would lose a request slot at every such fill.
    static task automatic check_fill_slots();
      int unsigned tags [$];
      bit miss_at [$];
      beat_t status;
      longint start;
      longint longest;
      int count;
      int misses;
      int reads;
      int open;
      int most_open;
      int skipped_probes;
      if (fill_buffer_lines < 2) begin
        $display("hits between fills: needs two or more fill buffer lines, not run at FB_LINES = %0d",
                 fill_buffer_lines);
        return;
      end
      fabric_delay_min = 0;
      fabric_delay_max = 0;
      for (int set = 0; set < 24; set++) begin
        void'(bench::read_line(0, bench::line_at(4, 32'hC400, set)));
      end
      for (int set = 24; set < 32; set++) begin
        void'(bench::write_fresh(1, bench::line_at(4, 32'hC401, set)));
      end
      bench::wait_idle();
      bench::set_config(0, 4, 8'hFF, 1'b1, 1'b0, 1'b1);

      // A miss in place of every eighth read
      misses = 0;
      reads = 0;
      for (int index = 0; index < 1200; index++) begin
        if (index % 2 == 1) begin
          tags.push_back(bench::write_fresh(1, bench::line_at(4, 32'hC401, 24 + (index / 2) % 8)));
          miss_at.push_back(1'b0);
        end else if (index % 16 == 14) begin
          tags.push_back(bench::read_line(2, bench::line_at(4, 32'hC410 + misses / 32, 32 + misses % 32)));
          miss_at.push_back(1'b1);
          misses++;
        end else begin
          tags.push_back(bench::read_line(0, bench::line_at(4, 32'hC400, reads % 24)));
          miss_at.push_back(1'b0);
          reads++;
        end
      end
      bench::wait_idle();

      // Answers in a window of 50 miss periods, and misses open at once from request to answer
      start = answer_edge[tags[200]];
      count = 0;
      longest = 0;
      most_open = 0;
      foreach (tags[index]) begin
        if (answer_edge[tags[index]] >= start && answer_edge[tags[index]] < start + 1600) begin
          count++;
        end
        if (miss_at[index]) begin
          longest = (bench::latency_of(tags[index]) > longest) ? bench::latency_of(tags[index]) : longest;
          open = 0;
          foreach (tags[other]) begin
            if (miss_at[other] && sample_edge[tags[other]] <= sample_edge[tags[index]]
                && answer_edge[tags[other]] >= sample_edge[tags[index]]) begin
              open++;
            end
          end
          most_open = (open > most_open) ? open : most_open;
        end
      end
      bench::expect_true(answer_edge[tags[tags.size() - 1]] >= start + 1600, "the stream ended inside the window");
      bench::expect_true(most_open < fill_buffer_lines,
                         $sformatf("hits between fills: %0d misses were open at once", most_open));

      // Every read of set 0 is predicted from the MRU way, and so is every read after one that gave up its probe
      bench::get_config(0, 4, status);
      skipped_probes = bench::counter_of(status, COUNT_MRU) - (reads + 23) / 24;
      $display("hits between fills: %0d misses, at most %0d open, the longest answered in %0d cycles", misses,
               most_open, longest);
      $display("hits between fills: %0d reads issued without their probe", skipped_probes);
      $display("FIGURE fill_stream_req_per_kcycle %0d", bench::per_kcycle(count, 1600));
      bench::expect_later(bench::counter_of(status, COUNT_MISSES) == misses, "hits between fills: a hit missed");
      bench::expect_later(bench::counter_of(status, COUNT_REPLAYS) == 0, "hits between fills: a hit replayed");
      bench::expect_later(bench::per_kcycle(count, 1600) >= 500,
                          $sformatf("hits between fills: %0d answers in 1600 cycles, fewer than 800", count));
      fabric_delay_min = 2;
      fabric_delay_max = 2;
    endtask

    // Read hits of core 0 in slice 5 while one or two read misses of core 1 wait at the fabric
    static task automatic hits_past_misses(input int open, input string name);
      int unsigned tags [$];
      line_t misses [$];
      int rate;
      for (int index = 0; index < open; index++) begin
        misses.push_back(bench::line_at(5, 32'hC510 + open, 60 + index));
        fabric_hold[misses[index]] = 1'b1;
        void'(bench::read_line(1, misses[index]));
      end
      bench::edges(100);
      for (int index = 0; index < open; index++) begin
        bench::expect_true(bench::refills_of(misses[index]) == 1, "a miss sent no refill read");
      end
      for (int index = 0; index < 112; index++) begin
        tags.push_back(bench::read_line(0, bench::line_at(5, 32'hC500, index % 56)));
      end
      bench::wait_queue_below(1);
      bench::edges(100);
      for (int index = 0; index < tags.size(); index++) begin
        bench::expect_true(answered.exists(tags[index]), "a hit waited for a miss in another set");
      end
      rate = bench::answer_rate(tags);
      fabric_hold.delete();
      bench::wait_idle();
      $display("FIGURE hits_past_%s_per_kcycle %0d", name, rate);
      bench::expect_later(rate >= 500, $sformatf("%0d open misses held read hits below 500 per 1000 cycles", open));
    endtask

    static task automatic check_open_misses();
      string names [2];
      string cases [2];
      names = '{"one_miss", "two_misses"};
      cases = '{"one open miss", "two open misses"};
      for (int set = 0; set < 56; set++) begin
        void'(bench::read_line(0, bench::line_at(5, 32'hC500, set)));
      end
      bench::wait_idle();
      for (int open = 1; open <= 2; open++) begin
        if (fill_buffer_lines > open) begin
          hits_past_misses(open, names[open - 1]);
        end else begin
          $display("hits past %s: needs %0d or more fill buffer lines, not run at FB_LINES = %0d", cases[open - 1],
                   open + 1, fill_buffer_lines);
        end
      end
    endtask

    static task automatic run_rate();
      check_buffer_lines();
      check_hit_rates();
      check_paired_reads();
      check_fill_slots();
      check_open_misses();
      bench::fail_deferred();
    endtask

    // Latency run
    //
    // A figure counts from the edge at which the cache samples the request beat on cl_req, which is the edge at
    // which the top's middle register takes it, to the edge at which the cluster samples the first answer beat
    // (the specification, section Latency).

    static task automatic run_latency();
      int unsigned tag;
      line_t target;
      line_t other;
      line_t previous;
      line_t line;
      line_t next;
      beat_t status;
      int src;
      int filled;
      for (int slice = 0; slice < 8; slice++) begin
        src = slice % 4;
        target = bench::line_at(slice, 32'h4000, 10);
        other = bench::line_at(slice, 32'h4001, 10);
        previous = bench::line_at(slice, 32'h4000, 9);
        bench::set_config(src, slice, 8'hFF, 1'b1, 1'b0, 1'b1);

        // Miss, then a hit predicted by the MRU way
        void'(bench::read_line(src, target));
        bench::wait_idle();
        tag = bench::read_line(src, target);
        bench::wait_idle();
        bench::keep_largest(0, bench::latency_of(tag));

        // Another line of the set becomes MRU, so the next hit replays
        void'(bench::read_line(src, other));
        bench::wait_idle();
        tag = bench::read_line(src, target);
        bench::wait_idle();
        bench::keep_largest(1, bench::latency_of(tag));

        // The line before it probes it, so the look-ahead entry predicts it
        void'(bench::read_line(src, previous));
        bench::wait_idle();
        tag = bench::read_line(src, target);
        bench::wait_idle();
        bench::keep_largest(0, bench::latency_of(tag));

        // Predictor off
        bench::set_config(src, slice, 8'hFF, 1'b0, 1'b0, 1'b0);
        bench::wait_idle();
        tag = bench::read_line(src, target);
        bench::wait_idle();
        bench::keep_largest(1, bench::latency_of(tag));
        bench::set_config(src, slice, 8'hFF, 1'b1, 1'b0, 1'b0);

        bench::get_config(src, slice, status);
        bench::expect_counter(status, COUNT_ACCESSES, 7, "latency accesses");
        bench::expect_counter(status, COUNT_HITS, 4, "latency hits");
        bench::expect_counter(status, COUNT_MISSES, 3, "latency misses");
        bench::expect_counter(status, COUNT_LOOKAHEAD, 1, "latency look-ahead hits");
        bench::expect_counter(status, COUNT_MRU, 1, "latency MRU hits");
        bench::expect_counter(status, COUNT_REPLAYS, 2, "latency replays");

        // A look-ahead entry for every core, each loaded while the other cores load theirs
        bench::set_config(src, slice, 8'hFF, 1'b1, 1'b0, 1'b1);
        for (int core = 0; core < 4; core++) begin
          void'(bench::read_line(core, bench::line_at(slice, 32'h4100, 20 + 2 * core)));
          void'(bench::read_line(core, bench::line_at(slice, 32'h4100, 21 + 2 * core)));
        end
        bench::wait_idle();
        for (int core = 0; core < 4; core++) begin
          void'(bench::read_line(core, bench::line_at(slice, 32'h4100, 20 + 2 * core)));
        end
        for (int core = 0; core < 4; core++) begin
          void'(bench::read_line(core, bench::line_at(slice, 32'h4100, 21 + 2 * core)));
        end
        bench::wait_idle();
        bench::get_config(src, slice, status);
        bench::expect_counter(status, COUNT_ACCESSES, 16, "look-ahead accesses");
        bench::expect_counter(status, COUNT_MISSES, 8, "look-ahead misses");
        bench::expect_counter(status, COUNT_HITS, 8, "look-ahead hits");
        bench::expect_counter(status, COUNT_LOOKAHEAD, 4, "look-ahead hits");
        bench::expect_counter(status, COUNT_MRU, 4, "look-ahead MRU hits");
        bench::expect_counter(status, COUNT_REPLAYS, 0, "look-ahead replays");
        bench::set_config(src, slice, 8'hFF, 1'b1, 1'b0, 1'b1);

        // Two cores load their entries back to back, one with a probe that found its next line and one with a
        // probe that found nothing, for cores 0 and 1 and then 2 and 3. Another core then fills the second core's
        // next line in way 1, so an entry left valid with the empty probe's way 0 would replay.
        for (int pair = 0; pair < 2; pair++) begin
          void'(bench::read_line(0, bench::line_at(slice, 32'h4700, 50 + 6 * pair)));
          void'(bench::read_line(0, bench::line_at(slice, 32'h4700, 51 + 6 * pair)));
          void'(bench::read_line(0, bench::line_at(slice, 32'h4700, 52 + 6 * pair)));
          void'(bench::read_line(0, bench::line_at(slice, 32'h4701, 53 + 6 * pair)));
        end
        bench::wait_idle();
        for (int pair = 0; pair < 2; pair++) begin
          void'(bench::read_line(2 * pair + 1, bench::line_at(slice, 32'h4700, 52 + 6 * pair)));
          void'(bench::read_line(2 * pair, bench::line_at(slice, 32'h4700, 50 + 6 * pair)));
          void'(bench::read_line(2 - 2 * pair, bench::line_at(slice, 32'h4700, 53 + 6 * pair)));
          void'(bench::read_line(2 * pair + 1, bench::line_at(slice, 32'h4700, 53 + 6 * pair)));
          void'(bench::read_line(2 * pair, bench::line_at(slice, 32'h4700, 51 + 6 * pair)));
          bench::wait_idle();
        end
        bench::get_config(src, slice, status);
        bench::expect_counter(status, COUNT_ACCESSES, 18, "paired look-ahead accesses");
        bench::expect_counter(status, COUNT_MISSES, 10, "paired look-ahead misses");
        bench::expect_counter(status, COUNT_LOOKAHEAD, 2, "paired look-ahead hits");
        bench::expect_counter(status, COUNT_MRU, 6, "paired MRU hits");
        bench::expect_counter(status, COUNT_REPLAYS, 0, "paired replays");
        bench::set_config(src, slice, 8'hFF, 1'b1, 1'b0, 1'b1);

        // A probe that finds nothing leaves the entry empty, so a later fill by another core is predicted by MRU
        line = bench::line_at(slice, 32'h4200, 30);
        next = bench::line_at(slice, 32'h4200, 31);
        for (int index = 0; index < 3; index++) begin
          void'(bench::read_line((src + 3) % 4, bench::line_at(slice, 32'h4300 + index, 31)));
        end
        bench::wait_idle();
        void'(bench::read_line((src + 1) % 4, line));
        bench::wait_idle();
        void'(bench::read_line((src + 2) % 4, next));
        bench::wait_idle();
        void'(bench::read_line((src + 1) % 4, next));
        bench::wait_idle();

        // A request that waits for the fill buffer keeps its probe result until it issues. The miss ahead of it
        // fills the way that its probe found, in another set, so that the tag macro of that way is read again
        // before the result is loaded.
        bench::wait_idle();
        filled = 1 + slice % 7;
        for (int index = 0; index < filled; index++) begin
          void'(bench::read_line((src + 3) % 4, bench::line_at(slice, 32'h4500 + index, 42)));
          void'(bench::read_line((src + 3) % 4, bench::line_at(slice, 32'h4600 + index, 40)));
        end
        void'(bench::read_line((src + 3) % 4, bench::line_at(slice, 32'h4400, 42)));
        bench::wait_idle();
        void'(bench::read_line(src, bench::line_at(slice, 32'h4400, 40)));
        void'(bench::read_line(src, bench::line_at(slice, 32'h4400, 41)));
        void'(bench::read_line(src, bench::line_at(slice, 32'h4400, 42)));
        bench::wait_idle();

        // The first hit is an MRU hit and the second a look-ahead hit
        bench::get_config(src, slice, status);
        bench::expect_counter(status, COUNT_ACCESSES, 10 + 2 * filled, "predictor accesses");
        bench::expect_counter(status, COUNT_MISSES, 8 + 2 * filled, "predictor misses");
        bench::expect_counter(status, COUNT_HITS, 2, "predictor hits");
        bench::expect_counter(status, COUNT_MRU, 1, "predictor MRU hits");
        bench::expect_counter(status, COUNT_LOOKAHEAD, 1, "predictor look-ahead hits");
        bench::expect_counter(status, COUNT_REPLAYS, 0, "predictor replays");
      end
      $display("FIGURE hit_latency_cycles %0d", largest[0]);
      $display("FIGURE replay_latency_cycles %0d", largest[1]);
      bench::expect_true(largest[0] <= 9, "a predicted read hit took more than 9 cycles");
      bench::expect_true(largest[1] <= 11, "a replayed read hit took more than 11 cycles");
    endtask

    // Miss run

    static task automatic miss_in_slice(input int slice);
      int start_count;
      int writebacks_start;
      int total;
      line_t line;
      beat_t status;
      writeback_strict = 1'b1;
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b0, 1'b1);
      writebacks_start = writeback_total[slice];

      // Clean victim
      for (int index = 0; index < 8; index++) begin
        void'(bench::read_line(index % 4, bench::line_at(slice, 32'h5000 + index, 20)));
      end
      bench::wait_idle();
      start_count = writeback_total[slice];
      void'(bench::read_line(0, bench::line_at(slice, 32'h5008, 20)));
      bench::wait_idle();
      bench::expect_true(writeback_total[slice] == start_count, "a clean victim was written back");
      for (int index = 0; index < 9; index++) begin
        void'(bench::read_line(1, bench::line_at(slice, 32'h5000 + index, 20)));
      end
      bench::wait_idle();
      bench::expect_true(writeback_total[slice] == start_count, "a clean victim was written back");

      // Write misses fetch nothing
      for (int index = 0; index < 8; index++) begin
        void'(bench::write_fresh(index % 4, bench::line_at(slice, 32'h5100 + index, 21)));
      end
      bench::wait_idle();
      for (int index = 0; index < 8; index++) begin
        void'(bench::read_line(2, bench::line_at(slice, 32'h5100 + index, 21)));
      end
      bench::wait_idle();
      for (int index = 0; index < 8; index++) begin
        line = bench::line_at(slice, 32'h5100 + index, 21);
        bench::expect_true(bench::refills_of(line) == 0, $sformatf("write miss of line %h fetched a refill", line));
      end

      // Dirty victims carry the written data
      start_count = writeback_total[slice];
      for (int index = 8; index < 12; index++) begin
        void'(bench::read_line(3, bench::line_at(slice, 32'h5100 + index, 21)));
      end
      bench::wait_idle();
      bench::expect_true(writeback_total[slice] - start_count == 4, "four dirty victims did not give four writebacks");
      total = 0;
      for (int index = 0; index < 8; index++) begin
        total += bench::writebacks_of(bench::line_at(slice, 32'h5100 + index, 21));
      end
      bench::expect_true(total == 4, "the writebacks are not of the dirty lines");
      writeback_strict = 1'b0;
      for (int index = 0; index < 12; index++) begin
        void'(bench::read_line(index % 4, bench::line_at(slice, 32'h5100 + index, 21)));
      end
      bench::wait_idle();
      bench::get_config(0, slice, status);
      bench::expect_counter(status, COUNT_WRITEBACKS, writeback_total[slice] - writebacks_start, "miss writebacks");
      bench::expect_counter(status, COUNT_ACCESSES, 50, "miss accesses");
      total = bench::counter_of(status, COUNT_HITS) + bench::counter_of(status, COUNT_MISSES);
      bench::expect_true(total == 50, "hits and misses do not add up to the accesses");

      // Pass-through
      writeback_strict = 1'b1;
      bench::set_config(0, slice, 8'h00, 1'b1, 1'b0, 1'b1);
      line = bench::line_at(slice, 32'h5200, 30);
      void'(bench::read_line(0, line));
      void'(bench::read_line(1, line));
      bench::wait_idle();
      bench::expect_true(bench::refills_of(line) == 2, "pass-through reads did not both refill");
      void'(bench::read_line(2, bench::line_at(slice, 32'h5100, 21)));
      void'(bench::write_fresh(3, line));
      bench::wait_idle();
      bench::expect_true(bench::writebacks_of(line) == 1, "a pass-through write was not written back");
      void'(bench::read_line(0, line));
      bench::wait_idle();
      bench::expect_true(bench::refills_of(line) == 3, "a pass-through read after a write did not refill");
      bench::get_config(0, slice, status);
      bench::expect_counter(status, COUNT_ACCESSES, 5, "pass-through accesses");
      bench::expect_counter(status, COUNT_MISSES, 5, "pass-through misses");
      bench::expect_counter(status, COUNT_HITS, 0, "pass-through hits");
      pass_write_config_read(slice);

      // Caching again
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b0, 1'b0);
      void'(bench::read_line(1, line));
      void'(bench::read_line(2, line));
      bench::wait_idle();
      bench::expect_true(bench::refills_of(line) == 4, "a read after pass-through did not allocate");
      writeback_strict = 1'b0;
    endtask

    // A configuration read issues while a pass-through write waits for the fabric's acknowledge, which is held
    // until the read is answered. The write is then acknowledged once its writeback is, with its own data.
    static task automatic pass_write_config_read(input int slice);
      line_t line;
      int unsigned tag;
      beat_t status;
      line = bench::line_at(slice, 32'h5210, 32);
      fabric_hold[line] = 1'b1;
      tag = bench::write_fresh(1, line);
      for (int waited = 0; waited < 1000 && bench::writebacks_of(line) == 0; waited++) begin
        @(edge_event);
      end
      bench::expect_true(bench::writebacks_of(line) == 1, "a pass-through write sent no writeback");
      bench::get_config(2, slice, status);
      bench::expect_true(!answered.exists(tag), "a pass-through write was acknowledged before its writeback");
      fabric_hold.delete(line);
      for (int waited = 0; waited < 1000 && !answered.exists(tag); waited++) begin
        @(edge_event);
      end
      bench::expect_true(answered.exists(tag) && bench::acknowledged_writebacks_of(line) == 1,
                         "a pass-through write behind a configuration read was not acknowledged after its writeback");
      bench::wait_idle();
    endtask

    // Reference tree pseudo-LRU over ways 0 to 7 in order, with way bit 2 choosing the half at the root. A node
    // bit of 1 sends the victim search to the upper half of the node's ways, and the search turns away from a
    // half that holds no enabled way.
    static function automatic int tree_victim(input logic [6:0] tree, input logic [7:0] ways);
      int node;
      int first;
      int size;
      bit upper;
      node = 0;
      first = 0;
      size = 8;
      for (int level = 0; level < 3; level++) begin
        size = size / 2;
        upper = tree[node];
        if (((ways >> (first + (upper ? size : 0))) & ((8'd1 << size) - 8'd1)) == 8'd0) begin
          upper = !upper;
        end
        first = first + (upper ? size : 0);
        node = 2 * node + 1 + int'(upper);
      end
      return first;
    endfunction

    static function automatic logic [6:0] tree_touch(input logic [6:0] tree, input int way);
      int node;
      logic [6:0] touched;
      touched = tree;
      node = 0;
      for (int level = 2; level >= 0; level--) begin
        touched[node] = !way[level];
        node = 2 * node + 1 + ((way >> level) & 1);
      end
      return touched;
    endfunction

    // Every set is filled in way order and then takes eight write misses, which the tree sends to each way once.
    // Every tree bit of every set is then used at both values, and a wrong victim shows as a writeback of a line
    // written in those eight. Then come random reads and writes of twelve lines in every set, after each slice but
    // slice 0 loses some ways. Every miss, refill and writeback must fall where the reference tree puts it. All ways
    // are disabled at the end, which leaves every set empty again.
    static task automatic check_replacement_order();
      logic [7:0] masks [8];
      logic [6:0] tree [8][64];
      int resident [8][64][8];
      bit dirty [8][64][12];
      int refills [8][64][12];
      int writebacks [8][64][12];
      line_t line;
      int index;
      int way;
      int victim;
      bit write;
      int absent [$];
      for (int way_step = 0; way_step < 8; way_step++) begin
        for (int slice = 0; slice < 8; slice++) begin
          void'(bench::config_write(0, slice, 8'((2 << way_step) - 1), 1'b1, 1'b0, 1'b0));
        end
        for (int set = 0; set < 64; set++) begin
          for (int slice = 0; slice < 8; slice++) begin
            void'(bench::read_line(way_step % 4, bench::line_at(slice, 32'h5400 + way_step, set)));
          end
        end
      end
      masks = '{8'hFF, 8'h7F, 8'hFE, 8'hEE, 8'h3F, 8'hF3, 8'hDB, 8'h96};
      bench::wait_idle();
      for (int slice = 0; slice < 8; slice++) begin
        for (int set = 0; set < 64; set++) begin
          tree[slice][set] = '0;
          for (int slot = 0; slot < 8; slot++) begin
            resident[slice][set][slot] = slot;
            tree[slice][set] = tree_touch(tree[slice][set], slot);
          end
          for (int slot = 0; slot < 12; slot++) begin
            line = bench::line_at(slice, 32'h5400 + slot, set);
            dirty[slice][set][slot] = 1'b0;
            refills[slice][set][slot] = bench::refills_of(line);
            writebacks[slice][set][slot] = bench::writebacks_of(line);
          end
        end
      end

      for (int step = 0; step < 16; step++) begin

        // Half way, the walk writes back and drops the lines of the ways that leave each mask
        if (step == 8) begin
          for (int slice = 0; slice < 8; slice++) begin
            void'(bench::config_write(0, slice, masks[slice], 1'b1, 1'b0, 1'b0));
            for (int set = 0; set < 64; set++) begin
              for (int slot = 0; slot < 8; slot++) begin
                if (!masks[slice][slot] && resident[slice][set][slot] >= 0) begin
                  if (dirty[slice][set][resident[slice][set][slot]]) begin
                    writebacks[slice][set][resident[slice][set][slot]]++;
                  end
                  dirty[slice][set][resident[slice][set][slot]] = 1'b0;
                  resident[slice][set][slot] = -1;
                end
              end
            end
          end
        end

        for (int set = 0; set < 64; set++) begin
          for (int slice = 0; slice < 8; slice++) begin
            if (step < 8) begin
              absent.delete();
              for (int candidate = 0; candidate < 12; candidate++) begin
                absent.push_back(candidate);
                for (int slot = 0; slot < 8; slot++) begin
                  if (resident[slice][set][slot] == candidate) begin
                    void'(absent.pop_back());
                  end
                end
              end
              index = absent[bench::random_below(absent.size())];
              write = 1'b1;
            end else begin
              index = bench::random_below(12);
              write = bench::random_percent(30);
            end
            line = bench::line_at(slice, 32'h5400 + index, set);
            way = -1;
            for (int slot = 0; slot < 8; slot++) begin
              if (resident[slice][set][slot] == index) begin
                way = slot;
              end
            end
            if (way < 0) begin
              victim = tree_victim(tree[slice][set], (step < 8) ? 8'hFF : masks[slice]);
              if (dirty[slice][set][resident[slice][set][victim]]) begin
                writebacks[slice][set][resident[slice][set][victim]]++;
              end
              dirty[slice][set][resident[slice][set][victim]] = 1'b0;
              resident[slice][set][victim] = index;
              way = victim;
              if (!write) begin
                refills[slice][set][index]++;
              end
            end
            tree[slice][set] = tree_touch(tree[slice][set], way);
            if (write) begin
              dirty[slice][set][index] = 1'b1;
              void'(bench::write_fresh(bench::random_below(4), line));
            end else begin
              void'(bench::read_line(bench::random_below(4), line));
            end
          end
        end
      end
      bench::wait_idle();
      for (int slice = 0; slice < 8; slice++) begin
        for (int set = 0; set < 64; set++) begin
          for (int slot = 0; slot < 12; slot++) begin
            line = bench::line_at(slice, 32'h5400 + slot, set);
            bench::expect_true(bench::refills_of(line) == refills[slice][set][slot],
                               $sformatf("line %h has %0d refills where the reference tree gives %0d", line,
                                         bench::refills_of(line), refills[slice][set][slot]));
            bench::expect_true(bench::writebacks_of(line) == writebacks[slice][set][slot],
                               $sformatf("line %h has %0d writebacks where the reference tree gives %0d", line,
                                         bench::writebacks_of(line), writebacks[slice][set][slot]));
          end
        end
      end
      for (int slice = 0; slice < 8; slice++) begin
        void'(bench::config_write(0, slice, 8'h00, 1'b1, 1'b0, 1'b0));
        void'(bench::config_write(0, slice, 8'hFF, 1'b1, 1'b0, 1'b0));
      end
      bench::wait_idle();
    endtask

    static task automatic run_miss();
      fabric_delay_min = 1;
      fabric_delay_max = 1;
      check_replacement_order();
      fabric_delay_min = 3;
      fabric_delay_max = 3;
      for (int slice = 0; slice < 8; slice++) begin
        miss_in_slice(slice);
      end
    endtask

    // Collide run

    static task automatic collide_in_slice(input int slice);
      line_t line;
      line_t first;
      line_t second;
      line_t victim;
      int unsigned tag;
      int unsigned other_tag;
      int found;

      // Same line back to back, present
      line = bench::line_at(slice, 32'h6000, 5);
      void'(bench::read_line(0, line));
      bench::wait_idle();
      void'(bench::write_fresh(0, line));
      void'(bench::read_line(0, line));
      void'(bench::write_fresh(0, line));
      void'(bench::write_fresh(1, line));
      void'(bench::read_line(0, line));
      void'(bench::read_line(1, line));
      void'(bench::write_fresh(2, line));
      void'(bench::read_line(3, line));
      bench::wait_idle();
      bench::expect_true(bench::refills_of(line) == 1, "a hit on a present line fetched a refill");

      // Same line back to back, missing
      first = bench::line_at(slice, 32'h6001, 6);
      second = bench::line_at(slice, 32'h6002, 7);
      void'(bench::write_fresh(0, first));
      void'(bench::read_line(1, first));
      void'(bench::read_line(2, second));
      void'(bench::write_fresh(3, second));
      void'(bench::read_line(0, second));
      bench::wait_idle();
      bench::expect_true(bench::refills_of(first) == 0, "a read behind a write miss fetched a refill");
      bench::expect_true(bench::refills_of(second) == 1, "a line was refilled twice");

      // Read while the line's refill is outstanding
      line = bench::line_at(slice, 32'h6003, 8);
      fabric_hold[line] = 1'b1;
      tag = bench::read_line(0, line);
      other_tag = bench::read_line(1, line);
      bench::edges(150);
      bench::expect_true(!answered.exists(tag) && !answered.exists(other_tag), "a read was answered before its refill");
      fabric_hold.delete(line);
      bench::wait_idle();
      bench::expect_true(bench::refills_of(line) == 1, "a read behind a refill of its line fetched another refill");

      // Read while the line waits in the eviction buffer
      for (int index = 0; index < 8; index++) begin
        line = bench::line_at(slice, 32'h6010 + index, 9);
        void'(bench::write_fresh(index % 4, line));
        fabric_hold[line] = 1'b1;
      end
      bench::wait_idle();
      tag = bench::read_line(0, bench::line_at(slice, 32'h6020, 9));
      found = -1;
      for (int waited = 0; waited < 1000 && found < 0; waited++) begin
        @(edge_event);
        for (int index = 0; index < 8; index++) begin
          if (bench::writebacks_of(bench::line_at(slice, 32'h6010 + index, 9)) > 0) begin
            found = index;
          end
        end
      end
      bench::expect_true(found >= 0, "a miss in a full dirty set sent no writeback");
      victim = bench::line_at(slice, 32'h6010 + found, 9);
      other_tag = bench::read_line(1, victim);
      bench::edges(150);
      bench::expect_true(!answered.exists(other_tag), "a read of a line in the eviction buffer was answered early");
      fabric_hold.delete();
      bench::wait_idle();
      bench::expect_true(bench::refills_of(victim) == 1, "a read of a written-back line was not refilled");

      // A second miss in a set waits for the first one's tag write
      first = bench::line_at(slice, 32'h6030, 11);
      second = bench::line_at(slice, 32'h6031, 11);
      fabric_hold[first] = 1'b1;
      void'(bench::read_line(0, first));
      tag = bench::read_line(1, second);
      bench::edges(150);
      bench::expect_true(!answered.exists(tag) && bench::refills_of(second) == 0,
                         "a miss passed an outstanding miss of its set");
      fabric_hold.delete();
      bench::wait_idle();
      void'(bench::read_line(2, first));
      void'(bench::read_line(3, second));
      bench::wait_idle();
      bench::expect_true(bench::refills_of(first) == 1 && bench::refills_of(second) == 1,
                         "two misses of one set chose the same way");

      // A write miss behind a read miss in a set that is empty since reset
      first = bench::line_at(slice, 32'h6040, 12);
      second = bench::line_at(slice, 32'h6041, 12);
      fabric_hold[first] = 1'b1;
      void'(bench::read_line(0, first));
      tag = bench::write_fresh(1, second);
      bench::edges(150);
      bench::expect_true(!answered.exists(tag), "a write miss passed an outstanding miss of its set");
      fabric_hold.delete();
      bench::wait_idle();
      void'(bench::read_line(2, second));
      void'(bench::read_line(3, first));
      bench::wait_idle();
      bench::expect_true(bench::refills_of(second) == 0 && bench::refills_of(first) == 1,
                         "a write miss and a read miss shared a way");

      // A write miss evicts a clean line that is read right behind it
      for (int index = 0; index < 8; index++) begin
        void'(bench::read_line(index % 4, bench::line_at(slice, 32'h6050 + index, 13)));
      end
      bench::wait_idle();
      line = bench::line_at(slice, 32'h6060, 13);
      void'(bench::write_fresh(0, line));
      for (int index = 0; index < 8; index++) begin
        void'(bench::read_line(index % 4, bench::line_at(slice, 32'h6050 + index, 13)));
      end
      bench::wait_idle();
      bench::expect_true(bench::refills_of(line) == 0, "a write miss fetched a refill");
      for (int index = 0; index < 8; index++) begin
        bench::expect_true(bench::writebacks_of(bench::line_at(slice, 32'h6050 + index, 13)) == 0,
                           "a clean line was written back");
      end

      // The same, with reads and writes of every line behind it
      for (int index = 0; index < 8; index++) begin
        void'(bench::read_line(index % 4, bench::line_at(slice, 32'h6070 + index, 14)));
      end
      bench::wait_idle();
      void'(bench::write_fresh(0, bench::line_at(slice, 32'h6080, 14)));
      for (int index = 0; index < 8; index++) begin
        void'(bench::read_line(1, bench::line_at(slice, 32'h6070 + index, 14)));
        void'(bench::write_fresh(2, bench::line_at(slice, 32'h6070 + index, 14)));
      end
      for (int index = 0; index < 8; index++) begin
        void'(bench::read_line(3, bench::line_at(slice, 32'h6070 + index, 14)));
      end
      void'(bench::read_line(3, bench::line_at(slice, 32'h6080, 14)));
      bench::wait_idle();
    endtask

    static task automatic run_collide();
      fabric_delay_min = 4;
      fabric_delay_max = 4;
      for (int slice = 0; slice < 8; slice++) begin
        collide_in_slice(slice);
      end
    endtask

    // Starve run

    localparam int CREDIT_WAIT_EDGES = 200;

    // Waits at most a given number of edges for an answer, and fails with the text given if none comes
    static task automatic answer_within(input int unsigned tag, input int limit, input string what);
      int waited;
      waited = 0;
      while (!answered.exists(tag) && waited < limit) begin
        bench::edges(1);
        waited++;
      end
      bench::expect_true(answered.exists(tag), what);
    endtask

    static task automatic run_starve();
      int unsigned tag;
      int credits;
      fabric_delay_min = 60;
      fabric_delay_max = 120;
      fabric_any_order = 1'b1;

      // Dirty sets, then misses that evict them
      for (int index = 0; index < 8; index++) begin
        for (int set = 0; set < 2; set++) begin
          for (int slice = 0; slice < 8; slice++) begin
            void'(bench::write_fresh(slice % 4, bench::line_at(slice, 32'h7000 + index, set)));
          end
        end
      end
      bench::wait_idle();
      for (int index = 0; index < 8; index++) begin
        for (int set = 0; set < 2; set++) begin
          for (int slice = 0; slice < 8; slice++) begin
            void'(bench::read_line(slice % 4, bench::line_at(slice, 32'h7100 + index, set)));
            void'(bench::read_line((slice + 1) % 4, bench::line_at(slice, 32'h7000 + index, 2 + set)));
          end
        end
      end
      bench::wait_idle();

      // No response credits for a while
      fabric_delay_min = 2;
      fabric_delay_max = 6;
      cluster_credit_hold = 1'b1;
      for (int round = 0; round < 20; round++) begin
        for (int slice = 0; slice < 8; slice++) begin
          void'(bench::read_line(round % 4, bench::line_at(slice, 32'h7100 + round % 8, round % 2)));
        end
      end
      bench::edges(400);
      bench::expect_true(request_queue.size() > 0, "the cache kept taking requests with no response credit");
      bench::expect_true(outstanding > 0, "no request was waiting for a response credit");
      cluster_credit_hold = 1'b0;
      bench::wait_idle();

      // No fabric request credits for a while
      fabric_credit_hold = 1'b1;
      for (int index = 0; index < 8; index++) begin
        for (int slice = 0; slice < 8; slice++) begin
          void'(bench::read_line(slice % 4, bench::line_at(slice, 32'h7200 + index, 4 + index % 3)));
          void'(bench::read_line((slice + 2) % 4, bench::line_at(slice, 32'h7100 + index % 8, index % 2)));
        end
      end
      bench::edges(400);
      bench::expect_true(outstanding > 0, "no miss was waiting for a fabric credit");
      fabric_credit_hold = 1'b0;
      bench::wait_idle();

      // The same with misses in three sets of dirty lines. With three buffer lines a slice then has three writebacks
      // and three refill reads waiting, more than the four packets that the top keeps for it.
      for (int set = 8; set < 11; set++) begin
        for (int index = 0; index < 8; index++) begin
          for (int slice = 0; slice < 8; slice++) begin
            void'(bench::write_fresh(index % 4, bench::line_at(slice, 32'h7400 + index, set)));
          end
        end
      end
      bench::wait_idle();
      fabric_credit_hold = 1'b1;
      for (int set = 8; set < 11; set++) begin
        for (int slice = 0; slice < 8; slice++) begin
          void'(bench::read_line(slice % 4, bench::line_at(slice, 32'h7500, set)));
        end
      end
      bench::edges(400);
      bench::expect_true(outstanding > 0, "no miss with a dirty victim was waiting for a fabric credit");
      fabric_credit_hold = 1'b0;
      bench::wait_idle();

      // Both at once
      cluster_credit_hold = 1'b1;
      fabric_credit_hold = 1'b1;
      for (int index = 0; index < 6; index++) begin
        for (int slice = 0; slice < 8; slice++) begin
          void'(bench::write_fresh(slice % 4, bench::line_at(slice, 32'h7300 + index, 7)));
          void'(bench::read_line((slice + 1) % 4, bench::line_at(slice, 32'h7200 + index, 4 + index % 3)));
        end
      end
      bench::edges(300);
      fabric_credit_hold = 1'b0;
      bench::edges(300);
      cluster_credit_hold = 1'b0;
      bench::wait_idle();

      // One credit left. A partner may hold back every credit but one, and the cache must still send each packet
      // of one beat that the credit covers, while a packet of two beats waits for a second credit (a beat sent
      // without a credit fails in the port models). Toward the cluster, write acknowledges take the credits down to
      // one, a read hit of slice 1 waits with its two beats, and a write acknowledge of slice 2 takes the last one.
      bench::edges(8);
      bench::expect_true(cl_rsp_credits_at_cache == cluster_credit_depth,
                         $sformatf("the cache holds %0d response credits when idle, not %0d", cl_rsp_credits_at_cache,
                                   cluster_credit_depth));
      cluster_credit_hold = 1'b1;
      while (cl_rsp_credits_at_cache > 1) begin
        credits = cl_rsp_credits_at_cache;
        tag = bench::write_fresh(0, bench::line_at(0, 32'h7300, 7));
        answer_within(tag, CREDIT_WAIT_EDGES,
                      $sformatf("a write acknowledge waited with %0d response credit%s at the cache", credits,
                                credits == 1 ? "" : "s"));
        bench::edges(4);
      end
      void'(bench::read_line(1, bench::line_at(1, 32'h7300, 7)));
      bench::edges(CREDIT_WAIT_EDGES);
      tag = bench::write_fresh(2, bench::line_at(2, 32'h7300, 7));
      answer_within(tag, CREDIT_WAIT_EDGES,
                    "a write acknowledge waited with one response credit at the cache and a read's answer waiting");
      bench::expect_true(cl_rsp_credits_at_cache == 0, "the cache kept a response credit with a write acknowledge sent");
      cluster_credit_hold = 1'b0;
      bench::wait_idle();

      // Toward the fabric, read misses into an empty set, each with one refill read, take the credits one by one,
      // and the last refill read goes with one credit left
      bench::edges(8);
      bench::expect_true(fb_req_credits_at_cache == fabric_credit_depth,
                         $sformatf("the cache holds %0d fabric request credits when idle, not %0d",
                                   fb_req_credits_at_cache, fabric_credit_depth));
      fabric_credit_hold = 1'b1;
      for (int miss = 0; miss < 16 && fb_req_credits_at_cache > 0; miss++) begin
        credits = fb_req_credits_at_cache;
        tag = bench::read_line(miss % 4, bench::line_at(miss % 8, 32'h7600 + miss, 20));
        answer_within(tag, CREDIT_WAIT_EDGES,
                      $sformatf("a read miss waited with %0d fabric request credit%s at the cache", credits,
                                credits == 1 ? "" : "s"));
        bench::edges(4);
      end
      bench::expect_true(fb_req_credits_at_cache == 0, "the cache kept a fabric request credit after its misses");
      fabric_credit_hold = 1'b0;
      bench::wait_idle();
    endtask

    // Config run

    static task automatic walk_in_slice(input int slice);
      int start_count;
      line_t line;
      beat_t status;

      // Way disable with dirty lines in every way
      writeback_strict = 1'b1;
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b0, 1'b1);
      bench::get_config(0, slice, status);
      for (int index = 0; index < 9; index++) begin
        bench::expect_counter(status, index, 0, "cleared counters");
      end
      for (int set = 0; set < 4; set++) begin
        for (int index = 0; index < 8; index++) begin
          void'(bench::write_fresh(index % 4, bench::line_at(slice, 32'h8100 + index, set)));
        end
      end
      bench::wait_idle();
      start_count = writeback_total[slice];
      bench::set_config(0, slice, 8'h0F, 1'b1, 1'b0, 1'b0);
      bench::expect_true(writeback_total[slice] - start_count == 16,
                         "the walk did not write back the 16 dirty lines of ways 4 to 7");
      bench::get_config(0, slice, status);
      bench::expect_counter(status, COUNT_ACCESSES, 32, "walk accesses");
      bench::expect_counter(status, COUNT_MISSES, 32, "walk misses");
      bench::expect_counter(status, COUNT_HITS, 0, "walk hits");
      bench::expect_counter(status, COUNT_WRITEBACKS, 16, "walk writebacks");
      bench::expect_true(bench::counter_of(status, COUNT_WALK) >= 64, "the walk took fewer cycles than there are sets");
      writeback_strict = 1'b0;
      for (int set = 0; set < 4; set++) begin
        for (int index = 0; index < 8; index++) begin
          void'(bench::read_line(index % 4, bench::line_at(slice, 32'h8100 + index, set)));
        end
      end
      bench::wait_idle();

      // Reads right behind a way disable wait for the walk, so the lines of the disabled ways miss. The sets are
      // the last that the walk visits.
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b0, 1'b0);
      for (int set = 60; set < 64; set++) begin
        for (int index = 0; index < 8; index++) begin
          void'(bench::write_fresh(index % 4, bench::line_at(slice, 32'h8180 + index, set)));
        end
      end
      bench::wait_idle();
      writeback_strict = 1'b1;
      void'(bench::config_write(0, slice, 8'h0F, 1'b1, 1'b0, 1'b0));
      for (int set = 60; set < 64; set++) begin
        for (int index = 4; index < 8; index++) begin
          void'(bench::read_line(index % 4, bench::line_at(slice, 32'h8180 + index, set)));
        end
      end
      bench::wait_idle();
      writeback_strict = 1'b0;
      for (int set = 60; set < 64; set++) begin
        for (int index = 4; index < 8; index++) begin
          line = bench::line_at(slice, 32'h8180 + index, set);
          bench::expect_true(bench::refills_of(line) == 1, $sformatf("line %h of a disabled way hit after the walk",
                                                                      line));
        end
      end

      // A second mask change while the walk runs
      void'(bench::config_write(0, slice, 8'h03, 1'b1, 1'b0, 1'b0));
      void'(bench::config_write(1, slice, 8'h01, 1'b1, 1'b0, 1'b0));
      for (int set = 0; set < 4; set++) begin
        for (int index = 0; index < 8; index++) begin
          void'(bench::read_line(index % 4, bench::line_at(slice, 32'h8100 + index, set)));
        end
      end
      bench::wait_idle();
      bench::get_config(2, slice, status);

      // A write miss right ahead of a mask change that disables every way
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b0, 1'b0);
      writeback_strict = 1'b1;
      line = bench::line_at(slice, 32'h8200, 50);
      void'(bench::write_fresh(0, line));
      void'(bench::config_write(1, slice, 8'h00, 1'b1, 1'b0, 1'b0));
      bench::wait_idle();
      bench::expect_true(bench::writebacks_of(line) == 1, "a write miss ahead of a way disable was not written back");
      void'(bench::read_line(2, line));
      bench::wait_idle();
      writeback_strict = 1'b0;
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b0, 1'b0);

      // Predictor off, then on
      for (int set = 20; set < 28; set++) begin
        void'(bench::read_line(0, bench::line_at(slice, 32'h8300, set)));
      end
      bench::wait_idle();
      bench::set_config(3, slice, 8'hFF, 1'b0, 1'b0, 1'b1);
      for (int pass = 0; pass < 2; pass++) begin
        for (int set = 20; set < 28; set++) begin
          void'(bench::read_line(0, bench::line_at(slice, 32'h8300, set)));
        end
      end
      bench::wait_idle();
      bench::get_config(3, slice, status);
      bench::expect_counter(status, COUNT_HITS, 16, "predictor off hits");
      bench::expect_counter(status, COUNT_REPLAYS, 16, "predictor off replays");
      bench::expect_counter(status, COUNT_LOOKAHEAD, 0, "predictor off look-ahead hits");
      bench::expect_counter(status, COUNT_MRU, 0, "predictor off MRU hits");
      bench::set_config(3, slice, 8'hFF, 1'b1, 1'b0, 1'b1);
      for (int pass = 0; pass < 2; pass++) begin
        for (int set = 20; set < 28; set++) begin
          void'(bench::read_line(0, bench::line_at(slice, 32'h8300, set)));
        end
      end
      bench::wait_idle();
      bench::get_config(3, slice, status);
      bench::expect_counter(status, COUNT_ACCESSES, 16, "predictor on accesses");
      bench::expect_counter(status, COUNT_HITS, 16, "predictor on hits");
      bench::expect_counter(status, COUNT_LOOKAHEAD, 14, "predictor on look-ahead hits");
      bench::expect_counter(status, COUNT_MRU, 2, "predictor on MRU hits");
      bench::expect_counter(status, COUNT_REPLAYS, 0, "predictor on replays");
    endtask

    static task automatic run_config();
      line_t line;
      int unsigned tags [$];
      fabric_delay_min = 3;
      fabric_delay_max = 3;

      // One answer for each configuration packet among requests
      for (int round = 0; round < 3; round++) begin
        for (int target = 0; target < 8; target++) begin
          for (int index = 0; index < 4; index++) begin
            line = bench::line_at(target, 32'h8000 + index, 40 + index);
            if ((round + index) % 2 == 0) begin
              void'(bench::read_line(index, line));
            end else begin
              void'(bench::write_fresh(index, line));
            end
          end
          tags.push_back(bench::config_write(round, target, 8'hFF, 1'b1, 1'b0, 1'b0));
          tags.push_back(bench::config_read(round + 1, (target + 3) % 8));
        end
      end
      bench::wait_idle();
      foreach (tags[index]) begin
        bench::expect_true(answered.exists(tags[index]), "a configuration packet was not answered");
      end

      // Configuration reads behind a read miss, so that some of their answers meet the miss's answer, at each
      // phase of the refill
      for (int slice = 0; slice < 8; slice++) begin
        for (int delay = 2; delay < 6; delay++) begin
          fabric_delay_min = delay;
          fabric_delay_max = delay;
          void'(bench::read_line(0, bench::line_at(slice, 32'h8400 + delay, 30)));
          for (int index = 0; index < 12; index++) begin
            void'(bench::config_read(1 + index % 3, slice));
          end
          bench::wait_idle();
        end
      end
      fabric_delay_min = 3;
      fabric_delay_max = 3;

      for (int slice = 0; slice < 8; slice++) begin
        walk_in_slice(slice);
      end
    endtask

    // Parity run

    // Each error read is followed at once by a hit in another set and by a read of the same line, which must
    // wait for the invalidation and then miss
    static task automatic parity_in_slice(input int slice);
      line_t line;
      line_t other;
      line_t present;
      beat_t status;
      writeback_strict = 1'b1;
      present = bench::line_at(slice, 32'h9010, 16);
      void'(bench::read_line(0, present));
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b0, 1'b1);

      // Write miss stores a bad dirty tag
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b1, 1'b0);
      bench::get_config(0, slice, status);
      bench::expect_true(status[9] == 1'b1, "parity_inject does not read as waiting");
      line = bench::line_at(slice, 32'h9000, 12);
      void'(bench::write_fresh(1, line));
      bench::wait_idle();
      bench::get_config(0, slice, status);
      bench::expect_true(status[9] == 1'b0, "parity_inject still waits after a tag write");
      inject_unknown[slice] = 1'b0;
      void'(bench::read_error(2, line));
      void'(bench::read_line(0, present));
      model_line[line] = bench::fabric_value(line);
      void'(bench::read_line(3, line));
      bench::wait_idle();
      bench::expect_true(bench::writebacks_of(line) == 0, "a dirty line with bad parity was written back");
      bench::expect_true(bench::refills_of(line) == 1, "a line invalidated for parity was not refilled");
      bench::get_config(0, slice, status);
      bench::expect_counter(status, COUNT_PARITY, 1, "parity errors");

      // Refill stores a bad clean tag, and another line of the set finds it
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b1, 1'b0);
      line = bench::line_at(slice, 32'h9001, 13);
      other = bench::line_at(slice, 32'h9002, 13);
      void'(bench::read_line(1, line));
      bench::wait_idle();
      inject_unknown[slice] = 1'b0;
      void'(bench::read_error(2, other));
      void'(bench::read_line(0, present));
      void'(bench::read_line(3, line));
      bench::wait_idle();
      bench::expect_true(bench::refills_of(other) == 0, "a request that found bad parity fetched a refill");
      bench::expect_true(bench::refills_of(line) == 2, "a line invalidated for parity was not refilled");
      bench::get_config(0, slice, status);
      bench::expect_counter(status, COUNT_PARITY, 2, "parity errors");

      // Write hit stores a bad dirty tag
      line = bench::line_at(slice, 32'h9003, 14);
      void'(bench::read_line(1, line));
      bench::wait_idle();
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b1, 1'b0);
      void'(bench::write_fresh(2, line));
      bench::wait_idle();
      inject_unknown[slice] = 1'b0;
      void'(bench::read_error(3, line));
      void'(bench::read_line(0, present));
      model_line[line] = bench::fabric_value(line);
      void'(bench::read_line(1, line));
      bench::wait_idle();
      bench::expect_true(bench::writebacks_of(line) == 0, "a dirty line with bad parity was written back");
      bench::expect_true(bench::refills_of(line) == 2, "a line invalidated for parity was not refilled");

      // A write that finds bad parity writes nothing
      line = bench::line_at(slice, 32'h9004, 15);
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b1, 1'b0);
      void'(bench::write_fresh(1, line));
      bench::wait_idle();
      inject_unknown[slice] = 1'b0;
      void'(bench::push_packet(REQ_WRITE, 2, line, bench::new_write_value(line), 1'b1));
      void'(bench::read_line(0, present));
      model_line[line] = bench::fabric_value(line);
      void'(bench::read_line(3, line));
      bench::wait_idle();
      bench::expect_true(bench::refills_of(line) == 1 && bench::writebacks_of(line) == 0,
                         "a write that found bad parity changed the line");
      bench::get_config(0, slice, status);
      bench::expect_counter(status, COUNT_PARITY, 4, "parity errors");

      // A bad entry in every way, as the sets fill their lowest invalid way first
      for (int way = 0; way < 8; way++) begin
        for (int index = 0; index < way; index++) begin
          void'(bench::read_line(index % 4, bench::line_at(slice, 32'h9100 + index, 24 + way)));
        end
        bench::wait_idle();
        bench::set_config(0, slice, 8'hFF, 1'b1, 1'b1, 1'b0);
        line = bench::line_at(slice, 32'h9200, 24 + way);
        void'(bench::write_fresh(1, line));
        bench::wait_idle();
        inject_unknown[slice] = 1'b0;
        void'(bench::read_error(2, line));
        void'(bench::read_line(0, present));
        model_line[line] = bench::fabric_value(line);
        void'(bench::read_line(3, line));
        bench::wait_idle();
        bench::expect_true(bench::writebacks_of(line) == 0 && bench::refills_of(line) == 1,
                           "a line with bad parity was written back or not refilled");
      end
      bench::get_config(0, slice, status);
      bench::expect_counter(status, COUNT_PARITY, 12, "parity errors");
      bench::expect_true(bench::refills_of(present) == 1, "a line of another set was lost after a parity error");
      writeback_strict = 1'b0;
    endtask

    // A way disable meets a dirty entry with bad parity. The line is filled into way 0 while only way 0 is
    // enabled, and a write hit then stores its dirty tag with inverted parity.
    static task automatic walk_parity_in_slice(input int slice);
      line_t line;
      beat_t status;
      line = bench::line_at(slice, 32'h9300, 40);
      bench::set_config(0, slice, 8'h01, 1'b1, 1'b0, 1'b1);
      void'(bench::read_line(1, line));
      bench::wait_idle();
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b1, 1'b0);
      void'(bench::write_fresh(2, line));
      bench::wait_idle();
      inject_unknown[slice] = 1'b0;
      bench::set_config(0, slice, 8'hFE, 1'b1, 1'b0, 1'b0);
      bench::get_config(0, slice, status);
      bench::expect_true(bench::writebacks_of(line) == 0, "the walk wrote back a dirty line with bad parity");
      bench::expect_counter(status, COUNT_PARITY, 1, "walk parity errors");

      // The written data is lost with the entry
      model_line[line] = bench::fabric_value(line);
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b0, 1'b0);
      void'(bench::read_line(3, line));
      bench::wait_idle();
      bench::expect_true(bench::refills_of(line) == 2, "a line dropped by the walk was not refilled");
    endtask

    // An error read issues right behind a write hit on a clean line, whose dirty-bit write takes the tag macros in
    // the error read's compare cycle. A read that issues two cycles later then delays the invalidation by one
    // cycle. The bad entry and the written line both lie in way 0, and the later read leaves at each of eight
    // offsets, so that one of them meets the delayed invalidation.
    static task automatic parity_behind_tag_write(input int slice);
      line_t written;
      line_t bad;
      line_t other;
      beat_t status;
      writeback_strict = 1'b1;
      other = bench::line_at(slice, 32'h9600, 60);
      void'(bench::read_line(0, other));
      bench::set_config(0, slice, 8'hFF, 1'b1, 1'b0, 1'b1);
      for (int offset = 0; offset < 8; offset++) begin
        written = bench::line_at(slice, 32'h9400 + offset, 42 + offset);
        bad = bench::line_at(slice, 32'h9500 + offset, 50 + offset);
        void'(bench::read_line(1, written));
        bench::wait_idle();
        bench::set_config(0, slice, 8'hFF, 1'b1, 1'b1, 1'b0);
        void'(bench::read_line(2, bad));
        bench::wait_idle();
        inject_unknown[slice] = 1'b0;

        void'(bench::write_fresh(3, written));
        void'(bench::read_error(0, bad));
        bench::edges(offset);
        void'(bench::read_line(1, other));
        bench::wait_idle();
        void'(bench::read_line(2, bad));
        bench::wait_idle();
        bench::expect_true(bench::refills_of(bad) == 2 && bench::writebacks_of(bad) == 0,
                           $sformatf("a bad entry behind a write hit was not invalidated (offset %0d)", offset));
      end
      bench::get_config(0, slice, status);
      bench::expect_counter(status, COUNT_PARITY, 8, "parity errors behind write hits");
      writeback_strict = 1'b0;
    endtask

    static task automatic run_parity();
      fabric_delay_min = 3;
      fabric_delay_max = 3;
      for (int slice = 0; slice < 8; slice++) begin
        parity_in_slice(slice);
      end
      for (int slice = 0; slice < 8; slice++) begin
        walk_parity_in_slice(slice);
      end
      for (int slice = 0; slice < 8; slice++) begin
        parity_behind_tag_write(slice);
      end
    endtask

    // Reset run

    static function automatic line_t reset_line(input int index);
      return bench::line_at(index % 8, 32'hA000 + index / 8, 3 + index / 80);
    endfunction

    // Settings other than the reset values now and then, which the reset must restore
    static function automatic void push_mixed(input int count, input int lines);
      line_t line;
      for (int index = 0; index < count; index++) begin
        line = reset_line(bench::random_below(lines));
        if (bench::random_percent(3)) begin
          void'(bench::config_write(bench::random_below(4), bench::random_below(8), 8'h3C, 1'b0, 1'b0, 1'b0));
        end else if (bench::random_percent(50)) begin
          void'(bench::read_line(bench::random_below(4), line));
        end else begin
          void'(bench::write_fresh(bench::random_below(4), line));
        end
      end
    endfunction

    // The cluster sends its first request with the first credit that the cache returns
    static task automatic release_and_read_first(input line_t line);
      int unsigned tag;
      int start_count;
      beat_t status;
      model_line = fabric_memory;
      start_count = bench::refills_of(line);
      @(edge_event);
      reset_level = 1'b1;
      @(edge_event);
      tag = bench::read_line(0, line);
      bench::wait_answer(tag);
      bench::expect_true(sample_edge[tag] == first_request_credit_edge + 1,
                         "the first request did not leave with the first credit");
      bench::expect_true(bench::refills_of(line) == start_count + 1, "a line from before the reset was still valid");
      bench::expect_true(cache_request_credits > 1, "the cache returned no request credits after reset");
      bench::expect_true(cache_response_credits > 1, "the cache returned no fabric response credits after reset");

      // Counters start from zero, and the first read is a miss
      for (int slice = 0; slice < 8; slice++) begin
        bench::get_config(1, slice, status);
        for (int index = 0; index < 9; index++) begin
          bench::expect_counter(status, index,
                                (slice == int'(bench::slice_of(line)) &&
                                 (index == COUNT_ACCESSES || index == COUNT_MISSES)) ? 1 : 0,
                                "counter after reset");
        end
      end
    endtask

    // Every counter of every slice counts before a reset, so that the check after it sees each one cleared. Core 0
    // reads two lines of neighbouring sets twice (misses, an MRU hit and a look-ahead hit), core 3 reads the first
    // line again once another line of its set is the MRU way (a replay), a write that stores bad parity is read (a
    // parity error), and way 7 is disabled under a set of eight dirty lines (a walk and a writeback).
    static task automatic count_everything();
      line_t first [8];
      line_t second [8];
      line_t bad [8];
      beat_t status;
      for (int slice = 0; slice < 8; slice++) begin
        first[slice] = bench::line_at(slice, 32'hA800, 10);
        second[slice] = bench::line_at(slice, 32'hA800, 11);
        bad[slice] = bench::line_at(slice, 32'hA801, 30);
        void'(bench::read_line(0, first[slice]));
        void'(bench::read_line(0, second[slice]));
      end
      bench::wait_idle();
      for (int slice = 0; slice < 8; slice++) begin
        void'(bench::read_line(0, first[slice]));
        void'(bench::read_line(0, second[slice]));
        void'(bench::read_line(2, bench::line_at(slice, 32'hA802, 10)));
      end
      bench::wait_idle();
      for (int slice = 0; slice < 8; slice++) begin
        void'(bench::read_line(3, first[slice]));
      end
      bench::wait_idle();

      // Parity error
      for (int slice = 0; slice < 8; slice++) begin
        bench::set_config(0, slice, 8'hFF, 1'b1, 1'b1, 1'b0);
        void'(bench::write_fresh(1, bad[slice]));
      end
      bench::wait_idle();
      for (int slice = 0; slice < 8; slice++) begin
        inject_unknown[slice] = 1'b0;
        void'(bench::read_error(2, bad[slice]));
        model_line[bad[slice]] = bench::fabric_value(bad[slice]);
      end
      bench::wait_idle();

      // Walk with a writeback
      for (int slice = 0; slice < 8; slice++) begin
        for (int index = 0; index < 8; index++) begin
          void'(bench::write_fresh(index % 4, bench::line_at(slice, 32'hA810 + index, 20)));
        end
        void'(bench::config_write(0, slice, 8'h7F, 1'b1, 1'b0, 1'b0));
      end
      bench::wait_idle();
      for (int slice = 0; slice < 8; slice++) begin
        bench::get_config(1, slice, status);
        for (int index = 0; index < 9; index++) begin
          bench::expect_true(bench::counter_of(status, index) > 0,
                             $sformatf("counter %0d of slice %0d did not count before the reset", index, slice));
        end
      end
    endtask

    static task automatic run_reset();
      int lines;
      int refills_start [96];
      lines = 96;
      fabric_delay_min = 10;
      fabric_delay_max = 30;
      fabric_any_order = 1'b1;

      // Reset with misses, writebacks and answers in flight
      id_low = 0;
      id_high = 15;
      push_mixed(400, lines);
      bench::edges(300);
      for (int waited = 0; waited < 2000 && !(outstanding > 0 && fabric_pending > 0); waited++) begin
        @(edge_event);
      end
      bench::expect_true(outstanding > 0 && fabric_pending > 0, "the reset did not meet traffic in flight");
      reset_level = 1'b0;
      bench::edges(12);
      id_low = 16;
      id_high = 31;
      release_and_read_first(reset_line(0));

      // Nothing cached survived the reset
      for (int index = 0; index < lines; index++) begin
        refills_start[index] = bench::refills_of(reset_line(index));
      end
      for (int index = 1; index < lines; index++) begin
        void'(bench::read_line(index % 4, reset_line(index)));
      end
      bench::wait_idle();
      for (int index = 1; index < lines; index++) begin
        bench::expect_true(bench::refills_of(reset_line(index)) == refills_start[index] + 1,
                           "a line from before the reset was still valid");
      end

      // Reset again, then once more during the tag initialisation
      count_everything();
      push_mixed(200, lines);
      bench::edges(300);
      reset_level = 1'b0;
      bench::edges(10);
      id_low = 0;
      id_high = 15;
      model_line = fabric_memory;
      @(edge_event);
      reset_level = 1'b1;
      void'(bench::read_line(1, reset_line(5)));
      bench::edges(30);
      reset_level = 1'b0;
      bench::edges(10);
      id_low = 16;
      id_high = 31;
      release_and_read_first(reset_line(9));
      push_mixed(200, lines);
      bench::wait_idle();
      for (int index = 0; index < lines; index++) begin
        void'(bench::read_line(index % 4, reset_line(index)));
      end
      bench::wait_idle();

      // Resets at varying points of the traffic, with the id ranges swapped each time
      for (int round = 0; round < 8; round++) begin
        push_mixed(150, lines);
        bench::edges(bench::random_range(20, 400));
        reset_level = 1'b0;
        bench::edges(10);
        id_low = (round % 2 == 0) ? 0 : 16;
        id_high = id_low + 15;
        release_and_read_first(reset_line(bench::random_below(lines)));
        for (int index = 0; index < 16; index++) begin
          void'(bench::read_line(index % 4, reset_line(bench::random_below(lines))));
        end
        bench::wait_idle();
      end
    endtask

    // Random run

    static task automatic run_random();
      int slices [3];
      line_t pool [$];
      line_t line;
      int choice;
      int base;
      logic [7:0] masks [8];
      masks = '{8'hFF, 8'hFF, 8'h0F, 8'hF0, 8'h3C, 8'h01, 8'h80, 8'h00};
      fabric_delay_min = 1;
      fabric_delay_max = 40;
      fabric_any_order = 1'b1;
      fabric_beat_gap_percent = 15;
      fabric_credit_delay_max = 5;
      cluster_credit_delay_max = 6;
      request_gap_percent = 25;
      beat_gap_percent = 10;
      idle_junk = 1'b1;

      // Line pool of two neighbouring sets in three slices, and a few lines elsewhere
      slices[0] = bench::random_below(8);
      slices[1] = (slices[0] + 1 + bench::random_below(7)) % 8;
      slices[2] = (slices[1] + 1 + bench::random_below(7)) % 8;
      if (slices[2] == slices[0]) begin
        slices[2] = (slices[2] + 1) % 8;
      end
      for (int slot = 0; slot < 3; slot++) begin
        base = bench::random_below(63);
        for (int tag = 0; tag < 10; tag++) begin
          pool.push_back(bench::line_at(slices[slot], 32'hB000 + tag, base));
          pool.push_back(bench::line_at(slices[slot], 32'hB000 + tag, base + 1));
        end
      end
      for (int index = 0; index < 8; index++) begin
        pool.push_back(bench::line_at(index, 32'hB100 + bench::random_below(4), bench::random_below(64)));
      end

      for (int index = 0; index < 900; index++) begin
        choice = bench::random_below(1000);
        line = pool[bench::random_below(pool.size())];
        if (choice < 440) begin
          void'(bench::read_line(bench::random_below(4), line));
        end else if (choice < 880) begin
          void'(bench::write_fresh(bench::random_below(4), line));
        end else if (choice < 940) begin
          void'(bench::config_read(bench::random_below(4), bench::random_below(8)));
        end else if (choice < 952) begin
          void'(bench::config_write(bench::random_below(4), int'(bench::slice_of(line)), masks[bench::random_below(8)],
                                    bench::random_percent(70), 1'b0, bench::random_percent(20)));
        end else begin
          base = bench::random_below(56);
          for (int step = 0; step < 8; step++) begin
            void'(bench::read_line(0, {line[33:6], 6'(base + step)}));
          end
        end
        if (index % 150 == 149) begin
          bench::wait_queue_below(20);
          cluster_credit_hold = 1'b1;
          bench::edges(60);
          cluster_credit_hold = 1'b0;
        end
      end
      bench::wait_idle();

      // Every line read back with all ways enabled
      for (int target = 0; target < 8; target++) begin
        void'(bench::config_write(0, target, 8'hFF, 1'b1, 1'b0, 1'b0));
      end
      foreach (pool[index]) begin
        void'(bench::read_line(bench::random_below(4), pool[index]));
      end
      bench::wait_idle();
    endtask

  endclass

endpackage
