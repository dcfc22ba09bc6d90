// Four-state testbench of the control outputs

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD = 0.941;

  // The last domain, clk_div4, leaves reset 12 clk_core edges after the core reset ends (edge E), so every
  // domain's reset has acted by then.
  localparam int JUDGE_AFTER_RELEASE = 12;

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

  // Drive the strobe from a free-running root divider, because the phase has no reset
  logic [1:0] root_phase = 2'd0;
  always @(posedge clk_core) root_phase <= root_phase + 2'd1;
  assign phase_zero = root_phase == 2'd0;

  // Find the edge E at which the core reset ends: the one after the first edge that samples rst_core_n high
  int edge_count;
  int release_edge = -1;
  int low_sample_edge = -1;
  bit last_sample = 1'b1;
  always @(posedge clk_core) begin
    edge_count++;
    if (last_sample == 1'b0 && rst_core_n == 1'b1 && release_edge < 0) release_edge = edge_count + 1;
    if (rst_core_n == 1'b0 && low_sample_edge < 0) low_sample_edge = edge_count;
    last_sample = rst_core_n;
  end

  // Judge the control outputs in the low half of every cycle. link_ready is low from the edge after the one
  // that first samples rst_core_n low, so it is judged from there.
  int judged_cycles;
  int unknown_count;
  int first_unknown_edge = -1;
  string unknown_names [$];

  task automatic judge(string name, logic [31:0] value, int width);
    string bits;
    bits = "";
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        bits = {bits, $sformatf(" %0d", bit_index)};
      end
    end
    if (bits != "") begin
      unknown_count++;
      if (first_unknown_edge < 0) first_unknown_edge = edge_count;
      if (!(name inside {unknown_names})) begin
        unknown_names.push_back(name);
        $display("  edge %0d: %s is unknown in bits%s", edge_count, name, bits);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (low_sample_edge >= 0 && edge_count >= low_sample_edge + 1) begin
      judge("link_ready", link_ready, 1);
    end
    if (release_edge >= 0 && edge_count >= release_edge + JUDGE_AFTER_RELEASE) begin
      judge("xbar_valid", xbar_valid, 1);
      judge("xbar_start", xbar_start, 1);
      judge("xbar_end", xbar_end, 1);
      judge("xbar_port", xbar_port, 4);
      judge("xbar_bytes", xbar_bytes, 8);
      judge("xbar_phase", xbar_phase, 1);
      judge("xbar_reset_n", xbar_reset_n, 1);
      judge("reg_ack", reg_ack, 1);
      judge("reg_phase", reg_phase, 1);
      judge("scan_out", scan_out, 16);
      judged_cycles++;
    end
  end

  // Beat and register helpers, driven at falling edges
  task automatic send_beat(logic [511:0] data, bit start, bit last, logic [6:0] bytes);
    bit ready;
    link_valid = 1'b1;
    link_data = data;
    link_start = start;
    link_end = last;
    link_bytes = bytes;
    do begin
      ready = link_ready === 1'b1;
      @(negedge clk_core);
    end while (!ready);
    link_valid = 1'b0;
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 400) begin
        $display("FAIL  no acknowledge for address %h", address);
        $fatal(1);
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack === 1'b1) @(negedge clk_core);
  endtask

  initial begin
    logic [31:0] read_data;
    logic [511:0] header;
    int waited;

    // Reset all three domains from an unknown state
    $display("resetting every domain for 12 cycles from an all-X start");
    repeat (12) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;

    // Wait for the table clear
    waited = 0;
    while (link_ready !== 1'b1 && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    $display("core reset ended at edge %0d, link_ready high at edge %0d", release_edge, edge_count);

    // Load a one-hop route to port 5 for destination 5 and read the status
    access(1'b1, 16'h0014, 32'h0000_8005, read_data);
    access(1'b1, 16'h0015, 32'h0000_0000, read_data);
    access(1'b0, 16'h2000, 32'h0, read_data);
    $display("route loaded, STATUS %h at edge %0d", read_data, edge_count);

    // Return credits on port 5 and send a 2-beat endpoint packet to destination 5
    xbar_credit[5] = 1'b1;
    header = '0;
    header[23:16] = 8'd5;
    header[39:32] = 8'd3;
    send_beat(header, 1'b1, 1'b0, 7'd64);
    send_beat({16{32'h0123_4567}}, 1'b0, 1'b1, 7'd64);
    waited = 0;
    while (xbar_valid !== 1'b1 && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    $display("crossbar beat %s at edge %0d, port %0d", xbar_valid === 1'b1 ? "seen" : "not seen", edge_count,
             xbar_port);
    xbar_credit = '0;

    // Reset the crossbar link and the register port alone, and idle
    repeat (20) @(negedge clk_core);
    $display("resetting the crossbar link alone at edge %0d", edge_count);
    rst_div2_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_div2_n = 1'b1;
    repeat (20) @(negedge clk_core);
    $display("resetting the register port alone at edge %0d", edge_count);
    rst_div4_n = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_div4_n = 1'b1;
    repeat (40) @(negedge clk_core);
    access(1'b0, 16'h2000, 32'h0, read_data);
    $display("STATUS %h after the resets, at edge %0d", read_data, edge_count);
    repeat (20) @(negedge clk_core);

    // Report
    $display("control outputs judged in %0d cycles from edge E + %0d (E = %0d), link_ready from edge %0d",
             judged_cycles, JUDGE_AFTER_RELEASE, release_edge, low_sample_edge + 1);
    if (release_edge < 0 || judged_cycles < 300) begin
      $display("four-state: FAIL, too few cycles judged");
      $fatal(1);
    end
    if (unknown_count) begin
      $display("four-state: FAIL, %0d unknown samples from edge %0d, in: %p", unknown_count, first_unknown_edge,
               unknown_names);
      $fatal(1);
    end
    $display("four-state: PASS");
    $finish;
  end

endmodule
