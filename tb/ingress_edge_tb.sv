// Ingress edge testbench

`timescale 1ns/1ps
`include "ingress_edge_config.svh"

module ingress_edge_tb;
  import ingress_model_pkg::*;
  import xbar_model_pkg::*;
  import packet_gen_pkg::*;
  import register_master_pkg::*;

  // Take the count from the file that sets the design's default
  localparam int LOOKUP_CONTEXTS = `INGRESS_LOOKUP_CONTEXTS;
  localparam int STAGING_BEATS = 128;

  // Acknowledge bounds in clk_div4 cycles from the first edge that samples reg_req: the block takes the request
  // one edge later (C), and k is at most 4, 5 for a FLOW_COUNT read or 12 for a flow-table access.
  localparam int REG_ACK_BOUND = 1 + 4;
  localparam int REG_ACK_BOUND_COUNT = 1 + 5;
  localparam int REG_ACK_BOUND_FLOW = 1 + 12;
  localparam int TABLE_CLEAR_CYCLES = 256;
  localparam int READY_AFTER_RESET = 272;

  // clock and ports
  real period_ns = 0.941176;
  logic clk_core = 0;

  logic phase_zero = 0;
  logic rst_core_n = 0;
  logic rst_div2_n = 0;
  logic rst_div4_n = 0;
  logic link_valid = 0;
  logic link_ready;
  logic [511:0] link_data = '0;
  logic link_start = 0;
  logic link_end = 0;
  logic [6:0] link_bytes = '0;
  logic xbar_valid;
  logic [1023:0] xbar_data;
  logic [3:0] xbar_port;
  logic xbar_start;
  logic xbar_end;
  logic [7:0] xbar_bytes;
  logic [15:0] xbar_credit = '0;
  logic xbar_phase;
  logic xbar_reset_n;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_phase;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ingress_edge dut (.*);

  // Generate clk_core from +period_ns, edge times rounded to the simulator's precision
  initial begin
    real next_edge;
    void'($value$plusargs("period_ns=%f", period_ns));
    next_edge = period_ns / 2.0;
    forever begin
      #(next_edge * 1ns - $realtime);
      clk_core = ~clk_core;
      next_edge += period_ns / 2.0;
    end
  end

  // bench state
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 20000;
  random_source random;
  packet_generator generator;
  reference_model model;
  crossbar_model xbar;

  // reset control: the test sets the wanted levels, the cycle process applies them
  logic want_rst_core_n = 0;
  logic want_rst_div2_n = 0;
  logic want_rst_div4_n = 0;
  bit core_in_reset = 1;
  longint core_reset_cycle = 0;
  longint core_release_cycle = -1;
  longint edge_e = -1;
  longint core_ack_limit = -1;
  bit xbar_phase_absolute = 0;
  bit reg_phase_absolute = 0;
  longint div2_fall_cycle = -1;
  longint div2_rise_cycle = -1;
  bit xbar_quiet = 0;
  bit xbar_quiet_reported = 0;
  bit reg_hold_through_reset = 0;
  longint clear_end_cycle = -1;
  longint div2_reset_cycle = -1;
  longint div4_reset_cycle = -1;
  longint div4_release_cycle = -1;
  longint phase_zero_cycle = -1;
  longint phase_zero_pending = -1;
  int releases = 0;

  // root divider strobe, and the root phase at which the next core reset is released
  bit strobe_running = 1;
  int strobe_shift = 0;
  bit strobe_disturbed = 0;
  int release_offset = 0;

  // output monitors
  logic [1041:0] xbar_previous;
  logic [33:0] reg_previous;
  int xbar_phase_state = 0;
  int reg_phase_state = 0;
  longint xbar_phase_deadline = -1;
  longint reg_phase_deadline = -1;
  longint xbar_phase_first = -1;
  longint reg_phase_first = -1;
  longint xbar_reset_high_cycle = -1;
  bit xbar_reset_low_seen = 0;
  longint link_hold_until = -1;

  // link driver
  link_packet link_queue[$];
  link_packet drive_packet = null;
  int drive_beat = 0;
  int drive_gap = 0;
  int link_gap_percent = 0;
  bit link_taken = 0;
  longint link_beats = 0;
  longint link_headers = 0;
  longint first_accept_after_reset = -1;
  bit gap_watch = 0;
  longint gap_last_low = -1;
  longint gap_starts[$];
  int gap_lengths[$];

  // register master
  register_access reg_queue[$];
  register_access reg_current = null;
  int reg_state = 0;
  int reg_hold_left = 0;
  longint reg_grace_until = -1;
  int reg_latency_max = 0;

  localparam int REG_IDLE = 0;
  localparam int REG_WAIT = 1;
  localparam int REG_HOLD = 2;
  localparam int REG_LOW = 3;

  // figures
  longint max_latency = 0;

  function automatic bit phase_known();
    return phase_zero_cycle >= 0;
  endfunction

  function automatic bit div2_edge(longint c);
    return phase_zero_cycle >= 0 && c > phase_zero_cycle && ((c - phase_zero_cycle) % 2) == 0;
  endfunction

  function automatic bit div4_edge(longint c);
    return phase_zero_cycle >= 0 && c > phase_zero_cycle && ((c - phase_zero_cycle) % 4) == 0;
  endfunction

  function automatic int beats_of(link_packet packet);
    return (packet.data.size() + 63) / 64;
  endfunction

  // Present beat b of a packet, with noise beyond its bytes
  function automatic void present_beat(link_packet packet, int b);
    int length = packet.data.size();
    int index;
    for (int i = 0; i < 64; i++) begin
      index = 64 * b + i;
      link_data[8*i +: 8] = index < length ? packet.data[index] : 8'(random.next());
    end
    link_start = b == 0;
    link_end = b == beats_of(packet) - 1;
    link_bytes = link_end ? 7'(length - 64 * b) : 7'(random.next());
    link_valid = 1;
  endfunction

  // Link port: record the beat that the last edge took, then present the next
  function automatic void link_step();
    if (link_taken && drive_packet != null) begin
      if ((core_in_reset && cycle > core_reset_cycle + 2) || cycle <= clear_end_cycle)
        fail($sformatf("link beat taken at cycle %0d while the core is in reset or the tables are cleared", cycle));
      if (drive_beat == 0) begin
        drive_packet.expected = model.accept(drive_packet.data, cycle);
        drive_packet.accept_cycle = cycle;
        link_headers++;
        if (first_accept_after_reset < 0)
          first_accept_after_reset = cycle;
      end
      link_beats++;
      drive_beat++;
      if (drive_beat == beats_of(drive_packet)) begin
        drive_packet.sent = 1;
        drive_packet = null;
        drive_beat = 0;
      end
    end
    if ((link_taken || !link_valid) && cycle >= link_hold_until) begin
      link_valid = 0;
      if (drive_packet == null && link_queue.size() > 0) begin
        drive_packet = link_queue.pop_front();
        drive_beat = 0;
        drive_gap = drive_packet.gap_before;
      end
      if (drive_packet != null) begin
        if (drive_gap > 0)
          drive_gap--;
        else if (drive_beat > 0 && link_gap_percent > 0 && random.chance(link_gap_percent))
          link_valid = 0;
        else
          present_beat(drive_packet, drive_beat);
      end
    end
  endfunction

  // Record the link_ready low cycles that a test watches, a low cycle within 8 of the last joining its gap
  function automatic void gap_step();
    if (!gap_watch)
      return;
    if (link_ready !== 1'b1) begin
      if (gap_starts.size() == 0 || cycle - gap_last_low > 8) begin
        gap_starts.push_back(cycle);
        gap_lengths.push_back(0);
      end
      gap_lengths[gap_lengths.size() - 1]++;
      gap_last_low = cycle;
    end
  endfunction

  // Build an access from plain values: a function call as a constructor argument arrives as 0 in Verilator 5.046
  function automatic register_access make_access(bit write, logic [15:0] address, logic [31:0] data);
    register_access access;
    access = new(write, address, data);
    return access;
  endfunction

  function automatic bit is_flow_address(logic [15:0] address);
    return address >= REG_FLOW && address < REG_FLOW + 16'h0200;
  endfunction

  function automatic bit is_count_address(logic [15:0] address);
    return address >= REG_FLOW_COUNT && address < REG_FLOW_COUNT + 16'h0200;
  endfunction

  // Simulators need not skip the right side of && on a null handle
  function automatic bit waiting_access();
    if (reg_current == null)
      return 0;
    return !reg_current.done;
  endfunction

  function automatic state_t state_of(link_packet packet);
    if (packet.expected == null)
      return ST_PENDING;
    return packet.expected.state;
  endfunction

  // Model hooks for register accesses
  function automatic void reg_issued(register_access access);
    int dest = int'(access.address[10:2]);
    int path = int'(access.address[1]);
    if (!access.write)
      return;
    if (access.address < 16'h0800)
      model.route_word_write(dest, path, int'(access.address[0]), access.data, access.issue_cycle);
    else if (is_flow_address(access.address))
      model.flow_write_started(int'(access.address[8:0]), access.issue_cycle);
  endfunction

  function automatic void reg_finished(register_access access, bit acked);
    int dest = int'(access.address[10:2]);
    int path = int'(access.address[1]);
    if (!access.write)
      return;
    if (access.address < 16'h0800 && access.address[0]) begin
      if (acked)
        model.route_write_settled(dest, path, access.ack_cycle);
      else
        model.routes[dest * 2 + path].unsure();
    end else if (is_flow_address(access.address)) begin
      model.flow_write_settled(int'(access.address[8:0]), acked ? access.ack_cycle : cycle);
    end
  endfunction

  function automatic void check_range(string name, longint value, longint low, longint high, int bits);
    longint modulus = longint'(1) << bits;
    if (value < (low % modulus) || value > (high % modulus))
      fail($sformatf("%s reads %0d, the model expects %0d..%0d", name, value, low % modulus, high % modulus));
  endfunction

  // Check read data against the model
  function automatic void reg_check(register_access access);
    logic [15:0] address = access.address;
    logic [31:0] data = access.read_data;
    logic [63:0] row;
    if (access.write) begin
      if (data != 0)
        fail($sformatf("%s acknowledged with reg_rdata 0x%08x instead of 0", access.describe(), data));
      return;
    end
    if (access.check && ((data ^ access.expect_value) & access.expect_mask) != 0)
      fail($sformatf("%s%s returned 0x%08x, expected 0x%08x under mask 0x%08x", access.describe(),
                     access.label == "" ? "" : {" (", access.label, ")"}, data, access.expect_value,
                     access.expect_mask));
    if (address < 16'h0800) begin
      route_history history = model.routes[int'(address[10:1])];
      if (!history.pending() && history.settled[history.settled.size() - 1] != NEVER - 1) begin
        row = history.current();
        if (data != (address[0] ? row[63:32] : row[31:0]))
          fail($sformatf("%s returned 0x%08x, the route row holds 0x%016x", access.describe(), data, row));
      end
    end else if (is_flow_address(address) || is_count_address(address)) begin
      // flow entries and counts are compared by the test that reads them
    end else if (address == REG_STATUS) begin
      if (!data[0])
        fail($sformatf("STATUS read 0x%08x at cycle %0d shows the tables not ready", data, access.ack_cycle));
      if (data[31:4] != 0)
        fail($sformatf("STATUS read 0x%08x has unused bits set", data));
      if (data[3] && !strobe_disturbed)
        fail($sformatf("STATUS read 0x%08x shows a phase_zero disagreement, but the strobe has kept to the root", data));
    end else if (address > REG_STATUS && address <= REG_SEQ_RETIRE) begin
      if (access.check_counters) begin
        case (address)
          REG_PACKETS: check_range("PACKETS", longint'(data), model.packets_low, model.packets_high, 32);
          REG_DROP_MALFORMED: check_range("DROP_MALFORMED", longint'(data), model.malformed, model.malformed, 32);
          REG_DROP_NO_PATH: check_range("DROP_NO_PATH", longint'(data), model.no_path_low, model.no_path_high, 32);
          REG_DROP_LINK_RESET: check_range("DROP_LINK_RESET", longint'(data), model.link_drops_low,
                                           model.link_drops_high, 32);
          REG_SEQ_NEXT: check_range("SEQ_NEXT", longint'(data), model.packets_low, model.packets_high, 24);
          REG_SEQ_RETIRE: check_range("SEQ_RETIRE", longint'(data), model.retired_low, model.retired_high, 24);
          default: ;
        endcase
      end
    end else begin
      if (data != 0)
        fail($sformatf("%s of an unused address returned 0x%08x", access.describe(), data));
    end
  endfunction

  // Register master, at every clk_div4 edge
  function automatic void register_sample();
    int limit;
    if (reg_ack === 1'b1) begin
      if (reg_state == REG_WAIT && reg_current != null && cycle <= reg_grace_until && !reg_current.held_through) begin
        $display("[%0d] reg_ack of %s rose before the reset reached the register port", cycle,
                 reg_current.describe());
      end
      if (reg_state == REG_WAIT && reg_current != null) begin
        reg_current.acked = 1;
        reg_current.done = 1;
        reg_current.ack_cycle = cycle;
        reg_current.read_data = reg_rdata;
        if (clear_end_cycle >= 0 && cycle < clear_end_cycle)
          fail($sformatf("%s acknowledged at cycle %0d during the table clear (ends at %0d)",
                         reg_current.describe(), cycle, clear_end_cycle));
        if (reg_current.latency() > reg_latency_max)
          reg_latency_max = reg_current.latency();
        reg_check(reg_current);
        reg_finished(reg_current, 1);
        if (reg_current.hold > 0) begin
          reg_state = REG_HOLD;
          reg_hold_left = reg_current.hold;
        end else begin
          reg_req = 0;
          reg_state = REG_LOW;
        end
      end else if (cycle <= reg_grace_until) begin
        $display("[%0d] reg_ack of an access that the register reset cut", cycle);
      end else begin
        fail($sformatf("reg_ack at cycle %0d with no access waiting for it (state %0d)", cycle, reg_state));
      end
    end else if (reg_state == REG_HOLD) begin
      reg_hold_left--;
      if (reg_hold_left == 0) begin
        reg_req = 0;
        reg_state = REG_LOW;
      end
    end else if (reg_state == REG_LOW) begin
      reg_state = REG_IDLE;
    end

    // time out an access
    if (reg_state == REG_WAIT && waiting_access() && rst_div4_n && !core_in_reset) begin
      limit = reg_current.bound;
      if ((cycle - reg_current.issue_cycle) / 4 == limit + 1)
        fail($sformatf("%s issued at cycle %0d has no acknowledge within %0d clk_div4 cycles",
                       reg_current.describe(), reg_current.issue_cycle, limit));
    end

  endfunction

  // Start the next access once reg_req has been seen low
  function automatic void register_start();
    bit in_reset = !rst_div4_n || !rst_core_n || core_in_reset;
    if (reg_state == REG_IDLE && (!in_reset || (reg_hold_through_reset && rst_core_n)) && reg_queue.size() > 0) begin
      reg_current = reg_queue.pop_front();
      reg_current.held_through = in_reset;
      reg_req = 1;
      reg_write = reg_current.write;
      reg_addr = reg_current.address;
      reg_wdata = reg_current.write ? reg_current.data : 32'(random.next());
      reg_current.issue_cycle = cycle + 4;
      reg_current.bound = is_flow_address(reg_current.address) ? REG_ACK_BOUND_FLOW : REG_ACK_BOUND;
      if (is_count_address(reg_current.address) && !reg_current.write)
        reg_current.bound = REG_ACK_BOUND_COUNT;
      if (core_release_cycle >= 0 && cycle + 4 < edge_e + READY_AFTER_RESET)
        reg_current.bound += int'((edge_e + READY_AFTER_RESET - cycle - 4 + 3) / 4);
      reg_issued(reg_current);
      reg_state = REG_WAIT;
    end
  endfunction

  // A reset of the register port or the core cuts the access in flight
  function automatic void register_abort(longint grace);
    reg_grace_until = grace;
    if (reg_hold_through_reset && reg_state == REG_WAIT && waiting_access()) begin
      reg_current.held_through = 1;
      return;
    end
    if (reg_state == REG_WAIT && waiting_access()) begin
      reg_current.aborted = 1;
      reg_current.done = 1;
      reg_finished(reg_current, 0);
    end
    reg_req = 0;
    reg_state = REG_LOW;
  endfunction

  // First clk_div4 edge at or after a cycle
  function automatic longint next_div4_edge(longint from);
    longint c = from;
    while (!div4_edge(c))
      c++;
    return c;
  endfunction

  // Outputs change only at the edges of their own clock, and the phase outputs toggle at every one
  function automatic void phase_monitor();
    logic [1041:0] xbar_now = {xbar_valid, xbar_data, xbar_port, xbar_start, xbar_end, xbar_bytes, xbar_phase,
                               xbar_reset_n};
    logic [33:0] reg_now = {reg_ack, reg_rdata, reg_phase};
    bit xbar_toggled = xbar_now[1] !== xbar_previous[1];
    bit reg_toggled = reg_now[0] !== reg_previous[0];
    if (phase_known() && cycle != phase_zero_cycle && cycle > 4) begin
      if (!div2_edge(cycle) && xbar_now !== xbar_previous)
        fail($sformatf("crossbar outputs change at cycle %0d, a clk_core edge at which clk_div2 does not rise",
                       cycle));
      if (!div4_edge(cycle) && reg_now !== reg_previous)
        fail($sformatf("register outputs change at cycle %0d, a clk_core edge at which clk_div4 does not rise",
                       cycle));
      if (div2_edge(cycle)) begin
        if (xbar_toggled && xbar_phase_state == 0 && !core_in_reset && rst_div2_n) begin
          xbar_phase_state = 1;
          xbar_phase_first = cycle;
          xbar_phase_deadline = -1;
        end else if (!xbar_toggled && xbar_phase_state == 1) begin
          fail($sformatf("xbar_phase does not toggle at the clk_div2 edge of cycle %0d", cycle));
          xbar_phase_state = 2;
        end
      end
      if (div4_edge(cycle)) begin
        if (reg_toggled && reg_phase_state == 0 && !core_in_reset && rst_div4_n) begin
          reg_phase_state = 1;
          reg_phase_first = cycle;
          reg_phase_deadline = -1;
        end else if (!reg_toggled && reg_phase_state == 1) begin
          fail($sformatf("reg_phase does not toggle at the clk_div4 edge of cycle %0d", cycle));
          reg_phase_state = 2;
        end
      end
      if (xbar_phase_deadline >= 0 && cycle > xbar_phase_deadline && xbar_phase_state == 0) begin
        fail($sformatf("xbar_phase has not started toggling by cycle %0d", cycle));
        xbar_phase_deadline = -1;
      end
      if (reg_phase_deadline >= 0 && cycle > reg_phase_deadline && reg_phase_state == 0) begin
        fail($sformatf("reg_phase has not started toggling by cycle %0d", cycle));
        reg_phase_deadline = -1;
      end
    end
    xbar_previous = xbar_now;
    reg_previous = reg_now;
  endfunction

  // No port takes a transfer while the logic behind it is in reset, and each reset takes the stated cycles
  function automatic void reset_monitor();
    longint since;
    int offset;
    int xbar_rise;
    int reg_first;
    if (core_in_reset && cycle >= core_reset_cycle + 2 && link_ready !== 1'b0)
      fail($sformatf("link_ready is not low at cycle %0d during the core reset", cycle));
    if (!core_in_reset && edge_e >= 0 && cycle < edge_e + TABLE_CLEAR_CYCLES && link_ready !== 1'b0)
      fail($sformatf("link_ready is high at cycle %0d before the table clear ends at %0d", cycle,
                     edge_e + TABLE_CLEAR_CYCLES));
    if (!core_in_reset && edge_e >= 0 && cycle == edge_e + READY_AFTER_RESET && link_ready !== 1'b1)
      fail($sformatf("link_ready is not high at E + %0d (cycle %0d)", READY_AFTER_RESET, cycle));
    if (!core_in_reset && edge_e >= 0 && cycle == edge_e + TABLE_CLEAR_CYCLES + 1 && link_ready !== 1'b1)
      fail($sformatf("link_ready does not rise at E + %0d (cycle %0d)", TABLE_CLEAR_CYCLES + 1, cycle));

    // The events after the core reset ends at E depend on the root phase p at E: xbar_reset_n rises at E + 8 or
    // E + 7, xbar_phase then follows the root (1 where R is 0 or 1), and reg_phase first goes to 1 at E + 16 - p.
    if (!core_in_reset && edge_e >= 0 && cycle >= edge_e) begin
      since = cycle - edge_e;
      offset = root_phase(edge_e);
      xbar_rise = offset % 2 == 0 ? 8 : 7;
      reg_first = 16 - offset;
      if (xbar_phase_absolute) begin
        if (since < xbar_rise && (xbar_reset_n !== 1'b0 || xbar_phase !== 1'b0))
          fail($sformatf("at E + %0d (p = %0d) xbar_reset_n is %b and xbar_phase %b, both must be 0 until E + %0d",
                         since, offset, xbar_reset_n, xbar_phase, xbar_rise));
        if (since >= xbar_rise && xbar_reset_n !== 1'b1)
          fail($sformatf("xbar_reset_n is not high at E + %0d (p = %0d)", since, offset));
        if (since >= xbar_rise && xbar_phase !== 1'(root_phase(cycle) < 2))
          fail($sformatf("xbar_phase is %b at E + %0d (p = %0d), expected %b", xbar_phase, since, offset,
                         root_phase(cycle) < 2));
      end
      if (reg_phase_absolute) begin
        if (since < reg_first && reg_phase !== 1'b0)
          fail($sformatf("reg_phase is %b at E + %0d (p = %0d), must be 0 until E + %0d", reg_phase, since, offset,
                         reg_first));
        if (since >= reg_first && reg_phase !== 1'(((since - reg_first) % 8) < 4))
          fail($sformatf("reg_phase is %b at E + %0d (p = %0d), expected %b", reg_phase, since, offset,
                         ((since - reg_first) % 8) < 4));
      end
    end

    if (div2_edge(cycle)) begin
      if (core_in_reset && cycle >= core_reset_cycle + 6 && xbar_reset_n !== 1'b0)
        fail($sformatf("xbar_reset_n is not low at cycle %0d, 6 cycles after the core reset", cycle));
      if (div2_fall_cycle >= 0 && !core_in_reset) begin
        if (cycle < div2_fall_cycle && xbar_reset_n !== 1'b1)
          fail($sformatf("xbar_reset_n falls at cycle %0d, before D + 2 (cycle %0d)", cycle, div2_fall_cycle));
        if (cycle >= div2_fall_cycle && (div2_rise_cycle < 0 || cycle < div2_rise_cycle) && xbar_reset_n !== 1'b0)
          fail($sformatf("xbar_reset_n is high at cycle %0d during the crossbar link reset (D + 2 at %0d)", cycle,
                         div2_fall_cycle));
        if (div2_rise_cycle >= 0 && cycle >= div2_rise_cycle && xbar_reset_n !== 1'b1)
          fail($sformatf("xbar_reset_n is low at cycle %0d, after F + 2 (cycle %0d)", cycle, div2_rise_cycle));
        if (div2_rise_cycle >= 0 && cycle >= div2_rise_cycle + 4)
          div2_fall_cycle = -1;
      end
      if (xbar_reset_n === 1'b0)
        xbar_reset_low_seen = 1;
      if (xbar_reset_n === 1'b1 && xbar_reset_low_seen) begin
        xbar_reset_high_cycle = cycle;
        xbar_reset_low_seen = 0;
      end

      // beat outputs but xbar_data are 0 from the reset until the first beat
      if (xbar_reset_n === 1'b0 && !xbar_quiet) begin
        xbar_quiet = 1;
        xbar_quiet_reported = 0;
      end
      if (xbar_valid === 1'b1)
        xbar_quiet = 0;
      if (xbar_quiet && phase_known() && !(core_in_reset && cycle < core_reset_cycle + 8) &&
          {xbar_valid, xbar_port, xbar_start, xbar_end, xbar_bytes} !== '0 && !xbar_quiet_reported) begin
        xbar_quiet_reported = 1;
        fail($sformatf("crossbar beat outputs are not 0 at cycle %0d between a reset and the first beat (valid %b port %0d start %b end %b bytes %0d)",
                       cycle, xbar_valid, xbar_port, xbar_start, xbar_end, xbar_bytes));
      end
    end
    if (div4_edge(cycle) && reg_ack === 1'b1) begin
      if ((core_in_reset && cycle > core_ack_limit) ||
          (div4_reset_cycle >= 0 && div4_release_cycle < div4_reset_cycle && cycle > div4_reset_cycle + 8))
        fail($sformatf("reg_ack at cycle %0d during a reset of the register port", cycle));
    end
  endfunction

  // Apply the reset levels that the test wants, each domain's at its own clock edges
  function automatic void reset_step();
    // Release the core reset only where E falls at the wanted root phase
    if (want_rst_core_n !== rst_core_n && (!want_rst_core_n || root_phase(cycle + 2) == release_offset)) begin
      rst_core_n = want_rst_core_n;
      if (!rst_core_n) begin
        $display("[%0d] core reset asserted", cycle);
        core_in_reset = 1;
        core_reset_cycle = cycle;
        model.core_reset_started();
        xbar_phase_absolute = 0;
        reg_phase_absolute = 0;
        core_ack_limit = next_div4_edge(cycle + 3);
        // Take the beat away with the reset, and present only a new header once it has acted
        if (drive_packet != null && drive_beat == 0)
          link_queue.push_front(drive_packet);
        drive_packet = null;
        drive_beat = 0;
        link_valid = 0;
        link_hold_until = cycle + 4;
        register_abort(core_ack_limit);
        xbar_phase_state = 0;
        reg_phase_state = 0;
        xbar_phase_deadline = -1;
        reg_phase_deadline = -1;
      end else begin
        $display("[%0d] core reset released", cycle);
        core_in_reset = 0;
        core_release_cycle = cycle;
        edge_e = cycle + 2;
        phase_zero_pending = cycle + 2;
        clear_end_cycle = cycle + 2 + TABLE_CLEAR_CYCLES;
        xbar_phase_absolute = 1;
        reg_phase_absolute = 1;
        strobe_disturbed = 0;
        xbar_quiet = 1;
        div2_fall_cycle = -1;
        div2_rise_cycle = -1;
        first_accept_after_reset = -1;
        xbar_reset_high_cycle = -1;
        xbar_phase_deadline = cycle + 2 + 14;
        reg_phase_deadline = cycle + 2 + 24;
        model.core_reset(cycle);
        releases++;
      end
    end
    if (want_rst_div2_n !== rst_div2_n && (!phase_known() || div2_edge(cycle))) begin
      rst_div2_n = want_rst_div2_n;
      if (!rst_div2_n) begin
        div2_reset_cycle = cycle;
        xbar_phase_absolute = 0;
        div2_fall_cycle = cycle + 6;
        div2_rise_cycle = -1;
        xbar_phase_state = 0;
        xbar_phase_deadline = -1;
        xbar_reset_high_cycle = -1;
        if (phase_known())
          $display("[%0d] crossbar link reset asserted", cycle);
      end else begin
        div2_rise_cycle = core_in_reset ? -1 : cycle + 6;
        xbar_reset_high_cycle = -1;
        if (phase_known()) begin
          $display("[%0d] crossbar link reset released", cycle);
          if (!core_in_reset)
            xbar_phase_deadline = cycle + 16;
        end
      end
    end
    if (want_rst_div4_n !== rst_div4_n && (!phase_known() || div4_edge(cycle))) begin
      rst_div4_n = want_rst_div4_n;
      if (!rst_div4_n) begin
        div4_reset_cycle = cycle;
        reg_phase_absolute = 0;
        reg_phase_state = 0;
        reg_phase_deadline = -1;
        if (phase_known()) begin
          $display("[%0d] register port reset asserted", cycle);
          register_abort(cycle + 8);
        end
      end else begin
        div4_release_cycle = cycle;
        if (reg_state == REG_WAIT && waiting_access())
          if (reg_current.held_through)
            reg_current.issue_cycle = cycle + 8;
        if (phase_known()) begin
          $display("[%0d] register port reset released", cycle);
          if (!core_in_reset)
            reg_phase_deadline = cycle + 28;
        end
      end
    end
  endfunction

  // One clk_core cycle of the bench, between two rising edges
  always @(negedge clk_core) if (!bench_finished) begin
    cycle++;
    model.record_credit(cycle);
    phase_zero = strobe_running && root_phase(cycle - strobe_shift) == 0;
    if (phase_zero_pending >= 0 && cycle == phase_zero_pending) begin
      phase_zero_cycle = cycle - root_phase(cycle);
      phase_zero_pending = -1;
    end
    phase_monitor();
    reset_monitor();
    link_step();
    gap_step();
    burst_step();
    if (div2_edge(cycle))
      xbar_credit = xbar.step(cycle, xbar_reset_n === 1'b1, core_in_reset || (core_release_cycle >= 0 &&
                              cycle < core_release_cycle + 16), xbar_valid === 1'b1, xbar_data, int'(xbar_port),
                              xbar_start === 1'b1, xbar_end === 1'b1, int'(xbar_bytes));
    if (div4_edge(cycle) && releases > 0)
      register_sample();
    reset_step();
    if (div4_edge(cycle) && releases > 0)
      register_start();
    link_taken = link_valid && link_ready === 1'b1;
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s did not end within %0d cycles", test_name, cycle_limit));
      finish_bench();
    end
    if (error_count >= error_limit) begin
      $display("BENCH stopping after %0d errors", error_count);
      finish_bench();
    end
  end

  // Test helpers
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic progress(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endtask

  task automatic run(register_access access);
    reg_queue.push_back(access);
    while (!access.done)
      @(posedge clk_core);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, int hold = 0);
    register_access access;
    access = make_access(1, address, data);
    access.hold = hold;
    run(access);
    if (!access.acked)
      fail($sformatf("%s was cut without an acknowledge", access.describe()));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data, input int hold = 0);
    register_access access;
    access = make_access(0, address, 0);
    access.hold = hold;
    run(access);
    data = access.read_data;
    if (!access.acked)
      fail($sformatf("%s was cut without an acknowledge", access.describe()));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff,
                            input string label = "");
    register_access access;
    access = make_access(0, address, 0);
    access.expect_bits(value, mask);
    access.label = label;
    run(access);
  endtask

  // Read a flow entry written by the register port: the scrubber may have cleared busy of an idle one
  task automatic expect_flow(int flow, logic [31:0] written, bit may_scrub, string label);
    logic [31:0] data;
    logic [31:0] scrubbed;
    scrubbed = {1'b0, written[30], 6'd0, written[23:0]};
    read_register(flow_address(flow), data);
    if (data !== written && !(may_scrub && data === scrubbed))
      fail($sformatf("FLOW[%0d] reads 0x%08x (%s), expected 0x%08x%s", flow, data, label, written,
                     may_scrub ? $sformatf(" or the scrubbed 0x%08x", scrubbed) : ""));
  endtask

  task automatic load_route(int dest, int path, logic [63:0] row);
    write_register(route_address(dest, path, 0), row[31:0]);
    write_register(route_address(dest, path, 1), row[63:32]);
  endtask

  // Read every counter and compare it with the model, once nothing is in flight
  task automatic check_counters(string when);
    logic [31:0] data;
    logic [31:0] seq_next;
    logic [31:0] seq_retire;
    register_access access;
    progress({"counters ", when});
    for (int address = REG_PACKETS; address <= REG_SEQ_RETIRE; address++) begin
      access = make_access(0, 16'(address), 0);
      access.check_counters = 1;
      run(access);
      if (address == REG_SEQ_NEXT)
        seq_next = access.read_data;
      if (address == REG_SEQ_RETIRE)
        seq_retire = access.read_data;
    end
    if (seq_next != seq_retire)
      fail($sformatf("%s: SEQ_RETIRE %0d differs from SEQ_NEXT %0d with nothing in flight", when, seq_retire,
                     seq_next));
    read_register(REG_STATUS, data);
    if (data[1])
      fail($sformatf("%s: STATUS 0x%08x shows the crossbar link in reset", when, data));
  endtask

  task automatic send(link_packet packet);
    link_queue.push_back(packet);
  endtask

  task automatic wait_link_idle(int timeout = 4000);
    longint start = cycle;
    while (link_queue.size() > 0 || drive_packet != null) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        fail($sformatf("link port takes no beat for %0d cycles (link_ready %b)", timeout, link_ready));
        finish_bench();
      end
    end
  endtask

  // Wait until every packet sent has left the crossbar port
  task automatic drain(string when, int timeout = 4000);
    longint start;
    wait_link_idle(timeout);
    start = cycle;
    while (model.outstanding() > 0 || xbar.busy()) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        model.report_missing(when);
        finish_bench();
      end
    end
    cycles(24);
    model.settle_drops();
  endtask

  task automatic wait_delivered(link_packet packet, int timeout = 2000);
    longint start = cycle;
    while (!packet.sent || state_of(packet) == ST_PENDING) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        fail($sformatf("%s was not delivered within %0d cycles", packet.label, timeout));
        return;
      end
    end
  endtask

  // Reset everything and wait for the table clear
  task automatic bring_up(int offset);
    want_rst_core_n = 0;
    want_rst_div2_n = 0;
    want_rst_div4_n = 0;
    cycles(20 + offset);
    want_rst_div2_n = 1;
    want_rst_div4_n = 1;
    want_rst_core_n = 1;
    wait_tables("bring-up");
  endtask

  task automatic wait_tables(string when);
    longint start = cycle;
    while (link_ready !== 1'b1 || core_in_reset) begin
      @(posedge clk_core);
      if (cycle - start > 2 * TABLE_CLEAR_CYCLES + 200) begin
        fail($sformatf("%s: link_ready does not rise after the core reset", when));
        finish_bench();
      end
    end
    progress($sformatf("%s: link_ready rose at cycle %0d, %0d cycles after the core reset ended", when, cycle,
                       cycle - (core_release_cycle + 2)));
  endtask

  task automatic core_reset(int length);
    @(negedge clk_core);
    want_rst_core_n = 0;
    cycles(length);
    @(negedge clk_core);
    want_rst_core_n = 1;
    @(posedge clk_core);
  endtask

  // Standard routes: single-path destinations of each push size and two-path destinations
  localparam int DEST_KEEP = 9'h005;
  localparam int DEST_PUSH2 = 9'h10a;
  localparam int DEST_PUSH4 = 9'h033;
  localparam int DEST_PUSH6 = 9'h1f0;
  localparam int DEST_PAIR0 = 9'h07c;
  localparam int DEST_PAIR1 = 9'h1c7;

  task automatic load_standard_routes();
    progress("loading routes");
    load_route(DEST_KEEP, 0, generator.route_to(1, 1));
    load_route(DEST_PUSH2, 0, generator.route_to(4, 2));
    load_route(DEST_PUSH4, 0, generator.route_to(7, 3));
    load_route(DEST_PUSH6, 0, generator.route_to(10, 4));
    load_route(DEST_PAIR0, 0, generator.route_to(12, 2));
    load_route(DEST_PAIR0, 1, generator.route_to(13, 4));
    load_route(DEST_PAIR1, 0, generator.route_to(0, 3));
    load_route(DEST_PAIR1, 1, generator.route_to(15, 1));
  endtask

  function automatic int standard_dest(int index);
    case (index % 6)
      0: return DEST_KEEP;
      1: return DEST_PUSH2;
      2: return DEST_PUSH4;
      3: return DEST_PUSH6;
      4: return DEST_PAIR0;
      default: return DEST_PAIR1;
    endcase
  endfunction

  // A packet of 65 to 122 bytes, endpoint or transit
  function automatic link_packet full_rate_packet();
    int length = random.range(65, 122);
    if (random.chance(50))
      return generator.endpoint(standard_dest(random.range(0, 5)), random.range(0, 63), length);
    return generator.transit(random.range(0, 15), random.range(1, 4), random.range(0, 511), length);
  endfunction

  // Latency of one packet into an empty pipeline
  task automatic measure_latency(link_packet packet, string kind, int bound, inout longint worst);
    longint latency;
    drain({"before latency of ", kind});
    send(packet);
    wait_delivered(packet);
    if (state_of(packet) != ST_DELIVERED)
      return;
    latency = packet.expected.first_out_cycle - packet.accept_cycle;
    if (latency > worst)
      worst = latency;
    if (latency > max_latency)
      max_latency = latency;
    if (latency > bound)
      fail($sformatf("%s taken at cycle %0d takes %0d cycles from the header beat to the first crossbar beat, above %0d",
                     kind, packet.accept_cycle, latency, bound));
  endtask

  // Sustained rate over a window of the link port
  task automatic rate_window(string prefix, int length, int packets_first, output longint headers_first,
                             output longint headers_last);
    longint beats0, headers0, xbar0, start;
    longint beats, headers, xbar_beats;
    while (link_headers < packets_first)
      @(posedge clk_core);
    beats0 = link_beats;
    headers0 = link_headers;
    xbar0 = xbar.beats_total;
    start = cycle;
    cycles(length);
    beats = (link_beats - beats0) * 1000 / (cycle - start);
    headers = (link_headers - headers0) * 1000 / (cycle - start);
    xbar_beats = (xbar.beats_total - xbar0) * 1000 / (cycle - start);
    headers_first = headers0;
    headers_last = link_headers;
    progress($sformatf("window of %0d cycles from cycle %0d: %0d link beats, %0d headers, %0d crossbar beats",
                       cycle - start, start, link_beats - beats0, link_headers - headers0,
                       xbar.beats_total - xbar0));
    $display("FIGURE %singress_beats_per_kcycle %0d", prefix, beats);
    $display("FIGURE %sheaders_per_kcycle %0d", prefix, headers);
    $display("FIGURE %sxbar_beats_per_kcycle %0d", prefix, xbar_beats);
    if (prefix == "") begin
      if (beats < 1000)
        fail($sformatf("workload takes %0d beats per 1000 cycles, below 1000", beats));
      if (headers < 500)
        fail($sformatf("workload takes %0d headers per 1000 cycles, below 500", headers));
    end
  endtask

  // Count the paths of endpoint packets whose destination has two valid paths
  task automatic report_workload_paths(link_packet packets[$]);
    longint on_path[2] = '{0, 0};
    longint ties[2] = '{0, 0};
    longint by_bit0 = 0;
    expected_packet expected;
    logic [63:0] row0;
    logic [63:0] row1;
    foreach (packets[i]) begin
      expected = packets[i].expected;
      if (expected == null)
        continue;
      if (expected.state != ST_DELIVERED || expected.kind != KIND_ENDPOINT)
        continue;
      row0 = model.route_row(expected.dest, 0);
      row1 = model.route_row(expected.dest, 1);
      if (!row0[15] || !row1[15])
        continue;
      if (expected.actual_path < 0) begin
        fail($sformatf("%s left on port %0d, which does not tell its path", expected.describe(), expected.port));
        continue;
      end
      on_path[expected.actual_path]++;
      if (expected.actual_path == (expected.flow & 1))
        by_bit0++;
      if (expected.rule.substr(0, 13) == "idle flow, tie")
        ties[expected.actual_path]++;
    end
    progress($sformatf("endpoint packets with two valid paths: %0d on path 0, %0d on path 1, %0d on the path of flow ID bit 0",
                       on_path[0], on_path[1], by_bit0));
    progress($sformatf("decided on a certain tie: %0d on path 0, %0d on path 1", ties[0], ties[1]));
    $display("FIGURE workload_path0_packets %0d", on_path[0]);
    $display("FIGURE workload_path1_packets %0d", on_path[1]);
    $display("FIGURE workload_tie_packets %0d", ties[0] + ties[1]);

    // Fail when the model was sure of no tie, because the workload would then check none
    if (ties[0] + ties[1] == 0)
      fail("no workload packet was decided on a tie that the model could be sure of");
  endtask

  // workload: back-to-back 2-beat packets at full rate, then the latency of each kind
  task automatic test_workload();
    longint worst_keep = 0, worst_push = 0, worst_pop = 0;
    longint first_header;
    longint last_header;
    link_packet packet;
    link_packet sustained[$];
    load_standard_routes();
    progress("sending back-to-back packets of 65 to 122 bytes");
    for (int i = 0; i < 1150; i++) begin
      packet = full_rate_packet();
      sustained.push_back(packet);
      send(packet);
    end
    rate_window("", 2000, 100, first_header, last_header);
    drain("after the sustained window");
    report_workload_paths(sustained);

    progress("latency of each kind into an empty pipeline");
    for (int offset = 0; offset < 4; offset++)
      for (int size = 0; size < 2; size++) begin
        int length;
        length = size == 0 ? 100 : 40;
        packet = generator.endpoint(DEST_KEEP, 1, length);
        packet.gap_before = offset;
        measure_latency(packet, "keep-length endpoint packet", 12, worst_keep);
        packet = generator.endpoint(DEST_PUSH2, 2, length);
        packet.gap_before = offset;
        measure_latency(packet, "2-byte push", 12, worst_push);
        packet = generator.endpoint(DEST_PUSH4, 3, length);
        packet.gap_before = offset;
        measure_latency(packet, "4-byte push", 12, worst_push);
        packet = generator.endpoint(DEST_PUSH6, 4, size == 0 ? 122 : 58);
        packet.gap_before = offset;
        measure_latency(packet, "6-byte push", 12, worst_push);
        packet = generator.transit(random.range(0, 15), random.range(1, 4), 5, length);
        packet.gap_before = offset;
        measure_latency(packet, "pop", 14, worst_pop);
      end
    progress($sformatf("worst latency: keep %0d, push %0d, pop %0d cycles", worst_keep, worst_push, worst_pop));
    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("FIGURE latency_keep_cycles %0d", worst_keep);
    $display("FIGURE latency_push_cycles %0d", worst_push);
    $display("FIGURE latency_pop_cycles %0d", worst_pop);
    check_counters("after workload");
  endtask

  // A length from a mixed distribution, some at beat boundaries
  function automatic int mixed_length();
    int pick = random.range(0, 99);
    int edges[14] = '{6, 8, 58, 63, 64, 65, 122, 123, 126, 127, 128, 129, 192, 193};
    if (pick < 25)
      return random.range(8, 64);
    if (pick < 50)
      return random.range(65, 128);
    if (pick < 72)
      return random.range(129, 256);
    if (pick < 87)
      return random.range(257, 512);
    return edges[random.range(0, 13)];
  endfunction

  function automatic link_packet mixed_packet();
    int length = mixed_length();
    int hops = random.range(1, 4);
    if (random.chance(50) || length < 6 + 2 * hops)
      return generator.endpoint(standard_dest(random.range(0, 5)), random.range(0, 63), length);
    return generator.transit(random.range(0, 15), hops, random.range(0, 511), length);
  endfunction

  // Burst monitor
  localparam int BURST_SETTLE = 100;

  // A packet that grows by a push leaves the rewriter in more beats than it came in, so the window can fill and
  // lower link_ready long before the staging buffer is full. The table rates hold once the buffer is full, which
  // takes up to 128 / 0.25 = 512 cycles more at the slowest fill of the table kinds.
  localparam int TABLE_SETTLE = 800;

  // Back-to-back 1-beat headers wait in the header queue, so only a lack of contexts stops the link
  localparam int ONE_BEAT_STREAM_BEATS = LOOKUP_CONTEXTS - 2;

  bit burst_watch = 0;
  bit burst_starved = 0;
  longint burst_beats_before = 0;
  longint burst_fall_cycle = -1;
  longint burst_fall_beats = -1;

  // Count the beats taken until link_ready first falls, with the link offering a beat in every cycle
  function automatic void burst_step();
    if (!burst_watch || burst_fall_cycle >= 0)
      return;
    if (link_ready !== 1'b1) begin
      burst_fall_cycle = cycle;
      burst_fall_beats = link_beats - burst_beats_before;
    end else if (link_beats > burst_beats_before && !link_valid && !burst_starved) begin
      burst_starved = 1;
      fail($sformatf("the link ran out of beats at cycle %0d, %0d beats into a burst, before link_ready fell", cycle,
                     link_beats - burst_beats_before));
    end
  endfunction

  // Arm the monitor before the burst is queued, so that its first beat counts
  function automatic void watch_burst();
    burst_beats_before = link_beats;
    burst_fall_cycle = -1;
    burst_fall_beats = -1;
    burst_starved = 0;
    burst_watch = 1;
  endfunction

  task automatic wait_ready_fall(string when, output bit fell);
    longint start = cycle;
    fell = 0;
    while (burst_fall_cycle < 0) begin
      @(posedge clk_core);
      if (cycle - start > 4000 && !burst_starved)
        fail($sformatf("%s: link_ready did not fall within %0d cycles of back-to-back beats", when, cycle - start));
      if (cycle - start > 4000 || burst_starved) begin
        burst_watch = 0;
        return;
      end
    end
    burst_watch = 0;
    fell = 1;
  endtask

  // Sustained rate of packets all alike, held to the specification's throughput table once link_ready has fallen
  task automatic table_rate(string prefix, int kind, int beats_goal, int headers_goal);
    longint beats0, headers0, start;
    longint beats, headers;
    link_packet packet;
    bit fell;
    watch_burst();
    for (int i = 0; i < 700; i++) begin
      case (kind)
        0: packet = random.chance(50) ? generator.endpoint(standard_dest(random.range(0, 5)), random.range(0, 63),
                                                            random.range(6, 64))
                                      : generator.transit(random.range(0, 15), 1, random.range(0, 511),
                                                          random.range(8, 64));
        1: packet = generator.endpoint(random.chance(50) ? DEST_PUSH2 : DEST_PUSH6, random.range(0, 63), 128);
        default: packet = random.chance(50) ? generator.endpoint(standard_dest(random.range(0, 5)), random.range(0, 63),
                                                                  random.range(129, 192))
                                            : generator.transit(random.range(0, 15), random.range(1, 4),
                                                                random.range(0, 511), random.range(131, 192));
      endcase
      send(packet);
    end

    // Let the staging buffer and the window fill before the window of the rate opens
    wait_ready_fall({prefix, "rate"}, fell);
    if (!fell) begin
      drain({prefix, "rate"});
      return;
    end
    progress($sformatf("%s packets: link_ready first fell at cycle %0d after %0d beats", prefix, burst_fall_cycle,
                       burst_fall_beats));

    if (kind == 0 && burst_fall_beats < ONE_BEAT_STREAM_BEATS)
      fail($sformatf("back-to-back 1-beat packets from an empty block lower link_ready after %0d beats, before the window holds %0d contexts",
                     burst_fall_beats, ONE_BEAT_STREAM_BEATS));
    while (cycle < burst_fall_cycle + TABLE_SETTLE)
      @(posedge clk_core);
    beats0 = link_beats;
    headers0 = link_headers;
    start = cycle;
    cycles(500);
    if (link_queue.size() == 0)
      fail($sformatf("%s packets ran out before the end of the rate window", prefix));
    beats = (link_beats - beats0) * 1000 / (cycle - start);
    headers = (link_headers - headers0) * 1000 / (cycle - start);
    $display("FIGURE %sbeats_per_kcycle %0d", prefix, beats);
    $display("FIGURE %sheaders_per_kcycle %0d", prefix, headers);
    if (beats * 100 < beats_goal * 98 || beats * 100 > beats_goal * 102 || headers * 100 < headers_goal * 98 ||
        headers * 100 > headers_goal * 102)
      fail($sformatf("%s packets run at %0d beats and %0d headers per 1000 cycles; the throughput table gives %0d and %0d",
                     prefix, beats, headers, beats_goal, headers_goal));
    drain({prefix, "rate"});
  endtask

  // Cycles that the specification's rule max(b, 2c) gives a packet on the path it took
  function automatic longint formula_cycles(link_packet packet);
    int length = packet.data.size();
    int grown;
    int b;
    int c;
    grown = length;
    if (packet.expected != null)
      if (packet.expected.kind == KIND_TRANSIT)
        grown = length - 2;
      else if (packet.expected.actual_path >= 0)
        grown = length + 2 * (path_length(model.route_row(packet.expected.dest, packet.expected.actual_path)) - 1);
    b = (length + 63) / 64;
    c = (grown + 127) / 128;
    return (b > 2 * c) ? b : 2 * c;
  endfunction

  // mixed: the rate for a mixed length distribution, then with gaps and slow ports
  task automatic test_mixed();
    longint formula = 0;
    longint beats = 0;
    longint first_header;
    longint last_header;
    link_packet packet;
    link_packet packets[$];
    load_standard_routes();
    progress("sending a mixed length distribution");
    for (int i = 0; i < 700; i++) begin
      packet = mixed_packet();
      packets.push_back(packet);
      send(packet);
    end
    rate_window("mixed_", 1500, 50, first_header, last_header);
    drain("after the mixed window");
    for (longint i = first_header; i < last_header; i++) begin
      formula += formula_cycles(packets[i]);
      beats += (packets[i].data.size() + 63) / 64;
    end
    $display("FIGURE mixed_formula_beats_per_kcycle %0d", beats * 1000 / formula);

    progress("rows of the throughput table: 1-beat, 128-byte with a push, 3-beat packets");
    progress($sformatf("%0d lookup contexts: back-to-back 1-beat packets are taken for at least %0d beats",
                       LOOKUP_CONTEXTS, ONE_BEAT_STREAM_BEATS));
    table_rate("onebeat_", 0, 500, 500);
    table_rate("push128_", 1, 500, 250);
    table_rate("threebeat_", 2, 750, 250);

    progress("mixed lengths with link gaps and slow crossbar ports");
    link_gap_percent = 20;
    for (int p = 0; p < 16; p++)
      xbar.drain(p, 3, 1);
    for (int i = 0; i < 150; i++) begin
      packet = mixed_packet();
      packet.gap_before = random.chance(20) ? random.range(1, 6) : 0;
      send(packet);
    end
    drain("after gaps and slow ports");
    link_gap_percent = 0;
    for (int p = 0; p < 16; p++)
      xbar.drain(p, 0, 0);
    check_counters("after mixed");
  endtask

  // flows: idle flows take the path with more credit, a flow in flight keeps its path
  localparam int DEST_A = 9'h021;
  localparam int DEST_B = 9'h122;
  localparam int DEST_C = 9'h0c3;

  task automatic congest(int port, int beats);
    link_packet packet;
    xbar.hold(port);
    for (int i = 0; i < beats / 2; i++)
      send(generator.transit(port, 1, 300 + i, 250));
    drain($sformatf("congesting port %0d", port));
  endtask

  task automatic release_port(int port);
    xbar.drain(port, 0, 0);
    while (model.credit_estimate[port] < xbar.depth[port])
      @(posedge clk_core);
    cycles(8);
  endtask

  task automatic expect_path(link_packet packet, int path, string why);
    wait_delivered(packet);
    if (state_of(packet) != ST_DELIVERED)
      return;
    if (packet.expected.actual_path != path)
      fail($sformatf("%s took path %0d, expected path %0d (%s)", packet.expected.describe(),
                     packet.expected.actual_path, path, why));
  endtask

  // Burst of six headers of one bank, flow under test last, and a read of that flow pushed at header number mark
  localparam int DEST_D = 9'h0d4;

  task automatic read_behind_burst(int bank, bit all_same, int mark, int flow, int gap);
    link_packet burst[$];
    link_packet packet;
    register_access access;
    logic [31:0] expected;
    string kind;
    kind = "five other flows of its bank and the flow";
    if (all_same)
      kind = "six headers of the flow";
    for (int j = 0; j < 6; j++) begin
      packet = generator.endpoint(DEST_D, (all_same || j == 5) ? flow : 440 + 2 * j + bank, random.range(65, 122));
      if (j == 0)
        packet.gap_before = gap;
      burst.push_back(packet);
      send(packet);
    end
    while (burst[mark].expected == null)
      @(posedge clk_core);
    access = make_access(0, flow_address(flow), 0);
    run(access);
    expected = {1'b1, 1'b0, 6'd0, 24'(burst[5].expected.seq_low)};
    if (!access.acked || access.read_data !== expected)
      fail($sformatf("FLOW[%0d] read pushed at header %0d of a burst of %s reads 0x%08x, expected 0x%08x after the last header (sequence %0d, accepted at cycle %0d, read requested at %0d)",
                     flow, mark, kind, access.read_data, expected, burst[5].expected.seq_low, burst[5].accept_cycle,
                     access.issue_cycle));
    wait_link_idle();
    cycles(20);
  endtask

  // Flow counts: FLOW_COUNT reads against the reference at each read's snapshot cycle S
  localparam int DEST_COUNT = 9'h0b2;
  localparam int PORT_COUNT = 11;
  localparam int DEST_ONE_PATH = 9'h0c9;
  localparam int DEST_TWO_PATHS = 9'h1ca;

  // Packets in flight once a build-up with no credit settles: the staging buffer full, one packet in each context,
  // and with 2-beat packets one more split between the skid register and the rewriter, with 1-beat packets one in
  // the skid register and two in the rewriter
  localparam int IN_FLIGHT_AFTER_2BEAT_BUILD_UP = STAGING_BEATS / 2 + 1 + LOOKUP_CONTEXTS;
  localparam int IN_FLIGHT_AFTER_1BEAT_BUILD_UP = STAGING_BEATS + 1 + 2 + LOOKUP_CONTEXTS;

  // Send more packets than the block can hold, so that the link still offers beats when the count settles
  localparam int BUILD_UP_2BEAT_PACKETS = IN_FLIGHT_AFTER_2BEAT_BUILD_UP + 21;
  localparam int BUILD_UP_1BEAT_PACKETS = IN_FLIGHT_AFTER_1BEAT_BUILD_UP + 25;

  // Read while the count rises by one packet every two cycles. The reads take 28 cycles each, so 14 of them and
  // the 100-cycle wait outlast the 1-beat build-up at 16 contexts (about 300 cycles) by a wide margin.
  localparam int BUILD_UP_READS = 14;

  // Compare a finished FLOW_COUNT read with the reference, taking C as the edge that first sampled the request
  task automatic check_count(register_access access, int flow, int exact, bit timed, string label);
    int low;
    int high;
    int value;
    value = int'(access.read_data[7:0]);
    if (!access.acked) begin
      fail($sformatf("FLOW_COUNT[%0d] read (%s) got no acknowledge", flow, label));
      return;
    end
    model.flow_count(flow, access.issue_cycle, low, high);
    if (timed && access.latency() != 5)
      fail($sformatf("FLOW_COUNT[%0d] read (%s) is acknowledged after %0d clk_div4 cycles, k is 5", flow, label,
                     access.latency()));
    if (access.read_data[31:8] != 0)
      fail($sformatf("FLOW_COUNT[%0d] read (%s) returns 0x%08x, bits 31:8 must be 0", flow, label,
                     access.read_data));
    if (value < low || value > high)
      fail($sformatf("FLOW_COUNT[%0d] read (%s) captured at cycle %0d returns %0d, the reference counts %0d..%0d",
                     flow, label, access.issue_cycle, value, low, high));
    if (exact >= 0 && value != exact)
      fail($sformatf("FLOW_COUNT[%0d] read (%s) returns %0d, expected %0d", flow, label, value, exact));
  endtask

  task automatic expect_count(int flow, string label, output int value, input int exact = -1);
    register_access access;
    access = make_access(0, flow_count_address(flow), 0);
    access.label = label;
    run(access);
    value = int'(access.read_data[7:0]);
    check_count(access, flow, exact, 1, label);
  endtask

  // Wait for the bench cycle that ends at edge target - 1, so that the next negedge is that of cycle target
  task automatic wait_before(longint target);
    while (cycle < target - 1)
      @(posedge clk_core);
    if (cycle != target - 1)
      fail($sformatf("cycle %0d passed before the bench could place an event at it", target));
  endtask

  // Return one credit of a held port in the clk_div2 cycle that begins at edge c
  task automatic credit_at(int port, longint c);
    wait_before(c);
    xbar.drain(port, 0, 0);
    @(posedge clk_core);
    xbar.hold(port);
  endtask

  // Raise a FLOW_COUNT read so that the clk_div4 edge capture samples it first
  task automatic count_read_at(int flow, longint capture, string label, output register_access access);
    access = make_access(0, flow_count_address(flow), 0);
    access.label = label;
    wait_before(capture - 4);
    if (reg_state != REG_IDLE || reg_queue.size() != 0)
      fail($sformatf("the register master is busy at cycle %0d where a read should start", cycle));
    reg_queue.push_back(access);
  endtask

  function automatic longint div4_edge_after(longint from);
    return next_div4_edge(from + 1);
  endfunction

  task automatic wait_decided(link_packet packets[$]);
    foreach (packets[i])
      while (packets[i].expected == null)
        @(posedge clk_core);
    cycles(2 * DECISION_MAX);
  endtask

  task automatic test_flow_counts();
    link_packet packets[$];
    link_packet packet;
    register_access access;
    longint capture;
    longint credit;
    int value;
    int highest;
    int reads;
    bit in_window[longint];
    longint first_seq;
    longint last_seq;

    load_route(DEST_COUNT, 0, generator.route_to(PORT_COUNT, 1));

    progress($sformatf("%0d lookup contexts: the count settles at %0d after the 2-beat build-up and at %0d after the 1-beat build-up",
                       LOOKUP_CONTEXTS, IN_FLIGHT_AFTER_2BEAT_BUILD_UP, IN_FLIGHT_AFTER_1BEAT_BUILD_UP));
    progress("build-up: flow 200 at full rate, no credit for its port");
    congest(PORT_COUNT, 32);
    for (int i = 0; i < BUILD_UP_2BEAT_PACKETS; i++)
      send(generator.endpoint(DEST_COUNT, 200, random.range(65, 122)));
    highest = 0;
    for (int i = 0; i < BUILD_UP_READS; i++) begin
      expect_count(200, $sformatf("build-up read %0d", i), value);
      if (value > highest)
        highest = value;
    end
    cycles(100);
    expect_count(200, "build-up settled", value, IN_FLIGHT_AFTER_2BEAT_BUILD_UP);
    $display("FIGURE flow_count_settled_2beat %0d", value);
    if (highest < 40)
      fail($sformatf("the count of flow 200 reached only %0d while it was read, at least 40 must be in flight", highest));

    progress("throttled: one credit every 4 clk_div2 cycles, reads back to back");
    xbar.drain(PORT_COUNT, 3, 0);
    for (int i = 0; i < 40; i++)
      send(generator.endpoint(DEST_COUNT, 200, random.range(65, 122)));
    for (int i = 0; i < 20; i++)
      expect_count(200, $sformatf("throttled read %0d", i), value);
    release_port(PORT_COUNT);
    drain("after the throttled flow");
    expect_count(200, "after the flow drained", value, 0);

    // Rotate three flows so that ring positions 16 apart never hold the same flow
    progress("interleaved: flows 210, 211 and 212 in turn, throttled, each read in turn over two laps of the ring");
    congest(PORT_COUNT, 32);
    packets.delete();
    for (int i = 0; i < 360; i++) begin
      packet = generator.endpoint(DEST_COUNT, 210 + i % 3, random.range(65, 122));
      packets.push_back(packet);
      send(packet);
    end

    // Hold the port until packets queue up, because packets that leave a few cycles after their decision would
    // pass between two snapshots unseen
    while (packets[24].expected == null)
      @(posedge clk_core);

    // Read the flows in turn until the last packet is handed over, throttling the port after the first read
    in_window.delete();
    reads = 0;
    while (state_of(packets[$]) == ST_PENDING) begin
      access = make_access(0, flow_count_address(210 + reads % 3), 0);
      access.label = $sformatf("interleaved read %0d", reads);
      run(access);
      check_count(access, 210 + reads % 3, -1, 1, access.label);
      if (reads == 0)
        xbar.drain(PORT_COUNT, 3, 0);
      reads++;
      foreach (packets[i])
        if (packets[i].expected != null && packets[i].expected.decision_edge <= access.issue_cycle + 5 &&
            (packets[i].expected.state == ST_PENDING || packets[i].expected.last_out_cycle >= access.issue_cycle + 6))
          in_window[packets[i].expected.seq_low] = 1;
    end

    // Check that the snapshots took every ring position in two laps
    void'(in_window.first(first_seq));
    void'(in_window.last(last_seq));
    progress($sformatf("%0d reads, sequence numbers %0d to %0d in flight at a snapshot", reads, first_seq, last_seq));
    if (last_seq - first_seq + 1 < 320)
      fail($sformatf("the interleaved reads saw sequence numbers %0d to %0d in flight, fewer than two laps of 160",
                     first_seq, last_seq));
    for (longint seq = first_seq; seq <= last_seq; seq++)
      if (!in_window.exists(seq)) begin
        fail($sformatf("sequence number %0d was in flight at no snapshot of the interleaved reads", seq));
        break;
      end
    release_port(PORT_COUNT);
    drain("after the interleaved flows");
    for (int flow = 210; flow < 213; flow++)
      expect_count(flow, "after the interleaved flows drained", value, 0);

    progress("build-up with 1-beat packets of flow 201");
    congest(PORT_COUNT, 32);
    for (int i = 0; i < BUILD_UP_1BEAT_PACKETS; i++)
      send(generator.endpoint(DEST_COUNT, 201, random.range(8, 64)));
    for (int i = 0; i < BUILD_UP_READS; i++)
      expect_count(201, $sformatf("1-beat build-up read %0d", i), value);
    cycles(100);
    expect_count(201, "1-beat build-up settled", value, IN_FLIGHT_AFTER_1BEAT_BUILD_UP);
    $display("FIGURE flow_count_settled_1beat %0d", value);
    release_port(PORT_COUNT);
    drain("after the 1-beat build-up");
    expect_count(201, "after the 1-beat flow drained", value, 0);

    // A credit returned in the clk_div2 cycle that begins at edge c loads the head beat at edge c + 6
    progress("hand-over: the last packet of flow 202 leaves at the edge that ends S, then before S begins");
    congest(PORT_COUNT, 32);
    for (int pass = 0; pass < 2; pass++) begin
      packets.delete();
      for (int i = 0; i < 3; i++) begin
        packet = generator.endpoint(DEST_COUNT, 202, random.range(65, 122));
        packets.push_back(packet);
        send(packet);
      end
      wait_link_idle();
      wait_decided(packets);
      for (int i = 0; i < 2; i++) begin
        credit_at(PORT_COUNT, div4_edge_after(cycle + 2));
        wait_delivered(packets[i]);
      end
      cycles(8);
      credit = div4_edge_after(cycle + 8);
      capture = pass == 0 ? credit : credit + 4;
      fork
        count_read_at(202, capture, pass == 0 ? "S ends at the hand-over" : "S begins after the hand-over", access);
        credit_at(PORT_COUNT, credit);
      join
      while (!access.done)
        @(posedge clk_core);
      wait_delivered(packets[2]);
      progress($sformatf("last packet handed over at cycle %0d, read captured at %0d (S ends at %0d) returns %0d",
                         packets[2].expected.last_out_cycle, access.issue_cycle, access.issue_cycle + 6,
                         access.read_data));
      if (packets[2].expected.last_out_cycle != credit + 6)
        fail($sformatf("the credit returned at cycle %0d handed the last packet over at %0d, not at %0d", credit,
                       packets[2].expected.last_out_cycle, credit + 6));
      check_count(access, 202, pass == 0 ? 1 : 0, 1, access.label);
      expect_count(202, "after the hand-over", value, 0);
    end

    progress("own slot: a header of flow 204 decided in S is not counted");
    packets.delete();
    for (int i = 0; i < 2; i++) begin
      packet = generator.endpoint(DEST_COUNT, 204, random.range(65, 122));
      packets.push_back(packet);
      send(packet);
    end
    wait_link_idle();
    wait_decided(packets);
    capture = div4_edge_after(cycle + 12);
    packet = generator.endpoint(DEST_COUNT, 204, random.range(65, 122));
    fork
      count_read_at(204, capture, "header of the flow in its own slot", access);
      begin
        wait_before(capture);
        send(packet);
      end
    join
    while (!access.done)
      @(posedge clk_core);
    progress($sformatf("header taken at cycle %0d, read captured at %0d returns %0d", packet.accept_cycle,
                       access.issue_cycle, access.read_data));
    if (packet.accept_cycle != capture + 1)
      fail($sformatf("the own-slot header was taken at cycle %0d, not at %0d", packet.accept_cycle, capture + 1));
    check_count(access, 204, 2, 1, access.label);
    expect_count(204, "after the own-slot header", value, 3);

    progress("writes: FLOW_COUNT write ignored at k = 1, FLOW write leaves the count, FLOW bits 29:24 read 0");
    access = make_access(1, flow_count_address(204), 32'hffff_ffff);
    run(access);
    if (!access.acked || access.latency() != 1)
      fail($sformatf("a FLOW_COUNT write is acknowledged after %0d clk_div4 cycles, k is 1", access.latency()));
    expect_count(204, "after a FLOW_COUNT write", value, 3);
    write_register(flow_address(204), 32'h3f00_0000);
    expect_register(flow_address(204), 32'h0000_0000, 32'hffff_ffff, "idle entry written with bits 29:24 set");
    expect_count(204, "after a FLOW write of the idle form", value, 3);
    write_register(flow_address(204), {8'hbf, 24'(packet.expected.seq_low)});
    expect_register(flow_address(204), {8'h80, 24'(packet.expected.seq_low)}, 32'hffff_ffff,
                    "busy entry written with bits 29:24 set");
    release_port(PORT_COUNT);
    drain("after the own-slot reads");
    expect_count(204, "after flow 204 drained", value, 0);

    progress("crossbar link reset cuts a packet of flow 206");
    congest(PORT_COUNT, 32);
    packets.delete();
    packets.push_back(generator.endpoint(DEST_COUNT, 206, 300));
    packets.push_back(generator.endpoint(DEST_COUNT, 206, 100));
    send(packets[0]);
    send(packets[1]);
    wait_link_idle();
    wait_decided(packets);
    credit_at(PORT_COUNT, div4_edge_after(cycle + 2));
    while (!xbar.active[PORT_COUNT])
      @(posedge clk_core);
    expect_count(206, "first beat of the long packet at the port", value, 2);
    want_rst_div2_n = 0;
    while (xbar_reset_n !== 1'b0)
      @(posedge clk_core);
    expect_count(206, "after the link reset cut the long packet", value, 1);
    want_rst_div2_n = 1;
    wait_delivered(packets[1]);
    cycles(24);
    expect_count(206, "after the link reset", value, 0);
    release_port(PORT_COUNT);

    progress("register port reset during a FLOW_COUNT read of flow 208");
    congest(PORT_COUNT, 32);
    packets.delete();
    for (int i = 0; i < 2; i++) begin
      packets.push_back(generator.endpoint(DEST_COUNT, 208, random.range(65, 122)));
      send(packets[i]);
    end
    wait_link_idle();
    wait_decided(packets);
    reg_hold_through_reset = 1;
    access = make_access(0, flow_count_address(208), 0);
    access.label = "count read held through a register port reset";
    reg_queue.push_back(access);
    while (reg_state != REG_WAIT)
      @(posedge clk_core);
    while (cycle < access.issue_cycle + 4)
      @(posedge clk_core);
    want_rst_div4_n = 0;
    cycles(24);
    if (access.acked)
      fail("the FLOW_COUNT read was acknowledged although the register port reset came before its k of 5");
    want_rst_div4_n = 1;
    while (!access.done)
      @(posedge clk_core);
    reg_hold_through_reset = 0;
    check_count(access, 208, 2, 0, access.label);

    progress("core reset with packets of flow 208 in flight, a FLOW_COUNT read held from E");
    @(negedge clk_core);
    want_rst_core_n = 0;
    cycles(2);
    access = make_access(0, flow_count_address(208), 0);
    access.expect_bits(0, 32'hffff_ffff);
    access.label = "FLOW_COUNT held through the core reset";
    reg_queue.push_back(access);
    cycles(12);
    want_rst_core_n = 1;
    while (!access.done)
      @(posedge clk_core);
    progress($sformatf("FLOW_COUNT read held from E acknowledged at E + %0d with %0d", access.ack_cycle - edge_e,
                       access.read_data));
    if (!access.acked)
      fail("the FLOW_COUNT read held through the core reset got no acknowledge");
    wait_tables("core reset with flow 208 in flight");
    expect_count(208, "first read after the core reset", value, 0);
    load_route(DEST_COUNT, 0, generator.route_to(PORT_COUNT, 1));
    xbar.hold(PORT_COUNT);
    packets.delete();
    packets.push_back(generator.endpoint(DEST_COUNT, 208, random.range(65, 122)));
    send(packets[0]);
    wait_link_idle();
    wait_decided(packets);
    expect_count(208, "one packet selected after the core reset", value);
    release_port(PORT_COUNT);
    drain("after the count resets");
    expect_count(208, "after flow 208 drained", value, 0);
  endtask

  // Two back-to-back headers of one idle flow: the second sees the first's selection only through the bypass
  task automatic bypass_pairs();
    link_packet first;
    link_packet second;
    link_packet alone;
    load_route(DEST_ONE_PATH, 0, generator.route_to(12, 1));
    load_route(DEST_TWO_PATHS, 0, generator.route_to(12, 1));
    load_route(DEST_TWO_PATHS, 1, generator.route_to(13, 1));
    for (int trial = 0; trial < 4; trial++) begin
      congest(12, 28);
      first = generator.endpoint(DEST_ONE_PATH, 470 + trial, random.range(65, 122));
      first.gap_before = trial;
      second = generator.endpoint(DEST_TWO_PATHS, 470 + trial, random.range(65, 122));
      alone = generator.endpoint(DEST_TWO_PATHS, 480 + trial, random.range(65, 122));
      alone.gap_before = 20;
      send(first);
      send(second);
      send(alone);
      expect_path(first, 0, "its only valid path");
      expect_path(second, 0, "the flow is in flight on path 0 from the header right ahead of it");
      expect_path(alone, 1, "idle flow, port 13 has far more credit than port 12");
      if (second.accept_cycle != first.accept_cycle + 2)
        fail($sformatf("the two headers of flow %0d were taken at cycles %0d and %0d, not back to back", 470 + trial,
                       first.accept_cycle, second.accept_cycle));
      release_port(12);
    end
  endtask

  // Ties: path 0 leaves on port 8 and path 1 on port 14, both idle and at full credit
  localparam int DEST_TIE = 9'h0e5;
  localparam int DEST_TIE_PATH0 = 9'h1e6;
  localparam int DEST_TIE_PATH1 = 9'h0e7;
  localparam int PORT_TIE0 = 8;
  localparam int PORT_TIE1 = 14;
  localparam int PORT_BLOCK = 4;

  int tie_checks = 0;

  // Build a row whose entry 0 is not valid but carries a port, so that the credit compare still sees a tie
  function automatic logic [63:0] invalid_row(int port);
    logic [63:0] row;
    row[63:16] = {16'(random.next()), 32'(random.next())};
    row[15:0] = {1'b0, 11'(random.next()), 4'(port)};
    return row;
  endfunction

  // Hold a tie case to one path, by the crossbar port that its packet leaves on
  task automatic expect_tie_path(link_packet packet, int path, string why);
    int port;
    string text;
    port = path == 0 ? PORT_TIE0 : PORT_TIE1;
    wait_delivered(packet);
    tie_checks++;
    if (state_of(packet) != ST_DELIVERED) begin
      text = $sformatf("%s was not delivered as one of its paths, expected port %0d (path %0d, %s)", packet.label,
                       port, path, why);
      fail(text);
      $error("%s", text);
    end else if (packet.expected.port != port || packet.expected.actual_path != path) begin
      text = $sformatf("%s left on port %0d (path %0d), expected port %0d (path %0d, %s)", packet.expected.describe(),
                       packet.expected.port, packet.expected.actual_path, port, path, why);
      fail(text);
      $error("%s", text);
    end
  endtask

  // Wait until both tie ports hold all their credits again
  task automatic settle_tie_ports();
    release_port(PORT_TIE0);
    release_port(PORT_TIE1);
  endtask

  // A flow in flight keeps its path on a tie: packet A goes by credit to the path that the tie would not give, waits
  // behind a packet for a port without credit, and packet B of the flow then meets a tie
  task automatic tie_in_flight(int flow, int other_flow);
    link_packet blocker;
    link_packet first;
    link_packet second;
    link_packet other;
    int kept;
    int short_port;
    kept = 1 - model.tie_path(flow);
    short_port = kept == 0 ? PORT_TIE1 : PORT_TIE0;
    xbar.hold(short_port);
    send(generator.transit(short_port, 1, 9'h09c, 100));
    drain($sformatf("taking one credit of port %0d", short_port));
    congest(PORT_BLOCK, 32);
    blocker = generator.transit(PORT_BLOCK, 1, 9'h09e, 100);
    first = generator.endpoint(DEST_TIE, flow, random.range(65, 122));
    send(blocker);
    send(first);
    while (first.expected == null)
      @(posedge clk_core);
    cycles(2 * DECISION_MAX);

    release_port(short_port);
    second = generator.endpoint(DEST_TIE, flow, random.range(65, 122));
    other = generator.endpoint(DEST_TIE, other_flow, random.range(65, 122));
    other.gap_before = 4;
    send(second);
    send(other);
    while (other.expected == null)
      @(posedge clk_core);
    cycles(2 * DECISION_MAX);
    release_port(PORT_BLOCK);

    expect_tie_path(first, kept, $sformatf("port %0d is one credit short", short_port));
    expect_tie_path(second, kept, $sformatf("tie, but flow %0d is in flight on path %0d", flow, kept));
    expect_tie_path(other, model.tie_path(other_flow), $sformatf("idle flow %0d, tie", other_flow));
    drain($sformatf("after the tie of flow %0d in flight", flow));
    settle_tie_ports();
  endtask

  // A FLOW write makes the flow in flight on the path that the tie would not give, and a tie header of the flow
  // is taken at each offset from the edge C that captures the write. The entry read afterwards tells the order.
  // The first offset whose header comes after the write has its header in the next slot of the bank, which takes
  // the write's entry from the bypass.
  task automatic tie_after_flow_write();
    register_access access;
    link_packet packet;
    logic [31:0] written;
    logic [31:0] data;
    int flow;
    int written_path;
    int path;
    int first_after;
    int last_before;
    bit after;
    longint delta;
    string order;
    string why;
    first_after = 99;
    last_before = -99;
    for (int offset = -3; offset <= 12; offset++) begin
      flow = 9'h0b3 + offset;
      written_path = 1 - model.tie_path(flow);
      written = {1'b1, 1'(written_path), 6'd0, 24'(model.packets_high + 4096)};
      packet = generator.endpoint(DEST_TIE, flow, random.range(65, 122));
      access = make_access(1, flow_address(flow), written);
      reg_queue.push_back(access);
      while (reg_current != access || reg_state != REG_WAIT)
        @(posedge clk_core);
      wait_before(access.issue_cycle + offset);
      send(packet);
      while (!access.done)
        @(posedge clk_core);
      if (!access.acked)
        fail($sformatf("%s was cut without an acknowledge", access.describe()));
      wait_delivered(packet);
      if (state_of(packet) != ST_DELIVERED) begin
        expect_tie_path(packet, written_path, "FLOW write and tie header");
        continue;
      end
      read_register(flow_address(flow), data);
      after = data === {1'b0, 1'(written_path), 6'd0, 24'(packet.expected.seq_low)};
      if (!after && data !== written) begin
        fail($sformatf("FLOW[%0d] reads 0x%08x after a write of 0x%08x and header sequence %0d, neither order", flow,
                       data, written, packet.expected.seq_low));
        $error("FLOW[%0d] reads 0x%08x, neither order of the write and the header", flow, data);
        continue;
      end
      path = model.tie_path(flow);
      order = "before";
      why = "idle flow, tie";
      if (after) begin
        path = written_path;
        order = "after";
        why = "the written entry is in flight";
      end
      delta = packet.accept_cycle - access.issue_cycle;
      progress($sformatf("FLOW[%0d] written with path %0d, captured at cycle %0d; tie header taken at C%s%0d comes %s the write",
                         flow, written_path, access.issue_cycle, delta < 0 ? "-" : "+", delta < 0 ? -delta : delta,
                         order));
      expect_tie_path(packet, path, why);
      if (after && offset < first_after)
        first_after = offset;
      if (!after)
        last_before = offset;
      settle_tie_ports();
    end
    if (first_after == 99 || last_before == -99 || last_before > first_after) begin
      fail($sformatf("the tie headers did not fall first before and then after the FLOW writes (last before at offset %0d, first after at %0d)",
                     last_before, first_after));
      $error("FLOW writes and tie headers out of order");
    end
  endtask

  task automatic tie_cases();
    link_packet packet;
    link_packet first;
    link_packet second;
    int parity_flows[8] = '{9'h080, 9'h081, 9'h082, 9'h083, 9'h0fd, 9'h0fe, 9'h100, 9'h1ff};
    int flow;
    int kept;
    if (model.ties_release13)
      progress("ties take path 0, as in release 1.3");
    else
      progress("ties take the path of flow ID bit 0");
    load_route(DEST_TIE, 0, generator.route_to(PORT_TIE0, 2));
    load_route(DEST_TIE, 1, generator.route_to(PORT_TIE1, 3));
    load_route(DEST_TIE_PATH0, 0, generator.route_to(PORT_TIE0, 3));
    load_route(DEST_TIE_PATH0, 1, invalid_row(PORT_TIE1));
    load_route(DEST_TIE_PATH1, 0, invalid_row(PORT_TIE0));
    load_route(DEST_TIE_PATH1, 1, generator.route_to(PORT_TIE1, 2));
    settle_tie_ports();

    progress("idle flows of both parities, ports 8 and 14 at full credit");
    foreach (parity_flows[i]) begin
      packet = generator.endpoint(DEST_TIE, parity_flows[i], random.range(65, 122));
      send(packet);
      expect_tie_path(packet, model.tie_path(parity_flows[i]), $sformatf("idle flow %0d, tie", parity_flows[i]));
      settle_tie_ports();
    end

    // The first packet commits its beat only after the second has decided, so both see the tie
    progress("ties of two flows in consecutive header slots");
    for (int trial = 0; trial < 4; trial++) begin
      flow = 9'h088 + 2 * trial + trial % 2;
      first = generator.endpoint(DEST_TIE, flow, random.range(65, 122));
      first.gap_before = trial;
      second = generator.endpoint(DEST_TIE, flow ^ 1, random.range(65, 122));
      send(first);
      send(second);
      expect_tie_path(first, model.tie_path(flow), $sformatf("idle flow %0d, tie", flow));
      expect_tie_path(second, model.tie_path(flow ^ 1), $sformatf("idle flow %0d, tie in the next slot", flow ^ 1));
      if (second.accept_cycle != first.accept_cycle + 2)
        fail($sformatf("the tie headers of flows %0d and %0d were taken at cycles %0d and %0d, not back to back",
                       flow, flow ^ 1, first.accept_cycle, second.accept_cycle));
      settle_tie_ports();
    end

    progress("ties with one path not valid: the valid path is taken whatever bit 0 gives");
    for (int i = 0; i < 4; i++) begin
      packet = generator.endpoint(DEST_TIE_PATH0, 9'h090 + i, random.range(65, 122));
      send(packet);
      expect_tie_path(packet, 0, "path 1 not valid");
      settle_tie_ports();
      packet = generator.endpoint(DEST_TIE_PATH1, 9'h094 + i, random.range(65, 122));
      send(packet);
      expect_tie_path(packet, 1, "path 0 not valid");
      settle_tie_ports();
    end

    progress("ties of flows in flight on the path that the tie would not give");
    tie_in_flight(9'h099, 9'h09b);
    tie_in_flight(9'h098, 9'h09a);

    // The second header of each pair sees the first's selection only through the bypass
    progress("a tie in the header slot right after a selection of the flow");
    for (int trial = 0; trial < 4; trial++) begin
      flow = 9'h0a0 + trial;
      kept = 1 - model.tie_path(flow);
      first = generator.endpoint(kept == 0 ? DEST_TIE_PATH0 : DEST_TIE_PATH1, flow, random.range(65, 122));
      first.gap_before = trial;
      second = generator.endpoint(DEST_TIE, flow, random.range(65, 122));
      send(first);
      send(second);
      expect_tie_path(first, kept, "its only valid path");
      expect_tie_path(second, kept, $sformatf("tie, but flow %0d is in flight on path %0d from the slot before", flow,
                                              kept));
      if (second.accept_cycle != first.accept_cycle + 2)
        fail($sformatf("the two headers of flow %0d were taken at cycles %0d and %0d, not back to back", flow,
                       first.accept_cycle, second.accept_cycle));
      settle_tie_ports();
      packet = generator.endpoint(DEST_TIE, flow + 4, random.range(65, 122));
      send(packet);
      expect_tie_path(packet, model.tie_path(flow + 4), $sformatf("idle flow %0d, tie", flow + 4));
      settle_tie_ports();
    end

    progress("a tie in the header slots around a FLOW write of the flow");
    tie_after_flow_write();
    progress($sformatf("%0d tie paths checked", tie_checks));
  endtask

  task automatic test_flows();
    link_packet packets[$];
    link_packet packet;
    logic [31:0] data;
    longint last_seq;
    int count;
    progress("loading routes");
    load_route(DEST_A, 0, generator.route_to(3, 3));
    load_route(DEST_A, 1, generator.route_to(9, 2));
    load_route(DEST_B, 0, generator.route_to(9, 1));
    load_route(DEST_B, 1, generator.route_to(3, 4));
    load_route(DEST_C, 0, generator.route_to(6, 2));
    load_route(DEST_C, 1, generator.route_to(6, 3));
    cycles(100);

    progress("port 9 short of credit: idle flows take port 3");
    congest(9, 28);
    for (int f = 0; f < 6; f++) begin
      packet = generator.endpoint(DEST_A, 10 + f, 100);
      send(packet);
      expect_path(packet, 0, "port 3 has more credit");
      packet = generator.endpoint(DEST_B, 20 + f, 100);
      send(packet);
      expect_path(packet, 1, "port 3 has more credit");
      packet = generator.endpoint(DEST_C, 30 + f, 100);
      send(packet);
      expect_path(packet, model.tie_path(30 + f), "tie on one port");
    end
    cycles(40);
    for (int f = 0; f < 3; f++) begin
      packet = generator.endpoint(DEST_A, 10 + f, 90);
      send(packet);
      expect_path(packet, 0, "idle flow, port 3 has more credit");
    end

    progress("port 3 short of credit: idle flows take port 9");
    release_port(9);
    congest(3, 28);
    for (int f = 0; f < 6; f++) begin
      packet = generator.endpoint(DEST_A, 40 + f, 100);
      send(packet);
      expect_path(packet, 1, "port 9 has more credit");
      packet = generator.endpoint(DEST_B, 50 + f, 100);
      send(packet);
      expect_path(packet, 0, "port 9 has more credit");
    end
    for (int f = 0; f < 3; f++) begin
      packet = generator.endpoint(DEST_A, 10 + f, 90);
      send(packet);
      expect_path(packet, 1, "idle flow, port 9 has more credit now");
    end

    progress("flow 60 in flight on port 9 keeps it while port 9 runs out of credit");
    packets.delete();
    for (int i = 0; i < 40; i++) begin
      packet = generator.endpoint(DEST_A, 60, random.range(70, 118));
      packets.push_back(packet);
      send(packet);
    end
    while (packets[2].expected == null)
      @(posedge clk_core);
    xbar.hold(9);
    xbar.drain(3, 0, 0);
    wait_link_idle();
    packet = generator.endpoint(DEST_A, 61, 100);
    send(packet);
    wait_link_idle();
    cycles(60);
    read_register(flow_address(60), data);
    last_seq = packets[39].expected.seq_low;
    if (data !== {1'b1, 1'b1, 6'd0, 24'(last_seq)})
      fail($sformatf("FLOW[60] reads 0x%08x while the flow is in flight on path 1, expected busy, path 1, sequence %0d",
                     data, last_seq));
    expect_count(60, "flow 60 held on path 1", count);
    progress($sformatf("flow 60 holds %0d packets in flight", count));
    xbar.drain(9, 0, 0);
    foreach (packets[i])
      expect_path(packets[i], 1, "flow 60 is in flight on path 1");
    expect_path(packet, 0, "idle flow 61, port 3 has more credit");
    drain("after flow 60");
    release_port(3);
    release_port(9);

    progress("back-to-back bursts of flows 70 and 71: FLOW_COUNT follows selections and hand-overs");
    xbar.drain(6, 2, 0);
    packets.delete();
    for (int i = 0; i < 70; i++) begin
      packet = generator.endpoint(DEST_C, 70, random.range(70, 120));
      packets.push_back(packet);
      send(packet);
    end
    for (int i = 0; i < 5; i++) begin
      packet = generator.endpoint(DEST_C, 71, random.range(70, 120));
      packets.push_back(packet);
      send(packet);
    end
    wait_link_idle();
    expect_count(70, "flow 70 in mid-traffic", count);
    expect_count(71, "flow 71 in mid-traffic", count);
    expect_register(flow_address(70), {1'b1, 1'b0, 6'd0, 24'(packets[69].expected.seq_low)}, 32'hffff_ffff,
               "flow 70 in flight");
    expect_register(flow_address(71), {1'b1, 1'(model.tie_path(71)), 6'd0, 24'(packets[74].expected.seq_low)},
                    32'hffff_ffff, "flow 71 in flight");
    expect_count(70, "flow 70 in mid-traffic", count);
    xbar.drain(6, 0, 0);
    drain("after the bursts");
    expect_count(70, "flow 70 handed over", count, 0);
    expect_count(71, "flow 71 handed over", count, 0);
    read_register(flow_address(70), data);
    if (data !== {1'b0, 1'b0, 6'd0, 24'(packets[69].expected.seq_low)})
      fail($sformatf("FLOW[70] reads 0x%08x after the flow went idle, expected the idle form with path 0, sequence %0d",
                     data, packets[69].expected.seq_low));

    // A read that waits for its bank behind back-to-back headers takes the first free slot, right behind the last.
    // Port 5 is kept without credit so that no packet of a burst retires before the read.
    progress("flow reads that wait behind a burst of headers of their bank");
    load_route(DEST_D, 0, generator.route_to(5, 1));
    for (int i = 0; i < 24; i++) begin
      if (i % 8 == 0)
        congest(5, 32);
      read_behind_burst(i % 2, (i / 2) % 2 == 1, (i / 4) % 6, 384 + 2 * i + i % 2, i % 4);
      if (i % 8 == 7) begin
        release_port(5);
        drain("after the reads behind bursts");
      end
    end

    progress("back-to-back headers of idle flows, the second seeing the first only through the bypass");
    bypass_pairs();
    check_counters("after the bypass pairs");

    tie_cases();
    check_counters("after the ties");

    test_flow_counts();
    check_counters("after flows");
  endtask

  // credits: ports held at one and two credits with long packets
  task automatic setup_credits();
    xbar.depth[0] = 1;
    xbar.depth[1] = 2;
    xbar.depth[2] = 1;
    xbar.drain(2, 5, 1);
    xbar.depth[3] = 2;
    xbar.drain(3, 5, 1);
    xbar.depth[4] = 1;
    xbar.drain(4, 3, 0);
    xbar.depth[5] = 2;
    xbar.drain(5, 2, 0);
    xbar.depth[7] = 255;
  endtask

  task automatic test_credits();
    link_packet packet;
    int port;
    load_route(DEST_KEEP, 0, generator.route_to(1, 1));
    load_route(DEST_PAIR0, 0, generator.route_to(0, 4));
    load_route(DEST_PAIR0, 1, generator.route_to(5, 2));
    progress("long packets to ports with one or two credits");
    for (int i = 0; i < 48; i++) begin
      port = random.range(0, 5);
      case (random.range(0, 3))
        0: packet = generator.endpoint(DEST_KEEP, random.range(0, 15), random.range(300, 1024));
        1: packet = generator.endpoint(DEST_PAIR0, random.range(0, 15), random.range(200, 900));
        default: packet = generator.transit(port, random.range(1, 4), random.range(0, 31), random.range(300, 1024));
      endcase
      send(packet);
    end
    drain("after long packets", 8000);
    progress("short packets to one-credit ports");
    for (int i = 0; i < 40; i++)
      send(generator.transit(random.range(0, 2) * 2, 1, i, random.range(8, 140)));
    drain("after short packets", 4000);

    progress("a port with 255 credits takes 250 beats while its buffer is held");
    xbar.hold(7);
    for (int i = 0; i < 25; i++)
      send(generator.transit(7, 1, i, 1282));
    drain("after the 255-credit burst", 4000);
    if (model.credit_estimate[7] != 5)
      fail($sformatf("port 7 should have 5 credits left, the bench counts %0d", model.credit_estimate[7]));
    xbar.drain(7, 0, 0);
    cycles(300);
    for (int i = 0; i < 3; i++)
      send(generator.transit(7, 1, i, 1282));
    drain("after port 7 drained", 4000);
    check_counters("after credits");
  endtask

  // link_reset: the crossbar link reset in mid-packet, with the crossbar reset in step
  task automatic link_reset_pulse(int length, string when, int port = -1, int depth = 0);
    register_access access;
    want_rst_div2_n = 0;
    cycles(16);
    if (port >= 0)
      xbar.depth[port] = depth;
    if (length >= 40) begin
      access = make_access(0, REG_STATUS, 0);
      access.expect_bits(32'h3, 32'h3);
      access.label = "crossbar link in reset";
      run(access);
      if (access.ack_cycle > div2_reset_cycle + 2 * length)
        fail("the STATUS read did not end inside the crossbar link reset");
    end
    while (cycle < div2_reset_cycle + 2 * length)
      @(posedge clk_core);
    want_rst_div2_n = 1;
    while (xbar_reset_high_cycle < 0)
      @(posedge clk_core);
    progress($sformatf("%s: xbar_reset_n rose at cycle %0d, first credit returned at cycle %0d", when,
                       xbar_reset_high_cycle, xbar.first_credit_cycle));
    if (xbar.first_credit_cycle != xbar_reset_high_cycle)
      fail("the crossbar did not return a credit in the first cycle after xbar_reset_n rose");
  endtask

  // Two link resets close together on a port whose buffer never drains: after the second only its depth returns
  task automatic close_link_resets(int port, int depth, int delay);
    longint first_rise;
    int returned;
    int counted;
    xbar.hold(port);
    xbar.depth[port] = depth;
    want_rst_div2_n = 0;
    while (xbar_reset_n !== 1'b0)
      @(posedge clk_core);
    cycles(8);
    want_rst_div2_n = 1;
    while (xbar_reset_high_cycle < 0)
      @(posedge clk_core);
    first_rise = xbar_reset_high_cycle;
    while (cycle < first_rise + 2 * delay)
      @(posedge clk_core);
    want_rst_div2_n = 0;
    while (xbar_reset_n !== 1'b0) begin
      returned = depth - xbar.credits_owed[port];
      counted = int'(xbar.credits_taken[port]);
      @(posedge clk_core);
    end
    progress($sformatf("second link reset %0d clk_div2 cycles after xbar_reset_n rose at cycle %0d: port %0d had %0d of %0d credits returned and %0d captured",
                       delay, first_rise, port, returned, depth, counted));
    cycles(4);
    want_rst_div2_n = 1;
    while (xbar_reset_high_cycle < 0)
      @(posedge clk_core);
    for (int i = 0; i < depth + 2; i++)
      send(generator.transit(port, 1, 400 + i, random.range(65, 129)));
    wait_link_idle();
    cycles(120);
    if (xbar.beats_taken[port] != depth)
      fail($sformatf("port %0d of depth %0d takes %0d beats after two link resets %0d clk_div2 cycles apart with its buffer held",
                     port, depth, xbar.beats_taken[port], delay));
    xbar.drain(port, 0, 0);
    drain($sformatf("after the close link resets, delay %0d", delay));
  endtask

  task automatic test_link_reset();
    link_packet packet;
    longint restart;
    load_route(DEST_PAIR0, 0, generator.route_to(5, 2));
    load_route(DEST_PAIR0, 1, generator.route_to(7, 3));
    progress("long and short packets, link reset in mid-packet");
    for (int i = 0; i < 120; i++) begin
      if (i % 3 == 0)
        packet = generator.transit(2, random.range(1, 4), random.range(0, 7), random.range(800, 1024));
      else if (i % 3 == 1)
        packet = generator.endpoint(DEST_PAIR0, random.range(0, 7), random.range(64, 500));
      else
        packet = generator.transit(random.range(0, 15), 1, random.range(0, 7), random.range(8, 200));
      send(packet);
    end

    // cut a long packet while it streams
    while (!(xbar.active[2] && xbar.assembly[2].size() >= 128 && xbar.assembly[2].size() <= 256))
      @(posedge clk_core);
    link_reset_pulse(40, "streaming packet cut", 2, 4);
    restart = xbar_reset_high_cycle;
    while (xbar.last_beat_cycle < restart)
      @(posedge clk_core);
    progress($sformatf("sending restarted %0d cycles after xbar_reset_n rose", xbar.last_beat_cycle - restart));
    if (xbar.last_beat_cycle - restart > 24)
      fail("sending does not restart within 24 cycles after the crossbar link reset");

    // cut a packet that waits for credit
    while (!(xbar.active[2] && xbar.assembly[2].size() >= 128))
      @(posedge clk_core);
    xbar.hold(2);
    cycles(40);
    link_reset_pulse(12, "credit-starved packet cut");
    xbar.drain(2, 0, 0);
    drain("after the link resets", 8000);
    if (model.link_drops_low != 2)
      fail($sformatf("the bench cut %0d packets, expected 2", model.link_drops_low));
    check_counters("after link resets");

    progress("two link resets close together, credits of the first release on their way");
    for (int delay = 0; delay < 6; delay++)
      close_link_resets(11, 6, delay);
    check_counters("after close link resets");
  endtask

  // core_reset: the core reset alone in mid-traffic
  task automatic test_core_reset();
    link_packet packet;
    link_packet first;
    link_packet second;
    register_access access;
    logic [31:0] data;
    logic [31:0] flow_value;
    longint delivered_before;
    longint taken_edge;
    int cleared_flows[6] = '{1, 3, 6, 254, 510, 511};
    load_route(DEST_PUSH2, 0, generator.route_to(4, 2));
    load_route(DEST_PAIR1, 0, generator.route_to(8, 1));
    load_route(DEST_PAIR1, 1, generator.route_to(11, 3));
    progress("traffic, then the core reset in mid-packet");
    for (int i = 0; i < 80; i++) begin
      if (i % 2 == 0)
        packet = generator.endpoint(i % 4 == 0 ? DEST_PUSH2 : DEST_PAIR1, random.range(0, 15),
                                    random.range(64, 600));
      else
        packet = generator.transit(random.range(0, 15), random.range(1, 4), random.range(0, 15),
                                   random.range(8, 400));
      send(packet);
    end
    while (model.delivered < 20 || !xbar.busy())
      @(posedge clk_core);
    access = make_access(0, REG_PACKETS, 0);
    reg_queue.push_back(access);
    cycles(3);

    // hold the reset, with a beat and a request waiting for its end
    @(negedge clk_core);
    want_rst_core_n = 0;
    cycles(2);
    link_queue.delete();
    drive_packet = null;
    drive_beat = 0;
    link_valid = 0;
    first = generator.endpoint(DEST_PUSH2, 3, 100);
    second = generator.transit(6, 2, 4, 150);
    send(first);
    send(second);
    access = make_access(0, REG_STATUS, 0);
    access.expect_bits(32'h1, 32'h3);
    access.label = "first access after the core reset";
    reg_queue.delete();
    reg_queue.push_back(access);
    cycles(16);
    @(negedge clk_core);
    want_rst_core_n = 1;
    while (!access.done)
      @(posedge clk_core);
    progress($sformatf("first beat taken at cycle %0d, first acknowledge at cycle %0d; the clear ends at %0d",
                       first_accept_after_reset, access.ack_cycle, clear_end_cycle));
    if (first_accept_after_reset <= edge_e + TABLE_CLEAR_CYCLES ||
        first_accept_after_reset > edge_e + READY_AFTER_RESET + 1)
      fail($sformatf("the beat presented through the core reset is taken at cycle %0d, not between E + %0d and E + %0d",
                     first_accept_after_reset, TABLE_CLEAR_CYCLES, READY_AFTER_RESET + 1));
    wait_delivered(second);
    drain("after the core reset");
    if (state_of(first) != ST_DROPPED)
      fail("the packet to an unloaded destination after the core reset was not dropped");

    progress("tables and counters after the core reset");
    expect_register(route_address(DEST_PUSH2, 0, 0), 0, 32'hffff_ffff, "cleared route row");
    expect_register(route_address(DEST_PAIR1, 1, 1), 0, 32'hffff_ffff, "cleared route row");
    expect_register(flow_address(3), 0, 32'hffff_ffff, "cleared flow entry");
    expect_register(flow_address(12), 0, 32'hffff_ffff, "cleared flow entry");
    expect_register(REG_DROP_NO_PATH, 1, 32'hffff_ffff, "unloaded destination dropped");
    expect_register(REG_PACKETS, 1, 32'hffff_ffff, "one transit packet");
    check_counters("after the core reset");

    progress("holding register cleared by the core reset");
    write_register(route_address(DEST_PUSH6, 1, 1), 32'h0000_8004);
    expect_register(route_address(DEST_PUSH6, 1, 0), 0, 32'hffff_ffff, "holding register after the core reset");
    expect_register(route_address(DEST_PUSH6, 1, 1), 32'h0000_8004, 32'hffff_ffff, "row written with word 1");

    progress("reload and send again");
    load_route(DEST_PUSH2, 0, generator.route_to(4, 2));
    for (int i = 0; i < 30; i++)
      send(generator.endpoint(DEST_PUSH2, random.range(0, 15), random.range(8, 300)));
    drain("after reloading");

    progress("core reset during a register write");
    access = make_access(1, route_address(DEST_PUSH2, 1, 1), 32'h8123_4567);
    reg_queue.push_back(access);
    while (reg_state != REG_WAIT)
      @(posedge clk_core);
    core_reset(12);
    if (access.acked && access.ack_cycle > core_reset_cycle + 12)
      fail("a register access was acknowledged after the core reset took effect");
    wait_tables("second core reset");
    expect_register(route_address(DEST_PUSH2, 1, 1), 0, 32'hffff_ffff, "cleared after the second reset");
    check_counters("after the second core reset");
    delivered_before = model.delivered;

    // Hold a flow write and bank-0 headers through a core reset in bank-0 traffic, for the first cycles after the clear
    progress("core reset in bank-0 traffic, then a flow write and bank-0 headers in their first cycles");
    load_route(DEST_PUSH2, 0, generator.route_to(4, 2));
    for (int i = 0; i < 60; i++)
      send(generator.endpoint(DEST_PUSH2, 2 * random.range(0, 40), random.range(65, 122)));
    while (model.delivered < delivered_before + 20)
      @(posedge clk_core);
    @(negedge clk_core);
    want_rst_core_n = 0;
    cycles(2);
    link_queue.delete();
    drive_packet = null;
    drive_beat = 0;
    link_valid = 0;
    first = generator.endpoint(DEST_PUSH2, 0, 100);
    second = generator.endpoint(DEST_PUSH2, 4, 90);
    send(first);
    send(second);
    send(generator.transit(6, 2, 8, 150));
    flow_value = 32'h4012_3456;
    access = make_access(1, flow_address(2), flow_value);
    reg_queue.delete();
    reg_queue.push_back(access);
    cycles(10);
    @(negedge clk_core);
    want_rst_core_n = 1;
    while (!access.done)
      @(posedge clk_core);
    // The boundary register holds the request at the clk_div4 edge E + 256, and the core takes it at E + 257
    taken_edge = edge_e + TABLE_CLEAR_CYCLES;
    progress($sformatf("E at cycle %0d: first header taken at E + %0d, flow write held at E + %0d and acknowledged %0d clk_div4 cycles later",
                       edge_e, first.accept_cycle - edge_e, taken_edge - edge_e, (access.ack_cycle - taken_edge) / 4));
    if (!access.acked)
      fail("the flow write held through the core reset got no acknowledge");
    else if (access.ack_cycle < taken_edge + 4 * 2 || access.ack_cycle > taken_edge + 4 * 6)
      fail($sformatf("the flow write held at E + %0d is acknowledged at E + %0d, not within 2 to 6 clk_div4 cycles",
                     taken_edge - edge_e, access.ack_cycle - edge_e));
    // link_ready rises at E + 257, so the beat is taken at the next edge
    if (first.accept_cycle < 0)
      fail("the bank-0 header presented through the reset is not taken");
    else if (first.accept_cycle != edge_e + TABLE_CLEAR_CYCLES + 2)
      fail($sformatf("the bank-0 header presented through the reset is taken at E + %0d, not at E + 258 after link_ready rose",
                     first.accept_cycle - edge_e));
    wait_link_idle();
    drain("after the core reset in bank-0 traffic");
    expect_register(flow_address(2), flow_value, 32'hffff_ffff, "flow write taken when the clear ended");
    expect_register(flow_address(0), 0, 32'hffff_ffff, "header of flow 0 dropped for lack of a path");
    expect_register(flow_address(4), 0, 32'hffff_ffff, "header of flow 4 dropped for lack of a path");
    foreach (cleared_flows[i])
      expect_register(flow_address(cleared_flows[i]), 0, 32'hffff_ffff, "cleared flow entry");
    expect_register(REG_DROP_NO_PATH, 2, 32'hffff_ffff, "two headers to the cleared route");
    expect_register(REG_PACKETS, 1, 32'hffff_ffff, "one transit packet after the reset");

    progress("first selections of bank-0 flows after the reset");
    load_route(DEST_PUSH2, 0, generator.route_to(4, 2));
    first = generator.endpoint(DEST_PUSH2, 0, 110);
    second = generator.endpoint(DEST_PUSH2, 2, 70);
    send(first);
    send(second);
    wait_delivered(second);
    drain("after the first selections");
    expect_register(flow_address(0), {1'b0, 1'b0, 6'd0, 24'(first.expected.seq_low)}, 32'hffff_ffff,
                    "flow 0 idle after its first packet");
    expect_register(flow_address(2), {1'b0, 1'b0, 6'd0, 24'(second.expected.seq_low)}, 32'hffff_ffff,
                    "written flow 2 idle after its first packet");
    if (first.expected.seq_low != 1 || second.expected.seq_low != 2)
      fail($sformatf("the first selections after the reset take sequence numbers %0d and %0d, expected 1 and 2",
                     first.expected.seq_low, second.expected.seq_low));
    check_counters("after the core reset in bank-0 traffic");
  endtask

  // reg_reset: the register port reset alone in mid-access
  localparam int DEST_SPARE = 9'h155;

  task automatic test_reg_reset();
    register_access access;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int latency;
    int completed_at = -1;
    link_packet packet;
    load_route(DEST_PUSH2, 0, generator.route_to(4, 2));
    progress("background traffic");
    for (int i = 0; i < 400; i++) begin
      if (i % 2 == 0)
        packet = generator.endpoint(DEST_PUSH2, random.range(0, 15), random.range(8, 200));
      else
        packet = generator.transit(random.range(0, 15), 1, random.range(0, 15), random.range(8, 200));
      packet.gap_before = random.range(0, 3);
      send(packet);
    end

    progress("register reset while a read waits for its acknowledge");
    access = make_access(0, route_address(DEST_PUSH2, 0, 0), 0);
    reg_queue.push_back(access);
    while (reg_state != REG_WAIT)
      @(posedge clk_core);
    want_rst_div4_n = 0;
    while (rst_div4_n)
      @(posedge clk_core);
    cycles(16);
    if (access.acked)
      progress("the read was acknowledged before the reset took effect");
    want_rst_div4_n = 1;
    while (!rst_div4_n)
      @(posedge clk_core);
    while (cycle < div4_release_cycle + 5)
      @(posedge clk_core);
    access = make_access(0, route_address(DEST_PUSH2, 0, 1), 0);
    access.label = "first access after the register reset";
    run(access);
    progress($sformatf("access in the first cycle after the register port left reset: request sampled at cycle %0d (release at %0d), acknowledged at %0d",
                       access.issue_cycle, div4_release_cycle, access.ack_cycle));
    if (access.issue_cycle != div4_release_cycle + 12)
      fail("the register access was not presented in the first clk_div4 cycle after the register port left reset");
    if (!access.acked)
      fail("the first access after the register reset got no acknowledge");

    progress("request raised with the register reset and held through it");
    reg_hold_through_reset = 1;
    access = make_access(0, route_address(DEST_PUSH2, 0, 0), 0);
    access.label = "request held through the register reset";
    want_rst_div4_n = 0;
    reg_queue.push_back(access);
    while (reg_state != REG_WAIT)
      @(posedge clk_core);
    cycles(40);
    if (access.acked)
      fail("the request raised with the register reset was acknowledged during the reset");
    want_rst_div4_n = 1;
    while (!access.done)
      @(posedge clk_core);
    reg_hold_through_reset = 0;
    progress($sformatf("held request acknowledged at cycle %0d, the register port reset released at %0d",
                       access.ack_cycle, div4_release_cycle));
    cycles(80);

    progress("register reset while a flow-table access waits for a slot in a busy bank");
    begin
      logic [31:0] old_entry;
      logic [31:0] new_entry;
      link_packet burst[$];
      new_entry = {1'b1, 1'b0, 6'd0, 24'h7f_0000};
      read_register(flow_address(42), old_entry);
      for (int i = 0; i < 120; i++) begin
        packet = generator.endpoint(DEST_PUSH2, 40, random.range(65, 122));
        burst.push_back(packet);
        send(packet);
      end
      while (burst[10].expected == null)
        @(posedge clk_core);
      access = make_access(1, flow_address(42), new_entry);
      reg_queue.push_back(access);
      while (reg_state != REG_WAIT)
        @(posedge clk_core);
      want_rst_div4_n = 0;
      cycles(24);
      want_rst_div4_n = 1;
      while (!rst_div4_n)
        @(posedge clk_core);
      cycles(12);
      if (access.acked)
        progress("the flow-table write was acknowledged before the reset reached the register port");
      read_register(flow_address(42), data);
      progress($sformatf("FLOW[42] reads 0x%08x after the cut write (old 0x%08x, new 0x%08x)", data, old_entry,
                         new_entry));
      if (data !== old_entry && data !== new_entry)
        fail($sformatf("FLOW[42] reads 0x%08x after a cut write, neither old 0x%08x nor new 0x%08x", data, old_entry,
                       new_entry));
      wait_link_idle();
    end

    progress("write latency");
    write_register(route_address(DEST_SPARE, 1, 0), 32'h0000_8001);
    access = make_access(1, route_address(DEST_SPARE, 1, 1), 32'h0000_8002);
    run(access);
    latency = access.latency();
    progress($sformatf("a route write is acknowledged %0d clk_div4 cycles after its request", latency));

    progress("register reset at every point of a route write");
    for (int delay = 0; delay <= latency; delay++) begin
      longint reset_edge;
      old_word = model.route_row(DEST_SPARE, 1) >> 32;
      new_word = 32'h8000_0000 | 32'(delay << 8) | 32'(random.range(0, 255));
      write_register(route_address(DEST_SPARE, 1, 0), 32'h8000_1000 | 32'(delay));
      access = make_access(1, route_address(DEST_SPARE, 1, 1), new_word);
      reg_queue.push_back(access);
      while (reg_state != REG_WAIT)
        @(posedge clk_core);
      while (cycle < access.issue_cycle + 4 * delay)
        @(posedge clk_core);
      want_rst_div4_n = 0;
      while (rst_div4_n)
        @(posedge clk_core);
      reset_edge = div4_reset_cycle + 12;
      cycles(12);
      want_rst_div4_n = 1;
      while (!rst_div4_n)
        @(posedge clk_core);
      cycles(8);
      read_register(route_address(DEST_SPARE, 1, 1), data);
      progress($sformatf("reset %0d clk_div4 cycles into the write: %s, word reads 0x%08x (old 0x%08x, new 0x%08x)",
                         delay, access.acked ? "acknowledged" : "no acknowledge", data, old_word, new_word));
      if (data != old_word && data != new_word)
        fail($sformatf("route word reads 0x%08x after a cut write, neither old nor new", data));
      if (access.acked && data != new_word)
        fail("an acknowledged route write was lost");
      if (!access.acked && reset_edge >= access.issue_cycle + 4 * latency && data != new_word)
        fail($sformatf("the route write cut at %0d clk_div4 cycles had passed to the core side but was lost", delay));
      if (completed_at >= 0 && data != new_word)
        fail("a later write was lost where an earlier one completed");
      if (data == new_word && completed_at < 0)
        completed_at = delay;
      read_register(route_address(DEST_SPARE, 1, 0), old_word);
      model.routes[DEST_SPARE * 2 + 1].write({data, old_word}, cycle);
      model.routes[DEST_SPARE * 2 + 1].settle(cycle);
    end
    drain("after register resets");
    check_counters("after register resets");
  endtask

  // registers: route rewrite, atomic writes under traffic, flow entries and register masters
  localparam int DEST_R1 = 9'h00e;
  localparam int DEST_R2 = 9'h1e1;
  localparam int DEST_T = 9'h0e7;
  localparam int DEST_U = 9'h1d2;
  localparam int DEST_G = 9'h0f1;
  localparam int DEST_S = 9'h0b4;

  // Value of any address with no traffic and no flow entry written since the core reset
  function automatic logic [31:0] quiet_value(logic [15:0] address);
    logic [63:0] row;
    if (address < 16'h0800) begin
      row = model.route_row(int'(address[10:2]), int'(address[1]));
      return address[0] ? row[63:32] : row[31:0];
    end
    if (address == REG_STATUS)
      return 32'h1;
    return 32'h0;
  endfunction

  logic [15:0] sweep_bases[3] = '{16'h0039, REG_STATUS, REG_SEQ_RETIRE};

  task automatic test_registers();
    logic [63:0] row;
    logic [63:0] versions[2];
    logic [31:0] data;
    link_packet packets[$];
    link_packet packet;
    register_access access;
    register_access accesses[$];
    int path;
    int switched;
    int on_path1;
    longint write_issue, write_ack;
    logic [31:0] flow_value;

    progress("route rows written and read back");
    for (int i = 0; i < 4; i++) begin
      int dest;
      dest = i < 2 ? DEST_R1 + i : DEST_R2 + i;
      for (int p = 0; p < 2; p++) begin
        row = {random.next(), random.next()};
        load_route(dest, p, row);
      end
    end
    for (int i = 0; i < 4; i++) begin
      int dest;
      dest = i < 2 ? DEST_R1 + i : DEST_R2 + i;
      for (int w = 0; w < 4; w++)
        expect_register(route_address(dest, w / 2, w % 2), w % 2 ? model.route_row(dest, w / 2) >> 32 :
                   model.route_row(dest, w / 2), 32'hffff_ffff, "route read back");
    end
    row = {random.next(), random.next()};
    load_route(DEST_R1, 0, row);
    expect_register(route_address(DEST_R1, 0, 0), row[31:0], 32'hffff_ffff, "rewritten route word 0");
    expect_register(route_address(DEST_R1, 0, 1), row[63:32], 32'hffff_ffff, "rewritten route word 1");
    data = model.route_row(DEST_R2 + 2, 1);
    write_register(route_address(DEST_R2 + 2, 1, 0), 32'h1234_5678);
    expect_register(route_address(DEST_R2 + 2, 1, 0), data, 32'hffff_ffff, "word 0 is held until word 1 is written");
    write_register(route_address(DEST_R2 + 2, 1, 1), 32'h9abc_def0);
    expect_register(route_address(DEST_R2 + 2, 1, 0), 32'h1234_5678, 32'hffff_ffff, "row written with word 1");
    expect_register(route_address(DEST_R2 + 2, 1, 1), 32'h9abc_def0, 32'hffff_ffff, "row written with word 1");

    progress("every address bit flipped around mapped registers");
    foreach (sweep_bases[k])
      for (int b = 0; b < 16; b++) begin
        logic [15:0] address;
        address = sweep_bases[k] ^ 16'(1 << b);
        expect_register(address, quiet_value(address), 32'hffff_ffff, $sformatf("address bit %0d flipped", b));
      end

    progress("flow entries written and read back");
    begin
      logic [31:0] entries[8];
      logic [23:0] ahead;
      ahead = 24'h40_0000;
      for (int i = 0; i < 8; i++) begin
        if (i % 2 == 0)
          entries[i] = {1'b1, 1'(i / 2), 6'd0, ahead + 24'(i)};
        else
          entries[i] = {1'b0, 1'(i / 2), 6'd0, 24'(random.next())};
        write_register(flow_address(16 + 37 * i), entries[i]);
      end
      for (int i = 0; i < 8; i++)
        expect_flow(16 + 37 * i, entries[i], i % 2, "written with no traffic");
      cycles(1500);
      for (int i = 0; i < 8; i++)
        expect_flow(16 + 37 * i, entries[i], i % 2, "1500 cycles after the write");
    end

    progress("unused addresses and read-only registers");
    write_register(16'h0800, 32'hffff_ffff);
    write_register(16'h1200, 32'hffff_ffff);
    write_register(16'h3000, 32'hffff_ffff);
    write_register(16'hffff, 32'hffff_ffff);
    write_register(REG_PACKETS, 32'h0000_1234);
    write_register(REG_STATUS, 32'hffff_ffff);
    expect_register(16'h0800, 0);
    expect_register(16'h1200, 0);
    expect_register(16'h2007, 0);
    expect_register(16'h3000, 0);
    expect_register(16'hffff, 0);
    expect_register(REG_PACKETS, 0, 32'hffff_ffff, "PACKETS is read-only");
    expect_register(REG_STATUS, 1, 32'hffff_fffb, "STATUS is read-only");

    progress("register masters that drop the request at once and that hold it");
    for (int i = 0; i < 6; i++) begin
      int dest;
      dest = DEST_R1 + (i % 2);
      row = {random.next(), random.next()};
      access = make_access(1, route_address(dest, 1, 0), row[31:0]);
      access.hold = i % 4;
      reg_queue.push_back(access);
      access = make_access(1, route_address(dest, 1, 1), row[63:32]);
      access.hold = (i + 1) % 4;
      reg_queue.push_back(access);
      access = make_access(0, route_address(dest, 1, 0), 0);
      access.hold = (i + 2) % 4;
      access.expect_bits(row[31:0], 32'hffff_ffff);
      reg_queue.push_back(access);
      access = make_access(0, route_address(dest, 1, 1), 0);
      access.hold = (i + 3) % 4;
      access.expect_bits(row[63:32], 32'hffff_ffff);
      run(access);
    end

    progress("route rows rewritten whole while headers look them up");
    versions[0] = generator.route_to(10, 4);
    versions[1] = generator.route_to(12, 4);
    load_route(DEST_T, 0, versions[0]);
    for (int i = 0; i < 300; i++)
      send(generator.endpoint(DEST_T, 80 + i % 8, random.range(65, 122)));
    for (int i = 1; i <= 10; i++) begin
      load_route(DEST_T, 0, versions[i % 2]);
      cycles(random.range(0, 20));
    end
    drain("after route rewrites");

    progress("a route invalidated under traffic");
    load_route(DEST_U, 0, generator.route_to(11, 2));
    load_route(DEST_U, 1, generator.route_to(14, 3));
    packets.delete();
    for (int i = 0; i < 200; i++) begin
      packet = generator.endpoint(DEST_U, 90, random.range(65, 122));
      packets.push_back(packet);
      send(packet);
    end
    wait_delivered(packets[10]);
    path = packets[10].expected.actual_path;
    if (path < 0)
      path = 0;
    progress($sformatf("flow 90 runs on path %0d; invalidating that path", path));
    load_route(DEST_U, path, {48'h0, 16'h000b});
    cycles(60);
    progress("invalidating both paths");
    load_route(DEST_U, 1 - path, 64'h0);
    drain("after route invalidation");
    foreach (packets[i])
      if (state_of(packets[i]) == ST_DELIVERED && packets[i].accept_cycle >
          model.routes[DEST_U * 2 + path].settled[model.routes[DEST_U * 2 + path].settled.size() - 1] + 20 &&
          packets[i].expected.actual_path == path)
        fail($sformatf("%s used path %0d after it was invalidated", packets[i].expected.describe(), path));
    check_counters("after route invalidation");

    progress("flow entry written while headers of that flow pass");
    load_route(DEST_G, 0, generator.route_to(2, 2));
    load_route(DEST_G, 1, generator.route_to(13, 2));
    congest(13, 50);
    packets.delete();
    for (int i = 0; i < 60; i++) begin
      packet = generator.endpoint(DEST_G, 100, random.range(65, 122));
      packets.push_back(packet);
      send(packet);
    end
    while (packets[20].expected == null)
      @(posedge clk_core);
    flow_value = {1'b1, 1'b1, 6'd0, 24'(model.packets_low + 4096)};
    access = make_access(1, flow_address(100), flow_value);
    run(access);
    write_issue = access.issue_cycle;
    write_ack = access.ack_cycle;
    wait_link_idle();
    cycles(40);
    read_register(flow_address(100), data);
    xbar.drain(13, 0, 0);
    drain("after the flow write");
    switched = -1;
    on_path1 = 0;
    foreach (packets[i]) begin
      if (state_of(packets[i]) != ST_DELIVERED)
        continue;
      if (packets[i].expected.actual_path == 1) begin
        on_path1++;
        if (switched < 0)
          switched = i;
      end else if (switched >= 0) begin
        fail($sformatf("%s went back to path 0 after the flow entry was written", packets[i].expected.describe()));
      end
    end
    progress($sformatf("flow 100 written between cycles %0d and %0d; first packet on path 1 is number %0d",
                       write_issue, write_ack, switched));
    if (switched < 0)
      fail("the flow entry written by the register port was lost: flow 100 never took path 1");
    else if (packets[switched].accept_cycle < write_issue - DECISION_MAX - 8 ||
             packets[switched].accept_cycle > write_ack + DECISION_MAX)
      fail($sformatf("flow 100 took path 1 from the packet accepted at cycle %0d, outside the write", 
                     packets[switched].accept_cycle));
    // Compare busy, path and sequence only, bits 29:24 are checked with the flow counts
    if ({data[31:30], data[23:0]} !== {2'b11, 24'(packets[59].expected.seq_low)})
      fail($sformatf("FLOW[100] reads 0x%08x after %0d selections on the written entry, last sequence %0d", data,
                     on_path1, packets[59].expected.seq_low));
    release_port(13);

    progress("single flow at full rate with accesses to its flow bank");
    load_route(DEST_S, 0, generator.route_to(15, 1));
    packets.delete();
    for (int i = 0; i < 700; i++) begin
      packet = generator.endpoint(DEST_S, 200, random.range(65, 122));
      packets.push_back(packet);
      send(packet);
    end
    while (link_headers < 40)
      @(posedge clk_core);
    reg_latency_max = 0;
    accesses.delete();
    for (int i = 0; i < 8; i++) begin
      flow_value = {1'b0, 1'(i), 6'(i), 24'(random.next())};
      write_register(flow_address(2 + 2 * i), flow_value, i % 3);
      expect_flow(2 + 2 * i, flow_value, 1, "in the bank of a flow at full rate");
      access = make_access(0, flow_address(200), 0);
      run(access);
      if (access.read_data[31] !== 1'b1 || access.read_data[30] !== 1'b0)
        fail($sformatf("FLOW[200] reads 0x%08x during its traffic, expected busy on path 0", access.read_data));
      write_register(flow_address(201 + 2 * i), flow_value);
      expect_flow(201 + 2 * i, flow_value, 1, "in the other bank");
      if (i % 2 == 0)
        expect_register(route_address(DEST_S, 0, 0), model.route_row(DEST_S, 0), 32'hffff_ffff, "route read in traffic");
    end
    progress($sformatf("longest acknowledge with the flow bank busy: %0d clk_div4 cycles", reg_latency_max));
    $display("FIGURE reg_ack_max_div4_cycles %0d", reg_latency_max);
    drain("after single-flow traffic");
    check_counters("after registers");
  endtask

  // malformed: drops and 1-beat packets
  localparam int DEST_M1 = 9'h011;
  localparam int DEST_M2 = 9'h111;
  localparam int DEST_M3 = 9'h012;

  function automatic link_packet bad_header(int hops, int length, bit valid_top, string label);
    byte unsigned header[$];
    logic [15:0] entry;
    header.push_back(8'((random.range(0, 31) << 3) | hops));
    header.push_back(8'(random.next()));
    header.push_back(8'(random.next()));
    header.push_back(8'(random.next()));
    header.push_back(8'(random.next()));
    header.push_back(8'(random.next()));
    entry = {valid_top, 11'(random.next()), 4'(random.next())};
    header.push_back(entry[7:0]);
    header.push_back(entry[15:8]);
    while (header.size() > length)
      void'(header.pop_back());
    return generator.raw(header, length, label);
  endfunction

  task automatic test_malformed();
    link_packet packet;
    link_packet list[$];
    load_route(DEST_M1, 0, generator.route_to(3, 4));
    load_route(DEST_M2, 1, generator.route_to(12, 2));
    progress("malformed, short, unloaded and 1-beat packets among good ones");
    for (int hops = 5; hops <= 7; hops++) begin
      list.push_back(bad_header(hops, 20, 1, "hop count above 4, 1 beat"));
      list.push_back(bad_header(hops, 100, 1, "hop count above 4, 2 beats"));
    end
    list.push_back(bad_header(1, 7, 1, "transit shorter than its stack"));
    list.push_back(bad_header(2, 9, 1, "transit shorter than its stack"));
    list.push_back(bad_header(4, 13, 1, "transit shorter than its stack"));
    list.push_back(bad_header(1, 80, 0, "transit with invalid top entry"));
    list.push_back(bad_header(3, 30, 0, "transit with invalid top entry"));
    for (int length = 1; length <= 5; length++)
      list.push_back(bad_header(0, length, 1, "endpoint shorter than the header"));
    list.push_back(generator.endpoint(DEST_M3, 7, 50));
    list.push_back(generator.endpoint(DEST_M3, 8, 200));
    list.push_back(generator.endpoint(DEST_M1, 9, 6));
    list.push_back(generator.endpoint(DEST_M1, 9, 58));
    list.push_back(generator.endpoint(DEST_M1, 9, 64));
    list.push_back(generator.endpoint(DEST_M1, 9, 1000));
    list.push_back(generator.endpoint(DEST_M2, 10, 40));
    list.push_back(generator.endpoint(DEST_M2, 10, 127));
    list.push_back(generator.transit(5, 1, 11, 8));
    list.push_back(generator.transit(6, 4, 11, 14));
    list.push_back(generator.transit(7, 2, 11, 64));
    list.push_back(generator.transit(8, 3, 11, 65));
    for (int p = 0; p < 16; p++)
      list.push_back(generator.transit(p, random.range(1, 4), 12 + p, random.range(14, 300)));
    for (int round = 0; round < 3; round++) begin
      foreach (list[i]) begin
        packet = new();
        packet.data = list[i].data;
        packet.label = list[i].label;
        packet.gap_before = round == 1 ? random.range(0, 3) : 0;
        send(packet);
        if (random.chance(30))
          send(generator.endpoint(DEST_M1, random.range(0, 3), random.range(6, 300)));
      end
      drain($sformatf("after round %0d", round));
    end
    check_counters("after malformed packets");
  endtask

  // phases: core resets in mid-traffic released at each root phase, and a strobe that goes missing or shifts
  localparam int STATUS_ACK_AFTER_E[4] = '{260, 259, 262, 261};
  localparam int XBAR_PHASE_AFTER_E[4] = '{8, 7, 10, 9};

  // Stream packets through the block until some have left, so that a reset meets traffic
  task automatic start_traffic(int count);
    longint delivered_before = model.delivered;
    for (int i = 0; i < count; i++)
      if (i % 2 == 0)
        send(generator.endpoint(DEST_KEEP, random.range(0, 31), random.range(65, 300)));
      else
        send(generator.transit(random.range(0, 15), random.range(1, 4), random.range(0, 31), random.range(8, 300)));
    while (model.delivered < delivered_before + 4)
      @(posedge clk_core);
  endtask

  // Reset the core in mid-traffic and release it where the root phase at E is offset. A header and a STATUS read
  // are held from E, so both are the accesses of the first cycle after the reset.
  task automatic release_at(int offset, logic [31:0] status_value, bit strobe_off);
    link_packet first;
    register_access access;
    start_traffic(40);
    if (strobe_off)
      strobe_running = 0;
    @(negedge clk_core);
    want_rst_core_n = 0;
    cycles(2);
    first = link_queue.size() > 0 ? link_queue[0] : null;
    access = make_access(0, REG_STATUS, 0);
    access.expect_bits(status_value, 32'hffff_ffff);
    access.label = $sformatf("STATUS held from E, release at p = %0d", offset);
    reg_queue.push_back(access);
    cycles(12);
    release_offset = offset;
    want_rst_core_n = 1;
    while (core_in_reset)
      @(posedge clk_core);
    strobe_running = 1;
    release_offset = 0;
    while (!access.done)
      @(posedge clk_core);
    progress($sformatf("E at cycle %0d, p = %0d: xbar_reset_n rose at E + %0d, xbar_phase at E + %0d, reg_phase at E + %0d, STATUS 0x%08x acknowledged at E + %0d, first header taken at E + %0d",
                       edge_e, root_phase(edge_e), xbar_reset_high_cycle - edge_e, xbar_phase_first - edge_e,
                       reg_phase_first - edge_e, access.read_data, access.ack_cycle - edge_e,
                       first == null ? -1 : first.accept_cycle - edge_e));

    // the interface's table of events after a core reset
    if (root_phase(edge_e) != offset)
      fail($sformatf("the core reset ended at cycle %0d, root phase %0d, not at the wanted %0d", edge_e,
                     root_phase(edge_e), offset));
    if (xbar_reset_high_cycle != edge_e + (offset % 2 == 0 ? 8 : 7))
      fail($sformatf("p = %0d: xbar_reset_n rises at E + %0d, the table gives E + %0d", offset,
                     xbar_reset_high_cycle - edge_e, offset % 2 == 0 ? 8 : 7));
    if (xbar_phase_first != edge_e + XBAR_PHASE_AFTER_E[offset])
      fail($sformatf("p = %0d: xbar_phase first goes to 1 at E + %0d, the table gives E + %0d", offset,
                     xbar_phase_first - edge_e, XBAR_PHASE_AFTER_E[offset]));
    if (reg_phase_first != edge_e + 16 - offset)
      fail($sformatf("p = %0d: reg_phase first goes to 1 at E + %0d, the table gives E + %0d", offset,
                     reg_phase_first - edge_e, 16 - offset));
    if (!access.acked || access.ack_cycle != edge_e + STATUS_ACK_AFTER_E[offset])
      fail($sformatf("p = %0d: the STATUS read held from E is acknowledged at E + %0d, the table gives E + %0d",
                     offset, access.ack_cycle - edge_e, STATUS_ACK_AFTER_E[offset]));
    if (first == null)
      fail("no header was waiting through the core reset");
    else if (first.accept_cycle != edge_e + TABLE_CLEAR_CYCLES + 2)
      fail($sformatf("p = %0d: the header presented from E is taken at E + %0d, not at E + %0d", offset,
                     first.accept_cycle - edge_e, TABLE_CLEAR_CYCLES + 2));

    // traffic again after the tables are reloaded
    load_route(DEST_KEEP, 0, generator.route_to(1, 1));
    drain($sformatf("after the release at p = %0d", offset));
  endtask

  task automatic test_phases();
    register_access access;
    load_route(DEST_KEEP, 0, generator.route_to(1, 1));
    for (int offset = 0; offset < 4; offset++) begin
      progress($sformatf("core reset in mid-traffic, released at root phase %0d", offset));
      release_at(offset, 32'h5, 0);
    end

    progress("strobe missing through a core reset: the phase runs on, STATUS bit 2 reads 0");
    release_at(2, 32'h1, 1);

    progress("strobe missing for 40 cycles after the release: bit 3 set, clocks not moved");
    release_at(3, 32'h5, 0);
    start_traffic(30);
    strobe_disturbed = 1;
    strobe_running = 0;
    cycles(40);
    strobe_running = 1;
    drain("with the strobe missing");
    expect_register(REG_STATUS, 32'hd, 32'hffff_ffff, "strobe missing after E");

    progress("strobe shifted after the release: bit 3 set and sticky, clocks not moved");
    release_at(1, 32'h5, 0);
    for (int shift = 1; shift < 4; shift++) begin
      start_traffic(20);
      strobe_disturbed = 1;
      strobe_shift = shift;
      cycles(60);
      strobe_shift = 0;
      drain($sformatf("with the strobe shifted by %0d cycles", shift));
      expect_register(REG_STATUS, 32'hd, 32'hffff_ffff, $sformatf("strobe shifted by %0d cycles", shift));
    end
    write_register(REG_STATUS, 32'hffff_ffff);
    expect_register(REG_STATUS, 32'hd, 32'hffff_ffff, "bit 3 after a write to STATUS");
    release_at(0, 32'h5, 0);

    progress("crossbar link reset and register reset keep the phase");
    want_rst_div2_n = 0;
    cycles(20);
    want_rst_div2_n = 1;
    cycles(40);
    want_rst_div4_n = 0;
    cycles(40);
    want_rst_div4_n = 1;
    cycles(60);
    for (int i = 0; i < 10; i++)
      send(generator.endpoint(DEST_KEEP, i, random.range(8, 300)));
    drain("after the port resets");
    expect_register(REG_STATUS, 32'h5, 32'hffff_ffff, "after the port resets");
    check_counters("after phases");
  endtask

  // scrubber: the overdue scrubber of a bank that every header uses
  localparam int DEST_SCRUB = 9'h0a6;
  localparam int SCRUB_PERIOD = 1024;
  localparam int FLOW_ACK_LONGEST = 6;

  bit feeding = 0;

  task automatic watch_gaps(bit on);
    if (on) begin
      gap_starts.delete();
      gap_lengths.delete();
    end
    gap_watch = on;
  endtask

  function automatic int gap_cycles();
    int total = 0;
    foreach (gap_lengths[i])
      total += gap_lengths[i];
    return total;
  endfunction

  function automatic string gap_text();
    string text = "";
    foreach (gap_starts[i])
      text = {text, $sformatf(" %0d+%0d", gap_starts[i], gap_lengths[i])};
    return text;
  endfunction

  // Keep the link busy with endpoint packets of flows 1 to 255 of bank 1
  task automatic feed_bank_one();
    feeding = 1;
    fork
      while (feeding) begin
        if (link_queue.size() < 32)
          send(generator.endpoint(DEST_SCRUB, 2 * random.range(0, 127) + 1, random.range(65, 122)));
        @(posedge clk_core);
      end
    join_none
  endtask

  task automatic test_scrubber();
    logic [31:0] idle_entries[8];
    longint watch_start;
    longint predicted;
    longint headers_before;
    int offsets[8] = '{-40, -32, -24, -20, -16, -12, -8, 0};
    register_access access;

    load_route(DEST_SCRUB, 0, generator.route_to(8, 1));
    progress("idle entries of bank 1 for reads during the stream");
    for (int i = 0; i < 8; i++) begin
      idle_entries[i] = {1'b0, 1'(i), 6'd0, 24'(random.next())};
      write_register(flow_address(301 + 2 * i), idle_entries[i]);
    end

    progress("endpoint headers of flow bank 1 only, back to back, for six scrubber rounds");
    headers_before = link_headers;
    feed_bank_one();
    while (link_headers < headers_before + 8)
      @(posedge clk_core);
    watch_gaps(1);
    watch_start = cycle;
    cycles(6 * SCRUB_PERIOD + 200);
    watch_gaps(0);
    progress($sformatf("link_ready gaps (first low cycle+low cycles) from cycle %0d:%s", watch_start, gap_text()));
    if (gap_starts.size() < 6)
      fail($sformatf("%0d link_ready gaps in %0d cycles of bank-1 headers, expected one every %0d cycles",
                     gap_starts.size(), cycle - watch_start, SCRUB_PERIOD));
    else if (gap_starts[0] - watch_start > SCRUB_PERIOD)
      fail($sformatf("the first scrubber block comes %0d cycles into the stream, later than %0d", gap_starts[0] -
                     watch_start, SCRUB_PERIOD));
    foreach (gap_starts[i]) begin
      if (gap_lengths[i] != 2)
        fail($sformatf("link_ready is low for %0d cycles around cycle %0d; a blocked header slot holds it low for 2",
                       gap_lengths[i], gap_starts[i]));
      if (i > 0 && gap_starts[i] - gap_starts[i - 1] != SCRUB_PERIOD)
        fail($sformatf("scrubber blocks at cycles %0d and %0d, %0d cycles apart; an overdue scrubber blocks one slot in %0d",
                       gap_starts[i - 1], gap_starts[i], gap_starts[i] - gap_starts[i - 1], SCRUB_PERIOD));
    end
    if (gap_starts.size() > 1)
      $display("FIGURE scrub_block_interval_cycles %0d", gap_starts[1] - gap_starts[0]);

    progress("flow-table reads of bank 1 that meet the overdue scrubber");
    predicted = gap_starts.size() > 0 ? gap_starts[gap_starts.size() - 1] + SCRUB_PERIOD : cycle + 100;
    foreach (offsets[r]) begin
      while (cycle < predicted - 60)
        @(posedge clk_core);
      watch_gaps(1);
      while (cycle < predicted + offsets[r])
        @(posedge clk_core);
      access = make_access(0, flow_address(301 + 2 * r), 0);
      access.expect_bits(idle_entries[r], 32'hffff_ffff);
      access.label = "idle entry read against the overdue scrubber";
      run(access);
      while (cycle < predicted + 120 || cycle < access.ack_cycle + 60)
        @(posedge clk_core);
      watch_gaps(0);
      progress($sformatf("read pushed at scrubber block %0d: request at cycle %0d, acknowledged after %0d clk_div4 cycles, gaps%s",
                         offsets[r], access.issue_cycle, access.latency(), gap_text()));
      if (access.latency() > FLOW_ACK_LONGEST)
        fail($sformatf("%s waits %0d clk_div4 cycles against an overdue scrubber, longest wait is %0d",
                       access.describe(), access.latency(), FLOW_ACK_LONGEST));
      if (gap_cycles() != 4)
        fail($sformatf("link_ready is low for %0d cycles around a flow access and a scrubber block, expected 4 (two blocked slots):%s",
                       gap_cycles(), gap_text()));
      predicted = gap_starts.size() > 0 ? gap_starts[gap_starts.size() - 1] + SCRUB_PERIOD : cycle + 100;
    end
    feeding = 0;
    drain("after the bank-1 stream");
    check_counters("after scrubber");
  endtask

  // burst: bursts from an empty block with every credit available, then the settled rate
  localparam int BURST_WINDOW = 900;

  // Least fill of the staging buffer when link_ready falls, and the cycle of the latest first crossbar commit
  localparam int STAGING_HELD_BEATS = STAGING_BEATS - 2;
  localparam int FIRST_COMMIT_CYCLE = 11;

  // The 3-beat burst repeats 3-beat packets, the mixed burst 1, 1, 1, 3, 3 and 3 beats
  function automatic int burst_packet_beats(bit mixed, int index);
    if (mixed && index % 6 < 3)
      return 1;
    return 3;
  endfunction

  // Least beats in the window when contexts run out: N - 2 consecutive packets less b - 1 beats of the oldest and
  // of the newest, at the worst of the period's six starting points
  function automatic int window_context_beats(bit mixed);
    int least = -1;
    int held;
    int newest;
    for (int start = 0; start < 6; start++) begin
      newest = start + LOOKUP_CONTEXTS - 3;
      held = 0;
      for (int index = start; index <= newest; index++)
        held += burst_packet_beats(mixed, index);
      held -= burst_packet_beats(mixed, start) - 1;
      held -= burst_packet_beats(mixed, newest) - 1;
      if (least < 0 || held < least)
        least = held;
    end
    return least;
  endfunction

  // Window bound W: the smaller of the slot bound and the context bound
  function automatic int window_beats(bit mixed);
    int slots = 2 * LOOKUP_CONTEXTS - 2;
    int contexts = window_context_beats(mixed);
    return contexts < slots ? contexts : slots;
  endfunction

  // Burst figure T. By cycle T the block holds STAGING_HELD_BEATS + W beats, and the k = (T - 11) / 2 crossbar
  // beats committed carry at least (link * k - deficit) / per link beats: (3k - 1) / 2 in the 3-beat burst, and
  // (4k - 3) / 3 in the mixed one, whose three 1-beat packets give 3 link beats for 4. Solve for T, rounding up.
  function automatic int burst_beats_bound(bit mixed);
    int link = mixed ? 4 : 3;
    int per = mixed ? 3 : 2;
    int deficit = mixed ? 3 : 1;
    int numerator = 2 * per * (STAGING_HELD_BEATS + window_beats(mixed)) - link * FIRST_COMMIT_CYCLE - 2 * deficit;
    int denominator = 2 * per - link;
    return (numerator + denominator - 1) / denominator;
  endfunction

  localparam int WINDOW_BEATS_3BEAT = window_beats(0);
  localparam int WINDOW_BEATS_MIXED = window_beats(1);
  localparam int BURST_BEATS_3BEAT = burst_beats_bound(0);
  localparam int BURST_BEATS_MIXED = burst_beats_bound(1);

  // Endpoint and transit packets alternate, and the endpoint flows alternate between the flow banks
  function automatic link_packet burst_packet(bit mixed, int index);
    int lengths[6] = '{40, 40, 40, 160, 160, 160};
    int length = mixed ? lengths[index % 6] : 160;
    if (index % 2 == 0)
      return generator.endpoint(standard_dest(random.range(0, 5)), 2 * random.range(0, 63) + (index / 2) % 2,
                                length);
    return generator.transit(random.range(0, 15), random.range(1, 4), random.range(0, 511), length);
  endfunction

  task automatic wait_credits(string when);
    longint start = cycle;
    for (int p = 0; p < 16; p++)
      while (model.credit_estimate[p] < xbar.depth[p]) begin
        @(posedge clk_core);
        if (cycle - start > 1000) begin
          fail($sformatf("%s: port %0d holds %0d of its %0d credits", when, p, model.credit_estimate[p],
                         xbar.depth[p]));
          return;
        end
      end
    cycles(8);
  endtask

  task automatic burst_run(string name, bit mixed, int count, int bound, int goal);
    longint beats0, headers0, xbar0, start;
    longint beats, headers, xbar_beats;
    bit fell;
    drain({"before the ", name, " burst"});
    wait_credits({"before the ", name, " burst"});
    progress($sformatf("%s burst of %0d packets from an empty block", name, count));
    watch_burst();
    for (int i = 0; i < count; i++)
      send(burst_packet(mixed, i));
    wait_ready_fall({name, " burst"}, fell);
    if (!fell) begin
      drain({"after the ", name, " burst"});
      return;
    end
    progress($sformatf("%s burst: link_ready first fell at cycle %0d after %0d beats, one in every cycle", name,
                       burst_fall_cycle, burst_fall_beats));
    $display("FIGURE burst_beats_%s %0d", name, burst_fall_beats);
    if (burst_fall_beats < bound)
      fail($sformatf("the %s burst lowers link_ready after %0d beats, fewer than %0d", name, burst_fall_beats, bound));

    // Measure the settled rate a little after the fall
    while (cycle < burst_fall_cycle + BURST_SETTLE)
      @(posedge clk_core);
    beats0 = link_beats;
    headers0 = link_headers;
    xbar0 = xbar.beats_total;
    start = cycle;
    cycles(BURST_WINDOW);
    if (link_queue.size() == 0)
      fail($sformatf("the %s burst ran out of packets before the end of the rate window", name));
    beats = (link_beats - beats0) * 1000 / (cycle - start);
    headers = (link_headers - headers0) * 1000 / (cycle - start);
    xbar_beats = (xbar.beats_total - xbar0) * 1000 / (cycle - start);
    progress($sformatf("%s burst, window of %0d cycles from cycle %0d: %0d link beats, %0d headers, %0d crossbar beats",
                       name, cycle - start, start, link_beats - beats0, link_headers - headers0,
                       xbar.beats_total - xbar0));
    $display("FIGURE burst_settled_%s_beats_per_kcycle %0d", name, beats);
    $display("FIGURE burst_settled_xbar_beats_per_kcycle %0d", xbar_beats);
    if (beats * 100 < goal * 98 || beats * 100 > goal * 102)
      fail($sformatf("the %s burst settles at %0d link beats per 1000 cycles, not within 2%% of %0d", name, beats,
                     goal));
    if (xbar_beats * 100 < 500 * 98 || xbar_beats * 100 > 500 * 102)
      fail($sformatf("the %s burst settles at %0d crossbar beats per 1000 cycles, not within 2%% of 500", name,
                     xbar_beats));
    drain({"after the ", name, " burst"});
  endtask

  task automatic test_burst();
    progress($sformatf("%0d lookup contexts: the window holds at least %0d beats in the 3-beat burst and %0d in the mixed burst, so the bursts are taken for at least %0d and %0d beats",
                       LOOKUP_CONTEXTS, WINDOW_BEATS_3BEAT, WINDOW_BEATS_MIXED, BURST_BEATS_3BEAT, BURST_BEATS_MIXED));
    load_standard_routes();
    burst_run("3beat", 0, 560, BURST_BEATS_3BEAT, 750);
    burst_run("mixed", 1, 660, BURST_BEATS_MIXED, 666);
    check_counters("after bursts");
  endtask

  // End of a run
  task automatic finish_bench();
    if (bench_finished)
      return;
    $display("FIGURE cycles %0d", cycle);
    $display("[%0d] %s: %0d packets delivered, %0d crossbar beats, %0d errors", cycle, test_name, model.delivered,
             xbar.beats_total, error_count);
    $display("[%0d] %s: endpoint paths checked: %s", cycle, test_name, model.rule_summary());
    bench_finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    begin
      longint start_seed;
      start_seed = seed * 7919 + test_name.len();
      random = new(start_seed);
    end
    generator = new(random);
    model = new();
    xbar = new(model, random);
    cycle_limit = test_name == "scrubber" ? 40000 : 20000;
    $display("[0] test %s, seed %0d, clk_core period %0.6f ns, %0d lookup contexts", test_name, seed, period_ns,
             LOOKUP_CONTEXTS);
    if (test_name == "flows")
      for (int p = 0; p < 16; p++)
        xbar.depth[p] = 32;
    if (test_name == "credits")
      setup_credits();
    bring_up(test_name.len() % 4);
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "flows": test_flows();
      "credits": test_credits();
      "link_reset": test_link_reset();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "registers": test_registers();
      "malformed": test_malformed();
      "phases": test_phases();
      "scrubber": test_scrubber();
      "burst": test_burst();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain("at the end");
    finish_bench();
  end

endmodule
