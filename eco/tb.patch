Release 1.4.1 testbench: the reference model and the checks of the closing port; ID 0x46435402

diff --git a/tb/fct_ref_pkg.sv b/tb/fct_ref_pkg.sv
index 64f1d37..41f5130 100644
--- a/tb/fct_ref_pkg.sv
+++ b/tb/fct_ref_pkg.sv
@@ -14,7 +14,7 @@ package fct_ref_pkg;
   localparam bit [11:0] ADDR_ARG = 12'h008;
   localparam bit [11:0] ADDR_DATA0 = 12'h010;
   localparam bit [11:0] ADDR_COMMAND = 12'h020;
-  localparam bit [31:0] ID_VALUE = 32'h4643_5401;
+  localparam bit [31:0] ID_VALUE = 32'h4643_5402;
 
   localparam int TABLE_COLLECTIVE = 0;
   localparam int TABLE_MESSAGE_BINS = 1;
@@ -296,8 +296,11 @@ package fct_ref_pkg;
     return e.saturated ? 32'hFFFF_FFFF : e.last_stamp - e.first_stamp;
   endfunction
 
-  function automatic bit [63:0] done_word(bit [7:0] c, entry_t e);
-    return {e.completed, collective_time(e), 5'b0, e.duplicate_seen, e.overflow_seen, e.saturated, c};
+  // closing port field of the done word
+  localparam bit [63:0] CLOSING_PORT_BITS = 64'h0000_0000_0000_1800;
+
+  function automatic bit [63:0] done_word(bit [7:0] c, entry_t e, bit [1:0] port);
+    return {e.completed, collective_time(e), 3'b0, port, e.duplicate_seen, e.overflow_seen, e.saturated, c};
   endfunction
 
   function automatic bit [127:0] message_beat(int port, bit [63:0] record);
@@ -307,9 +310,9 @@ package fct_ref_pkg;
     return beat;
   endfunction
 
-  function automatic bit [127:0] collective_beat(bit [7:0] c, entry_t e);
+  function automatic bit [127:0] collective_beat(bit [7:0] c, entry_t e, bit [1:0] port);
     bit [127:0] beat = '0;
-    beat[63:0] = done_word(c, e);
+    beat[63:0] = done_word(c, e, port);
     beat[95:64] = e.first_stamp;
     beat[111:96] = e.expected;
     beat[127] = 1;
@@ -399,10 +402,17 @@ package fct_ref_pkg;
     bit armed[COLLECTIVES];
 
     // Collective results are predicted as records are made, because they do
-    // not depend on the order in which the top serves the slices.
+    // not depend on the order in which the top serves the slices. The closing
+    // port does, so the predicted done word carries 0 there and we only know
+    // the ports that can close the collective.
     entry_t    predicted[COLLECTIVES];
     bit [63:0] pending_records[PORTS][$];
     bit [63:0] pending_done[int];
+    bit [PORTS-1:0] contributors[COLLECTIVES];
+    bit [PORTS-1:0] closing_candidates[int];
+
+    // closing ports named by done events, until their collective beats leave
+    int        done_ports[COLLECTIVES][$];
 
     // table as served, in export order
     entry_t    served[COLLECTIVES];
@@ -449,10 +459,13 @@ package fct_ref_pkg;
         served[c] = '{default: '0};
         served_history[c].delete();
         served_records[c].delete();
+        contributors[c] = 0;
+        done_ports[c].delete();
       end
       foreach (pending_records[p])
         pending_records[p].delete();
       pending_done.delete();
+      closing_candidates.delete();
       pending_collective_beat.delete();
       message_bins = '{default: 0};
       collective_bins = '{default: 0};
@@ -469,6 +482,7 @@ package fct_ref_pkg;
         slice[p].clear(c);
       armed[c] = 1;
       predicted[c] = armed_entry(expected);
+      contributors[c] = 0;
       served[c] = armed_entry(expected);
       served_history[c].delete();
       served_history[c].push_back(pack_entry(served[c]));
@@ -535,10 +549,13 @@ package fct_ref_pkg;
       end
 
       pending_records[p].push_back(record);
+      contributors[c][p] = 1;
       if (apply_record(predicted[c], record)) begin
         if (pending_done.exists(c))
           fail($sformatf("collective %0d done twice", c));
-        pending_done[c] = done_word(c, predicted[c]);
+        pending_done[c] = done_word(c, predicted[c], 2'd0);
+        closing_candidates[c] = contributors[c];
+        contributors[c] = 0;
         predicted[c].armed = 0;
       end
     endfunction
@@ -549,9 +566,15 @@ package fct_ref_pkg;
         fail($sformatf("done event %016h for collective %0d that is not due", word, c));
         return;
       end
-      if (pending_done[c] !== word)
-        fail($sformatf("done event of collective %0d: expected %016h, seen %016h", c, pending_done[c], word));
+      if (pending_done[c] !== (word & ~CLOSING_PORT_BITS))
+        fail($sformatf("done event of collective %0d: expected %016h outside bits [12:11], seen %016h",
+                       c, pending_done[c], word));
+      if (!closing_candidates[c][word[12:11]])
+        fail($sformatf("done event of collective %0d names closing port %0d, but only ports %b sent its records",
+                       c, word[12:11], closing_candidates[c]));
+      done_ports[c].push_back(int'(word[12:11]));
       pending_done.delete(c);
+      closing_candidates.delete(c);
       armed[c] = 0;
     endfunction
 
@@ -580,6 +603,7 @@ package fct_ref_pkg;
         bit [127:0] expected = pending_collective_beat.pop_front();
         if (beat !== expected)
           fail($sformatf("collective beat: expected %032h, seen %032h", expected, beat));
+        check_done_port(expected[7:0], int'(expected[12:11]));
         return;
       end
       if (beat[127]) begin
@@ -591,6 +615,20 @@ package fct_ref_pkg;
       message_served(int'(beat[65:64]), beat[63:0]);
     endfunction
 
+    // The done event always comes ahead of its collective beat, which carries
+    // the port of the closing message beat.
+    function void check_done_port(bit [7:0] c, int port);
+      int named;
+      if (done_ports[c].size() == 0) begin
+        fail($sformatf("collective beat of collective %0d without a done event ahead of it", c));
+        return;
+      end
+      named = done_ports[c].pop_front();
+      if (named != port)
+        fail($sformatf("done event of collective %0d names closing port %0d, its closing record came from port %0d",
+                       c, named, port));
+    endfunction
+
     function void message_served(int p, bit [63:0] record);
       bit [7:0] c = record[7:0];
       if (pending_records[p].size() == 0) begin
@@ -613,7 +651,7 @@ package fct_ref_pkg;
       if (apply_record(served[c], record)) begin
         served[c].armed = 0;
         count_bin(collective_bins[bin_of(collective_time(served[c]), collective_shift, served[c].saturated)]);
-        pending_collective_beat.push_back(collective_beat(c, served[c]));
+        pending_collective_beat.push_back(collective_beat(c, served[c], p[1:0]));
       end
       served_history[c].push_back(pack_entry(served[c]));
       served_count++;
@@ -625,6 +663,8 @@ package fct_ref_pkg;
       int count = pending_done.size() + pending_collective_beat.size();
       foreach (pending_records[p])
         count += pending_records[p].size();
+      foreach (done_ports[c])
+        count += done_ports[c].size();
       return count;
     endfunction
 
@@ -636,6 +676,10 @@ package fct_ref_pkg;
         fail($sformatf("no done event for collective %0d (expected %016h)", c, pending_done[c]));
       foreach (pending_collective_beat[i])
         fail($sformatf("collective beat %032h never exported", pending_collective_beat[i]));
+      foreach (done_ports[c])
+        foreach (done_ports[c][i])
+          fail($sformatf("done event of collective %0d (closing port %0d) without its collective beat",
+                         c, done_ports[c][i]));
     endfunction
 
     function void check(string message);
diff --git a/tb/fct_tb.sv b/tb/fct_tb.sv
index 2e8f1d5..4a02f99 100644
--- a/tb/fct_tb.sv
+++ b/tb/fct_tb.sv
@@ -143,6 +143,7 @@ module fct_tb;
   longint due_cycle [COLLECTIVES];
   int     latency [COLLECTIVES];
   int     worst_latency = -1;
+  int     closing_port [COLLECTIVES] = '{default: -1};
 
   always @(negedge rst_n) begin
     #0.05;
@@ -265,6 +266,7 @@ module fct_tb;
     int c = done_data[7:0];
     done_events++;
     done_edges.push_back(cycle - 1);
+    closing_port[c] = int'(done_data[12:11]);
     if (model.pending_done.exists(c)) begin
       latency[c] = int'(cycle - due_cycle[c] - 1);
       if (latency[c] > worst_latency)
@@ -736,6 +738,8 @@ module fct_tb;
 
   task automatic run_latency();
     int c = 40;
+    int closer [COLLECTIVES];
+    bit [PORTS-1:0] named = '0;
     power_up();
 
     // each port alone: a one-packet message, a two-packet message whose
@@ -745,6 +749,7 @@ module fct_tb;
       wait_cycles(40);
       stimulus.offer(p, stimulus.packet(3, c, 0, 8, 8));
       wait_quiet(2000, "latency");
+      closer[c] = p;
       c++;
 
       arm(c, 1);
@@ -752,6 +757,7 @@ module fct_tb;
       wait_cycles(60);
       stimulus.offer(p, stimulus.packet(4, c, 0, 4, 8));
       wait_quiet(2000, "latency");
+      closer[c] = p;
       c++;
 
       arm(c, 2);
@@ -760,6 +766,7 @@ module fct_tb;
       stimulus.offer(p, stimulus.packet(6, c, 8, 4, 12));
       stimulus.offer(p, stimulus.packet(6, c, 0, 8, 12));
       wait_quiet(2000, "latency");
+      closer[c] = p;
       c++;
     end
 
@@ -770,9 +777,24 @@ module fct_tb;
     wait_cycles(80);
     stimulus.offer(3, stimulus.packet(7, c, 0, 2, 2));
     wait_quiet(2000, "latency");
+    closer[c] = 3;
 
     for (int k = 40; k <= c; k++)
       $display("collective %0d: done %0d cycles after its last descriptor", k, latency[k]);
+
+    // closing port of every done event
+    for (int k = 40; k <= c; k++) begin
+      $display("collective %0d: closed from port %0d, done event names port %0d", k, closer[k], closing_port[k]);
+      if (closing_port[k] < 0)
+        fail($sformatf("collective %0d closed from port %0d without a done event", k, closer[k]));
+      else if (closing_port[k] != closer[k])
+        fail($sformatf("collective %0d closed from port %0d, done event names port %0d", k, closer[k],
+                       closing_port[k]));
+      else
+        named[closer[k]] = 1;
+    end
+    if (named != '1)
+      fail($sformatf("closing ports named correctly by done events: %b, expected all four", named));
     $display("FIGURE done_latency_cycles %0d", worst_latency);
     if (worst_latency < 0 || worst_latency > 16)
       fail($sformatf("done latency %0d cycles, limit 16", worst_latency));
