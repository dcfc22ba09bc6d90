// Crossbar port

module xbar_egress (
  input  logic          clk,
  input  logic          reset,
  input  logic [1:0]    phase,
  input  logic [1023:0] row_data,
  input  logic          commit,
  input  logic [3:0]    commit_port,
  input  logic          commit_start,
  input  logic          commit_end,
  input  logic [7:0]    commit_bytes,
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

  // Take the SRAM outputs straight into the data register, with no reset or enable in the path
  always_ff @(posedge clk) begin
    xbar_data <= row_data;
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
