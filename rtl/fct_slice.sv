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

  logic reset;
  logic station_enable;
  logic station_clk;
  logic station_active;
  logic own_enable;
  logic own_clk;

  logic              walk_busy;
  logic              walk_done;
  logic [SLOT_W-1:0] walk_address;

  logic              record_credit;
  logic              head_valid;
  logic              head_clear;
  logic [DESC_W-1:0] head_desc;
  logic              pop;
  logic              queue_active;

  logic descriptor_credit;
  logic credits_active;

  logic                            record_push;
  logic [SLICE_RECORD_COUNT_W-1:0] record_count;
  logic                            record_valid;
  logic [RECORD_W-1:0]             record;
  logic                            record_active;

  logic                 ram_enable;
  logic                 ram_write;
  logic [SLOT_W-1:0]    ram_address;
  logic                 op_forward;
  logic [7:0]           op_collective;
  logic [GRANULE_W-1:0] op_offset;
  logic [GRANULE_W-1:0] op_length;
  logic [GRANULE_W-1:0] op_end;
  logic [GRANULE_W-1:0] op_span_length;
  logic [GRANULE_W-1:0] op_message_length;
  logic [STAMP_W-1:0]   op_stamp;
  logic                 old_empty;
  logic                 old_complete;
  logic                 same_collective;
  logic                 action_new;
  logic                 action_merge;
  logic                 action_empty;
  logic                 duplicate;
  logic                 overflow_added;
  logic                 complete;
  logic                 clear_push;
  logic                 clear_done;
  logic                 control_active;

  logic [255:0]        interval_read;
  logic [255:0]        interval_write;
  logic [255:0]        interval_ram_data;
  logic [RECORD_W-1:0] stamp_read;
  logic [RECORD_W-1:0] stamp_write;
  logic [RECORD_W-1:0] stamp_ram_data;

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // The reset is registered on the free-running clock and opens both gates,
  // so it reaches every flop of an idle slice.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // root clock gates
  assign station_enable = reset | station_active;
  assign own_enable = reset | desc_in[DL_VALID] | desc_in[DL_CREDIT] | queue_active | walk_busy | credits_active | record_active | control_active;

  fct_clock_gate u_station_gate (
    .clk       (clk),
    .enable    (station_enable),
    .scan_en   (scan_en),
    .gated_clk (station_clk)
  );

  fct_clock_gate u_own_gate (
    .clk       (clk),
    .enable    (own_enable),
    .scan_en   (scan_en),
    .gated_clk (own_clk)
  );

  // stations
  fct_slice_station u_station (
    .clk      (station_clk),
    .reset    (reset),
    .desc_in  (desc_in[LANES*DESC_LANE_W-1:DESC_LANE_W]),
    .desc_out (desc_out),
    .rec_in   (rec_in),
    .rec_out  (rec_out[LANES*RECORD_LANE_W-1:RECORD_LANE_W]),
    .active   (station_active)
  );

  // west lane 0
  assign rec_out[RL_VALID] = record_valid;
  assign rec_out[RL_DATA +: RECORD_W] = record;
  assign rec_out[RL_CLEAR_DONE] = clear_done;
  assign rec_out[RL_CREDIT] = descriptor_credit;

  // A closed own gate would hold a lane 0 valid, clear done or credit for good,
  // and the top would take it again in every cycle.
  always_ff @(posedge clk) begin
    if (!reset && !scan_en) begin
      assert (own_enable || !(record_valid || clear_done || descriptor_credit));
    end
  end

  fct_slice_walk u_walk (
    .clk     (own_clk),
    .reset   (reset),
    .busy    (walk_busy),
    .done    (walk_done),
    .address (walk_address)
  );

  fct_slice_queue u_queue (
    .clk           (own_clk),
    .reset         (reset),
    .accept        (!walk_busy),
    .lane_in       (desc_in[DESC_LANE_W-1:0]),
    .record_credit (record_credit),
    .head_valid    (head_valid),
    .head_clear    (head_clear),
    .head_desc     (head_desc),
    .pop           (pop),
    .active        (queue_active)
  );

  fct_slice_credits u_credits (
    .clk       (own_clk),
    .reset     (reset),
    .walk_done (walk_done),
    .freed     (pop),
    .credit    (descriptor_credit),
    .active    (credits_active)
  );

  fct_slice_slot_control u_control (
    .clk               (own_clk),
    .reset             (reset),
    .walk_busy         (walk_busy),
    .walk_address      (walk_address),
    .head_valid        (head_valid),
    .head_clear        (head_clear),
    .head_desc         (head_desc),
    .pop               (pop),
    .record_count      (record_count),
    .ram_enable        (ram_enable),
    .ram_write         (ram_write),
    .ram_address       (ram_address),
    .op_forward        (op_forward),
    .op_collective     (op_collective),
    .op_offset         (op_offset),
    .op_length         (op_length),
    .op_end            (op_end),
    .op_span_length    (op_span_length),
    .op_message_length (op_message_length),
    .op_stamp          (op_stamp),
    .old_empty         (old_empty),
    .old_complete      (old_complete),
    .same_collective   (same_collective),
    .action_new        (action_new),
    .action_merge      (action_merge),
    .action_empty      (action_empty),
    .complete          (complete),
    .record_push       (record_push),
    .clear_push        (clear_push),
    .active            (control_active)
  );

  fct_slice_merge u_merge (
    .clk               (own_clk),
    .read_entries      (interval_read),
    .forward           (op_forward),
    .op_offset         (op_offset),
    .op_length         (op_length),
    .op_end            (op_end),
    .op_span_length    (op_span_length),
    .op_message_length (op_message_length),
    .old_empty         (old_empty),
    .old_complete      (old_complete),
    .action_new        (action_new),
    .action_merge      (action_merge),
    .action_empty      (action_empty),
    .duplicate         (duplicate),
    .overflow_added    (overflow_added),
    .complete          (complete),
    .write_entries     (interval_write)
  );

  fct_slice_stamp u_stamp (
    .clk             (own_clk),
    .read_word       (stamp_read),
    .forward         (op_forward),
    .op_collective   (op_collective),
    .op_stamp        (op_stamp),
    .same_collective (same_collective),
    .action_new      (action_new),
    .action_merge    (action_merge),
    .duplicate       (duplicate),
    .overflow_added  (overflow_added),
    .write_word      (stamp_write)
  );

  fct_slice_record_fifo u_record_fifo (
    .clk            (own_clk),
    .reset          (reset),
    .credit_in      (record_credit),
    .push           (record_push),
    .record         (stamp_write),
    .clear_push     (clear_push),
    .count          (record_count),
    .out_valid      (record_valid),
    .out_record     (record),
    .out_clear_done (clear_done),
    .active         (record_active)
  );

  // slot SRAMs, the walk writes zeros
  assign interval_ram_data = walk_busy ? '0 : interval_write;
  assign stamp_ram_data = walk_busy ? '0 : stamp_write;

  fct_sram_256x128 u_interval_ram0 (
    .clk   (own_clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (interval_ram_data[127:0]),
    .rdata (interval_read[127:0])
  );

  fct_sram_256x128 u_interval_ram1 (
    .clk   (own_clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (interval_ram_data[255:128]),
    .rdata (interval_read[255:128])
  );

  fct_sram_256x64 u_stamp_ram (
    .clk   (own_clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (stamp_ram_data),
    .rdata (stamp_read)
  );

endmodule
