// Interval merge, in two stages between the SRAM read and the write-back.
// The first stage compares the packet with every interval, read or forwarded,
// and takes their lengths. The second coalesces the intervals that the packet
// overlaps or touches, enters or updates overflow mode and decides completion.
// The write-back stage writes a completed slot as a bare complete marker.
module fct_slice_merge
  import fct_pkg::*;
(
  input  logic                 clk,

  // read stage
  input  logic [2*128-1:0]     read_entries,
  input  logic                 forward,
  input  logic [GRANULE_W-1:0] op_offset,
  input  logic [GRANULE_W-1:0] op_length,
  input  logic [GRANULE_W-1:0] op_message_length,
  output logic                 old_empty,
  output logic                 old_complete,
  output logic                 span_empty,

  // merge stage
  input  logic                 action_new,
  input  logic                 action_merge,
  input  logic                 action_empty,
  output logic                 duplicate,
  output logic                 overflow_added,

  // write-back stage
  output logic                 complete,
  output logic [2*128-1:0]     write_entries
);

  localparam int ENTRY_W = 2 * GRANULE_W;
  localparam int STATE_W = 2 * 128;
  localparam int USED_W = INTERVALS * ENTRY_W;
  localparam int LAST = INTERVALS - 1;
  localparam int COUNT_W = $clog2(INTERVALS + 1);
  localparam int TOTAL_W = GRANULE_W + $clog2(INTERVALS + 2);

  // An entry holds start in its low half and end in its high half, and
  // reads as empty while its end is 0. Overflow mode puts 0xFFFF in the last
  // start, which no interval can have. A complete slot holds only all ones in
  // entry 1, because nothing reads its intervals again.
  localparam logic [GRANULE_W-1:0] OVERFLOW_MARK = '1;
  localparam logic [ENTRY_W-1:0] COMPLETE_MARK = '1;

  typedef logic [GRANULE_W-1:0] granule_t;

  // read stage
  logic [STATE_W-1:0] old_state;
  granule_t           old_start [INTERVALS];
  granule_t           old_end [INTERVALS];
  logic [GRANULE_W:0] packet_sum;
  granule_t           packet_end;
  granule_t           packet_length;
  logic               old_overflow;
  logic               old_is_complete;

  // merge stage registers
  logic [USED_W-1:0]    entries;
  logic [INTERVALS-1:0] valid;
  logic [INTERVALS-1:0] end_below;
  logic [INTERVALS-1:0] start_above;
  logic [INTERVALS-1:0] start_within;
  logic [INTERVALS-1:0] end_within;
  logic [INTERVALS-1:0] end_covers;
  granule_t             lengths [INTERVALS];
  logic                 overflow;
  logic                 start_zero;
  granule_t             offset;
  granule_t             span_end;
  granule_t             span_length;
  granule_t             message_length;
  logic                 offset_zero;
  logic                 span_covers;

  // merge stage
  logic [INTERVALS-1:0] below;
  logic [INTERVALS-1:0] touch;
  logic [INTERVALS-1:0] first_touch;
  logic [INTERVALS-1:0] last_touch;
  logic [INTERVALS-1:0] insert_here;
  logic [COUNT_W-1:0]   touch_count;
  logic [INTERVALS:0]   shift_select;
  logic [USED_W-1:0]    shifted;
  logic                 inside_any;
  logic                 inside_kept;
  granule_t             first_start;
  granule_t             last_end;
  logic                 first_start_within;
  logic                 last_end_within;
  granule_t             merged_start;
  granule_t             merged_end;
  logic [USED_W-1:0]    coalesced;
  logic                 overflow_enter;
  logic [GRANULE_W:0]   count_sum;
  granule_t             count_next;
  logic [USED_W-1:0]    counted;
  logic [TOTAL_W-1:0]   total;
  logic                 complete_coalesced;
  logic                 complete_merge;
  logic                 complete_new;
  logic [USED_W-1:0]    entries_next;

  // write-back stage register
  logic [USED_W-1:0] state_entries;

  // read stage, the packet end is clipped to the granule range
  assign old_state = forward ? write_entries : read_entries;
  assign packet_sum = {1'b0, op_offset} + {1'b0, op_length};
  assign packet_end = packet_sum[GRANULE_W] ? '1 : packet_sum[GRANULE_W-1:0];
  assign packet_length = packet_end - op_offset;

  for (genvar k = 0; k < INTERVALS; k++) begin : g_read
    assign old_start[k] = old_state[k*ENTRY_W +: GRANULE_W];
    assign old_end[k] = old_state[k*ENTRY_W+GRANULE_W +: GRANULE_W];
  end

  assign old_overflow = (old_start[LAST] == OVERFLOW_MARK);
  assign old_is_complete = (old_state[ENTRY_W +: ENTRY_W] == COMPLETE_MARK);

  always_ff @(posedge clk) begin
    entries <= old_state[USED_W-1:0];
    for (int k = 0; k < INTERVALS; k++) begin
      valid[k] <= (old_end[k] != '0);
      end_below[k] <= (old_end[k] < op_offset);
      start_above[k] <= (old_start[k] > packet_end);
      start_within[k] <= (old_start[k] <= op_offset);
      end_within[k] <= (old_end[k] >= packet_end);
      end_covers[k] <= (old_end[k] >= op_message_length);
      lengths[k] <= old_end[k] - old_start[k];
    end
    if (old_overflow) begin
      lengths[LAST] <= old_end[LAST];
    end
    overflow <= old_overflow;
    start_zero <= (old_start[0] == '0);
    old_complete <= old_is_complete;
    old_empty <= (old_end[0] == '0) && !old_is_complete;
    offset <= op_offset;
    span_end <= packet_end;
    span_length <= packet_length;
    message_length <= op_message_length;
    offset_zero <= (op_offset == '0);
    span_covers <= (packet_end >= op_message_length);
    span_empty <= (op_length == '0) || (op_offset == '1);
  end

  // Intervals are sorted and never touch, so the ones below the packet form
  // a prefix and the ones it touches a run right after that prefix.
  assign below = valid & end_below;
  assign touch = valid & ~end_below & ~start_above;

  for (genvar k = 0; k < INTERVALS; k++) begin : g_run
    if (k == 0) begin : g_first
      assign first_touch[k] = touch[k];
      assign insert_here[k] = !below[k];
    end else begin : g_rest
      assign first_touch[k] = touch[k] & !touch[k-1];
      assign insert_here[k] = !below[k] & below[k-1];
    end
    if (k == LAST) begin : g_last
      assign last_touch[k] = touch[k];
    end else begin : g_inner
      assign last_touch[k] = touch[k] & !touch[k+1];
    end
  end

  always_comb begin
    touch_count = '0;
    first_start = '0;
    last_end = '0;
    for (int k = 0; k < INTERVALS; k++) begin
      touch_count = touch_count + COUNT_W'(touch[k]);
      first_start = first_start | (first_touch[k] ? entries[k*ENTRY_W +: GRANULE_W] : '0);
      last_end = last_end | (last_touch[k] ? entries[k*ENTRY_W+GRANULE_W +: GRANULE_W] : '0);
    end
  end

  assign first_start_within = |(first_touch & start_within);
  assign last_end_within = |(last_touch & end_within);
  assign merged_start = first_start_within ? first_start : offset;
  assign merged_end = last_end_within ? last_end : span_end;

  // Entries below the packet stay, the merged interval follows, and the rest
  // move down by the number of touched intervals less one.
  for (genvar count = 0; count <= INTERVALS; count++) begin : g_shift
    assign shift_select[count] = (touch_count == COUNT_W'(count));
  end

  always_comb begin
    for (int k = 0; k < INTERVALS; k++) begin
      shifted[k*ENTRY_W +: ENTRY_W] = '0;
      for (int count = 0; count <= INTERVALS; count++) begin
        if ((k + count >= 1) && (k + count <= INTERVALS)) begin
          shifted[k*ENTRY_W +: ENTRY_W] = shifted[k*ENTRY_W +: ENTRY_W] | (shift_select[count] ? entries[(k+count-1)*ENTRY_W +: ENTRY_W] : '0);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < INTERVALS; k++) begin
      if (below[k]) begin
        coalesced[k*ENTRY_W +: ENTRY_W] = entries[k*ENTRY_W +: ENTRY_W];
      end else if (insert_here[k]) begin
        coalesced[k*ENTRY_W +: ENTRY_W] = {merged_end, merged_start};
      end else begin
        coalesced[k*ENTRY_W +: ENTRY_W] = shifted[k*ENTRY_W +: ENTRY_W];
      end
    end
  end

  // duplicates
  assign inside_any = |(valid & start_within & end_within);
  assign inside_kept = |(valid[LAST-1:0] & start_within[LAST-1:0] & end_within[LAST-1:0]);
  assign duplicate = span_empty | (overflow ? inside_kept : inside_any);

  // overflow mode, the count saturates at the top of the granule range
  assign overflow_enter = !overflow & !duplicate & (touch == '0) & valid[LAST];
  assign overflow_added = !duplicate & (overflow | overflow_enter);
  assign count_sum = {1'b0, lengths[LAST]} + {1'b0, span_length};
  assign count_next = count_sum[GRANULE_W] ? '1 : count_sum[GRANULE_W-1:0];

  always_comb begin
    counted = entries;
    counted[LAST*ENTRY_W +: ENTRY_W] = {count_next, OVERFLOW_MARK};
  end

  // granules held by the kept intervals and the count
  always_comb begin
    total = TOTAL_W'(span_length);
    for (int k = 0; k < INTERVALS; k++) begin
      total = total + TOTAL_W'(lengths[k]);
    end
  end

  // completion
  assign complete_coalesced = insert_here[0]
                            ? ((offset_zero | (touch[0] & start_zero)) & (span_covers | |(last_touch & end_covers)))
                            : (start_zero & end_covers[0]);
  assign complete_merge = !duplicate & (overflow_added ? (total >= TOTAL_W'(message_length)) : complete_coalesced);
  assign complete_new = offset_zero & span_covers;

  always_comb begin
    if (action_new) begin
      entries_next = '0;
      entries_next[ENTRY_W-1:0] = {span_end, offset};
    end else if (action_merge && !duplicate) begin
      entries_next = overflow_added ? counted : coalesced;
    end else if (action_empty) begin
      entries_next = '0;
    end else begin
      entries_next = entries;
    end
  end

  always_ff @(posedge clk) begin
    state_entries <= entries_next;
    complete <= (action_new & complete_new) | (action_merge & complete_merge);
  end

  // write-back stage
  always_comb begin
    write_entries = '0;
    if (complete) begin
      write_entries[ENTRY_W +: ENTRY_W] = COMPLETE_MARK;
    end else begin
      write_entries[USED_W-1:0] = state_entries;
    end
  end

endmodule
