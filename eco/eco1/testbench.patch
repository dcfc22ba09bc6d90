--- a/tb/ingress_edge_tb.sv
+++ b/tb/ingress_edge_tb.sv
@@ -949,18 +949,63 @@
     end
   endtask
 
+  // Count the paths of endpoint packets whose destination has two valid paths
+  task automatic report_workload_paths(link_packet packets[$]);
+    longint on_path[2] = '{0, 0};
+    longint ties[2] = '{0, 0};
+    longint by_bit0 = 0;
+    expected_packet expected;
+    logic [63:0] row0;
+    logic [63:0] row1;
+    foreach (packets[i]) begin
+      expected = packets[i].expected;
+      if (expected == null)
+        continue;
+      if (expected.state != ST_DELIVERED || expected.kind != KIND_ENDPOINT)
+        continue;
+      row0 = model.route_row(expected.dest, 0);
+      row1 = model.route_row(expected.dest, 1);
+      if (!row0[15] || !row1[15])
+        continue;
+      if (expected.actual_path < 0) begin
+        fail($sformatf("%s left on port %0d, which does not tell its path", expected.describe(), expected.port));
+        continue;
+      end
+      on_path[expected.actual_path]++;
+      if (expected.actual_path == (expected.flow & 1))
+        by_bit0++;
+      if (expected.rule.substr(0, 13) == "idle flow, tie")
+        ties[expected.actual_path]++;
+    end
+    progress($sformatf("endpoint packets with two valid paths: %0d on path 0, %0d on path 1, %0d on the path of flow ID bit 0",
+                       on_path[0], on_path[1], by_bit0));
+    progress($sformatf("decided on a certain tie: %0d on path 0, %0d on path 1", ties[0], ties[1]));
+    $display("FIGURE workload_path0_packets %0d", on_path[0]);
+    $display("FIGURE workload_path1_packets %0d", on_path[1]);
+    $display("FIGURE workload_tie_packets %0d", ties[0] + ties[1]);
+
+    // Fail when the model was sure of no tie, because the workload would then check none
+    if (ties[0] + ties[1] == 0)
+      fail("no workload packet was decided on a tie that the model could be sure of");
+  endtask
+
   // workload: back-to-back 2-beat packets at full rate, then the latency of each kind
   task automatic test_workload();
     longint worst_keep = 0, worst_push = 0, worst_pop = 0;
     longint first_header;
     longint last_header;
     link_packet packet;
+    link_packet sustained[$];
     load_standard_routes();
     progress("sending back-to-back packets of 65 to 122 bytes");
-    for (int i = 0; i < 1150; i++)
-      send(full_rate_packet());
+    for (int i = 0; i < 1150; i++) begin
+      packet = full_rate_packet();
+      sustained.push_back(packet);
+      send(packet);
+    end
     rate_window("", 2000, 100, first_header, last_header);
     drain("after the sustained window");
+    report_workload_paths(sustained);
 
     progress("latency of each kind into an empty pipeline");
     for (int offset = 0; offset < 4; offset++)
@@ -1630,6 +1675,253 @@
     end
   endtask
 
