// behavioural model of the kit's 2-input multiplexer for the project's own simulations
`timescale 1ns/1ps
module sky130_fd_sc_hd__mux2_4 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule
