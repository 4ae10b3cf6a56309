module fcip_clock_invert (
  input  logic clk,
  output logic clk_n
);

  sky130_fd_sc_hd__clkinv_4 u_invert (
    .A(clk),
    .Y(clk_n)
  );

endmodule
