// ============================================================================
// vsr_power_gate.v  Behavioural scan clock gate for Verilator
// ============================================================================

// The cell models are written from the Liberty by Yosys, which leaves this
// cell out because its latch is a statetable.
//
// +gates_on holds every gate open from time zero, so that a window shows
// the power of the gated trees with the clock running. It serves only the
// power check's fault demonstration.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;
  reg    enable;
  reg    held_open;

  initial held_open = $test$plusargs("gates_on");

  always @*
    if (!CLK)
      enable = GATE | SCE | held_open;

  assign GCLK = CLK & enable;
endmodule
