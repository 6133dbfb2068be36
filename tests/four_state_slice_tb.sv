// Four-state reset check of fct_slice alone: every lane valid, clear and credit bit known after reset
module four_state_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int DESC_LANE_W = 99;
  localparam int RECORD_LANE_W = 67;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;

  // lane bits
  localparam int DL_VALID = 0;
  localparam int DL_CLEAR = 97;
  localparam int DL_CREDIT = 98;
  localparam int RL_VALID = 0;
  localparam int RL_CLEAR_DONE = 65;
  localparam int RL_CREDIT = 66;

  real period_ns = 0.888;

  logic clk = 0;
  logic rst_n = 0;
  logic [LANES*DESC_LANE_W-1:0]       desc_in = '0;
  logic [LANES*RECORD_LANE_W-1:0]     rec_out;
  logic [(LANES-1)*DESC_LANE_W-1:0]   desc_out;
  logic [(LANES-1)*RECORD_LANE_W-1:0] rec_in = '0;
  logic [1:0]                         scan_out;

  fct_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .scan_in  (2'b00),
    .scan_out (scan_out),
    .desc_in  (desc_in),
    .rec_out  (rec_out),
    .desc_out (desc_out),
    .rec_in   (rec_in)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // checks
  bit checking = 0;
  int cycles = 0;
  int unknown = 0;
  int credits = 0;
  int records = 0;
  int forwarded = 0;

  function automatic void check_bit(logic value, string name);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("FAIL %s unknown at %0t", name, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      for (int lane = 0; lane < LANES; lane++) begin
        check_bit(rec_out[lane * RECORD_LANE_W + RL_VALID], $sformatf("rec_out lane %0d valid", lane));
        check_bit(rec_out[lane * RECORD_LANE_W + RL_CLEAR_DONE], $sformatf("rec_out lane %0d clear done", lane));
        check_bit(rec_out[lane * RECORD_LANE_W + RL_CREDIT], $sformatf("rec_out lane %0d credit", lane));
      end
      for (int lane = 0; lane < LANES - 1; lane++) begin
        check_bit(desc_out[lane * DESC_LANE_W + DL_VALID], $sformatf("desc_out lane %0d valid", lane));
        check_bit(desc_out[lane * DESC_LANE_W + DL_CLEAR], $sformatf("desc_out lane %0d clear", lane));
        check_bit(desc_out[lane * DESC_LANE_W + DL_CREDIT], $sformatf("desc_out lane %0d credit", lane));
      end
    end
  end

  always @(posedge clk) begin
    if (rec_out[RL_CREDIT] === 1'b1)
      credits++;
    if (rec_out[RL_VALID] === 1'b1)
      records++;
    if (desc_out[DESC_LANE_W + DL_VALID] === 1'b1)
      forwarded++;
  end

  // one cycle of a lane word on west lane 0 or a station lane
  task automatic pulse_desc(int lane, logic [DESC_LANE_W-1:0] word);
    @(negedge clk);
    desc_in[lane * DESC_LANE_W +: DESC_LANE_W] = word;
    @(negedge clk);
    desc_in[lane * DESC_LANE_W +: DESC_LANE_W] = '0;
  endtask

  task automatic pulse_rec(int lane, logic [RECORD_LANE_W-1:0] word);
    @(negedge clk);
    rec_in[lane * RECORD_LANE_W +: RECORD_LANE_W] = word;
    @(negedge clk);
    rec_in[lane * RECORD_LANE_W +: RECORD_LANE_W] = '0;
  endtask

  // lane word: record credit, clear, descriptor, valid
  function automatic logic [DESC_LANE_W-1:0] descriptor(logic [7:0] slot, logic [7:0] collective);
    return {1'b0, 1'b0, 32'd200, 16'd1, 16'd1, 16'd0, collective, slot, 1'b1};
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1;

    // the walk, then the slice's descriptor credits
    repeat (400) @(posedge clk);

    // record credits, a one-packet message, a clear, and traffic through both stations
    repeat (4)
      pulse_desc(0, {1'b1, 98'h0});
    pulse_desc(0, descriptor(8'd3, 8'd7));
    pulse_desc(0, {1'b0, 1'b1, 80'h0, 8'd9, 8'd0, 1'b1});
    pulse_desc(2, descriptor(8'd4, 8'd8));
    pulse_rec(1, {1'b1, 1'b0, 64'h0123_4567_89ab_cdef, 1'b1});
    repeat (5000) @(posedge clk);

    $display("checked %0d cycles: %0d descriptor credits and %0d records out on lane 0, %0d descriptors forwarded on east lane 1",
             cycles, credits, records, forwarded);
    if (unknown > 0 || cycles == 0) begin
      $display("FOUR-STATE FAIL: %0d unknown lane control bits", unknown);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
