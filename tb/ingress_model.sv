// Ingress edge reference model

package ingress_model_pkg;

  // register map
  localparam logic [15:0] REG_FLOW = 16'h1000;
  localparam logic [15:0] REG_FLOW_COUNT = 16'h1200;
  localparam logic [15:0] REG_STATUS = 16'h2000;
  localparam logic [15:0] REG_PACKETS = 16'h2001;
  localparam logic [15:0] REG_DROP_MALFORMED = 16'h2002;
  localparam logic [15:0] REG_DROP_NO_PATH = 16'h2003;
  localparam logic [15:0] REG_DROP_LINK_RESET = 16'h2004;
  localparam logic [15:0] REG_SEQ_NEXT = 16'h2005;
  localparam logic [15:0] REG_SEQ_RETIRE = 16'h2006;

  // Allow the decision up to 12 cycles after the header beat is accepted: the stage table puts it at cycle 5, and
  // a slot wait, a scrubber block or a register access can push it back by a few cycles. Each header waiting
  // ahead of it in the header queue adds one slot of two cycles on top.
  localparam int DECISION_MAX = 12;

  // A retire may be seen up to 4 cycles before or after the last crossbar beat of its packet appears at the port.
  localparam int RETIRE_LAG = 4;

  // The bench's credit estimate differs from the block's counter by the credits still in its input register and
  // the beat being committed, so only a larger difference decides a path.
  localparam int CREDIT_MARGIN = 6;

  // A tie is certain only when neither port sees a beat or a credit from 8 cycles before the earliest decision to 6
  // cycles after the latest. The bench sees the first crossbar beat of a packet 6 cycles after its decision at the
  // earliest, which bounds the latest decision, and the packet's own beats stay out of the window.
  localparam int TIE_BEFORE = 8;
  localparam int TIE_AFTER = 6;
  localparam int DECISION_TO_BEAT = 6;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // The switch's root divider: R counts 0 to 3 with bench cycle c, the cycle that begins at clk_core edge c
  function automatic int root_phase(longint c);
    return int'(c % 4);
  endfunction

  typedef enum int {KIND_ENDPOINT, KIND_TRANSIT, KIND_MALFORMED} kind_t;
  typedef enum int {ST_PENDING, ST_DELIVERED, ST_DROPPED, ST_LINK_DROPPED, ST_RESET_LOST} state_t;
  typedef enum int {REASON_NONE, REASON_NO_PATH, REASON_LINK_RESET, REASON_CORE_RESET} reason_t;
  typedef logic [63:0] row_queue_t[$];
  typedef byte unsigned byte_queue_t[$];

  // Count errors across the bench
  int error_count = 0;
  int error_limit = 60;
  bit bench_finished = 0;

  function automatic void fail(string message);
    if (bench_finished)
      return;
    error_count++;
    $display("BENCH ERROR %0d: %s", error_count, message);
  endfunction

  // Simple generator, independent of the simulator's seeding
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (unsigned'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Address helpers
  function automatic logic [15:0] route_address(int dest, int path, int word);
    return 16'((dest << 2) | (path << 1) | word);
  endfunction

  function automatic logic [15:0] flow_address(int flow);
    return REG_FLOW | 16'(flow);
  endfunction

  function automatic logic [15:0] flow_count_address(int flow);
    return REG_FLOW_COUNT | 16'(flow);
  endfunction

  function automatic logic [15:0] hop_entry(int port, int carried);
    return {1'b1, 11'(carried), 4'(port)};
  endfunction

  function automatic int path_length(logic [63:0] row);
    int count = 0;
    for (int k = 0; k < 4; k++) begin
      if (!row[16*k+15])
        break;
      count++;
    end
    return count;
  endfunction

  function automatic string bytes_text(byte unsigned data[$], int limit);
    string text = "";
    for (int i = 0; i < data.size() && i < limit; i++)
      text = {text, $sformatf("%02x", data[i])};
    if (data.size() > limit)
      text = {text, "..."};
    return text;
  endfunction

  // Classify a packet as it arrives
  function automatic kind_t classify(byte unsigned data[$]);
    int hops;
    int length = data.size();
    if (length < 1)
      return KIND_MALFORMED;
    hops = int'(data[0] & 8'h07);
    if (hops > 4)
      return KIND_MALFORMED;
    if (length < 6 + 2 * hops)
      return KIND_MALFORMED;
    if (hops == 0)
      return KIND_ENDPOINT;
    if (!data[7][7])
      return KIND_MALFORMED;
    return KIND_TRANSIT;
  endfunction

  // Push the path less its first entry
  function automatic byte_queue_t rewrite_endpoint(byte unsigned data[$], logic [63:0] row);
    byte_queue_t result = data;
    int count = path_length(row);
    logic [15:0] entry;
    result[0] = {data[0][7:3], 3'(count - 1)};
    for (int k = count - 1; k >= 1; k--) begin
      entry = row[16*k +: 16];
      result.insert(6, entry[15:8]);
      result.insert(6, entry[7:0]);
    end
    return result;
  endfunction

  // Pop the top entry
  function automatic byte_queue_t rewrite_transit(byte unsigned data[$]);
    byte_queue_t result = data;
    int hops = int'(data[0] & 8'h07);
    result.delete(6);
    result.delete(6);
    result[0] = {data[0][7:3], 3'(hops - 1)};
    return result;
  endfunction

  function automatic bit same_bytes(byte unsigned a[$], byte unsigned b[$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  // Versions of one route row, with the window in which each can be seen
  class route_history;
    logic [63:0] value[$];
    longint earliest[$];
    longint settled[$];

    function new(logic [63:0] initial_value, longint cycle);
      value.push_back(initial_value);
      earliest.push_back(cycle);
      settled.push_back(cycle);
    endfunction

    function logic [63:0] current();
      return value[value.size() - 1];
    endfunction

    function bit pending();
      return settled[settled.size() - 1] == NEVER;
    endfunction

    function void write(logic [63:0] new_value, longint cycle);
      value.push_back(new_value);
      earliest.push_back(cycle);
      settled.push_back(NEVER);
      if (value.size() > 6) begin
        void'(value.pop_front());
        void'(earliest.pop_front());
        void'(settled.pop_front());
      end
    endfunction

    function void settle(longint cycle);
      settled[settled.size() - 1] = cycle;
    endfunction

    // Keep both rows possible after a write that a register reset may have cut
    function void unsure();
      settled[settled.size() - 1] = NEVER - 1;
    endfunction

    function row_queue_t candidates(longint first_cycle, longint last_cycle);
      row_queue_t result;
      longint valid_until;
      for (int i = 0; i < value.size(); i++) begin
        valid_until = (i + 1 < value.size()) ? settled[i + 1] : NEVER;
        if (earliest[i] <= last_cycle && valid_until >= first_cycle)
          result.push_back(value[i]);
      end
      return result;
    endfunction
  endclass

  // One packet sent on the link, and what became of it
  class expected_packet;
    int id;
    byte unsigned data[$];
    kind_t kind;
    int flow;
    int dest;
    longint accept_cycle;
    longint decision_last;
    row_queue_t path0_rows;
    row_queue_t path1_rows;
    bit may_drop;
    int drop_reason;
    bit flow_unsure;
    bit flow_fresh;
    expected_packet previous;
    longint seq_low;
    longint seq_high;
    longint decision_edge;
    state_t state;
    int actual_path;
    int port;
    longint first_out_cycle;
    longint last_out_cycle;
    string rule;

    function new();
      state = ST_PENDING;
      actual_path = -1;
      port = -1;
      first_out_cycle = -1;
      last_out_cycle = -1;
      rule = "";
    endfunction

    function string describe();
      return $sformatf("packet %0d (%s, %0d bytes, flow %0d, dest %0d, accepted at cycle %0d)", id, kind.name(),
                       data.size(), flow, dest, accept_cycle);
    endfunction
  endclass

  // Reference model of the block
  class reference_model;
    route_history routes[1024];
    logic [31:0] route_hold;
    expected_packet pending[$];
    expected_packet flow_last[512];
    expected_packet flow_selected[512][$];
    longint last_slot;
    bit flow_fresh[512];
    longint flow_write_until[512];
    longint credit_history[$];
    int credit_estimate[16];
    longint port_last_beat[16];
    bit ties_release13;
    int next_id;
    bit check_global_order;
    longint slot_free;

    // counters as ranges
    longint packets_low, packets_high;
    longint malformed;
    longint no_path_low, no_path_high;
    longint link_drops_low, link_drops_high;
    longint retired_low, retired_high;

    // results for the figures
    longint delivered;
    longint rule_in_flight;
    longint rule_credit;
    longint rule_tie;
    longint rule_single;
    longint rule_free;

    function new();
      string ties;
      next_id = 0;
      check_global_order = 1;
      slot_free = 0;
      foreach (port_last_beat[p])
        port_last_beat[p] = -NEVER;

      // Release 1.3 took path 0 on every tie, which +ties=release13 selects for comparison runs
      ties_release13 = 0;
      if ($value$plusargs("ties=%s", ties)) begin
        if (ties == "release13")
          ties_release13 = 1;
        else
          fail($sformatf("+ties=%s is not a known tie rule, only release13 is", ties));
      end
      if (ties_release13)
        $display("[0] ties in path selection: path 0, as in release 1.3");
      else
        $display("[0] ties in path selection: the path of flow ID bit 0, as in ECO 1");
      clear_tables(0);
      clear_counters();
    endfunction

    function void clear_counters();
      packets_low = 0;
      packets_high = 0;
      malformed = 0;
      no_path_low = 0;
      no_path_high = 0;
      link_drops_low = 0;
      link_drops_high = 0;
      retired_low = 0;
      retired_high = 0;
    endfunction

    function void clear_tables(longint cycle);
      for (int i = 0; i < 1024; i++)
        routes[i] = new(64'h0, cycle);
      last_slot = -NEVER;
      for (int f = 0; f < 512; f++) begin
        flow_last[f] = null;
        flow_selected[f].delete();
        flow_fresh[f] = 1;
        flow_write_until[f] = -1;
      end
    endfunction

    // Apply a core reset: nothing in flight survives
    function void core_reset(longint cycle);
      foreach (pending[i])
        if (pending[i].state == ST_PENDING)
          pending[i].state = ST_RESET_LOST;
      pending.delete();
      clear_tables(cycle);
      clear_counters();
      route_hold = 0;
    endfunction

    // Packets still inside may leave before the crossbar port resets
    function void core_reset_started();
      foreach (pending[i])
        if (!pending[i].may_drop) begin
          pending[i].may_drop = 1;
          pending[i].drop_reason = REASON_CORE_RESET;
        end
    endfunction

    // Route table writes from the register port
    function void route_word_write(int dest, int path, int word, logic [31:0] data, longint cycle);
      if (word == 0)
        route_hold = data;
      else begin
        routes[dest * 2 + path].write({data, route_hold}, cycle);
        refresh_rows(dest, cycle);
      end
    endfunction

    // Packets whose lookup may still come see the new row as well
    function void refresh_rows(int dest, longint cycle);
      bit any_valid;
      bit any_invalid;
      foreach (pending[i])
        if (pending[i].state == ST_PENDING && pending[i].kind == KIND_ENDPOINT && pending[i].dest == dest &&
            pending[i].decision_last >= cycle) begin
          lookup_rows(pending[i], any_valid, any_invalid);
          if (any_invalid && !pending[i].may_drop) begin
            pending[i].may_drop = 1;
            pending[i].drop_reason = REASON_NO_PATH;
            no_path_high++;
            packets_low--;
          end
        end
    endfunction

    function void route_write_settled(int dest, int path, longint cycle);
      routes[dest * 2 + path].settle(cycle);
    endfunction

    function logic [63:0] route_row(int dest, int path);
      return routes[dest * 2 + path].current();
    endfunction

    function void flow_write_started(int flow, longint cycle);
      flow_write_until[flow] = NEVER;
      flow_last[flow] = null;
      foreach (pending[i])
        if (pending[i].flow == flow && pending[i].decision_last + 2 >= cycle)
          pending[i].flow_unsure = 1;
      flow_fresh[flow] = 0;
    endfunction

    // A header taken after the edge that raises reg_ack comes after the write
    function void flow_write_settled(int flow, longint cycle);
      flow_write_until[flow] = cycle;
    endfunction

    // Record the bench's credit estimate for every port
    function void record_credit(longint cycle);
      for (int p = 0; p < 16; p++)
        credit_history.push_back(longint'(credit_estimate[p]));
    endfunction

    function void credit_range(int port, longint first_cycle, longint last_cycle, output longint low,
                               output longint high);
      longint value;
      low = NEVER;
      high = -NEVER;
      for (longint c = first_cycle; c <= last_cycle; c++) begin
        if (c < 0 || (c * 16 + port) >= credit_history.size())
          continue;
        value = credit_history[c * 16 + port];
        if (value < low)
          low = value;
        if (value > high)
          high = value;
      end
    endfunction

    // Path that a tie gives a flow
    function int tie_path(int flow);
      if (ties_release13)
        return 0;
      return flow & 1;
    endfunction

    // Both first-hop counters certainly equal at the decision: no beat and no credit on either port around it
    function bit certain_tie(expected_packet packet, int port0, int port1, longint first_out, output longint credits);
      longint window_start = packet.decision_edge - TIE_BEFORE;
      longint window_end = packet.decision_last;
      longint low0, high0, low1, high1;
      credits = -1;
      if (window_end > first_out - DECISION_TO_BEAT)
        window_end = first_out - DECISION_TO_BEAT;
      window_end += TIE_AFTER;
      if (window_end >= first_out)
        window_end = first_out - 1;
      if (window_start < 0 || window_end < window_start || (window_end * 16 + 15) >= credit_history.size())
        return 0;
      if (port_last_beat[port0] >= window_start || port_last_beat[port1] >= window_start)
        return 0;
      credit_range(port0, window_start, window_end, low0, high0);
      credit_range(port1, window_start, window_end, low1, high1);
      if (low0 != high0 || low1 != high1 || low0 != low1)
        return 0;
      credits = low0;
      return 1;
    endfunction

    // Route rows that a packet's lookup can see
    function void lookup_rows(expected_packet packet, output bit any_valid, output bit any_invalid);
      longint first_cycle = packet.accept_cycle;
      longint last_cycle = packet.decision_last;
      packet.path0_rows = routes[packet.dest * 2].candidates(first_cycle, last_cycle);
      packet.path1_rows = routes[packet.dest * 2 + 1].candidates(first_cycle, last_cycle);
      any_valid = 0;
      any_invalid = 0;
      foreach (packet.path0_rows[i])
        foreach (packet.path1_rows[j])
          if (packet.path0_rows[i][15] || packet.path1_rows[j][15])
            any_valid = 1;
          else
            any_invalid = 1;
    endfunction

    // A packet's header beat was accepted; the last beat follows in the same call
    function expected_packet accept(byte unsigned data[$], longint cycle);
      expected_packet packet = new();
      bit any_valid = 0;
      bit any_invalid = 0;
      packet.id = next_id++;
      packet.data = data;
      packet.accept_cycle = cycle;
      packet.kind = classify(data);
      take_slot(packet);

      // Every header, a malformed one too, waits for its own lookup slot behind those queued ahead of it
      if (slot_free < cycle)
        slot_free = cycle;
      packet.decision_last = slot_free + DECISION_MAX;
      slot_free += 2;
      if (data.size() >= 6) begin
        packet.dest = int'({data[3], data[2]} & 16'h01ff);
        packet.flow = int'({data[5], data[4]} & 16'h01ff);
      end

      // drop what can never leave
      if (packet.kind == KIND_MALFORMED) begin
        malformed++;
        packet.state = ST_DROPPED;
        return packet;
      end

      if (packet.kind == KIND_ENDPOINT) begin
        lookup_rows(packet, any_valid, any_invalid);
        if (!any_valid) begin
          no_path_low++;
          no_path_high++;
          packet.state = ST_DROPPED;
          return packet;
        end
        if (any_invalid) begin
          packet.may_drop = 1;
          packet.drop_reason = REASON_NO_PATH;
          no_path_high++;
        end
        if (flow_write_until[packet.flow] >= cycle)
          packet.flow_unsure = 1;
        packet.previous = flow_last[packet.flow];
        packet.flow_fresh = flow_fresh[packet.flow];
        flow_last[packet.flow] = packet;
        flow_fresh[packet.flow] = 0;
        flow_selected[packet.flow].push_back(packet);
        while (flow_selected[packet.flow].size() > 400)
          void'(flow_selected[packet.flow].pop_front());
      end

      // take the next sequence number
      packet.seq_low = packets_low;
      packet.seq_high = packets_high;
      if (!packet.may_drop)
        packets_low++;
      packets_high++;
      pending.push_back(packet);
      return packet;
    endfunction

    // Headers enter the pipeline in arrival order, one in each header slot (odd root phase), and decide at the end
    // of their cycle 5. Blocked slots are not modelled, so the count tests keep flow-table accesses away from the
    // headers that they count.
    function void take_slot(expected_packet packet);
      longint slot = packet.accept_cycle;
      if (slot < last_slot + 2)
        slot = last_slot + 2;
      if (root_phase(slot) % 2 == 0)
        slot++;
      last_slot = slot;
      packet.decision_edge = slot + 5;
    endfunction

    // FLOW_COUNT reference: packets of the flow whose decision cycle ended by the edge that begins S, and that
    // are handed over at the edge that ends S or later. C is the clk_div4 edge that captured the read.
    function void flow_count(int flow, longint capture, output int low, output int high);
      longint s_begin = capture + 5;
      longint s_end = capture + 6;
      longint handed;
      expected_packet packet;
      low = 0;
      high = 0;
      for (int i = 0; i < flow_selected[flow].size(); i++) begin
        packet = flow_selected[flow][i];
        if (packet.state == ST_DROPPED || packet.state == ST_RESET_LOST)
          continue;
        handed = NEVER;
        if (packet.state == ST_DELIVERED || packet.state == ST_LINK_DROPPED)
          handed = packet.last_out_cycle;
        if (handed < s_end || packet.decision_edge > s_begin)
          continue;
        high++;
        if (!packet.may_drop)
          low++;
      end
    endfunction

    // Last selected packet of a flow before this one, if known
    function expected_packet selected_before(expected_packet packet, output bit known, output bit fresh);
      expected_packet walk = packet.previous;
      known = 1;
      fresh = packet.flow_fresh;
      while (walk != null) begin
        if (walk.state == ST_DELIVERED || walk.state == ST_LINK_DROPPED)
          return walk;
        if (walk.state != ST_DROPPED) begin
          known = 0;
          return null;
        end
        fresh = walk.flow_fresh;
        walk = walk.previous;
      end
      return null;
    endfunction

    // Paths allowed for an endpoint packet under one pair of route rows: bit 0 for path 0, bit 1 for path 1
    function bit [1:0] allowed_paths(expected_packet packet, logic [63:0] row0, logic [63:0] row1, longint first_out,
                                     output string rule);
      bit [1:0] valid = {row1[15], row0[15]};
      expected_packet earlier;
      bit known;
      bit fresh;
      bit idle = 0;
      int port0;
      int port1;
      longint low0, high0, low1, high1;
      longint credits;
      rule = "any valid path";
      if (valid != 2'b11) begin
        rule = "one valid path";
        return valid;
      end
      if (packet.flow_unsure)
        return valid;
      earlier = selected_before(packet, known, fresh);
      if (!known)
        return valid;
      if (earlier != null)
        if (earlier.flow_unsure) begin
          rule = "any path, flow entry written by register";
          return valid;
        end
      if (earlier == null) begin
        if (!fresh)
          return valid;
        idle = 1;
      end else if (earlier.last_out_cycle - RETIRE_LAG > packet.decision_last) begin
        if (earlier.actual_path < 0)
          return valid;
        rule = $sformatf("flow in flight behind packet %0d on path %0d", earlier.id, earlier.actual_path);
        return 2'b01 << earlier.actual_path;
      end else if (earlier.last_out_cycle + RETIRE_LAG < packet.accept_cycle) begin
        idle = 1;
      end
      if (!idle)
        return valid;

      // choose by credit when the difference is clear
      port0 = int'(row0[3:0]);
      port1 = int'(row1[3:0]);
      if (port0 == port1) begin
        rule = "idle flow, tie on one port";
        return 2'b01 << tie_path(packet.flow);
      end
      if (certain_tie(packet, port0, port1, first_out, credits)) begin
        rule = $sformatf("idle flow, tie at %0d credits on ports %0d and %0d", credits, port0, port1);
        return 2'b01 << tie_path(packet.flow);
      end
      credit_range(port0, packet.accept_cycle, packet.decision_last, low0, high0);
      credit_range(port1, packet.accept_cycle, packet.decision_last, low1, high1);
      if (low0 - high1 >= CREDIT_MARGIN) begin
        rule = $sformatf("idle flow, port %0d has %0d..%0d credits, port %0d has %0d..%0d", port0, low0, high0,
                         port1, low1, high1);
        return 2'b01;
      end
      if (low1 - high0 >= CREDIT_MARGIN) begin
        rule = $sformatf("idle flow, port %0d has %0d..%0d credits, port %0d has %0d..%0d", port1, low1, high1,
                         port0, low0, high0);
        return 2'b10;
      end
      return valid;
    endfunction

    // Does an output packet match this expected one?
    function bit packet_matches(expected_packet packet, byte unsigned data[$], int port, longint first_out,
                                output int path, output string rule);
      byte_queue_t expected;
      bit [1:0] allowed;
      bit found = 0;
      logic [63:0] row;
      path = -1;
      rule = "";
      if (packet.kind == KIND_TRANSIT) begin
        expected = rewrite_transit(packet.data);
        return int'(packet.data[6] & 8'h0f) == port && same_bytes(expected, data);
      end
      foreach (packet.path0_rows[i])
        foreach (packet.path1_rows[j]) begin
          allowed = allowed_paths(packet, packet.path0_rows[i], packet.path1_rows[j], first_out, rule);
          for (int p = 0; p < 2; p++) begin
            row = p == 0 ? packet.path0_rows[i] : packet.path1_rows[j];
            if (!allowed[p] || !row[15])
              continue;
            if (int'(row[3:0]) != port)
              continue;
            expected = rewrite_endpoint(packet.data, row);
            if (same_bytes(expected, data)) begin
              if (found && path != p)
                path = -2;
              else
                path = p;
              found = 1;
            end
          end
        end
      if (path == -2)
        path = -1;
      return found;
    endfunction

    // Expected output of a packet for messages: the first allowed candidate
    function string expected_text(expected_packet packet);
      byte_queue_t expected;
      logic [63:0] row;
      if (packet.kind == KIND_TRANSIT) begin
        expected = rewrite_transit(packet.data);
        return $sformatf("port %0d bytes %s", packet.data[6] & 8'h0f, bytes_text(expected, 24));
      end
      if (packet.path0_rows.size() == 0)
        return "no route";
      row = packet.path0_rows[0][15] ? packet.path0_rows[0] : packet.path1_rows[0];
      expected = rewrite_endpoint(packet.data, row);
      return $sformatf("port %0d or the other path, bytes %s (length %0d)", row[3:0], bytes_text(expected, 24),
                       expected.size());
    endfunction

    // A whole packet came out of the crossbar port
    function expected_packet deliver(byte unsigned data[$], int port, longint first_cycle, longint last_cycle);
      int flow;
      int path;
      string rule;
      expected_packet found = null;
      int index = -1;
      if (data.size() < 6) begin
        fail($sformatf("crossbar packet of %0d bytes on port %0d at cycle %0d is shorter than a header",
                       data.size(), port, first_cycle));
        return null;
      end
      flow = int'({data[5], data[4]} & 16'h01ff);
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].state != ST_PENDING || pending[i].flow != flow)
          continue;
        if (packet_matches(pending[i], data, port, first_cycle, path, rule)) begin
          found = pending[i];
          index = i;
          break;
        end
        if (pending[i].may_drop) begin
          resolve_drop(pending[i]);
          continue;
        end
        fail($sformatf("crossbar packet at cycle %0d on port %0d, bytes %s (length %0d), does not match the next %s of flow %0d; expected %s",
                       first_cycle, port, bytes_text(data, 24), data.size(), pending[i].describe(), flow,
                       expected_text(pending[i])));
        pending[i].state = ST_DROPPED;
        port_last_beat[port] = last_cycle;
        cleanup();
        return null;
      end
      port_last_beat[port] = last_cycle;
      if (found == null) begin
        fail($sformatf("crossbar packet at cycle %0d on port %0d, flow %0d, bytes %s (length %0d) was never sent or came twice",
                       first_cycle, port, flow, bytes_text(data, 24), data.size()));
        return null;
      end

      // packets leave in sequence order
      if (check_global_order)
        for (int i = 0; i < index; i++)
          if (pending[i].state == ST_PENDING && !pending[i].may_drop) begin
            fail($sformatf("%s left at cycle %0d earlier the older %s", found.describe(), first_cycle,
                           pending[i].describe()));
            break;
          end

      if (found.may_drop)
        resolve_delivery(found);
      found.state = ST_DELIVERED;
      found.actual_path = path;
      if (found.kind == KIND_ENDPOINT)
        count_rule(rule);
      found.port = port;
      found.first_out_cycle = first_cycle;
      found.last_out_cycle = last_cycle;
      found.rule = rule;
      retired_low++;
      retired_high++;
      delivered++;
      cleanup();
      return found;
    endfunction

    // Settle the counters of a packet that might have been dropped
    // Tally which selection rule checked each endpoint packet
    function void count_rule(string rule);
      if (rule.substr(0, 5) == "flow i")
        rule_in_flight++;
      else if (rule.substr(0, 13) == "idle flow, tie")
        rule_tie++;
      else if (rule.substr(0, 9) == "idle flow,")
        rule_credit++;
      else if (rule == "one valid path")
        rule_single++;
      else
        rule_free++;
    endfunction

    function string rule_summary();
      return $sformatf("%0d kept by a flow in flight, %0d by credit, %0d by a tie, %0d with one valid path, %0d free",
                       rule_in_flight, rule_credit, rule_tie, rule_single, rule_free);
    endfunction

    function void resolve_drop(expected_packet packet);
      packet.state = ST_DROPPED;
      case (packet.drop_reason)
        REASON_NO_PATH: begin
          no_path_low++;
          packets_high--;
        end
        REASON_LINK_RESET: begin
          link_drops_low++;
          retired_low++;
        end
        default: ;
      endcase
    endfunction

    function void resolve_delivery(expected_packet packet);
      case (packet.drop_reason)
        REASON_NO_PATH: begin
          no_path_high--;
          packets_low++;
        end
        REASON_LINK_RESET: begin
          link_drops_high--;
          retired_high--;
        end
        default: ;
      endcase
    endfunction

    // The crossbar port cut a packet: its first beats identify it
    function void link_reset_cut(byte unsigned data[$], int port, longint cycle);
      int flow;
      if (data.size() < 6) begin
        fail($sformatf("cut crossbar packet on port %0d has no header", port));
        return;
      end
      flow = int'({data[5], data[4]} & 16'h01ff);
      foreach (pending[i]) begin
        if (pending[i].state != ST_PENDING || pending[i].flow != flow)
          continue;
        pending[i].state = ST_LINK_DROPPED;
        pending[i].port = port;
        port_last_beat[port] = cycle;
        pending[i].last_out_cycle = cycle;
        pending[i].actual_path = cut_path(pending[i], port);
        if (pending[i].may_drop)
          resolve_delivery(pending[i]);
        link_drops_low++;
        link_drops_high++;
        retired_low++;
        retired_high++;
        $display("[%0d] crossbar link reset cut %s", cycle, pending[i].describe());
        cleanup();
        return;
      end
      fail($sformatf("cut crossbar packet on port %0d, flow %0d, matches nothing in flight", port, flow));
    endfunction

    function int cut_path(expected_packet packet, int port);
      bit on0 = 0;
      bit on1 = 0;
      if (packet.kind != KIND_ENDPOINT)
        return -1;
      foreach (packet.path0_rows[k])
        if (packet.path0_rows[k][15] && packet.path0_rows[k][3:0] == 4'(port))
          on0 = 1;
      foreach (packet.path1_rows[k])
        if (packet.path1_rows[k][15] && packet.path1_rows[k][3:0] == 4'(port))
          on1 = 1;
      if (on0 && !on1)
        return 0;
      if (on1 && !on0)
        return 1;
      return -1;
    endfunction

    function void cleanup();
      while (pending.size() > 0 && pending[0].state != ST_PENDING)
        void'(pending.pop_front());
    endfunction

    function int outstanding();
      int count = 0;
      foreach (pending[i])
        if (pending[i].state == ST_PENDING && !pending[i].may_drop)
          count++;
      return count;
    endfunction

    // Report what never came out
    function void report_missing(string when);
      int shown = 0;
      foreach (pending[i])
        if (pending[i].state == ST_PENDING && !pending[i].may_drop) begin
          if (shown < 5)
            fail($sformatf("%s: %s never left the crossbar port; expected %s", when, pending[i].describe(),
                           expected_text(pending[i])));
          shown++;
        end
    endfunction

    // Drop every remaining maybe-dropped packet once the port is idle
    function void settle_drops();
      foreach (pending[i])
        if (pending[i].state == ST_PENDING && pending[i].may_drop)
          resolve_drop(pending[i]);
      cleanup();
    endfunction
  endclass

endpackage
