// Route table SRAM wrapper

module sram_route (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clock;

  // Clock the macro only in cycles that access it. Its clock pin draws the same energy on every edge, with or
  // without ce_in, and the gate passes every edge in scan mode.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clock)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (enable)
  );

endmodule
