module fcip_hunter
  import fcip_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic [15:0]  rd_mask,
  input  logic         rd_skip,
  output logic [127:0] word_data,
  output logic [15:0]  frame_mask,
  output logic         frame_first,
  output logic         frame_last,
  output logic         frame_cut,
  output logic [3:0]   frame_rotate,
  output logic [8:0]   frame_row,
  output logic [9:0]   frame_words,
  output logic         status_locked,
  output logic         event_header_error
);

  // frame start and end are signed byte distances from window row c, moved back by eight for
  // every row the window advances, so no stream position is kept and most compares are against
  // constants (a frame with its header spans at most 2,176 bytes)
  localparam int DISTANCE_BITS = 14;
  localparam logic [31:0] PROTOCOL_WORD = {~HEADER_VERSION, ~HEADER_PROTOCOL, HEADER_VERSION, HEADER_PROTOCOL};
  localparam logic [95:0] HEADER_WORDS = {32'hffff_0000, PROTOCOL_WORD, PROTOCOL_WORD};

  logic         has_bytes;
  logic         skip_in;
  logic [1:0]   shift;
  logic [1:0]   shift_in;
  logic [DISTANCE_BITS-1:0] row_step;
  logic [63:0]  merge_source;
  logic [63:0]  next_a;
  logic [63:0]  next_b;
  logic [63:0]  next_c;
  logic [63:0]  next_d;

  logic [63:0]  row_a;
  logic [63:0]  row_b;
  logic [63:0]  row_c;
  logic [63:0]  row_d;
  logic [15:0]  window_mask;
  logic         window_skip;
  logic         window_restart;
  logic         move_none;
  logic         move_one;
  logic         move_two;
  logic         restart_pending;

  logic         locked;
  logic         frame_active;
  logic         hunt_open;
  logic signed [DISTANCE_BITS-1:0] start_distance;
  logic signed [DISTANCE_BITS-1:0] end_distance;

  // window register
  assign has_bytes = rd_valid & (rd_mask != 16'd0);
  assign skip_in = rd_valid & rd_skip;
  assign shift = {skip_in | move_two, ~skip_in & move_one};
  assign shift_in = has_bytes ? shift : 2'd0;
  assign row_step = {{(DISTANCE_BITS-5){1'b0}}, shift_in, 3'b000};

  // the rows move by the registered step even when a skip arrives, which keeps rd_skip off the
  // header check, and the rows from before a skip never hold a candidate that can be taken
  assign merge_source = move_none ? row_c : row_d;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      next_c[8*lane +: 8] = rd_mask[lane] ? rd_data[8*lane +: 8] : merge_source[8*lane +: 8];
    end
  end

  assign next_a = ({64{move_none}} & row_a) | ({64{move_one}} & row_b) | ({64{move_two}} & row_c);
  assign next_b = ({64{move_none}} & row_b) | ({64{move_one}} & row_c) | ({64{move_two}} & row_d);

  assign next_d = rd_data[127:64];

  always_ff @(posedge clk) begin
    if (has_bytes) begin
      row_a <= next_a;
      row_b <= next_b;
      row_c <= next_c;
      row_d <= next_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_mask <= '0;
      window_skip <= 1'b0;
      window_restart <= 1'b0;
      move_none <= 1'b0;
      move_one <= 1'b0;
      move_two <= 1'b1;
      restart_pending <= 1'b1;
    end else begin
      window_skip <= skip_in;
      window_restart <= has_bytes & (skip_in | restart_pending);
      if (has_bytes) begin
        window_mask <= rd_mask;
        move_none <= ~rd_mask[7] & ~rd_mask[15];
        move_one <= rd_mask[7] & ~rd_mask[15];
        move_two <= rd_mask[15];
        restart_pending <= 1'b0;
      end else begin
        window_mask <= '0;
        if (skip_in) begin
          move_none <= 1'b0;
          move_one <= 1'b0;
          move_two <= 1'b1;
          restart_pending <= 1'b1;
        end
      end
    end
  end

  // first new byte of the word
  logic [2:0]   first_lane;

  always_comb begin
    first_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (window_mask[lane]) begin
        first_lane = 3'(lane);
      end
    end
  end

  // header candidates at eight offsets
  // each candidate is checked on the rows that the window loads next and registered with them, so
  // the pick has a cycle of its own (the result is read only in the cycle after a load)
  logic [247:0] next_bytes;
  logic [15:0]  position_ok;
  logic [9:0]   position_length [16];
  logic [7:0]   header_ok;
  logic [9:0]   header_words [8];
  logic [7:0]   candidate_ok;
  logic [9:0]   candidate_words [8];
  logic [7:0]   in_row_a;
  logic [7:0]   in_row_b;
  logic [7:0]   in_word;
  logic [DISTANCE_BITS-1:0] candidate_start [8];
  logic [DISTANCE_BITS-1:0] candidate_end [8];

  assign next_bytes = {next_d[55:0], next_c, next_b, next_a};

  // header check at sixteen start bytes
  // the row is chosen after the check, so that no 16-byte header is multiplexed
  for (genvar position = 0; position < 16; position++) begin : g_position
    logic [11:0]  pattern_match;
    logic [15:0]  flags_length;
    logic         complement_ok;
    logic         length_ok;

    for (genvar index = 0; index < 12; index++) begin : g_byte
      assign pattern_match[index] = next_bytes[8*(position+index) +: 8] == HEADER_WORDS[8*index +: 8];
    end

    assign flags_length = {next_bytes[8*(position+12) +: 8], next_bytes[8*(position+13) +: 8]};
    assign complement_ok = next_bytes[8*(position+14) +: 16] == ~next_bytes[8*(position+12) +: 16];
    assign length_ok = (flags_length[15:10] == 6'd0) &&
                       (flags_length[9:0] >= 10'(HEADER_MIN_WORDS)) &&
                       (flags_length[9:0] <= 10'(HEADER_MAX_WORDS));
    assign position_ok[position] = (&pattern_match) & complement_ok & length_ok;
    assign position_length[position] = flags_length[9:0];
  end

  for (genvar offset = 0; offset < 8; offset++) begin : g_candidate
    logic [9:0]   header_length;

    assign header_ok[offset] = rd_mask[offset+7] ? position_ok[offset+8] : position_ok[offset];
    assign header_length = rd_mask[offset+7] ? position_length[offset+8] : position_length[offset];
    assign header_words[offset] = header_length - 10'(HEADER_BYTES / 4);

    always_ff @(posedge clk) begin
      candidate_ok[offset] <= header_ok[offset];
      candidate_words[offset] <= header_words[offset];
    end

    // frame start and end before the row step
    if (offset == 0) begin : g_first
      assign in_row_a[offset] = 1'b0;
    end else begin : g_other
      assign in_row_a[offset] = window_mask[offset-1];
    end
    assign in_row_b[offset] = window_mask[offset+7];
    assign in_word[offset] = in_row_a[offset] | in_row_b[offset];

    assign candidate_start[offset] = in_row_b[offset] ? DISTANCE_BITS'(offset + HEADER_BYTES - 8) :
                                                        DISTANCE_BITS'(offset + HEADER_BYTES - 16);
    assign candidate_end[offset] = candidate_start[offset] + {2'b00, candidate_words[offset], 2'b00};
  end

  // frame bytes of the word
  logic         active;
  logic [8:0]   word_row;
  logic         lane_wrap;
  logic         start_near;
  logic         end_near;
  logic         end_far;
  logic [3:0]   last_lane;
  logic [15:0]  after_start;
  logic [15:0]  before_end;

  assign active = frame_active & ~window_skip;
  assign start_near = start_distance[DISTANCE_BITS-1:4] == '0;
  assign end_near = (end_distance[DISTANCE_BITS-1:4] == '0) && (end_distance[3:0] != 4'd0);
  assign end_far = !end_distance[DISTANCE_BITS-1] && (end_distance[DISTANCE_BITS-2:4] != '0);
  assign last_lane = end_distance[3:0] - 4'd1;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      after_start[lane] = start_distance[DISTANCE_BITS-1] || (start_near && (4'(lane) >= start_distance[3:0]));
      before_end[lane] = end_far || (end_near && (4'(lane) <= last_lane));
    end
  end

  assign frame_mask = active ? (window_mask & after_start & before_end) : 16'd0;
  assign frame_first = active && start_near && window_mask[start_distance[3:0]];
  assign frame_last = active && (end_near || (end_distance == DISTANCE_BITS'(16))) && window_mask[last_lane];
  assign frame_cut = frame_active & window_skip;
  assign lane_wrap = first_lane < start_distance[2:0];
  assign frame_rotate = {frame_first ? start_distance[3] : lane_wrap, start_distance[2:0]};
  assign word_row = 9'((DISTANCE_BITS'(first_lane) - start_distance) >> 3);
  assign frame_row = frame_first ? 9'd0 : word_row;
  assign word_data = {row_d, row_c};

  // header check while locked
  logic         locked_now;
  logic [3:0]   check_lane;
  logic         check_due;
  logic         check_ok;
  logic         header_error;

  assign locked_now = locked & ~window_skip;
  assign check_lane = end_distance[3:0] + 4'd15;
  assign check_due = locked_now && window_mask[check_lane] &&
                     ((end_distance == '0) || ((end_distance[DISTANCE_BITS-1:4] == '1) && (end_distance[3:0] != 4'd0)));
  assign check_ok = candidate_ok[end_distance[2:0]];
  assign header_error = check_due & ~check_ok;

  // hunt for the first valid header after the frame end
  logic [DISTANCE_BITS-1:0] hunt_distance;
  logic [4:0]   hunt_gap;
  logic         hunting;
  logic [7:0]   beyond;
  logic [7:0]   hits;
  logic [7:0]   hits_a;
  logic [7:0]   hits_b;
  logic [7:0]   first_a;
  logic [7:0]   first_b;
  logic [7:0]   pick;
  logic         found;
  logic         accept;

  assign hunt_distance = ~end_distance;
  assign hunt_gap = hunt_distance[DISTANCE_BITS-1] ? 5'd0 :
                    (hunt_distance[DISTANCE_BITS-2:5] != '0) ? 5'd31 : hunt_distance[4:0];
  assign hunting = (~locked_now | header_error) & ~window_restart;

  for (genvar offset = 0; offset < 8; offset++) begin : g_beyond
    assign beyond[offset] = hunt_open || (hunt_gap >= (in_row_b[offset] ? 5'(8 - offset) : 5'(16 - offset)));
  end

  assign hits = hunting ? (candidate_ok & in_word & beyond) : 8'd0;
  assign hits_a = hits & in_row_a;
  assign hits_b = hits & in_row_b;
  assign first_a = hits_a & (~hits_a + 8'd1);
  assign first_b = hits_b & (~hits_b + 8'd1);
  assign found = hits != 8'd0;
  assign accept = (check_due & check_ok) | found;
  assign pick = (check_due & check_ok) ? (8'd1 << end_distance[2:0]) : ((hits_a != 8'd0) ? first_a : first_b);

  logic [9:0]   pick_words;
  logic [DISTANCE_BITS-1:0] pick_start;
  logic [DISTANCE_BITS-1:0] pick_end;

  always_comb begin
    pick_words = '0;
    pick_start = '0;
    pick_end = '0;
    for (int offset = 0; offset < 8; offset++) begin
      if (pick[offset]) begin
        pick_words = pick_words | candidate_words[offset];
        pick_start = pick_start | candidate_start[offset];
        pick_end = pick_end | candidate_end[offset];
      end
    end
  end

  // frame distances
  // after a skip the frame end is placed just before the first new byte, where hunting starts
  logic [DISTANCE_BITS-1:0] start_held;
  logic [DISTANCE_BITS-1:0] end_held;

  assign start_held = accept ? pick_start : start_distance;
  assign end_held = accept ? pick_end :
                    window_restart ? (DISTANCE_BITS'(first_lane) - DISTANCE_BITS'(1)) : end_distance;

  always_ff @(posedge clk) begin
    start_distance <= start_held - row_step;
    end_distance <= end_held - row_step;
  end

  // header register
  logic         header_clk;

  fcip_clock_gate u_header_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    frame_words <= pick_words;
  end

  // lock state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      frame_active <= 1'b0;
      hunt_open <= 1'b0;
      event_header_error <= 1'b0;
    end else begin
      event_header_error <= header_error;
      if (accept) begin
        locked <= 1'b1;
      end else if (window_skip | header_error) begin
        locked <= 1'b0;
      end
      if (accept) begin
        frame_active <= 1'b1;
      end else if (frame_last | window_skip) begin
        frame_active <= 1'b0;
      end
      if (accept | header_error | window_restart) begin
        hunt_open <= 1'b0;
      end else if (~locked & (hunt_gap >= 5'd16)) begin
        hunt_open <= 1'b1;
      end
    end
  end

  assign status_locked = locked;

endmodule
