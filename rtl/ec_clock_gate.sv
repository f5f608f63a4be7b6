// Latch-based clock gate, held open by the scan enable during shift.
module ec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_gate (
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en),
    .GCLK (clk_gated)
  );

endmodule
