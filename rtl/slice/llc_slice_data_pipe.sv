// Data pipe. It registers the data operation of the next cycle (the replay of a read that hit another way, a read's
// predicted way at issue, or a victim read-out or line write that the issue stage has decided) and drives the two
// groups of four data macros from that register. In the cycle after a read the group mux selects the line, which goes
// to a line register for an answer or to an eviction buffer entry. The three line registers keep read data until its
// answer has left, which at full rate spans three issue slots.
module llc_slice_data_pipe
  import llc_pkg::*;
#(
  parameter int FB_LINES = 1,
  localparam int FILL_ENTRIES = FB_LINES + 1
) (
  input  logic clk,
  input  logic rst_n,

  // Issue in the next cycle
  input  logic issue_read_data_next,
  input  logic [WAY_W-1:0] prediction,
  input  logic [SET_W-1:0] head_set,

  // Issue in this cycle
  input  logic issue_read_data,
  input  logic issue_config_read,
  input  logic [1:0] issue_line_register,
  input  logic [DATA_W-1:0] config_word,

  // Replay of a read that hit another way
  input  logic replay_start,
  input  logic [WAY_W-1:0] replay_way,
  input  logic [SET_W-1:0] replay_set,
  input  logic [1:0] replay_line_register,
  input  logic [SRC_W-1:0] replay_src,
  input  logic [ID_W-1:0] replay_id,
  output logic replay_active,

  // Free cycle operations for the next cycle
  input  logic readout_grant,
  input  logic [WAY_W-1:0] readout_way,
  input  logic [SET_W-1:0] readout_set,
  input  logic [ENTRY_W-1:0] readout_entry,
  input  logic fill_grant,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic [WAY_W-1:0] fill_way,
  input  logic [SET_W-1:0] fill_set,
  input  logic [FILL_ENTRIES-1:0][LINE_W-1:0] fill_data,

  // Data macro pins, lanes of a group side by side
  output logic [1:0] data_enable,
  output logic data_write,
  output logic [DATA_ROW_W-1:0] data_row,
  output logic [LINE_W-1:0] data_write_data,
  input  logic [1:0][LINE_W-1:0] data_read_data,

  // Read line
  output logic [LINE_W-1:0] read_line,
  output logic eviction_load,
  output logic [ENTRY_W-1:0] eviction_load_entry,
  output logic [2:0][LINE_W-1:0] line_register,

  // Answer of a replay
  output logic replay_answer,
  output logic [SRC_W-1:0] replay_answer_src,
  output logic [ID_W-1:0] replay_answer_id,
  output logic [1:0] replay_answer_line_register
);

  logic [1:0] replay_register;
  logic [SRC_W-1:0] replay_header_src;
  logic [ID_W-1:0] replay_header_id;

  logic operation_group;
  logic [DATA_ROW_W-1:0] operation_row;
  logic [1:0] operation_enable;
  logic operation_group_register;
  logic readout_active;
  logic [ENTRY_W-1:0] readout_register;
  logic [ENTRY_W-1:0] fill_register;

  logic read_group;
  logic [LINE_W-1:0] group_line;
  logic load_line_register;
  logic load_config;
  logic [1:0] load_register;

  // Replay in the cycle after the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
    end else begin
      replay_active <= replay_start;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      replay_register <= replay_line_register;
      replay_header_src <= replay_src;
      replay_header_id <= replay_id;
    end
  end

  // Operation of the next cycle
  always_comb begin
    if (replay_start) begin
      operation_group = replay_way[2];
      operation_row = {replay_way[1:0], replay_set};
    end else if (issue_read_data_next) begin
      operation_group = prediction[2];
      operation_row = {prediction[1:0], head_set};
    end else if (readout_grant) begin
      operation_group = readout_way[2];
      operation_row = {readout_way[1:0], readout_set};
    end else begin
      operation_group = fill_way[2];
      operation_row = {fill_way[1:0], fill_set};
    end
  end

  assign operation_enable[0] = (replay_start | issue_read_data_next | readout_grant | fill_grant) & ~operation_group;
  assign operation_enable[1] = (replay_start | issue_read_data_next | readout_grant | fill_grant) & operation_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_enable <= '0;
      data_write <= 1'b0;
      readout_active <= 1'b0;
    end else begin
      data_enable <= operation_enable;
      data_write <= fill_grant;
      readout_active <= readout_grant;
    end
  end

  always_ff @(posedge clk) begin
    data_row <= operation_row;
    operation_group_register <= operation_group;
    readout_register <= readout_entry;
    fill_register <= fill_entry;
  end

  // Line write data
  always_comb begin
    data_write_data = fill_data[0];
    for (int e = 1; e < FILL_ENTRIES; e++) begin
      if (fill_register == ENTRY_W'(e)) begin
        data_write_data = fill_data[e];
      end
    end
  end

  // What the data outputs hold in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_line_register <= 1'b0;
      load_config <= 1'b0;
      eviction_load <= 1'b0;
      replay_answer <= 1'b0;
    end else begin
      load_line_register <= replay_active | issue_read_data | issue_config_read;
      load_config <= issue_config_read;
      eviction_load <= readout_active;
      replay_answer <= replay_active;
    end
  end

  always_ff @(posedge clk) begin
    read_group <= operation_group_register;
    load_register <= replay_active ? replay_register : issue_line_register;
    eviction_load_entry <= readout_register;
    replay_answer_src <= replay_header_src;
    replay_answer_id <= replay_header_id;
    replay_answer_line_register <= replay_register;
  end

  // Group mux
  // A configuration read takes the register word in place of the first beat.
  assign group_line = read_group ? data_read_data[1] : data_read_data[0];
  assign read_line[LINE_W-1:DATA_W] = group_line[LINE_W-1:DATA_W];
  assign read_line[DATA_W-1:0] = load_config ? config_word : group_line[DATA_W-1:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (load_line_register && load_register == 2'(i)) begin
        line_register[i] <= read_line;
      end
    end
  end

endmodule
