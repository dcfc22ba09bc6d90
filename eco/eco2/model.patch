--- a/tb/ingress_model.sv
+++ b/tb/ingress_model.sv
@@ -34,6 +34,9 @@
 
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
 
+  // ADAPTIVE_OFF as the model knows it: 0, 1, or either where a cut write may have taken effect
+  localparam int ADAPTIVE_EITHER = 2;
+
   // The switch's root divider: R counts 0 to 3 with bench cycle c, the cycle that begins at clk_core edge c
   function automatic int root_phase(longint c);
     return int'(c % 4);
@@ -279,6 +282,9 @@
     int credit_estimate[16];
     longint port_last_beat[16];
     bit ties_release13;
+    int adaptive_value[$];
+    longint adaptive_edge[$];
+    bit adaptive_reset[$];
     int next_id;
     bit check_global_order;
     longint slot_free;
@@ -297,6 +303,7 @@
     longint rule_tie;
     longint rule_single;
     longint rule_free;
+    longint rule_adaptive_off;
 
     function new();
       string ties;
@@ -318,6 +325,9 @@
         $display("[0] ties in path selection: path 0, as in release 1.3");
       else
         $display("[0] ties in path selection: the path of flow ID bit 0, as in ECO 1");
+      adaptive_value.push_back(0);
+      adaptive_edge.push_back(-NEVER);
+      adaptive_reset.push_back(0);
       clear_tables(0);
       clear_counters();
     endfunction
@@ -437,6 +447,54 @@
       end
     endfunction
 
+    // STATUS bit 4 changes at a clk_core edge and stands from the cycle that begins there. Only the register port
+    // reset clears it, so a core reset leaves the history as it is. At one edge the reset's clear wins over a write,
+    // so a write is placed ahead of a clear at its own edge whichever of the two the bench reports first.
+    function void adaptive_change(int value, longint from, bit port_reset);
+      int at = adaptive_edge.size();
+      while (at > 1 && (adaptive_edge[at - 1] > from
+                        || (!port_reset && adaptive_reset[at - 1] && adaptive_edge[at - 1] == from)))
+        at--;
+      adaptive_value.insert(at, value);
+      adaptive_edge.insert(at, from);
+      adaptive_reset.insert(at, port_reset);
+    endfunction
+
+    // A write takes effect at the edge that raises reg_ack, C + 4
+    function void adaptive_write(bit value, longint ack_edge);
+      adaptive_change(int'(value), ack_edge, 0);
+    endfunction
+
+    // A write cut by a core reset may have taken effect at C + 4
+    function void adaptive_cut(longint from);
+      adaptive_change(ADAPTIVE_EITHER, from, 0);
+    endfunction
+
+    // The register port reset clears the bit at the clk_div4 edge after the one that first samples it low
+    function void adaptive_clear(longint from);
+      adaptive_change(0, from, 1);
+    endfunction
+
+    // Values seen by a cycle that ends at an edge from first_end to last_end: bit 0 for 0, bit 1 for 1
+    function bit [1:0] adaptive_seen(longint first_end, longint last_end);
+      bit [1:0] seen = 0;
+      longint next_edge;
+      for (int i = 0; i < adaptive_value.size(); i++) begin
+        next_edge = i + 1 < adaptive_value.size() ? adaptive_edge[i + 1] : NEVER;
+
+        // skip a write that a clear at its own edge replaced
+        if (next_edge == adaptive_edge[i])
+          continue;
+        if (adaptive_edge[i] <= last_end - 1 && next_edge > first_end - 1) begin
+          if (adaptive_value[i] == ADAPTIVE_EITHER)
+            seen = 2'b11;
+          else
+            seen[adaptive_value[i]] = 1;
+        end
+      end
+      return seen;
+    endfunction
+
     // Path that a tie gives a flow
     function int tie_path(int flow);
       if (ties_release13)
@@ -608,10 +666,8 @@
       bit known;
       bit fresh;
       bit idle = 0;
-      int port0;
-      int port1;
-      longint low0, high0, low1, high1;
-      longint credits;
+      bit [1:0] seen;
+      bit [1:0] adaptive;
       rule = "any valid path";
       if (valid != 2'b11) begin
         rule = "one valid path";
@@ -642,6 +698,30 @@
       if (!idle)
         return valid;
 
+      // With ADAPTIVE_OFF a new flow takes its valid path 0 without the compare or the tie rule
+      seen = adaptive_seen(packet.decision_edge, packet.decision_last);
+      if (seen == 2'b10) begin
+        rule = "idle flow, adaptive selection off";
+        return 2'b01;
+      end
+      adaptive = credit_paths(packet, row0, row1, first_out, rule);
+      if (seen[1]) begin
+        rule = "any path, ADAPTIVE_OFF changes around the decision";
+        return adaptive | 2'b01;
+      end
+      return adaptive;
+    endfunction
+
+    // Paths that adaptive selection allows an idle flow with both paths valid
+    function bit [1:0] credit_paths(expected_packet packet, logic [63:0] row0, logic [63:0] row1, longint first_out,
+                                    output string rule);
+      bit [1:0] valid = 2'b11;
+      int port0;
+      int port1;
+      longint low0, high0, low1, high1;
+      longint credits;
+      rule = "any valid path";
+
       // choose by credit when the difference is clear
       port0 = int'(row0[3:0]);
       port1 = int'(row1[3:0]);
@@ -792,6 +872,8 @@
     function void count_rule(string rule);
       if (rule.substr(0, 5) == "flow i")
         rule_in_flight++;
+      else if (rule.substr(0, 18) == "idle flow, adaptive")
+        rule_adaptive_off++;
       else if (rule.substr(0, 13) == "idle flow, tie")
         rule_tie++;
       else if (rule.substr(0, 9) == "idle flow,")
@@ -803,8 +885,8 @@
     endfunction
 
     function string rule_summary();
-      return $sformatf("%0d kept by a flow in flight, %0d by credit, %0d by a tie, %0d with one valid path, %0d free",
-                       rule_in_flight, rule_credit, rule_tie, rule_single, rule_free);
+      return $sformatf("%0d kept by a flow in flight, %0d by credit, %0d by a tie, %0d by ADAPTIVE_OFF, %0d with one valid path, %0d free",
+                       rule_in_flight, rule_credit, rule_tie, rule_adaptive_off, rule_single, rule_free);
     endfunction
 
     function void resolve_drop(expected_packet packet);
