module fcip_tx_lane
  import fcip_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        txf_push,
  input  logic [1:0]  txf_dlm,
  input  logic [31:0] txf_data,
  output logic        txf_full,
  output logic        txf_flush,
  input  logic        fc_txclk,
  input  logic        lane_rst_n,
  input  logic        frame_rst_n,
  output logic        fc_tx0_clk,
  output logic [15:0] fc_tx0_data,
  output logic [1:0]  fc_tx0_dlm,
  output logic        fc_tx1_clk,
  output logic [15:0] fc_tx1_data,
  output logic [1:0]  fc_tx1_dlm
);

  localparam int IDLE_GAP_WORDS = 6;
  localparam logic [31:0] INVALID_EOF_WORD = {~EOF_INVALID, ~EOF_INVALID, EOF_INVALID, EOF_INVALID};

  logic        fifo_valid;
  logic [1:0]  fifo_dlm;
  logic [31:0] fifo_word;
  logic        fifo_pop;
  logic        lane_flush;
  logic        frame_open;
  logic [2:0]  gap_count;
  logic [1:0]  send_dlm;
  logic [31:0] send_word;

  assign txf_flush = ~core_rst_n;

  fcip_async_fifo #(
    .WIDTH(34),
    .DEPTH(8)
  ) u_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_push(txf_push),
    .wr_data({txf_dlm, txf_data}),
    .wr_full(txf_full),
    .rd_clk(fc_txclk),
    .rd_rst_n(lane_rst_n),
    .rd_pop(fifo_pop),
    .rd_valid(fifo_valid),
    .rd_data({fifo_dlm, fifo_word})
  );

  // word selection
  // the fifo read side is in reset while a core reset flushes it, and the frame state is not
  assign lane_flush = ~lane_rst_n;
  assign fifo_pop = fifo_valid & (frame_open | gap_count == '0);

  always_comb begin
    if (fifo_pop) begin
      send_dlm = fifo_dlm;
      send_word = fifo_word;
    end else if (frame_open && lane_flush) begin
      send_dlm = DLM_EOF;
      send_word = INVALID_EOF_WORD;
    end else begin
      send_dlm = DLM_IDLE;
      send_word = '0;
    end
  end

  // frame state and idle gap
  always_ff @(posedge fc_txclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_open <= 1'b0;
      gap_count <= '0;
    end else begin
      if (send_dlm == DLM_SOF) begin
        frame_open <= 1'b1;
      end else if (send_dlm == DLM_EOF) begin
        frame_open <= 1'b0;
      end

      if (send_dlm == DLM_EOF) begin
        gap_count <= 3'(IDLE_GAP_WORDS);
      end else if (gap_count != '0) begin
        gap_count <= gap_count - 1'b1;
      end
    end
  end

  // launch flops at the pins
  // keep stops synthesis from merging the two lanes' delimiter flops, which each lane needs beside its own pins
  (* keep *)
  always_ff @(posedge fc_txclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      fc_tx0_dlm <= DLM_IDLE;
      fc_tx0_data <= '0;
    end else begin
      fc_tx0_dlm <= send_dlm;
      fc_tx0_data <= {send_word[7:0], send_word[15:8]};
    end
  end

  (* keep *)
  always_ff @(posedge fc_txclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      fc_tx1_dlm <= DLM_IDLE;
      fc_tx1_data <= '0;
    end else begin
      fc_tx1_dlm <= send_dlm;
      fc_tx1_data <= {send_word[23:16], send_word[31:24]};
    end
  end

  // forwarded clocks, one driver beside each lane's pins
  fcip_clock_invert u_tx0_clock_invert (
    .clk(fc_txclk),
    .clk_n(fc_tx0_clk)
  );

  fcip_clock_invert u_tx1_clock_invert (
    .clk(fc_txclk),
    .clk_n(fc_tx1_clk)
  );

endmodule
