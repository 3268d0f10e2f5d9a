// Integrated clock gate built from the kit's latch-based gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (clk_gated)
  );

endmodule
