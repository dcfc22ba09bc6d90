// Divided clock phase testbench

`timescale 1ns/1ps

module clock_phase_tb;

  localparam real PERIOD = 0.941;
  localparam int RELEASES = 6;

  logic           clk_core = 1'b0;
  logic           rst_core_n = 1'b0;
  logic           rst_div2_n = 1'b1;
  logic           rst_div4_n = 1'b1;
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

  // Time every rising edge
  realtime core_time;
  realtime div2_time = -1.0;
  realtime div4_time = -1.0;
  int div2_rises;
  int div4_rises;
  always @(posedge clk_core) core_time = $realtime;
  always @(posedge clk_div2) begin
    div2_time = $realtime;
    div2_rises++;
  end
  always @(posedge clk_div4) begin
    div4_time = $realtime;
    div4_rises++;
  end

  // Expected phase, from the port's reset timing alone. The edge E that follows the first edge sampling
  // rst_core_n high after a low sample forces the counter to 0, and every other edge counts it up.
  int edge_count;
  bit last_sample = 1'b1;
  bit force_next;
  bit known;
  bit judged;
  int expected_phase;
  int phase_before;
  int releases;
  bit [3:0] release_phases;
  int checked_edges;
  int errors;

  always @(posedge clk_core) begin
    edge_count++;
    phase_before = expected_phase;
    judged = known;
    if (force_next) begin
      expected_phase = 0;
      releases++;
      if (known) release_phases[phase_before] = 1'b1;
      $display("release %0d at edge %0d, phase before it %s", releases, edge_count,
               known ? $sformatf("%0d", phase_before) : "unknown");
      known = 1'b1;
    end else begin
      expected_phase = (expected_phase + 1) % 4;
    end
    force_next = last_sample == 1'b0 && rst_core_n == 1'b1;
    last_sample = rst_core_n;
  end

  task automatic judge(string name, logic level, realtime rise_time, int rises, bit expected_rise);
    bit rose;
    rose = rises == 1 && rise_time == core_time;
    if (level !== 1'b0 && level !== 1'b1) begin
      errors++;
      if (errors <= 10) $display("  edge %0d: %s is unknown", edge_count, name);
    end else if (rises > 1 || (rises == 1 && rise_time != core_time)) begin
      errors++;
      if (errors <= 10) $display("  edge %0d: %s rose away from the clk_core edge", edge_count, name);
    end else if (rose != expected_rise) begin
      errors++;
      if (errors <= 10) begin
        $display("  edge %0d: %s %s, expected %s (phase before %0d)", edge_count, name,
                 rose ? "rose" : "did not rise", expected_rise ? "a rise" : "none", phase_before);
      end
    end
  endtask

  // Judge each edge a quarter period after it, and the low half of each cycle
  always @(posedge clk_core) begin
    #(PERIOD / 4);
    if (judged) begin
      judge("clk_div2", clk_div2, div2_time, div2_rises, phase_before % 2 == 1);
      judge("clk_div4", clk_div4, div4_time, div4_rises, phase_before == 3);
      checked_edges++;
    end
    div2_rises = 0;
    div4_rises = 0;
    #(PERIOD / 2);
    if (judged && (clk_div2 !== 1'b0 || clk_div4 !== 1'b0)) begin
      errors++;
      if (errors <= 10) $display("  edge %0d: a divided clock is not low while clk_core is low", edge_count);
    end
  end

  // Release the core reset at every offset of the free-running counter
  initial begin
    static int hold_cycles [RELEASES] = '{9, 10, 11, 12, 13, 14};
    static int run_cycles [RELEASES] = '{40, 40, 40, 40, 40, 40};
    for (int index = 0; index < RELEASES; index++) begin
      rst_core_n = 1'b0;
      repeat (hold_cycles[index]) @(negedge clk_core);
      rst_core_n = 1'b1;
      repeat (run_cycles[index]) @(negedge clk_core);
    end
    $display("%0d edges judged, %0d releases, phases before the later releases %b (bit per phase)",
             checked_edges, releases, release_phases);
    if (release_phases != 4'b1111) begin
      $display("FAIL  the releases did not meet every phase of the counter");
      errors++;
    end
    if (checked_edges < 200) begin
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
