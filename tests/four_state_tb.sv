// Four-state reset check of fct_top: every control output known from a few cycles after reset
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int COLLECTIVE = 5;

  real period_ns = 0.888;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic [95:0]  desc_data [PORTS];
  logic         desc_valid [PORTS];
  logic         desc_ready [PORTS];
  logic         done_valid;
  logic [63:0]  done_data;
  logic         exp_tvalid;
  logic [127:0] exp_tdata;
  logic         exp_tready = 1;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [9:0]   scan_out;

  initial
    for (int p = 0; p < PORTS; p++) begin
      desc_valid[p] = 0;
      desc_data[p] = '0;
    end

  fct_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .desc0_tvalid (desc_valid[0]),
    .desc0_tdata  (desc_data[0]),
    .desc0_tready (desc_ready[0]),
    .desc1_tvalid (desc_valid[1]),
    .desc1_tdata  (desc_data[1]),
    .desc1_tready (desc_ready[1]),
    .desc2_tvalid (desc_valid[2]),
    .desc2_tdata  (desc_data[2]),
    .desc2_tready (desc_ready[2]),
    .desc3_tvalid (desc_valid[3]),
    .desc3_tdata  (desc_data[3]),
    .desc3_tready (desc_ready[3]),
    .done_valid   (done_valid),
    .done_data    (done_data),
    .exp_tvalid   (exp_tvalid),
    .exp_tdata    (exp_tdata),
    .exp_tready   (exp_tready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_in      (10'h0),
    .scan_out     (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end
  always #5.0 pclk = ~pclk;

  // checks
  bit checking_core = 0;
  bit checking_apb = 0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int unknown = 0;
  int records = 0;
  int done_events = 0;

  function automatic void unknown_output(string name);
    unknown++;
    if (unknown <= 20)
      $display("FAIL %s unknown at %0t", name, $realtime);
  endfunction

  always @(negedge clk) begin
    if (checking_core) begin
      core_cycles++;
      for (int p = 0; p < PORTS; p++)
        if ($isunknown(desc_ready[p]))
          unknown_output($sformatf("desc%0d_tready", p));
      if ($isunknown(done_valid))
        unknown_output("done_valid");
      if ($isunknown(exp_tvalid))
        unknown_output("exp_tvalid");
    end
  end

  always @(negedge pclk) begin
    if (checking_apb) begin
      apb_cycles++;
      if ($isunknown(apb_pready))
        unknown_output("apb_pready");
      if ($isunknown(apb_pslverr))
        unknown_output("apb_pslverr");
    end
  end

  always @(posedge clk) begin
    if (done_valid === 1'b1)
      done_events++;
    if (exp_tvalid === 1'b1 && exp_tready)
      records++;
  end

  // stimulus
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic send(int port, logic [95:0] descriptor);
    int waited = 0;
    @(negedge clk);
    desc_valid[port] = 1;
    desc_data[port] = descriptor;
    do begin
      @(posedge clk);
      waited++;
    end while (desc_ready[port] !== 1'b1 && waited < 2000);
    @(negedge clk);
    desc_valid[port] = 0;
  endtask

  // one-packet message on slot = port: stamp, message length, length, offset, collective, slot
  function automatic logic [95:0] message(int port);
    return {32'(100 + port), 16'd1, 16'd1, 16'd0, 8'(COLLECTIVE), 8'(port)};
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking_core = 1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge pclk);
        checking_apb = 1;
      end
    join

    // A command during the memory walk fails, and the ID register answers at once.
    apb_access(0, 12'h000, 0);
    apb_access(1, 12'h004, 32'h300);
    apb_access(1, 12'h020, 32'd1);
    repeat (400) @(posedge clk);

    // Arm one collective for one message from each port, and send those four messages.
    apb_access(1, 12'h004, COLLECTIVE);
    apb_access(1, 12'h008, PORTS);
    apb_access(1, 12'h020, 32'd3);
    fork
      send(0, message(0));
      send(1, message(1));
      send(2, message(2));
      send(3, message(3));
    join
    repeat (200) @(posedge clk);
    apb_access(0, 12'h000, 0);
    repeat (20) @(posedge clk);

    $display("checked %0d clk and %0d pclk cycles, %0d records exported, %0d done events",
             core_cycles, apb_cycles, records, done_events);
    if (unknown > 0 || core_cycles == 0 || apb_cycles == 0) begin
      $display("FOUR-STATE FAIL: %0d unknown control outputs", unknown);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FOUR-STATE FAIL: the sequence did not end within %0d cycles", WATCHDOG_CYCLES);
    $fatal(1);
  end

endmodule
