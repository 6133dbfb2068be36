package fct_pkg;

  // sizing
  localparam int INTERVALS = 8;
  localparam int SLOTS = 256;
  localparam int SLOT_W = 8;

  // queues and credits
  localparam int QUEUE_DEPTH = 8;
  localparam int SLICE_RECORD_FIFO_DEPTH = 4;
  localparam int SLICE_RECORD_COUNT_W = $clog2(SLICE_RECORD_FIFO_DEPTH + 1);
  localparam int TOP_RECORD_FIFO_DEPTH = 8;
  localparam int EXPORT_FIFO_DEPTH = 8;
  localparam int TOP_RECORD_PTR_W = 3;
  localparam int EXPORT_PTR_W = 3;

  // descriptor fields
  localparam int DESC_W = 96;
  localparam int RECORD_W = 64;
  localparam int GRANULE_W = 16;
  localparam int STAMP_W = 32;

  // lanes
  localparam int DESC_LANE_W = 99;
  localparam int RECORD_LANE_W = 67;
  localparam int LANES = 4;

  // eastbound lane bits
  localparam int DL_VALID = 0;
  localparam int DL_DATA = 1;
  localparam int DL_CLEAR = 97;
  localparam int DL_CREDIT = 98;

  // westbound lane bits
  localparam int RL_VALID = 0;
  localparam int RL_DATA = 1;
  localparam int RL_CLEAR_DONE = 65;
  localparam int RL_CREDIT = 66;

  // table commands inside the top
  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_ARM = 2'd2;
  localparam logic [1:0] COMMAND_DISARM = 2'd3;

  // scan
  localparam int SLICE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
