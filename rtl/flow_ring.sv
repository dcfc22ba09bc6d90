// Flow ring and count read

module flow_ring #(
  parameter int LOOKUP_CONTEXTS = 11
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_mode,
  input  logic       packet_taken,
  input  logic       packet_selected,
  input  logic [8:0] packet_flow,
  input  logic       retire,
  input  logic       count_snapshot,
  input  logic [8:0] count_flow,
  output logic       count_done,
  output logic [7:0] count_value
);

  localparam int ENTRIES = 160;
  localparam int LANES = 16;
  localparam int GROUPS = ENTRIES / LANES;
  localparam logic [7:0] LAST_ENTRY = 8'(ENTRIES - 1);
  localparam logic [3:0] LAST_GROUP = 4'(GROUPS - 1);
  localparam logic [7:0] IN_FLIGHT_LIMIT = 8'(LOOKUP_CONTEXTS + 132);

  logic [7:0]             write_pointer;
  logic [7:0]             retire_pointer;
  logic [9:0]             entry_data;
  logic [ENTRIES-1:0]     entry_clock;
  logic [LANES-1:0][9:0]  group_word [GROUPS];
  logic [8:0]             scan_flow;
  logic [7:0]             scan_start;
  logic [7:0]             scan_stop;
  logic                   scan_wrap;
  logic                   scanning;
  logic [3:0]             scan_group;
  logic [GROUPS-1:0]      scan_select;
  logic [LANES-1:0][9:0]  scan_word;
  logic [LANES-1:0]       lane_match;
  logic [LANES-1:0]       match_bits;
  logic                   summing;
  logic                   sum_last;
  logic [1:0]             pair_sum [8];
  logic [2:0]             quad_sum [4];
  logic [3:0]             octet_sum [2];
  logic [4:0]             match_total;
  logic [7:0]             ring_size;
  logic                   write_inside;

  // Step both pointers modulo the ring depth
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= 8'd0;
      retire_pointer <= 8'd0;
    end else begin
      if (packet_taken) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 8'd0 : write_pointer + 8'd1;
      end
      if (retire) begin
        retire_pointer <= (retire_pointer == LAST_ENTRY) ? 8'd0 : retire_pointer + 8'd1;
      end
    end
  end

  // Load each entry through its own clock gate
  assign entry_data = {packet_selected, packet_flow};

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [9:0] word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (packet_taken & (write_pointer == 8'(index))),
      .test_enable (scan_mode),
      .gated_clk   (entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      word <= entry_data;
    end

    assign group_word[index / LANES][index % LANES] = word;
  end

  // Take the flow and the window of packets in flight at the snapshot
  always_ff @(posedge clk) begin
    if (count_snapshot) begin
      scan_flow  <= count_flow;
      scan_start <= retire_pointer;
      scan_stop  <= write_pointer;
      scan_wrap  <= write_pointer < retire_pointer;
    end
  end

  // Scan one group of entries a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      scanning    <= 1'b0;
      scan_group  <= 4'd0;
      scan_select <= '0;
      summing     <= 1'b0;
      sum_last    <= 1'b0;
      count_done  <= 1'b0;
    end else begin
      if (count_snapshot) begin
        scanning <= 1'b1;
      end else if (scan_group == LAST_GROUP) begin
        scanning <= 1'b0;
      end
      if (count_snapshot) begin
        scan_group <= 4'd0;
      end else if (scanning & (scan_group != LAST_GROUP)) begin
        scan_group <= scan_group + 4'd1;
      end
      if (count_snapshot) begin
        scan_select <= GROUPS'(1);
      end else if (scanning) begin
        scan_select <= {scan_select[GROUPS-2:0], 1'b0};
      end
      summing    <= scanning;
      sum_last   <= scanning & (scan_group == LAST_GROUP);
      count_done <= sum_last;
    end
  end

  // Select the group being scanned
  // The select is one-hot rather than decoded from scan_group, so that no decoder stands before its fanout of 160.
  always_comb begin
    scan_word = '0;
    for (int group = 0; group < GROUPS; group++) begin
      scan_word = scan_word | (group_word[group] & {(LANES * 10){scan_select[group]}});
    end
  end

  // Match the lanes inside the window
  // The window gates every lane before the adder, because entries outside it are stale or unknown.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] position;
    logic       after_start;
    logic       before_stop;
    logic       in_window;

    assign position         = {scan_group, 4'(lane)};
    assign after_start      = position >= scan_start;
    assign before_stop      = position < scan_stop;
    assign in_window        = scan_wrap ? (after_start | before_stop) : (after_start & before_stop);
    assign lane_match[lane] = in_window & (scan_word[lane] == {1'b1, scan_flow});
  end

  always_ff @(posedge clk) begin
    if (scanning) begin
      match_bits <= lane_match;
    end
  end

  // Add the matching lanes in a tree
  // The tree's adders are written as gates. Synthesis and the proof against the source each fold a tree of `+` into
  // one carry-save network of their own making, and the two networks share no node that the proof can match.
  function automatic logic [4:0] ripple_add(input logic [3:0] left, input logic [3:0] right);
    logic carry;
    carry = 1'b0;
    for (int position = 0; position < 4; position++) begin
      ripple_add[position] = left[position] ^ right[position] ^ carry;
      carry = (left[position] & right[position]) | (carry & (left[position] ^ right[position]));
    end
    ripple_add[4] = carry;
  endfunction

  for (genvar index = 0; index < 8; index++) begin : g_pair
    assign pair_sum[index] = 2'(ripple_add({3'd0, match_bits[2*index]}, {3'd0, match_bits[2*index+1]}));
  end

  for (genvar index = 0; index < 4; index++) begin : g_quad
    assign quad_sum[index] = 3'(ripple_add({2'd0, pair_sum[2*index]}, {2'd0, pair_sum[2*index+1]}));
  end

  for (genvar index = 0; index < 2; index++) begin : g_octet
    assign octet_sum[index] = 4'(ripple_add({1'b0, quad_sum[2*index]}, {1'b0, quad_sum[2*index+1]}));
  end

  assign match_total = ripple_add(octet_sum[0], octet_sum[1]);

  always_ff @(posedge clk) begin
    if (count_snapshot) begin
      count_value <= 8'd0;
    end else if (summing) begin
      count_value <= count_value + {3'd0, match_total};
    end
  end

  // Check the in-flight bound and that no counted entry is overwritten during a scan
  assign ring_size    = (write_pointer >= retire_pointer) ? write_pointer - retire_pointer
                                                          : write_pointer + 8'(ENTRIES) - retire_pointer;
  assign write_inside = scan_wrap ? ((write_pointer >= scan_start) | (write_pointer < scan_stop))
                                  : ((write_pointer >= scan_start) & (write_pointer < scan_stop));

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (ring_size <= IN_FLIGHT_LIMIT);
      assert (~(scanning & packet_taken & write_inside));
    end
  end

endmodule
