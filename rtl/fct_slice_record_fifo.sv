// Record FIFO and record credits for west lane 0
module fct_slice_record_fifo
  import fct_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            credit_in,

  input  logic                            push,
  input  logic [RECORD_W-1:0]             record,
  input  logic                            clear_push,
  output logic [SLICE_RECORD_COUNT_W-1:0] count,

  output logic                            out_valid,
  output logic [RECORD_W-1:0]             out_record,
  output logic                            out_clear_done,

  output logic                            active
);

  localparam int POINTER_W = $clog2(SLICE_RECORD_FIFO_DEPTH);
  localparam int CREDIT_W = $clog2(TOP_RECORD_FIFO_DEPTH + 1);

  logic [RECORD_W:0]    entries [SLICE_RECORD_FIFO_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [CREDIT_W-1:0]  credits;
  logic                 empty;
  logic                 incoming;
  logic                 head_clear;
  logic                 send;
  logic                 push_stored;
  logic                 pop_stored;

  // A clear done waits behind the records before it, so the top never sees it
  // ahead of a record of the cleared collective. It needs no credit. A head
  // goes straight to the lane register when the FIFO is empty, so an
  // uncontended record costs no extra cycle.
  assign empty = (count == '0);
  assign incoming = push | clear_push;
  assign head_clear = empty ? clear_push : entries[read_pointer][RECORD_W];
  assign send = (incoming | !empty) & (head_clear | (credits != '0));
  assign push_stored = incoming & !(empty & send);
  assign pop_stored = send & !empty;

  // storage, the pointers wrap, so the depth is a power of two
  always_ff @(posedge clk) begin
    if (push_stored) begin
      entries[write_pointer] <= {clear_push, record};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= '0;
    end else begin
      if (push_stored) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop_stored) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + SLICE_RECORD_COUNT_W'(push_stored) - SLICE_RECORD_COUNT_W'(pop_stored);
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send & !head_clear);
    end
  end

  // west lane 0 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_clear_done <= 1'b0;
    end else begin
      out_valid <= send & !head_clear;
      out_clear_done <= send & head_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_record <= empty ? record : entries[read_pointer][RECORD_W-1:0];
    end
  end

  assign active = out_valid | out_clear_done | !empty;

endmodule
