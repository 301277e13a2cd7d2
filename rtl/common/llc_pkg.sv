// Shared widths and encodings of the cluster last-level cache
package llc_pkg;

  // Address and data
  localparam int ADDR_W = 34;
  localparam int DATA_W = 256;
  localparam int LINE_W = 512;
  localparam int SRC_W = 2;
  localparam int ID_W = 5;
  localparam int SLICES = 8;
  localparam int SLICE_W = 3;

  // Slice arrays
  localparam int WAYS = 8;
  localparam int WAY_W = 3;
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int TAG_W = 25;
  localparam int TAG_ENTRY_W = 28;
  localparam int DATA_ROW_W = 8;
  localparam int LANE_W = 128;

  // Fabric ids: {slice, kind, entry}
  localparam int ENTRY_W = 2;
  localparam int SLICE_FB_ID_W = 3;
  localparam int FB_ID_W = 6;

  // Credits and scheduling
  localparam int CREDIT_W = 5;
  localparam int CREDIT_START = 8;
  localparam int PENDING_PACKETS = 4;

  // Answer places of a slice: one for each request in flight, and one for each fill buffer line that a miss holds
  localparam int FLIGHT_ANSWER_PLACES = 3;
  localparam int FB_LINES_MAX = 3;
  localparam int INIT_CYCLES = 64;

  // Status counters
  localparam int COUNTERS = 9;
  localparam int COUNTER_W = 24;

  // Cluster request opcodes
  localparam logic [1:0] CL_READ = 2'd0;
  localparam logic [1:0] CL_WRITE = 2'd1;
  localparam logic [1:0] CL_CFG_WRITE = 2'd2;
  localparam logic [1:0] CL_CFG_READ = 2'd3;

  // Cluster response opcodes
  localparam logic [2:0] RSP_READ_DATA = 3'd0;
  localparam logic [2:0] RSP_WRITE_ACK = 3'd1;
  localparam logic [2:0] RSP_CFG_ACK = 3'd2;
  localparam logic [2:0] RSP_CFG_DATA = 3'd3;
  localparam logic [2:0] RSP_ERROR = 3'd4;

  // Fabric opcodes
  localparam logic FB_REFILL_READ = 1'b0;
  localparam logic FB_WRITEBACK = 1'b1;
  localparam logic FB_REFILL_DATA = 1'b0;
  localparam logic FB_WRITEBACK_ACK = 1'b1;

  // Status counter indices
  localparam int CNT_ACCESS = 0;
  localparam int CNT_HIT = 1;
  localparam int CNT_LOOKAHEAD_HIT = 2;
  localparam int CNT_MRU_HIT = 3;
  localparam int CNT_REPLAY = 4;
  localparam int CNT_MISS = 5;
  localparam int CNT_WRITEBACK = 6;
  localparam int CNT_PARITY = 7;
  localparam int CNT_WALK = 8;

  // Slice of a line address
  function automatic logic [SLICE_W-1:0] slice_of(input logic [ADDR_W-1:0] line);
    logic [26:0] tag;
    logic [SLICE_W-1:0] fold;
    tag = {2'b00, line[ADDR_W-1:9]};
    fold = '0;
    for (int group = 0; group < 9; group++) begin
      fold = fold ^ tag[3*group +: 3];
    end
    return line[8:6] ^ fold;
  endfunction

endpackage
