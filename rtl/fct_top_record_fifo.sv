// Record FIFO of one slice, bypassed when empty.
// A clear done from the slice is held back until every record that arrived
// before it (or in the same beat) has been taken, so the arming logic never
// counts it ahead of those records.
module fct_top_record_fifo
  import fct_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                in_valid,
  input  logic [RECORD_W-1:0] in_record,
  input  logic                in_clear_done,

  input  logic                pop,
  output logic                head_valid,
  output logic [RECORD_W-1:0] head_record,

  output logic                clear_done,
  output logic                busy
);

  localparam int DEPTH = TOP_RECORD_FIFO_DEPTH;
  localparam int PTR_W = TOP_RECORD_PTR_W;

  logic [RECORD_W-1:0] entries [DEPTH];
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W:0]      count;
  logic [PTR_W:0]      count_next;
  logic                empty;
  logic                store;
  logic                take;
  logic                marker_pending;
  logic [PTR_W:0]      marker_ahead;

  assign empty = count == '0;
  assign head_valid = ~empty | in_valid;
  assign head_record = empty ? in_record : entries[read_ptr];

  // an arriving record that is taken at once is not stored
  assign store = in_valid & ~(empty & pop);
  assign take = pop & ~empty;
  assign count_next = count + {{PTR_W{1'b0}}, store} - {{PTR_W{1'b0}}, take};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + {{(PTR_W-1){1'b0}}, store};
      read_ptr <= read_ptr + {{(PTR_W-1){1'b0}}, take};
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_ptr] <= in_record;
    end
  end

  // clear done behind the records ahead of it
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_pending <= 1'b0;
      marker_ahead <= '0;
    end else if (in_clear_done) begin
      marker_pending <= 1'b1;
      marker_ahead <= count_next;
    end else if (marker_pending) begin
      marker_pending <= marker_ahead != '0;
      marker_ahead <= marker_ahead - {{PTR_W{1'b0}}, pop};
    end
  end

  assign clear_done = marker_pending & (marker_ahead == '0);
  assign busy = ~empty | in_valid | in_clear_done | marker_pending;

endmodule
