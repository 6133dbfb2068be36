// Self-checking testbench of fct_top, one run per +test=NAME
module fct_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fct_pkg::INTERVALS;
  import fct_pkg::QUEUE_DEPTH;
  import fct_pkg::SLICE_RECORD_FIFO_DEPTH;
  import fct_pkg::TOP_RECORD_FIFO_DEPTH;
  import fct_pkg::EXPORT_FIFO_DEPTH;
  import fct_pkg::SCAN_CHAINS;
  import fct_ref_pkg::*;
  import fct_stimulus_pkg::*;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam longint WATCHDOG_NS = 400_000;
  localparam int MAX_ERRORS = 40;
  localparam int COMMAND_LIMIT = 16;
  localparam int ARM_LIMIT = 1000;

  // One-packet records behind a blocked export fill, for each port, its queue,
  // its slice's record FIFO and its FIFO at the top, and all ports share the
  // export FIFO, which takes a record only while two beats are free.
  localparam int BLOCKED_PORT_FILL = QUEUE_DEPTH + SLICE_RECORD_FIFO_DEPTH + TOP_RECORD_FIFO_DEPTH
                                     + EXPORT_FIFO_DEPTH - 1;
  localparam int BLOCKED_FILL = PORTS * (QUEUE_DEPTH + SLICE_RECORD_FIFO_DEPTH + TOP_RECORD_FIFO_DEPTH)
                                + EXPORT_FIFO_DEPTH - 1;

  real   period_ns = 0.941;
  string test = "workload";

  // clocks, resets and ports
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  logic         desc_valid [PORTS];
  logic [95:0]  desc_data  [PORTS];
  logic         desc_ready [PORTS];

  logic         done_valid;
  logic [63:0]  done_data;
  logic         exp_tvalid;
  logic [127:0] exp_tdata;
  logic         exp_tready = 0;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic                   scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  fct_ref_model model = new();
  fct_stimulus  stimulus = new();

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // clocks; the low phase takes the odd picosecond so the period is exact
  initial begin
    real low_ns;
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // clk domain: drivers, sink and monitors in one block, so that the sampled
  // values and the bookkeeping of one edge are always seen together
  typedef enum {SINK_READY, SINK_BLOCKED, SINK_RANDOM, SINK_FROM} sink_mode_e;

  longint     cycle = 0;
  longint     accepted [PORTS];
  longint     accept_cycles [PORTS][$];
  bit         log_accepts = 0;
  bit         log_records = 0;
  bit [127:0] record_log [$];
  sink_mode_e sink_mode = SINK_READY;
  int         sink_allowance = 0;
  longint     sink_open = 0;
  longint     beats = 0;
  longint     done_events = 0;
  longint     done_edges [$];

  int     reset_edges = 0;
  longint since_release = 0;
  bit     ready_seen [PORTS];
  bit     was_stalled = 0;
  bit [127:0] stalled_beat;
  bit     done_before = 0;

  longint due_cycle [COLLECTIVES];
  int     latency [COLLECTIVES];
  int     worst_latency = -1;
  int     closing_port [COLLECTIVES] = '{default: -1};

  always @(negedge rst_n) begin
    #0.05;
    for (int p = 0; p < PORTS; p++)
      if (desc_ready[p] !== 1'b0)
        fail($sformatf("desc%0d_tready did not fall with rst_n", p));
  end

  always @(posedge clk) begin
    bit handshake [PORTS];
    bit beat_taken;
    cycle++;

    if (rst_n !== 1'b1) begin
      if (reset_edges == 0)
        model.reset_core();
      reset_edges++;
      since_release = 0;
      was_stalled = 0;
      done_before = 0;
      foreach (ready_seen[p])
        ready_seen[p] = 0;
      for (int p = 0; p < PORTS; p++) begin
        handshake[p] = 0;
        if (reset_edges >= 2 && desc_ready[p] !== 1'b0)
          fail($sformatf("desc%0d_tready high in reset", p));
      end
      if (reset_edges >= 3 && (exp_tvalid !== 1'b0 || done_valid !== 1'b0))
        fail($sformatf("exp_tvalid %b done_valid %b in reset", exp_tvalid, done_valid));
      beat_taken = 0;
    end else begin
      reset_edges = 0;
      since_release++;
      check_outputs();

      // The done event disarms its collective at the edge before this one,
      // so the model must see it ahead of this edge's transfers.
      if (done_valid) begin
        if (done_before)
          fail("done_valid high in two consecutive cycles");
        take_done();
      end
      done_before = done_valid;

      // descriptor handshakes
      for (int p = 0; p < PORTS; p++) begin
        handshake[p] = desc_valid[p] && desc_ready[p];
        if (desc_ready[p])
          ready_seen[p] = 1;
        if (desc_ready[p] && since_release <= 256)
          fail($sformatf("desc%0d_tready high %0d cycles after reset", p, since_release - 1));
        if (since_release == 301 && !ready_seen[p])
          fail($sformatf("desc%0d_tready still low 300 cycles after reset", p));
        if (handshake[p])
          take_descriptor(p);
      end

      // export and done
      beat_taken = exp_tvalid && exp_tready;
      if (beat_taken) begin
        beats++;
        if (log_records && !exp_tdata[127])
          record_log.push_back(exp_tdata);
        model.export_beat(exp_tdata);
        if (sink_allowance > 0)
          sink_allowance--;
      end
      was_stalled = exp_tvalid && !exp_tready;
      stalled_beat = exp_tdata;
    end

    // next cycle's inputs
    for (int p = 0; p < PORTS; p++) begin
      if (handshake[p] && stimulus.offers[p].size() > 0 && stimulus.offers[p][0].word == desc_data[p])
        void'(stimulus.offers[p].pop_front());
      if (stimulus.offers[p].size() > 0 && stimulus.offers[p][0].not_before <= cycle) begin
        desc_valid[p] <= 1;
        desc_data[p] <= stimulus.offers[p][0].word;
      end else begin
        desc_valid[p] <= 0;
        desc_data[p] <= '0;
      end
    end
    case (sink_mode)
      SINK_READY: exp_tready <= 1;
      SINK_BLOCKED: exp_tready <= sink_allowance > 0;
      SINK_FROM: exp_tready <= cycle + 1 >= sink_open;
      default: exp_tready <= stimulus.pick(4) != 0;
    endcase
  end

  function automatic void check_outputs();
    for (int p = 0; p < PORTS; p++)
      if ($isunknown(desc_ready[p]))
        fail($sformatf("desc%0d_tready unknown", p));
    if ($isunknown(done_valid) || $isunknown(exp_tvalid))
      fail($sformatf("done_valid %b exp_tvalid %b after reset", done_valid, exp_tvalid));
    if (done_valid === 1'b1 && $isunknown(done_data))
      fail($sformatf("done_data %h unknown while valid", done_data));
    if (exp_tvalid === 1'b1 && $isunknown(exp_tdata))
      fail($sformatf("exp_tdata %h unknown while valid", exp_tdata));
    if (was_stalled && (exp_tvalid !== 1'b1 || exp_tdata !== stalled_beat))
      fail($sformatf("export beat %h withdrawn or changed before its transfer (now %b %h)",
                     stalled_beat, exp_tvalid, exp_tdata));
  endfunction

  function automatic void take_descriptor(int p);
    bit [7:0] c = desc_data[p][15:8];
    bit due_before;
    accepted[p]++;
    if (log_accepts)
      accept_cycles[p].push_back(cycle);
    due_before = model.pending_done.exists(c);
    model.accept(p, desc_data[p]);
    if (!due_before && model.pending_done.exists(c))
      due_cycle[c] = cycle;
  endfunction

  // Latency counts from the transfer edge to the edge that sets done_valid,
  // which is one before the edge where we sample it high.
  function automatic void take_done();
    int c = done_data[7:0];
    done_events++;
    done_edges.push_back(cycle - 1);
    closing_port[c] = int'(done_data[12:11]);
    if (model.pending_done.exists(c)) begin
      latency[c] = int'(cycle - due_cycle[c] - 1);
      if (latency[c] > worst_latency)
        worst_latency = latency[c];
    end
    model.done_event(done_data);
  endfunction

  // pclk domain checks
  int preset_edges = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      if (preset_edges == 0)
        model.apb.reset();
      preset_edges++;
      if (preset_edges >= 2 && apb_pready !== 1'b0)
        fail("apb_pready high while presetn is low");
    end else begin
      preset_edges = 0;
      if (apb_psel && apb_penable && $isunknown(apb_pready))
        fail("apb_pready unknown in an access");
    end
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS * 1.0);
    fail($sformatf("watchdog: run %s still going after %0d ns", test, WATCHDOG_NS));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // run control
  task automatic finish_run();
    bit done_ok;
    if (model.errors == 0)
      model.report_outstanding();
    $display("run %s: %0d cycles, %0d descriptors, %0d beats, %0d done events, %0d errors",
             test, cycle, accepted[0] + accepted[1] + accepted[2] + accepted[3],
             beats, done_events, model.errors);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", model.errors, test);
    end
    $finish;
  endtask

  task automatic check_error_limit();
    if (model.errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", model.errors);
      finish_run();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // until every offer is taken and every expected beat and event has been seen
  task automatic wait_quiet(int limit = 20000, string what = "traffic");
    longint start = cycle;
    while (stimulus.pending() || model.outstanding() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s not finished after %0d cycles (%0d offers, %0d results outstanding)",
                       what, limit, stimulus.offers[0].size() + stimulus.offers[1].size() + stimulus.offers[2].size() + stimulus.offers[3].size(),
                       model.outstanding()));
        model.report_outstanding();
        finish_run();
      end
    end
    wait_cycles(20);
    check_error_limit();
  endtask

  task automatic wait_all_ready(int limit = 400);
    longint start = cycle;
    bit all_ready;
    do begin
      @(posedge clk);
      all_ready = 1;
      foreach (desc_ready[p])
        if (desc_ready[p] !== 1'b1)
          all_ready = 0;
      if (cycle - start > limit) begin
        fail($sformatf("ports not ready %0d cycles after reset", limit));
        finish_run();
      end
    end while (!all_ready);
  endtask

  // offers are dropped after the edge, once the monitor has taken its transfers
  task automatic assert_clk_reset();
    @(posedge clk);
    rst_n <= 0;
    @(negedge clk);
    foreach (stimulus.offers[p])
      stimulus.offers[p].delete();
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    rst_n <= 1;
  endtask

  task automatic power_up();
    #0.1;
    rst_n = 0;
    presetn = 0;
    repeat (10) @(posedge pclk);
    presetn <= 1;
    release_clk_reset();
    wait_all_ready();
  endtask

  // ---------------------------------------------------------------------------
  // APB master. One process drives the bus and the tasks below only queue a
  // request and wait for it, which keeps the tasks small where they are used.
  fct_apb_queue apb_queue = new();
  int           apb_served = 0;
  bit [31:0]    apb_result_data;
  bit           apb_result_error;
  bit           apb_result_aborted;

  // release_reset raises presetn at the edge that starts the setup phase
  initial forever begin
    apb_request_t request;
    int waited;
    @(posedge pclk);
    if (apb_queue.requests.size() == 0)
      continue;
    request = apb_queue.requests.pop_front();
    apb_result_data = 0;
    apb_result_error = 0;
    apb_result_aborted = 0;
    if (request.release_reset)
      presetn <= 1;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= request.write;
    apb_paddr <= request.address;
    apb_pwdata <= request.value;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        apb_result_aborted = 1;
        break;
      end
      waited++;
      if (apb_pready === 1'b1) begin
        apb_result_data = apb_prdata;
        apb_result_error = apb_pslverr;
        if ($isunknown(apb_pslverr) || (!request.write && $isunknown(apb_prdata)))
          fail($sformatf("APB response unknown at %03h: pslverr %b prdata %h", request.address,
                         apb_pslverr, apb_prdata));
        break;
      end
      if (waited == request.limit + 1)
        fail($sformatf("APB %s of %03h still waiting after %0d pclk cycles",
                       request.write ? "write" : "read", request.address, request.limit));
      if (waited > 4 * ARM_LIMIT) begin
        fail("APB transfer never completed");
        finish_run();
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
    apb_served++;
  end

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] value,
                              output bit [31:0] read_data, output bit error, output bit aborted,
                              input int limit = COMMAND_LIMIT, input bit release_reset = 0);
    int ticket = apb_queue.post(write, address, value, limit, release_reset);
    wait (apb_served >= ticket);
    read_data = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  // plain register access, checked against the register model
  task automatic apb_write(bit [11:0] address, bit [31:0] value, bit release_reset = 0);
    int ticket = apb_queue.post(1, address, value, COMMAND_LIMIT, release_reset);
    wait (apb_served >= ticket);
    if (!apb_result_aborted)
      model.check(model.apb.check_write(address, value, apb_result_error));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value, input bit release_reset = 0);
    int ticket = apb_queue.post(0, address, 0, COMMAND_LIMIT, release_reset);
    wait (apb_served >= ticket);
    value = apb_result_data;
    if (!apb_result_aborted)
      model.check(model.apb.check_read(address, value, apb_result_error));
  endtask

  task automatic command(int code, output bit error, input int limit = COMMAND_LIMIT);
    bit [31:0] unused;
    bit aborted;
    apb_transfer(1, ADDR_COMMAND, code, unused, error, aborted, limit);
  endtask

  task automatic set_index(int table_id, int entry);
    apb_write(ADDR_INDEX, {22'h0, table_id[1:0], entry[7:0]});
  endtask

  // read an entry into DATA and fetch DATA; error is the command's pslverr
  task automatic read_entry(int table_id, int entry, output bit [127:0] image, output bit error);
    bit [31:0] word;
    bit aborted;
    image = '0;
    set_index(table_id, entry);
    command(COMMAND_READ, error);
    if (error)
      return;
    for (int i = 0; i < 4; i++) begin
      apb_transfer(0, ADDR_DATA0 + 12'(4 * i), 0, word, error, aborted);
      image[32*i +: 32] = word;
    end
    model.apb.load(image);
    error = 0;
  endtask

  task automatic check_entry(int table_id, int entry, string what = "");
    bit [127:0] image;
    bit error;
    read_entry(table_id, entry, image, error);
    if (error)
      fail($sformatf("read of table %0d entry %0d failed %s", table_id, entry, what));
    else if (image !== model.expected_image(table_id, entry))
      fail($sformatf("table %0d entry %0d %s: expected %032h, read %032h", table_id, entry, what,
                     model.expected_image(table_id, entry), image));
  endtask

  task automatic write_entry(int table_id, int entry, bit [127:0] image, bit expect_error = 0);
    bit error;
    for (int i = 0; i < 4; i++)
      apb_write(ADDR_DATA0 + 12'(4 * i), image[32*i +: 32]);
    set_index(table_id, entry);
    command(COMMAND_WRITE, error);
    if (error !== expect_error)
      fail($sformatf("write of table %0d entry %0d: pslverr %b", table_id, entry, error));
    if (!error)
      model.table_write(table_id, entry, image);
  endtask

  task automatic arm(bit [7:0] c, bit [15:0] expected, bit expect_error = 0);
    bit error;
    set_index(TABLE_COLLECTIVE, c);
    apb_write(ADDR_ARG, expected);
    command(COMMAND_ARM, error, ARM_LIMIT);
    if (error !== expect_error)
      fail($sformatf("arm of collective %0d with %0d: pslverr %b", c, expected, error));
    if (!error)
      model.arm(c, expected);
  endtask

  task automatic clear_counters();
    write_entry(TABLE_CONTROL, 1, 0);
    write_entry(TABLE_CONTROL, 2, 0);
  endtask

  // reads the bins that the model expects to be used, and a few others
  task automatic check_histograms();
    int checked = 0;
    for (int b = 0; b < BINS; b++)
      if ((model.message_bins[b] != 0 || b == 0 || b == BINS - 1) && checked < 24) begin
        check_entry(TABLE_MESSAGE_BINS, b);
        checked++;
      end
    checked = 0;
    for (int b = 0; b < BINS; b++)
      if ((model.collective_bins[b] != 0 || b == 0 || b == BINS - 1) && checked < 24) begin
        check_entry(TABLE_COLLECTIVE_BINS, b);
        checked++;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Commands placed in clk edges. The request of a COMMAND rises at the pclk
  // edge that ends the first access cycle. We call the first clk edge after
  // it edge 0. The synchroniser passes the request on at edge 1, the core
  // copies the registers at edge 2, and from edge 3 a table command holds new
  // records back. It issues at edge 4, or five edges after the last record
  // that issued before it. A refused command finishes at edge 3.

  localparam longint PCLK_PS = 10_000;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Cycle of the first clk edge after a time. Edge n rises at the low phase
  // plus n - 1 periods, as the clock generator makes them.
  function automatic longint edge_after(longint time_ps, output longint margin_ps);
    longint period_ps = longint'(period_ns * 1000.0);
    longint low_ps = period_ps - longint'($floor(period_ns * 500.0));
    longint phase = (time_ps - low_ps) % period_ps;
    margin_ps = (phase < period_ps - phase) ? phase : period_ps - phase;
    return (time_ps - low_ps) / period_ps + 2;
  endfunction

  // Posts a COMMAND after the caller's earlier transfers, at a pclk edge
  // that keeps its request at least 100 ps from a clk edge, so the
  // synchroniser's first flop cannot take it either way.
  task automatic post_command(int code, int limit, output int ticket, output longint request_edge);
    longint margin;
    do begin
      @(posedge pclk);
      #0.1;
      request_edge = edge_after(now_ps() - 100 + 3 * PCLK_PS, margin);
    end while (margin < 100);
    ticket = apb_queue.post(1, ADDR_COMMAND, code, limit, 0);
  endtask

  task automatic finish_command(int ticket, output bit error);
    wait (apb_served >= ticket);
    error = apb_result_error;
  endtask

  // returns between an edge and the next, once the monitor has taken the edge
  task automatic after_edge(longint at);
    if (cycle >= at)
      fail($sformatf("edge %0d already passed at %0d", at, cycle));
    wait (cycle >= at);
    @(negedge clk);
  endtask

  // offers that start at an edge and follow at every edge that tready allows
  function automatic void offer_from(int p, longint at, descriptor_t list [$]);
    foreach (list[i])
      stimulus.offer(p, list[i], at - 1);
  endfunction

  // the transfers of port p from an edge on, at consecutive edges but for gaps
  function automatic void expect_transfers(int p, longint first, int count, string what, longint gap_from = 0,
                                           int gap = 0);
    longint at = first;
    int seen = 0;
    for (int i = 0; i < accept_cycles[p].size(); i++)
      if (accept_cycles[p][i] >= first && seen < count) begin
        if (at == gap_from && gap > 0)
          at += gap;
        if (accept_cycles[p][i] != at)
          fail($sformatf("%s: port %0d transfer %0d at edge %0d, expected %0d", what, p, seen,
                         accept_cycles[p][i], at));
        at++;
        seen++;
      end
    if (seen != count)
      fail($sformatf("%s: port %0d made %0d of %0d transfers", what, p, seen, count));
  endfunction

  // ---------------------------------------------------------------------------
  // runs
  initial begin
    foreach (desc_valid[p]) begin
      desc_valid[p] = 0;
      desc_data[p] = '0;
    end
    foreach (accepted[p])
      accepted[p] = 0;
    $timeformat(-9, 3, " ns", 0);
    #0.01;
    $display("run %s, period %0.3f ns, INTERVALS %0d", test, period_ns, INTERVALS);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "short": run_short();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "apb": run_apb();
      "overflow": begin
        run_empty_span();
        wait_quiet(20000, "the empty-span messages");
        run_overflow();
      end
      "duplicates": run_duplicates();
      "idle": run_idle();
      "init": run_init();
      "meetings": run_meetings();
      "reset_window": run_reset_window();
      "empty_span": run_empty_span();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_quiet(20000, "the run's last traffic");
    finish_run();
  end

  // rate over a window in descriptors per microsecond at the bench clock
  function automatic real window_rate(int p, longint from_cycle, longint to_cycle);
    int count = 0;
    for (int i = 0; i < accept_cycles[p].size(); i++)
      if (accept_cycles[p][i] >= from_cycle && accept_cycles[p][i] < to_cycle)
        count++;
    return count * 1000.0 / ((to_cycle - from_cycle) * period_ns);
  endfunction

  task automatic run_workload();
    localparam int PER_PORT = 1800;
    localparam int FIRST_COLLECTIVE = 16;
    localparam int COLLECTIVES_USED = 8;
    longint start;
    longint stop = 0;
    real slowest = 1.0e9;
    real idle_start_ns;

    power_up();
    foreach (stimulus.expected_messages[c])
      stimulus.expected_messages[c] = 0;
    for (int p = 0; p < PORTS; p++)
      stimulus.plan_stream(p, PER_PORT, FIRST_COLLECTIVE, COLLECTIVES_USED);
    for (int c = FIRST_COLLECTIVE; c < FIRST_COLLECTIVE + COLLECTIVES_USED; c++)
      if (stimulus.expected_messages[c] > 0)
        arm(c, stimulus.expected_messages[c]);
    write_entry(TABLE_CONTROL, 0, {19'h0, 5'd4, 3'h0, 5'd2});

    // one descriptor every two cycles on every port
    @(posedge clk);
    start = cycle + 4;
    log_accepts = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < stimulus.stream[p].size(); i++) begin
        descriptor_t d = stimulus.stream[p][i];
        d.stamp = 32'h0001_0000 + 32'(2 * i + p);
        stimulus.offer_stamped(p, d, start + 2 * i);
      end
      if (start + 2 * (stimulus.stream[p].size() - 1) > stop)
        stop = start + 2 * (stimulus.stream[p].size() - 1);
    end
    $display("workload: %0d %0d %0d %0d descriptors, %0d overflow messages",
             stimulus.stream[0].size(), stimulus.stream[1].size(), stimulus.stream[2].size(), stimulus.stream[3].size(), stimulus.overflow_messages);
    wait_quiet(40000, "workload");
    log_accepts = 0;

    // every port's window ends with its own last offer
    for (int p = 0; p < PORTS; p++) begin
      longint last = start + 2 * (stimulus.stream[p].size() - 1);
      real rate = window_rate(p, start + 64, last);
      $display("port %0d: %0.2f M descriptors/s over cycles %0d to %0d", p, rate, start + 64, last);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE slice_rate_mps %0.2f", slowest);
    $display("FIGURE workload_start_ns %0.1f", (start + 64) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", stop * period_ns);
    if (slowest < 531.0)
      fail($sformatf("slowest port sustained %0.2f M descriptors/s, below 531", slowest));

    // idle window: nothing may move
    wait_cycles(50);
    idle_start_ns = cycle * period_ns;
    begin
      longint beats_before = beats;
      longint done_before_idle = done_events;
      longint accepted_before = accepted[0] + accepted[1] + accepted[2] + accepted[3];
      wait_cycles(1500);
      if (beats != beats_before || done_events != done_before_idle ||
          accepted[0] + accepted[1] + accepted[2] + accepted[3] != accepted_before)
        fail("activity in the idle window");
    end
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", cycle * period_ns);
    for (int c = FIRST_COLLECTIVE; c < FIRST_COLLECTIVE + COLLECTIVES_USED; c++)
      check_entry(TABLE_COLLECTIVE, c);
    check_histograms();
  endtask

  task automatic run_latency();
    int c = 40;
    int closer [COLLECTIVES];
    bit [PORTS-1:0] named = '0;
    power_up();

    // each port alone: a one-packet message, a two-packet message whose
    // packets come far apart, and a back-to-back pair closing a message
    for (int p = PORTS - 1; p >= 0; p--) begin
      arm(c, 1);
      wait_cycles(40);
      stimulus.offer(p, stimulus.packet(3, c, 0, 8, 8));
      wait_quiet(2000, "latency");
      closer[c] = p;
      c++;

      arm(c, 1);
      stimulus.offer(p, stimulus.packet(4, c, 4, 4, 8));
      wait_cycles(60);
      stimulus.offer(p, stimulus.packet(4, c, 0, 4, 8));
      wait_quiet(2000, "latency");
      closer[c] = p;
      c++;

      arm(c, 2);
      stimulus.offer(p, stimulus.packet(5, c, 0, 6, 6));
      wait_cycles(60);
      stimulus.offer(p, stimulus.packet(6, c, 8, 4, 12));
      stimulus.offer(p, stimulus.packet(6, c, 0, 8, 12));
      wait_quiet(2000, "latency");
      closer[c] = p;
      c++;
    end

    // a collective over all four ports, closed from port 3
    arm(c, 4);
    for (int p = 0; p < PORTS - 1; p++)
      stimulus.offer(p, stimulus.packet(7, c, 0, 2, 2));
    wait_cycles(80);
    stimulus.offer(3, stimulus.packet(7, c, 0, 2, 2));
    wait_quiet(2000, "latency");
    closer[c] = 3;

    for (int k = 40; k <= c; k++)
      $display("collective %0d: done %0d cycles after its last descriptor", k, latency[k]);

    // closing port of every done event
    for (int k = 40; k <= c; k++) begin
      $display("collective %0d: closed from port %0d, done event names port %0d", k, closer[k], closing_port[k]);
      if (closing_port[k] < 0)
        fail($sformatf("collective %0d closed from port %0d without a done event", k, closer[k]));
      else if (closing_port[k] != closer[k])
        fail($sformatf("collective %0d closed from port %0d, done event names port %0d", k, closer[k],
                       closing_port[k]));
      else
        named[closer[k]] = 1;
    end
    if (named != '1)
      fail($sformatf("closing ports named correctly by done events: %b, expected all four", named));
    $display("FIGURE done_latency_cycles %0d", worst_latency);
    if (worst_latency < 0 || worst_latency > 16)
      fail($sformatf("done latency %0d cycles, limit 16", worst_latency));
  endtask

  task automatic run_short();
    localparam int PER_PORT = 200;
    localparam bit [7:0] FIRST = 60;
    longint start;
    longint window_end = 0;
    real slowest = 1.0e9;
    real total = 0.0;

    power_up();
    arm(FIRST, PORTS * PER_PORT / 2);
    arm(FIRST + 1, PORTS * PER_PORT / 2);
    write_entry(TABLE_CONTROL, 0, {19'h0, 5'd3, 3'h0, 5'd0});

    @(posedge clk);
    start = cycle + 4;
    log_accepts = 1;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < PER_PORT; i++) begin
        descriptor_t d = stimulus.packet(i, i < PER_PORT / 2 ? FIRST : FIRST + 1, 0, 1 + stimulus.pick(8), 0);
        d.message_length = d.length;
        d.stamp = 32'h0002_0000 + 32'(2 * i);
        stimulus.offer_stamped(p, d, start + 2 * i);
      end
    wait_quiet(20000, "short messages");
    log_accepts = 0;

    // the window closes when the first port runs out of descriptors
    window_end = accept_cycles[0][PER_PORT - 1];
    for (int p = 1; p < PORTS; p++)
      if (accept_cycles[p][PER_PORT - 1] < window_end)
        window_end = accept_cycles[p][PER_PORT - 1];
    for (int p = 0; p < PORTS; p++) begin
      real rate = window_rate(p, start + 200, window_end);
      $display("port %0d: %0.2f M descriptors/s", p, rate);
      total += rate;
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE short_rate_mps %0.2f", slowest);
    $display("FIGURE short_total_rate_mps %0.2f", total);
    if (total < 0.98 * 500.0 / period_ns)
      fail($sformatf("one-packet messages: %0.2f M records/s in all, the top should take one record every two cycles", total));
    check_histograms();
    check_entry(TABLE_COLLECTIVE, FIRST);
    check_entry(TABLE_COLLECTIVE, FIRST + 1);
  endtask

  // Records of a filler collective fill the export FIFO while exp_tready is
  // low, then a record that closes another collective arrives last. We try
  // every fill level around the FIFO depth.
  task automatic run_backpressure();
    localparam bit [7:0] FILLER = 70;
    int filler_slot [PORTS];
    int filler_count = 0;
    bit [7:0] closer = 80;
    foreach (filler_slot[p])
      filler_slot[p] = 0;

    power_up();
    for (int k = EXPORT_FIFO_DEPTH - 3; k <= EXPORT_FIFO_DEPTH + 2; k++)
      filler_count += k;
    filler_count += 4 * 40;
    arm(FILLER, filler_count);

    for (int k = EXPORT_FIFO_DEPTH - 3; k <= EXPORT_FIFO_DEPTH + 2; k++) begin
      arm(closer, 1);
      sink_mode = SINK_BLOCKED;
      repeat (k) begin
        stimulus.offer(0, stimulus.packet(filler_slot[0], FILLER, 0, 2, 2));
        filler_slot[0]++;
      end
      wait_cycles(80);
      stimulus.offer(1, stimulus.packet(k, closer, 0, 3, 3));
      wait_cycles(120);
      if (exp_tvalid !== 1'b1)
        fail($sformatf("export idle with %0d records waiting", k + 1));
      sink_mode = SINK_READY;
      wait_quiet(4000, "backpressure");
      closer++;
    end

    // every port blocked behind the export FIFO
    sink_mode = SINK_BLOCKED;
    for (int p = 0; p < PORTS; p++)
      repeat (40) begin
        stimulus.offer(p, stimulus.packet(filler_slot[p], FILLER, 0, 1, 1));
        filler_slot[p]++;
      end
    wait_cycles(600);
    begin
      longint taken = 0;
      longint done_frozen = done_events;
      foreach (stimulus.offers[p])
        taken += 40 - stimulus.offers[p].size();
      $display("backpressure: %0d of 160 descriptors accepted with the export blocked", taken);
      if (taken >= 160)
        fail("ports kept accepting with the export blocked");
      wait_cycles(100);
      if (done_events != done_frozen)
        fail("done event while every record waits");
    end
    sink_mode = SINK_RANDOM;
    wait_quiet(8000, "blocked ports");
    sink_mode = SINK_READY;
    check_entry(TABLE_COLLECTIVE, FILLER);
  endtask

  task automatic run_resets();
    localparam bit [7:0] OPEN = 90;
    localparam bit [7:0] BACKGROUND = 91;
    bit error;
    bit [31:0] word;
    bit [127:0] image;
    longint port2_before;

    power_up();

    // clk alone, with an idle slice holding open messages
    arm(OPEN, 5);
    arm(BACKGROUND, 200);
    for (int s = 10; s < 15; s++) begin
      stimulus.offer(2, stimulus.packet(s, OPEN, 0, 4, 16));
      stimulus.offer(2, stimulus.packet(s, OPEN, 8, 4, 16));
    end
    for (int i = 0; i < 150; i++)
      for (int p = 0; p < PORTS; p++)
        if (p != 2) begin
          stimulus.build_message(i, BACKGROUND, 3, 4, ORDER_SHUFFLED);
          stimulus.offer_built(p, 2);
        end
    wait_cycles(400);
    if (!stimulus.pending())
      fail("background traffic ended before the clk reset");
    else
      $display("resets: clk reset with %0d %0d %0d %0d descriptors still offered",
               stimulus.offers[0].size(), stimulus.offers[1].size(), stimulus.offers[2].size(), stimulus.offers[3].size());
    assert_clk_reset();
    port2_before = accepted[2];
    set_index(TABLE_COLLECTIVE, 0);
    wait_cycles(12);
    stimulus.offer(2, stimulus.packet(20, OPEN, 0, 4, 4));
    fork
      release_clk_reset();
      begin
        @(posedge rst_n);
        command(COMMAND_READ, error);
        if (!error)
          fail("COMMAND right after a clk reset completed without pslverr");
      end
    join
    wait_all_ready();
    wait_quiet(2000, "first descriptor after the clk reset");
    if (accepted[2] != port2_before + 1)
      fail("port 2 did not take its descriptor after the reset");
    check_entry(TABLE_CONTROL, 1, "after the clk reset");
    check_entry(TABLE_COLLECTIVE, OPEN, "after the clk reset");

    // the open slots must behave as empty: the second halves alone make no record
    arm(OPEN, 5);
    arm(BACKGROUND, 4 * 20);
    for (int s = 10; s < 15; s++) begin
      stimulus.offer(2, stimulus.packet(s, OPEN, 4, 4, 16));
      stimulus.offer(2, stimulus.packet(s, OPEN, 12, 4, 16));
    end
    wait_quiet(2000, "second halves");
    for (int s = 10; s < 15; s++) begin
      stimulus.offer(2, stimulus.packet(s, OPEN, 8, 4, 16));
      stimulus.offer(2, stimulus.packet(s, OPEN, 0, 4, 16));
    end
    for (int i = 0; i < 20; i++)
      for (int p = 0; p < PORTS; p++) begin
        stimulus.build_message(100 + i, BACKGROUND, 4, 4, ORDER_SHUFFLED);
        stimulus.offer_built(p, 2);
      end
    wait_quiet(4000, "traffic after the clk reset");

    // pclk alone in mid-traffic
    apb_write(ADDR_INDEX, 32'h0000_0155);
    apb_write(ADDR_ARG, 32'h0000_1234);
    for (int i = 0; i < 4; i++)
      apb_write(ADDR_DATA0 + 12'(4 * i), 32'hA5A5_0000 + i);
    arm(BACKGROUND + 1, 4 * 30);
    for (int i = 0; i < 30; i++)
      for (int p = 0; p < PORTS; p++) begin
        stimulus.build_message(150 + i, BACKGROUND + 1, 5, 4, ORDER_SHUFFLED, 1);
        stimulus.offer_built(p, 2);
      end
    wait_cycles(150);
    @(posedge pclk);
    presetn <= 0;
    repeat (9) @(posedge pclk);
    apb_read(ADDR_INDEX, word, 1);
    apb_read(ADDR_ARG, word);
    for (int i = 0; i < 4; i++)
      apb_read(ADDR_DATA0 + 12'(4 * i), word);
    wait_quiet(6000, "traffic across the pclk reset");
    check_entry(TABLE_COLLECTIVE, BACKGROUND + 1, "after the pclk reset");

    // presetn while a write command waits, at every point of the handshake
    write_entry(TABLE_COLLECTIVE, 0, 128'h0000_0000_1111_1111_2222_2222_0003_0004);
    for (int delay = 0; delay < 8; delay++) begin
      bit [127:0] old_image = 128'h0000_0000_3333_3333_4444_4444_0000_0010 + delay;
      bit [127:0] new_image = 128'h0000_0000_5555_5555_6666_6666_0000_0020 + delay;
      bit aborted;
      write_entry(TABLE_COLLECTIVE, 77, old_image);
      for (int i = 0; i < 4; i++)
        apb_write(ADDR_DATA0 + 12'(4 * i), new_image[32*i +: 32]);
      set_index(TABLE_COLLECTIVE, 77);
      fork
        apb_transfer(1, ADDR_COMMAND, COMMAND_WRITE, word, error, aborted);
        begin
          repeat (2 + delay) @(posedge pclk);
          presetn <= 0;
        end
      join
      repeat (8) @(posedge pclk);
      apb_read(ADDR_INDEX, word, 1);
      check_entry(TABLE_COLLECTIVE, 0, "after presetn during a write command");
      read_entry(TABLE_COLLECTIVE, 77, image, error);
      if (error)
        fail("read of entry 77 failed after presetn");
      else if (image === new_image)
        model.table_write(TABLE_COLLECTIVE, 77, new_image);
      else if (image !== old_image)
        fail($sformatf("entry 77 after presetn during its write: %032h, neither old nor new", image));
      $display("presetn %0d cycles into a write command: entry 77 %s", 2 + delay,
               image === new_image ? "written" : "unchanged");
    end

    // Presetn while an arm is served, then a command at once. The command
    // waits for the core to finish the arm, and the arm lands whole or not at all.
    begin
      bit aborted;
      bit [7:0] target = BACKGROUND + 4;
      set_index(TABLE_COLLECTIVE, target);
      apb_write(ADDR_ARG, 3);
      fork
        apb_transfer(1, ADDR_COMMAND, COMMAND_ARM, word, error, aborted, ARM_LIMIT);
        begin
          repeat (6) @(posedge pclk);
          presetn <= 0;
        end
      join
      if (!aborted)
        fail("arm finished before presetn fell");
      repeat (7) @(posedge pclk);
      apb_write(ADDR_INDEX, {22'h0, 2'd0, target}, 1);
      command(COMMAND_READ, error, ARM_LIMIT);
      if (error)
        fail("first read after presetn during an arm failed");
      for (int i = 0; i < 4; i++) begin
        apb_transfer(0, ADDR_DATA0 + 12'(4 * i), 0, word, error, aborted);
        image[32*i +: 32] = word;
      end
      model.apb.load(image);
      if (image === pack_entry(armed_entry(3)))
        model.arm(target, 3);
      else if (image !== pack_entry(model.served[target]))
        fail($sformatf("entry %0d after presetn during its arm: %032h", target, image));
      $display("resets: arm cut by presetn %s", image[96] ? "landed" : "did not land");
    end

    // clk reset while an arm waits
    arm(BACKGROUND + 2, 1);
    set_index(TABLE_COLLECTIVE, BACKGROUND + 3);
    apb_write(ADDR_ARG, 2);
    fork
      begin
        command(COMMAND_ARM, error, ARM_LIMIT);
        if (!error)
          fail("arm cut by a clk reset completed without pslverr");
      end
      begin
        wait_cycles(100);
        assert_clk_reset();
        wait_cycles(20);
        release_clk_reset();
      end
    join
    wait_all_ready();
    check_entry(TABLE_COLLECTIVE, BACKGROUND + 3, "after an arm cut by reset");
    arm(BACKGROUND + 3, 2);
    stimulus.offer(0, stimulus.packet(1, BACKGROUND + 3, 0, 1, 1));
    stimulus.offer(3, stimulus.packet(1, BACKGROUND + 3, 0, 1, 1));
    wait_quiet(2000, "after the arm cut by reset");
  endtask

  task automatic run_apb();
    localparam bit [7:0] REUSED = 100;
    localparam bit [7:0] WATCHED = 101;
    localparam bit [7:0] OVERWRITTEN = 102;
    localparam bit [7:0] OTHER = 103;
    localparam bit [7:0] STRAY = 104;
    localparam bit [7:0] REARMED = 105;
    localparam bit [7:0] TRAFFIC = 106;
    localparam bit [7:0] LEFT_OPEN = 107;
    localparam bit [7:0] STREAM = 108;
    localparam int REARM_TRAFFIC = 6000;
    localparam int STRAY_HOLD [2] = '{400, 1500};
    bit [11:0] unmapped [6] = '{12'h00C, 12'h024, 12'h002, 12'h005, 12'h100, 12'hFFC};
    bit [31:0] word;
    bit [127:0] image;
    bit error;

    power_up();

    // registers
    apb_read(ADDR_ID, word);
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_read(ADDR_ID, word);
    apb_write(ADDR_INDEX, 32'hFFFF_FFFF);
    apb_read(ADDR_INDEX, word);
    apb_write(ADDR_ARG, 32'hFFFF_FFFF);
    apb_read(ADDR_ARG, word);
    for (int i = 0; i < 4; i++) begin
      apb_write(ADDR_DATA0 + 12'(4 * i), 32'h0101_0101 << i);
      apb_read(ADDR_DATA0 + 12'(4 * i), word);
    end
    apb_read(ADDR_COMMAND, word);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], word);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
    end
    apb_read(ADDR_INDEX, word);

    // command errors
    command(0, error);
    if (!error)
      fail("COMMAND code 0 completed without pslverr");
    set_index(TABLE_CONTROL, 3);
    command(COMMAND_READ, error);
    if (!error)
      fail("read of control entry 3 completed without pslverr");
    write_entry(TABLE_CONTROL, 255, 32'h1, 1);
    arm(OTHER, 0, 1);
    check_entry(TABLE_COLLECTIVE, OTHER, "after an arm with 0");
    stimulus.offer(0, stimulus.packet(0, OTHER, 0, 1, 1));
    wait_quiet(500, "descriptor of a collective armed with 0");
    check_entry(TABLE_CONTROL, 1, "after a drop");
    write_entry(TABLE_CONTROL, 0, 32'hFFFF_FFFF);
    check_entry(TABLE_CONTROL, 0);
    write_entry(TABLE_CONTROL, 0, {19'h0, 5'd1, 3'h0, 5'd0});
    write_entry(TABLE_CONTROL, 2, 0);
    check_entry(TABLE_CONTROL, 1, "after writes of the other control entries");
    write_entry(TABLE_CONTROL, 1, 0);
    check_entry(TABLE_CONTROL, 1, "cleared");
    write_entry(TABLE_MESSAGE_BINS, 7, 128'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_0000_0123);
    check_entry(TABLE_MESSAGE_BINS, 7);
    write_entry(TABLE_COLLECTIVE_BINS, 9, 128'h0000_0456);
    check_entry(TABLE_COLLECTIVE_BINS, 9);
    write_entry(TABLE_COLLECTIVE, 200, {28'hFFF_FFFF, 100'h0_1234_5678_9ABC_DEF0_0000_0000});
    check_entry(TABLE_COLLECTIVE, 200);

    // bins saturate
    write_entry(TABLE_MESSAGE_BINS, 0, 32'hFFFF_FFFE);
    write_entry(TABLE_COLLECTIVE_BINS, 0, 32'hFFFF_FFFF);
    arm(OTHER, 2);
    stimulus.offer(0, stimulus.packet(1, OTHER, 0, 1, 1));
    stimulus.offer(1, stimulus.packet(1, OTHER, 0, 1, 1));
    wait_quiet(1000, "saturating bins");
    check_entry(TABLE_MESSAGE_BINS, 0, "saturated");
    check_entry(TABLE_COLLECTIVE_BINS, 0, "saturated");
    write_entry(TABLE_MESSAGE_BINS, 0, 0);
    write_entry(TABLE_COLLECTIVE_BINS, 0, 0);

    // re-arm with the slots still holding the previous use
    arm(REUSED, 3);
    for (int s = 1; s <= 3; s++) begin
      stimulus.offer(0, stimulus.packet(s, REUSED, 4, 4, 8));
      stimulus.offer(0, stimulus.packet(s, REUSED, 0, 4, 8));
    end
    wait_quiet(2000, "first use");
    arm(REUSED, 3);
    stimulus.offer(1, stimulus.packet(9, REUSED, 0, 4, 12));
    wait_quiet(500, "open message before the re-arm");
    arm(REUSED, 3);
    stimulus.offer(1, stimulus.packet(9, REUSED, 4, 8, 12));
    for (int s = 1; s <= 2; s++) begin
      stimulus.offer(0, stimulus.packet(s, REUSED, 0, 4, 8));
      stimulus.offer(0, stimulus.packet(s, REUSED, 4, 4, 8));
    end
    wait_quiet(2000, "open message after the re-arm");
    stimulus.offer(1, stimulus.packet(9, REUSED, 0, 4, 12));
    wait_quiet(2000, "second use");
    check_entry(TABLE_COLLECTIVE, REUSED, "after the second use");

    // Re-arm while port 0 takes descriptors at the full rate. The clear must
    // still get its turns between them to meet the arm's time limit, and it
    // must empty the open slots of the collective with descriptors waiting,
    // the first slots of the walk among them: the clear reaches the head of
    // the queue behind a descriptor.
    begin
      descriptor_t traffic [$];
      int rearmed_slots [$];
      int messages = 0;
      longint start;
      longint arm_start;
      for (int s = 0; s < SLOTS; s++)
        if (s < 4 || s % 8 == 5)
          rearmed_slots.push_back(s);
      arm(REARMED, rearmed_slots.size());
      foreach (rearmed_slots[k])
        stimulus.offer(0, stimulus.packet(rearmed_slots[k], REARMED, 4, 4, 12));
      wait_quiet(2000, "open messages before the re-arm");
      for (int s = 0; s < SLOTS && traffic.size() < REARM_TRAFFIC; s++)
        if (!(s inside {rearmed_slots})) begin
          stimulus.build_message(s, TRAFFIC, 24 + stimulus.pick(8), 6, stimulus.pick(3));
          foreach (stimulus.built[i])
            traffic.push_back(stimulus.built[i]);
          messages++;
        end
      arm(TRAFFIC, messages);
      @(posedge clk);
      start = cycle + 4;
      foreach (traffic[i])
        stimulus.offer(0, traffic[i], start + 2 * i);
      wait_cycles(200);
      arm_start = cycle;
      arm(REARMED, rearmed_slots.size());
      $display("apb: re-arm with port 0 at the full rate took %0d cycles, %0d descriptors still offered",
               cycle - arm_start, stimulus.offers[0].size());
      if (stimulus.offers[0].size() == 0)
        fail("the traffic on port 0 ended before the re-arm did");
      foreach (rearmed_slots[k]) begin
        stimulus.offer(0, stimulus.packet(rearmed_slots[k], REARMED, 0, 4, 12));
        stimulus.offer(0, stimulus.packet(rearmed_slots[k], REARMED, 8, 4, 12));
        stimulus.offer(0, stimulus.packet(rearmed_slots[k], REARMED, 4, 4, 12));
      end
      wait_quiet(20000, "traffic around the re-arm");
      check_entry(TABLE_COLLECTIVE, REARMED, "after the re-arm under traffic");
      check_entry(TABLE_COLLECTIVE, TRAFFIC, "after the re-arm under traffic");
      check_entry(TABLE_CONTROL, 2, "after the re-arm under traffic");
    end

    // reads of one entry while its records arrive from every port
    arm(WATCHED, 4 * 12);
    arm(OTHER, 4 * 12);
    for (int i = 0; i < 12; i++)
      for (int p = 0; p < PORTS; p++) begin
        stimulus.build_message(20 + i, WATCHED, 2, 3, ORDER_SHUFFLED);
        stimulus.offer_built(p, 3, cycle + 200 * i + 50 * p);
        stimulus.build_message(40 + i, OTHER, 1, 3, ORDER_FORWARD);
        stimulus.offer_built(p, 3, cycle + 200 * i + 50 * p);
      end
    begin
      int reads = 0;
      int position = 0;
      while (model.served[WATCHED].completed < 48 && reads < 200) begin
        int low = model.served_history[WATCHED].size() - 1;
        read_entry(TABLE_COLLECTIVE, WATCHED, image, error);
        if (error) begin
          fail("read during records failed");
          break;
        end
        reads++;
        wait_cycles(40);
        if (low < position)
          low = position;
        position = -1;
        for (int k = low; k < model.served_history[WATCHED].size(); k++)
          if (model.served_history[WATCHED][k] === image) begin
            position = k;
            break;
          end
        if (position < 0) begin
          fail($sformatf("read of collective %0d during records gave %032h, not a served state", WATCHED, image));
          break;
        end
      end
      $display("apb: %0d reads of collective %0d met its records", reads, WATCHED);
    end
    wait_quiet(4000, "records under reads");
    check_entry(TABLE_COLLECTIVE, WATCHED, "when done");

    // A write of one entry while its records arrive. The completed count read
    // afterwards tells how many records followed the write; those must account
    // for the rest of the entry.
    arm(OVERWRITTEN, 1000);
    for (int i = 0; i < 10; i++)
      for (int p = 0; p < PORTS; p++) begin
        stimulus.build_message(60 + i, OVERWRITTEN, 2, 3, ORDER_FORWARD);
        stimulus.offer_built(p, 4, cycle + 100 * i + 25 * p);
      end
    wait_cycles(60);
    begin
      entry_t written = '{default: '0};
      entry_t outcome;
      int low;
      int high;
      int after;
      int total;
      written.expected = 1000;
      written.completed = 5;
      written.first_stamp = stimulus.port_stamp[0] + 32'h4000_0000;
      written.last_stamp = stimulus.port_stamp[0] - 32'h4000_0000;
      written.armed = 1;
      low = model.served_records[OVERWRITTEN].size();
      for (int i = 0; i < 4; i++)
        apb_write(ADDR_DATA0 + 12'(4 * i), 32'(pack_entry(written) >> (32 * i)));
      set_index(TABLE_COLLECTIVE, OVERWRITTEN);
      command(COMMAND_WRITE, error);
      if (error)
        fail("write during records failed");
      wait_cycles(40);
      high = model.served_records[OVERWRITTEN].size();
      wait_quiet(4000, "records around a write");
      total = model.served_records[OVERWRITTEN].size();
      read_entry(TABLE_COLLECTIVE, OVERWRITTEN, image, error);
      after = int'(image[31:16]) - 5;
      $display("apb: write met the records with %0d of %0d served after it (window %0d to %0d)",
               after, total, total - high, total - low);
      if (after < total - high || after > total - low) begin
        fail($sformatf("write during records: %0d records served after it, expected %0d to %0d",
                       after, total - high, total - low));
      end else begin
        outcome = written;
        for (int k = total - after; k < total; k++)
          void'(apply_record(outcome, model.served_records[OVERWRITTEN][k]));
        if (image !== pack_entry(outcome))
          fail($sformatf("entry after a write during records: expected %032h, read %032h",
                         pack_entry(outcome), image));
      end
      model.write_entry(OVERWRITTEN, image);
    end

    // Records of a collective re-armed while they wait count as strays. The
    // export is let go once before the slices' clear dones reach the top and
    // once long after, when slice 3's clear done arrives behind its own
    // records still waiting in the top's record FIFO and must wait for them.
    foreach (STRAY_HOLD[round]) begin
      clear_counters();
      arm(STRAY, 8);
      arm(OTHER + 10, 200);
      sink_mode = SINK_BLOCKED;
      for (int i = 0; i < 12; i++) begin
        stimulus.offer(2, stimulus.packet(i, OTHER + 10, 0, 1, 1));
      end
      wait_cycles(200);
      for (int i = 0; i < 4; i++)
        stimulus.offer(3, stimulus.packet(i, STRAY, 0, 1, 1));
      wait_cycles(200);
      begin
        int strays;
        fork
          begin
            set_index(TABLE_COLLECTIVE, STRAY);
            apb_write(ADDR_ARG, 8);
            command(COMMAND_ARM, error, 4 * ARM_LIMIT);
            if (error)
              fail("re-arm with records waiting failed");
          end
          begin
            wait_cycles(STRAY_HOLD[round]);
            sink_mode = SINK_READY;
          end
        join
        strays = model.make_strays(STRAY);
        model.arm(STRAY, 8);
        $display("apb: %0d records became strays, export let go after %0d cycles", strays, STRAY_HOLD[round]);
        if (strays != 4)
          fail($sformatf("expected 4 waiting records of collective %0d, the model holds %0d", STRAY, strays));
      end
      wait_quiet(4000, "strays");
      check_entry(TABLE_CONTROL, 2, "stray records");
      write_entry(TABLE_CONTROL, 1, 0);
      check_entry(TABLE_CONTROL, 2, "after a write of the dropped count");
      write_entry(TABLE_CONTROL, 2, 0);
      check_entry(TABLE_CONTROL, 2, "cleared");
    end
    check_entry(TABLE_COLLECTIVE, STRAY, "after the re-arm");

    // Re-arm while port 3 streams, with u_slice3 idle since the previous arm
    // and the stream starting just after the command. The arm completes only
    // when every slice has emptied its slots of the collective, so the
    // messages left open on slots that slice 3's walk reaches last are gone,
    // and the packets sent right after the arm start new messages.
    begin
      descriptor_t traffic [$];
      int messages = 0;
      longint start;
      arm(LEFT_OPEN, 4);
      for (int s = 250; s < 254; s++)
        stimulus.offer(3, stimulus.packet(s, LEFT_OPEN, 4, 4, 12));
      wait_quiet(2000, "open messages on port 3");
      for (int s = 0; s < 200; s++) begin
        stimulus.build_message(s, STREAM, 5, 6, stimulus.pick(3));
        foreach (stimulus.built[i])
          traffic.push_back(stimulus.built[i]);
        messages++;
      end
      arm(STREAM, messages);
      set_index(TABLE_COLLECTIVE, LEFT_OPEN);
      apb_write(ADDR_ARG, 4);
      start = cycle + 60;
      foreach (traffic[i])
        stimulus.offer(3, traffic[i], start + 2 * i);
      command(COMMAND_ARM, error, ARM_LIMIT);
      if (error)
        fail("re-arm with port 3 streaming failed");
      else
        model.arm(LEFT_OPEN, 4);
      $display("apb: re-arm with port 3 streaming took %0d cycles, %0d descriptors still offered",
               cycle - start + 60, stimulus.offers[3].size());
      for (int s = 250; s < 254; s++) begin
        stimulus.offer(3, stimulus.packet(s, LEFT_OPEN, 0, 4, 12));
        stimulus.offer(3, stimulus.packet(s, LEFT_OPEN, 8, 4, 12));
        stimulus.offer(3, stimulus.packet(s, LEFT_OPEN, 4, 4, 12));
      end
      wait_quiet(8000, "traffic around the re-arm on port 3");
      check_entry(TABLE_COLLECTIVE, LEFT_OPEN, "after the re-arm with port 3 streaming");
      check_entry(TABLE_COLLECTIVE, STREAM, "after the re-arm with port 3 streaming");
    end
    check_histograms();
  endtask

  task automatic run_overflow();
    localparam bit [7:0] FIRST = 110;
    int packets = 2 * (INTERVALS + 1);
    bit [7:0] c = FIRST;

    stimulus.port_stamp[0] = 32'hFFFF_0000;
    stimulus.port_stamp[1] = 32'hFFFF_0000;
    power_up();

    // one more disjoint fragment than the slot holds, on every port
    arm(c, 4);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < packets; i += 2)
        stimulus.offer(p, stimulus.packet(1, c, 4 * i, 4, 4 * packets));
      for (int i = 1; i < packets; i += 2)
        stimulus.offer(p, stimulus.packet(1, c, 4 * i, 4, 4 * packets));
    end
    wait_quiet(2000, "overflow message");
    c++;

    // duplicates in overflow mode count twice and complete early; the overflow
    // count saturates
    arm(c, 2);
    for (int i = 0; i < 40; i += 2)
      stimulus.offer(0, stimulus.packet(2, c, 2 * i, 2, 80));
    stimulus.offer(0, stimulus.packet(2, c, 0, 2, 80));
    stimulus.offer(0, stimulus.packet(2, c, 4 * INTERVALS + 4, 2, 80));
    for (int i = 1; i < 40; i += 2)
      stimulus.offer(0, stimulus.packet(2, c, 2 * i, 2, 80));
    stimulus.build_message(3, c, 2 * INTERVALS + 1, 3, ORDER_EVENS_FIRST);
    stimulus.offer_built(1);
    wait_quiet(2000, "early completion in overflow mode");
    c++;

    // the granule count of overflow mode passes 16 bits
    arm(c, 1);
    for (int i = 0; i <= INTERVALS; i++)
      stimulus.offer(2, stimulus.packet(7, c, 4 * i, 2, 65535));
    stimulus.offer(2, stimulus.packet(7, c, 100, 40000, 65535));
    stimulus.offer(2, stimulus.packet(7, c, 100, 40000, 65535));
    wait_quiet(2000, "granule count past 16 bits");
    c++;

    // a packet clipped at 65535 adds only its span to the granule count, so
    // the message needs one more packet than its length fields would give
    arm(c, 1);
    begin
      int kept = 2 * (INTERVALS - 1);
      int first_bulk = 65535 - (kept + 4 + 10000);
      for (int i = 0; i <= INTERVALS; i++)
        stimulus.offer(2, stimulus.packet(9, c, 4 * i, 2, 65535));
      stimulus.offer(2, stimulus.packet(9, c, 60000, 10000, 65535));
      stimulus.offer(2, stimulus.packet(9, c, 100, first_bulk, 65535));
      stimulus.offer(2, stimulus.packet(9, c, 200, 10000 - 5535, 65535));
    end
    wait_quiet(2000, "clipped span in overflow mode");
    c++;

    // message time beyond 16 bits
    arm(c, 2);
    stimulus.offer(2, stimulus.packet(4, c, 0, 4, 12));
    stimulus.offer(2, stimulus.packet(4, c, 4, 4, 12), 0, 40000);
    stimulus.offer(2, stimulus.packet(4, c, 8, 4, 12), 0, 40000);
    stimulus.offer(3, stimulus.packet(4, c, 0, 4, 4));
    wait_quiet(2000, "saturated time");
    c++;

    // stamps across the 32-bit wrap, and a packet clipped at 65535
    arm(c, 3);
    begin
      descriptor_t d = stimulus.packet(5, c, 0, 40000, 65535);
      d.stamp = 32'hFFFF_FFF0;
      stimulus.offer_stamped(1, d);
      d = stimulus.packet(5, c, 40000, 30000, 65535);
      d.stamp = 32'h0000_0030;
      stimulus.offer_stamped(1, d);
      d = stimulus.packet(5, c, 0, 6, 4);
      d.slot = 6;
      d.stamp = 32'hFFFF_FF00;
      stimulus.offer_stamped(0, d);
      stimulus.offer(3, stimulus.packet(6, c, 4, 8, 12), 0, 32'h100);
      stimulus.offer(3, stimulus.packet(6, c, 0, 4, 12), 0, 32'h40);
    end
    wait_quiet(2000, "wrapping stamps");

    for (int k = FIRST; k <= c; k++)
      check_entry(TABLE_COLLECTIVE, k);
    check_histograms();
  endtask

  task automatic run_duplicates();
    localparam bit [7:0] A = 120;
    localparam bit [7:0] B = 121;
    localparam bit [7:0] C = 122;
    localparam bit [7:0] D = 123;
    localparam bit [7:0] E = 124;
    localparam bit [7:0] ISLANDS = 125;

    power_up();
    clear_counters();

    // late duplicates on a complete slot, a duplicated one-packet message,
    // then the slots reused by another collective
    arm(A, 3);
    stimulus.offer(1, stimulus.packet(9, A, 0, 4, 8));
    stimulus.offer(1, stimulus.packet(9, A, 4, 4, 8));
    wait_cycles(60);
    stimulus.offer(1, stimulus.packet(9, A, 0, 4, 8));
    stimulus.offer(1, stimulus.packet(9, A, 0, 4, 8));
    stimulus.offer(1, stimulus.packet(9, A, 4, 4, 8));
    stimulus.offer(1, stimulus.packet(10, A, 0, 5, 5));
    stimulus.offer(1, stimulus.packet(10, A, 0, 5, 5));
    wait_cycles(60);
    stimulus.offer(1, stimulus.packet(11, A, 0, 2, 2));
    wait_quiet(2000, "late duplicates");
    arm(B, 2);
    stimulus.offer(1, stimulus.packet(9, B, 4, 4, 8));
    stimulus.offer(1, stimulus.packet(9, B, 0, 4, 8));
    stimulus.offer(1, stimulus.packet(10, B, 0, 5, 5));
    wait_quiet(2000, "slot reuse");
    check_entry(TABLE_CONTROL, 1, "after late duplicates");

    // a late duplicate of a done collective meets another collective's open message
    arm(C, 1);
    stimulus.offer(2, stimulus.packet(5, C, 0, 8, 8));
    wait_quiet(2000, "collective C");
    arm(D, 1);
    stimulus.offer(2, stimulus.packet(5, D, 0, 4, 8));
    stimulus.offer(2, stimulus.packet(5, C, 0, 8, 8));
    stimulus.offer(2, stimulus.packet(5, D, 4, 4, 8));
    wait_quiet(2000, "collective D");
    check_entry(TABLE_CONTROL, 1, "after the dropped late duplicate");

    // duplicates inside and across intervals, of length 0, and saturating
    arm(E, 3);
    stimulus.offer(0, stimulus.packet(1, E, 0, 4, 16));
    stimulus.offer(0, stimulus.packet(1, E, 8, 4, 16));
    stimulus.offer(0, stimulus.packet(1, E, 2, 8, 16));
    stimulus.offer(0, stimulus.packet(1, E, 5, 0, 16));
    stimulus.offer(0, stimulus.packet(1, E, 9, 2, 16));
    stimulus.offer(0, stimulus.packet(1, E, 12, 4, 16));
    repeat (20)
      stimulus.offer(3, stimulus.packet(2, E, 0, 3, 9));
    stimulus.offer(3, stimulus.packet(2, E, 6, 3, 9));
    stimulus.offer(3, stimulus.packet(2, E, 3, 3, 9));
    stimulus.build_message(3, E, 10, 3, ORDER_SHUFFLED, 6);
    stimulus.offer_built(2);
    wait_quiet(2000, "duplicates");

    // Islands across the granule range, one packet bridging 0 to INTERVALS of
    // them at every position, then the gaps filled. The second layout puts
    // the islands above 16384 and clips the last packet at 65535.
    begin
      int bases [2] = '{'h0100, 'h4100};
      int lengths [2] = '{'h7800, 65535};
      int slot [PORTS] = '{default: 32};
      int port = 0;
      for (int layout = 0; layout < 2; layout++) begin
        int messages = 0;
        for (int bridged = 0; bridged <= INTERVALS; bridged++)
          messages += (bridged == 0) ? INTERVALS - 1 : 2 * (INTERVALS - bridged + 1);
        arm(ISLANDS + layout, messages);
      end
      for (int layout = 0; layout < 2; layout++)
        for (int bridged = 0; bridged <= INTERVALS; bridged++) begin
          int islands = (bridged == 0) ? INTERVALS - 1 : INTERVALS;
          int positions = (bridged == 0) ? INTERVALS - 1 : INTERVALS - bridged + 1;
          for (int starts_inside = 0; starts_inside < 2; starts_inside++)
            for (int lowest = 0; lowest < positions; lowest++)
              if (bridged > 0 || starts_inside == 0) begin
                stimulus.build_islands(slot[port], ISLANDS + layout, bases[layout], 'h1000, 'h400,
                                       islands, lowest, bridged, starts_inside, lengths[layout]);
                stimulus.offer_built(port);
                slot[port]++;
                port = (port + 1) % PORTS;
              end
        end
    end
    wait_quiet(8000, "islands");
    if (model.served[ISLANDS].overflow_seen || model.served[ISLANDS + 1].overflow_seen)
      fail("an island message went into overflow mode, so the bridges were not tested");
    for (int k = A; k <= ISLANDS + 1; k++)
      check_entry(TABLE_COLLECTIVE, k);
  endtask

  function automatic void offer_stamp(int p, descriptor_t d, bit [31:0] stamp, longint not_before = 0);
    d.stamp = stamp;
    stimulus.offer_stamped(p, d, not_before);
  endfunction

  // Waits until the record log holds count message beats of collective c,
  // then a little longer for a beat too many. The field checks then come
  // ahead of the scoreboard's time-out when a record is wrong or missing.
  task automatic wait_records(bit [7:0] c, int count, int limit = 2000);
    longint start = cycle;
    int seen;
    do begin
      @(posedge clk);
      seen = 0;
      foreach (record_log[i])
        if (record_log[i][7:0] == c)
          seen++;
    end while (seen < count && cycle - start < limit);
    wait_cycles(20);
  endtask

  // The record log must hold exactly one message beat of collective c from
  // port p. Each field is compared on its own, so a wrong record names the
  // field as well as failing in the scoreboard.
  function automatic void expect_record(int p, bit [7:0] c, bit [31:0] first_stamp, bit [15:0] message_time,
                                        bit [3:0] duplicates, bit [3:0] overflows, string what);
    string where = $sformatf("%s, port %0d", what, p);
    bit [63:0] record;
    int found = 0;
    foreach (record_log[i])
      if (record_log[i][7:0] == c && record_log[i][65:64] == p[1:0]) begin
        record = record_log[i][63:0];
        found++;
      end
    if (found != 1) begin
      fail($sformatf("%s: %0d records of collective %0d, expected 1", where, found, c));
      return;
    end
    if (record[39:8] != first_stamp)
      fail($sformatf("%s: first stamp %0d, expected %0d in %s", where, record[39:8], first_stamp,
                     describe_record(record)));
    if (record[55:40] != message_time)
      fail($sformatf("%s: time %0d, expected %0d in %s", where, record[55:40], message_time,
                     describe_record(record)));
    if (record[59:56] != duplicates)
      fail($sformatf("%s: duplicate count %0d, expected %0d in %s", where, record[59:56], duplicates,
                     describe_record(record)));
    if (record[63:60] != overflows)
      fail($sformatf("%s: overflow count %0d, expected %0d in %s", where, record[63:60], overflows,
                     describe_record(record)));
  endfunction

  // A packet at offset 65535 has an empty span. Where it starts a message,
  // the message keeps the empty interval in one of its entries.
  task automatic run_empty_span();
    localparam bit [7:0] STARTED_EMPTY = 9;
    localparam bit [7:0] EARLIER = 10;
    localparam bit [7:0] SPREAD = 11;
    localparam bit [7:0] TOUCHED = 12;
    localparam bit [7:0] CROWDED = 13;
    localparam int SLOT = 5;
    localparam int SPREAD_SLOT = 6;
    localparam int TOUCH_SLOT = 7;
    localparam int CROWD_SLOT = 8;
    localparam int GRANULES = 16;
    localparam int FULL_LENGTH = 65535;
    localparam int GAP = 120;

    // The empty interval sorts last, so the even granule that would need
    // entry INTERVALS overflows the slot with INTERVALS - 1 granules kept.
    // That packet and every later one count one granule and one overflow.
    int overflows = GRANULES - INTERVALS + 1;
    bit [31:0] stamp;

    power_up();
    log_records = 1;

    // empty slot; the gap lets the first packet's state reach the memory
    // before the second packet reads it
    arm(STARTED_EMPTY, 2);
    offer_stamp(0, stimulus.packet(SLOT, STARTED_EMPTY, 65535, 1, 1), 100);
    wait_cycles(120);
    offer_stamp(0, stimulus.packet(SLOT, STARTED_EMPTY, 0, 1, 1), 150);
    wait_records(STARTED_EMPTY, 1);
    expect_record(0, STARTED_EMPTY, 100, 50, 0, 0, "empty first packet on an empty slot");
    wait_quiet(2000, "empty first packet on an empty slot");

    // Slot 5 of port 1 left complete by a done collective. The two packets
    // go back to back, so the second is read before the first is written back.
    record_log.delete();
    arm(EARLIER, 1);
    offer_stamp(1, stimulus.packet(SLOT, EARLIER, 0, 8, 8), 180);
    wait_records(EARLIER, 1);
    expect_record(1, EARLIER, 180, 0, 0, 0, "message of the earlier collective");
    wait_quiet(2000, "message of the earlier collective");
    offer_stamp(1, stimulus.packet(SLOT, STARTED_EMPTY, 65535, 1, 1), 200);
    offer_stamp(1, stimulus.packet(SLOT, STARTED_EMPTY, 0, 1, 1), 250);
    wait_records(STARTED_EMPTY, 1);
    expect_record(1, STARTED_EMPTY, 200, 50, 0, 0, "empty first packet on a slot of a done collective");
    wait_quiet(2000, "empty first packet on a slot of a done collective");

    // empty interval through every entry, then into overflow mode
    record_log.delete();
    arm(SPREAD, PORTS);
    for (int p = 0; p < PORTS; p++) begin
      stamp = 300;
      offer_stamp(p, stimulus.packet(SPREAD_SLOT, SPREAD, 65535, 1, GRANULES), stamp);
      for (int g = 0; g < GRANULES; g += 2) begin
        stamp++;
        offer_stamp(p, stimulus.packet(SPREAD_SLOT, SPREAD, g, 1, GRANULES), stamp);
      end
      for (int g = 1; g < GRANULES; g += 2) begin
        stamp++;
        offer_stamp(p, stimulus.packet(SPREAD_SLOT, SPREAD, g, 1, GRANULES), stamp);
      end
    end
    wait_records(SPREAD, PORTS);
    for (int p = 0; p < PORTS; p++)
      expect_record(p, SPREAD, 300, GRANULES, 0, overflows[3:0], "empty interval into overflow mode");
    wait_quiet(2000, "empty interval into overflow mode");

    // [65000, 65535) touches the empty interval and takes over its entry,
    // the second empty packet is a duplicate and [0, 65000) completes the
    // message. Port 2 sends back to back, port 3 lets every packet's state
    // reach the memory before the next one.
    record_log.delete();
    arm(TOUCHED, 2);
    for (int p = 2; p < PORTS; p++) begin
      longint spacing = (p == 3) ? GAP : 0;
      longint start = cycle;
      offer_stamp(p, stimulus.packet(TOUCH_SLOT, TOUCHED, 65535, 1, FULL_LENGTH), 400, start);
      offer_stamp(p, stimulus.packet(TOUCH_SLOT, TOUCHED, 65000, 535, FULL_LENGTH), 410, start + spacing);
      offer_stamp(p, stimulus.packet(TOUCH_SLOT, TOUCHED, 65535, 1, FULL_LENGTH), 420, start + 2 * spacing);
      offer_stamp(p, stimulus.packet(TOUCH_SLOT, TOUCHED, 0, 65000, FULL_LENGTH), 430, start + 3 * spacing);
    end
    wait_records(TOUCHED, 2, 2000 + 3 * GAP);
    for (int p = 2; p < PORTS; p++)
      expect_record(p, TOUCHED, 400, 30, 1, 0, "packet touching the empty interval");
    wait_quiet(2000, "packet touching the empty interval");

    // The empty interval and INTERVALS - 1 single granules fill every entry.
    // [65534, 65535) must join the empty interval, because a new entry would
    // overflow the slot. The gaps are filled last and the message completes
    // on [2 * INTERVALS - 3, 65534) with 2 * INTERVALS packets sent. Port 0
    // sends back to back and port 1 spaced out, as above.
    record_log.delete();
    arm(CROWDED, 2);
    for (int p = 0; p < 2; p++) begin
      longint spacing = (p == 1) ? GAP : 0;
      longint start = cycle;
      int sent = 0;
      stamp = 500;
      offer_stamp(p, stimulus.packet(CROWD_SLOT, CROWDED, 65535, 1, FULL_LENGTH), stamp, start);
      for (int i = 0; i < INTERVALS - 1; i++) begin
        stamp++;
        sent++;
        offer_stamp(p, stimulus.packet(CROWD_SLOT, CROWDED, 2 * i, 1, FULL_LENGTH), stamp, start + sent * spacing);
      end
      stamp++;
      sent++;
      offer_stamp(p, stimulus.packet(CROWD_SLOT, CROWDED, 65534, 1, FULL_LENGTH), stamp, start + sent * spacing);
      for (int i = 0; i < INTERVALS - 2; i++) begin
        stamp++;
        sent++;
        offer_stamp(p, stimulus.packet(CROWD_SLOT, CROWDED, 2 * i + 1, 1, FULL_LENGTH), stamp,
                    start + sent * spacing);
      end
      stamp++;
      sent++;
      offer_stamp(p, stimulus.packet(CROWD_SLOT, CROWDED, 2 * INTERVALS - 3, 65534 - (2 * INTERVALS - 3),
                                     FULL_LENGTH), stamp, start + sent * spacing);
    end
    wait_records(CROWDED, 2, 2000 + 2 * INTERVALS * GAP);
    for (int p = 0; p < 2; p++)
      expect_record(p, CROWDED, 500, 16'(2 * INTERVALS - 1), 0, 0, "empty interval absorbed in a full slot");
    wait_quiet(2000, "empty interval absorbed in a full slot");

    check_entry(TABLE_COLLECTIVE, STARTED_EMPTY);
    check_entry(TABLE_COLLECTIVE, EARLIER);
    check_entry(TABLE_COLLECTIVE, SPREAD);
    check_entry(TABLE_COLLECTIVE, TOUCHED);
    check_entry(TABLE_COLLECTIVE, CROWDED);
  endtask

  // Fills everything behind port p with one-packet records while the export
  // is blocked and returns how many descriptors the port took.
  task automatic fill_blocked(int p, bit [7:0] c, inout int slot, output int taken);
    longint count_before = accepted[p];
    longint last;
    sink_mode = SINK_BLOCKED;
    repeat (80) begin
      stimulus.offer(p, stimulus.packet(slot, c, 0, 1, 1));
      slot++;
    end
    do begin
      last = accepted[p];
      wait_cycles(200);
    end while (accepted[p] != last);
    taken = int'(accepted[p] - count_before);
    stimulus.offers[p].delete();
  endtask

  task automatic run_idle();
    localparam bit [7:0] SINGLE = 130;
    localparam bit [7:0] FILL = 135;
    int slot = 0;
    int first_fill;
    int second_fill;
    int extra;

    power_up();

    // one descriptor from idle, then nothing: exactly one record and done each
    for (int p = PORTS - 1; p >= 0; p--) begin
      longint beats_before;
      arm(SINGLE + p, 1);
      wait_cycles(100);
      beats_before = beats;
      stimulus.offer(p, stimulus.packet(7, SINGLE + p, 0, 3, 3));
      wait_cycles(50);
      wait_quiet(500, "single descriptor");
      wait_cycles(50);
      if (beats - beats_before != 2)
        fail($sformatf("one descriptor on port %0d gave %0d export beats, expected 2", p, beats - beats_before));
    end

    // credits are back: the same fill twice, and exactly one descriptor for
    // every beat that we let out
    arm(FILL, 1000);
    fill_blocked(3, FILL, slot, first_fill);
    sink_allowance = 4;
    wait_cycles(300);
    extra = int'(accepted[3]);
    stimulus.offer(3, stimulus.packet(slot, FILL, 0, 1, 1));
    slot++;
    repeat (7) begin
      stimulus.offer(3, stimulus.packet(slot, FILL, 0, 1, 1));
      slot++;
    end
    wait_cycles(300);
    extra = int'(accepted[3]) - extra;
    stimulus.offers[3].delete();
    if (extra != 4)
      fail($sformatf("4 beats let out of a full export, port 3 then took %0d descriptors", extra));
    sink_mode = SINK_READY;
    wait_quiet(4000, "first fill");
    fill_blocked(3, FILL, slot, second_fill);
    sink_mode = SINK_READY;
    wait_quiet(4000, "second fill");
    $display("idle: port 3 took %0d and %0d descriptors behind a blocked export", first_fill, second_fill);
    if (first_fill != BLOCKED_PORT_FILL || second_fill != BLOCKED_PORT_FILL)
      fail($sformatf("port 3 took %0d, then %0d descriptors behind a blocked export, expected %0d",
                     first_fill, second_fill, BLOCKED_PORT_FILL));
  endtask

  task automatic run_init();
    localparam bit [7:0] UNARMED = 140;
    localparam bit [7:0] FILL = 141;
    int slot [PORTS];
    int taken;
    int total_first = 0;
    int total_second = 0;
    foreach (slot[p])
      slot[p] = 0;

    // tvalid high through reset and after it
    for (int p = 0; p < PORTS; p++)
      repeat (3)
        stimulus.offer(p, stimulus.packet(0, UNARMED, 0, 1, 1));
    power_up();
    wait_quiet(500, "descriptors held through reset");
    check_entry(TABLE_CONTROL, 1, "after the walks");

    // again across a clk reset alone
    assert_clk_reset();
    for (int p = 0; p < PORTS; p++)
      repeat (3)
        stimulus.offer(p, stimulus.packet(0, UNARMED, 0, 1, 1));
    wait_cycles(12);
    release_clk_reset();
    wait_quiet(500, "descriptors held through the clk reset");
    check_entry(TABLE_CONTROL, 1, "after the second walk");

    // every port filled behind a blocked export, twice
    arm(FILL, 4000);
    for (int round = 0; round < 2; round++) begin
      sink_mode = SINK_BLOCKED;
      for (int p = 0; p < PORTS; p++)
        repeat (60) begin
          stimulus.offer(p, stimulus.packet(slot[p], FILL, 0, 1, 1));
          slot[p]++;
        end
      begin
        longint count_before = accepted[0] + accepted[1] + accepted[2] + accepted[3];
        longint last;
        do begin
          last = accepted[0] + accepted[1] + accepted[2] + accepted[3];
          wait_cycles(200);
        end while (accepted[0] + accepted[1] + accepted[2] + accepted[3] != last);
        taken = int'(last - count_before);
      end
      foreach (stimulus.offers[p])
        stimulus.offers[p].delete();
      if (round == 0)
        total_first = taken;
      else
        total_second = taken;
      sink_mode = SINK_READY;
      wait_quiet(6000, "filled ports");
    end
    $display("init: %0d and %0d descriptors taken behind a blocked export", total_first, total_second);
    if (total_first != BLOCKED_FILL || total_second != BLOCKED_FILL)
      fail($sformatf("ports took %0d, then %0d descriptors behind a blocked export, expected %0d",
                     total_first, total_second, BLOCKED_FILL));
  endtask

  // ---------------------------------------------------------------------------
  // Meetings placed at a given clk edge. Edges are counted from the first clk
  // edge after a COMMAND's request rises (edge 0), and the model takes each
  // command's effect at its edge.
  localparam bit [7:0] FILLER = 153;
  int filler_slot [PORTS] = '{default: 100};

  task automatic write_data(bit [127:0] image);
    for (int i = 0; i < 4; i++)
      apb_write(ADDR_DATA0 + 12'(4 * i), image[32*i +: 32]);
  endtask

  // Seven records of FILLER fill the blocked export, which then has room for
  // one beat and takes no further record.
  task automatic block_export(int p);
    sink_mode = SINK_BLOCKED;
    sink_allowance = 0;
    repeat (EXPORT_FIFO_DEPTH - 1) begin
      stimulus.offer(p, stimulus.packet(filler_slot[p], FILLER, 0, 1, 1));
      filler_slot[p]++;
    end
    wait_cycles(200);
  endtask

  task automatic run_meetings();
    power_up();
    log_accepts = 1;
    arm(FILLER, 1000);
    meeting_dropped_clear();
    meeting_table_write();
    meeting_done();
    meeting_histograms();
    meeting_rearm();
    check_entry(TABLE_COLLECTIVE, FILLER);
  endtask

  // The clear of the dropped count issues at edge 4, with drops on ports 1
  // and 2 at edges 1 to 6. The drops of edge 3 count at edge 4 and stay, so
  // the count ends at 8.
  task automatic meeting_dropped_clear();
    localparam bit [7:0] UNARMED = 150;
    descriptor_t drops [$];
    longint request;
    int ticket;
    bit error;

    for (int k = 0; k < 6; k++)
      drops.push_back(stimulus.packet(k, UNARMED, 0, 1, 1));
    write_data(0);
    set_index(TABLE_CONTROL, 1);
    post_command(COMMAND_WRITE, COMMAND_LIMIT, ticket, request);
    offer_from(1, request + 1, drops);
    offer_from(2, request + 1, drops);
    after_edge(request + 2);
    model.table_write(TABLE_CONTROL, 1, 0);
    finish_command(ticket, error);
    if (error)
      fail("clear of the dropped count failed");
    expect_transfers(1, request + 1, 6, "drops around a counter clear");
    expect_transfers(2, request + 1, 6, "drops around a counter clear");
    wait_quiet(500, "drops around a counter clear");
    check_entry(TABLE_CONTROL, 1, "after a clear in a counting cycle");
  endtask

  // A write that arms WRITTEN issues at edge 4 while port 3 offers one-packet
  // messages of WRITTEN at edges 2 to 6. Those up to edge 4 are dropped and
  // the two after it close the collective.
  task automatic meeting_table_write();
    localparam bit [7:0] WRITTEN = 151;
    bit [127:0] image = pack_entry(armed_entry(2));
    descriptor_t messages [$];
    longint request;
    int ticket;
    bit error;

    for (int k = 0; k < 5; k++)
      messages.push_back(stimulus.packet(40 + k, WRITTEN, 0, 1, 1));
    write_data(image);
    set_index(TABLE_COLLECTIVE, WRITTEN);
    post_command(COMMAND_WRITE, COMMAND_LIMIT, ticket, request);
    offer_from(3, request + 2, messages);
    after_edge(request + 4);
    model.table_write(TABLE_COLLECTIVE, WRITTEN, image);
    finish_command(ticket, error);
    if (error)
      fail("write that arms a collective failed");
    expect_transfers(3, request + 2, 5, "descriptors around a table write");
    wait_quiet(1000, "descriptors around a table write");
    check_entry(TABLE_COLLECTIVE, WRITTEN, "armed by a write");
    check_entry(TABLE_CONTROL, 1, "after drops at a table write");
  endtask

  // CLOSING has one record counted from port 3. Three one-packet messages of
  // it from port 0 wait at the top behind a full export that opens at edge
  // -1. The first issues at edge 0 and closes CLOSING, whose done edge is
  // edge 2, where the second issues and then finds it disarmed. A clear of
  // the stray count holds records back from edge 3. The second stray counts
  // at edge 4, where the clear would fall if it did not wait for the table
  // pipeline, and the clear issues at edge 7 with the third stray behind it.
  // Port 3 sends late duplicates of the complete slot at edges 0 to 4.
  task automatic meeting_done();
    localparam bit [7:0] CLOSING = 152;
    descriptor_t duplicates [$];
    longint request;
    longint done_edge;
    int ticket;
    bit error;

    clear_counters();
    arm(CLOSING, 2);
    stimulus.offer(3, stimulus.packet(5, CLOSING, 0, 1, 1));
    wait_quiet(1000, "first record of the closing collective");
    block_export(1);
    for (int s = 1; s <= 3; s++)
      stimulus.offer(0, stimulus.packet(s, CLOSING, 0, 1, 1));
    wait_cycles(100);

    repeat (5)
      duplicates.push_back(stimulus.packet(5, CLOSING, 0, 1, 1));
    write_data(0);
    set_index(TABLE_CONTROL, 2);
    post_command(COMMAND_WRITE, COMMAND_LIMIT, ticket, request);
    sink_open = request - 1;
    sink_mode = SINK_FROM;
    done_edge = request + 2;
    offer_from(3, done_edge - 2, duplicates);

    // the third stray is served after the clear
    after_edge(request + 7);
    model.table_write(TABLE_CONTROL, 2, 0);
    model.strays = 1;
    finish_command(ticket, error);
    if (error)
      fail("clear of the stray count failed");
    sink_mode = SINK_READY;
    wait_quiet(1000, "records behind a closing record");
    if (done_edges.size() == 0 || done_edges[$] != done_edge)
      fail($sformatf("collective %0d done at edge %0d, expected %0d", CLOSING,
                     done_edges.size() ? done_edges[$] : -1, done_edge));
    expect_transfers(3, done_edge - 2, 5, "late duplicates around a done edge");
    check_entry(TABLE_COLLECTIVE, CLOSING, "after its done edge");
    check_entry(TABLE_CONTROL, 1, "after drops at a done edge");
    check_entry(TABLE_CONTROL, 2, "after a clear between two strays");
  endtask

  // Six one-message collectives of port 0, each closing with a time of 12,
  // wait at the top behind a full export that opens at edge -2. Three issue
  // at edges -1, 1 and 3, the command holds the others back from edge 3 and
  // issues at edge 8, once the record of edge 3 has written both bins.
  task automatic histogram_batch(inout bit [7:0] c, input bit write, input int table_id, input int entry,
                                 input bit [127:0] image);
    localparam int COUNT = 6;
    longint request;
    int ticket;
    bit error;
    bit [31:0] word;
    bit [127:0] result;
    bit aborted;

    for (int k = 0; k < COUNT; k++)
      write_entry(TABLE_COLLECTIVE, c + k, pack_entry(armed_entry(1)));
    block_export(1);
    for (int k = 0; k < COUNT; k++) begin
      descriptor_t d = stimulus.packet(64 + c + k, c + k, 0, 1, 2);
      d.stamp = stimulus.port_stamp[0] + 1;
      stimulus.offer_stamped(0, d);
      d.offset = 1;
      d.stamp += 12;
      stimulus.offer_stamped(0, d);
    end
    wait_cycles(150);

    if (write)
      write_data(image);
    set_index(table_id, entry);
    post_command(write ? COMMAND_WRITE : COMMAND_READ, COMMAND_LIMIT, ticket, request);
    sink_open = request - 2;
    sink_mode = SINK_FROM;
    model.serve_command_after(EXPORT_FIFO_DEPTH - 1 + 3, write, table_id, entry, image);
    finish_command(ticket, error);
    if (error)
      fail($sformatf("command on table %0d entry %0d between records failed", table_id, entry));
    sink_mode = SINK_READY;
    wait_quiet(1000, "records around a histogram command");
    if (!write) begin
      for (int i = 0; i < 4; i++) begin
        apb_transfer(0, ADDR_DATA0 + 12'(4 * i), 0, word, error, aborted);
        result[32*i +: 32] = word;
      end
      model.apb.load(result);
      if (result !== model.command_read)
        fail($sformatf("read of table %0d entry %0d between records: expected %032h, read %032h",
                       table_id, entry, model.command_read, result));
    end
    c += COUNT;
  endtask

  task automatic meeting_histograms();
    bit [7:0] c = 160;
    histogram_batch(c, 0, TABLE_MESSAGE_BINS, 12, '0);
    histogram_batch(c, 1, TABLE_MESSAGE_BINS, 12, 128'h100);
    histogram_batch(c, 0, TABLE_COLLECTIVE_BINS, 12, '0);
    histogram_batch(c, 1, TABLE_COLLECTIVE_BINS, 12, 128'h200);
    histogram_batch(c, 1, TABLE_CONTROL, 0, {19'h0, 5'd3, 3'h0, 5'd2});
    check_histograms();
  endtask

  // Re-arm of REARMED with the export held. Port 0 has filled the export and
  // its FIFO at the top, so slice 0 keeps its next records. Its burst of six
  // packets on slot 0 ends at the disarm edge (edge 4) with the packet that
  // completes the slot. The clear enters lane 0 right behind it, so the first
  // clear step reads slot 0 two edges after that packet and takes its state
  // from the merge stage. The record stays in slice 0, and the clear done
  // follows it at the end of the walk. Port 2 offers REARMED at every edge
  // from two before the disarm to two after the arm, but for the two edges
  // of its own clear. The export opens once every other clear done has
  // arrived. The nine records ahead of slice 0's clear done then issue at
  // every second edge from the first after the opening, and the arm's entry
  // write issues five edges after the last, 22 edges after the opening.
  task automatic meeting_rearm();
    localparam bit [7:0] REARMED = 190;
    localparam int HOLD = 700;
    localparam int ARM_AFTER_OPEN = 22;
    descriptor_t burst [$];
    descriptor_t stream [$];
    longint request;
    longint disarm;
    longint arm_edge;
    int drops;
    int ticket;
    bit error;

    clear_counters();
    arm(REARMED, 50);
    sink_mode = SINK_BLOCKED;
    sink_allowance = 0;
    repeat (EXPORT_FIFO_DEPTH - 1 + TOP_RECORD_FIFO_DEPTH) begin
      stimulus.offer(0, stimulus.packet(filler_slot[0], FILLER, 0, 1, 1));
      filler_slot[0]++;
    end
    wait_cycles(300);

    set_index(TABLE_COLLECTIVE, REARMED);
    apb_write(ADDR_ARG, 3);
    post_command(COMMAND_ARM, ARM_LIMIT, ticket, request);
    disarm = request + 4;
    sink_open = disarm + HOLD;
    sink_mode = SINK_FROM;
    arm_edge = sink_open + ARM_AFTER_OPEN;

    for (int g = 1; g < 6; g++)
      burst.push_back(stimulus.packet(0, REARMED, g, 1, 6));
    burst.push_back(stimulus.packet(0, REARMED, 0, 1, 6));
    offer_from(0, disarm - 5, burst);

    for (int k = 0; k < 3; k++)
      stream.push_back(stimulus.packet(10 + k, REARMED, 0, 1, 2));
    drops = int'(arm_edge - disarm) - 2;
    repeat (drops)
      stream.push_back(stimulus.packet(30, REARMED, 0, 1, 1));
    for (int k = 0; k < 2; k++)
      stream.push_back(stimulus.packet(20 + k, REARMED, 0, 1, 1));
    offer_from(2, disarm - 2, stream);

    after_edge(disarm);
    model.armed[REARMED] = 0;
    model.predicted[REARMED].armed = 0;
    void'(model.make_strays(REARMED));
    after_edge(arm_edge);
    model.arm(REARMED, 3);
    finish_command(ticket, error);
    if (error)
      fail("re-arm with the export held failed");
    sink_mode = SINK_READY;

    // slot 0 was emptied, so one packet makes a new message
    stimulus.offer(0, stimulus.packet(0, REARMED, 0, 6, 6));
    wait_quiet(4000, "re-arm with the export held");
    expect_transfers(0, disarm - 5, 6, "burst ahead of the clear");
    expect_transfers(2, disarm - 2, stream.size(), "descriptors through the arm", disarm + 2, 2);
    check_entry(TABLE_COLLECTIVE, REARMED, "after the re-arm with the export held");
    check_entry(TABLE_CONTROL, 1, "after descriptors through an arm");
    check_entry(TABLE_CONTROL, 2, "after a record held in slice 0 through its clear");
  endtask

  // rst_n falls in the cycle that follows edge d after the core finished a
  // COMMAND, for d up to two pclk cycles. A refused arm finishes at edge 3
  // and a write at edge 5. Either completes with its own result, and the
  // reset then clears the written entry.
  task automatic run_reset_window();
    localparam bit [7:0] TARGET = 195;
    int delays [12] = '{0, 1, 2, 3, 4, 5, 7, 10, 13, 16, 19, 21};
    bit [127:0] image = 128'h0000_0000_1234_5678_0000_1000_0002_0009;
    string what;
    longint request;
    longint finish;
    int ticket;
    bit error;

    power_up();
    foreach (delays[i])
      for (int refused = 1; refused >= 0; refused--) begin
        if (refused) begin
          what = "refused arm";
          set_index(TABLE_COLLECTIVE, TARGET);
          apb_write(ADDR_ARG, 0);
          post_command(COMMAND_ARM, COMMAND_LIMIT, ticket, request);
          finish = request + 3;
        end else begin
          what = "write";
          write_data(image);
          set_index(TABLE_COLLECTIVE, TARGET);
          post_command(COMMAND_WRITE, COMMAND_LIMIT, ticket, request);
          finish = request + 5;
        end
        fork
          finish_command(ticket, error);
          begin
            after_edge(finish + delays[i]);
            rst_n = 0;
            wait_cycles(12);
            release_clk_reset();
          end
        join
        if (error !== refused[0])
          fail($sformatf("%s finished %0d edges before rst_n fell: pslverr %b", what, delays[i], error));
        wait_all_ready();
        check_entry(TABLE_COLLECTIVE, TARGET, "after a reset behind a finished command");
      end
  endtask

endmodule
