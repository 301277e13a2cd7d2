// Way-disable walk. For every set, and every way outside the enable mask, it reads the tag entry, sends a dirty line to
// the eviction buffer for its writeback, and writes an invalid entry over a valid or bad one. Tag reads and writes take
// free tag cycles, decided one cycle ahead, and the read-outs free data cycles. A bad entry is invalidated without a
// writeback and counted with the parity errors. No request issues while the walk runs.
module llc_slice_walk
  import llc_pkg::*;
#(
  localparam int SLICE_LINE_W = TAG_W + SET_W
) (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [WAYS-1:0] disabled_ways,
  output logic active,

  // Tag operations
  output logic tag_request,
  output logic tag_write,
  output logic [WAY_W-1:0] way,
  output logic [SET_W-1:0] set,
  input  logic tag_grant,
  input  logic entry_valid,
  input  logic entry_dirty,
  input  logic entry_bad,
  input  logic [TAG_W-1:0] entry_tag,
  output logic bad_found,

  // Eviction of a dirty line
  input  logic eviction_free,
  output logic eviction_allocate,
  output logic [SLICE_LINE_W-1:0] eviction_line
);

  typedef enum logic [2:0] {
    READ,
    READ_WAIT,
    CHECK,
    EVICT,
    INVALIDATE
  } step_t;

  step_t step;
  logic [WAYS-1:0] walk_ways;
  logic [WAYS-1:0] remaining;
  logic [WAYS-1:0] remaining_after;
  logic [TAG_W-1:0] tag;
  logic advance;
  logic last_set;

  // Step of the current set and way
  assign tag_request = active & ((step == READ) | (step == INVALIDATE));
  assign tag_write = step == INVALIDATE;
  assign eviction_allocate = active & (step == EVICT) & eviction_free;
  assign eviction_line = {tag, set};
  assign bad_found = active & (step == CHECK) & entry_bad;

  assign advance = active & (((step == CHECK) & ~entry_valid & ~entry_bad) | ((step == INVALIDATE) & tag_grant));
  assign remaining_after = remaining & ~(WAYS'(1) << way);
  assign last_set = set == SET_W'(SETS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (advance && remaining_after == '0 && last_set) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= READ;
      walk_ways <= disabled_ways;
      remaining <= disabled_ways;
      set <= '0;
      way <= lowest_way(disabled_ways);
    end else if (advance) begin
      step <= READ;
      if (remaining_after == '0) begin
        remaining <= walk_ways;
        set <= set + 1'b1;
        way <= lowest_way(walk_ways);
      end else begin
        remaining <= remaining_after;
        way <= lowest_way(remaining_after);
      end
    end else begin
      case (step)
        READ: begin
          if (tag_grant) begin
            step <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          step <= CHECK;
        end
        CHECK: begin
          tag <= entry_tag;
          if (entry_valid && entry_dirty && !entry_bad) begin
            step <= EVICT;
          end else begin
            step <= INVALIDATE;
          end
        end
        EVICT: begin
          if (eviction_free) begin
            step <= INVALIDATE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  function automatic logic [WAY_W-1:0] lowest_way(input logic [WAYS-1:0] ways);
    lowest_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        lowest_way = WAY_W'(w);
      end
    end
  endfunction

endmodule
