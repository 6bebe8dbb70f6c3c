// ----------------------------------------------------------------------
// clock_gate.sv
// Clock gate with test enable
// ----------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (gated_clk)
  );

endmodule
