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
  output logic                      issue_record,
  output logic [1:0]                issue_slice,
  output logic [RECORD_W-1:0]       issue_data,
  output logic                      issue_command,

  output logic [LANES-1:0]          record_credit,
  output logic                      busy
);

  logic [3:0]       history;
  logic [1:0]       last_slice;
  logic [1:0]       pick;
  logic             any_head;
  logic             slot_free;
  logic             drained;
  logic [LANES-1:0] rotated;
  logic [3:0]       owed [LANES];
  logic [LANES-1:0] owing;

  // round robin from the slice after the last one served
  assign rotated = LANES'({head_valid, head_valid} >> (last_slice + 2'd1));

  always_comb begin
    pick = last_slice + 2'd1;
    if (rotated[0]) begin
      pick = last_slice + 2'd1;
    end else if (rotated[1]) begin
      pick = last_slice + 2'd2;
    end else if (rotated[2]) begin
      pick = last_slice + 2'd3;
    end else if (rotated[3]) begin
      pick = last_slice;
    end
  end

  assign any_head = head_valid != '0;

  // table port schedule
  assign slot_free = ~history[0] & ~history[2];
  assign drained = history == 4'd0;

  assign issue_record = any_head & slot_free & export_room & ~command_pending;
  assign issue_command = command_pending & drained;
  assign issue_slice = pick;
  assign issue_data = head_records[pick*RECORD_W +: RECORD_W];

  always_comb begin
    pop = '0;
    pop[pick] = issue_record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history <= 4'd0;
      last_slice <= 2'd3;
    end else begin
      history <= {history[2:0], issue_record};
      if (issue_record) begin
        last_slice <= pick;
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
