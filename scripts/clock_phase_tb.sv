// Divided clock phase testbench

`timescale 1ns/1ps

module clock_phase_tb;

  localparam real PERIOD = 0.941;
  localparam int ROUNDS = 16;

  logic           clk_core = 1'b0;
  logic           rst_core_n = 1'b0;
  logic           rst_div2_n = 1'b1;
  logic           rst_div4_n = 1'b1;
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

  // Probe the divided clocks inside the block
  wire clk_div2;
  wire clk_div4;
`ifdef NETLIST
  assign clk_div2 = dut.\u_clock_reset.u_div2_gate.u_cell .GCLK;
  assign clk_div4 = dut.\u_clock_reset.u_div4_gate.u_cell .GCLK;
`else
  assign clk_div2 = dut.u_clock_reset.clk_div2;
  assign clk_div4 = dut.u_clock_reset.clk_div4;
`endif

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Run the switch's root divider freely and drive its strobe from a register. A slip moves the root's phase
  // at one edge, which leaves the block out of step until its next core reset.
  int root_phase = 3;
  int slip;
  always @(posedge clk_core) begin
    root_phase <= (root_phase + 1 + slip) % 4;
    slip <= 0;
  end
  assign phase_zero = root_phase == 0;

  // Time every rising edge
  realtime core_time;
  realtime div2_time = -1.0;
  realtime div4_time = -1.0;
  int div2_rises;
  int div4_rises;
  int edge_count;
  always @(posedge clk_core) begin
    core_time = $realtime;
    edge_count++;
  end
  always @(posedge clk_div2) begin
    div2_time = $realtime;
    div2_rises++;
  end
  always @(posedge clk_div4) begin
    div4_time = $realtime;
    div4_rises++;
  end

  // Find the edge E at which the core reset ends, the one after the first edge that samples rst_core_n high.
  // The root's divided clocks rise at the edges that begin R = 0 and R = 2. After a slip the block must keep
  // its own phase, lag cycles behind the root's, until the next core reset.
  bit last_sample = 1'b1;
  bit release_next;
  bit release_edge;
  bit judging;
  int lag;
  int expected_phase;
  bit started;
  int releases;
  bit [3:0] release_offsets;
  int checked_edges;
  int errors;

  always @(posedge clk_core) begin
    release_edge = release_next;
    release_next = last_sample == 1'b0 && rst_core_n == 1'b1;
    last_sample = rst_core_n;
  end

  task automatic report(string message);
    errors++;
    if (errors <= 10) $display("  edge %0d: %s", edge_count, message);
  endtask

  task automatic judge(string name, logic level, realtime rise_time, int rises, bit expected_rise);
    bit rose;
    rose = rises == 1 && rise_time == core_time;
    if (level !== 1'b0 && level !== 1'b1) begin
      report($sformatf("%s is unknown", name));
    end else if (rises > 1 || (rises == 1 && rise_time != core_time)) begin
      report($sformatf("%s rose away from the clk_core edge", name));
    end else if (rose != expected_rise) begin
      report($sformatf("%s %s, expected %s (R = %0d, block %0d behind)", name, rose ? "rose" : "did not rise",
                       expected_rise ? "a rise" : "none", root_phase, lag));
    end
  endtask

  // Hold every divided period to its length, in reset and out of it
  int div2_last = -1;
  int div4_last = -1;

  task automatic measure(string name, realtime rise_time, int rises, int period, inout int last);
    if (rises == 1 && rise_time == core_time) begin
      if (last >= 0 && edge_count - last < period) begin
        report($sformatf("%s period of %0d clk_core cycles, short of %0d", name, edge_count - last, period));
      end
      last = edge_count;
    end
  endtask

  // Judge each edge a quarter period after it, and the low half of each cycle
  always @(posedge clk_core) begin
    #(PERIOD / 4);
    if (release_edge) begin
      releases++;
      release_offsets[root_phase] = 1'b1;
      $display("release %0d at edge %0d, offset %0d", releases, edge_count, root_phase);
      judging = 1'b1;
      lag = 0;
      started = 1'b1;
    end
    if (started) begin
      measure("clk_div2", div2_time, div2_rises, 2, div2_last);
      measure("clk_div4", div4_time, div4_rises, 4, div4_last);
    end
    if (judging) begin
      expected_phase = (root_phase + 4 - lag) % 4;
      judge("clk_div2", clk_div2, div2_time, div2_rises, expected_phase % 2 == 0);
      judge("clk_div4", clk_div4, div4_time, div4_rises, expected_phase == 0);
      checked_edges++;
    end
    div2_rises = 0;
    div4_rises = 0;
    #(PERIOD / 2);
    if (started && (clk_div2 !== 1'b0 || clk_div4 !== 1'b0)) begin
      report("a divided clock is not low while clk_core is low");
    end
  end

  // Slip the root, reset the core and release it at each offset. Every slip meets every offset. The edges
  // from a slip to the core reset check that the strobe never moves the phase out of reset.
  initial begin
    for (int round = 0; round < ROUNDS; round++) begin
      int offset;
      int shift;
      offset = round % 4;
      shift = (round / 4 + round) % 4;
      if (round > 0 && shift != 0) begin
        $display("slipping the root by %0d at edge %0d", shift, edge_count + 1);
        lag = shift;
        slip = shift;
        @(negedge clk_core);
        repeat (12) @(negedge clk_core);
      end

      // Stop judging a block out of step, whose first load in reset skips a divided edge
      if (lag != 0) judging = 1'b0;
      rst_core_n = 1'b0;
      repeat (8) @(negedge clk_core);
      while (root_phase != (offset + 2) % 4) @(negedge clk_core);
      rst_core_n = 1'b1;
      repeat (40) @(negedge clk_core);
    end
    $display("%0d edges judged, %0d releases, offsets met %b (bit per offset)", checked_edges, releases,
             release_offsets);
    if (release_offsets != 4'b1111) begin
      $display("FAIL  the releases did not meet every offset");
      errors++;
    end
    if (checked_edges < 400) begin
      $display("FAIL  only %0d edges judged", checked_edges);
      errors++;
    end
    if (errors) begin
      $display("clock phase: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("clock phase: PASS");
    $finish;
  end

endmodule
