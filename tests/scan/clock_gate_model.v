// ----------------------------------------------------------------------
// clock_gate_model.v
// Kit clock gate model for netlist simulation
// ----------------------------------------------------------------------

// Written from the statetable of the Liberty cell, which read_liberty
// does not turn into a model. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
