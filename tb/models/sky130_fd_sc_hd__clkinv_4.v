// behavioural model of the kit's clock inverter for the project's own simulations
`timescale 1ns/1ps
module sky130_fd_sc_hd__clkinv_4 (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
