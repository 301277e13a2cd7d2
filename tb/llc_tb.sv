// Self-checking testbench of the cluster last-level cache
module llc_tb;
  import llc_tb_pkg::*;
  import llc_tb_runs_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  logic cl_req_valid;
  logic [1:0] cl_req_opcode;
  logic [33:0] cl_req_addr;
  logic [1:0] cl_req_src;
  logic [4:0] cl_req_id;
  logic [255:0] cl_req_data;
  logic cl_req_last;
  logic cl_req_crd;
  logic cl_rsp_valid;
  logic [2:0] cl_rsp_opcode;
  logic [1:0] cl_rsp_src;
  logic [4:0] cl_rsp_id;
  logic [255:0] cl_rsp_data;
  logic cl_rsp_last;
  logic cl_rsp_crd;

  logic fb_req_valid;
  logic fb_req_opcode;
  logic [33:0] fb_req_addr;
  logic [5:0] fb_req_id;
  logic [255:0] fb_req_data;
  logic fb_req_last;
  logic fb_req_crd;
  logic fb_rsp_valid;
  logic fb_rsp_opcode;
  logic [5:0] fb_rsp_id;
  logic [255:0] fb_rsp_data;
  logic fb_rsp_last;
  logic fb_rsp_crd;

  llc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cl_req_valid(cl_req_valid),
    .cl_req_opcode(cl_req_opcode),
    .cl_req_addr(cl_req_addr),
    .cl_req_src(cl_req_src),
    .cl_req_id(cl_req_id),
    .cl_req_data(cl_req_data),
    .cl_req_last(cl_req_last),
    .cl_req_crd(cl_req_crd),
    .cl_rsp_valid(cl_rsp_valid),
    .cl_rsp_opcode(cl_rsp_opcode),
    .cl_rsp_src(cl_rsp_src),
    .cl_rsp_id(cl_rsp_id),
    .cl_rsp_data(cl_rsp_data),
    .cl_rsp_last(cl_rsp_last),
    .cl_rsp_crd(cl_rsp_crd),
    .fb_req_valid(fb_req_valid),
    .fb_req_opcode(fb_req_opcode),
    .fb_req_addr(fb_req_addr),
    .fb_req_id(fb_req_id),
    .fb_req_data(fb_req_data),
    .fb_req_last(fb_req_last),
    .fb_req_crd(fb_req_crd),
    .fb_rsp_valid(fb_rsp_valid),
    .fb_rsp_opcode(fb_rsp_opcode),
    .fb_rsp_id(fb_rsp_id),
    .fb_rsp_data(fb_rsp_data),
    .fb_rsp_last(fb_rsp_last),
    .fb_rsp_crd(fb_rsp_crd)
  );

  llc_tb_cluster cluster (
    .clk(clk),
    .rst_n(rst_n),
    .cl_req_valid(cl_req_valid),
    .cl_req_opcode(cl_req_opcode),
    .cl_req_addr(cl_req_addr),
    .cl_req_src(cl_req_src),
    .cl_req_id(cl_req_id),
    .cl_req_data(cl_req_data),
    .cl_req_last(cl_req_last),
    .cl_req_crd(cl_req_crd),
    .cl_rsp_valid(cl_rsp_valid),
    .cl_rsp_opcode(cl_rsp_opcode),
    .cl_rsp_src(cl_rsp_src),
    .cl_rsp_id(cl_rsp_id),
    .cl_rsp_data(cl_rsp_data),
    .cl_rsp_last(cl_rsp_last),
    .cl_rsp_crd(cl_rsp_crd)
  );

  llc_tb_fabric fabric (
    .clk(clk),
    .rst_n(rst_n),
    .fb_req_valid(fb_req_valid),
    .fb_req_opcode(fb_req_opcode),
    .fb_req_addr(fb_req_addr),
    .fb_req_id(fb_req_id),
    .fb_req_data(fb_req_data),
    .fb_req_last(fb_req_last),
    .fb_req_crd(fb_req_crd),
    .fb_rsp_valid(fb_rsp_valid),
    .fb_rsp_opcode(fb_rsp_opcode),
    .fb_rsp_id(fb_rsp_id),
    .fb_rsp_data(fb_rsp_data),
    .fb_rsp_last(fb_rsp_last),
    .fb_rsp_crd(fb_rsp_crd)
  );

  // Clock
  real period_ns = 0.943;
  real high_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = period_ns / 2.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Watchdog
  localparam int WATCHDOG_EDGES = 200000;

  initial begin
    repeat (WATCHDOG_EDGES) @(posedge clk);
    bench::fail("the run did not finish before the watchdog");
  end

  // Edge event and reset for the runs
  always @(posedge clk) begin
    rst_n <= reset_level;
    -> edge_event;
  end

  // Run selection
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    bench::random_seed(seed);
    // The fewest credits that a partner returns
    if (test == "random") begin
      cluster_credit_depth = (seed % 2 == 1) ? 2 : bench::random_range(2, 16);
      fabric_credit_depth = (seed % 2 == 0) ? 2 : bench::random_range(2, 16);
    end
    if (test == "starve") begin
      cluster_credit_depth = 2;
      fabric_credit_depth = 3;
    end
    void'($value$plusargs("cluster_credits=%d", cluster_credit_depth));
    void'($value$plusargs("fabric_credits=%d", fabric_credit_depth));
    void'($value$plusargs("fb_lines=%d", fill_buffer_lines));

    // Power-up reset
    reset_level = 1'b0;
    bench::edges(16);
    reset_level = 1'b1;

    case (test)
      "workload": runs::run_workload();
      "stream": runs::run_stream();
      "rate": runs::run_rate();
      "latency": runs::run_latency();
      "miss": runs::run_miss();
      "collide": runs::run_collide();
      "starve": runs::run_starve();
      "config": runs::run_config();
      "parity": runs::run_parity();
      "reset": runs::run_reset();
      "random": runs::run_random();
      default: bench::fail($sformatf("unknown test %s", test));
    endcase
    bench::wait_idle();
    $display("%0d edges, %0d requests, %0d fabric request beats", cluster_edge, next_tag - 1, fabric_request_beats);
    $display("BENCH PASS");
    $finish;
  end

endmodule
