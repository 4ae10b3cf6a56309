module fcip_rx_lane
  import fcip_pkg::*;
(
  input  logic        fc_rxclk,
  input  logic        lane_rst_n,
  input  logic [15:0] fc_rx_data,
  input  logic [1:0]  fc_rx_dlm,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        rx_valid,
  output logic [1:0]  rx_dlm,
  output logic [15:0] rx_data,
  input  logic        rx_pop,
  output logic        rx_flush
);

  logic [15:0] capture_data;
  logic [1:0]  capture_dlm;
  logic        capture_push;
  logic        lane_ready;
  logic        lane_running;

  // capture flops at the pins
  always_ff @(posedge fc_rxclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      capture_data <= '0;
      capture_dlm <= DLM_IDLE;
    end else begin
      capture_data <= fc_rx_data;
      capture_dlm <= fc_rx_dlm;
    end
  end

  // the port cannot be stalled, and the core drains faster than a lane fills and holds a lane back by at
  // most a few entries, so a full fifo is not checked
  assign capture_push = capture_dlm != DLM_IDLE;

  /* verilator lint_off PINCONNECTEMPTY */
  fcip_async_fifo #(
    .WIDTH(18),
    .DEPTH(8)
  ) u_fifo (
    .wr_clk(fc_rxclk),
    .wr_rst_n(lane_rst_n),
    .wr_push(capture_push),
    .wr_data({capture_dlm, capture_data}),
    .wr_full(),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_pop(rx_pop),
    .rd_valid(rx_valid),
    .rd_data({rx_dlm, rx_data})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // flush until the write side is seen out of reset, which it leaves after the read side. a frame whose
  // SOF reaches the other lane before this lane can take words must not be paired
  always_ff @(posedge fc_rxclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= 1'b1;
    end
  end

  fcip_sync #(
    .WIDTH(1)
  ) u_lane_ready_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(lane_ready),
    .q(lane_running)
  );

  assign rx_flush = ~core_rst_n | ~lane_running;

endmodule
