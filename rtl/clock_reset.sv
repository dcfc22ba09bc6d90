// Clocks and resets

module clock_reset (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_div2_n,
  input  logic       rst_div4_n,
  input  logic       scan_mode,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] phase,
  output logic       reset_request,
  output logic       reset_core,
  output logic       reset_div2,
  output logic       reset_div4
);

  logic       core_reset_sample;
  logic       core_release;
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

  assign core_release = reset_core & ~core_reset_sample;
  assign reset_request = core_reset_sample;

  // Count the phase, also in reset, and zero it in the first cycle after release
  always_ff @(posedge clk_core) begin
    if (core_release) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Gate clk_core into the divided clocks from the registered phase
  clock_gate u_div2_gate (
    .clk         (clk_core),
    .enable      (phase[0]),
    .test_enable (scan_mode),
    .gated_clk   (clk_div2)
  );

  clock_gate u_div4_gate (
    .clk         (clk_core),
    .enable      (phase == 2'd3),
    .test_enable (scan_mode),
    .gated_clk   (clk_div4)
  );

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
