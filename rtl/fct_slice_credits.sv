// Descriptor credits returned to the top on west lane 0
module fct_slice_credits
  import fct_pkg::*;
(
  input  logic  clk,
  input  logic  reset,
  input  logic  walk_done,
  input  logic  freed,
  output logic  credit,
  output logic  active
);

  localparam int OWED_W = $clog2(QUEUE_DEPTH + 1);

  logic [OWED_W-1:0] owed;
  logic              sending;

  assign sending = (owed != '0);

  // The whole queue is granted once the walk ends, then one credit for
  // every entry that leaves the queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      if (walk_done) begin
        owed <= OWED_W'(QUEUE_DEPTH);
      end else begin
        owed <= owed + OWED_W'(freed) - OWED_W'(sending);
      end
      credit <= sending;
    end
  end

  assign active = sending | credit;

endmodule
