// Slot pipeline control. Reads go out only when the read phase is set, so the
// write-back of a read at edge R falls on R+3 while the SRAMs are otherwise idle.
// The operation in flight is forwarded to the next read of its slot, which
// keeps descriptors and clear steps in order. A clear walks all slots through
// the pipeline, taking a turn when no descriptor can go and one in every eight.
module fct_slice_slot_control
  import fct_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            walk_busy,
  input  logic [SLOT_W-1:0]               walk_address,

  // queue head
  input  logic                            head_valid,
  input  logic                            head_clear,
  input  logic [DESC_W-1:0]               head_desc,
  output logic                            pop,

  input  logic [SLICE_RECORD_COUNT_W-1:0] record_count,

  // SRAM port
  output logic                            ram_enable,
  output logic                            ram_write,
  output logic [SLOT_W-1:0]               ram_address,

  // read stage operation
  output logic                            op_forward,
  output logic [7:0]                      op_collective,
  output logic [GRANULE_W-1:0]            op_offset,
  output logic [GRANULE_W-1:0]            op_length,
  output logic [GRANULE_W-1:0]            op_end,
  output logic [GRANULE_W-1:0]            op_span_length,
  output logic [GRANULE_W-1:0]            op_message_length,
  output logic [STAMP_W-1:0]              op_stamp,

  // slot state after the read, registered by the stamp and merge units
  input  logic                            old_empty,
  input  logic                            old_complete,
  input  logic                            same_collective,

  // merge stage action
  output logic                            action_new,
  output logic                            action_merge,
  output logic                            action_empty,

  // write-back stage
  input  logic                            complete,
  output logic                            record_push,
  output logic                            clear_push,

  output logic                            active
);

  localparam int ROOM_W = SLICE_RECORD_COUNT_W + 1;

  logic [SLOT_W-1:0]    head_slot;
  logic [7:0]           head_collective;
  logic [GRANULE_W-1:0] head_offset;
  logic [GRANULE_W-1:0] head_length;
  logic [GRANULE_W:0]   head_sum;
  logic [GRANULE_W-1:0] head_end;
  logic [GRANULE_W-1:0] head_span_length;
  logic                 read_turn;
  logic                 room;
  logic                 descriptor_ready;
  logic                 clear_start;
  logic                 clear_last;
  logic                 clear_step;
  logic                 issue_descriptor;
  logic                 issue;
  logic [SLOT_W-1:0]    issue_slot;

  logic              clear_busy;
  logic [7:0]        clear_collective;
  logic [SLOT_W-1:0] clear_slot;
  logic [2:0]        clear_wait;

  logic              read_valid;
  logic              read_clear;
  logic              read_last;
  logic [SLOT_W-1:0] read_slot;
  logic              merge_valid;
  logic              merge_clear;
  logic              merge_last;
  logic [SLOT_W-1:0] merge_slot;
  logic              write_valid;
  logic              write_last;
  logic [SLOT_W-1:0] write_slot;

  // descriptor fields
  assign head_slot = head_desc[7:0];
  assign head_collective = head_desc[15:8];
  assign head_offset = head_desc[31:16];
  assign head_length = head_desc[47:32];

  // The packet end and length are registered with the descriptor, because the
  // first merge stage has no time for an adder ahead of its compares. The end
  // is clipped to 0xFFFF, and a clipped packet is then ~offset long.
  assign head_sum = {1'b0, head_offset} + {1'b0, head_length};
  assign head_end = head_sum[GRANULE_W] ? '1 : head_sum[GRANULE_W-1:0];
  assign head_span_length = head_sum[GRANULE_W] ? ~head_offset : head_length;

  // read phase
  always_ff @(posedge clk) begin
    if (reset) begin
      read_turn <= 1'b0;
    end else begin
      read_turn <= !read_turn;
    end
  end

  // Hold a descriptor back unless the record FIFO has room for its record
  // and for the one of the operation already in flight.
  assign room = (ROOM_W'(record_count) + ROOM_W'(merge_valid)) < ROOM_W'(SLICE_RECORD_FIFO_DEPTH);
  assign descriptor_ready = head_valid & !head_clear & room;

  // issue
  assign clear_start = head_valid & head_clear & !clear_busy;
  assign clear_last = (clear_slot == SLOT_W'(SLOTS - 1));
  assign clear_step = read_turn & !walk_busy & clear_busy & (!descriptor_ready | (clear_wait == 3'd7)) & (room | !clear_last);
  assign issue_descriptor = read_turn & !walk_busy & descriptor_ready & !clear_step;
  assign issue = issue_descriptor | clear_step;
  assign issue_slot = clear_step ? clear_slot : head_slot;
  assign pop = issue_descriptor | clear_start;

  // clear walk
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (clear_step && clear_last) begin
      clear_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_collective <= head_collective;
      clear_slot <= '0;
      clear_wait <= '0;
    end else if (clear_step) begin
      clear_slot <= clear_slot + 1'b1;
      clear_wait <= '0;
    end else if (issue_descriptor) begin
      clear_wait <= clear_wait + 1'b1;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_forward <= merge_valid && (merge_slot == issue_slot);
      op_collective <= clear_step ? clear_collective : head_collective;
      op_offset <= head_offset;
      op_length <= head_length;
      op_end <= head_end;
      op_span_length <= head_span_length;
      op_message_length <= head_desc[63:48];
      op_stamp <= head_desc[95:64];
      read_clear <= clear_step;
      read_last <= clear_step && clear_last;
      read_slot <= issue_slot;
    end
  end

  // merge stage
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_clear <= read_clear;
    merge_last <= read_last;
    merge_slot <= read_slot;
  end

  // A late duplicate and a clear of another collective write the slot back
  // unchanged.
  assign action_new = !merge_clear & (old_empty | !same_collective);
  assign action_merge = !merge_clear & !old_empty & !old_complete & same_collective;
  assign action_empty = merge_clear & !old_empty & same_collective;

  // write-back stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_last <= merge_last;
    write_slot <= merge_slot;
  end

  assign record_push = write_valid & complete;
  assign clear_push = write_valid & write_last;

  // SRAM port, reads and write-backs fall on alternate edges
  assign ram_enable = walk_busy | write_valid | issue;
  assign ram_write = walk_busy | write_valid;
  assign ram_address = walk_busy ? walk_address : (write_valid ? write_slot : issue_slot);

  assign active = read_valid | merge_valid | write_valid | clear_busy;

endmodule
