module fct_top
  import fct_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // descriptor streams
  input  logic                   desc0_tvalid,
  input  logic [DESC_W-1:0]      desc0_tdata,
  output logic                   desc0_tready,
  input  logic                   desc1_tvalid,
  input  logic [DESC_W-1:0]      desc1_tdata,
  output logic                   desc1_tready,
  input  logic                   desc2_tvalid,
  input  logic [DESC_W-1:0]      desc2_tdata,
  output logic                   desc2_tready,
  input  logic                   desc3_tvalid,
  input  logic [DESC_W-1:0]      desc3_tdata,
  output logic                   desc3_tready,

  // collective-done event
  output logic                   done_valid,
  output logic [63:0]            done_data,

  // record export
  output logic                   exp_tvalid,
  output logic [127:0]           exp_tdata,
  input  logic                   exp_tready,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
