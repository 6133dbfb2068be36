// Lane 0 input register and descriptor queue, bypassed when empty
module fct_slice_queue
  import fct_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   accept,
  input  logic [DESC_LANE_W-1:0] lane_in,
  output logic                   record_credit,

  output logic                   head_valid,
  output logic                   head_clear,
  output logic [DESC_W-1:0]      head_desc,
  input  logic                   pop,

  output logic                   active
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic                 in_valid;
  logic                 in_clear;
  logic [DESC_W-1:0]    in_desc;
  logic [DESC_W:0]      entries [QUEUE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 empty;
  logic                 push;
  logic                 pop_stored;

  // lane 0 input register
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      record_credit <= 1'b0;
    end else begin
      in_valid <= lane_in[DL_VALID] & accept;
      record_credit <= lane_in[DL_CREDIT];
    end
  end

  always_ff @(posedge clk) begin
    in_clear <= lane_in[DL_CLEAR];
    in_desc <= lane_in[DL_DATA +: DESC_W];
  end

  // head, from the input register while the queue is empty
  assign empty = (count == '0);
  assign head_valid = in_valid | !empty;
  assign head_clear = empty ? in_clear : entries[read_pointer][DESC_W];
  assign head_desc = empty ? in_desc : entries[read_pointer][DESC_W-1:0];

  assign push = in_valid & !(empty & pop);
  assign pop_stored = pop & !empty;

  // storage, the pointers wrap, so QUEUE_DEPTH is a power of two
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {in_clear, in_desc};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop_stored) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop_stored);
    end
  end

  assign active = in_valid | record_credit | !empty;

endmodule
