// ============================================================================
// vsr_power_gate.v  Behavioural scan clock gate for Verilator
// ============================================================================

// The cell models are written from the Liberty by Yosys, which leaves this
// cell out because its latch is a statetable.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;
  reg    enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
