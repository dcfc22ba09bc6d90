--- a/tb/ingress_model.sv
+++ b/tb/ingress_model.sv
@@ -25,6 +25,13 @@
   // the beat being committed, so only a larger difference decides a path.
   localparam int CREDIT_MARGIN = 6;
 
+  // A tie is certain only when neither port sees a beat or a credit from 8 cycles before the earliest decision to 6
+  // cycles after the latest. The bench sees the first crossbar beat of a packet 6 cycles after its decision at the
+  // earliest, which bounds the latest decision, and the packet's own beats stay out of the window.
+  localparam int TIE_BEFORE = 8;
+  localparam int TIE_AFTER = 6;
+  localparam int DECISION_TO_BEAT = 6;
+
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
 
   // The switch's root divider: R counts 0 to 3 with bench cycle c, the cycle that begins at clk_core edge c
@@ -270,6 +277,8 @@
     longint flow_write_until[512];
     longint credit_history[$];
     int credit_estimate[16];
+    longint port_last_beat[16];
+    bit ties_release13;
     int next_id;
     bit check_global_order;
     longint slot_free;
@@ -290,9 +299,25 @@
     longint rule_free;
 
     function new();
+      string ties;
       next_id = 0;
       check_global_order = 1;
       slot_free = 0;
+      foreach (port_last_beat[p])
+        port_last_beat[p] = -NEVER;
+
+      // Release 1.3 took path 0 on every tie, which +ties=release13 selects for comparison runs
+      ties_release13 = 0;
+      if ($value$plusargs("ties=%s", ties)) begin
+        if (ties == "release13")
+          ties_release13 = 1;
+        else
+          fail($sformatf("+ties=%s is not a known tie rule, only release13 is", ties));
+      end
+      if (ties_release13)
+        $display("[0] ties in path selection: path 0, as in release 1.3");
+      else
+        $display("[0] ties in path selection: the path of flow ID bit 0, as in ECO 1");
       clear_tables(0);
       clear_counters();
     endfunction
@@ -412,6 +437,36 @@
       end
     endfunction
 
+    // Path that a tie gives a flow
+    function int tie_path(int flow);
+      if (ties_release13)
+        return 0;
+      return flow & 1;
+    endfunction
+
+    // Both first-hop counters certainly equal at the decision: no beat and no credit on either port around it
+    function bit certain_tie(expected_packet packet, int port0, int port1, longint first_out, output longint credits);
+      longint window_start = packet.decision_edge - TIE_BEFORE;
+      longint window_end = packet.decision_last;
+      longint low0, high0, low1, high1;
+      credits = -1;
+      if (window_end > first_out - DECISION_TO_BEAT)
+        window_end = first_out - DECISION_TO_BEAT;
+      window_end += TIE_AFTER;
+      if (window_end >= first_out)
+        window_end = first_out - 1;
+      if (window_start < 0 || window_end < window_start || (window_end * 16 + 15) >= credit_history.size())
+        return 0;
+      if (port_last_beat[port0] >= window_start || port_last_beat[port1] >= window_start)
+        return 0;
+      credit_range(port0, window_start, window_end, low0, high0);
+      credit_range(port1, window_start, window_end, low1, high1);
+      if (low0 != high0 || low1 != high1 || low0 != low1)
+        return 0;
+      credits = low0;
+      return 1;
+    endfunction
+
     // Route rows that a packet's lookup can see
     function void lookup_rows(expected_packet packet, output bit any_valid, output bit any_invalid);
       longint first_cycle = packet.accept_cycle;
@@ -546,7 +601,8 @@
     endfunction
 
     // Paths allowed for an endpoint packet under one pair of route rows: bit 0 for path 0, bit 1 for path 1
-    function bit [1:0] allowed_paths(expected_packet packet, logic [63:0] row0, logic [63:0] row1, output string rule);
+    function bit [1:0] allowed_paths(expected_packet packet, logic [63:0] row0, logic [63:0] row1, longint first_out,
+                                     output string rule);
       bit [1:0] valid = {row1[15], row0[15]};
       expected_packet earlier;
       bit known;
@@ -555,6 +611,7 @@
       int port0;
       int port1;
       longint low0, high0, low1, high1;
+      longint credits;
       rule = "any valid path";
       if (valid != 2'b11) begin
         rule = "one valid path";
@@ -590,7 +647,11 @@
       port1 = int'(row1[3:0]);
       if (port0 == port1) begin
         rule = "idle flow, tie on one port";
-        return 2'b01;
+        return 2'b01 << tie_path(packet.flow);
+      end
+      if (certain_tie(packet, port0, port1, first_out, credits)) begin
+        rule = $sformatf("idle flow, tie at %0d credits on ports %0d and %0d", credits, port0, port1);
+        return 2'b01 << tie_path(packet.flow);
       end
       credit_range(port0, packet.accept_cycle, packet.decision_last, low0, high0);
       credit_range(port1, packet.accept_cycle, packet.decision_last, low1, high1);
@@ -608,8 +669,8 @@
     endfunction
 
     // Does an output packet match this expected one?
-    function bit packet_matches(expected_packet packet, byte unsigned data[$], int port, output int path,
-                         output string rule);
+    function bit packet_matches(expected_packet packet, byte unsigned data[$], int port, longint first_out,
+                                output int path, output string rule);
       byte_queue_t expected;
       bit [1:0] allowed;
       bit found = 0;
@@ -622,7 +683,7 @@
       end
       foreach (packet.path0_rows[i])
         foreach (packet.path1_rows[j]) begin
-          allowed = allowed_paths(packet, packet.path0_rows[i], packet.path1_rows[j], rule);
+          allowed = allowed_paths(packet, packet.path0_rows[i], packet.path1_rows[j], first_out, rule);
           for (int p = 0; p < 2; p++) begin
             row = p == 0 ? packet.path0_rows[i] : packet.path1_rows[j];
             if (!allowed[p] || !row[15])
@@ -676,7 +737,7 @@
       for (int i = 0; i < pending.size(); i++) begin
         if (pending[i].state != ST_PENDING || pending[i].flow != flow)
           continue;
-        if (packet_matches(pending[i], data, port, path, rule)) begin
+        if (packet_matches(pending[i], data, port, first_cycle, path, rule)) begin
           found = pending[i];
           index = i;
           break;
@@ -689,9 +750,11 @@
                        first_cycle, port, bytes_text(data, 24), data.size(), pending[i].describe(), flow,
                        expected_text(pending[i])));
         pending[i].state = ST_DROPPED;
+        port_last_beat[port] = last_cycle;
         cleanup();
         return null;
       end
+      port_last_beat[port] = last_cycle;
       if (found == null) begin
         fail($sformatf("crossbar packet at cycle %0d on port %0d, flow %0d, bytes %s (length %0d) was never sent or came twice",
                        first_cycle, port, flow, bytes_text(data, 24), data.size()));
@@ -729,7 +792,7 @@
     function void count_rule(string rule);
       if (rule.substr(0, 5) == "flow i")
         rule_in_flight++;
-      else if (rule.substr(0, 15) == "idle flow, tie o")
+      else if (rule.substr(0, 13) == "idle flow, tie")
         rule_tie++;
       else if (rule.substr(0, 9) == "idle flow,")
         rule_credit++;
@@ -786,6 +849,7 @@
           continue;
         pending[i].state = ST_LINK_DROPPED;
         pending[i].port = port;
+        port_last_beat[port] = cycle;
         pending[i].last_out_cycle = cycle;
         pending[i].actual_path = cut_path(pending[i], port);
         if (pending[i].may_drop)
