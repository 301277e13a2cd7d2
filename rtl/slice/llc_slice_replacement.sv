// Tree pseudo-LRU per set over the enabled ways. The state of the issuing request's set is captured at issue, the
// victim is formed from it during the tag compare, and the touched state is written back at the end of the compare.
// Each tree bit points to the half that holds the victim (1 for the upper half).
module llc_slice_replacement
  import llc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic config_write,
  input  logic [WAYS-1:0] config_way_enable,

  input  logic capture,
  input  logic [SET_W-1:0] capture_set,
  output logic [WAY_W-1:0] victim_way,

  input  logic touch,
  input  logic [SET_W-1:0] touch_set,
  input  logic [WAY_W-1:0] touch_way,
  input  logic clear,
  input  logic [SET_W-1:0] clear_set
);

  localparam int NODES = WAYS - 1;

  logic [SETS-1:0][NODES-1:0] state;
  logic [NODES-1:0] captured;
  logic [NODES-1:0] touched;
  logic write;
  logic [SET_W-1:0] write_set;
  logic [NODES-1:0] write_state;
  logic [3:0] half_enable;
  logic [1:0] pair_enable;
  logic [WAYS-1:0] way_enable;

  // Own copy of the way-enable mask
  // A copy of u_config.way_enable written by the same configuration write, kept beside the victim tree for the same
  // reason as the tag pipe's copy (worst setup path of the r19 slice, runs r19), and kept from merging with it.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_enable <= '1;
    end else if (config_write) begin
      way_enable <= config_way_enable;
    end
  end

  // State of the issuing set
  always_ff @(posedge clk) begin
    if (capture) begin
      captured <= state[capture_set];
    end
  end

  // Victim, skipping halves and ways without an enabled way
  always_comb begin
    victim_way[2] = (|way_enable[7:4]) & (~(|way_enable[3:0]) | captured[0]);
    half_enable = victim_way[2] ? way_enable[7:4] : way_enable[3:0];
    victim_way[1] = (|half_enable[3:2]) & (~(|half_enable[1:0]) | captured[1 + victim_way[2]]);
    pair_enable = victim_way[1] ? half_enable[3:2] : half_enable[1:0];
    victim_way[0] = pair_enable[1] & (~pair_enable[0] | captured[3 + victim_way[2:1]]);
  end

  // Touched state points away from the used way
  always_comb begin
    touched = captured;
    touched[0] = ~touch_way[2];
    touched[1 + touch_way[2]] = ~touch_way[1];
    touched[3 + touch_way[2:1]] = ~touch_way[0];
  end

  // One write port for the initialisation and the touches
  assign write = clear | touch;
  assign write_set = clear ? clear_set : touch_set;
  assign write_state = clear ? '0 : touched;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (write && write_set == SET_W'(s)) begin
        state[s] <= write_state;
      end
    end
  end

endmodule
