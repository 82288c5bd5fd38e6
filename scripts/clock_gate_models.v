// Clock gate models for two-state simulation

// Latch the enable while the clock is low
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
