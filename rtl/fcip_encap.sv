module fcip_encap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  output logic        tcp_tx_valid,
  output logic [63:0] tcp_tx_data,
  output logic [7:0]  tcp_tx_keep,
  input  logic        tcp_tx_ready,
  input  logic        cfg_enable,
  input  logic        cfg_timestamp_enable,
  input  logic [63:0] timestamp,
  output logic        event_crc_error,
  output logic        event_drop,
  output logic        event_lane_error
);

  logic pair_valid;
  logic pair_flush;
  logic [1:0] pair_dlm;
  logic [31:0] pair_word;

  logic record_push;
  logic [9:0] record_length;
  logic [63:0] record_stamp;
  logic records_full;
  logic records_pending;
  logic record_start;
  logic record_pop;
  logic [9:0] start_length;
  logic [9:0] head_length;
  logic [63:0] head_stamp;

  // the control registers lie at the far end of the strip, so their settings and the timestamp
  // are registered here before they fan out into the frame and record logic
  logic        config_enable;
  logic        config_timestamp_enable;
  logic [63:0] timestamp_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_enable <= 1'b0;
      config_timestamp_enable <= 1'b0;
    end else begin
      config_enable <= cfg_enable;
      config_timestamp_enable <= cfg_timestamp_enable;
    end
  end

  always_ff @(posedge clk) begin
    timestamp_sample <= timestamp;
  end

  logic wr_en_lo;
  logic wr_en_hi;
  logic [8:0] wr_row;
  logic [31:0] wr_word;
  logic rd_en;
  logic [8:0] rd_row;
  logic [31:0] rd_data_lo;
  logic [31:0] rd_data_hi;
  logic [9:0] read_row;

  fcip_encap_lanes u_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .rx0_valid(rx0_valid),
    .rx0_dlm(rx0_dlm),
    .rx0_data(rx0_data),
    .rx0_pop(rx0_pop),
    .rx0_flush(rx0_flush),
    .rx1_valid(rx1_valid),
    .rx1_dlm(rx1_dlm),
    .rx1_data(rx1_data),
    .rx1_pop(rx1_pop),
    .rx1_flush(rx1_flush),
    .pair_valid(pair_valid),
    .pair_error(event_lane_error),
    .pair_flush(pair_flush),
    .pair_dlm(pair_dlm),
    .pair_word(pair_word)
  );

  fcip_encap_frame u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .pair_valid(pair_valid),
    .pair_error(event_lane_error),
    .pair_flush(pair_flush),
    .pair_dlm(pair_dlm),
    .pair_word(pair_word),
    .cfg_enable(config_enable),
    .cfg_timestamp_enable(config_timestamp_enable),
    .timestamp(timestamp_sample),
    .read_row(read_row),
    .records_full(records_full),
    .record_push(record_push),
    .record_length(record_length),
    .record_stamp(record_stamp),
    .wr_en_lo(wr_en_lo),
    .wr_en_hi(wr_en_hi),
    .wr_row(wr_row),
    .wr_word(wr_word),
    .event_crc_error(event_crc_error),
    .event_drop(event_drop)
  );

  fcip_encap_records u_records (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(record_push),
    .push_length(record_length),
    .push_stamp(record_stamp),
    .start(record_start),
    .pop(record_pop),
    .full(records_full),
    .pending(records_pending),
    .start_length(start_length),
    .head_length(head_length),
    .head_stamp(head_stamp)
  );

  fcip_encap_transmit u_transmit (
    .clk(clk),
    .rst_n(rst_n),
    .records_pending(records_pending),
    .start_length(start_length),
    .head_length(head_length),
    .head_stamp(head_stamp),
    .record_start(record_start),
    .record_pop(record_pop),
    .rd_en(rd_en),
    .rd_row(rd_row),
    .rd_data_lo(rd_data_lo),
    .rd_data_hi(rd_data_hi),
    .read_row(read_row),
    .tcp_tx_valid(tcp_tx_valid),
    .tcp_tx_data(tcp_tx_data),
    .tcp_tx_keep(tcp_tx_keep),
    .tcp_tx_ready(tcp_tx_ready)
  );

  // ingress buffer, bytes 0-3 of a row in u_ram_lo and bytes 4-7 in u_ram_hi
  sram_512x32 u_ram_lo (
    .clk(clk),
    .wr_en(wr_en_lo),
    .wr_addr(wr_row),
    .wr_data(wr_word),
    .wr_mask(4'hf),
    .rd_en(rd_en),
    .rd_addr(rd_row),
    .rd_data(rd_data_lo)
  );

  sram_512x32 u_ram_hi (
    .clk(clk),
    .wr_en(wr_en_hi),
    .wr_addr(wr_row),
    .wr_data(wr_word),
    .wr_mask(4'hf),
    .rd_en(rd_en),
    .rd_addr(rd_row),
    .rd_data(rd_data_hi)
  );

endmodule
