// Four-state reset check of the top with its eight slices, and of one slice alone
`timescale 1ns/1ps

module reset_x_tb
  import llc_pkg::*;
;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 150;
  localparam int ANSWER_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic checking = 1'b0;
  int unsigned unknowns = 0;
  int unsigned cycle = 0;

  always #0.5 clk = ~clk;

  // Top ports
  logic [17:0] scan_out;
  logic cl_req_valid = 1'b0;
  logic [1:0] cl_req_opcode = 'x;
  logic [ADDR_W-1:0] cl_req_addr = 'x;
  logic [SRC_W-1:0] cl_req_src = 'x;
  logic [ID_W-1:0] cl_req_id = 'x;
  logic [DATA_W-1:0] cl_req_data = 'x;
  logic cl_req_last = 'x;
  logic cl_req_crd;
  logic cl_rsp_valid;
  logic [2:0] cl_rsp_opcode;
  logic [SRC_W-1:0] cl_rsp_src;
  logic [ID_W-1:0] cl_rsp_id;
  logic [DATA_W-1:0] cl_rsp_data;
  logic cl_rsp_last;
  logic cl_rsp_crd = 1'b0;
  logic fb_req_valid;
  logic fb_req_opcode;
  logic [ADDR_W-1:0] fb_req_addr;
  logic [FB_ID_W-1:0] fb_req_id;
  logic [DATA_W-1:0] fb_req_data;
  logic fb_req_last;
  logic fb_req_crd = 1'b0;
  logic fb_rsp_crd;

  // Payload inputs stay unknown while their valid is low
  llc_top dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in('x), .scan_out(scan_out),
    .cl_req_valid(cl_req_valid), .cl_req_opcode(cl_req_opcode), .cl_req_addr(cl_req_addr),
    .cl_req_src(cl_req_src), .cl_req_id(cl_req_id), .cl_req_data(cl_req_data),
    .cl_req_last(cl_req_last), .cl_req_crd(cl_req_crd),
    .cl_rsp_valid(cl_rsp_valid), .cl_rsp_opcode(cl_rsp_opcode), .cl_rsp_src(cl_rsp_src),
    .cl_rsp_id(cl_rsp_id), .cl_rsp_data(cl_rsp_data), .cl_rsp_last(cl_rsp_last),
    .cl_rsp_crd(cl_rsp_crd),
    .fb_req_valid(fb_req_valid), .fb_req_opcode(fb_req_opcode), .fb_req_addr(fb_req_addr),
    .fb_req_id(fb_req_id), .fb_req_data(fb_req_data), .fb_req_last(fb_req_last),
    .fb_req_crd(fb_req_crd),
    .fb_rsp_valid(1'b0), .fb_rsp_opcode('x), .fb_rsp_id('x), .fb_rsp_data('x),
    .fb_rsp_last('x), .fb_rsp_crd(fb_rsp_crd)
  );

  // One slice alone, with its control inputs low
  logic [1:0] slice_scan_out;
  logic slice_cl_req_crd;
  logic slice_cl_rsp_req;
  logic slice_cl_rsp_len;
  logic slice_cl_rsp_valid;
  logic slice_fb_req_req;
  logic slice_fb_req_len;
  logic slice_fb_req_valid;

  llc_slice alone (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in('x), .scan_out(slice_scan_out),
    .slice_id(SLICE_W'(5)),
    .cl_req_valid(1'b0), .cl_req_opcode('x), .cl_req_addr('x), .cl_req_src('x),
    .cl_req_id('x), .cl_req_data('x), .cl_req_last('x), .cl_req_crd(slice_cl_req_crd),
    .cl_rsp_req(slice_cl_rsp_req), .cl_rsp_len(slice_cl_rsp_len), .cl_rsp_gnt(1'b0),
    .cl_rsp_valid(slice_cl_rsp_valid), .cl_rsp_opcode(), .cl_rsp_src(), .cl_rsp_id(),
    .cl_rsp_data(), .cl_rsp_last(),
    .fb_req_req(slice_fb_req_req), .fb_req_len(slice_fb_req_len), .fb_req_gnt(1'b0),
    .fb_req_valid(slice_fb_req_valid), .fb_req_opcode(), .fb_req_addr(), .fb_req_id(),
    .fb_req_data(), .fb_req_last(),
    .fb_rsp_valid(1'b0), .fb_rsp_opcode('x), .fb_rsp_id('x), .fb_rsp_data('x), .fb_rsp_last('x)
  );

  task automatic known(input string name, input logic [DATA_W-1:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("reset_x: edge %0d: %s is unknown (%h)", cycle, name, value);
      end
    end
  endtask

  // Control outputs, and the fields that a valid or request qualifies,
  // sampled half a cycle after each edge
  always @(negedge clk) begin
    if (checking) begin
      known("llc_top scan_out", DATA_W'(scan_out));
      known("llc_top cl_req_crd", DATA_W'(cl_req_crd));
      known("llc_top cl_rsp_valid", DATA_W'(cl_rsp_valid));
      known("llc_top fb_req_valid", DATA_W'(fb_req_valid));
      known("llc_top fb_rsp_crd", DATA_W'(fb_rsp_crd));
      if (cl_rsp_valid === 1'b1) begin
        known("llc_top cl_rsp_opcode", DATA_W'(cl_rsp_opcode));
        known("llc_top cl_rsp_src", DATA_W'(cl_rsp_src));
        known("llc_top cl_rsp_id", DATA_W'(cl_rsp_id));
        known("llc_top cl_rsp_data", cl_rsp_data);
        known("llc_top cl_rsp_last", DATA_W'(cl_rsp_last));
      end
      if (fb_req_valid === 1'b1) begin
        known("llc_top fb_req_opcode", DATA_W'(fb_req_opcode));
        known("llc_top fb_req_addr", DATA_W'(fb_req_addr));
        known("llc_top fb_req_id", DATA_W'(fb_req_id));
        known("llc_top fb_req_last", DATA_W'(fb_req_last));
      end

      // Slice ports inside the top, one bit for each slice
      known("slice cl_req_valid", DATA_W'(dut.slice_cl_req_valid));
      known("slice cl_req_crd", DATA_W'(dut.slice_cl_req_crd));
      known("slice cl_rsp_req", DATA_W'(dut.slice_cl_rsp_req));
      known("slice cl_rsp_gnt", DATA_W'(dut.slice_cl_rsp_gnt));
      known("slice cl_rsp_valid", DATA_W'(dut.slice_cl_rsp_valid));
      known("slice fb_req_req", DATA_W'(dut.slice_fb_req_req));
      known("slice fb_req_gnt", DATA_W'(dut.slice_fb_req_gnt));
      known("slice fb_req_valid", DATA_W'(dut.slice_fb_req_valid));
      known("slice fb_rsp_valid", DATA_W'(dut.slice_fb_rsp_valid));
      known("slice cl_rsp_len", DATA_W'(dut.slice_cl_rsp_len & dut.slice_cl_rsp_req));
      known("slice fb_req_len", DATA_W'(dut.slice_fb_req_len & dut.slice_fb_req_req));

      known("llc_slice scan_out", DATA_W'(slice_scan_out));
      known("llc_slice cl_req_crd", DATA_W'(slice_cl_req_crd));
      known("llc_slice cl_rsp_req", DATA_W'(slice_cl_rsp_req));
      known("llc_slice cl_rsp_valid", DATA_W'(slice_cl_rsp_valid));
      known("llc_slice fb_req_req", DATA_W'(slice_fb_req_req));
      known("llc_slice fb_req_valid", DATA_W'(slice_fb_req_valid));
      if (slice_cl_rsp_req === 1'b1) begin
        known("llc_slice cl_rsp_len", DATA_W'(slice_cl_rsp_len));
      end
      if (slice_fb_req_req === 1'b1) begin
        known("llc_slice fb_req_len", DATA_W'(slice_fb_req_len));
      end
    end
  end

  // Credits that the top gives, and answers that come back
  int unsigned credits = 0;
  int unsigned answers = 0;

  always @(posedge clk) begin
    if (rst_n && cl_req_crd === 1'b1) begin
      credits++;
    end
    if (rst_n && cl_rsp_valid === 1'b1 && cl_rsp_last === 1'b1) begin
      answers++;
    end
    cycle++;
  end

  // Reset, idle, then a configuration read of each slice
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    cycle = 0;
    @(posedge clk);
    #0.1 checking = 1'b1;

    // Partners' credits, one pulse a cycle from edge 8
    repeat (8) @(posedge clk);
    for (int pulse = 0; pulse < 8; pulse++) begin
      #0.1 cl_rsp_crd = 1'b1;
      fb_req_crd = 1'b1;
      @(posedge clk);
    end
    #0.1 cl_rsp_crd = 1'b0;
    fb_req_crd = 1'b0;

    repeat (IDLE_CYCLES) @(posedge clk);
    for (int slice = 0; slice < SLICES; slice++) begin
      while (credits == 0) @(posedge clk);
      #0.1 cl_req_valid = 1'b1;
      cl_req_opcode = CL_CFG_READ;
      cl_req_addr = ADDR_W'(slice);
      cl_req_src = SRC_W'(slice);
      cl_req_id = ID_W'(slice);
      cl_req_last = 1'b1;
      credits--;
      @(posedge clk);
      #0.1 cl_req_valid = 1'b0;
      cl_req_opcode = 'x;
      cl_req_addr = 'x;
      cl_req_src = 'x;
      cl_req_id = 'x;
      cl_req_last = 'x;
    end

    for (int wait_cycle = 0; wait_cycle < ANSWER_CYCLES && answers < SLICES; wait_cycle++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (answers != SLICES) begin
      $display("reset_x: %0d of %0d configuration reads answered", answers, SLICES);
      unknowns++;
    end
    if (unknowns > 0) begin
      $display("reset_x: fails, %0d unknown values in %0d edges", unknowns, cycle);
    end else begin
      $display("reset_x: passes, no control output unknown in %0d edges after reset", cycle);
    end
    $finish;
  end

endmodule
