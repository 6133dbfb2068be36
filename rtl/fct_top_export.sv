// Export FIFO into exp_*, a ring of six beats ahead of a two-beat output stage.
// Room is booked at the record's issue, two beats a record, and what the
// record did not push comes back when the pipeline knows it. exp_tready
// reaches only the output stage's read side and the popped flag, because the
// stage is filled by its occupancy at the start of the cycle and a popped beat
// returns its room one edge later. Bits 126:112 of a beat are always zero and
// are not stored.
module fct_top_export
  import fct_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_sync_n,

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

  localparam int STAGE = 2;
  localparam int STORE = EXPORT_FIFO_DEPTH - STAGE;
  localparam int PTR_W = EXPORT_PTR_W;
  localparam logic [PTR_W-1:0] LAST = PTR_W'(STORE - 1);

  logic [112:0]     entries [STORE];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] count;
  logic             ring_empty;
  logic             take;
  logic             store;
  logic [112:0]     stage_beat [STAGE];
  logic [STAGE-1:0] stage_full;
  logic [STAGE-1:0] stage_full_next;
  logic             out_valid;
  logic             fill_index;
  logic             out_index;
  logic             stage_open;
  logic             fill;
  logic [112:0]     fill_beat;
  logic             pop;
  logic             popped;
  logic [3:0]       free;
  logic [3:0]       free_next;

  // ring
  assign ring_empty = count == '0;
  assign stage_open = stage_full != '1;
  assign take = stage_open & ~ring_empty;
  assign store = push_valid & ~(stage_open & ring_empty);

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

  // output stage fill, the ring head first
  assign fill = stage_open & (push_valid | ~ring_empty);
  assign fill_beat = ring_empty ? {push_collective, push_payload} : entries[read_ptr];

  for (genvar k = 0; k < STAGE; k++) begin : g_stage
    always_ff @(posedge clk) begin
      if (fill & (fill_index == 1'(k))) begin
        stage_beat[k] <= fill_beat;
      end
    end

    assign stage_full_next[k] = (stage_full[k] & ~(pop & (out_index == 1'(k)))) | (fill & (fill_index == 1'(k)));
  end

  // output stage read side
  // tvalid falls with rst_n, ahead of the registered reset
  assign exp_tvalid = out_valid & reset_sync_n;
  assign exp_tdata = {stage_beat[out_index][112], 15'd0, stage_beat[out_index][111:0]};
  assign pop = exp_tvalid & exp_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_full <= '0;
      out_valid <= 1'b0;
      fill_index <= 1'b0;
      out_index <= 1'b0;
      popped <= 1'b0;
    end else begin
      stage_full <= stage_full_next;
      out_valid <= stage_full_next[out_index ^ pop];
      fill_index <= fill_index ^ fill;
      out_index <= out_index ^ pop;
      popped <= pop;
    end
  end

  // booked room
  assign free_next = free - {2'd0, reserve, 1'b0} + {2'd0, release_count} + {3'd0, popped};

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= 4'(EXPORT_FIFO_DEPTH);
    end else begin
      free <= free_next;
    end
  end

  // A beat popped at the last edge counts as room already. The popped flag
  // keeps no clock running: with the top's gate stopped it holds, and room
  // still counts it, until the next gated edge adds it to free.
  assign room = (free + {3'd0, popped}) > 4'd1;
  assign busy = (stage_full != '0) | ~ring_empty;

endmodule