+  // Ties: path 0 leaves on port 8 and path 1 on port 14, both idle and at full credit
+  localparam int DEST_TIE = 9'h0e5;
+  localparam int DEST_TIE_PATH0 = 9'h1e6;
+  localparam int DEST_TIE_PATH1 = 9'h0e7;
+  localparam int PORT_TIE0 = 8;
+  localparam int PORT_TIE1 = 14;
+  localparam int PORT_BLOCK = 4;
+
+  int tie_checks = 0;
+
+  // Build a row whose entry 0 is not valid but carries a port, so that the credit compare still sees a tie
+  function automatic logic [63:0] invalid_row(int port);
+    logic [63:0] row;
+    row[63:16] = {16'(random.next()), 32'(random.next())};
+    row[15:0] = {1'b0, 11'(random.next()), 4'(port)};
+    return row;
+  endfunction
+
+  // Hold a tie case to one path, by the crossbar port that its packet leaves on
+  task automatic expect_tie_path(link_packet packet, int path, string why);
+    int port;
+    string text;
+    port = path == 0 ? PORT_TIE0 : PORT_TIE1;
+    wait_delivered(packet);
+    tie_checks++;
+    if (state_of(packet) != ST_DELIVERED) begin
+      text = $sformatf("%s was not delivered as one of its paths, expected port %0d (path %0d, %s)", packet.label,
+                       port, path, why);
+      fail(text);
+      $error("%s", text);
+    end else if (packet.expected.port != port || packet.expected.actual_path != path) begin
+      text = $sformatf("%s left on port %0d (path %0d), expected port %0d (path %0d, %s)", packet.expected.describe(),
+                       packet.expected.port, packet.expected.actual_path, port, path, why);
+      fail(text);
+      $error("%s", text);
+    end
+  endtask
+
+  // Wait until both tie ports hold all their credits again
+  task automatic settle_tie_ports();
+    release_port(PORT_TIE0);
+    release_port(PORT_TIE1);
+  endtask
+
+  // A flow in flight keeps its path on a tie: packet A goes by credit to the path that the tie would not give, waits
+  // behind a packet for a port without credit, and packet B of the flow then meets a tie
+  task automatic tie_in_flight(int flow, int other_flow);
+    link_packet blocker;
+    link_packet first;
+    link_packet second;
+    link_packet other;
+    int kept;
+    int short_port;
+    kept = 1 - model.tie_path(flow);
+    short_port = kept == 0 ? PORT_TIE1 : PORT_TIE0;
+    xbar.hold(short_port);
+    send(generator.transit(short_port, 1, 9'h09c, 100));
+    drain($sformatf("taking one credit of port %0d", short_port));
+    congest(PORT_BLOCK, 32);
+    blocker = generator.transit(PORT_BLOCK, 1, 9'h09e, 100);
+    first = generator.endpoint(DEST_TIE, flow, random.range(65, 122));
+    send(blocker);
+    send(first);
+    while (first.expected == null)
+      @(posedge clk_core);
+    cycles(2 * DECISION_MAX);
+
+    release_port(short_port);
+    second = generator.endpoint(DEST_TIE, flow, random.range(65, 122));
+    other = generator.endpoint(DEST_TIE, other_flow, random.range(65, 122));
+    other.gap_before = 4;
+    send(second);
+    send(other);
+    while (other.expected == null)
+      @(posedge clk_core);
+    cycles(2 * DECISION_MAX);
+    release_port(PORT_BLOCK);
+
+    expect_tie_path(first, kept, $sformatf("port %0d is one credit short", short_port));
+    expect_tie_path(second, kept, $sformatf("tie, but flow %0d is in flight on path %0d", flow, kept));
+    expect_tie_path(other, model.tie_path(other_flow), $sformatf("idle flow %0d, tie", other_flow));
+    drain($sformatf("after the tie of flow %0d in flight", flow));
+    settle_tie_ports();
+  endtask
+
+  // A FLOW write makes the flow in flight on the path that the tie would not give, and a tie header of the flow
+  // is taken at each offset from the edge C that captures the write. The entry read afterwards tells the order.
+  // The first offset whose header comes after the write has its header in the next slot of the bank, which takes
+  // the write's entry from the bypass.
+  task automatic tie_after_flow_write();
+    register_access access;
+    link_packet packet;
+    logic [31:0] written;
+    logic [31:0] data;
+    int flow;
+    int written_path;
+    int path;
+    int first_after;
+    int last_before;
+    bit after;
+    longint delta;
+    string order;
+    string why;
+    first_after = 99;
+    last_before = -99;
+    for (int offset = -3; offset <= 12; offset++) begin
+      flow = 9'h0b3 + offset;
+      written_path = 1 - model.tie_path(flow);
+      written = {1'b1, 1'(written_path), 6'd0, 24'(model.packets_high + 4096)};
+      packet = generator.endpoint(DEST_TIE, flow, random.range(65, 122));
+      access = make_access(1, flow_address(flow), written);
+      reg_queue.push_back(access);
+      while (reg_current != access || reg_state != REG_WAIT)
+        @(posedge clk_core);
+      wait_before(access.issue_cycle + offset);
+      send(packet);
+      while (!access.done)
+        @(posedge clk_core);
+      if (!access.acked)
+        fail($sformatf("%s was cut without an acknowledge", access.describe()));
+      wait_delivered(packet);
+      if (state_of(packet) != ST_DELIVERED) begin
+        expect_tie_path(packet, written_path, "FLOW write and tie header");
+        continue;
+      end
+      read_register(flow_address(flow), data);
+      after = data === {1'b0, 1'(written_path), 6'd0, 24'(packet.expected.seq_low)};
+      if (!after && data !== written) begin
+        fail($sformatf("FLOW[%0d] reads 0x%08x after a write of 0x%08x and header sequence %0d, neither order", flow,
+                       data, written, packet.expected.seq_low));
+        $error("FLOW[%0d] reads 0x%08x, neither order of the write and the header", flow, data);
+        continue;
+      end
+      path = model.tie_path(flow);
+      order = "before";
+      why = "idle flow, tie";
+      if (after) begin
+        path = written_path;
+        order = "after";
+        why = "the written entry is in flight";
+      end
+      delta = packet.accept_cycle - access.issue_cycle;
+      progress($sformatf("FLOW[%0d] written with path %0d, captured at cycle %0d; tie header taken at C%s%0d comes %s the write",
+                         flow, written_path, access.issue_cycle, delta < 0 ? "-" : "+", delta < 0 ? -delta : delta,
+                         order));
+      expect_tie_path(packet, path, why);
+      if (after && offset < first_after)
+        first_after = offset;
+      if (!after)
+        last_before = offset;
+      settle_tie_ports();
+    end
+    if (first_after == 99 || last_before == -99 || last_before > first_after) begin
+      fail($sformatf("the tie headers did not fall first before and then after the FLOW writes (last before at offset %0d, first after at %0d)",
+                     last_before, first_after));
+      $error("FLOW writes and tie headers out of order");
+    end
+  endtask
+
+  task automatic tie_cases();
+    link_packet packet;
+    link_packet first;
+    link_packet second;
+    int parity_flows[8] = '{9'h080, 9'h081, 9'h082, 9'h083, 9'h0fd, 9'h0fe, 9'h100, 9'h1ff};
+    int flow;
+    int kept;
+    if (model.ties_release13)
+      progress("ties take path 0, as in release 1.3");
+    else
+      progress("ties take the path of flow ID bit 0");
+    load_route(DEST_TIE, 0, generator.route_to(PORT_TIE0, 2));
+    load_route(DEST_TIE, 1, generator.route_to(PORT_TIE1, 3));
+    load_route(DEST_TIE_PATH0, 0, generator.route_to(PORT_TIE0, 3));
+    load_route(DEST_TIE_PATH0, 1, invalid_row(PORT_TIE1));
+    load_route(DEST_TIE_PATH1, 0, invalid_row(PORT_TIE0));
+    load_route(DEST_TIE_PATH1, 1, generator.route_to(PORT_TIE1, 2));
+    settle_tie_ports();
+
+    progress("idle flows of both parities, ports 8 and 14 at full credit");
+    foreach (parity_flows[i]) begin
+      packet = generator.endpoint(DEST_TIE, parity_flows[i], random.range(65, 122));
+      send(packet);
+      expect_tie_path(packet, model.tie_path(parity_flows[i]), $sformatf("idle flow %0d, tie", parity_flows[i]));
+      settle_tie_ports();
+    end
+
+    // The first packet commits its beat only after the second has decided, so both see the tie
+    progress("ties of two flows in consecutive header slots");
+    for (int trial = 0; trial < 4; trial++) begin
+      flow = 9'h088 + 2 * trial + trial % 2;
+      first = generator.endpoint(DEST_TIE, flow, random.range(65, 122));
+      first.gap_before = trial;
+      second = generator.endpoint(DEST_TIE, flow ^ 1, random.range(65, 122));
+      send(first);
+      send(second);
+      expect_tie_path(first, model.tie_path(flow), $sformatf("idle flow %0d, tie", flow));
+      expect_tie_path(second, model.tie_path(flow ^ 1), $sformatf("idle flow %0d, tie in the next slot", flow ^ 1));
+      if (second.accept_cycle != first.accept_cycle + 2)
+        fail($sformatf("the tie headers of flows %0d and %0d were taken at cycles %0d and %0d, not back to back",
+                       flow, flow ^ 1, first.accept_cycle, second.accept_cycle));
+      settle_tie_ports();
+    end
+
+    progress("ties with one path not valid: the valid path is taken whatever bit 0 gives");
+    for (int i = 0; i < 4; i++) begin
+      packet = generator.endpoint(DEST_TIE_PATH0, 9'h090 + i, random.range(65, 122));
+      send(packet);
+      expect_tie_path(packet, 0, "path 1 not valid");
+      settle_tie_ports();
+      packet = generator.endpoint(DEST_TIE_PATH1, 9'h094 + i, random.range(65, 122));
+      send(packet);
+      expect_tie_path(packet, 1, "path 0 not valid");
+      settle_tie_ports();
+    end
+
+    progress("ties of flows in flight on the path that the tie would not give");
+    tie_in_flight(9'h099, 9'h09b);
+    tie_in_flight(9'h098, 9'h09a);
+
+    // The second header of each pair sees the first's selection only through the bypass
+    progress("a tie in the header slot right after a selection of the flow");
+    for (int trial = 0; trial < 4; trial++) begin
+      flow = 9'h0a0 + trial;
+      kept = 1 - model.tie_path(flow);
+      first = generator.endpoint(kept == 0 ? DEST_TIE_PATH0 : DEST_TIE_PATH1, flow, random.range(65, 122));
+      first.gap_before = trial;
+      second = generator.endpoint(DEST_TIE, flow, random.range(65, 122));
+      send(first);
+      send(second);
+      expect_tie_path(first, kept, "its only valid path");
+      expect_tie_path(second, kept, $sformatf("tie, but flow %0d is in flight on path %0d from the slot before", flow,
+                                              kept));
+      if (second.accept_cycle != first.accept_cycle + 2)
+        fail($sformatf("the two headers of flow %0d were taken at cycles %0d and %0d, not back to back", flow,
+                       first.accept_cycle, second.accept_cycle));
+      settle_tie_ports();
+      packet = generator.endpoint(DEST_TIE, flow + 4, random.range(65, 122));
+      send(packet);
+      expect_tie_path(packet, model.tie_path(flow + 4), $sformatf("idle flow %0d, tie", flow + 4));
+      settle_tie_ports();
+    end
+
+    progress("a tie in the header slots around a FLOW write of the flow");
+    tie_after_flow_write();
+    progress($sformatf("%0d tie paths checked", tie_checks));
+  endtask
+
   task automatic test_flows();
     link_packet packets[$];
     link_packet packet;
@@ -1656,7 +1948,7 @@
       expect_path(packet, 1, "port 3 has more credit");
       packet = generator.endpoint(DEST_C, 30 + f, 100);
       send(packet);
-      expect_path(packet, 0, "tie on one port");
+      expect_path(packet, model.tie_path(30 + f), "tie on one port");
     end
     cycles(40);
     for (int f = 0; f < 3; f++) begin
@@ -1731,8 +2023,8 @@
     expect_count(71, "flow 71 in mid-traffic", count);
     expect_register(flow_address(70), {1'b1, 1'b0, 6'd0, 24'(packets[69].expected.seq_low)}, 32'hffff_ffff,
                "flow 70 in flight");
-    expect_register(flow_address(71), {1'b1, 1'b0, 6'd0, 24'(packets[74].expected.seq_low)}, 32'hffff_ffff,
-               "flow 71 in flight");
+    expect_register(flow_address(71), {1'b1, 1'(model.tie_path(71)), 6'd0, 24'(packets[74].expected.seq_low)},
+                    32'hffff_ffff, "flow 71 in flight");
     expect_count(70, "flow 70 in mid-traffic", count);
     xbar.drain(6, 0, 0);
     drain("after the bursts");
@@ -1761,6 +2053,9 @@
     bypass_pairs();
     check_counters("after the bypass pairs");
 
+    tie_cases();
+    check_counters("after the ties");
+
     test_flow_counts();
     check_counters("after flows");
   endtask
