// Lengths of one slice's requested packets
module llc_top_length_queue
  import llc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic push_long,
  input  logic pop,
  output logic stored,
  output logic stored_long
);

  // Room for the answer places of a slice of any size
  localparam int POINTER_W = $clog2(FLIGHT_ANSWER_PLACES + FB_LINES_MAX);
  localparam int DEPTH = 2 ** POINTER_W;

  logic [DEPTH-1:0] entry;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [POINTER_W:0] count;
  logic [POINTER_W:0] count_kept;

  // A request granted in its own cycle is written and read out at the same edge
  assign stored = (count != '0);
  assign stored_long = entry[head];
  assign count_kept = count + (POINTER_W + 1)'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head + POINTER_W'(1);
        count <= count_kept - (POINTER_W + 1)'(1);
      end else begin
        count <= count_kept;
      end
      tail <= tail + POINTER_W'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_long;
    end
  end

endmodule
