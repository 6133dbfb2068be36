// Stamp word of a slot, which is also its completion record
module fct_slice_stamp
  import fct_pkg::*;
(
  input  logic                clk,

  // read stage
  input  logic [RECORD_W-1:0] read_word,
  input  logic                forward,
  input  logic [7:0]          op_collective,
  input  logic [STAMP_W-1:0]  op_stamp,
  output logic                same_collective,

  // merge stage
  input  logic                action_new,
  input  logic                action_merge,
  input  logic                duplicate,
  input  logic                overflow_added,

  // write-back stage
  output logic [RECORD_W-1:0] write_word
);

  // record fields
  localparam int COLLECTIVE_LSB = 0;
  localparam int FIRST_LSB = 8;
  localparam int TIME_LSB = 40;
  localparam int DUPLICATES_LSB = 56;
  localparam int OVERFLOWS_LSB = 60;

  logic [RECORD_W-1:0] old_word;
  logic [STAMP_W-1:0]  elapsed;
  logic [15:0]         time_now;

  logic [RECORD_W-1:0] merge_old;
  logic [15:0]         merge_time;
  logic [STAMP_W-1:0]  merge_stamp;
  logic [7:0]          merge_collective;
  logic [3:0]          duplicates;
  logic [3:0]          overflows;
  logic [3:0]          duplicates_next;
  logic [3:0]          overflows_next;
  logic [RECORD_W-1:0] new_word;
  logic [RECORD_W-1:0] merged_word;

  // read stage
  assign old_word = forward ? write_word : read_word;
  assign elapsed = op_stamp - old_word[FIRST_LSB +: STAMP_W];
  assign time_now = (elapsed[STAMP_W-1:16] != '0) ? 16'hFFFF : elapsed[15:0];

  always_ff @(posedge clk) begin
    merge_old <= old_word;
    merge_time <= time_now;
    merge_stamp <= op_stamp;
    merge_collective <= op_collective;
    same_collective <= (old_word[COLLECTIVE_LSB +: 8] == op_collective);
  end

  // merge stage, counts saturate at 15
  assign duplicates = merge_old[DUPLICATES_LSB +: 4];
  assign overflows = merge_old[OVERFLOWS_LSB +: 4];
  assign duplicates_next = (duplicate && (duplicates != 4'hF)) ? duplicates + 4'd1 : duplicates;
  assign overflows_next = (overflow_added && (overflows != 4'hF)) ? overflows + 4'd1 : overflows;

  assign new_word = {8'h00, 16'h0000, merge_stamp, merge_collective};
  assign merged_word = {overflows_next, duplicates_next, merge_time, merge_old[TIME_LSB-1:0]};

  always_ff @(posedge clk) begin
    if (action_new) begin
      write_word <= new_word;
    end else if (action_merge) begin
      write_word <= merged_word;
    end else begin
      write_word <= merge_old;
    end
  end

endmodule
