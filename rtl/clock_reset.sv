// Clocks and resets

module clock_reset (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_div2_n,
  input  logic       rst_div4_n,
  input  logic       phase_zero,
  input  logic       scan_mode,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] phase,
  output logic       phase_taken,
  output logic       phase_mismatch,
  output logic       reset_request,
  output logic       reset_core,
  output logic       reset_div2,
  output logic       reset_div4
);

  logic       core_reset_sample;
  logic       strobe_sample;
  logic       phase_load;
  logic       correction;
  logic       settle;
  logic       div2_enable;
  logic       div4_enable;
  logic       div2_reset_sample;
  logic       div4_reset_sample;
  logic [3:0] release_count;
  logic       hold_div2;
  logic       hold_div4;

  // Sample the core reset at the boundary
  always_ff @(posedge clk_core) begin
    core_reset_sample <= ~rst_core_n;
    reset_core <= core_reset_sample;
  end

  assign reset_request = core_reset_sample;

  // Capture the root divider's strobe at the boundary
  always_ff @(posedge clk_core) begin
    strobe_sample <= phase_zero;
  end

  // Count the phase, also in reset, and take it from the strobe while the core is in reset. The strobe register
  // is 1 in the root's phase 1, so the load of 2 takes effect in the root's phase 2.
  assign phase_load = reset_core & strobe_sample;
  assign correction = phase_load & (phase != 2'd1);

  always_ff @(posedge clk_core) begin
    if (phase_load) begin
      phase <= 2'd2;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Hold both gates off from a correction until a phase 3 cycle without one has passed. A load that moves the
  // phase would otherwise bring the next divided edge early, so the rise due after it is skipped.
  always_ff @(posedge clk_core) begin
    if (correction) begin
      settle <= 1'b1;
    end else if (phase == 2'd3) begin
      settle <= 1'b0;
    end
  end

  assign div2_enable = phase[0] & ~settle;
  assign div4_enable = (phase == 2'd3) & ~settle;

  // Gate clk_core into the divided clocks from the registered phase
  clock_gate u_div2_gate (
    .clk         (clk_core),
    .enable      (div2_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_div2)
  );

  clock_gate u_div4_gate (
    .clk         (clk_core),
    .enable      (div4_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_div4)
  );

  // Note whether the strobe set the phase in this core reset. No reset, because it must last through one.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      if (strobe_sample) begin
        phase_taken <= 1'b1;
      end else if (phase == 2'd1) begin
        phase_taken <= 1'b0;
      end
    end
  end

  // Flag a strobe that disagrees with the free-running phase
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      phase_mismatch <= 1'b0;
    end else if (strobe_sample != (phase == 2'd1)) begin
      phase_mismatch <= 1'b1;
    end
  end

  // Count clk_core cycles since the core reset's release
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      release_count <= 4'd0;
    end else if (release_count != 4'd15) begin
      release_count <= release_count + 4'd1;
    end
  end

  // Hold each divided domain for two own cycles after the release
  assign hold_div2 = reset_core | (release_count < 4'd4);
  assign hold_div4 = reset_core | (release_count < 4'd8);

  always_ff @(posedge clk_div2) begin
    div2_reset_sample <= ~rst_div2_n;
    reset_div2 <= div2_reset_sample | hold_div2;
  end

  always_ff @(posedge clk_div4) begin
    div4_reset_sample <= ~rst_div4_n;
    reset_div4 <= div4_reset_sample | hold_div4;
  end

endmodule
