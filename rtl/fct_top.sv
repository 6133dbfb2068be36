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

  localparam int DW = DESC_LANE_W;
  localparam int RW = RECORD_LANE_W;

  // resets
  logic             core_reset_n;
  logic             apb_reset_n;
  logic             reset;
  logic [LANES-1:0] slice_reset_n;

  fct_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_n)
  );

  fct_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_reset_n)
  );

  // one register stage to every slice, all on the ungated clock
  always_ff @(posedge clk) begin
    reset <= ~core_reset_n;
    slice_reset_n <= {LANES{core_reset_n}};
  end

  // westbound lanes at u_slice0
  logic [LANES*RW-1:0]       west_records;
  logic [LANES-1:0]          record_valid;
  logic [LANES*RECORD_W-1:0] records;
  logic [LANES-1:0]          lane_clear_done;
  logic [LANES-1:0]          descriptor_credit;

  for (genvar k = 0; k < LANES; k++) begin : g_west
    assign record_valid[k] = west_records[k*RW + RL_VALID];
    assign records[k*RECORD_W +: RECORD_W] = west_records[k*RW + RL_DATA +: RECORD_W];
    assign lane_clear_done[k] = west_records[k*RW + RL_CLEAR_DONE];
    assign descriptor_credit[k] = west_records[k*RW + RL_CREDIT];
  end

  // ingress
  logic [LANES*DW-1:0] east_descriptors;
  logic [LANES-1:0]    tvalid;
  logic [DESC_W-1:0]   tdata [LANES];
  logic [LANES-1:0]    tready;
  logic [SLOTS-1:0]    armed;
  logic [LANES-1:0]    record_credit;
  logic [LANES-1:0]    clear_request;
  logic [7:0]          clear_collective;
  logic [LANES-1:0]    clear_sent;
  logic [LANES-1:0]    dropped;

  assign tvalid = {desc3_tvalid, desc2_tvalid, desc1_tvalid, desc0_tvalid};
  assign tdata[0] = desc0_tdata;
  assign tdata[1] = desc1_tdata;
  assign tdata[2] = desc2_tdata;
  assign tdata[3] = desc3_tdata;
  assign desc0_tready = tready[0];
  assign desc1_tready = tready[1];
  assign desc2_tready = tready[2];
  assign desc3_tready = tready[3];

  for (genvar k = 0; k < LANES; k++) begin : g_ingress
    fct_top_ingress u_ingress (
      .clk               (clk),
      .reset             (reset),
      .reset_sync_n      (core_reset_n),
      .tvalid            (tvalid[k]),
      .tdata             (tdata[k]),
      .tready            (tready[k]),
      .armed             (armed),
      .descriptor_credit (descriptor_credit[k]),
      .record_credit     (record_credit[k]),
      .clear_request     (clear_request[k]),
      .clear_collective  (clear_collective),
      .clear_sent        (clear_sent[k]),
      .dropped           (dropped[k]),
      .lane              (east_descriptors[k*DW +: DW])
    );
  end

  // clock gate of the record, table, histogram and export logic
  logic             gated_clk;
  logic             gate_enable;
  logic [LANES-1:0] fifo_busy;
  logic             arbiter_busy;
  logic             table_busy;
  logic             export_busy;
  logic             command_pending;

  assign gate_enable = reset | (fifo_busy != '0) | arbiter_busy | table_busy | export_busy | command_pending | (dropped != '0);

  fct_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // done_valid and exp_tvalid come from registers behind the gate, so it must
  // be open while either is up, or the event or beat would repeat.
  always_ff @(posedge clk) begin
    if (!reset && !scan_en) begin
      assert (gate_enable || !(done_valid || exp_tvalid));
    end
  end

  // record FIFOs
  logic [LANES-1:0]          head_valid;
  logic [LANES*RECORD_W-1:0] head_records;
  logic [LANES-1:0]          pop;
  logic [LANES-1:0]          clear_done;

  for (genvar k = 0; k < LANES; k++) begin : g_record
    fct_top_record_fifo u_record_fifo (
      .clk           (gated_clk),
      .reset         (reset),
      .in_valid      (record_valid[k]),
      .in_record     (records[k*RECORD_W +: RECORD_W]),
      .in_clear_done (lane_clear_done[k]),
      .pop           (pop[k]),
      .head_valid    (head_valid[k]),
      .head_record   (head_records[k*RECORD_W +: RECORD_W]),
      .clear_done    (clear_done[k]),
      .busy          (fifo_busy[k])
    );
  end

  // arbiter
  logic                export_room;
  logic                walk_end;
  logic                walk_done;
  logic                issue_open;
  logic                issue_record;
  logic [1:0]          issue_slice;
  logic [RECORD_W-1:0] issue_data;
  logic                issue_command;

  fct_top_arbiter u_arbiter (
    .clk             (gated_clk),
    .reset           (reset),
    .head_valid      (head_valid),
    .head_records    (head_records),
    .pop             (pop),
    .export_room     (export_room),
    .command_pending (command_pending),
    .walk_end        (walk_end),
    .issue_open      (issue_open),
    .issue_record    (issue_record),
    .issue_slice     (issue_slice),
    .issue_data      (issue_data),
    .issue_command   (issue_command),
    .record_credit   (record_credit),
    .busy            (arbiter_busy)
  );

  // table, histograms and counters
  logic [1:0]   command_kind;
  logic [1:0]   command_table;
  logic [7:0]   command_index;
  logic [127:0] command_data;
  logic [15:0]  command_arg;
  logic [127:0] command_result;
  logic         push_valid;
  logic         push_collective;
  logic [111:0] push_payload;
  logic [1:0]   export_release;

  fct_top_table u_table (
    .clk             (gated_clk),
    .reset           (reset),
    .issue_open      (issue_open),
    .issue_record    (issue_record),
    .issue_slice     (issue_slice),
    .issue_data      (issue_data),
    .issue_command   (issue_command),
    .command_kind    (command_kind),
    .command_table   (command_table),
    .command_index   (command_index),
    .command_data    (command_data),
    .command_arg     (command_arg),
    .command_result  (command_result),
    .dropped         (dropped),
    .armed           (armed),
    .walk_done       (walk_done),
    .walk_end        (walk_end),
    .done_valid      (done_valid),
    .done_data       (done_data),
    .push_valid      (push_valid),
    .push_collective (push_collective),
    .push_payload    (push_payload),
    .export_release  (export_release),
    .busy            (table_busy)
  );

  // export
  fct_top_export u_export (
    .clk             (gated_clk),
    .reset           (reset),
    .reset_sync_n    (core_reset_n),
    .reserve         (issue_record),
    .release_count   (export_release),
    .room            (export_room),
    .push_valid      (push_valid),
    .push_collective (push_collective),
    .push_payload    (push_payload),
    .exp_tvalid      (exp_tvalid),
    .exp_tdata       (exp_tdata),
    .exp_tready      (exp_tready),
    .busy            (export_busy)
  );

  // request handshake
  logic         request;
  logic [1:0]   request_code;
  logic [9:0]   request_index;
  logic [15:0]  request_arg;
  logic [127:0] request_data;
  logic         ack;
  logic         core_busy;
  logic         core_ready;
  logic [127:0] response;
  logic         response_error;

  fct_top_request u_request (
    .clk              (clk),
    .reset            (reset),
    .request          (request),
    .apb_code         (request_code),
    .apb_table        (request_index[9:8]),
    .apb_index        (request_index[7:0]),
    .apb_arg          (request_arg),
    .apb_data         (request_data),
    .ack              (ack),
    .busy             (core_busy),
    .ready            (core_ready),
    .response         (response),
    .response_error   (response_error),
    .walk_done        (walk_done),
    .command_pending  (command_pending),
    .command_kind     (command_kind),
    .command_table    (command_table),
    .command_index    (command_index),
    .command_data     (command_data),
    .command_arg      (command_arg),
    .issue_command    (issue_command),
    .command_result   (command_result),
    .clear_request    (clear_request),
    .clear_collective (clear_collective),
    .clear_sent       (clear_sent),
    .clear_done       (clear_done)
  );

  fct_top_apb u_apb (
    .pclk           (pclk),
    .reset_n        (apb_reset_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (request),
    .code           (request_code),
    .index          (request_index),
    .arg            (request_arg),
    .data           (request_data),
    .ack            (ack),
    .busy           (core_busy),
    .ready          (core_ready),
    .response       (response),
    .response_error (response_error)
  );

  // slices, lanes chained west to east
  logic [LANES*DW-1:0]     slice_desc_in [LANES];
  logic [(LANES-1)*DW-1:0] slice_desc_out [LANES-1];
  logic [LANES*RW-1:0]     slice_rec_out [LANES];
  logic [(LANES-1)*RW-1:0] slice_rec_in [LANES];

  assign slice_desc_in[0] = east_descriptors;
  assign west_records = slice_rec_out[0];

  // lanes without a source are tied to 0
  for (genvar k = 1; k < LANES; k++) begin : g_chain
    assign slice_desc_in[k] = {{DW{1'b0}}, slice_desc_out[k-1]};
    assign slice_rec_in[k-1] = slice_rec_out[k][(LANES-1)*RW-1:0];
  end
  assign slice_rec_in[LANES-1] = '0;

  fct_slice u_slice0 (
    .clk      (clk),
    .rst_n    (slice_reset_n[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .desc_in  (slice_desc_in[0]),
    .rec_out  (slice_rec_out[0]),
    .desc_out (slice_desc_out[0]),
    .rec_in   (slice_rec_in[0])
  );

  fct_slice u_slice1 (
    .clk      (clk),
    .rst_n    (slice_reset_n[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .desc_in  (slice_desc_in[1]),
    .rec_out  (slice_rec_out[1]),
    .desc_out (slice_desc_out[1]),
    .rec_in   (slice_rec_in[1])
  );

  fct_slice u_slice2 (
    .clk      (clk),
    .rst_n    (slice_reset_n[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .desc_in  (slice_desc_in[2]),
    .rec_out  (slice_rec_out[2]),
    .desc_out (slice_desc_out[2]),
    .rec_in   (slice_rec_in[2])
  );

  // the east lanes of the last slice are left open
  fct_slice u_slice3 (
    .clk      (clk),
    .rst_n    (slice_reset_n[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .desc_in  (slice_desc_in[3]),
    .rec_out  (slice_rec_out[3]),
    .desc_out (),
    .rec_in   (slice_rec_in[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
