--- a/tb/ingress_edge_tb.sv
+++ b/tb/ingress_edge_tb.sv
@@ -72,6 +72,7 @@
 
   // bench state
   string test_name = "workload";
+  string then_name = "";
   int seed = 1;
   longint cycle = 0;
   longint cycle_limit = 20000;
@@ -144,6 +145,8 @@
   int reg_state = 0;
   int reg_hold_left = 0;
   longint reg_grace_until = -1;
+  longint reg_port_entry = -1;
+  bit reg_start_in_port_reset = 0;
   int reg_latency_max = 0;
 
   localparam int REG_IDLE = 0;
@@ -276,18 +279,26 @@
       model.flow_write_started(int'(access.address[8:0]), access.issue_cycle);
   endfunction
 
-  function automatic void reg_finished(register_access access, bit acked);
+  function automatic void reg_finished(register_access access, bit acked, longint cut_cycle = -1);
     int dest = int'(access.address[10:2]);
     int path = int'(access.address[1]);
     if (!access.write)
       return;
+    if (access.address == REG_STATUS) begin
+      if (acked)
+        model.adaptive_write(access.data[4], access.ack_cycle);
+      else
+        model.adaptive_cut(access.issue_cycle + 4);
+      return;
+    end
     if (access.address < 16'h0800 && access.address[0]) begin
       if (acked)
         model.route_write_settled(dest, path, access.ack_cycle);
       else
         model.routes[dest * 2 + path].unsure();
     end else if (is_flow_address(access.address)) begin
-      model.flow_write_settled(int'(access.address[8:0]), acked ? access.ack_cycle : cycle);
+      model.flow_write_settled(int'(access.address[8:0]),
+                               acked ? access.ack_cycle : cut_cycle >= 0 ? cut_cycle : cycle);
     end
   endfunction
 
@@ -301,16 +312,21 @@
   function automatic void reg_check(register_access access);
     logic [15:0] address = access.address;
     logic [31:0] data = access.read_data;
+    logic [31:0] mask = access.expect_mask;
     logic [63:0] row;
+    bit [1:0] adaptive;
     if (access.write) begin
       if (data != 0)
         fail($sformatf("%s acknowledged with reg_rdata 0x%08x instead of 0", access.describe(), data));
       return;
     end
-    if (access.check && ((data ^ access.expect_value) & access.expect_mask) != 0)
+
+    // Writes to STATUS set bit 4 from release 1.8 on, so the model gives that bit of every STATUS read
+    if (address == REG_STATUS)
+      mask[4] = 1'b0;
+    if (access.check && ((data ^ access.expect_value) & mask) != 0)
       fail($sformatf("%s%s returned 0x%08x, expected 0x%08x under mask 0x%08x", access.describe(),
-                     access.label == "" ? "" : {" (", access.label, ")"}, data, access.expect_value,
-                     access.expect_mask));
+                     access.label == "" ? "" : {" (", access.label, ")"}, data, access.expect_value, mask));
     if (address < 16'h0800) begin
       route_history history = model.routes[int'(address[10:1])];
       if (!history.pending() && history.settled[history.settled.size() - 1] != NEVER - 1) begin
@@ -323,8 +339,12 @@
     end else if (address == REG_STATUS) begin
       if (!data[0])
         fail($sformatf("STATUS read 0x%08x at cycle %0d shows the tables not ready", data, access.ack_cycle));
-      if (data[31:4] != 0)
+      if (data[31:5] != 0)
         fail($sformatf("STATUS read 0x%08x has unused bits set", data));
+      adaptive = model.adaptive_seen(access.issue_cycle + 1, access.ack_cycle);
+      if (adaptive != 2'b11 && data[4] !== adaptive[1])
+        fail($sformatf("STATUS read 0x%08x acknowledged at cycle %0d shows ADAPTIVE_OFF %b, the model holds %b", data,
+                       access.ack_cycle, data[4], adaptive[1]));
       if (data[3] && !strobe_disturbed)
         fail($sformatf("STATUS read 0x%08x shows a phase_zero disagreement, but the strobe has kept to the root", data));
     end else if (address > REG_STATUS && address <= REG_SEQ_RETIRE) begin
@@ -350,7 +370,11 @@
   function automatic void register_sample();
     int limit;
     if (reg_ack === 1'b1) begin
-      if (reg_state == REG_WAIT && reg_current != null && cycle <= reg_grace_until && !reg_current.held_through) begin
+      if (reg_state == REG_WAIT && reg_current != null && cycle == reg_port_entry && !reg_current.held_through) begin
+        $display("[%0d] reg_ack of %s rose at the edge at which the register port enters reset", cycle,
+                 reg_current.describe());
+      end else if (reg_state == REG_WAIT && reg_current != null && cycle <= reg_grace_until &&
+                   !reg_current.held_through) begin
         $display("[%0d] reg_ack of %s rose before the reset reached the register port", cycle,
                  reg_current.describe());
       end
@@ -388,6 +412,11 @@
       reg_state = REG_IDLE;
     end
 
+    // drop an access that the register port reset caught without an acknowledge
+    if (reg_port_entry >= 0 && cycle >= reg_port_entry && reg_state == REG_WAIT && waiting_access())
+      if (!reg_current.held_through)
+        register_port_drop();
+
     // time out an access
     if (reg_state == REG_WAIT && waiting_access() && rst_div4_n && !core_in_reset) begin
       limit = reg_current.bound;
@@ -400,8 +429,9 @@
 
   // Start the next access once reg_req has been seen low
   function automatic void register_start();
-    bit in_reset = !rst_div4_n || !rst_core_n || core_in_reset;
+    bit in_reset = (!rst_div4_n && !reg_start_in_port_reset) || !rst_core_n || core_in_reset;
     if (reg_state == REG_IDLE && (!in_reset || (reg_hold_through_reset && rst_core_n)) && reg_queue.size() > 0) begin
+      reg_start_in_port_reset = 0;
       reg_current = reg_queue.pop_front();
       reg_current.held_through = in_reset;
       reg_req = 1;
@@ -435,6 +465,46 @@
     reg_state = REG_LOW;
   endfunction
 
+  // Accesses whose acknowledge rises exactly at C + 1 outside a core reset
+  function automatic bit one_cycle_access(register_access access);
+    if (access.address < 16'h0800 || is_flow_address(access.address))
+      return 0;
+    if (is_count_address(access.address) && !access.write)
+      return 0;
+    return !core_in_reset && clear_end_cycle < access.issue_cycle;
+  endfunction
+
+  // The register port reset keeps the access in progress until the edge at which the domain enters reset, because
+  // an acknowledge that rises there or before stands. The request is dropped at that edge if none has risen.
+  function automatic void register_port_reset(longint entry);
+    reg_grace_until = entry;
+    reg_port_entry = entry;
+    if (reg_hold_through_reset && reg_state == REG_WAIT && waiting_access()) begin
+      reg_current.held_through = 1;
+      return;
+    end
+    if (reg_state == REG_HOLD) begin
+      reg_req = 0;
+      reg_state = REG_LOW;
+    end
+  endfunction
+
+  // Drop the access at the entry edge. A dropped STATUS write leaves the bit alone, because the bit is written only
+  // with the acknowledge.
+  function automatic void register_port_drop();
+    if (one_cycle_access(reg_current) && reg_current.issue_cycle + 4 <= reg_port_entry)
+      fail($sformatf("%s captured at cycle %0d got no acknowledge at %0d, at or before the edge at which the register port enters reset (%0d)",
+                     reg_current.describe(), reg_current.issue_cycle, reg_current.issue_cycle + 4, reg_port_entry));
+    $display("[%0d] %s captured at cycle %0d dropped by the register port reset (entered at %0d)", cycle,
+             reg_current.describe(), reg_current.issue_cycle, reg_port_entry);
+    reg_current.aborted = 1;
+    reg_current.done = 1;
+    if (reg_current.address != REG_STATUS)
+      reg_finished(reg_current, 0, div4_reset_cycle);
+    reg_req = 0;
+    reg_state = REG_LOW;
+  endfunction
+
   // First clk_div4 edge at or after a cycle
   function automatic longint next_div4_edge(longint from);
     longint c = from;
@@ -652,10 +722,12 @@
         reg_phase_deadline = -1;
         if (phase_known()) begin
           $display("[%0d] register port reset asserted", cycle);
-          register_abort(cycle + 8);
+          register_port_reset(cycle + 8);
         end
+        model.adaptive_clear(cycle + 8);
       end else begin
         div4_release_cycle = cycle;
+        reg_port_entry = -1;
         if (reg_state == REG_WAIT && waiting_access())
           if (reg_current.held_through)
             reg_current.issue_cycle = cycle + 8;
@@ -941,7 +1013,7 @@
     $display("FIGURE %singress_beats_per_kcycle %0d", prefix, beats);
     $display("FIGURE %sheaders_per_kcycle %0d", prefix, headers);
     $display("FIGURE %sxbar_beats_per_kcycle %0d", prefix, xbar_beats);
-    if (prefix == "") begin
+    if (prefix == "" || prefix == "adaptive_off_") begin
       if (beats < 1000)
         fail($sformatf("workload takes %0d beats per 1000 cycles, below 1000", beats));
       if (headers < 500)
@@ -3229,6 +3301,705 @@
     check_counters("after bursts");
   endtask
 
+  // adaptive: STATUS bit 4 (ADAPTIVE_OFF) written and read back, path selection under it, the edge from which
+  // headers see a write or the register port reset, and the bit through each reset
+  localparam int DEST_FEW0 = 9'h0f5;
+  localparam int DEST_FEW1 = 9'h1f6;
+  localparam int DEST_EVEN = 9'h0f7;
+  localparam int DEST_SAME = 9'h1f8;
+  localparam int DEST_ONLY0 = 9'h0f9;
+  localparam int DEST_ONLY1 = 9'h1fa;
+  localparam int DEST_NONE = 9'h0fb;
+  localparam int PORT_FEW = 2;
+  localparam int PORT_MANY = 3;
+  localparam int PORT_EVEN0 = 5;
+  localparam int PORT_EVEN1 = 6;
+  localparam int PORT_SAME = 9;
+  localparam int FEW_CREDITS = 8;
+
+  int adaptive_next_flow = 9'h100;
+  int adaptive_checks = 0;
+
+  // A flow not yet used in the test, with the wanted ID bit 0
+  function automatic int new_flow(int parity);
+    if ((adaptive_next_flow & 1) != parity)
+      adaptive_next_flow++;
+    if (adaptive_next_flow > 9'h1ff)
+      adaptive_next_flow = 9'h100 + parity;
+    adaptive_next_flow++;
+    return adaptive_next_flow - 1;
+  endfunction
+
+  task automatic load_adaptive_routes();
+    load_route(DEST_FEW0, 0, generator.route_to(PORT_FEW, 2));
+    load_route(DEST_FEW0, 1, generator.route_to(PORT_MANY, 3));
+    load_route(DEST_FEW1, 0, generator.route_to(PORT_MANY, 1));
+    load_route(DEST_FEW1, 1, generator.route_to(PORT_FEW, 4));
+    load_route(DEST_EVEN, 0, generator.route_to(PORT_EVEN0, 3));
+    load_route(DEST_EVEN, 1, generator.route_to(PORT_EVEN1, 2));
+    load_route(DEST_SAME, 0, generator.route_to(PORT_SAME, 2));
+    load_route(DEST_SAME, 1, generator.route_to(PORT_SAME, 3));
+    load_route(DEST_ONLY0, 0, generator.route_to(PORT_EVEN0, 2));
+    load_route(DEST_ONLY0, 1, invalid_row(PORT_EVEN1));
+    load_route(DEST_ONLY1, 0, invalid_row(PORT_EVEN0));
+    load_route(DEST_ONLY1, 1, generator.route_to(PORT_EVEN1, 3));
+    load_route(DEST_NONE, 0, invalid_row(PORT_MANY));
+    load_route(DEST_NONE, 1, invalid_row(PORT_FEW));
+  endtask
+
+  // Read STATUS and hold it to one value, with k = 1
+  task automatic expect_status(logic [31:0] value, string label);
+    register_access access;
+    access = make_access(0, REG_STATUS, 0);
+    access.label = label;
+    run(access);
+    if (!access.acked)
+      fail($sformatf("STATUS read (%s) got no acknowledge", label));
+    else if (access.read_data !== value)
+      fail($sformatf("STATUS reads 0x%08x (%s), expected 0x%08x", access.read_data, label, value));
+    else if (access.latency() != 1)
+      fail($sformatf("STATUS read (%s) is acknowledged after %0d clk_div4 cycles, k is 1", label, access.latency()));
+  endtask
+
+  task automatic write_status(logic [31:0] value);
+    register_access access;
+    access = make_access(1, REG_STATUS, value);
+    run(access);
+    if (!access.acked)
+      fail($sformatf("%s was cut without an acknowledge", access.describe()));
+    else if (access.latency() != 1)
+      fail($sformatf("%s is acknowledged after %0d clk_div4 cycles, k is 1", access.describe(), access.latency()));
+  endtask
+
+  // Hold an endpoint packet to a path, by the port that it leaves on
+  task automatic expect_adaptive_path(link_packet packet, int path, string why);
+    int port;
+    logic [63:0] row;
+    wait_delivered(packet, 4000);
+    adaptive_checks++;
+    if (state_of(packet) != ST_DELIVERED) begin
+      fail($sformatf("%s was not delivered on one of its paths, expected path %0d (%s)", packet.label, path, why));
+      return;
+    end
+    row = model.route_row(packet.expected.dest, path);
+    port = int'(row[3:0]);
+    if (packet.expected.actual_path != path || packet.expected.port != port)
+      fail($sformatf("%s left on port %0d (path %0d), expected port %0d (path %0d, %s)", packet.expected.describe(),
+                     packet.expected.port, packet.expected.actual_path, port, path, why));
+  endtask
+
+  task automatic settle_adaptive_ports();
+    release_port(PORT_FEW);
+    release_port(PORT_MANY);
+    release_port(PORT_EVEN0);
+    release_port(PORT_EVEN1);
+    release_port(PORT_SAME);
+  endtask
+
+  // One packet of a new flow for each selection rule, sent alone with every port at rest
+  task automatic adaptive_cases(bit off);
+    link_packet packet;
+    int flow;
+    string state = off ? "ADAPTIVE_OFF at 1" : "ADAPTIVE_OFF at 0";
+    for (int parity = 0; parity < 2; parity++) begin
+      flow = new_flow(parity);
+      packet = generator.endpoint(DEST_FEW0, flow, random.range(65, 122));
+      send(packet);
+      expect_adaptive_path(packet, off ? 0 : 1, $sformatf("%s, new flow %0d, path 1 has %0d more credits", state,
+                                                           flow, 64 - FEW_CREDITS));
+      settle_adaptive_ports();
+      flow = new_flow(parity);
+      packet = generator.endpoint(DEST_FEW1, flow, random.range(65, 122));
+      send(packet);
+      expect_adaptive_path(packet, 0, $sformatf("%s, new flow %0d, path 0 has more credit", state, flow));
+      settle_adaptive_ports();
+      flow = new_flow(parity);
+      packet = generator.endpoint(DEST_EVEN, flow, random.range(65, 122));
+      send(packet);
+      expect_adaptive_path(packet, off ? 0 : parity, $sformatf("%s, new flow %0d, tie at full credit", state, flow));
+      settle_adaptive_ports();
+      flow = new_flow(parity);
+      packet = generator.endpoint(DEST_SAME, flow, random.range(65, 122));
+      send(packet);
+      expect_adaptive_path(packet, off ? 0 : parity, $sformatf("%s, new flow %0d, both paths on port %0d", state,
+                                                                flow, PORT_SAME));
+      settle_adaptive_ports();
+      flow = new_flow(parity);
+      packet = generator.endpoint(DEST_ONLY1, flow, random.range(65, 122));
+      send(packet);
+      expect_adaptive_path(packet, 1, $sformatf("%s, new flow %0d, only path 1 valid", state, flow));
+      flow = new_flow(parity);
+      packet = generator.endpoint(DEST_ONLY0, flow, random.range(65, 122));
+      send(packet);
+      expect_adaptive_path(packet, 0, $sformatf("%s, new flow %0d, only path 0 valid", state, flow));
+      packet = generator.endpoint(DEST_NONE, new_flow(parity), random.range(65, 122));
+      send(packet);
+      send(generator.transit(PORT_FEW, random.range(1, 4), new_flow(parity), random.range(65, 300)));
+      send(generator.transit(PORT_MANY, random.range(1, 4), new_flow(parity), random.range(65, 300)));
+      drain($sformatf("after the selection cases with %s", state));
+      if (state_of(packet) != ST_DROPPED)
+        fail($sformatf("%s with no valid path was not dropped (%s)", packet.label, state));
+      settle_adaptive_ports();
+    end
+  endtask
+
+  // Flows in flight wait behind a transit packet for a port without credit while the bit changes
+  task automatic adaptive_in_flight();
+    link_packet blocker;
+    link_packet packets[$];
+    int paths[$];
+    string reasons[$];
+    int flow_credit;
+    int flow_off;
+    int flow_tie;
+    int flow_on;
+    int flow_on_tie;
+    write_status(32'h0);
+    congest(PORT_BLOCK, 64);
+    blocker = generator.transit(PORT_BLOCK, 1, new_flow(0), 100);
+    send(blocker);
+
+    // select flow_credit by credit, then set the bit
+    flow_credit = new_flow(0);
+    packets.push_back(generator.endpoint(DEST_FEW0, flow_credit, random.range(65, 122)));
+    paths.push_back(1);
+    reasons.push_back("new flow, path 1 has more credit");
+    send(packets[$]);
+    wait_decided(packets);
+    write_status(32'h10);
+    progress($sformatf("ADAPTIVE_OFF set with flow %0d in flight on path 1", flow_credit));
+    flow_off = new_flow(0);
+    flow_tie = new_flow(1);
+    packets.push_back(generator.endpoint(DEST_FEW0, flow_credit, random.range(65, 122)));
+    paths.push_back(1);
+    reasons.push_back("flow in flight on path 1 when ADAPTIVE_OFF was set");
+    packets.push_back(generator.endpoint(DEST_FEW0, flow_off, random.range(65, 122)));
+    paths.push_back(0);
+    reasons.push_back("new flow with ADAPTIVE_OFF at 1");
+    packets.push_back(generator.endpoint(DEST_EVEN, flow_tie, random.range(65, 122)));
+    paths.push_back(0);
+    reasons.push_back("new flow with flow ID bit 0 set and ADAPTIVE_OFF at 1");
+    for (int i = 1; i < 4; i++)
+      send(packets[i]);
+    wait_decided(packets);
+
+    // clear the bit with all three flows in flight
+    write_status(32'h0);
+    progress($sformatf("ADAPTIVE_OFF cleared with flows %0d, %0d and %0d in flight", flow_credit, flow_off, flow_tie));
+    flow_on = new_flow(0);
+    flow_on_tie = new_flow(1);
+    packets.push_back(generator.endpoint(DEST_FEW0, flow_off, random.range(65, 122)));
+    paths.push_back(0);
+    reasons.push_back("flow in flight on path 0 when ADAPTIVE_OFF was cleared");
+    packets.push_back(generator.endpoint(DEST_EVEN, flow_tie, random.range(65, 122)));
+    paths.push_back(0);
+    reasons.push_back("flow in flight on path 0 when ADAPTIVE_OFF was cleared, tie");
+    packets.push_back(generator.endpoint(DEST_FEW0, flow_credit, random.range(65, 122)));
+    paths.push_back(1);
+    reasons.push_back("flow in flight on path 1 through both changes");
+    packets.push_back(generator.endpoint(DEST_FEW0, flow_on, random.range(65, 122)));
+    paths.push_back(1);
+    reasons.push_back("new flow after ADAPTIVE_OFF was cleared, path 1 has more credit");
+    packets.push_back(generator.endpoint(DEST_EVEN, flow_on_tie, random.range(65, 122)));
+    paths.push_back(1);
+    reasons.push_back("new flow after ADAPTIVE_OFF was cleared, tie with flow ID bit 0 set");
+    for (int i = 4; i < packets.size(); i++)
+      send(packets[i]);
+    wait_decided(packets);
+    if (state_of(blocker) != ST_PENDING || state_of(packets[0]) != ST_PENDING)
+      fail("the packets of the in-flight case left before the blocking port was released");
+    release_port(PORT_BLOCK);
+    foreach (packets[i])
+      expect_adaptive_path(packets[i], paths[i], reasons[i]);
+    drain("after the flows in flight");
+    settle_adaptive_ports();
+  endtask
+
+  // Header slot of a header taken at edge taken: the first cycle of odd phase from the one that begins at taken,
+  // and after the slot of the header ahead of it. The decision cycle begins four cycles after the slot begins.
+  function automatic longint header_slot(longint taken, longint slot_ahead);
+    longint slot = taken;
+    if (slot < slot_ahead + 2)
+      slot = slot_ahead + 2;
+    if (root_phase(slot) % 2 == 0)
+      slot++;
+    return slot;
+  endfunction
+
+  // Raise a STATUS write so that the clk_div4 edge capture samples it first
+  task automatic status_write_at(logic [31:0] value, longint capture, output register_access access);
+    access = make_access(1, REG_STATUS, value);
+    wait_before(capture - 4);
+    if (reg_state != REG_IDLE || reg_queue.size() != 0)
+      fail($sformatf("the register master is busy at cycle %0d where a STATUS write should start", cycle));
+    reg_queue.push_back(access);
+  endtask
+
+  // Present headers so that they are taken at the given edges, back to back where the edges follow each other
+  task automatic headers_at(link_packet packets[$], longint taken[$]);
+    for (int i = 0; i < packets.size(); i++) begin
+      if (i == 0 || taken[i] != taken[i - 1] + 1)
+        wait_before(taken[i] - 1);
+      send(packets[i]);
+    end
+  endtask
+
+  function automatic string from_edge(longint at, longint base);
+    return at < base ? $sformatf("-%0d", base - at) : $sformatf("+%0d", at - base);
+  endfunction
+
+  // Hold each header to the value that its decision cycle sees, the new one where it begins at edge change or later
+  task automatic check_edge_headers(link_packet packets[$], longint taken[$], longint change, int old_path[$],
+                                    int new_path[$], string what);
+    longint slot = -NEVER;
+    longint begin_edge;
+    bit after;
+    foreach (packets[i]) begin
+      while (packets[i].expected == null)
+        @(posedge clk_core);
+      slot = header_slot(taken[i], slot);
+      begin_edge = slot + 4;
+      after = begin_edge >= change;
+      progress($sformatf("%s at edge X = %0d: header of flow %0d taken at X%s, decision cycle from X%s, %s value",
+                         what, change, packets[i].expected.flow, from_edge(packets[i].accept_cycle, change),
+                         from_edge(begin_edge, change), after ? "new" : "old"));
+      if (packets[i].accept_cycle != taken[i])
+        fail($sformatf("%s: the header of flow %0d was taken at cycle %0d, not at %0d where the test placed it", what,
+                       packets[i].expected.flow, packets[i].accept_cycle, taken[i]));
+      else if (packets[i].expected.decision_edge != begin_edge + 1)
+        fail($sformatf("%s: the model ends the decision cycle of flow %0d at edge %0d, the test at %0d", what,
+                       packets[i].expected.flow, packets[i].expected.decision_edge, begin_edge + 1));
+      expect_adaptive_path(packets[i], after ? new_path[i] : old_path[i],
+                           $sformatf("%s at edge X = %0d, decision cycle from X%s", what, change,
+                                     from_edge(begin_edge, change)));
+    end
+  endtask
+
+  // A header of a new flow that adaptive selection sends to path 1: by credit, or by a tie with flow ID bit 0 set
+  function automatic link_packet path1_header(bit tie);
+    if (tie)
+      return generator.endpoint(DEST_EVEN, new_flow(1), random.range(8, 64));
+    return generator.endpoint(DEST_FEW0, new_flow(0), random.range(8, 64));
+  endfunction
+
+  // Write the bit at C with 1-beat headers taken at the given offsets from C. The write takes effect at C + 4, so a
+  // header taken alone at C - 1 decides in the cycle that ends at C + 4 and one taken at C in the cycle from C + 5.
+  // One taken at C - 1 behind one taken at C - 2 waits a slot and decides from C + 5.
+  task automatic adaptive_write_edge(bit value, longint offsets[$], bit ties[$]);
+    link_packet packets[$];
+    longint taken[$];
+    int old_path[$];
+    int new_path[$];
+    register_access access;
+    longint capture;
+    write_status(value ? 32'h0 : 32'h10);
+    settle_adaptive_ports();
+    capture = div4_edge_after(cycle + 16);
+    foreach (offsets[i]) begin
+      packets.push_back(path1_header(ties[i]));
+      taken.push_back(capture + offsets[i]);
+      old_path.push_back(value ? 1 : 0);
+      new_path.push_back(value ? 0 : 1);
+    end
+    fork
+      status_write_at(value ? 32'h10 : 32'h0, capture, access);
+      headers_at(packets, taken);
+    join
+    while (!access.done)
+      @(posedge clk_core);
+    if (!access.acked || access.issue_cycle != capture || access.ack_cycle != capture + 4)
+      fail($sformatf("%s meant for capture at cycle %0d was captured at %0d and acknowledged at %0d", access.describe(),
+                     capture, access.issue_cycle, access.ack_cycle));
+    check_edge_headers(packets, taken, capture + 4, old_path, new_path,
+                       value ? "ADAPTIVE_OFF written 1" : "ADAPTIVE_OFF written 0");
+    drain("after the headers around the write");
+    settle_adaptive_ports();
+  endtask
+
+  // Reset the register port with ADAPTIVE_OFF at 1 while packets wait behind a port without credit. The reset is
+  // first sampled at clk_div4 edge R + 4 and clears the bit at X = R + 8, where a header taken at X - 5 decides in
+  // the cycle that begins at X - 1 and one taken at X - 4 in the cycle from X + 1.
+  task automatic adaptive_port_reset(bit write_first);
+    link_packet blocker;
+    link_packet kept;
+    link_packet kept_after;
+    link_packet fresh;
+    link_packet packets[$];
+    longint taken[$];
+    int old_path[$];
+    int new_path[$];
+    register_access access;
+    longint reset_edge;
+    int kept_flow;
+    write_status(32'h10);
+    congest(PORT_BLOCK, 64);
+    blocker = generator.transit(PORT_BLOCK, 1, new_flow(0), 100);
+    send(blocker);
+    kept_flow = new_flow(0);
+    kept = generator.endpoint(DEST_FEW0, kept_flow, random.range(65, 122));
+    send(kept);
+    for (int i = 0; i < 12; i++)
+      if (i % 2 == 0)
+        send(generator.transit(random.range(10, 15), random.range(1, 4), new_flow(0), random.range(8, 300)));
+      else
+        send(generator.endpoint(DEST_ONLY1, new_flow(1), random.range(8, 300)));
+    wait_link_idle();
+
+    reset_edge = div4_edge_after(cycle + 16);
+    for (int i = 0; i < 2; i++) begin
+      packets.push_back(path1_header(write_first ^ i[0]));
+      taken.push_back(reset_edge + 3 + i);
+      old_path.push_back(0);
+      new_path.push_back(1);
+    end
+    fork
+      begin
+        wait_before(reset_edge);
+        want_rst_div4_n = 0;
+      end
+      headers_at(packets, taken);
+    join
+    if (div4_reset_cycle != reset_edge)
+      fail($sformatf("the register port reset was applied at cycle %0d, not at %0d", div4_reset_cycle, reset_edge));
+    cycles(16);
+    want_rst_div4_n = 1;
+    while (!rst_div4_n)
+      @(posedge clk_core);
+
+    // an access in the first clk_div4 cycle after the register port leaves reset
+    while (cycle < div4_release_cycle + 5)
+      @(posedge clk_core);
+    access = make_access(write_first, REG_STATUS, write_first ? 32'h10 : 32'h0);
+    access.label = "first access after the register port reset";
+    run(access);
+    progress($sformatf("STATUS %s in the first cycle after the register port reset: captured at cycle %0d (release at %0d), acknowledged at %0d, 0x%08x",
+                       write_first ? "write" : "read", access.issue_cycle, div4_release_cycle, access.ack_cycle,
+                       access.read_data));
+    if (access.issue_cycle != div4_release_cycle + 12)
+      fail("the STATUS access was not presented in the first clk_div4 cycle after the register port left reset");
+    if (!access.acked)
+      fail("the first STATUS access after the register port reset got no acknowledge");
+    else if (!write_first && access.read_data !== 32'h5)
+      fail($sformatf("STATUS reads 0x%08x in the first cycle after the register port reset, expected 0x00000005",
+                     access.read_data));
+    expect_status(write_first ? 32'h15 : 32'h5, "after the register port reset");
+
+    kept_after = generator.endpoint(DEST_FEW0, kept_flow, random.range(65, 122));
+    fresh = generator.endpoint(DEST_FEW0, new_flow(0), random.range(65, 122));
+    send(kept_after);
+    send(fresh);
+    wait_link_idle();
+    cycles(2 * DECISION_MAX);
+    if (state_of(blocker) != ST_PENDING || state_of(kept) != ST_PENDING)
+      fail("packets left before the blocking port was released");
+    release_port(PORT_BLOCK);
+    expect_adaptive_path(kept, 0, "new flow with ADAPTIVE_OFF at 1");
+    check_edge_headers(packets, taken, reset_edge + 8, old_path, new_path, "ADAPTIVE_OFF cleared by the register port reset");
+    expect_adaptive_path(kept_after, 0, "flow in flight on path 0 through the register port reset");
+    expect_adaptive_path(fresh, write_first ? 0 : 1, write_first ? "new flow, ADAPTIVE_OFF written 1 after the reset"
+                                                                : "new flow after the register port reset, adaptive selection");
+    drain("after the register port reset");
+    settle_adaptive_ports();
+    write_status(32'h0);
+  endtask
+
+  // Write 1 to STATUS with its capture edge placed at offset from the edge R at which the register port enters
+  // reset, R = D + 8 where rst_div4_n falls in cycle D. The write is acknowledged at C + 4 up to R, and a capture
+  // at R or later is dropped. Headers taken at R - 7, R - 5, R - 3 and R - 1 decide in the cycles from R - 3, R - 1,
+  // R + 1 and R + 3, so the first two see a 1 that stood from R - 4 until the clear at R, and the last two see the
+  // clear winning over a write acknowledged at R.
+  task automatic adaptive_reset_write(longint offset);
+    link_packet packets[$];
+    longint taken[$];
+    int old_path[$];
+    int new_path[$];
+    register_access access;
+    longint reset_cycle;
+    longint entry;
+    longint capture;
+    bit acked = offset <= -4;
+    string what;
+    write_status(32'h0);
+    settle_adaptive_ports();
+
+    // place the reset, the write and the headers
+    reset_cycle = div4_edge_after(cycle + 16);
+    entry = reset_cycle + 8;
+    capture = entry + offset;
+    for (int i = 0; i < 4; i++) begin
+      packets.push_back(path1_header(0));
+      taken.push_back(entry - 7 + 2 * i);
+      old_path.push_back(1);
+      new_path.push_back(1);
+    end
+    if (offset == -8) begin
+      new_path[0] = 0;
+      new_path[1] = 0;
+      old_path[2] = 0;
+      old_path[3] = 0;
+    end
+    if (capture >= reset_cycle + 4)
+      reg_start_in_port_reset = 1;
+    fork
+      begin
+        wait_before(reset_cycle);
+        want_rst_div4_n = 0;
+      end
+      status_write_at(32'h10, capture, access);
+      headers_at(packets, taken);
+    join
+    while (!access.done)
+      @(posedge clk_core);
+    reg_start_in_port_reset = 0;
+    progress($sformatf("STATUS write captured at R%s (R = %0d): %s", from_edge(access.issue_cycle, entry), entry,
+                       access.acked ? $sformatf("acknowledged at R%s", from_edge(access.ack_cycle, entry))
+                                    : "dropped without an acknowledge"));
+    if (div4_reset_cycle != reset_cycle)
+      fail($sformatf("the register port reset was applied at cycle %0d, not at %0d", div4_reset_cycle, reset_cycle));
+    if (access.issue_cycle != capture)
+      fail($sformatf("%s meant for capture at cycle %0d was captured at %0d", access.describe(), capture,
+                     access.issue_cycle));
+    if (acked && (!access.acked || access.ack_cycle != capture + 4))
+      fail($sformatf("%s captured at R%s got %s, expected an acknowledge at R%s", access.describe(),
+                     from_edge(capture, entry), access.acked ? $sformatf("its acknowledge at %0d", access.ack_cycle)
+                                                             : "no acknowledge", from_edge(capture + 4, entry)));
+    if (!acked && access.acked)
+      fail($sformatf("%s captured at R%s was acknowledged at cycle %0d, the register port was in reset",
+                     access.describe(), from_edge(capture, entry), access.ack_cycle));
+
+    // release the reset and read the bit back
+    cycles(16);
+    want_rst_div4_n = 1;
+    while (!rst_div4_n)
+      @(posedge clk_core);
+    cycles(8);
+    if (!acked && access.acked)
+      fail($sformatf("the STATUS write dropped by the register port reset was acknowledged at cycle %0d",
+                     access.ack_cycle));
+    expect_status(32'h5, $sformatf("write of 1 captured at R%s", from_edge(capture, entry)));
+
+    if (offset == -8)
+      what = "bit set at R - 4";
+    else
+      what = "bit left at 0 from R - 4";
+    check_edge_headers(packets[0:1], taken[0:1], entry - 4, old_path[0:1], new_path[0:1],
+                       $sformatf("STATUS write captured at R%s, %s", from_edge(capture, entry), what));
+    check_edge_headers(packets[2:3], taken[2:3], entry, old_path[2:3], new_path[2:3],
+                       $sformatf("STATUS write captured at R%s, bit 0 from R", from_edge(capture, entry)));
+    drain("after the write around the register port reset");
+    settle_adaptive_ports();
+
+    // new flows compare credits again
+    for (int tie = 0; tie < 2; tie++) begin
+      link_packet packet = path1_header(tie);
+      send(packet);
+      expect_adaptive_path(packet, 1, $sformatf("new flow after a write of 1 captured at R%s",
+                                                from_edge(capture, entry)));
+      settle_adaptive_ports();
+    end
+  endtask
+
+  // A core reset in mid-traffic with the bit at 1, a header and a STATUS read held from E, then a crossbar link reset
+  task automatic adaptive_core_reset();
+    link_packet first;
+    link_packet packet;
+    register_access access;
+    longint delivered_before;
+    int offset;
+    write_status(32'h10);
+    delivered_before = model.delivered;
+    for (int i = 0; i < 40; i++)
+      case (i % 3)
+        0: send(generator.endpoint(DEST_FEW0, new_flow(0), random.range(65, 400)));
+        1: send(generator.endpoint(DEST_EVEN, new_flow(1), random.range(65, 400)));
+        default: send(generator.transit(random.range(0, 15), random.range(1, 4), new_flow(0), random.range(8, 400)));
+      endcase
+    while (model.delivered < delivered_before + 4)
+      @(posedge clk_core);
+
+    @(negedge clk_core);
+    want_rst_core_n = 0;
+    cycles(2);
+    link_queue.delete();
+    drive_packet = null;
+    drive_beat = 0;
+    link_valid = 0;
+    first = generator.transit(PORT_MANY, 2, new_flow(0), 100);
+    send(first);
+    access = make_access(0, REG_STATUS, 0);
+    access.label = "STATUS held from E with ADAPTIVE_OFF at 1";
+    reg_queue.delete();
+    reg_queue.push_back(access);
+    cycles(12);
+    want_rst_core_n = 1;
+    while (core_in_reset)
+      @(posedge clk_core);
+    while (!access.done)
+      @(posedge clk_core);
+    offset = root_phase(edge_e);
+    progress($sformatf("core reset ended at E = %0d (p = %0d): STATUS held from E reads 0x%08x at E + %0d, header taken at E + %0d",
+                       edge_e, offset, access.read_data, access.ack_cycle - edge_e, first.accept_cycle - edge_e));
+    if (!access.acked || access.ack_cycle != edge_e + STATUS_ACK_AFTER_E[offset])
+      fail($sformatf("the STATUS read held from E is acknowledged at E + %0d, the table gives E + %0d",
+                     access.ack_cycle - edge_e, STATUS_ACK_AFTER_E[offset]));
+    if (access.read_data !== 32'h15)
+      fail($sformatf("STATUS held through the core reset reads 0x%08x, expected 0x00000015 because the core reset keeps ADAPTIVE_OFF",
+                     access.read_data));
+    if (first.accept_cycle != edge_e + TABLE_CLEAR_CYCLES + 2)
+      fail($sformatf("the header presented from E is taken at E + %0d, not at E + %0d", first.accept_cycle - edge_e,
+                     TABLE_CLEAR_CYCLES + 2));
+    wait_delivered(first);
+    expect_status(32'h15, "after the core reset");
+
+    progress("selection after the core reset, ADAPTIVE_OFF still 1");
+    load_adaptive_routes();
+    settle_adaptive_ports();
+    for (int tie = 0; tie < 2; tie++) begin
+      packet = path1_header(tie);
+      send(packet);
+      expect_adaptive_path(packet, 0, "new flow after a core reset, which keeps ADAPTIVE_OFF");
+      settle_adaptive_ports();
+    end
+
+    progress("crossbar link reset with ADAPTIVE_OFF at 1");
+    want_rst_div2_n = 0;
+    while (xbar_reset_n !== 1'b0)
+      @(posedge clk_core);
+    expect_status(32'h17, "during a crossbar link reset");
+    want_rst_div2_n = 1;
+    while (xbar_reset_high_cycle < 0)
+      @(posedge clk_core);
+    expect_status(32'h15, "after a crossbar link reset");
+    settle_adaptive_ports();
+    for (int tie = 0; tie < 2; tie++) begin
+      packet = path1_header(tie);
+      send(packet);
+      expect_adaptive_path(packet, 0, "new flow after a crossbar link reset, which keeps ADAPTIVE_OFF");
+      settle_adaptive_ports();
+    end
+
+    write_status(32'h0);
+    expect_status(32'h5, "after a write of 0");
+    for (int tie = 0; tie < 2; tie++) begin
+      packet = path1_header(tie);
+      send(packet);
+      expect_adaptive_path(packet, 1, "new flow, adaptive selection");
+      settle_adaptive_ports();
+    end
+  endtask
+
+  // The workload's sustained window with the bit at 1: every endpoint packet with two valid paths takes path 0
+  task automatic adaptive_workload();
+    link_packet packet;
+    link_packet sustained[$];
+    longint first_header;
+    longint last_header;
+    longint on_path[2] = '{0, 0};
+    longint by_bit = 0;
+    expected_packet expected;
+    logic [63:0] row0;
+    logic [63:0] row1;
+    load_standard_routes();
+    write_status(32'h10);
+    expect_status(32'h15, "before the workload");
+    progress("sending back-to-back packets of 65 to 122 bytes with ADAPTIVE_OFF at 1");
+    for (int i = 0; i < 1150; i++) begin
+      packet = full_rate_packet();
+      sustained.push_back(packet);
+      send(packet);
+    end
+    rate_window("adaptive_off_", 2000, int'(link_headers) + 100, first_header, last_header);
+    drain("after the workload with ADAPTIVE_OFF at 1");
+    foreach (sustained[i]) begin
+      expected = sustained[i].expected;
+      if (expected == null)
+        continue;
+      if (expected.state != ST_DELIVERED || expected.kind != KIND_ENDPOINT)
+        continue;
+      row0 = model.route_row(expected.dest, 0);
+      row1 = model.route_row(expected.dest, 1);
+      if (!row0[15] || !row1[15])
+        continue;
+      if (expected.actual_path != 0)
+        fail($sformatf("%s left on port %0d, not on path 0, with ADAPTIVE_OFF at 1", expected.describe(),
+                       expected.port));
+      else
+        on_path[0]++;
+      if (expected.actual_path == 1)
+        on_path[1]++;
+      if (expected.rule.substr(0, 18) == "idle flow, adaptive")
+        by_bit++;
+    end
+    progress($sformatf("endpoint packets with two valid paths: %0d on path 0, %0d on path 1, %0d of new flows", on_path[0],
+                       on_path[1], by_bit));
+    $display("FIGURE adaptive_off_path0_packets %0d", on_path[0]);
+    $display("FIGURE adaptive_off_path1_packets %0d", on_path[1]);
+    if (by_bit == 0)
+      fail("no workload packet of a new flow was selected with ADAPTIVE_OFF at 1");
+    write_status(32'h0);
+  endtask
+
+  task automatic test_adaptive();
+    progress("STATUS bit 4 written and read back, other bits of the write ignored");
+    expect_status(32'h5, "after the bring-up");
+    write_status(32'hffff_ffff);
+    expect_status(32'h15, "after a write of 0xffff_ffff");
+    write_status(32'hffff_ffef);
+    expect_status(32'h5, "after a write of 0xffff_ffef");
+    write_status(32'h0000_0010);
+    expect_status(32'h15, "after a write of 0x0000_0010");
+    write_status(32'h0000_0010);
+    expect_status(32'h15, "after a second write of 0x0000_0010");
+    write_status(32'h0000_000f);
+    expect_status(32'h5, "after a write of 0x0000_000f");
+    write_status(32'h0000_0000);
+    expect_status(32'h5, "after a write of 0");
+
+    progress("workload with ADAPTIVE_OFF at 1");
+    adaptive_workload();
+
+    progress($sformatf("loading routes: port %0d holds %0d credits and the others 64", PORT_FEW, FEW_CREDITS));
+    load_adaptive_routes();
+    settle_adaptive_ports();
+    progress("new flows with ADAPTIVE_OFF at 1");
+    write_status(32'h10);
+    adaptive_cases(1);
+    progress("new flows with ADAPTIVE_OFF at 0");
+    write_status(32'h0);
+    adaptive_cases(0);
+    check_counters("after the selection cases");
+
+    progress("flows in flight keep their paths while ADAPTIVE_OFF goes to 1 and back to 0");
+    adaptive_in_flight();
+
+    progress("headers around a write that sets ADAPTIVE_OFF, cycle by cycle");
+    for (int offset = -2; offset <= 1; offset++)
+      adaptive_write_edge(1, '{longint'(offset)}, '{1'b0});
+    adaptive_write_edge(1, '{-1, 0}, '{1'b0, 1'b1});
+    adaptive_write_edge(1, '{-1, 0}, '{1'b1, 1'b0});
+    adaptive_write_edge(1, '{-2, -1, 0}, '{1'b0, 1'b1, 1'b0});
+    progress("headers around a write that clears ADAPTIVE_OFF, cycle by cycle");
+    for (int offset = -2; offset <= 1; offset++)
+      adaptive_write_edge(0, '{longint'(offset)}, '{1'b1});
+    adaptive_write_edge(0, '{-1, 0}, '{1'b0, 1'b1});
+    adaptive_write_edge(0, '{-1, 0}, '{1'b1, 1'b0});
+    adaptive_write_edge(0, '{-2, -1, 0}, '{1'b1, 1'b0, 1'b1});
+
+    progress("register port reset in mid-traffic with ADAPTIVE_OFF at 1, then a read");
+    adaptive_port_reset(0);
+    progress("register port reset in mid-traffic with ADAPTIVE_OFF at 1, then a write");
+    adaptive_port_reset(1);
+
+    progress("STATUS write of 1 captured around the edge at which the register port enters reset");
+    for (int offset = -8; offset <= 4; offset += 4)
+      adaptive_reset_write(offset);
+
+    progress("core reset in mid-traffic with ADAPTIVE_OFF at 1");
+    adaptive_core_reset();
+    check_counters("after adaptive");
+    progress($sformatf("%0d paths checked against ADAPTIVE_OFF", adaptive_checks));
+  endtask
+
   // End of a run
   task automatic finish_bench();
     if (bench_finished)
@@ -3247,26 +4018,22 @@
     $finish;
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    begin
-      longint start_seed;
-      start_seed = seed * 7919 + test_name.len();
-      random = new(start_seed);
+  // Crossbar buffer depths and drain of the test
+  task automatic configure_crossbar();
+    for (int p = 0; p < 16; p++) begin
+      xbar.depth[p] = 64;
+      xbar.drain(p, 0, 0);
     end
-    generator = new(random);
-    model = new();
-    xbar = new(model, random);
-    cycle_limit = test_name == "scrubber" ? 40000 : 20000;
-    $display("[0] test %s, seed %0d, clk_core period %0.6f ns, %0d lookup contexts", test_name, seed, period_ns,
-             LOOKUP_CONTEXTS);
     if (test_name == "flows")
       for (int p = 0; p < 16; p++)
         xbar.depth[p] = 32;
     if (test_name == "credits")
       setup_credits();
-    bring_up(test_name.len() % 4);
+    if (test_name == "adaptive")
+      xbar.depth[PORT_FEW] = FEW_CREDITS;
+  endtask
+
+  task automatic run_test();
     case (test_name)
       "workload": test_workload();
       "mixed": test_mixed();
@@ -3280,9 +4047,41 @@
       "phases": test_phases();
       "scrubber": test_scrubber();
       "burst": test_burst();
+      "adaptive": test_adaptive();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    begin
+      longint start_seed;
+      start_seed = seed * 7919 + test_name.len();
+      random = new(start_seed);
+    end
+    generator = new(random);
+    model = new();
+    xbar = new(model, random);
+    void'($value$plusargs("then=%s", then_name));
+    cycle_limit = test_name == "scrubber" ? 40000 : 20000;
+    $display("[0] test %s, seed %0d, clk_core period %0.6f ns, %0d lookup contexts", test_name, seed, period_ns,
+             LOOKUP_CONTEXTS);
+    configure_crossbar();
+    bring_up(test_name.len() % 4);
+    run_test();
     drain("at the end");
+
+    // Run a second test on the same bench, from a reset of all three domains
+    if (then_name != "") begin
+      progress($sformatf("test %s follows, from a reset of every domain", then_name));
+      test_name = then_name;
+      cycle_limit = cycle + 20000;
+      configure_crossbar();
+      bring_up(test_name.len() % 4);
+      run_test();
+      drain("at the end");
+    end
     finish_bench();
   end
 
