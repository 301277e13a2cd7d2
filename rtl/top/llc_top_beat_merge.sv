// AND-OR merge of the slices' output registers
module llc_top_beat_merge
  import llc_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic [SLICES-1:0] select,
  input  logic [SLICES-1:0][WIDTH-1:0] beat,
  output logic [WIDTH-1:0] merged
);

  localparam int COLUMNS = SLICES / 2;

  // Slice k and slice k + 4 face each other across the spine, so each column
  // of two is merged first, beside its pins, and then each half. Only one wire
  // a bit then runs along the spine from every column and every half. The
  // keeps stop synthesis from merging the slices in another order.
  (* keep *) logic [COLUMNS-1:0][WIDTH-1:0] column;
  (* keep *) logic [WIDTH-1:0] west;
  (* keep *) logic [WIDTH-1:0] east;

  // Columns
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column[c] = (beat[c] & {WIDTH{select[c]}}) | (beat[c + COLUMNS] & {WIDTH{select[c + COLUMNS]}});
    end
  end

  // Halves of the spine, west and east of the middle register
  assign west = column[0] | column[1];
  assign east = column[2] | column[3];
  assign merged = west | east;

endmodule
