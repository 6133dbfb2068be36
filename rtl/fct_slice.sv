module fct_slice
  import fct_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]       scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]       scan_out,

  // west edge
  input  logic [LANES*DESC_LANE_W-1:0]       desc_in,
  output logic [LANES*RECORD_LANE_W-1:0]     rec_out,

  // east edge
  output logic [(LANES-1)*DESC_LANE_W-1:0]   desc_out,
  input  logic [(LANES-1)*RECORD_LANE_W-1:0] rec_in
);

endmodule
