// Lane stations for traffic that passes through the slice
module fct_slice_station
  import fct_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  // eastbound, west lanes 1 to 3 onto east lanes 0 to 2
  input  logic [(LANES-1)*DESC_LANE_W-1:0]   desc_in,
  output logic [(LANES-1)*DESC_LANE_W-1:0]   desc_out,

  // westbound, east lanes 0 to 2 onto west lanes 1 to 3
  input  logic [(LANES-1)*RECORD_LANE_W-1:0] rec_in,
  output logic [(LANES-1)*RECORD_LANE_W-1:0] rec_out,

  output logic                               active
);

  logic [LANES-2:0] desc_in_busy;
  logic [LANES-2:0] desc_out_busy;
  logic [LANES-2:0] rec_in_busy;
  logic [LANES-2:0] rec_out_busy;

  for (genvar lane = 0; lane < LANES - 1; lane++) begin : g_lane
    localparam int DESC_BASE = lane * DESC_LANE_W;
    localparam int REC_BASE = lane * RECORD_LANE_W;

    logic                east_valid;
    logic                east_clear;
    logic                east_credit;
    logic [DESC_W-1:0]   east_data;
    logic                west_valid;
    logic                west_clear_done;
    logic                west_credit;
    logic [RECORD_W-1:0] west_data;

    // eastbound control bits
    always_ff @(posedge clk) begin
      if (reset) begin
        east_valid <= 1'b0;
        east_clear <= 1'b0;
        east_credit <= 1'b0;
      end else begin
        east_valid <= desc_in[DESC_BASE+DL_VALID];
        east_clear <= desc_in[DESC_BASE+DL_CLEAR];
        east_credit <= desc_in[DESC_BASE+DL_CREDIT];
      end
    end

    // eastbound descriptor
    always_ff @(posedge clk) begin
      east_data <= desc_in[DESC_BASE+DL_DATA +: DESC_W];
    end

    // westbound control bits
    always_ff @(posedge clk) begin
      if (reset) begin
        west_valid <= 1'b0;
        west_clear_done <= 1'b0;
        west_credit <= 1'b0;
      end else begin
        west_valid <= rec_in[REC_BASE+RL_VALID];
        west_clear_done <= rec_in[REC_BASE+RL_CLEAR_DONE];
        west_credit <= rec_in[REC_BASE+RL_CREDIT];
      end
    end

    // westbound record
    always_ff @(posedge clk) begin
      west_data <= rec_in[REC_BASE+RL_DATA +: RECORD_W];
    end

    assign desc_out[DESC_BASE +: DESC_LANE_W] = {east_credit, east_clear, east_data, east_valid};
    assign rec_out[REC_BASE +: RECORD_LANE_W] = {west_credit, west_clear_done, west_data, west_valid};

    // gate enable terms
    assign desc_in_busy[lane] = desc_in[DESC_BASE+DL_VALID] | desc_in[DESC_BASE+DL_CLEAR] | desc_in[DESC_BASE+DL_CREDIT];
    assign desc_out_busy[lane] = east_valid | east_clear | east_credit;
    assign rec_in_busy[lane] = rec_in[REC_BASE+RL_VALID] | rec_in[REC_BASE+RL_CLEAR_DONE] | rec_in[REC_BASE+RL_CREDIT];
    assign rec_out_busy[lane] = west_valid | west_clear_done | west_credit;
  end

  // A register that forwarded a valid, clear or credit bit keeps the gate
  // open for one more edge, so the bit is cleared and never repeats.
  assign active = |{desc_in_busy, desc_out_busy, rec_in_busy, rec_out_busy};

endmodule
