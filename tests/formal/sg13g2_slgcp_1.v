// Clock gate cell for the proofs: enable latched while the clock is low.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg state;

  always @*
    if (!CLK)
      state = GATE | SCE;

  assign GCLK = CLK & state;

endmodule
