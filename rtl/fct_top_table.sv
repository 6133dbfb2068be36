// Collective table, histograms, armed bits and counters of the top.
// A record issued at edge t reads its table entry at t and its message bin
// at t+1, writes the bin at t+2 and the entry at t+3, so the next record
// (issued at t+2 at the earliest) takes the entry from the write register
// when it names the same collective. The done event is registered at t+2,
// its collective bin is read at t+3 and written at t+4, and the export gets
// the message beat at t+3 and the collective beat at t+4. Commands run alone
// on a drained pipeline and reach the memories at their issue edge.
module fct_top_table
  import fct_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // record issue
  input  logic                  issue_open,
  input  logic                  issue_record,
  input  logic [1:0]            issue_slice,
  input  logic [RECORD_W-1:0]   issue_data,

  // command issue, fields held until the result is taken
  input  logic                  issue_command,
  input  logic [1:0]            command_kind,
  input  logic [1:0]            command_table,
  input  logic [7:0]            command_index,
  input  logic [127:0]          command_data,
  input  logic [15:0]           command_arg,
  output logic [127:0]          command_result,

  input  logic [LANES-1:0]      dropped,
  output logic [SLOTS-1:0]      armed,

  output logic                  walk_done,
  output logic                  walk_end,

  // done event
  output logic                  done_valid,
  output logic [63:0]           done_data,

  // export beats
  output logic                  push_valid,
  output logic                  push_collective,
  output logic [111:0]          push_payload,
  output logic [1:0]            export_release,

  output logic                  busy
);

  // memory walk
  logic       walking;
  logic [7:0] walk_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b1;
      walk_address <= 8'd0;
    end else if (walking) begin
      walk_address <= walk_address + 8'd1;
      walking <= walk_address != 8'hFF;
    end
  end

  assign walk_done = ~walking;
  assign walk_end = walking & (walk_address == 8'hFF);

  // command decode
  logic command_read;
  logic command_write;
  logic command_arm;
  logic command_disarm;
  logic command_collective;
  logic command_message_bins;
  logic command_collective_bins;
  logic command_control_write;
  logic [127:0] command_image;

  assign command_read = command_kind == COMMAND_READ;
  assign command_write = command_kind == COMMAND_WRITE;
  assign command_arm = command_kind == COMMAND_ARM;
  assign command_disarm = command_kind == COMMAND_DISARM;
  assign command_collective = issue_command & (command_arm | ((command_read | command_write) & (command_table == 2'd0)));
  assign command_message_bins = issue_command & (command_read | command_write) & (command_table == 2'd1);
  assign command_collective_bins = issue_command & (command_read | command_write) & (command_table == 2'd2);
  assign command_control_write = issue_command & command_write & (command_table == 2'd3);

  // an arm writes expected and the armed bit, a write keeps bits 99:0
  always_comb begin
    command_image = {28'd0, command_data[99:0]};
    if (command_arm) begin
      command_image = {31'd0, 1'b1, 80'd0, command_arg};
    end
  end

  // pipeline registers
  logic                read_valid;
  logic [1:0]          read_slice;
  logic [RECORD_W-1:0] read_record;
  logic                entry_valid;
  logic                entry_armed;
  logic [1:0]          entry_slice;
  logic [RECORD_W-1:0] entry_record;
  logic [31:0]         entry_last;
  logic [7:0]          entry_bin;
  logic [127:0]        entry_image;
  logic                update_valid;
  logic                update_armed;
  logic                update_close;
  logic [1:0]          update_slice;
  logic [RECORD_W-1:0] update_record;
  logic [127:0]        update_entry;
  logic                done_valid_q;
  logic [63:0]         done_data_q;
  logic [15:0]         done_expected_q;
  logic [31:0]         done_first_q;
  logic                collective_step;
  logic [7:0]          collective_bin_q;

  // memories and shifts
  logic         table_ce;
  logic         table_we;
  logic [7:0]   table_address;
  logic [127:0] table_wdata;
  logic [127:0] table_rdata;
  logic         message_ce;
  logic         message_we;
  logic [7:0]   message_address;
  logic [31:0]  message_wdata;
  logic [31:0]  message_rdata;
  logic         collective_ce;
  logic         collective_we;
  logic [7:0]   collective_address;
  logic [31:0]  collective_wdata;
  logic [31:0]  collective_rdata;
  logic [4:0]   message_shift;
  logic [4:0]   collective_shift;

  // read stage
  logic [7:0]  read_collective;
  logic [15:0] read_time;
  logic [15:0] read_shifted;
  logic [7:0]  read_bin;
  logic        table_write;
  logic        bypass;

  assign read_collective = read_record[7:0];
  assign read_time = read_record[55:40];
  assign read_shifted = read_time >> message_shift;
  assign read_bin = ((read_time == 16'hFFFF) | (read_shifted[15:8] != 8'd0)) ? 8'hFF : read_shifted[7:0];

  // the record two issues back writes its entry one edge after this read
  assign table_write = update_valid & update_armed;
  assign bypass = table_write & (update_record[7:0] == read_collective);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read_valid <= issue_record;
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slice <= issue_slice;
    read_record <= issue_data;
    entry_armed <= armed[read_collective];
    entry_slice <= read_slice;
    entry_record <= read_record;
    entry_last <= read_record[39:8] + {16'd0, read_time};
    entry_bin <= read_bin;
    entry_image <= bypass ? update_entry : table_rdata;
  end

  // entry update
  logic [15:0] old_expected;
  logic [15:0] old_completed;
  logic [31:0] old_first;
  logic [31:0] old_last;
  logic [31:0] record_first;
  logic [15:0] record_time;
  logic        first_record;
  logic [31:0] first_difference;
  logic [31:0] last_difference;
  logic        take_first;
  logic        take_last;
  logic [31:0] new_first;
  logic [31:0] new_last;
  logic [15:0] new_completed;
  logic        close;
  logic        new_saturated;
  logic        new_overflow;
  logic        new_duplicate;
  logic [31:0] span;
  logic [31:0] collective_time;

  assign old_expected = entry_image[15:0];
  assign old_completed = entry_image[31:16];
  assign old_first = entry_image[63:32];
  assign old_last = entry_image[95:64];
  assign record_first = entry_record[39:8];
  assign record_time = entry_record[55:40];
  assign first_record = old_completed == 16'd0;

  assign first_difference = record_first - old_first;
  assign last_difference = entry_last - old_last;
  assign take_first = first_record | first_difference[31];
  assign take_last = first_record | (~last_difference[31] & (entry_last != old_last));
  assign new_first = take_first ? record_first : old_first;
  assign new_last = take_last ? entry_last : old_last;
  assign new_completed = old_completed + 16'd1;
  assign close = new_completed == old_expected;

  assign new_saturated = entry_image[97] | (record_time == 16'hFFFF);
  assign new_overflow = entry_image[98] | (entry_record[63:60] != 4'd0);
  assign new_duplicate = entry_image[99] | (entry_record[59:56] != 4'd0);

  // the four possible spans are formed beside the compares
  always_comb begin
    case ({take_last, take_first})
      2'b00: span = old_last - old_first;
      2'b01: span = old_last - record_first;
      2'b10: span = entry_last - old_first;
      default: span = {16'd0, record_time};
    endcase
  end

  assign collective_time = new_saturated ? 32'hFFFF_FFFF : span;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      done_valid_q <= 1'b0;
      collective_step <= 1'b0;
    end else begin
      update_valid <= entry_valid;
      done_valid_q <= entry_valid & entry_armed & close;
      collective_step <= done_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    update_armed <= entry_armed;
    update_close <= close;
    update_slice <= entry_slice;
    update_record <= entry_record;
    update_entry <= {28'd0, new_duplicate, new_overflow, new_saturated, ~close, new_last, new_first, new_completed, old_expected};
  end

  always_ff @(posedge clk) begin
    if (entry_valid & entry_armed & close) begin
      done_data_q <= {new_completed, collective_time, 3'd0, entry_slice, new_duplicate, new_overflow, new_saturated, entry_record[7:0]};
      done_expected_q <= old_expected;
      done_first_q <= new_first;
    end
  end

  assign done_valid = done_valid_q;
  assign done_data = done_data_q;

  // collective bin
  logic [31:0] collective_shifted;
  logic [7:0]  collective_bin;

  assign collective_shifted = done_data_q[47:16] >> collective_shift;
  assign collective_bin = (done_data_q[8] | (collective_shifted[31:8] != 24'd0)) ? 8'hFF : collective_shifted[7:0];

  always_ff @(posedge clk) begin
    collective_bin_q <= collective_bin;
  end

  // armed bits
  logic       flag_write;
  logic [7:0] flag_index;
  logic       flag_value;
  logic       command_flag;

  assign command_flag = issue_command & (command_arm | command_disarm | (command_write & (command_table == 2'd0)));
  assign flag_write = command_flag | (entry_valid & entry_armed & close);
  assign flag_index = command_flag ? command_index : entry_record[7:0];
  assign flag_value = command_flag & (command_arm | (command_write & command_data[96]));

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= '0;
    end else if (flag_write) begin
      armed[flag_index] <= flag_value;
    end
  end

  // collective table port
  assign table_ce = walking | issue_record | command_collective | table_write;
  assign table_we = walking | table_write | (command_collective & ~command_read);

  // The record address is selected by the issue window, which comes from
  // registers, and not by issue_record, which waits for the FIFO heads. In an
  // open window without a record the port is idle, because the window rules
  // out a write-back and a command.
  always_comb begin
    table_address = command_index;
    table_wdata = command_image;
    if (walking) begin
      table_address = walk_address;
      table_wdata = '0;
    end else if (issue_open) begin
      table_address = issue_data[7:0];
    end else if (table_write) begin
      table_address = update_record[7:0];
      table_wdata = update_entry;
    end
  end

  fct_sram_256x128 u_collective_ram (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_address),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // message histogram port
  logic        message_write;
  logic [31:0] message_count;

  assign message_write = entry_valid & entry_armed;
  assign message_count = (&message_rdata) ? message_rdata : message_rdata + 32'd1;
  assign message_ce = walking | read_valid | message_write | command_message_bins;
  assign message_we = walking | message_write | (command_message_bins & command_write);

  always_comb begin
    message_address = command_index;
    message_wdata = command_data[31:0];
    if (walking) begin
      message_address = walk_address;
      message_wdata = '0;
    end else if (read_valid) begin
      message_address = read_bin;
    end else if (message_write) begin
      message_address = entry_bin;
      message_wdata = message_count;
    end
  end

  fct_sram_256x32 u_message_histogram_ram (
    .clk   (clk),
    .ce    (message_ce),
    .we    (message_we),
    .addr  (message_address),
    .wdata (message_wdata),
    .rdata (message_rdata)
  );

  // collective histogram port
  logic [31:0] collective_count;

  assign collective_count = (&collective_rdata) ? collective_rdata : collective_rdata + 32'd1;
  assign collective_ce = walking | done_valid_q | collective_step | command_collective_bins;
  assign collective_we = walking | collective_step | (command_collective_bins & command_write);

  always_comb begin
    collective_address = command_index;
    collective_wdata = command_data[31:0];
    if (walking) begin
      collective_address = walk_address;
      collective_wdata = '0;
    end else if (done_valid_q) begin
      collective_address = collective_bin;
    end else if (collective_step) begin
      collective_address = collective_bin_q;
      collective_wdata = collective_count;
    end
  end

  fct_sram_256x32 u_collective_histogram_ram (
    .clk   (clk),
    .ce    (collective_ce),
    .we    (collective_we),
    .addr  (collective_address),
    .wdata (collective_wdata),
    .rdata (collective_rdata)
  );

  // control registers
  logic [2:0]  drop_count;
  logic        clear_dropped;
  logic        clear_stray;
  logic [31:0] dropped_base;
  logic [32:0] dropped_sum;
  logic [31:0] dropped_total;
  logic [31:0] stray_base;
  logic [32:0] stray_sum;
  logic [31:0] stray_total;

  assign drop_count = {2'd0, dropped[0]} + {2'd0, dropped[1]} + {2'd0, dropped[2]} + {2'd0, dropped[3]};
  assign clear_dropped = command_control_write & (command_index == 8'd1);
  assign clear_stray = command_control_write & (command_index == 8'd2);

  // a clear in a counting cycle keeps that cycle's count
  assign dropped_base = clear_dropped ? 32'd0 : dropped_total;
  assign dropped_sum = {1'b0, dropped_base} + {30'd0, drop_count};
  assign stray_base = clear_stray ? 32'd0 : stray_total;
  assign stray_sum = {1'b0, stray_base} + {32'd0, entry_valid & ~entry_armed};

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_total <= 32'd0;
      stray_total <= 32'd0;
      message_shift <= 5'd0;
      collective_shift <= 5'd0;
    end else begin
      dropped_total <= dropped_sum[32] ? 32'hFFFF_FFFF : dropped_sum[31:0];
      stray_total <= stray_sum[32] ? 32'hFFFF_FFFF : stray_sum[31:0];
      if (command_control_write & (command_index == 8'd0)) begin
        message_shift <= command_data[4:0];
        collective_shift <= command_data[12:8];
      end
    end
  end

  // command result, in the cycle after the issue
  always_comb begin
    case (command_table)
      2'd0: command_result = table_rdata;
      2'd1: command_result = {96'd0, message_rdata};
      2'd2: command_result = {96'd0, collective_rdata};
      default: begin
        case (command_index[1:0])
          2'd0: command_result = {115'd0, collective_shift, 3'd0, message_shift};
          2'd1: command_result = {96'd0, dropped_total};
          default: command_result = {96'd0, stray_total};
        endcase
      end
    endcase
  end

  // export beats, the collective beat right after its message beat
  assign push_valid = table_write | collective_step;
  assign push_collective = collective_step;
  assign push_payload = collective_step ? {done_expected_q, done_first_q, done_data_q} : {46'd0, update_slice, update_record};

  always_comb begin
    export_release = 2'd0;
    if (update_valid) begin
      export_release = update_armed ? {1'b0, ~update_close} : 2'd2;
    end
  end

  assign busy = walking | read_valid | entry_valid | update_valid | done_valid_q | collective_step;

endmodule
