// ------------------------------------------------------------------------------
// sky130_fd_sc_hd__mux2_4.v : behavioural clock mux cell for simulation
// ------------------------------------------------------------------------------

module sky130_fd_sc_hd__mux2_4 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule
