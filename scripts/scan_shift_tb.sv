// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 300;

  logic           clk_core = 1'b0;
  logic           rst_core_n = 1'b0;
  logic           rst_div2_n = 1'b0;
  logic           rst_div4_n = 1'b0;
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
  logic           phase_zero = 1'b0;
  logic           scan_mode = 1'b1;
  logic           scan_en = 1'b1;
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

  // Shift at 100 MHz
  always #5 clk_core = ~clk_core;

  int chain_count;
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int longest;
  int failures;

  initial begin
    // Read the chain lengths and output polarities
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("FAIL  no +chains=%0d argument", CHAINS);
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("FAIL  chain %0d has no usable length argument", chain);
        $fatal(1);
      end
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL  chain %0d has no inversion argument", chain);
        $fatal(1);
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    $display("shifting %0d cycles through %0d chains, longest %0d flops", longest + EXTRA_CYCLES, CHAINS, longest);

    // Draw a pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom() % 2;
      end
    end

    // Shift: drive scan_in before each rising edge, read scan_out before the next one. The bit driven
    // in cycle c leaves a chain of length n in cycle c + n - 1.
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk_core);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle - length[chain] + 1;
        if (entered >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][entered] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][entered] ^ inverted[chain]);
            end
          end
        end
      end
      if (cycle % 500 == 499) $display("  %0d cycles shifted", cycle + 1);
      @(negedge clk_core);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = compared[chain] >= EXTRA_CYCLES && mismatches[chain] == 0 && unknown[chain] == 0;
      $display("%s  chain %2d: %4d flops, %s, %0d bits compared, %0d wrong, %0d unknown",
               pass ? "pass" : "FAIL", chain, length[chain], inverted[chain] ? "inverted" : "not inverted",
               compared[chain], mismatches[chain], unknown[chain]);
      if (!pass) failures++;
    end
    if (failures) begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
