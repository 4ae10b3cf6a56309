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

  assign flush = rx0_flush | rx1_flush;
  assign sof0 = rx0_dlm == DLM_SOF;
  assign sof1 = rx1_dlm == DLM_SOF;
  assign paired = rx0_valid & rx1_valid & ~resync0 & ~resync1;
  assign disagree = rx0_dlm != rx1_dlm;

  // a lane in resync discards entries up to its SOF and keeps that SOF. a lane that shows
  // an SOF against a disagreeing partner keeps it as well, so a lost half-word costs one frame
  assign rx0_pop = rx0_valid & (resync0 ? ~sof0 : paired & ~(disagree & sof0));
  assign rx1_pop = rx1_valid & (resync1 ? ~sof1 : paired & ~(disagree & sof1));

  // lane resync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync0 <= 1'b1;
      resync1 <= 1'b1;
    end else begin
      resync0 <= flush | (paired & disagree) | (resync0 & ~(rx0_valid & sof0));
      resync1 <= flush | (paired & disagree) | (resync1 & ~(rx1_valid & sof1));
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
