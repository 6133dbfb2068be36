// Reference model of fct_top, the scoreboard of fct_tb
package fct_ref_pkg;

  import fct_pkg::INTERVALS;

  localparam int PORTS = 4;
  localparam int SLOTS = 256;
  localparam int COLLECTIVES = 256;
  localparam int BINS = 256;

  // APB map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_INDEX = 12'h004;
  localparam bit [11:0] ADDR_ARG = 12'h008;
  localparam bit [11:0] ADDR_DATA0 = 12'h010;
  localparam bit [11:0] ADDR_COMMAND = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h4643_5402;

  localparam int TABLE_COLLECTIVE = 0;
  localparam int TABLE_MESSAGE_BINS = 1;
  localparam int TABLE_COLLECTIVE_BINS = 2;
  localparam int TABLE_CONTROL = 3;

  localparam int COMMAND_READ = 1;
  localparam int COMMAND_WRITE = 2;
  localparam int COMMAND_ARM = 3;

  typedef struct {
    bit [7:0]  slot;
    bit [7:0]  collective;
    bit [15:0] offset;
    bit [15:0] length;
    bit [15:0] message_length;
    bit [31:0] stamp;
  } descriptor_t;

  function automatic bit [95:0] pack_descriptor(descriptor_t d);
    return {d.stamp, d.message_length, d.length, d.offset, d.collective, d.slot};
  endfunction

  function automatic descriptor_t unpack_descriptor(bit [95:0] word);
    descriptor_t d;
    d.slot = word[7:0];
    d.collective = word[15:8];
    d.offset = word[31:16];
    d.length = word[47:32];
    d.message_length = word[63:48];
    d.stamp = word[95:64];
    return d;
  endfunction

  function automatic string describe_descriptor(descriptor_t d);
    return $sformatf("slot %0d coll %0d [%0d,+%0d) msglen %0d stamp %08h",
                     d.slot, d.collective, d.offset, d.length, d.message_length, d.stamp);
  endfunction

  function automatic string describe_record(bit [63:0] r);
    return $sformatf("record %016h (coll %0d first %08h time %04h dup %0d ovf %0d)",
                     r, r[7:0], r[39:8], r[55:40], r[59:56], r[63:60]);
  endfunction

  function automatic bit [15:0] saturate_time(bit [31:0] difference);
    return (difference > 32'hFFFF) ? 16'hFFFF : difference[15:0];
  endfunction

  function automatic bit [3:0] count_up(bit [3:0] count);
    return (count == 4'hF) ? count : count + 4'd1;
  endfunction

  function automatic int bin_of(bit [31:0] value, bit [4:0] shift, bit saturated);
    bit [31:0] shifted;
    if (saturated)
      return BINS - 1;
    shifted = value >> shift;
    return (shifted > BINS - 1) ? BINS - 1 : int'(shifted);
  endfunction

  // one slice: 256 slots in port order
  typedef enum bit [1:0] {SLOT_EMPTY, SLOT_OPEN, SLOT_COMPLETE} slot_state_e;

  class fct_slice_model;
    slot_state_e state[SLOTS];
    bit [7:0]    collective[SLOTS];
    int          interval_start[SLOTS][INTERVALS];
    int          interval_end[SLOTS][INTERVALS];
    int          intervals_used[SLOTS];
    bit          overflow_mode[SLOTS];
    int          granule_count[SLOTS];
    bit [31:0]   first_stamp[SLOTS];
    bit [3:0]    duplicates[SLOTS];
    bit [3:0]    overflows[SLOTS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (state[s])
        state[s] = SLOT_EMPTY;
    endfunction

    function void clear(bit [7:0] c);
      foreach (state[s])
        if (state[s] != SLOT_EMPTY && collective[s] == c)
          state[s] = SLOT_EMPTY;
    endfunction

    function bit is_open(int s);
      return state[s] == SLOT_OPEN;
    endfunction

    function void start_message(descriptor_t d, int packet_end);
      int s = d.slot;
      state[s] = SLOT_OPEN;
      collective[s] = d.collective;
      interval_start[s][0] = d.offset;
      interval_end[s][0] = packet_end;
      intervals_used[s] = 1;
      overflow_mode[s] = 0;
      granule_count[s] = 0;
      first_stamp[s] = d.stamp;
      duplicates[s] = 0;
      overflows[s] = 0;
    endfunction

    function bit inside_interval(int s, int start, int stop);
      for (int i = 0; i < intervals_used[s]; i++)
        if (interval_start[s][i] <= start && stop <= interval_end[s][i])
          return 1;
      return 0;
    endfunction

    function void merge(descriptor_t d, int packet_end);
      int s = d.slot;
      int low = d.offset;
      int high = packet_end;
      int span = packet_end - int'(d.offset);
      int merged_start[$];
      int merged_end[$];
      bit placed = 0;

      if (span == 0 || inside_interval(s, d.offset, packet_end)) begin
        duplicates[s] = count_up(duplicates[s]);
        return;
      end

      if (overflow_mode[s]) begin
        granule_count[s] += span;
        overflows[s] = count_up(overflows[s]);
        return;
      end

      // coalesce every interval that the packet overlaps or touches
      for (int i = 0; i < intervals_used[s]; i++) begin
        if (interval_end[s][i] < low) begin
          merged_start.push_back(interval_start[s][i]);
          merged_end.push_back(interval_end[s][i]);
        end else if (interval_start[s][i] > high) begin
          if (!placed) begin
            merged_start.push_back(low);
            merged_end.push_back(high);
            placed = 1;
          end
          merged_start.push_back(interval_start[s][i]);
          merged_end.push_back(interval_end[s][i]);
        end else begin
          if (interval_start[s][i] < low)
            low = interval_start[s][i];
          if (interval_end[s][i] > high)
            high = interval_end[s][i];
        end
      end
      if (!placed) begin
        merged_start.push_back(low);
        merged_end.push_back(high);
      end

      if (merged_start.size() > INTERVALS) begin
        overflow_mode[s] = 1;
        granule_count[s] = interval_end[s][INTERVALS-1] - interval_start[s][INTERVALS-1] + span;
        intervals_used[s] = INTERVALS - 1;
        overflows[s] = 1;
        return;
      end

      intervals_used[s] = merged_start.size();
      foreach (merged_start[i]) begin
        interval_start[s][i] = merged_start[i];
        interval_end[s][i] = merged_end[i];
      end
    endfunction

    function bit covered(int s, int message_length);
      int total;
      if (!overflow_mode[s])
        return intervals_used[s] > 0 && interval_start[s][0] == 0 && interval_end[s][0] >= message_length;
      total = granule_count[s];
      for (int i = 0; i < intervals_used[s]; i++)
        total += interval_end[s][i] - interval_start[s][i];
      return total >= message_length;
    endfunction

    // Returns 1 with the record when the descriptor completes its message.
    function bit process(descriptor_t d, output bit [63:0] record);
      int s = d.slot;
      int packet_end = int'(d.offset) + int'(d.length);
      record = '0;
      if (packet_end > 65535)
        packet_end = 65535;

      if (state[s] == SLOT_EMPTY || collective[s] != d.collective)
        start_message(d, packet_end);
      else if (state[s] == SLOT_COMPLETE)
        return 0;
      else
        merge(d, packet_end);

      if (!covered(s, d.message_length))
        return 0;
      state[s] = SLOT_COMPLETE;
      record = {overflows[s], duplicates[s], saturate_time(d.stamp - first_stamp[s]),
                first_stamp[s], collective[s]};
      return 1;
    endfunction
  endclass

  // collective entry, as stored in the table
  typedef struct {
    bit [15:0] expected;
    bit [15:0] completed;
    bit [31:0] first_stamp;
    bit [31:0] last_stamp;
    bit        armed;
    bit        saturated;
    bit        overflow_seen;
    bit        duplicate_seen;
  } entry_t;

  function automatic bit [127:0] pack_entry(entry_t e);
    bit [127:0] image = '0;
    image[15:0] = e.expected;
    image[31:16] = e.completed;
    image[63:32] = e.first_stamp;
    image[95:64] = e.last_stamp;
    image[96] = e.armed;
    image[97] = e.saturated;
    image[98] = e.overflow_seen;
    image[99] = e.duplicate_seen;
    return image;
  endfunction

  function automatic entry_t unpack_entry(bit [127:0] image);
    entry_t e;
    e.expected = image[15:0];
    e.completed = image[31:16];
    e.first_stamp = image[63:32];
    e.last_stamp = image[95:64];
    e.armed = image[96];
    e.saturated = image[97];
    e.overflow_seen = image[98];
    e.duplicate_seen = image[99];
    return e;
  endfunction

  function automatic entry_t armed_entry(bit [15:0] expected);
    entry_t e = '{default: '0};
    e.expected = expected;
    e.armed = 1;
    return e;
  endfunction

  // record into entry; returns 1 when the collective is done
  function automatic bit apply_record(ref entry_t e, input bit [63:0] record);
    bit [31:0] first = record[39:8];
    bit [31:0] stop = record[39:8] + {16'h0, record[55:40]};
    if (e.completed == 0) begin
      e.first_stamp = first;
      e.last_stamp = stop;
    end else begin
      if ($signed(first - e.first_stamp) < 0)
        e.first_stamp = first;
      if ($signed(stop - e.last_stamp) > 0)
        e.last_stamp = stop;
    end
    e.completed = e.completed + 16'd1;
    if (record[55:40] == 16'hFFFF)
      e.saturated = 1;
    if (record[63:60] != 0)
      e.overflow_seen = 1;
    if (record[59:56] != 0)
      e.duplicate_seen = 1;
    return e.completed == e.expected;
  endfunction

  function automatic bit [31:0] collective_time(entry_t e);
    return e.saturated ? 32'hFFFF_FFFF : e.last_stamp - e.first_stamp;
  endfunction

  // closing port field of the done word
  localparam bit [63:0] CLOSING_PORT_BITS = 64'h0000_0000_0000_1800;

  function automatic bit [63:0] done_word(bit [7:0] c, entry_t e, bit [1:0] port);
    return {e.completed, collective_time(e), 3'b0, port, e.duplicate_seen, e.overflow_seen, e.saturated, c};
  endfunction

  function automatic bit [127:0] message_beat(int port, bit [63:0] record);
    bit [127:0] beat = '0;
    beat[63:0] = record;
    beat[65:64] = port[1:0];
    return beat;
  endfunction

  function automatic bit [127:0] collective_beat(bit [7:0] c, entry_t e, bit [1:0] port);
    bit [127:0] beat = '0;
    beat[63:0] = done_word(c, e, port);
    beat[95:64] = e.first_stamp;
    beat[111:96] = e.expected;
    beat[127] = 1;
    return beat;
  endfunction

  // APB registers of the pclk domain
  class fct_apb_model;
    bit [31:0] index;
    bit [31:0] argument;
    bit [31:0] data[4];

    function new();
      reset();
    endfunction

    function void reset();
      index = 0;
      argument = 0;
      data = '{default: 0};
    endfunction

    function bit mapped(bit [11:0] address);
      return address inside {ADDR_ID, ADDR_INDEX, ADDR_ARG, ADDR_COMMAND,
                             ADDR_DATA0, ADDR_DATA0 + 4, ADDR_DATA0 + 8, ADDR_DATA0 + 12};
    endfunction

    // plain register write; COMMAND is handled by the bench
    function void write(bit [11:0] address, bit [31:0] value);
      case (address)
        ADDR_INDEX: index = value & 32'h3FF;
        ADDR_ARG: argument = value & 32'hFFFF;
        ADDR_DATA0, ADDR_DATA0 + 4, ADDR_DATA0 + 8, ADDR_DATA0 + 12:
          data[(address - ADDR_DATA0) >> 2] = value;
        default: ;
      endcase
    endfunction

    function bit [31:0] read(bit [11:0] address);
      case (address)
        ADDR_ID: return ID_VALUE;
        ADDR_INDEX: return index;
        ADDR_ARG: return argument;
        ADDR_DATA0, ADDR_DATA0 + 4, ADDR_DATA0 + 8, ADDR_DATA0 + 12:
          return data[(address - ADDR_DATA0) >> 2];
        default: return 0;
      endcase
    endfunction

    // checks of a completed plain access
    function string check_write(bit [11:0] address, bit [31:0] value, bit error);
      if (error !== !mapped(address))
        return $sformatf("APB write %03h = %08h: pslverr %b", address, value, error);
      if (!error)
        write(address, value);
      return "";
    endfunction

    function string check_read(bit [11:0] address, bit [31:0] value, bit error);
      if (error !== !mapped(address))
        return $sformatf("APB read %03h: pslverr %b", address, error);
      if (value !== read(address))
        return $sformatf("APB read %03h: expected %08h, seen %08h", address, read(address), value);
      return "";
    endfunction

    function bit [127:0] image();
      return {data[3], data[2], data[1], data[0]};
    endfunction

    function void load(bit [127:0] value);
      for (int i = 0; i < 4; i++)
        data[i] = value[32*i +: 32];
    endfunction
  endclass

  // whole block
  class fct_ref_model;
    fct_slice_model slice[PORTS];
    fct_apb_model   apb;

    int errors;
    string name = "model";

    // ingress view of the armed bits; a done collective is disarmed only at
    // its done event, so the bench must take done events before transfers
    bit armed[COLLECTIVES];

    // Collective results are predicted as records are made, because they do
    // not depend on the order in which the top serves the slices. The closing
    // port does, so the predicted done word carries 0 there and we only know
    // the ports that can close the collective.
    entry_t    predicted[COLLECTIVES];
    bit [63:0] pending_records[PORTS][$];
    bit [63:0] pending_done[int];
    bit [PORTS-1:0] contributors[COLLECTIVES];
    bit [PORTS-1:0] closing_candidates[int];

    // closing ports named by done events, until their collective beats leave
    int        done_ports[COLLECTIVES][$];

    // table as served, in export order
    entry_t    served[COLLECTIVES];
    bit [127:0] served_history[COLLECTIVES][$];
    bit [63:0] served_records[COLLECTIVES][$];
    bit [127:0] pending_collective_beat[$];

    int unsigned message_bins[BINS];
    int unsigned collective_bins[BINS];
    bit [4:0]  message_shift;
    bit [4:0]  collective_shift;
    int unsigned dropped;
    int unsigned strays;

    // a command that the top serves after a given number of counted records
    int         served_count;
    int         command_after;
    bit         command_write;
    int         command_table;
    int         command_entry;
    bit [127:0] command_image;
    bit [127:0] command_read;

    function new();
      foreach (slice[p])
        slice[p] = new();
      apb = new();
      errors = 0;
      reset_core();
    endfunction

    function void fail(string message);
      errors++;
      $display("%0t ERROR %s: %s", $realtime, name, message);
    endfunction

    // rst_n: everything in the clk domain, expectations in flight included
    function void reset_core();
      foreach (slice[p])
        slice[p].reset();
      foreach (armed[c]) begin
        armed[c] = 0;
        predicted[c] = '{default: '0};
        served[c] = '{default: '0};
        served_history[c].delete();
        served_records[c].delete();
        contributors[c] = 0;
        done_ports[c].delete();
      end
      foreach (pending_records[p])
        pending_records[p].delete();
      pending_done.delete();
      closing_candidates.delete();
      pending_collective_beat.delete();
      message_bins = '{default: 0};
      collective_bins = '{default: 0};
      message_shift = 0;
      collective_shift = 0;
      dropped = 0;
      strays = 0;
      served_count = 0;
      command_after = -1;
    endfunction

    function void arm(bit [7:0] c, bit [15:0] expected);
      foreach (slice[p])
        slice[p].clear(c);
      armed[c] = 1;
      predicted[c] = armed_entry(expected);
      contributors[c] = 0;
      served[c] = armed_entry(expected);
      served_history[c].delete();
      served_history[c].push_back(pack_entry(served[c]));
      served_records[c].delete();
      if (pending_done.exists(c))
        fail($sformatf("collective %0d re-armed while its done event is still due", c));
    endfunction

    // Records of c that wait when its arm starts are served as strays: they
    // leave the expected beats and the message histogram.
    function int make_strays(bit [7:0] c);
      int count = 0;
      bit [63:0] kept [$];
      bit [63:0] record;
      foreach (pending_records[p]) begin
        kept.delete();
        for (int i = 0; i < pending_records[p].size(); i++) begin
          record = pending_records[p][i];
          if (record[7:0] == c)
            count++;
          else
            kept.push_back(record);
        end
        pending_records[p] = kept;
      end
      strays += count;
      return count;
    endfunction

    // table write through APB: the served view takes the image
    function void write_entry(bit [7:0] c, bit [127:0] image);
      entry_t e = unpack_entry(image);
      served[c] = e;
      predicted[c] = e;
      armed[c] = e.armed;
      served_history[c].push_back(pack_entry(e));
    endfunction

    function void count_bin(ref int unsigned bin);
      if (bin != 32'hFFFF_FFFF)
        bin++;
    endfunction

    // ingress: one accepted descriptor of port p
    function void accept(int p, bit [95:0] word);
      descriptor_t d = unpack_descriptor(word);
      bit [63:0] record;
      bit [7:0] c = d.collective;

      if (!armed[c]) begin
        if (dropped != 32'hFFFF_FFFF)
          dropped++;
        return;
      end
      if (!slice[p].process(d, record))
        return;

      // The top takes records of one slice in order, so a record made after
      // the one that closes its collective finds the collective disarmed.
      if (!predicted[c].armed) begin
        if (strays != 32'hFFFF_FFFF)
          strays++;
        return;
      end

      pending_records[p].push_back(record);
      contributors[c][p] = 1;
      if (apply_record(predicted[c], record)) begin
        if (pending_done.exists(c))
          fail($sformatf("collective %0d done twice", c));
        pending_done[c] = done_word(c, predicted[c], 2'd0);
        closing_candidates[c] = contributors[c];
        contributors[c] = 0;
        predicted[c].armed = 0;
      end
    endfunction

    function void done_event(bit [63:0] word);
      int c = word[7:0];
      if (!pending_done.exists(c)) begin
        fail($sformatf("done event %016h for collective %0d that is not due", word, c));
        return;
      end
      if (pending_done[c] !== (word & ~CLOSING_PORT_BITS))
        fail($sformatf("done event of collective %0d: expected %016h outside bits [12:11], seen %016h",
                       c, pending_done[c], word));
      if (!closing_candidates[c][word[12:11]])
        fail($sformatf("done event of collective %0d names closing port %0d, but only ports %b sent its records",
                       c, word[12:11], closing_candidates[c]));
      done_ports[c].push_back(int'(word[12:11]));
      pending_done.delete(c);
      closing_candidates.delete(c);
      armed[c] = 0;
    endfunction

    // Queues a command that the top serves once `after` more counted records
    // have been served. A read keeps the image that it should return.
    function void serve_command_after(int after, bit write, int table_id, int entry, bit [127:0] image = '0);
      command_after = served_count + after;
      command_write = write;
      command_table = table_id;
      command_entry = entry;
      command_image = image;
      if (after == 0)
        serve_command();
    endfunction

    function void serve_command();
      if (command_write)
        table_write(command_table, command_entry, command_image);
      else
        command_read = expected_image(command_table, command_entry);
      command_after = -1;
    endfunction

    function void export_beat(bit [127:0] beat);
      if (pending_collective_beat.size() > 0) begin
        bit [127:0] expected = pending_collective_beat.pop_front();
        if (beat !== expected)
          fail($sformatf("collective beat: expected %032h, seen %032h", expected, beat));
        check_done_port(expected[7:0], int'(expected[12:11]));
        return;
      end
      if (beat[127]) begin
        fail($sformatf("collective beat %032h without its closing message beat", beat));
        return;
      end
      if (beat[126:66] != 0)
        fail($sformatf("message beat %032h has nonzero reserved bits", beat));
      message_served(int'(beat[65:64]), beat[63:0]);
    endfunction

    // The done event always comes ahead of its collective beat, which carries
    // the port of the closing message beat.
    function void check_done_port(bit [7:0] c, int port);
      int named;
      if (done_ports[c].size() == 0) begin
        fail($sformatf("collective beat of collective %0d without a done event ahead of it", c));
        return;
      end
      named = done_ports[c].pop_front();
      if (named != port)
        fail($sformatf("done event of collective %0d names closing port %0d, its closing record came from port %0d",
                       c, named, port));
    endfunction

    function void message_served(int p, bit [63:0] record);
      bit [7:0] c = record[7:0];
      if (pending_records[p].size() == 0) begin
        fail($sformatf("slice %0d exported %s that no descriptor made", p, describe_record(record)));
        return;
      end
      if (pending_records[p][0] !== record) begin
        fail($sformatf("slice %0d exported %s, expected %s", p, describe_record(record),
                       describe_record(pending_records[p][0])));
        void'(pending_records[p].pop_front());
        return;
      end
      void'(pending_records[p].pop_front());
      served_records[c].push_back(record);
      if (!served[c].armed) begin
        fail($sformatf("slice %0d exported %s of a collective that is not armed", p, describe_record(record)));
        return;
      end
      count_bin(message_bins[bin_of({16'h0, record[55:40]}, message_shift, record[55:40] == 16'hFFFF)]);
      if (apply_record(served[c], record)) begin
        served[c].armed = 0;
        count_bin(collective_bins[bin_of(collective_time(served[c]), collective_shift, served[c].saturated)]);
        pending_collective_beat.push_back(collective_beat(c, served[c], p[1:0]));
      end
      served_history[c].push_back(pack_entry(served[c]));
      served_count++;
      if (served_count == command_after)
        serve_command();
    endfunction

    function int outstanding();
      int count = pending_done.size() + pending_collective_beat.size();
      foreach (pending_records[p])
        count += pending_records[p].size();
      foreach (done_ports[c])
        count += done_ports[c].size();
      return count;
    endfunction

    function void report_outstanding();
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < pending_records[p].size(); i++)
          fail($sformatf("slice %0d never exported %s", p, describe_record(pending_records[p][i])));
      foreach (pending_done[c])
        fail($sformatf("no done event for collective %0d (expected %016h)", c, pending_done[c]));
      foreach (pending_collective_beat[i])
        fail($sformatf("collective beat %032h never exported", pending_collective_beat[i]));
      foreach (done_ports[c])
        foreach (done_ports[c][i])
          fail($sformatf("done event of collective %0d (closing port %0d) without its collective beat",
                         c, done_ports[c][i]));
    endfunction

    function void check(string message);
      if (message != "")
        fail(message);
    endfunction

    // expected image of a table entry read through APB
    function bit [127:0] expected_image(int table_id, int entry);
      bit [127:0] image = '0;
      case (table_id)
        TABLE_COLLECTIVE: image = pack_entry(served[entry]);
        TABLE_MESSAGE_BINS: image[31:0] = message_bins[entry];
        TABLE_COLLECTIVE_BINS: image[31:0] = collective_bins[entry];
        default:
          case (entry)
            0: image[31:0] = {19'h0, collective_shift, 3'h0, message_shift};
            1: image[31:0] = dropped;
            default: image[31:0] = strays;
          endcase
      endcase
      return image;
    endfunction

    function bit entry_valid(int table_id, int entry);
      return table_id != TABLE_CONTROL || entry <= 2;
    endfunction

    // successful table write through APB
    function void table_write(int table_id, int entry, bit [127:0] image);
      case (table_id)
        TABLE_COLLECTIVE: write_entry(entry, {28'h0, image[99:0]});
        TABLE_MESSAGE_BINS: message_bins[entry] = image[31:0];
        TABLE_COLLECTIVE_BINS: collective_bins[entry] = image[31:0];
        default:
          case (entry)
            0: begin
              message_shift = image[4:0];
              collective_shift = image[12:8];
            end
            1: dropped = 0;
            default: strays = 0;
          endcase
      endcase
    endfunction
  endclass

endpackage
