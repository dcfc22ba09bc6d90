// Crossbar port

module xbar_egress (
  input  logic          clk,
  input  logic          reset,
  input  logic [1:0]    phase,
  input  logic [511:0]  bank0_data,
  input  logic [511:0]  bank1_data,
  input  logic          commit,
  input  logic [3:0]    commit_port,
  input  logic          commit_start,
  input  logic          commit_end,
  input  logic [7:0]    commit_bytes,
  input  logic          commit_swap,
  input  logic          commit_single,
  input  logic [15:0]   xbar_credit,
  output logic [127:0]  credit_count,
  output logic          xbar_valid,
  output logic [1023:0] xbar_data,
  output logic [3:0]    xbar_port,
  output logic          xbar_start,
  output logic          xbar_end,
  output logic [7:0]    xbar_bytes,
  output logic          xbar_phase,
  output logic          xbar_reset_n
);

  logic [15:0] credit_sample;
  logic        low_from_bank0;
  logic        low_from_bank1;
  logic        high_from_bank0;
  logic        high_from_bank1;

  // Capture returned credits at the boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_sample <= 16'd0;
    end else begin
      credit_sample <= xbar_credit;
    end
  end

  // Count credits per output port, less the beat committed for this edge
  always_ff @(posedge clk) begin
    for (int port = 0; port < 16; port++) begin
      if (reset) begin
        credit_count[8*port +: 8] <= 8'd0;
      end else begin
        credit_count[8*port +: 8] <= credit_count[8*port +: 8]
                                   + {7'd0, credit_sample[port]}
                                   - {7'd0, commit & (commit_port == port[3:0])};
      end
    end
  end

  // Load the output register from the commit registers
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_valid <= 1'b0;
      xbar_port <= 4'd0;
      xbar_start <= 1'b0;
      xbar_end <= 1'b0;
      xbar_bytes <= 8'd0;
    end else begin
      xbar_valid <= commit;
      xbar_port <= commit_port;
      xbar_start <= commit_start;
      xbar_end <= commit_end;
      xbar_bytes <= commit_bytes;
    end
  end

  // Swap the halves of a crossbar beat that starts in bank 1, and pad a single beat with zeros
  // Each data bit passes one AND-OR stage on its way from the staging SRAMs, whose two selects come from the
  // commit registers. Both high selects are low for a single beat, which gives the zeros without another stage.
  assign low_from_bank0 = ~commit_swap;
  assign low_from_bank1 = commit_swap;
  assign high_from_bank0 = commit_swap & ~commit_single;
  assign high_from_bank1 = ~commit_swap & ~commit_single;

  always_ff @(posedge clk) begin
    xbar_data[511:0] <= (bank0_data & {512{low_from_bank0}}) | (bank1_data & {512{low_from_bank1}});
    xbar_data[1023:512] <= (bank0_data & {512{high_from_bank0}}) | (bank1_data & {512{high_from_bank1}});
  end

  // Drive the phase and the link reset
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_phase <= 1'b0;
    end else begin
      xbar_phase <= phase[1];
    end
  end

  always_ff @(posedge clk) begin
    xbar_reset_n <= ~reset;
  end

endmodule
