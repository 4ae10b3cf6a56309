module fcip_decap
  import fcip_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic [15:0]  rd_mask,
  input  logic         rd_skip,
  output logic         rd_stop,
  output logic         txf_push,
  output logic [1:0]   txf_dlm,
  output logic [31:0]  txf_data,
  input  logic         txf_full,
  input  logic         txf_flush,
  output logic         status_locked,
  output logic         event_crc_error,
  output logic         event_header_error,
  output logic         event_cut
);

  logic [127:0] word_data;
  logic [15:0]  frame_mask;
  logic         frame_first;
  logic         frame_last;
  logic         frame_cut;
  logic [3:0]   frame_rotate;
  logic [8:0]   frame_row;
  logic [9:0]   frame_words;

  fcip_hunter u_hunter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_mask(rd_mask),
    .rd_skip(rd_skip),
    .word_data(word_data),
    .frame_mask(frame_mask),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .frame_cut(frame_cut),
    .frame_rotate(frame_rotate),
    .frame_row(frame_row),
    .frame_words(frame_words),
    .status_locked(status_locked),
    .event_header_error(event_header_error)
  );

  // realign to the frame
  logic [127:0] rotate_data [5];
  logic [15:0]  rotate_mask [5];

  assign rotate_data[0] = word_data;
  assign rotate_mask[0] = frame_mask;

  for (genvar step = 0; step < 4; step++) begin : g_rotate
    localparam int LANES = 1 << step;
    assign rotate_data[step+1] = frame_rotate[step] ?
                                 {rotate_data[step][8*LANES-1:0], rotate_data[step][127:8*LANES]} :
                                 rotate_data[step];
    assign rotate_mask[step+1] = frame_rotate[step] ?
                                 {rotate_mask[step][LANES-1:0], rotate_mask[step][15:LANES]} :
                                 rotate_mask[step];
  end

  logic         realign_valid;
  logic [127:0] realign_data;
  logic [15:0]  realign_mask;
  logic [8:0]   realign_row;
  logic         realign_first;
  logic         realign_last;
  logic         realign_cut;

  always_ff @(posedge clk) begin
    realign_data <= rotate_data[4];
    realign_row <= frame_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_valid <= 1'b0;
      realign_mask <= '0;
      realign_first <= 1'b0;
      realign_last <= 1'b0;
      realign_cut <= 1'b0;
    end else begin
      realign_valid <= frame_mask != 16'd0;
      realign_mask <= rotate_mask[4];
      realign_first <= frame_first;
      realign_last <= frame_last;
      realign_cut <= frame_cut;
    end
  end

  assign event_cut = realign_cut;

  // egress write stage
  logic         wr_valid;
  logic [8:0]   wr_row;
  logic [127:0] wr_data;
  logic [15:0]  wr_mask;
  logic         wr_first;
  logic         wr_last;
  logic         wr_cut;
  logic [8:0]   next_row;
  logic [8:0]   frame_base;

  always_ff @(posedge clk) begin
    wr_data <= realign_data;
    wr_row <= realign_first ? next_row : (frame_base + realign_row);
    if (realign_first) begin
      frame_base <= next_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_mask <= '0;
      wr_first <= 1'b0;
      wr_last <= 1'b0;
      wr_cut <= 1'b0;
    end else begin
      wr_valid <= realign_valid;
      wr_mask <= realign_mask;
      wr_first <= realign_first;
      wr_last <= realign_last;
      wr_cut <= realign_cut;
    end
  end

  // the egress takes frame_words from the header register with the last word, which is safe
  // because the next header ends at least 16 bytes later and cannot have been loaded yet
  fcip_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_cut(wr_cut),
    .wr_words(frame_words),
    .next_row(next_row),
    .rd_stop(rd_stop),
    .txf_push(txf_push),
    .txf_dlm(txf_dlm),
    .txf_data(txf_data),
    .txf_full(txf_full),
    .txf_flush(txf_flush),
    .event_crc_error(event_crc_error)
  );

endmodule
