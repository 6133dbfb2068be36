// Descriptor ingress of one port.
// The port register drives the slice lane directly, so the armed lookup and
// the credit check sit on the input side. A descriptor of an unarmed
// collective is taken and dropped without using a credit. A clear command
// from the arming logic takes the lane in a cycle where tready is held low.
module fct_top_ingress
  import fct_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_sync_n,

  // port
  input  logic                   tvalid,
  input  logic [DESC_W-1:0]      tdata,
  output logic                   tready,

  // armed bits, indexed by collective
  input  logic [SLOTS-1:0]       armed,

  // credits
  input  logic                   descriptor_credit,
  input  logic                   record_credit,

  // clear command
  input  logic                   clear_request,
  input  logic [7:0]             clear_collective,
  output logic                   clear_sent,

  output logic                   dropped,
  output logic [DESC_LANE_W-1:0] lane
);

  logic              ready;
  logic [3:0]        credits;
  logic [3:0]        credits_returned;
  logic [3:0]        credits_next;
  logic              ready_if_used;
  logic              ready_if_idle;
  logic              accept;
  logic              armed_hit;
  logic              forward;
  logic              clear_send;
  logic              used;
  logic              lane_valid;
  logic              lane_clear;
  logic              lane_credit;
  logic [DESC_W-1:0] lane_data;
  logic              drop;

  // transfer and armed lookup
  assign tready = ready & reset_sync_n;
  assign accept = tvalid & tready;
  assign armed_hit = armed[tdata[15:8]];
  assign forward = accept & armed_hit;

  // clears go out only while tready is held low
  assign clear_send = clear_request & ~ready & (credits != 4'd0);
  assign clear_sent = clear_send;

  // descriptor credits
  assign used = forward | clear_send;
  assign credits_returned = credits + {3'd0, descriptor_credit};
  assign credits_next = credits_returned - {3'd0, used};

  // the late armed lookup only picks between two early results
  assign ready_if_used = credits_returned > 4'd1;
  assign ready_if_idle = credits_returned != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'd0;
      ready <= 1'b0;
    end else begin
      credits <= credits_next;
      ready <= ~clear_request & (used ? ready_if_used : ready_if_idle);
    end
  end

  // lane register
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_clear <= 1'b0;
      lane_credit <= 1'b0;
      drop <= 1'b0;
    end else begin
      lane_valid <= used;
      lane_clear <= clear_send;
      lane_credit <= record_credit;
      drop <= accept & ~armed_hit;
    end
  end

  // a clear carries only its collective
  always_ff @(posedge clk) begin
    if (accept) begin
      lane_data <= tdata;
    end else if (clear_send) begin
      lane_data <= {{(DESC_W-16){1'b0}}, clear_collective, 8'd0};
    end
  end

  assign dropped = drop;
  assign lane = {lane_credit, lane_clear, lane_data, lane_valid};

endmodule
