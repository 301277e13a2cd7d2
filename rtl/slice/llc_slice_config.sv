// Configuration registers and status counters of the slice. A configuration write applies when it issues, which the
// issue stage allows only once the slice has drained, and starts a walk when a way leaves the enable mask. Its
// acknowledge is asked for once the walk has ended and the fabric has acknowledged the walk's writebacks. A
// configuration read takes the register word in the cycle after it issues.
module llc_slice_config
  import llc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Configuration write
  input  logic apply,
  input  logic [DATA_W-1:0] apply_data,
  input  logic [SRC_W-1:0] apply_src,
  input  logic [ID_W-1:0] apply_id,
  output logic walk_start,
  input  logic walk_active,
  input  logic eviction_busy,

  // Settings
  output logic [WAYS-1:0] way_enable,
  output logic predict_enable,
  output logic parity_inject,
  input  logic tag_write,

  // Counter events
  input  logic count_access,
  input  logic count_hit,
  input  logic count_lookahead_hit,
  input  logic count_mru_hit,
  input  logic count_replay,
  input  logic count_miss,
  input  logic count_writeback,
  input  logic [3:0] count_parity,

  // Register word and acknowledge
  output logic [DATA_W-1:0] config_word,
  output logic answer_pending,
  output logic answer_request,
  output logic [SRC_W-1:0] answer_src,
  output logic [ID_W-1:0] answer_id,
  input  logic answer_push
);

  localparam int WAY_ENABLE_BIT = 0;
  localparam int PREDICT_ENABLE_BIT = 8;
  localparam int PARITY_INJECT_BIT = 9;
  localparam int CLEAR_COUNTERS_BIT = 10;
  localparam int COUNTER_BASE = 32;

  logic [COUNTERS-1:0][COUNTER_W-1:0] counter;
  logic [COUNTERS-1:0][3:0] increment;
  logic [COUNTERS-1:0][3:0] increment_register;
  logic clear;

  // Settings
  // The tag pipe and the replacement keep copies of way_enable written by the same apply. The keep stops synthesis
  // from merging this register, which serves the register word and the walk, into one of them.
  assign walk_start = apply & (|(way_enable & ~apply_data[WAY_ENABLE_BIT +: WAYS]));

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_enable <= '1;
      predict_enable <= 1'b1;
      parity_inject <= 1'b0;
    end else if (apply) begin
      way_enable <= apply_data[WAY_ENABLE_BIT +: WAYS];
      predict_enable <= apply_data[PREDICT_ENABLE_BIT];
      parity_inject <= apply_data[PARITY_INJECT_BIT];
    end else if (tag_write) begin
      parity_inject <= 1'b0;
    end
  end

  // Acknowledge once a walk and its writebacks have ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
    end else if (apply) begin
      answer_pending <= 1'b1;
    end else if (answer_push) begin
      answer_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      answer_src <= apply_src;
      answer_id <= apply_id;
    end
  end

  assign answer_request = answer_pending & ~walk_active & ~eviction_busy;

  // Counters
  assign clear = apply & apply_data[CLEAR_COUNTERS_BIT];

  always_comb begin
    increment[CNT_ACCESS] = 4'(count_access);
    increment[CNT_HIT] = 4'(count_hit);
    increment[CNT_LOOKAHEAD_HIT] = 4'(count_lookahead_hit);
    increment[CNT_MRU_HIT] = 4'(count_mru_hit);
    increment[CNT_REPLAY] = 4'(count_replay);
    increment[CNT_MISS] = 4'(count_miss);
    increment[CNT_WRITEBACK] = 4'(count_writeback);
    increment[CNT_PARITY] = count_parity;
    increment[CNT_WALK] = 4'(walk_active);
  end

  // Events are registered before they are added, to keep the tag compare off the counter adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_register <= '0;
    end else begin
      increment_register <= increment;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (!rst_n || clear) begin
        counter[k] <= '0;
      end else begin
        counter[k] <= counter[k] + COUNTER_W'(increment_register[k]);
      end
    end
  end

  // Register word
  always_comb begin
    config_word = '0;
    config_word[WAY_ENABLE_BIT +: WAYS] = way_enable;
    config_word[PREDICT_ENABLE_BIT] = predict_enable;
    config_word[PARITY_INJECT_BIT] = parity_inject;
    for (int k = 0; k < COUNTERS; k++) begin
      config_word[COUNTER_BASE + COUNTER_W * k +: COUNTER_W] = counter[k];
    end
  end

endmodule
