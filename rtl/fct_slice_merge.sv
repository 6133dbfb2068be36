// Interval merge, in two stages between the SRAM read and the write-back.
// The first stage compares the packet with every interval, read or forwarded,
// and takes their lengths, with prefix trees for every compare and subtraction
// so that it fits behind the SRAM's clock-to-q. The second coalesces the
// intervals that the packet overlaps or touches, enters or updates overflow
// mode and decides completion. The write-back stage writes a completed slot as
// a bare complete marker.
module fct_slice_merge
  import fct_pkg::*;
(
  input  logic                 clk,

  // read stage
  input  logic [2*128-1:0]     read_entries,
  input  logic                 forward,
  input  logic [GRANULE_W-1:0] op_offset,
  input  logic [GRANULE_W-1:0] op_length,
  input  logic [GRANULE_W-1:0] op_end,
  input  logic [GRANULE_W-1:0] op_span_length,
  input  logic [GRANULE_W-1:0] op_message_length,
  output logic                 old_empty,
  output logic                 old_complete,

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
  localparam int BALANCE_W = GRANULE_W + $clog2(INTERVALS + 2) + 1;

  // An entry holds start in its low half and end in its high half, and
  // reads as empty while its end is 0. The empty interval [0xFFFF, 0xFFFF) is
  // kept like any other, so neither mark can be all ones alone. Overflow mode
  // puts 0xFFFF in the last start and the count, at most 0xFFFE, in its end.
  // A complete slot holds all ones in entry 1 behind an empty entry 0, which
  // no open slot has, because nothing reads its intervals again.
  localparam logic [GRANULE_W-1:0] OVERFLOW_MARK = '1;
  localparam logic [ENTRY_W-1:0] COMPLETE_MARK = '1;
  localparam logic [GRANULE_W-1:0] COUNT_MAX = GRANULE_W'(16'hFFFE);

  typedef logic [GRANULE_W-1:0] granule_t;

  // Carries of a - b, taken as a + ~b + 1, from a Kogge-Stone tree. Element k
  // is the carry into bit k, and the top one is set when a >= b. A compare
  // keeps only the top carry, which leaves a binary tree of four levels.
  function automatic logic [GRANULE_W:0] subtract_carries(input granule_t a, input granule_t b);
    granule_t generates;
    granule_t propagates;
    generates = a & ~b;
    propagates = a | ~b;
    for (int distance = 1; distance < GRANULE_W; distance = distance * 2) begin
      for (int k = GRANULE_W - 1; k >= distance; k--) begin
        generates[k] = generates[k] | (propagates[k] & generates[k-distance]);
        propagates[k] = propagates[k] & propagates[k-distance];
      end
    end
    return {generates | propagates, 1'b1};
  endfunction

  function automatic logic less_than(input granule_t a, input granule_t b);
    logic [GRANULE_W:0] carries;
    carries = subtract_carries(a, b);
    return !carries[GRANULE_W];
  endfunction

  function automatic granule_t difference(input granule_t a, input granule_t b);
    logic [GRANULE_W:0] carries;
    carries = subtract_carries(a, b);
    return a ^ ~b ^ carries[GRANULE_W-1:0];
  endfunction

  // read stage
  logic [STATE_W-1:0] old_state;
  granule_t           old_start [INTERVALS];
  granule_t           old_end [INTERVALS];
  granule_t           read_length [INTERVALS];
  granule_t           forward_length [INTERVALS];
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
  logic [GRANULE_W:0]   excess;
  logic                 offset_zero;
  logic                 span_covers;
  logic                 span_empty;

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
  logic [BALANCE_W-1:0] balance;
  logic                 complete_coalesced;
  logic                 complete_merge;
  logic                 complete_new;
  logic [USED_W-1:0]    entries_next;

  // write-back stage register
  logic [USED_W-1:0] state_entries;

  // read stage
  assign old_state = forward ? write_entries : read_entries;

  // The lengths are the deepest logic behind the SRAM, so they are taken from
  // the SRAM data and from the forwarded state side by side, and the bypass
  // selects afterwards. A forwarded complete slot has only zero lengths, so
  // the forwarded side starts from the stage 2 register ahead of the marker.
  for (genvar k = 0; k < INTERVALS; k++) begin : g_read
    assign old_start[k] = old_state[k*ENTRY_W +: GRANULE_W];
    assign old_end[k] = old_state[k*ENTRY_W+GRANULE_W +: GRANULE_W];
    assign read_length[k] = difference(read_entries[k*ENTRY_W+GRANULE_W +: GRANULE_W], read_entries[k*ENTRY_W +: GRANULE_W]);
    assign forward_length[k] = complete ? '0 : difference(state_entries[k*ENTRY_W+GRANULE_W +: GRANULE_W], state_entries[k*ENTRY_W +: GRANULE_W]);
  end

  assign old_overflow = (old_start[LAST] == OVERFLOW_MARK) && (old_end[LAST] != '1);
  assign old_is_complete = (old_state[ENTRY_W +: ENTRY_W] == COMPLETE_MARK) && (old_end[0] == '0);

  always_ff @(posedge clk) begin
    entries <= old_state[USED_W-1:0];
    for (int k = 0; k < INTERVALS; k++) begin
      valid[k] <= (old_end[k] != '0);
      end_below[k] <= less_than(old_end[k], op_offset);
      start_above[k] <= less_than(op_end, old_start[k]);
      start_within[k] <= !less_than(op_offset, old_start[k]);
      end_within[k] <= !less_than(old_end[k], op_end);
      end_covers[k] <= !less_than(old_end[k], op_message_length);
      lengths[k] <= forward ? forward_length[k] : read_length[k];
    end
    if (old_overflow) begin
      lengths[LAST] <= old_end[LAST];
    end
    overflow <= old_overflow;
    start_zero <= (old_start[0] == '0);
    old_complete <= old_is_complete;
    old_empty <= (old_end[0] == '0) && !old_is_complete;
    offset <= op_offset;
    span_end <= op_end;
    span_length <= op_span_length;
    excess <= {less_than(op_span_length, op_message_length), difference(op_span_length, op_message_length)};
    offset_zero <= (op_offset == '0);
    span_covers <= !less_than(op_end, op_message_length);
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

  // overflow mode, the count saturates one below the top of the granule range
  assign overflow_enter = !overflow & !duplicate & (touch == '0) & valid[LAST];
  assign overflow_added = !duplicate & (overflow | overflow_enter);
  assign count_sum = {1'b0, lengths[LAST]} + {1'b0, span_length};
  assign count_next = (count_sum > {1'b0, COUNT_MAX}) ? COUNT_MAX : count_sum[GRANULE_W-1:0];

  always_comb begin
    counted = entries;
    counted[LAST*ENTRY_W +: ENTRY_W] = {count_next, OVERFLOW_MARK};
  end

  // Granules held by the kept intervals and the count, less those still
  // missing. The packet length less the message length comes from the first
  // stage, so only the sign of this sum decides completion.
  always_comb begin
    balance = BALANCE_W'(signed'(excess));
    for (int k = 0; k < INTERVALS; k++) begin
      balance = balance + BALANCE_W'(lengths[k]);
    end
  end

  // completion
  assign complete_coalesced = insert_here[0]
                            ? ((offset_zero | (touch[0] & start_zero)) & (span_covers | |(last_touch & end_covers)))
                            : (start_zero & end_covers[0]);
  assign complete_merge = !duplicate & (overflow_added ? !balance[BALANCE_W-1] : complete_coalesced);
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
