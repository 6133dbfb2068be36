// Issue stage of the table pipeline and the record credits.
// A record reads the collective table at its issue edge and writes it back
// three edges later, so a record may issue only when no issue took place one
// or three edges before. A pending command stops new records and issues once
// four edges are free of records, when every record before it has written
// all three memories. Records are taken round robin over the four FIFO heads,
// and only with room for two export beats.
module fct_top_arbiter
  import fct_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // FIFO heads
  input  logic [LANES-1:0]          head_valid,
  input  logic [LANES*RECORD_W-1:0] head_records,
  output logic [LANES-1:0]          pop,

  input  logic                      export_room,
  input  logic                      command_pending,
  input  logic                      walk_end,

  // issue
  output logic                      issue_open,
  output logic                      issue_record,
  output logic [1:0]                issue_slice,
  output logic [RECORD_W-1:0]       issue_data,
  output logic                      issue_command,

  output logic [LANES-1:0]          record_credit,
  output logic                      busy
);

  logic [3:0]       history;
  logic [1:0]       last_slice;
  logic [LANES-1:0] ahead [LANES];
  logic [LANES-1:0] grant;
  logic             any_head;
  logic             slot_free;
  logic             drained;
  logic [3:0]       owed [LANES];
  logic [LANES-1:0] owing;

  // Round robin from the slice after the last one served. The order masks
  // come from last_slice alone and the grant is one-hot, so a record that
  // bypasses an empty FIFO passes only an AND-OR on its way to the table.
  for (genvar k = 0; k < LANES; k++) begin : g_grant
    for (genvar j = 0; j < LANES; j++) begin : g_order
      assign ahead[k][j] = (2'(j) - last_slice - 2'd1) < (2'(k) - last_slice - 2'd1);
    end

    assign grant[k] = head_valid[k] & ((head_valid & ahead[k]) == '0);
  end

  assign any_head = head_valid != '0;

  // table port schedule
  assign slot_free = ~history[0] & ~history[2];
  assign drained = history == 4'd0;

  assign issue_open = slot_free & export_room & ~command_pending;
  assign issue_record = any_head & issue_open;
  assign issue_command = command_pending & drained;
  assign pop = grant & {LANES{issue_open}};

  always_comb begin
    issue_slice = 2'd0;
    issue_data = '0;
    for (int k = 0; k < LANES; k++) begin
      if (grant[k]) begin
        issue_slice = issue_slice | 2'(k);
        issue_data = issue_data | head_records[k*RECORD_W +: RECORD_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history <= 4'd0;
      last_slice <= 2'd3;
    end else begin
      history <= {history[2:0], issue_record};
      if (issue_record) begin
        last_slice <= issue_slice;
      end
    end
  end

  // record credits, the FIFO depth after the walk and one per record taken
  for (genvar k = 0; k < LANES; k++) begin : g_credit
    assign owing[k] = owed[k] != 4'd0;
    assign record_credit[k] = owing[k] | pop[k];

    always_ff @(posedge clk) begin
      if (reset) begin
        owed[k] <= 4'd0;
      end else if (walk_end) begin
        owed[k] <= 4'(TOP_RECORD_FIFO_DEPTH);
      end else if (owing[k] & ~pop[k]) begin
        owed[k] <= owed[k] - 4'd1;
      end
    end
  end

  assign busy = (history != 4'd0) | (owing != '0);

endmodule
