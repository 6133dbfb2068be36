// Descriptor ingress of one port.
// The port is registered first, and the armed lookup and credit check work on
// that copy in the next cycle, with the armed bit as it stood at the transfer.
// tready is granted only while a credit is left for the descriptor that may
// still sit in the port register. A descriptor of an unarmed collective is
// dropped without using a credit, and a clear command takes the lane only
// when tready is low and no descriptor is forwarded in that cycle.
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

  // armed bits, indexed by collective, and the write of the last edge
  input  logic [SLOTS-1:0]       armed,
  input  logic                   armed_written,
  input  logic [7:0]             armed_written_index,
  input  logic                   armed_written_old,

  // credits
  input  logic                   descriptor_credit,
  input  logic                   record_credit,

  // clear command
  input  logic                   clear_request,
  input  logic [7:0]             clear_collective,
  output logic                   clear_sent,

  output logic                   taken,
  output logic                   dropped,
  output logic [DESC_LANE_W-1:0] lane
);

  logic              ready;
  logic              accepted;
  logic [DESC_W-1:0] port_data;
  logic [7:0]        collective;
  logic [3:0]        credits;
  logic [3:0]        credits_next;
  logic              armed_hit;
  logic              forward;
  logic              clear_send;
  logic              used;
  logic              lane_valid;
  logic              lane_clear;
  logic              lane_credit;
  logic [DESC_W-1:0] lane_data;

  // port register
  assign tready = ready & reset_sync_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= tvalid & tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= tdata;
  end

  // armed lookup, undoing a write at the transfer edge
  assign collective = port_data[15:8];
  assign armed_hit = (armed_written & (armed_written_index == collective)) ? armed_written_old : armed[collective];
  assign forward = accepted & armed_hit;

  // clears go out only while the port is stopped and the lane is free
  assign clear_send = clear_request & ~ready & ~forward & (credits != 4'd0);
  assign clear_sent = clear_send;

  // descriptor credits
  assign used = forward | clear_send;
  assign credits_next = credits + {3'd0, descriptor_credit} - {3'd0, used};

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'd0;
      ready <= 1'b0;
    end else begin
      credits <= credits_next;
      // A descriptor taken in this cycle is looked up only in the next one,
      // so while tready is up one more credit is kept back for it.
      ready <= ~clear_request & (credits_next > {3'd0, ready});
    end
  end

  // lane register
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_clear <= 1'b0;
      lane_credit <= 1'b0;
    end else begin
      lane_valid <= used;
      lane_clear <= clear_send;
      lane_credit <= record_credit;
    end
  end

  // a clear carries only its collective
  always_ff @(posedge clk) begin
    if (accepted) begin
      lane_data <= port_data;
    end else if (clear_send) begin
      lane_data <= {{(DESC_W-16){1'b0}}, clear_collective, 8'd0};
    end
  end

  // Drops go to the counter unregistered, so they count at the same edge
  // after the transfer as when the lookup sat before the port register.
  assign taken = accepted;
  assign dropped = accepted & ~armed_hit;
  assign lane = {lane_credit, lane_clear, lane_data, lane_valid};

endmodule
