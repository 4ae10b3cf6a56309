module fcip_encap_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic        pair_error,
  input  logic        pair_flush,
  input  logic [1:0]  pair_dlm,
  input  logic [31:0] pair_word,
  input  logic        cfg_enable,
  input  logic        cfg_timestamp_enable,
  input  logic [63:0] timestamp,
  input  logic [9:0]  read_row,
  input  logic        records_full,
  output logic        record_push,
  output logic [9:0]  record_length,
  output logic [63:0] record_stamp,
  output logic        wr_en_lo,
  output logic        wr_en_hi,
  output logic [8:0]  wr_row,
  output logic [31:0] wr_word,
  output logic        event_crc_error,
  output logic        event_drop
);

  import fcip_pkg::*;

  localparam int MID_MIN = FRAME_MIN_WORDS - 2;
  localparam int MID_MAX = FRAME_MAX_WORDS - 2;
  localparam int HEADER_WORDS = HEADER_BYTES / 4;
  localparam logic [31:0] EOF_INVALID_WORD = {~EOF_INVALID, ~EOF_INVALID, EOF_INVALID, EOF_INVALID};

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_REST,
    FRAME_SKIP
  } frame_state_t;

  frame_state_t frame_state;
  frame_state_t frame_next;
  logic [9:0] commit_row;
  logic [9:0] write_row;
  logic word_odd;
  logic [9:0] mid_count;
  logic [31:0] crc;

  logic sof;
  logic mid;
  logic eof;
  logic frame_open;
  logic [9:0] target_row;
  logic [9:0] target_distance;
  logic target_half;
  logic no_room;
  logic crc_bad;
  logic store;
  logic drop;

  assign sof = pair_valid & (pair_dlm == DLM_SOF);
  assign mid = pair_valid & (pair_dlm == DLM_MID);
  assign eof = pair_valid & (pair_dlm == DLM_EOF);
  assign frame_open = frame_state == FRAME_OPEN;
  assign crc_bad = crc != CRC_RESIDUE;

  // room check on the first word of each row
  assign target_row = sof ? commit_row : write_row;
  assign target_half = ~sof & word_odd;
  assign target_distance = target_row - read_row;
  assign no_room = ~target_half & (target_distance >= 10'd512);

  // frame checks
  // the rest of a dropped or unstored frame ends at its own EOF word, while a word with no frame open
  // starts a discard that lasts up to the next SOF
  always_comb begin
    frame_next = frame_state;
    store = 1'b0;
    record_push = 1'b0;
    drop = 1'b0;
    if (pair_flush || pair_error) begin
      frame_next = FRAME_SKIP;
      drop = frame_open;
    end else if (sof) begin
      drop = frame_open | (cfg_enable & no_room);
      store = cfg_enable & ~no_room;
      frame_next = store ? FRAME_OPEN : FRAME_REST;
    end else if (mid || eof) begin
      case (frame_state)
        FRAME_OPEN: begin
          if (mid) begin
            drop = no_room | (mid_count == MID_MAX[9:0]);
          end else begin
            drop = no_room | (mid_count < MID_MIN[9:0]) | records_full;
          end
          store = ~drop;
          record_push = eof & ~drop;
          if (eof) begin
            frame_next = FRAME_IDLE;
          end else if (drop) begin
            frame_next = FRAME_REST;
          end
        end
        FRAME_IDLE: begin
          drop = 1'b1;
          frame_next = FRAME_SKIP;
        end
        FRAME_REST: begin
          if (eof) begin
            frame_next = FRAME_IDLE;
          end
        end
        default: begin
          frame_next = FRAME_SKIP;
        end
      endcase
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      commit_row <= '0;
    end else begin
      frame_state <= frame_next;
      if (record_push) begin
        commit_row <= write_row + 10'd1;
      end
    end
  end

  // write position, length and crc
  always_ff @(posedge clk) begin
    if (store) begin
      write_row <= target_half ? write_row + 10'd1 : target_row;
      word_odd <= ~target_half;
    end
    if (sof) begin
      mid_count <= '0;
      crc <= CRC_INIT;
    end else if (mid && store) begin
      mid_count <= mid_count + 10'd1;
      crc <= crc32_word32(crc, pair_word);
    end
  end

  // buffer write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_lo <= 1'b0;
      wr_en_hi <= 1'b0;
    end else begin
      wr_en_lo <= store & ~target_half;
      wr_en_hi <= store & target_half;
    end
  end

  always_ff @(posedge clk) begin
    wr_row <= target_row[8:0];
    wr_word <= (eof & crc_bad) ? EOF_INVALID_WORD : pair_word;
  end

  // frame record
  assign record_length = mid_count + 10'(2 + HEADER_WORDS);
  assign record_stamp = cfg_timestamp_enable ? timestamp : 64'd0;

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_drop <= 1'b0;
      event_crc_error <= 1'b0;
    end else begin
      event_drop <= drop;
      event_crc_error <= record_push & crc_bad;
    end
  end

endmodule
