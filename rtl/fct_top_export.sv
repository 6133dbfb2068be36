// Export FIFO into exp_*, with the output register as its last entry.
// Room is booked at the record's issue, two beats a record, and what the
// record did not push comes back when the pipeline knows it. Bits 126:112
// of a beat are always zero and are not stored.
module fct_top_export
  import fct_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  input  logic          reserve,
  input  logic [1:0]    release_count,
  output logic          room,

  input  logic          push_valid,
  input  logic          push_collective,
  input  logic [111:0]  push_payload,

  output logic          exp_tvalid,
  output logic [127:0]  exp_tdata,
  input  logic          exp_tready,

  output logic          busy
);

  localparam int STORE = EXPORT_FIFO_DEPTH - 1;
  localparam int PTR_W = EXPORT_PTR_W;
  localparam logic [PTR_W-1:0] LAST = PTR_W'(STORE - 1);

  logic [112:0]     entries [STORE];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] count;
  logic             ring_empty;
  logic             load;
  logic             take;
  logic             store;
  logic             out_valid;
  logic [112:0]     out_beat;
  logic [3:0]       free;
  logic [3:0]       free_next;

  assign ring_empty = count == '0;
  assign load = ~out_valid | exp_tready;
  assign take = load & ~ring_empty;
  assign store = push_valid & ~(load & ring_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      count <= count + {{(PTR_W-1){1'b0}}, store} - {{(PTR_W-1){1'b0}}, take};
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_ptr] <= {push_collective, push_payload};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= ~ring_empty | push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_beat <= entries[read_ptr];
    end else if (load & push_valid) begin
      out_beat <= {push_collective, push_payload};
    end
  end

  assign exp_tvalid = out_valid;
  assign exp_tdata = {out_beat[112], 15'd0, out_beat[111:0]};

  // booked room
  assign free_next = free - {2'd0, reserve, 1'b0} + {2'd0, release_count} + {3'd0, out_valid & exp_tready};

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= 4'(EXPORT_FIFO_DEPTH);
    end else begin
      free <= free_next;
    end
  end

  assign room = free > 4'd1;
  assign busy = out_valid | ~ring_empty;

endmodule
