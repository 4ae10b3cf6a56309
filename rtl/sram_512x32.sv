module sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_dout0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] macro_dout1;

  // port 0 writes, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~wr_en),
    .web0(~wr_en),
    .wmask0(wr_mask),
    .addr0(wr_addr),
    .din0(wr_data),
    .dout0(macro_dout0),
    .clk1(clk),
    .csb1(~rd_en),
    .addr1(rd_addr),
    .dout1(macro_dout1)
  );

  // read data follows the falling edge, so register it beside the macro
  always_ff @(posedge clk) begin
    rd_data <= macro_dout1;
  end

endmodule
