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
  logic [63:0]  row_c_next;

  logic [63:0]  row_a;
  logic [63:0]  row_b;
  logic [63:0]  row_c;
  logic [63:0]  row_d;
  logic [15:0]  window_mask;
  logic         window_skip;
  logic         window_restart;
  logic [1:0]   window_shift;
  logic         restart_pending;

  logic         locked;
  logic         frame_active;
  logic         hunt_open;
  logic signed [DISTANCE_BITS-1:0] start_distance;
  logic signed [DISTANCE_BITS-1:0] end_distance;

  // window register
  assign has_bytes = rd_valid & (rd_mask != 16'd0);
  assign skip_in = rd_valid & rd_skip;
  assign shift = (skip_in | restart_pending) ? 2'd2 : window_shift;
  assign shift_in = has_bytes ? shift : 2'd0;
  assign row_step = {{(DISTANCE_BITS-5){1'b0}}, shift_in, 3'b000};
  assign merge_source = (shift == 2'd0) ? row_c : row_d;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      row_c_next[8*lane +: 8] = rd_mask[lane] ? rd_data[8*lane +: 8] : merge_source[8*lane +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (has_bytes) begin
      if (shift == 2'd1) begin
        row_a <= row_b;
        row_b <= row_c;
      end else if (shift == 2'd2) begin
        row_a <= row_c;
        row_b <= row_d;
      end
      row_c <= row_c_next;
      row_d <= rd_data[127:64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_mask <= '0;
      window_skip <= 1'b0;
      window_restart <= 1'b0;
      window_shift <= 2'd0;
      restart_pending <= 1'b1;
    end else begin
      window_skip <= skip_in;
      window_restart <= has_bytes & (skip_in | restart_pending);
      if (has_bytes) begin
        window_mask <= rd_mask;
        window_shift <= {rd_mask[15], rd_mask[7] & ~rd_mask[15]};
        restart_pending <= 1'b0;
      end else begin
        window_mask <= '0;
        if (skip_in) begin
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
  logic [247:0] window_bytes;
  logic [7:0]   in_row_a;
  logic [7:0]   in_row_b;
  logic [7:0]   in_word;
  logic [7:0]   candidate_ok;
  logic [9:0]   candidate_length [8];
  logic signed [DISTANCE_BITS-1:0] candidate_start [8];
  logic signed [DISTANCE_BITS-1:0] candidate_end [8];

  assign window_bytes = {row_d[55:0], row_c, row_b, row_a};

  // each candidate is tested once, in the cycle that brings its sixteenth byte, and its frame
  // start and end are formed relative to the row that the window moves to next
  for (genvar offset = 0; offset < 8; offset++) begin : g_candidate
    logic [127:0] header;
    logic [15:0]  flags_length;
    logic         pattern_ok;
    logic         complement_ok;
    logic         length_ok;
    logic signed [DISTANCE_BITS-1:0] position;

    if (offset == 0) begin : g_first
      assign in_row_a[offset] = 1'b0;
    end else begin : g_other
      assign in_row_a[offset] = window_mask[offset-1];
    end
    assign in_row_b[offset] = window_mask[offset+7];
    assign in_word[offset] = in_row_a[offset] | in_row_b[offset];

    assign header = in_row_b[offset] ? window_bytes[8*(offset+8) +: 128] : window_bytes[8*offset +: 128];
    assign flags_length = {header[103:96], header[111:104]};
    assign pattern_ok = (header[95:0] == HEADER_WORDS);
    assign complement_ok = (header[127:112] == ~header[111:96]);
    assign length_ok = (flags_length[15:10] == 6'd0) &&
                       (flags_length[9:0] >= 10'(HEADER_MIN_WORDS)) &&
                       (flags_length[9:0] <= 10'(HEADER_MAX_WORDS));
    assign candidate_ok[offset] = pattern_ok & complement_ok & length_ok;
    assign candidate_length[offset] = flags_length[9:0];
    assign position = DISTANCE_BITS'(offset) - (in_row_b[offset] ? DISTANCE_BITS'(8) : DISTANCE_BITS'(16)) -
                      row_step;
    assign candidate_start[offset] = position + DISTANCE_BITS'(HEADER_BYTES);
    assign candidate_end[offset] = position + {2'b00, flags_length[9:0], 2'b00};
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

  logic [9:0]   pick_length;
  logic [DISTANCE_BITS-1:0] pick_start;
  logic [DISTANCE_BITS-1:0] pick_end;

  always_comb begin
    pick_length = '0;
    pick_start = '0;
    pick_end = '0;
    for (int offset = 0; offset < 8; offset++) begin
      if (pick[offset]) begin
        pick_length = pick_length | candidate_length[offset];
        pick_start = pick_start | candidate_start[offset];
        pick_end = pick_end | candidate_end[offset];
      end
    end
  end

  // frame distances
  // after a skip the frame end is placed just before the first new byte, where hunting starts
  logic signed [DISTANCE_BITS-1:0] restart_end;

  assign restart_end = DISTANCE_BITS'(first_lane) - DISTANCE_BITS'(1) - row_step;

  always_ff @(posedge clk) begin
    if (accept) begin
      start_distance <= pick_start;
      end_distance <= pick_end;
    end else if (window_restart) begin
      start_distance <= start_distance - row_step;
      end_distance <= restart_end;
    end else begin
      start_distance <= start_distance - row_step;
      end_distance <= end_distance - row_step;
    end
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
    frame_words <= pick_length - 10'(HEADER_BYTES / 4);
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
