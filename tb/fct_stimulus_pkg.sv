// Descriptor traffic for fct_tb: messages, port streams and offers
package fct_stimulus_pkg;

  import fct_pkg::INTERVALS;
  import fct_ref_pkg::*;

  typedef struct {
    bit [95:0] word;
    longint    not_before;
  } offer_t;

  localparam int ORDER_FORWARD = 0;
  localparam int ORDER_REVERSE = 1;
  localparam int ORDER_SHUFFLED = 2;
  localparam int ORDER_EVENS_FIRST = 3;

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] value;
    int        limit;
    bit        release_reset;
  } apb_request_t;

  // APB requests in the order the bench issues them
  class fct_apb_queue;
    apb_request_t requests [$];
    int           posted = 0;

    function int post(bit write, bit [11:0] address, bit [31:0] value, int limit, bit release_reset);
      apb_request_t request;
      request.write = write;
      request.address = address;
      request.value = value;
      request.limit = limit;
      request.release_reset = release_reset;
      requests.push_back(request);
      posted++;
      return posted;
    endfunction
  endclass

  class fct_stimulus;
    // random numbers that do not depend on the simulator's seed
    int unsigned random_state = 32'h2545_F491;

    offer_t      offers [PORTS][$];
    bit [31:0]   port_stamp [PORTS];
    descriptor_t built [$];
    descriptor_t stream [PORTS][$];
    int          expected_messages [COLLECTIVES];
    int          overflow_messages = 0;

    function new();
      foreach (port_stamp[p])
        port_stamp[p] = 32'h0000_1000;
    endfunction

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int pick(int range);
      return int'(next_random() % range);
    endfunction

    function descriptor_t packet(int slot, int c, int offset, int length, int message_length);
      descriptor_t d;
      d.slot = slot[7:0];
      d.collective = c[7:0];
      d.offset = offset[15:0];
      d.length = length[15:0];
      d.message_length = message_length[15:0];
      d.stamp = 0;
      return d;
    endfunction

    function bit pending();
      foreach (offers[p])
        if (offers[p].size() > 0)
          return 1;
      return 0;
    endfunction

    function int offered();
      int count = 0;
      foreach (offers[p])
        count += offers[p].size();
      return count;
    endfunction

    // stamps of one port never decrease
    function void offer(int p, descriptor_t d, longint not_before = 0, int gap = 1);
      port_stamp[p] += gap;
      d.stamp = port_stamp[p];
      offer_stamped(p, d, not_before);
    endfunction

    function void offer_stamped(int p, descriptor_t d, longint not_before = 0);
      offer_t o;
      o.word = pack_descriptor(d);
      o.not_before = not_before;
      offers[p].push_back(o);
      port_stamp[p] = d.stamp;
    endfunction

    function void offer_built(int p, int gap = 1, longint not_before = 0);
      foreach (built[i])
        offer(p, built[i], not_before, gap);
    endfunction

    // One message as descriptors in send order. Packets are contiguous from
    // granule 0. Copies are duplicates placed after their original and before
    // the completing packet.
    function void build_message(int slot, int c, int packets, int max_length, int order, int copies = 0);
      int offsets [$];
      int lengths [$];
      int order_list [$];
      int position = 0;
      built.delete();
      for (int i = 0; i < packets; i++) begin
        lengths.push_back(1 + pick(max_length));
        offsets.push_back(position);
        position += lengths[i];
      end
      case (order)
        ORDER_FORWARD:
          for (int i = 0; i < packets; i++)
            order_list.push_back(i);
        ORDER_REVERSE:
          for (int i = packets - 1; i >= 0; i--)
            order_list.push_back(i);
        ORDER_EVENS_FIRST: begin
          for (int i = 0; i < packets; i += 2)
            order_list.push_back(i);
          for (int i = 1; i < packets; i += 2)
            order_list.push_back(i);
        end
        default: begin
          for (int i = 0; i < packets; i++)
            order_list.push_back(i);
          for (int i = packets - 1; i > 0; i--) begin
            int j = pick(i + 1);
            int keep = order_list[i];
            order_list[i] = order_list[j];
            order_list[j] = keep;
          end
        end
      endcase
      foreach (order_list[k])
        built.push_back(packet(slot, c, offsets[order_list[k]], lengths[order_list[k]], position));
      repeat (copies) begin
        int from = pick(built.size() - 1);
        int to = from + 1 + pick(built.size() - 1 - from);
        built.insert(to, built[from]);
      end
    endfunction

    function void shuffle(ref int list [$]);
      for (int i = list.size() - 1; i > 0; i--) begin
        int j = pick(i + 1);
        int keep = list[i];
        list[i] = list[j];
        list[j] = keep;
      end
    endfunction

    // One message of islands spread over the granule range, in send order.
    // The islands come first, then a copy inside the highest one, then one
    // packet that bridges islands first to first + bridged - 1, or lies alone
    // in the gap below island first when bridged is 0. The packets that fill
    // the gaps left come last, in random order. A gap between two spans that
    // is wider than 128 granules is filled in two pieces with a 64-granule
    // upper one, so that an interval whose start moved down by a few hundred
    // granules turns that piece into a duplicate. The lowest and the highest
    // gap are filled whole, which keeps every piece touching a span and the
    // slot out of overflow mode. With a message length of 65535 the last
    // piece is clipped.
    function void build_islands(int slot, int c, int base, int spacing, int width, int islands,
                                int first, int bridged, bit start_inside, int message_length);
      int span_start [$];
      int span_end [$];
      int piece_start [$];
      int piece_end [$];
      int order_list [$];
      int low;
      int high;
      int position;
      int gap_end;
      built.delete();

      // islands
      for (int i = 0; i < islands; i++)
        order_list.push_back(i);
      case (pick(3))
        0: order_list.reverse();
        1: shuffle(order_list);
        default: ;
      endcase
      foreach (order_list[k])
        built.push_back(packet(slot, c, base + order_list[k] * spacing, width, message_length));
      if (islands == INTERVALS)
        built.push_back(packet(slot, c, base + (islands - 1) * spacing + 1, 1, message_length));

      // bridge
      if (bridged == 0) begin
        low = (first == 0) ? 1 : base + (first - 1) * spacing + width + 1;
        high = base + first * spacing - 1;
      end else begin
        low = base + first * spacing + (start_inside ? 1 : -1);
        high = base + (first + bridged - 1) * spacing + width + (start_inside ? 1 : -1);
      end
      built.push_back(packet(slot, c, low, high - low, message_length));

      // covered spans, sorted and coalesced
      for (int i = 0; i < islands; i++) begin
        int s = base + i * spacing;
        if (s + width < low || s > high) begin
          span_start.push_back(s);
          span_end.push_back(s + width);
        end else begin
          if (s < low)
            low = s;
          if (s + width > high)
            high = s + width;
        end
      end
      position = 0;
      while (position < span_start.size() && span_start[position] < low)
        position++;
      span_start.insert(position, low);
      span_end.insert(position, high);

      // gap fills
      position = 0;
      for (int i = 0; i <= span_start.size(); i++) begin
        gap_end = (i < span_start.size()) ? span_start[i] : message_length;
        if (gap_end - position > 128 && i > 0 && i < span_start.size()) begin
          piece_start.push_back(position);
          piece_end.push_back(gap_end - 64);
          piece_start.push_back(gap_end - 64);
          piece_end.push_back(gap_end);
        end else if (gap_end > position) begin
          piece_start.push_back(position);
          piece_end.push_back(gap_end);
        end
        if (i < span_start.size())
          position = span_end[i];
      end
      order_list.delete();
      foreach (piece_start[k])
        order_list.push_back(k);
      shuffle(order_list);
      foreach (order_list[k]) begin
        int p = order_list[k];
        int length = piece_end[p] - piece_start[p];
        if (message_length == 65535 && piece_end[p] == 65535)
          length = 65535;
        built.push_back(packet(slot, c, piece_start[p], length, message_length));
      end
    endfunction

    // Sustained stream of one port: three messages open at once, taken in
    // bursts of one to three descriptors, with late duplicates of finished
    // messages whose collective still has an open message on this port. The
    // messages lie one after another in pool, and each lane walks one of them.
    function void plan_stream(int p, int target, int first_collective, int collectives);
      descriptor_t pool [$];
      descriptor_t finished [$];
      int          message_start [$];
      int          message_size [$];
      int          lane_message [3];
      int          lane_next [3];
      int          next_slot;
      int          c;
      int          l;
      int          packets;
      int          order;
      int          copies;
      bit          any;
      descriptor_t d;
      stream[p].delete();
      next_slot = 0;
      for (int k = 0; k < 3; k++) begin
        lane_message[k] = -1;
        lane_next[k] = 0;
      end
      forever begin
        for (int k = 0; k < 3; k++) begin
          if (lane_message[k] >= 0 && lane_next[k] < message_size[lane_message[k]])
            continue;
          lane_message[k] = -1;
          if (stream[p].size() >= target || next_slot >= SLOTS)
            continue;
          // one pick a statement, so that every simulator draws the same stream
          c = first_collective + pick(collectives);
          if (pick(6) == 0) begin
            packets = 2 * INTERVALS + 2 + pick(3);
            build_message(next_slot, c, packets, 4, ORDER_EVENS_FIRST);
            overflow_messages++;
          end else begin
            packets = 8 + pick(7);
            order = pick(3);
            copies = pick(3);
            build_message(next_slot, c, packets, 6, order, copies);
          end
          next_slot++;
          expected_messages[c]++;
          message_start.push_back(pool.size());
          message_size.push_back(built.size());
          foreach (built[i])
            pool.push_back(built[i]);
          lane_message[k] = message_start.size() - 1;
          lane_next[k] = 0;
        end
        any = 0;
        for (int k = 0; k < 3; k++)
          if (lane_message[k] >= 0)
            any = 1;
        if (!any)
          break;

        if (finished.size() > 0 && pick(12) == 0) begin
          d = finished[pick(finished.size())];
          for (int k = 0; k < 3; k++)
            if (lane_message[k] >= 0 && pool[message_start[lane_message[k]]].collective == d.collective) begin
              stream[p].push_back(d);
              break;
            end
        end

        do
          l = pick(3);
        while (lane_message[l] < 0);
        for (int burst = 1 + pick(3); burst > 0; burst--) begin
          if (lane_next[l] >= message_size[lane_message[l]])
            break;
          d = pool[message_start[lane_message[l]] + lane_next[l]];
          lane_next[l]++;
          stream[p].push_back(d);
          if (lane_next[l] == message_size[lane_message[l]])
            finished.push_back(d);
        end
      end
    endfunction
  endclass

endpackage
