// Sustained rate of ordinary traffic

`timescale 1ns/1ps

module throughput_tb;

  localparam real PERIOD = 0.941;

  // Each crossbar port's buffer, returned as credits after the link reset
  localparam int BUFFER_DEPTH = 64;

  // Windows. A stream that fills the block is counted from 800 cycles after link_ready first falls, once the
  // staging buffer is full; a stream that never fills it is counted over 8 scrubber periods.
  localparam int FILL_SETTLE = 800;
  localparam int FILL_WINDOW = 1000;
  localparam int STREAM_SETTLE = 1000;
  localparam int STREAM_WINDOW = 8192;
  localparam int CYCLE_LIMIT = 20000;

  // Destinations whose two paths have 1, 2, 3 and 4 valid entries
  localparam int DEST_HOPS1 = 9'h011;
  localparam int DEST_HOPS2 = 9'h022;
  localparam int DEST_HOPS3 = 9'h133;
  localparam int DEST_HOPS4 = 9'h144;

  logic           clk_core = 1'b0;
  logic           rst_core_n = 1'b0;
  logic           rst_div2_n = 1'b0;
  logic           rst_div4_n = 1'b0;
  wire            phase_zero;
  logic           link_valid = 1'b0;
  logic [511:0]   link_data = '0;
  logic           link_start = 1'b0;
  logic           link_end = 1'b0;
  logic [6:0]     link_bytes = '0;
  logic [15:0]    xbar_credit = '0;
  logic           reg_req = 1'b0;
  logic           reg_write = 1'b0;
  logic [15:0]    reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  logic           scan_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;
  wire            link_ready;
  wire            xbar_valid;
  wire [1023:0]   xbar_data;
  wire [3:0]      xbar_port;
  wire            xbar_start;
  wire            xbar_end;
  wire [7:0]      xbar_bytes;
  wire            xbar_phase;
  wire            xbar_reset_n;
  wire            reg_ack;
  wire [31:0]     reg_rdata;
  wire            reg_phase;
  wire [15:0]     scan_out;

  ingress_edge dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Root divider and its strobe, free running
  logic [1:0] root_phase = 2'd0;
  always @(posedge clk_core) root_phase <= root_phase + 2'd1;
  assign phase_zero = root_phase == 2'd0;

  longint cycle;
  always @(posedge clk_core) cycle++;

  string case_name = "workload";
  int errors;

  task automatic fail(string message);
    errors++;
    $display("[%0d] FAIL  %s", cycle, message);
  endtask

  // Crossbar: every port returns its buffer depth once the link is out of reset, then the credit of each beat in
  // the clk_div2 cycle after the one in which the beat is at the port. Inputs change and outputs are read at the
  // falling edge in the first half of each clk_div2 cycle (root phase 0 and 2).
  int owed[16];
  longint given[16];
  longint received[16];
  bit primed;
  longint crossbar_beats;
  always @(negedge clk_core) begin
    if (!root_phase[0]) begin
      if (xbar_reset_n !== 1'b1) begin
        primed = 1'b0;
        xbar_credit = '0;
        foreach (owed[port]) begin
          owed[port] = 0;
          given[port] = 0;
          received[port] = 0;
        end
      end else begin
        if (!primed) begin
          primed = 1'b1;
          foreach (owed[port]) owed[port] = BUFFER_DEPTH;
        end
        foreach (owed[port]) begin
          xbar_credit[port] = owed[port] > 0;
          if (owed[port] > 0) begin
            owed[port]--;
            given[port]++;
          end
        end
        if (xbar_valid === 1'b1) begin
          crossbar_beats++;
          received[xbar_port]++;
          if (received[xbar_port] > given[xbar_port])
            fail($sformatf("port %0d got beat %0d with %0d credits returned", xbar_port, received[xbar_port],
                           given[xbar_port]));
          owed[xbar_port]++;
        end
      end
    end
  end

  // Packets of the case under test
  int packet_index;
  logic [511:0] beats[$];
  logic [6:0] last_bytes;

  function automatic logic [15:0] hop(int port);
    return 16'h8000 | 16'(port);
  endfunction

  function automatic int pick(int index, int count);
    return (index * 7 + index / count) % count;
  endfunction

  // Build a packet of the given length: an endpoint packet to dest, or a transit packet with two hops to port
  task automatic build(bit transit, int dest, int flow, int length, int port);
    logic [511:0] beat;
    int count;
    count = (length + 63) / 64;
    beats.delete();
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < 64; b++) beat[8 * b +: 8] = 8'(packet_index * 3 + i * 64 + b);
      if (i == 0) begin
        beat[7:0] = transit ? 8'd2 : 8'd0;
        beat[31:16] = 16'(dest);
        beat[47:32] = 16'(flow);
        if (transit) begin
          beat[63:48] = hop(port);
          beat[79:64] = hop((port + 5) % 16);
        end
      end
      beats.push_back(beat);
    end
    last_bytes = 7'(length - 64 * (count - 1));
  endtask

  // Make the next packet of the case. Endpoint flows count up, so their headers alternate between the flow
  // banks, unless the case keeps one bank.
  task automatic next_packet();
    int index;
    index = packet_index;
    case (case_name)
      "workload":
        build(index % 2, index % 4 < 2 ? DEST_HOPS1 : DEST_HOPS2, index / 2, 65 + pick(index, 58), index % 16);
      "push128": begin
        int dests[3] = '{DEST_HOPS2, DEST_HOPS3, DEST_HOPS4};
        build(1'b0, dests[index % 3], index, 128, 0);
      end
      "three160":
        build(index % 2, index % 4 < 2 ? DEST_HOPS2 : DEST_HOPS4, index / 2, 160, index % 16);
      "three190":
        build(index % 2, index % 4 < 2 ? DEST_HOPS2 : DEST_HOPS4, index / 2, 190, index % 16);
      "one_flow":
        build(1'b0, index % 2 ? DEST_HOPS2 : DEST_HOPS1, 6, 65 + pick(index, 58), 0);
      "even_flows":
        build(1'b0, index % 2 ? DEST_HOPS2 : DEST_HOPS1, (2 * index) % 512, 65 + pick(index, 58), 0);
      default: begin
        fail($sformatf("unknown case %s", case_name));
        $finish;
      end
    endcase
    packet_index++;
  endtask

  // Link: a beat presented at a falling edge is taken at the next rising edge if link_ready is high, since
  // link_ready is a register
  bit feeding;
  bit presented;
  bit will_take;
  bit head_is_start;
  longint link_beats;
  longint link_headers;
  longint first_beat_cycle = -1;
  longint ready_fall_cycle = -1;
  always @(negedge clk_core) begin
    if (presented && will_take) begin
      link_beats++;
      if (link_start) link_headers++;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      void'(beats.pop_front());
      head_is_start = 1'b0;
    end
    if (first_beat_cycle >= 0 && ready_fall_cycle < 0 && link_ready !== 1'b1) ready_fall_cycle = cycle;
    presented = 1'b0;
    link_valid = 1'b0;
    if (feeding) begin
      if (beats.size() == 0) begin
        next_packet();
        head_is_start = 1'b1;
      end
      link_valid = 1'b1;
      link_data = beats[0];
      link_start = head_is_start;
      link_end = beats.size() == 1;
      link_bytes = beats.size() == 1 ? last_bytes : 7'd64;
      presented = 1'b1;
      will_take = link_ready === 1'b1;
    end
  end

  // Register port, driven at falling edges
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    int waited;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no acknowledge for a write of %h", address));
        $finish;
      end
    end
    reg_req = 1'b0;
    while (reg_ack === 1'b1) @(negedge clk_core);
    repeat (4) @(negedge clk_core);
  endtask

  // Write both paths of a destination: path 0 leaves on port first, path 1 on port first + 1
  task automatic load_route(int dest, int entries, int first);
    logic [63:0] row;
    for (int path = 0; path < 2; path++) begin
      row = '0;
      for (int k = 0; k < entries; k++) row[16 * k +: 16] = hop(k == 0 ? first + path : (first + 3 * k + path) % 16);
      write_register(16'(dest * 4 + path * 2), row[31:0]);
      write_register(16'(dest * 4 + path * 2 + 1), row[63:32]);
    end
  endtask

  // Count beats and headers in a window
  task automatic measure(longint start, int length);
    longint beats0;
    longint headers0;
    longint beats_rate;
    longint headers_rate;
    while (cycle < start) @(negedge clk_core);
    beats0 = link_beats;
    headers0 = link_headers;
    repeat (length) @(negedge clk_core);
    beats_rate = (link_beats - beats0) * 1000 / length;
    headers_rate = (link_headers - headers0) * 1000 / length;
    $display("%s: %0d beats and %0d headers per 1000 cycles, over %0d cycles from cycle %0d", case_name, beats_rate,
             headers_rate, length, start);
    $display("RATE %s %0d/%0d", case_name, beats_rate, headers_rate);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("throughput case %s, %0d lookup contexts", case_name, dut.LOOKUP_CONTEXTS);

    // Reset every domain, then wait for the table clear
    repeat (12) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    while (link_ready !== 1'b1) begin
      @(negedge clk_core);
      if (cycle > 1000) begin
        fail("link_ready is still low 1000 cycles after reset");
        $finish;
      end
    end

    // Load the routes
    load_route(DEST_HOPS1, 1, 1);
    load_route(DEST_HOPS2, 2, 3);
    load_route(DEST_HOPS3, 3, 5);
    load_route(DEST_HOPS4, 4, 7);
    $display("[%0d] routes loaded", cycle);

    // Send back to back and count
    repeat (20) @(negedge clk_core);
    feeding = 1'b1;
    while (first_beat_cycle < 0) @(negedge clk_core);
    if (case_name inside {"push128", "three160", "three190"}) begin
      while (ready_fall_cycle < 0 && cycle < first_beat_cycle + CYCLE_LIMIT) @(negedge clk_core);
      if (ready_fall_cycle < 0) begin
        fail("link_ready never fell");
      end else begin
        $display("[%0d] link_ready first fell at cycle %0d, %0d beats in", cycle, ready_fall_cycle, link_beats);
        measure(ready_fall_cycle + FILL_SETTLE, FILL_WINDOW);
      end
    end else begin
      measure(first_beat_cycle + STREAM_SETTLE, STREAM_WINDOW);
    end
    $display("%0d crossbar beats for %0d link beats", crossbar_beats, link_beats);
    if (crossbar_beats == 0) fail("no crossbar beat");
    if (errors == 0)
      $display("rate: PASS");
    else
      $display("rate: FAIL");
    $finish;
  end

endmodule
