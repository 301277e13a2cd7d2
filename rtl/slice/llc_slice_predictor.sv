// Way predictor. Each source core has a look-ahead entry with the way of one line, found by probing the next set of
// its last read, and each set has a most recently used way. The probe made by the head read stays pending until that
// read issues and is then loaded into its core's entry. A tag write to the probed set cancels it, and a tag write to a
// set and way clears every entry that points there, so a look-ahead prediction is never wrong. The prediction for the
// head is formed one cycle before issue, for the data address register, and kept for the tag compare.
module llc_slice_predictor
  import llc_pkg::*;
#(
  localparam int SLICE_LINE_W = TAG_W + SET_W
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [SLICE_LINE_W-1:0] head_line,
  input  logic [SRC_W-1:0] head_src,
  input  logic head_issue,
  output logic [WAY_W-1:0] prediction,
  output logic head_lookahead,
  output logic [WAY_W-1:0] predicted_way,
  output logic predicted_by_lookahead,

  input  logic mru_write,
  input  logic [SET_W-1:0] mru_set,
  input  logic [WAY_W-1:0] mru_way,

  input  logic probe_result_valid,
  input  logic probe_hit,
  input  logic [WAY_W-1:0] probe_way,

  input  logic tag_write,
  input  logic [SET_W-1:0] tag_write_set,
  input  logic [WAYS-1:0] tag_write_ways
);

  localparam int SOURCES = 1 << SRC_W;

  logic [SOURCES-1:0] lookahead_valid;
  logic [SOURCES-1:0][SLICE_LINE_W-1:0] lookahead_line;
  logic [SOURCES-1:0][WAY_W-1:0] lookahead_way;
  logic [SETS-1:0][WAY_W-1:0] mru;

  logic pending_valid;
  logic pending_hit;
  logic [WAY_W-1:0] pending_way;

  logic [SET_W-1:0] next_set;
  logic probe_cancel;
  logic load;
  logic load_hit;
  logic [WAY_W-1:0] load_way;
  logic lookahead_match;
  logic [SOURCES-1:0] lookahead_clear;
  logic [SOURCES-1:0][SET_W-1:0] lookahead_set;

  // Probe result of the head, pending until it issues
  assign next_set = head_line[SET_W-1:0] + 1'b1;
  assign probe_cancel = tag_write & (tag_write_set == next_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (head_issue) begin
      pending_valid <= 1'b0;
    end else if (probe_result_valid) begin
      pending_valid <= ~probe_cancel;
    end else if (probe_cancel) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_result_valid) begin
      pending_hit <= probe_hit;
      pending_way <= probe_way;
    end
  end

  // Look-ahead entries
  // No tag write happens in an issue cycle, so a load never meets a clear.
  assign load = head_issue & (probe_result_valid | pending_valid);
  assign load_hit = probe_result_valid ? probe_hit : pending_hit;
  assign load_way = probe_result_valid ? probe_way : pending_way;

  for (genvar r = 0; r < SOURCES; r++) begin : g_clear
    assign lookahead_set[r] = lookahead_line[r][SET_W-1:0];
    assign lookahead_clear[r] = tag_write & (lookahead_set[r] == tag_write_set) & tag_write_ways[lookahead_way[r]];
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < SOURCES; r++) begin
      if (!rst_n) begin
        lookahead_valid[r] <= 1'b0;
      end else if (load && head_src == SRC_W'(r)) begin
        lookahead_valid[r] <= load_hit;
      end else if (lookahead_clear[r]) begin
        lookahead_valid[r] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < SOURCES; r++) begin
      if (load && head_src == SRC_W'(r)) begin
        lookahead_line[r] <= {head_line[SLICE_LINE_W-1:SET_W], next_set};
        lookahead_way[r] <= load_way;
      end
    end
  end

  // Most recently used way per set
  always_ff @(posedge clk) begin
    if (mru_write) begin
      mru[mru_set] <= mru_way;
    end
  end

  // Prediction for the head
  assign lookahead_match = lookahead_valid[head_src] & (lookahead_line[head_src] == head_line);
  assign prediction = lookahead_match ? lookahead_way[head_src] : mru[head_line[SET_W-1:0]];
  assign head_lookahead = lookahead_match;

  always_ff @(posedge clk) begin
    predicted_way <= prediction;
    predicted_by_lookahead <= lookahead_match;
  end

endmodule
