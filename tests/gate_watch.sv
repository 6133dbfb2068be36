// Root clock gates against the quiet windows of the top's ports
package fct_gate_pkg;

  string  names [$];
  longint edges [$];

  function automatic int add(string name);
    names.push_back(name);
    edges.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

// Bound into every kit clock gate, so the RTL and the netlists are read at the same pin
module fct_gate_probe (
  input logic GCLK
);

  int index = -1;

  initial index = fct_gate_pkg::add($sformatf("%m"));

  always @(posedge GCLK)
    if (index >= 0)
      fct_gate_pkg::edges[index] = fct_gate_pkg::edges[index] + 1;

endmodule

// Bound into the testbench, where it sees the top's ports only. A gate may
// clock its block for DRAIN cycles after the last port event that concerns
// the block, and for RESET_DRAIN cycles after rst_n rises. Every run must
// also show IDLE_WINDOW cycles in which every gate is held to that, and
// bit k of +gate_station_only asks for station edges of u_slicek while its
// own gate is held stopped.
//
// u_slice3's station registers take tied-off lanes and drive open ones, so
// synthesis of the flattened top removes them with their gate. Runs on such
// a view pass +gate_station3_optional and then accept eight gates.
module fct_gate_watch (
  input logic         clk,
  input logic         rst_n,
  input logic         presetn,
  input logic         desc_valid [4],
  input logic         desc_ready [4],
  input logic         done_valid,
  input logic         exp_tvalid,
  input logic         exp_tready,
  input logic [127:0] exp_tdata,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic         apb_pready
);

  localparam int SLICES = 4;
  localparam int GATES = 2 * SLICES + 1;
  localparam int TOP = 2 * SLICES;
  localparam int STATION3 = 2 * SLICES - 1;
  localparam bit [11:0] ADDR_COMMAND = 12'h020;
  localparam int DRAIN = 40;
  localparam int RESET_DRAIN = 300;
  localparam int IDLE_WINDOW = 40;
  localparam int MAX_REPORTS = 10;

  // by role: own gates of u_slice0 to 3, their station gates, then the top's gate
  int     gate [GATES];
  longint seen [GATES];
  longint last_event [GATES];
  longint latest_edge [GATES];
  longint event_drain [GATES];
  longint reset_drain [GATES];
  longint late_edges [GATES];
  longint station_only [SLICES];

  bit     found = 0;
  longint cycle = 0;
  longint reset_release = 0;
  bit     in_reset = 1;
  bit     command_cut = 0;
  longint judged_run = 0;
  longint longest_window = 0;
  int     violations = 0;
  int     station_wanted = 0;
  bit     station3_optional = 0;
  bit     report = 0;

  function automatic int find(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  function automatic string role_name(int role);
    if (role == TOP)
      return "top";
    return $sformatf("u_slice%0d %s", role % SLICES, role < SLICES ? "own" : "station");
  endfunction

  // The netlists escape the gate's RTL path as one name, so a gate is known
  // by the parts of its name alone.
  function automatic int role_of(string name);
    int at = find(name, "u_slice");
    int slice = -1;
    if (at >= 0 && at + 7 < name.len() && name[at + 7] >= "0" && name[at + 7] <= "3")
      slice = name[at + 7] - "0";
    if (find(name, "u_clock_gate") >= 0 && slice < 0)
      return TOP;
    if (find(name, "u_own_gate") >= 0 && slice >= 0)
      return slice;
    if (find(name, "u_station_gate") >= 0 && slice >= 0)
      return SLICES + slice;
    return -1;
  endfunction

  function automatic void find_gates();
    bit ok = 1;
    foreach (gate[role])
      gate[role] = -1;
    foreach (fct_gate_pkg::names[i]) begin
      int role = role_of(fct_gate_pkg::names[i]);
      if (role < 0 || gate[role] >= 0) begin
        $display("gate watch: clock gate %s is not one of the root gates", fct_gate_pkg::names[i]);
        ok = 0;
      end else begin
        gate[role] = i;
      end
    end
    foreach (gate[role])
      if (gate[role] < 0 && !(role == STATION3 && station3_optional)) begin
        $display("gate watch: no %s gate", role_name(role));
        ok = 0;
      end
    if (!ok) begin
      $error("gate watch: the %0d clock gates found do not match the %0d root gates", fct_gate_pkg::names.size(), GATES);
      $finish;
    end
    $display("gate watch: %0d root gates found", fct_gate_pkg::names.size());
    if (gate[STATION3] < 0)
      $display("gate watch: u_slice3's station gate is absent, removed with the registers it clocks");
    foreach (gate[role]) begin
      if (gate[role] < 0)
        continue;
      seen[role] = fct_gate_pkg::edges[gate[role]];
      last_event[role] = 0;
      latest_edge[role] = -1;
      event_drain[role] = -1;
      reset_drain[role] = -1;
    end
    found = 1;
  endfunction

  // a port event of u_slicek concerns its own logic, the stations west of it and the top
  function automatic void touch_slice(int slice, longint at);
    last_event[slice] = at;
    for (int west = 0; west < slice; west++)
      last_event[SLICES + west] = at;
    last_event[TOP] = at;
  endfunction

  function automatic void touch_all(longint at);
    foreach (last_event[role])
      last_event[role] = at;
  endfunction

  function automatic bit judged(int role, longint at);
    return !in_reset && at - reset_release > RESET_DRAIN && at - last_event[role] > DRAIN;
  endfunction

  initial begin
    void'($value$plusargs("gate_station_only=%d", station_wanted));
    station3_optional = $test$plusargs("gate_station3_optional");
    report = $test$plusargs("gate_report");
  end

  always @(posedge clk)
    cycle++;

  // Sampled between edges: the gates' edges so far fell at or before edge
  // `cycle`, and the ports show what edge `cycle` + 1 will take.
  always @(negedge clk) begin
    bit     command;
    bit     all;
    longint edges;
    longint since_event;
    longint since_reset;
    if (!found)
      find_gates();

    // gate edges
    foreach (gate[role]) begin
      if (gate[role] < 0)
        continue;
      edges = fct_gate_pkg::edges[gate[role]];
      if (edges != seen[role]) begin
        seen[role] = edges;
        latest_edge[role] = cycle;
        since_event = cycle - last_event[role];
        since_reset = cycle - reset_release;
        if (!in_reset && since_reset > RESET_DRAIN && since_event > event_drain[role])
          event_drain[role] = since_event;
        if (!in_reset && since_event > DRAIN && since_reset > reset_drain[role])
          reset_drain[role] = since_reset;
        if (judged(role, cycle)) begin
          violations++;
          late_edges[role]++;
          if (violations <= MAX_REPORTS)
            $error("gate watch: %s gate clocked at edge %0d, %0d cycles after its last port event (limit %0d) and %0d after reset (limit %0d)",
                   role_name(role), cycle, since_event, DRAIN, since_reset, RESET_DRAIN);
        end
        if (role >= SLICES && role < TOP && judged(role - SLICES, cycle))
          station_only[role - SLICES]++;
      end
    end

    // windows in which every gate must stand still
    all = 1;
    foreach (gate[role])
      if (gate[role] >= 0 && !judged(role, cycle))
        all = 0;
    judged_run = all ? judged_run + 1 : 0;
    if (judged_run > longest_window)
      longest_window = judged_run;

    // reset
    in_reset = rst_n !== 1'b1;
    if (in_reset) begin
      reset_release = cycle + 1;
      touch_all(cycle + 1);
    end

    // A COMMAND can reach every slice. One that presetn cuts goes on in the
    // core unseen, and the next COMMAND completes only once it has ended.
    command = apb_psel === 1'b1 && apb_pwrite === 1'b1 && apb_paddr === ADDR_COMMAND;
    if (presetn !== 1'b1 && command)
      command_cut = 1;
    else if (command && apb_penable === 1'b1 && apb_pready === 1'b1)
      command_cut = 0;
    if (command || command_cut)
      touch_all(cycle + 1);

    // a stalled export holds records in every slice
    if (exp_tvalid === 1'b1 && exp_tready !== 1'b1)
      touch_all(cycle + 1);

    // descriptors, and records by the slice that made them
    for (int port = 0; port < SLICES; port++)
      if (desc_valid[port] === 1'b1 && desc_ready[port] === 1'b1)
        touch_slice(port, cycle + 1);
    if (exp_tvalid === 1'b1 && exp_tdata[127] === 1'b0)
      touch_slice(int'(exp_tdata[65:64]), cycle + 1);
    if (exp_tvalid === 1'b1 || done_valid === 1'b1)
      last_event[TOP] = cycle + 1;
  end

  // Figures go out only on request: the run's last line must stay BENCH PASS.
  final begin
    longint event_most;
    longint reset_most;
    if (report && found) begin
      event_most = -1;
      reset_most = -1;
      foreach (gate[role]) begin
        if (event_drain[role] > event_most)
          event_most = event_drain[role];
        if (reset_drain[role] > reset_most)
          reset_most = reset_drain[role];
      end
      foreach (gate[role])
        if (gate[role] >= 0)
          $display("gate watch: %s gate %s: last edge %0d, longest drain %0d cycles after a port event, %0d after reset, %0d edges past the limits",
                   role_name(role), fct_gate_pkg::names[gate[role]], latest_edge[role], event_drain[role],
                   reset_drain[role], late_edges[role]);
      for (int slice = 0; slice < SLICES - 1; slice++)
        $display("gate watch: u_slice%0d station gate clocked at %0d edges with its own gate held stopped", slice,
                 station_only[slice]);
      $display("gate watch: summary: longest judged window %0d cycles, longest drains %0d cycles after a port event and %0d after reset (limits %0d and %0d), station edges past stopped slices %0d %0d %0d",
               longest_window, event_most, reset_most, DRAIN, RESET_DRAIN, station_only[0], station_only[1],
               station_only[2]);
    end
    if (!found)
      $error("gate watch: the run ended before the gates were found");
    else if (longest_window < IDLE_WINDOW)
      $error("gate watch: no window of %0d cycles with every gate judged, the longest was %0d", IDLE_WINDOW,
             longest_window);
    for (int slice = 0; slice < SLICES; slice++)
      if (station_wanted[slice] && station_only[slice] == 0)
        $error("gate watch: u_slice%0d station gate never clocked while its own gate was held stopped", slice);
    if (violations > 0)
      $error("gate watch: %0d gate edges outside the drain limits", violations);
  end

endmodule

bind ICGx2_ASAP7_75t_R fct_gate_probe u_gate_probe (.GCLK(GCLK));

bind fct_tb fct_gate_watch u_gate_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .presetn     (presetn),
  .desc_valid  (desc_valid),
  .desc_ready  (desc_ready),
  .done_valid  (done_valid),
  .exp_tvalid  (exp_tvalid),
  .exp_tready  (exp_tready),
  .exp_tdata   (exp_tdata),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pwrite  (apb_pwrite),
  .apb_paddr   (apb_paddr),
  .apb_pready  (apb_pready)
);
