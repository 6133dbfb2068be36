// Record FIFO and record credits for west lane 0
module fct_slice_record_fifo
  import fct_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            credit_in,

  input  logic                            push,
  input  logic [RECORD_W-1:0]             record,
  output logic [SLICE_RECORD_COUNT_W-1:0] count,

  output logic                            out_valid,
  output logic [RECORD_W-1:0]             out_record,

  output logic                            active
);

  localparam int POINTER_W = $clog2(SLICE_RECORD_FIFO_DEPTH);
  localparam int CREDIT_W = $clog2(TOP_RECORD_FIFO_DEPTH + 1);

  logic [RECORD_W-1:0]  entries [SLICE_RECORD_FIFO_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [CREDIT_W-1:0]  credits;
  logic                 empty;
  logic                 send;
  logic                 push_stored;
  logic                 pop_stored;

  // A record goes straight to the lane register when the FIFO is empty and
  // a credit is held, so an uncontended record costs no extra cycle.
  assign empty = (count == '0);
  assign send = (credits != '0) & (push | !empty);
  assign push_stored = push & !(empty & send);
  assign pop_stored = send & !empty;

  // storage, the pointers wrap, so the depth is a power of two
  always_ff @(posedge clk) begin
    if (push_stored) begin
      entries[write_pointer] <= record;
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
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
    end
  end

  // west lane 0 record register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_record <= empty ? record : entries[read_pointer];
    end
  end

  assign active = out_valid | !empty;

endmodule
