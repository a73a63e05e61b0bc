// ------------------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_4.v : behavioural clock gate cell for simulation
// ------------------------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  // Enable latch, open while the clock is low
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
