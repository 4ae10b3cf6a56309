module fcip_egress
  import fcip_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [8:0]   wr_row,
  input  logic [127:0] wr_data,
  input  logic [15:0]  wr_mask,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic         wr_cut,
  input  logic [9:0]   wr_words,
  output logic [8:0]   next_row,
  output logic         rd_stop,
  output logic         txf_push,
  output logic [1:0]   txf_dlm,
  output logic [31:0]  txf_data,
  input  logic         txf_full,
  input  logic         txf_flush,
  output logic         event_crc_error
);

  localparam int QUEUE_BITS = 4;
  localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;

  // up to five words lie beyond the frontier when rd_stop is computed (write stage, realign
  // stage, window, read stage and the word loaded as rd_stop rises), which touch at most six
  // rows, and eight free rows keep the buffer from ever filling
  localparam logic [8:0] STOP_USED = 9'd504;
  localparam logic [31:0] INVALID_EOF_WORD = {8'hb6, 8'hb6, EOF_INVALID, EOF_INVALID};

  // tail register and write port
  logic [63:0]  tail_data;
  logic [7:0]   tail_mask;
  logic [63:0]  merged_row;
  logic         row_done;
  logic         done_pending;
  logic [9:0]   done_words;
  logic         done_ok;
  logic         flush_tail;
  logic         write_enable;
  logic [8:0]   write_row;
  logic [63:0]  write_data;
  logic [7:0]   write_mask;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      merged_row[8*lane +: 8] = tail_mask[lane] ? tail_data[8*lane +: 8] : wr_data[8*lane +: 8];
    end
  end

  // a row goes to the macros once it is complete or its frame ends, so the crc sees whole rows
  assign row_done = wr_valid & (wr_mask[7] | wr_last);
  assign flush_tail = done_pending & (tail_mask != 8'd0);
  assign write_enable = row_done | flush_tail;
  assign write_row = flush_tail ? (next_row - 9'd1) : wr_row;
  assign write_data = flush_tail ? tail_data : merged_row;
  assign write_mask = flush_tail ? tail_mask : (wr_mask[7:0] | tail_mask);

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      tail_data <= wr_mask[7] ? wr_data[127:64] : merged_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_mask <= '0;
    end else if (wr_cut | done_pending) begin
      tail_mask <= '0;
    end else if (wr_valid & wr_mask[7]) begin
      tail_mask <= wr_mask[15:8];
    end else if (wr_valid & wr_last) begin
      tail_mask <= '0;
    end else if (wr_valid) begin
      tail_mask <= tail_mask | wr_mask[7:0];
    end
  end

  // crc over the mid words of each completed row
  // the update is a tap matrix taken from the package functions, so each bit is one balanced
  // xor tree and the one-cycle loop closes at the slow corner
  function automatic logic [31:0][95:0] crc64_taps();
    logic [31:0][95:0] taps;
    for (int column = 0; column < 96; column++) begin
      logic [31:0] image;
      if (column < 32) begin
        image = crc32_word64(32'd1 << column, 64'd0);
      end else begin
        image = crc32_word64(32'd0, 64'd1 << (column - 32));
      end
      for (int row = 0; row < 32; row++) begin
        taps[row][column] = image[row];
      end
    end
    return taps;
  endfunction

  function automatic logic [31:0][63:0] crc32_taps();
    logic [31:0][63:0] taps;
    for (int column = 0; column < 64; column++) begin
      logic [31:0] image;
      if (column < 32) begin
        image = crc32_word32(32'd1 << column, 32'd0);
      end else begin
        image = crc32_word32(32'd0, 32'd1 << (column - 32));
      end
      for (int row = 0; row < 32; row++) begin
        taps[row][column] = image[row];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0][95:0] CRC64_TAPS = crc64_taps();
  localparam logic [31:0][63:0] CRC32_TAPS = crc32_taps();

  logic [31:0]  crc;
  logic [31:0]  crc_row;
  logic [31:0]  crc_word;
  logic [31:0]  half_row;
  logic         first_open;
  logic         row_first;
  logic         row_final;
  logic         mid_low;
  logic         mid_high;

  assign row_first = wr_first | first_open;
  assign row_final = wr_last & ~wr_mask[8];
  assign mid_low = ~row_first & ~(row_final & wr_words[0]);
  assign mid_high = ~row_final;
  assign half_row = mid_low ? merged_row[31:0] : merged_row[63:32];

  for (genvar index = 0; index < 32; index++) begin : g_crc
    assign crc_row[index] = ^(CRC64_TAPS[index] & {merged_row, crc});
    assign crc_word[index] = ^(CRC32_TAPS[index] & {half_row, crc});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= CRC_INIT;
      first_open <= 1'b0;
    end else if (wr_cut | done_pending) begin
      crc <= CRC_INIT;
      first_open <= 1'b0;
    end else if (wr_valid) begin
      if (row_done & mid_low & mid_high) begin
        crc <= crc_row;
      end else if (row_done & (mid_low | mid_high)) begin
        crc <= crc_word;
      end
      first_open <= row_first & ~wr_mask[7];
    end
  end

  // frame completion and buffer frontier
  logic [8:0]   frontier;
  logic [8:0]   end_row;

  assign end_row = wr_row + {8'd0, wr_mask[8]} + 9'd1;

  always_ff @(posedge clk) begin
    if (wr_valid & wr_last) begin
      done_words <= wr_words;
    end
  end

  // the crc register holds the frame's residue until its record is queued
  assign done_ok = crc == CRC_RESIDUE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      next_row <= '0;
      frontier <= '0;
    end else begin
      done_pending <= wr_valid & wr_last;
      if (wr_valid & wr_last) begin
        next_row <= end_row;
      end
      if (wr_cut) begin
        frontier <= next_row;
      end else if (wr_valid & wr_last) begin
        frontier <= end_row;
      end else if (wr_valid) begin
        frontier <= wr_row + 9'd2;
      end
    end
  end

  // frame queue
  logic [10:0]  queue_entries [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0] queue_count;
  logic         queue_pop;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [10:0] entry_value;

    fcip_clock_gate u_entry_gate (
      .clk(clk),
      .enable(done_pending && (queue_write == QUEUE_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {done_ok, done_words};
    end

    assign queue_entries[entry] = entry_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (done_pending) begin
        queue_write <= queue_write + QUEUE_BITS'(1);
      end
      if (queue_pop) begin
        queue_read <= queue_read + QUEUE_BITS'(1);
      end
      if (done_pending & ~queue_pop) begin
        queue_count <= queue_count + (QUEUE_BITS+1)'(1);
      end else if (queue_pop & ~done_pending) begin
        queue_count <= queue_count - (QUEUE_BITS+1)'(1);
      end
    end
  end

  // egress stop
  logic         reading;
  logic         frame_sent;
  logic [8:0]   frame_row;
  logic [8:0]   read_row;
  logic [8:0]   release_row;
  logic [8:0]   used_rows;
  logic [QUEUE_BITS:0] stored_frames;

  assign release_row = (reading & ~frame_sent) ? frame_row : read_row;
  assign used_rows = frontier - release_row;
  assign stored_frames = queue_count + {{QUEUE_BITS{1'b0}}, done_pending};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_stop <= 1'b0;
    end else begin
      rd_stop <= (used_rows >= STOP_USED) || (stored_frames >= (QUEUE_BITS+1)'(QUEUE_DEPTH - 1));
    end
  end

  // macros
  logic         read_enable;
  logic [31:0]  read_low;
  logic [31:0]  read_high;

  sram_512x32 u_ram_lo (
    .clk(clk),
    .wr_en(write_enable & (write_mask[3:0] != 4'd0)),
    .wr_addr(write_row),
    .wr_data(write_data[31:0]),
    .wr_mask(write_mask[3:0]),
    .rd_en(read_enable),
    .rd_addr(read_row),
    .rd_data(read_low)
  );

  sram_512x32 u_ram_hi (
    .clk(clk),
    .wr_en(write_enable & (write_mask[7:4] != 4'd0)),
    .wr_addr(write_row),
    .wr_data(write_data[63:32]),
    .wr_mask(write_mask[7:4]),
    .rd_en(read_enable),
    .rd_addr(read_row),
    .rd_data(read_high)
  );

  // read side, one row a cycle into two row slots
  logic [8:0]   rows_left;
  logic         read_first;
  logic         read_odd;
  logic         read_ok;
  logic         fetch_valid;
  logic         fetch_first;
  logic         fetch_last;
  logic         landing_valid;
  logic         landing_first;
  logic         landing_last;
  logic [63:0]  slot_data [2];
  logic [1:0]   slot_valid;
  logic [1:0]   slot_first;
  logic [1:0]   slot_last;
  logic         slot_write;
  logic         slot_read;
  logic         half;
  logic [1:0]   rows_held;
  logic [10:0]  head_entry;
  logic         frame_start;
  logic         word_low;
  logic         word_eof;
  logic [31:0]  word_data;

  // a frame leaves the queue with its SOF word and a flush before that rewinds the read
  // pointer, so a frame that the FC side has not started is kept whole
  assign head_entry = queue_entries[queue_read];
  assign frame_start = ~reading & (queue_count != '0) & ~txf_flush;
  assign queue_pop = txf_push & word_low & slot_first[slot_read];
  assign rows_held = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(fetch_valid) + 2'(landing_valid);
  assign read_enable = reading & (rows_left != 9'd0) & (rows_held <= 2'd1) & ~txf_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      frame_sent <= 1'b0;
      read_row <= '0;
      rows_left <= '0;
      read_first <= 1'b0;
      read_odd <= 1'b0;
      read_ok <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      landing_valid <= 1'b0;
      landing_first <= 1'b0;
      landing_last <= 1'b0;
    end else begin
      landing_valid <= fetch_valid & ~txf_flush;
      landing_first <= fetch_first;
      landing_last <= fetch_last;
      fetch_valid <= read_enable;
      fetch_first <= read_first;
      fetch_last <= rows_left == 9'd1;
      if (txf_flush) begin
        reading <= 1'b0;
        rows_left <= '0;
        if (reading & ~frame_sent) begin
          read_row <= frame_row;
        end else begin
          read_row <= read_row + rows_left;
        end
      end else if (frame_start) begin
        reading <= 1'b1;
        frame_sent <= 1'b0;
        rows_left <= 9'((head_entry[9:0] + 10'd1) >> 1);
        read_first <= 1'b1;
        read_odd <= head_entry[0];
        read_ok <= head_entry[10];
      end else begin
        if (read_enable) begin
          read_row <= read_row + 9'd1;
          rows_left <= rows_left - 9'd1;
          read_first <= 1'b0;
        end
        if (queue_pop) begin
          frame_sent <= 1'b1;
        end
        if (txf_push & word_eof) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_row <= read_row;
    end
    if (landing_valid) begin
      slot_data[slot_write] <= {read_high, read_low};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_first <= '0;
      slot_last <= '0;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      half <= 1'b0;
    end else if (txf_flush) begin
      slot_valid <= '0;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      half <= 1'b0;
    end else begin
      if (landing_valid) begin
        slot_valid[slot_write] <= 1'b1;
        slot_first[slot_write] <= landing_first;
        slot_last[slot_write] <= landing_last;
        slot_write <= ~slot_write;
      end
      if (txf_push) begin
        if (~half & ~(slot_last[slot_read] & read_odd)) begin
          half <= 1'b1;
        end else begin
          half <= 1'b0;
          slot_valid[slot_read] <= 1'b0;
          slot_read <= ~slot_read;
        end
      end
    end
  end

  // transmit word
  assign word_low = ~half;
  assign word_eof = slot_last[slot_read] & (word_low == read_odd);
  assign word_data = word_low ? slot_data[slot_read][31:0] : slot_data[slot_read][63:32];

  always_comb begin
    if (word_low & slot_first[slot_read]) begin
      txf_dlm = DLM_SOF;
    end else if (word_eof) begin
      txf_dlm = DLM_EOF;
    end else begin
      txf_dlm = DLM_MID;
    end
  end

  assign txf_data = (word_eof & ~read_ok) ? INVALID_EOF_WORD : word_data;
  assign txf_push = slot_valid[slot_read] & ~txf_full & ~txf_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_crc_error <= 1'b0;
    end else begin
      event_crc_error <= txf_push & word_eof & ~read_ok;
    end
  end

endmodule
