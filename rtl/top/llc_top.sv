// Top of the cluster last-level cache
// Requests pass the queue at the middle of the spine and go out on one bus with a valid per
// slice. Responses and fabric requests are granted whole packets ahead and merged from the
// slices' output registers into a register at the middle, and refills come in through the east
// and middle registers. The top also holds the reset pipeline and the credit start after reset.
module llc_top
  import llc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out,

  input  logic cl_req_valid,
  input  logic [1:0] cl_req_opcode,
  input  logic [ADDR_W-1:0] cl_req_addr,
  input  logic [SRC_W-1:0] cl_req_src,
  input  logic [ID_W-1:0] cl_req_id,
  input  logic [DATA_W-1:0] cl_req_data,
  input  logic cl_req_last,
  output logic cl_req_crd,

  output logic cl_rsp_valid,
  output logic [2:0] cl_rsp_opcode,
  output logic [SRC_W-1:0] cl_rsp_src,
  output logic [ID_W-1:0] cl_rsp_id,
  output logic [DATA_W-1:0] cl_rsp_data,
  output logic cl_rsp_last,
  input  logic cl_rsp_crd,

  output logic fb_req_valid,
  output logic fb_req_opcode,
  output logic [ADDR_W-1:0] fb_req_addr,
  output logic [FB_ID_W-1:0] fb_req_id,
  output logic [DATA_W-1:0] fb_req_data,
  output logic fb_req_last,
  input  logic fb_req_crd,

  input  logic fb_rsp_valid,
  input  logic fb_rsp_opcode,
  input  logic [FB_ID_W-1:0] fb_rsp_id,
  input  logic [DATA_W-1:0] fb_rsp_data,
  input  logic fb_rsp_last,
  output logic fb_rsp_crd
);

  logic logic_rst_n;
  logic credit_release;

  // Request bus
  logic [SLICES-1:0] slice_cl_req_valid;
  logic [1:0] bus_cl_req_opcode;
  logic [ADDR_W-1:0] bus_cl_req_addr;
  logic [SRC_W-1:0] bus_cl_req_src;
  logic [ID_W-1:0] bus_cl_req_id;
  logic [DATA_W-1:0] bus_cl_req_data;
  logic bus_cl_req_last;
  logic [SLICES-1:0] slice_cl_req_crd;

  // Slice responses
  logic [SLICES-1:0] slice_cl_rsp_req;
  logic [SLICES-1:0] slice_cl_rsp_len;
  logic [SLICES-1:0] slice_cl_rsp_gnt;
  logic [SLICES-1:0] response_select;
  logic [SLICES-1:0] slice_cl_rsp_valid;
  logic [SLICES-1:0][2:0] slice_cl_rsp_opcode;
  logic [SLICES-1:0][SRC_W-1:0] slice_cl_rsp_src;
  logic [SLICES-1:0][ID_W-1:0] slice_cl_rsp_id;
  logic [SLICES-1:0][DATA_W-1:0] slice_cl_rsp_data;
  logic [SLICES-1:0] slice_cl_rsp_last;

  // Slice fabric requests
  logic [SLICES-1:0] slice_fb_req_req;
  logic [SLICES-1:0] slice_fb_req_len;
  logic [SLICES-1:0] slice_fb_req_gnt;
  logic [SLICES-1:0] fabric_select;
  logic [SLICES-1:0] slice_fb_req_valid;
  logic [SLICES-1:0] slice_fb_req_opcode;
  logic [SLICES-1:0][ADDR_W-1:0] slice_fb_req_addr;
  logic [SLICES-1:0][SLICE_FB_ID_W-1:0] slice_fb_req_id;
  logic [SLICES-1:0][DATA_W-1:0] slice_fb_req_data;
  logic [SLICES-1:0] slice_fb_req_last;

  // Refill bus
  logic [SLICES-1:0] slice_fb_rsp_valid;
  logic bus_fb_rsp_opcode;
  logic [SLICE_FB_ID_W-1:0] bus_fb_rsp_id;
  logic [DATA_W-1:0] bus_fb_rsp_data;
  logic bus_fb_rsp_last;

  // Reset pipeline
  llc_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .logic_rst_n(logic_rst_n),
    .credit_release(credit_release)
  );

  // Requests
  llc_top_request_queue u_request_queue (
    .clk(clk),
    .rst_n(logic_rst_n),
    .credit_release(credit_release),
    .cl_req_valid(cl_req_valid),
    .cl_req_opcode(cl_req_opcode),
    .cl_req_addr(cl_req_addr),
    .cl_req_src(cl_req_src),
    .cl_req_id(cl_req_id),
    .cl_req_data(cl_req_data),
    .cl_req_last(cl_req_last),
    .cl_req_crd(cl_req_crd),
    .slice_credit(slice_cl_req_crd),
    .slice_valid(slice_cl_req_valid),
    .slice_opcode(bus_cl_req_opcode),
    .slice_addr(bus_cl_req_addr),
    .slice_src(bus_cl_req_src),
    .slice_id(bus_cl_req_id),
    .slice_data(bus_cl_req_data),
    .slice_last(bus_cl_req_last)
  );

  // Responses
  llc_top_packet_scheduler u_response_scheduler (
    .clk(clk),
    .rst_n(logic_rst_n),
    .packet_request(slice_cl_rsp_req),
    .packet_long(slice_cl_rsp_len),
    .partner_credit(cl_rsp_crd),
    .grant(slice_cl_rsp_gnt),
    .select(response_select)
  );

  llc_top_response_merge u_response_merge (
    .clk(clk),
    .rst_n(logic_rst_n),
    .select(response_select),
    .slice_valid(slice_cl_rsp_valid),
    .slice_opcode(slice_cl_rsp_opcode),
    .slice_src(slice_cl_rsp_src),
    .slice_id(slice_cl_rsp_id),
    .slice_data(slice_cl_rsp_data),
    .slice_last(slice_cl_rsp_last),
    .cl_rsp_valid(cl_rsp_valid),
    .cl_rsp_opcode(cl_rsp_opcode),
    .cl_rsp_src(cl_rsp_src),
    .cl_rsp_id(cl_rsp_id),
    .cl_rsp_data(cl_rsp_data),
    .cl_rsp_last(cl_rsp_last)
  );

  // Fabric requests
  llc_top_packet_scheduler u_fabric_scheduler (
    .clk(clk),
    .rst_n(logic_rst_n),
    .packet_request(slice_fb_req_req),
    .packet_long(slice_fb_req_len),
    .partner_credit(fb_req_crd),
    .grant(slice_fb_req_gnt),
    .select(fabric_select)
  );

  llc_top_fabric_request u_fabric_request (
    .clk(clk),
    .rst_n(logic_rst_n),
    .select(fabric_select),
    .slice_valid(slice_fb_req_valid),
    .slice_opcode(slice_fb_req_opcode),
    .slice_addr(slice_fb_req_addr),
    .slice_id(slice_fb_req_id),
    .slice_data(slice_fb_req_data),
    .slice_last(slice_fb_req_last),
    .fb_req_valid(fb_req_valid),
    .fb_req_opcode(fb_req_opcode),
    .fb_req_addr(fb_req_addr),
    .fb_req_id(fb_req_id),
    .fb_req_data(fb_req_data),
    .fb_req_last(fb_req_last)
  );

  // Refills
  llc_top_refill u_refill (
    .clk(clk),
    .rst_n(logic_rst_n),
    .credit_release(credit_release),
    .fb_rsp_valid(fb_rsp_valid),
    .fb_rsp_opcode(fb_rsp_opcode),
    .fb_rsp_id(fb_rsp_id),
    .fb_rsp_data(fb_rsp_data),
    .fb_rsp_last(fb_rsp_last),
    .fb_rsp_crd(fb_rsp_crd),
    .slice_valid(slice_fb_rsp_valid),
    .slice_opcode(bus_fb_rsp_opcode),
    .slice_id(bus_fb_rsp_id),
    .slice_data(bus_fb_rsp_data),
    .slice_last(bus_fb_rsp_last)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[17:16] = 2'b00;

  // Slice chains
  // Both ends of every slice chain are gated with scan_en, so that the
  // functional mode, which holds scan_en low, sees constants on the wires of
  // up to 1 mm between the slices and the scan ports instead of timing them
  // at the period.
  logic [15:0] slice_scan_in;
  logic [15:0] slice_scan_out;

  assign slice_scan_in = scan_in[15:0] & {16{scan_en}};
  assign scan_out[15:0] = slice_scan_out & {16{scan_en}};

  // Slice 0
  llc_slice u_slice_0 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[1:0]),
    .scan_out(slice_scan_out[1:0]),
    .slice_id(SLICE_W'(0)),
    .cl_req_valid(slice_cl_req_valid[0]),
    .cl_req_opcode(bus_cl_req_opcode),
    .cl_req_addr(bus_cl_req_addr),
    .cl_req_src(bus_cl_req_src),
    .cl_req_id(bus_cl_req_id),
    .cl_req_data(bus_cl_req_data),
    .cl_req_last(bus_cl_req_last),
    .cl_req_crd(slice_cl_req_crd[0]),
    .cl_rsp_req(slice_cl_rsp_req[0]),
    .cl_rsp_len(slice_cl_rsp_len[0]),
    .cl_rsp_gnt(slice_cl_rsp_gnt[0]),
    .cl_rsp_valid(slice_cl_rsp_valid[0]),
    .cl_rsp_opcode(slice_cl_rsp_opcode[0]),
    .cl_rsp_src(slice_cl_rsp_src[0]),
    .cl_rsp_id(slice_cl_rsp_id[0]),
    .cl_rsp_data(slice_cl_rsp_data[0]),
    .cl_rsp_last(slice_cl_rsp_last[0]),
    .fb_req_req(slice_fb_req_req[0]),
    .fb_req_len(slice_fb_req_len[0]),
    .fb_req_gnt(slice_fb_req_gnt[0]),
    .fb_req_valid(slice_fb_req_valid[0]),
    .fb_req_opcode(slice_fb_req_opcode[0]),
    .fb_req_addr(slice_fb_req_addr[0]),
    .fb_req_id(slice_fb_req_id[0]),
    .fb_req_data(slice_fb_req_data[0]),
    .fb_req_last(slice_fb_req_last[0]),
    .fb_rsp_valid(slice_fb_rsp_valid[0]),
    .fb_rsp_opcode(bus_fb_rsp_opcode),
    .fb_rsp_id(bus_fb_rsp_id),
    .fb_rsp_data(bus_fb_rsp_data),
    .fb_rsp_last(bus_fb_rsp_last)
  );

  // Slice 1
  llc_slice u_slice_1 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[3:2]),
    .scan_out(slice_scan_out[3:2]),
    .slice_id(SLICE_W'(1)),
    .cl_req_valid(slice_cl_req_valid[1]),
    .cl_req_opcode(bus_cl_req_opcode),
    .cl_req_addr(bus_cl_req_addr),
    .cl_req_src(bus_cl_req_src),
    .cl_req_id(bus_cl_req_id),
    .cl_req_data(bus_cl_req_data),
    .cl_req_last(bus_cl_req_last),
    .cl_req_crd(slice_cl_req_crd[1]),
    .cl_rsp_req(slice_cl_rsp_req[1]),
    .cl_rsp_len(slice_cl_rsp_len[1]),
    .cl_rsp_gnt(slice_cl_rsp_gnt[1]),
    .cl_rsp_valid(slice_cl_rsp_valid[1]),
    .cl_rsp_opcode(slice_cl_rsp_opcode[1]),
    .cl_rsp_src(slice_cl_rsp_src[1]),
    .cl_rsp_id(slice_cl_rsp_id[1]),
    .cl_rsp_data(slice_cl_rsp_data[1]),
    .cl_rsp_last(slice_cl_rsp_last[1]),
    .fb_req_req(slice_fb_req_req[1]),
    .fb_req_len(slice_fb_req_len[1]),
    .fb_req_gnt(slice_fb_req_gnt[1]),
    .fb_req_valid(slice_fb_req_valid[1]),
    .fb_req_opcode(slice_fb_req_opcode[1]),
    .fb_req_addr(slice_fb_req_addr[1]),
    .fb_req_id(slice_fb_req_id[1]),
    .fb_req_data(slice_fb_req_data[1]),
    .fb_req_last(slice_fb_req_last[1]),
    .fb_rsp_valid(slice_fb_rsp_valid[1]),
    .fb_rsp_opcode(bus_fb_rsp_opcode),
    .fb_rsp_id(bus_fb_rsp_id),
    .fb_rsp_data(bus_fb_rsp_data),
    .fb_rsp_last(bus_fb_rsp_last)
  );

  // Slice 2
  llc_slice u_slice_2 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[5:4]),
    .scan_out(slice_scan_out[5:4]),
    .slice_id(SLICE_W'(2)),
    .cl_req_valid(slice_cl_req_valid[2]),
    .cl_req_opcode(bus_cl_req_opcode),
    .cl_req_addr(bus_cl_req_addr),
    .cl_req_src(bus_cl_req_src),
    .cl_req_id(bus_cl_req_id),
    .cl_req_data(bus_cl_req_data),
    .cl_req_last(bus_cl_req_last),
    .cl_req_crd(slice_cl_req_crd[2]),
    .cl_rsp_req(slice_cl_rsp_req[2]),
    .cl_rsp_len(slice_cl_rsp_len[2]),
    .cl_rsp_gnt(slice_cl_rsp_gnt[2]),
    .cl_rsp_valid(slice_cl_rsp_valid[2]),
    .cl_rsp_opcode(slice_cl_rsp_opcode[2]),
    .cl_rsp_src(slice_cl_rsp_src[2]),
    .cl_rsp_id(slice_cl_rsp_id[2]),
    .cl_rsp_data(slice_cl_rsp_data[2]),
    .cl_rsp_last(slice_cl_rsp_last[2]),
    .fb_req_req(slice_fb_req_req[2]),
    .fb_req_len(slice_fb_req_len[2]),
    .fb_req_gnt(slice_fb_req_gnt[2]),
    .fb_req_valid(slice_fb_req_valid[2]),
    .fb_req_opcode(slice_fb_req_opcode[2]),
    .fb_req_addr(slice_fb_req_addr[2]),
    .fb_req_id(slice_fb_req_id[2]),
    .fb_req_data(slice_fb_req_data[2]),
    .fb_req_last(slice_fb_req_last[2]),
    .fb_rsp_valid(slice_fb_rsp_valid[2]),
    .fb_rsp_opcode(bus_fb_rsp_opcode),
    .fb_rsp_id(bus_fb_rsp_id),
    .fb_rsp_data(bus_fb_rsp_data),
    .fb_rsp_last(bus_fb_rsp_last)
  );

  // Slice 3
  llc_slice u_slice_3 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[7:6]),
    .scan_out(slice_scan_out[7:6]),
    .slice_id(SLICE_W'(3)),
    .cl_req_valid(slice_cl_req_valid[3]),
    .cl_req_opcode(bus_cl_req_opcode),
    .cl_req_addr(bus_cl_req_addr),
    .cl_req_src(bus_cl_req_src),
    .cl_req_id(bus_cl_req_id),
    .cl_req_data(bus_cl_req_data),
    .cl_req_last(bus_cl_req_last),
    .cl_req_crd(slice_cl_req_crd[3]),
    .cl_rsp_req(slice_cl_rsp_req[3]),
    .cl_rsp_len(slice_cl_rsp_len[3]),
    .cl_rsp_gnt(slice_cl_rsp_gnt[3]),
    .cl_rsp_valid(slice_cl_rsp_valid[3]),
    .cl_rsp_opcode(slice_cl_rsp_opcode[3]),
    .cl_rsp_src(slice_cl_rsp_src[3]),
    .cl_rsp_id(slice_cl_rsp_id[3]),
    .cl_rsp_data(slice_cl_rsp_data[3]),
    .cl_rsp_last(slice_cl_rsp_last[3]),
    .fb_req_req(slice_fb_req_req[3]),
    .fb_req_len(slice_fb_req_len[3]),
    .fb_req_gnt(slice_fb_req_gnt[3]),
    .fb_req_valid(slice_fb_req_valid[3]),
    .fb_req_opcode(slice_fb_req_opcode[3]),
    .fb_req_addr(slice_fb_req_addr[3]),
    .fb_req_id(slice_fb_req_id[3]),
    .fb_req_data(slice_fb_req_data[3]),
    .fb_req_last(slice_fb_req_last[3]),
    .fb_rsp_valid(slice_fb_rsp_valid[3]),
    .fb_rsp_opcode(bus_fb_rsp_opcode),
    .fb_rsp_id(bus_fb_rsp_id),
    .fb_rsp_data(bus_fb_rsp_data),
    .fb_rsp_last(bus_fb_rsp_last)
  );

  // Slice 4
  llc_slice u_slice_4 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[9:8]),
    .scan_out(slice_scan_out[9:8]),
    .slice_id(SLICE_W'(4)),
    .cl_req_valid(slice_cl_req_valid[4]),
    .cl_req_opcode(bus_cl_req_opcode),
    .cl_req_addr(bus_cl_req_addr),
    .cl_req_src(bus_cl_req_src),
    .cl_req_id(bus_cl_req_id),
    .cl_req_data(bus_cl_req_data),
    .cl_req_last(bus_cl_req_last),
    .cl_req_crd(slice_cl_req_crd[4]),
    .cl_rsp_req(slice_cl_rsp_req[4]),
    .cl_rsp_len(slice_cl_rsp_len[4]),
    .cl_rsp_gnt(slice_cl_rsp_gnt[4]),
    .cl_rsp_valid(slice_cl_rsp_valid[4]),
    .cl_rsp_opcode(slice_cl_rsp_opcode[4]),
    .cl_rsp_src(slice_cl_rsp_src[4]),
    .cl_rsp_id(slice_cl_rsp_id[4]),
    .cl_rsp_data(slice_cl_rsp_data[4]),
    .cl_rsp_last(slice_cl_rsp_last[4]),
    .fb_req_req(slice_fb_req_req[4]),
    .fb_req_len(slice_fb_req_len[4]),
    .fb_req_gnt(slice_fb_req_gnt[4]),
    .fb_req_valid(slice_fb_req_valid[4]),
    .fb_req_opcode(slice_fb_req_opcode[4]),
    .fb_req_addr(slice_fb_req_addr[4]),
    .fb_req_id(slice_fb_req_id[4]),
    .fb_req_data(slice_fb_req_data[4]),
    .fb_req_last(slice_fb_req_last[4]),
    .fb_rsp_valid(slice_fb_rsp_valid[4]),
    .fb_rsp_opcode(bus_fb_rsp_opcode),
    .fb_rsp_id(bus_fb_rsp_id),
    .fb_rsp_data(bus_fb_rsp_data),
    .fb_rsp_last(bus_fb_rsp_last)
  );

  // Slice 5
  llc_slice u_slice_5 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[11:10]),
    .scan_out(slice_scan_out[11:10]),
    .slice_id(SLICE_W'(5)),
    .cl_req_valid(slice_cl_req_valid[5]),
    .cl_req_opcode(bus_cl_req_opcode),
    .cl_req_addr(bus_cl_req_addr),
    .cl_req_src(bus_cl_req_src),
    .cl_req_id(bus_cl_req_id),
    .cl_req_data(bus_cl_req_data),
    .cl_req_last(bus_cl_req_last),
    .cl_req_crd(slice_cl_req_crd[5]),
    .cl_rsp_req(slice_cl_rsp_req[5]),
    .cl_rsp_len(slice_cl_rsp_len[5]),
    .cl_rsp_gnt(slice_cl_rsp_gnt[5]),
    .cl_rsp_valid(slice_cl_rsp_valid[5]),
    .cl_rsp_opcode(slice_cl_rsp_opcode[5]),
    .cl_rsp_src(slice_cl_rsp_src[5]),
    .cl_rsp_id(slice_cl_rsp_id[5]),
    .cl_rsp_data(slice_cl_rsp_data[5]),
    .cl_rsp_last(slice_cl_rsp_last[5]),
    .fb_req_req(slice_fb_req_req[5]),
    .fb_req_len(slice_fb_req_len[5]),
    .fb_req_gnt(slice_fb_req_gnt[5]),
    .fb_req_valid(slice_fb_req_valid[5]),
    .fb_req_opcode(slice_fb_req_opcode[5]),
    .fb_req_addr(slice_fb_req_addr[5]),
    .fb_req_id(slice_fb_req_id[5]),
    .fb_req_data(slice_fb_req_data[5]),
    .fb_req_last(slice_fb_req_last[5]),
    .fb_rsp_valid(slice_fb_rsp_valid[5]),
    .fb_rsp_opcode(bus_fb_rsp_opcode),
    .fb_rsp_id(bus_fb_rsp_id),
    .fb_rsp_data(bus_fb_rsp_data),
    .fb_rsp_last(bus_fb_rsp_last)
  );

  // Slice 6
  llc_slice u_slice_6 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[13:12]),
    .scan_out(slice_scan_out[13:12]),
    .slice_id(SLICE_W'(6)),
    .cl_req_valid(slice_cl_req_valid[6]),
    .cl_req_opcode(bus_cl_req_opcode),
    .cl_req_addr(bus_cl_req_addr),
    .cl_req_src(bus_cl_req_src),
    .cl_req_id(bus_cl_req_id),
    .cl_req_data(bus_cl_req_data),
    .cl_req_last(bus_cl_req_last),
    .cl_req_crd(slice_cl_req_crd[6]),
    .cl_rsp_req(slice_cl_rsp_req[6]),
    .cl_rsp_len(slice_cl_rsp_len[6]),
    .cl_rsp_gnt(slice_cl_rsp_gnt[6]),
    .cl_rsp_valid(slice_cl_rsp_valid[6]),
    .cl_rsp_opcode(slice_cl_rsp_opcode[6]),
    .cl_rsp_src(slice_cl_rsp_src[6]),
    .cl_rsp_id(slice_cl_rsp_id[6]),
    .cl_rsp_data(slice_cl_rsp_data[6]),
    .cl_rsp_last(slice_cl_rsp_last[6]),
    .fb_req_req(slice_fb_req_req[6]),
    .fb_req_len(slice_fb_req_len[6]),
    .fb_req_gnt(slice_fb_req_gnt[6]),
    .fb_req_valid(slice_fb_req_valid[6]),
    .fb_req_opcode(slice_fb_req_opcode[6]),
    .fb_req_addr(slice_fb_req_addr[6]),
    .fb_req_id(slice_fb_req_id[6]),
    .fb_req_data(slice_fb_req_data[6]),
    .fb_req_last(slice_fb_req_last[6]),
    .fb_rsp_valid(slice_fb_rsp_valid[6]),
    .fb_rsp_opcode(bus_fb_rsp_opcode),
    .fb_rsp_id(bus_fb_rsp_id),
    .fb_rsp_data(bus_fb_rsp_data),
    .fb_rsp_last(bus_fb_rsp_last)
  );

  // Slice 7
  llc_slice u_slice_7 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[15:14]),
    .scan_out(slice_scan_out[15:14]),
    .slice_id(SLICE_W'(7)),
    .cl_req_valid(slice_cl_req_valid[7]),
    .cl_req_opcode(bus_cl_req_opcode),
    .cl_req_addr(bus_cl_req_addr),
    .cl_req_src(bus_cl_req_src),
    .cl_req_id(bus_cl_req_id),
    .cl_req_data(bus_cl_req_data),
    .cl_req_last(bus_cl_req_last),
    .cl_req_crd(slice_cl_req_crd[7]),
    .cl_rsp_req(slice_cl_rsp_req[7]),
    .cl_rsp_len(slice_cl_rsp_len[7]),
    .cl_rsp_gnt(slice_cl_rsp_gnt[7]),
    .cl_rsp_valid(slice_cl_rsp_valid[7]),
    .cl_rsp_opcode(slice_cl_rsp_opcode[7]),
    .cl_rsp_src(slice_cl_rsp_src[7]),
    .cl_rsp_id(slice_cl_rsp_id[7]),
    .cl_rsp_data(slice_cl_rsp_data[7]),
    .cl_rsp_last(slice_cl_rsp_last[7]),
    .fb_req_req(slice_fb_req_req[7]),
    .fb_req_len(slice_fb_req_len[7]),
    .fb_req_gnt(slice_fb_req_gnt[7]),
    .fb_req_valid(slice_fb_req_valid[7]),
    .fb_req_opcode(slice_fb_req_opcode[7]),
    .fb_req_addr(slice_fb_req_addr[7]),
    .fb_req_id(slice_fb_req_id[7]),
    .fb_req_data(slice_fb_req_data[7]),
    .fb_req_last(slice_fb_req_last[7]),
    .fb_rsp_valid(slice_fb_rsp_valid[7]),
    .fb_rsp_opcode(bus_fb_rsp_opcode),
    .fb_rsp_id(bus_fb_rsp_id),
    .fb_rsp_data(bus_fb_rsp_data),
    .fb_rsp_last(bus_fb_rsp_last)
  );

endmodule
