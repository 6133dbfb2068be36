// Writes the empty state to every slot after reset
module fct_slice_walk
  import fct_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  output logic              busy,
  output logic              done,
  output logic [SLOT_W-1:0] address
);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b1;
      address <= '0;
    end else if (busy) begin
      address <= address + 1'b1;
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  assign done = busy && (address == SLOT_W'(SLOTS - 1));

endmodule
