module fcip_encap_lanes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx0_valid,
  input  logic [1:0]  rx0_dlm,
  input  logic [15:0] rx0_data,
  output logic        rx0_pop,
  input  logic        rx0_flush,
  input  logic        rx1_valid,
  input  logic [1:0]  rx1_dlm,
  input  logic [15:0] rx1_data,
  output logic        rx1_pop,
  input  logic        rx1_flush,
  output logic        pair_valid,
  output logic        pair_error,
  output logic        pair_flush,
  output logic [1:0]  pair_dlm,
  output logic [31:0] pair_word
);

  import fcip_pkg::*;

  logic resync0;
  logic resync1;
  logic sof0;
  logic sof1;
  logic paired;
  logic disagree;
  logic flush;
  logic discard0;
  logic discard1;
  logic waiting0;
  logic waiting1;
  logic give_up0;
  logic give_up1;
  logic [1:0] wait_discards;

  assign flush = rx0_flush | rx1_flush;
  assign sof0 = rx0_dlm == DLM_SOF;
  assign sof1 = rx1_dlm == DLM_SOF;
  assign paired = rx0_valid & rx1_valid & ~resync0 & ~resync1;
  assign disagree = rx0_dlm != rx1_dlm;

  // a lane in resync discards entries up to its SOF and keeps that SOF. a lane that shows
  // an SOF against a disagreeing partner keeps it as well, so a lost half-word costs one frame
  // while either fifo is flushed both lanes discard every entry, SOF included, because a frame
  // that starts then has lost its half-words on the flushed lane
  assign rx0_pop = rx0_valid & (flush | give_up0 | (resync0 ? ~sof0 : paired & ~(disagree & sof0)));
  assign rx1_pop = rx1_valid & (flush | give_up1 | (resync1 ? ~sof1 : paired & ~(disagree & sof1)));

  // sof wait limit
  // a lane that holds its SOF while the partner discards a third half-word gives the SOF up, because
  // the partner then lost that frame's SOF, and holding on would overflow the 8-entry lane fifo.
  // lane skew and synchroniser delay account for at most two discards in front of a matching SOF
  assign discard0 = rx0_valid & resync0 & ~sof0;
  assign discard1 = rx1_valid & resync1 & ~sof1;
  // a lane in resync that shows its SOF holds it from the disagreeing pair on, so it waits already
  assign waiting0 = (~resync0 | (rx0_valid & sof0)) & resync1 & ~flush;
  assign waiting1 = (~resync1 | (rx1_valid & sof1)) & resync0 & ~flush;
  assign give_up0 = waiting0 & discard1 & (wait_discards == 2'd2);
  assign give_up1 = waiting1 & discard0 & (wait_discards == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_discards <= '0;
    end else if (!(waiting0 || waiting1) || give_up0 || give_up1) begin
      wait_discards <= '0;
    end else if ((waiting0 && discard1) || (waiting1 && discard0)) begin
      wait_discards <= wait_discards + 2'd1;
    end
  end

  // lane resync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync0 <= 1'b1;
      resync1 <= 1'b1;
    end else begin
      resync0 <= flush | give_up0 | (paired & disagree) | (resync0 & ~(rx0_valid & sof0));
      resync1 <= flush | give_up1 | (paired & disagree) | (resync1 & ~(rx1_valid & sof1));
    end
  end

  // pair register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_error <= 1'b0;
      pair_flush <= 1'b0;
    end else begin
      pair_valid <= paired & ~disagree;
      pair_error <= paired & disagree;
      pair_flush <= flush;
    end
  end

  always_ff @(posedge clk) begin
    pair_dlm <= rx0_dlm;
    pair_word <= {rx1_data[7:0], rx1_data[15:8], rx0_data[7:0], rx0_data[15:8]};
  end

endmodule
