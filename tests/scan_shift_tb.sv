// Scan shift through every chain of fct_top, from the ports
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 10;
  localparam real PERIOD_NS = 10.0;
  localparam int MAX_EDGES = 8192;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [127:0] exp_tdata;
  logic [63:0]  done_data;
  logic [31:0]  apb_prdata;
  logic [3:0]   desc_ready;
  logic         done_valid;
  logic         exp_tvalid;
  logic         apb_pready;
  logic         apb_pslverr;

  fct_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .desc0_tvalid (1'b0),
    .desc0_tdata  (96'h0),
    .desc0_tready (desc_ready[0]),
    .desc1_tvalid (1'b0),
    .desc1_tdata  (96'h0),
    .desc1_tready (desc_ready[1]),
    .desc2_tvalid (1'b0),
    .desc2_tdata  (96'h0),
    .desc2_tready (desc_ready[2]),
    .desc3_tvalid (1'b0),
    .desc3_tdata  (96'h0),
    .desc3_tready (desc_ready[3]),
    .done_valid   (done_valid),
    .done_data    (done_data),
    .exp_tvalid   (exp_tvalid),
    .exp_tdata    (exp_tdata),
    .exp_tready   (1'b0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'h0),
    .apb_pwdata   (32'h0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks run together in shift, so the lockup latch between them holds
  // its bit through the high phase and adds no cycle.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) pclk = ~pclk;

  int length [CHAINS];
  logic sent [CHAINS][MAX_EDGES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  logic seen [CHAINS][MAX_EDGES];
  logic [15:0] pattern [CHAINS];

  // A bit taken in at step e leaves a chain of n flops after step e + n - 1.
  // Each SDFH flop stores SI and drives the next SI from QN, so the bit leaves
  // inverted n times.
  function automatic logic expected(int chain, int step);
    return sent[chain][step - length[chain] + 1] ^ logic'(length[chain] % 2);
  endfunction

  // Which latency and polarity the seen bits fit, for the report.
  function automatic string fitted(int chain, int steps);
    for (int delay = 1; delay <= steps; delay++)
      for (int flip = 0; flip < 2; flip++) begin
        bit fits = 1;
        for (int step = delay; step <= steps && fits; step++)
          if (seen[chain][step] !== (sent[chain][step - delay + 1] ^ logic'(flip)))
            fits = 0;
        if (fits)
          return $sformatf("%0d flops, %s", delay, flip ? "inverted" : "not inverted");
      end
    return "no shifted copy of the input";
  endfunction

  initial begin
    int steps = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
        $fatal(1);
      end
      if (length[chain] + 64 > steps)
        steps = length[chain] + 64;
      pattern[chain] = 16'hace1 ^ 16'(chain * 16'h1357);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    if (steps >= MAX_EDGES) begin
      $display("SCAN FAIL: chains longer than %0d flops", MAX_EDGES - 64);
      $fatal(1);
    end

    // scan_in changes at the falling step, and scan_out is read just before it
    for (int step = 1; step <= steps; step++) begin
      @(negedge clk);
      if (step > 1)
        for (int chain = 0; chain < CHAINS; chain++) begin
          seen[chain][step - 1] = scan_out[chain];
          if (step - 1 >= length[chain]) begin
            compared[chain]++;
            if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
              unknown[chain]++;
            else if (scan_out[chain] !== expected(chain, step - 1))
              mismatches[chain]++;
          end
        end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][14:0], pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10]};
        sent[chain][step] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][steps] = scan_out[chain];
      compared[chain]++;
      if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
        unknown[chain]++;
      else if (scan_out[chain] !== expected(chain, steps))
        mismatches[chain]++;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit ok = mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] >= 64;
      $display("%s chain %0d: %0d flops expected, %0d bits compared, %0d wrong, %0d unknown; seen %s",
               ok ? "PASS" : "FAIL", chain, length[chain], compared[chain], mismatches[chain],
               unknown[chain], fitted(chain, steps));
      if (!ok)
        failed++;
    end
    if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
