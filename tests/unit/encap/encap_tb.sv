`timescale 1ns/1ps
module encap_tb;

  import fcip_pkg::*;

  localparam real CORE_PERIOD = 13.333;
  localparam real LANE0_PERIOD = 18.823;
  localparam real LANE1_PERIOD = 18.800;
  localparam int LANE_FIFO_DEPTH = 8;
  localparam logic [63:0] STAMP_STEP = 64'h0000_0001_0000_0001;
  localparam int MAX_FRAME_WORDS = 272;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM
  } ready_mode_t;

  typedef struct {
    logic [1:0] dlm;
    logic [15:0] data;
    int id;
  } half_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0] keep;
    int id;
    int index;
    bit last;
    bit stamp_on;
  } expected_t;

  // dut ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lane_clk0 = 1'b0;
  logic lane_clk1 = 1'b0;
  logic rx0_valid = 1'b0;
  logic [1:0] rx0_dlm = '0;
  logic [15:0] rx0_data = '0;
  logic rx0_pop;
  logic rx0_flush = 1'b1;
  logic rx1_valid = 1'b0;
  logic [1:0] rx1_dlm = '0;
  logic [15:0] rx1_data = '0;
  logic rx1_pop;
  logic rx1_flush = 1'b1;
  logic tcp_tx_valid;
  logic [63:0] tcp_tx_data;
  logic [7:0] tcp_tx_keep;
  logic tcp_tx_ready = 1'b0;
  logic cfg_enable = 1'b1;
  logic cfg_timestamp_enable = 1'b1;
  logic [63:0] timestamp = 64'h0123_4567_89ab_0000;
  logic event_crc_error;
  logic event_drop;
  logic event_lane_error;

  fcip_encap dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .tcp_tx_valid(tcp_tx_valid),
    .tcp_tx_data(tcp_tx_data),
    .tcp_tx_keep(tcp_tx_keep),
    .tcp_tx_ready(tcp_tx_ready),
    .cfg_enable(cfg_enable),
    .cfg_timestamp_enable(cfg_timestamp_enable),
    .timestamp(timestamp),
    .event_crc_error(event_crc_error),
    .event_drop(event_drop),
    .event_lane_error(event_lane_error)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(LANE0_PERIOD / 2) lane_clk0 = ~lane_clk0;

  initial begin
    #7;
    forever #(LANE1_PERIOD / 2) lane_clk1 = ~lane_clk1;
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // sender streams, one entry per lane clock
  half_t stream0[$];
  half_t stream1[$];
  half_t lane0[$];
  half_t lane1[$];
  int next_id = 1;
  int lane_overflow = 0;

  task automatic send_half(input int lane, input logic [1:0] dlm, input logic [15:0] data, input int id);
    half_t entry;
    entry.dlm = dlm;
    entry.data = data;
    entry.id = id;
    if (lane == 0) begin
      stream0.push_back(entry);
    end else begin
      stream1.push_back(entry);
    end
  endtask

  task automatic send_word(input logic [1:0] dlm0, input logic [1:0] dlm1, input logic [31:0] word, input int id);
    send_half(0, dlm0, {word[7:0], word[15:8]}, id);
    send_half(1, dlm1, {word[23:16], word[31:24]}, id);
  endtask

  task automatic send_idle(input int count);
    for (int i = 0; i < count; i++) begin
      send_word(DLM_IDLE, DLM_IDLE, 32'd0, 0);
    end
  endtask

  // lane fifos, written on the lane clocks
  always @(posedge lane_clk0) begin
    if (stream0.size() != 0) begin
      half_t entry;
      entry = stream0.pop_front();
      if (entry.dlm != DLM_IDLE && !rx0_flush) begin
        lane0.push_back(entry);
        if (lane0.size() > LANE_FIFO_DEPTH) begin
          lane_overflow++;
        end
      end
    end
  end

  always @(posedge lane_clk1) begin
    if (stream1.size() != 0) begin
      half_t entry;
      entry = stream1.pop_front();
      if (entry.dlm != DLM_IDLE && !rx1_flush) begin
        lane1.push_back(entry);
        if (lane1.size() > LANE_FIFO_DEPTH) begin
          lane_overflow++;
        end
      end
    end
  end

  // fifo read sides and timestamp
  longint cycle = 0;
  logic [63:0] eof_stamp [int];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    timestamp <= timestamp + STAMP_STEP;
    if (rx0_pop) begin
      half_t entry;
      if (!rx0_valid || lane0.size() == 0) begin
        check(0, "lane 0 popped while empty");
      end else begin
        entry = lane0.pop_front();
        if (entry.dlm == DLM_EOF) begin
          eof_stamp[entry.id] = timestamp;
        end
      end
    end
    if (rx1_pop) begin
      if (!rx1_valid || lane1.size() == 0) begin
        check(0, "lane 1 popped while empty");
      end else begin
        void'(lane1.pop_front());
      end
    end
    if (rx0_flush) begin
      lane0.delete();
    end
    if (rx1_flush) begin
      lane1.delete();
    end
    rx0_valid <= lane0.size() != 0;
    rx0_dlm <= lane0.size() != 0 ? lane0[0].dlm : 2'd0;
    rx0_data <= lane0.size() != 0 ? lane0[0].data : 16'd0;
    rx1_valid <= lane1.size() != 0;
    rx1_dlm <= lane1.size() != 0 ? lane1[0].dlm : 2'd0;
    rx1_data <= lane1.size() != 0 ? lane1[0].data : 16'd0;
  end

  // events
  int crc_errors = 0;
  int drops = 0;
  int lane_errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      crc_errors <= crc_errors + int'(event_crc_error);
      drops <= drops + int'(event_drop);
      lane_errors <= lane_errors + int'(event_lane_error);
    end
  end

  // tcp_tx ready
  ready_mode_t ready_mode = READY_HIGH;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: tcp_tx_ready <= 1'b1;
      READY_LOW: tcp_tx_ready <= 1'b0;
      default: tcp_tx_ready <= ($urandom_range(99) < 60);
    endcase
  end

  // frames
  function automatic void build_frame(input int mids, input bit bad_crc, output logic [31:0] words[$]);
    logic [31:0] crc;
    words.delete();
    words.push_back($urandom());
    crc = CRC_INIT;
    for (int i = 1; i < mids; i++) begin
      words.push_back($urandom());
      crc = crc32_word32(crc, words[i]);
    end
    words.push_back(~crc);
    if (bad_crc) begin
      words[1] = words[1] ^ 32'h0000_0100;
    end
    words.push_back($urandom());
  endfunction

  task automatic expect_frame(input int id, input logic [31:0] words[$], input bit bad_crc);
    logic [7:0] bytes[$];
    logic [15:0] length;
    expected_t entry;
    int count;
    length = 16'(words.size() + 7);
    bytes = '{8'h01, 8'h01, 8'hfe, 8'hfe, 8'h01, 8'h01, 8'hfe, 8'hfe, 8'h00, 8'h00, 8'hff, 8'hff,
              length[15:8], length[7:0], ~length[15:8], ~length[7:0],
              8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int i = 0; i < words.size(); i++) begin
      for (int b = 0; b < 4; b++) begin
        bytes.push_back(words[i][8*b +: 8]);
      end
    end
    if (bad_crc) begin
      count = bytes.size();
      bytes[count - 4] = 8'h49;
      bytes[count - 3] = 8'h49;
      bytes[count - 2] = 8'hb6;
      bytes[count - 1] = 8'hb6;
    end
    count = (bytes.size() + 7) / 8;
    for (int w = 0; w < count; w++) begin
      entry.data = '0;
      entry.keep = '0;
      for (int b = 0; b < 8; b++) begin
        if (8 * w + b < bytes.size()) begin
          entry.data[8*b +: 8] = bytes[8 * w + b];
          entry.keep[b] = 1'b1;
        end
      end
      entry.id = id;
      entry.index = w;
      entry.last = w == count - 1;
      entry.stamp_on = cfg_timestamp_enable;
      expected.push_back(entry);
    end
  endtask

  expected_t expected[$];

  // deliver marks a frame that must come out on tcp_tx
  task automatic send_frame(input int mids, input bit bad_crc, input bit deliver, input int idles = 6);
    logic [31:0] words[$];
    int id;
    id = next_id++;
    build_frame(mids, bad_crc, words);
    send_word(DLM_SOF, DLM_SOF, words[0], id);
    for (int i = 1; i <= mids; i++) begin
      send_word(DLM_MID, DLM_MID, words[i], id);
    end
    send_word(DLM_EOF, DLM_EOF, words[mids + 1], id);
    send_idle(idles);
    if (deliver) begin
      expect_frame(id, words, bad_crc);
    end
  endtask

  // tcp_tx monitor
  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic [7:0] held_keep;
  longint frame_first_cycle;
  longint frame_last_span = 0;
  longint handshake_first = -1;
  longint handshake_last = -1;
  int handshakes = 0;
  bit frame_ok = 1'b1;
  int frames_out = 0;
  int unexpected = 0;
  int hold_errors = 0;
  int idle_errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (!tcp_tx_valid && (tcp_tx_data != 64'd0 || tcp_tx_keep != 8'd0)) begin
        idle_errors++;
      end
      if (held_valid && (!tcp_tx_valid || tcp_tx_data != held_data || tcp_tx_keep != held_keep)) begin
        hold_errors++;
      end
      held_valid <= tcp_tx_valid && !tcp_tx_ready;
      held_data <= tcp_tx_data;
      held_keep <= tcp_tx_keep;
      if (tcp_tx_valid && tcp_tx_ready) begin
        if (handshake_first < 0) begin
          handshake_first = cycle;
        end
        handshake_last = cycle;
        handshakes++;
        if (expected.size() == 0) begin
          unexpected++;
          $display("FAIL %0t: unexpected word %h keep %h", $time, tcp_tx_data, tcp_tx_keep);
        end else begin
          expected_t entry;
          entry = expected.pop_front();
          if (entry.index == 0) begin
            frame_first_cycle = cycle;
            frame_ok = 1'b1;
          end
          if (entry.index == 2) begin
            logic [63:0] stamp;
            logic [63:0] delta;
            for (int b = 0; b < 8; b++) begin
              stamp[63 - 8*b -: 8] = tcp_tx_data[8*b +: 8];
            end
            delta = stamp - eof_stamp[entry.id];
            if (entry.stamp_on ? !(eof_stamp.exists(entry.id) && delta <= 8 * STAMP_STEP && delta % STAMP_STEP == 0) : stamp != 64'd0) begin
              frame_ok = 1'b0;
              $display("FAIL %0t: frame %0d timestamp %h, eof popped at %h", $time, entry.id, stamp, eof_stamp[entry.id]);
            end
          end else if (tcp_tx_data != entry.data || tcp_tx_keep != entry.keep) begin
            if (frame_ok) begin
              $display("FAIL %0t: frame %0d word %0d is %h keep %h, expected %h keep %h", $time, entry.id, entry.index,
                       tcp_tx_data, tcp_tx_keep, entry.data, entry.keep);
            end
            frame_ok = 1'b0;
          end
          if (entry.last) begin
            frame_last_span = cycle - frame_first_cycle + 1;
            frames_out++;
            if (frame_ok) begin
              passed++;
            end else begin
              failed++;
            end
          end
        end
      end
    end
  end

  // scenario tasks
  task automatic wait_input_done();
    wait (stream0.size() == 0 && stream1.size() == 0);
    repeat (4) @(posedge clk);
    wait (lane0.size() == 0 && lane1.size() == 0);
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_output_done();
    int guard;
    guard = 0;
    while (expected.size() != 0 && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    repeat (20) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d expected words not sent", expected.size()));
    expected.delete();
  endtask

  int drops_before;
  int crc_before;
  int lane_before;

  task automatic mark();
    drops_before = drops;
    crc_before = crc_errors;
    lane_before = lane_errors;
  endtask

  task automatic check_events(input string name, input int drop_count, input int crc_count, input int lane_count);
    check(drops - drops_before == drop_count,
          $sformatf("%s: %0d drops, expected %0d", name, drops - drops_before, drop_count));
    check(crc_errors - crc_before == crc_count,
          $sformatf("%s: %0d crc errors, expected %0d", name, crc_errors - crc_before, crc_count));
    check(lane_errors - lane_before == lane_count,
          $sformatf("%s: %0d lane errors, expected %0d", name, lane_errors - lane_before, lane_count));
  endtask

  task automatic flush_lane(input int lane, input int cycles);
    @(posedge clk);
    if (lane == 0) begin
      rx0_flush <= 1'b1;
    end else begin
      rx1_flush <= 1'b1;
    end
    repeat (cycles) @(posedge clk);
    rx0_flush <= 1'b0;
    rx1_flush <= 1'b0;
  endtask

  // watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

  // scenarios
  initial begin
    logic [31:0] words[$];
    int id;

    void'($urandom(7));
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    rx0_flush <= 1'b0;
    rx1_flush <= 1'b0;
    repeat (5) @(posedge clk);

    // residue of a built frame
    build_frame(20, 1'b0, words);
    begin
      logic [31:0] crc;
      crc = CRC_INIT;
      for (int i = 1; i <= 20; i++) begin
        crc = crc32_word32(crc, words[i]);
      end
      check(crc == CRC_RESIDUE, "testbench crc residue");
    end

    $display("minimum, maximum and mixed frames");
    mark();
    send_frame(7, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check(frame_last_span == 8, $sformatf("minimum frame took %0d cycles", frame_last_span));
    send_frame(535, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    $display("maximum frame: %0d words in %0d cycles", MAX_FRAME_WORDS, frame_last_span);
    check(frame_last_span == MAX_FRAME_WORDS, $sformatf("maximum frame took %0d cycles", frame_last_span));
    send_frame(8, 1'b0, 1'b1);
    send_frame(100, 1'b0, 1'b1, 0);
    send_frame(101, 1'b0, 1'b1, 0);
    send_frame(534, 1'b0, 1'b1, 1);
    send_frame(9, 1'b0, 1'b1, 0);
    wait_input_done();
    wait_output_done();
    check_events("frames", 0, 0, 0);

    $display("back-to-back frames from the buffer");
    ready_mode = READY_LOW;
    send_frame(535, 1'b0, 1'b1);
    send_frame(7, 1'b0, 1'b1);
    send_frame(8, 1'b0, 1'b1);
    send_frame(200, 1'b0, 1'b1);
    wait_input_done();
    handshakes = 0;
    handshake_first = -1;
    ready_mode = READY_HIGH;
    wait_output_done();
    $display("four frames: %0d words in %0d cycles", handshakes, handshake_last - handshake_first + 1);
    check(handshakes == 272 + 8 + 9 + 105, $sformatf("back-to-back frames gave %0d words", handshakes));
    check(handshake_last - handshake_first + 1 == handshakes, "back-to-back frames have a bubble");
    check_events("back-to-back", 0, 0, 0);

    $display("crc failure");
    mark();
    send_frame(50, 1'b1, 1'b1);
    send_frame(7, 1'b1, 1'b1);
    send_frame(51, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check_events("crc failure", 0, 2, 0);

    $display("length limits");
    mark();
    send_frame(6, 1'b0, 1'b0);
    send_frame(536, 1'b0, 1'b0);
    send_frame(7, 1'b0, 1'b1);
    send_frame(0, 1'b0, 1'b0);
    send_frame(535, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check_events("length limits", 3, 0, 0);

    $display("words outside a frame");
    mark();
    id = next_id++;
    for (int i = 0; i < 10; i++) begin
      send_word(DLM_MID, DLM_MID, $urandom(), id);
    end
    send_word(DLM_EOF, DLM_EOF, $urandom(), id);
    send_idle(6);
    send_frame(12, 1'b0, 1'b1);
    send_word(DLM_EOF, DLM_EOF, $urandom(), id);
    send_idle(6);
    send_frame(13, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check_events("words outside a frame", 2, 0, 0);

    $display("sof inside a frame");
    mark();
    id = next_id++;
    build_frame(30, 1'b0, words);
    send_word(DLM_SOF, DLM_SOF, words[0], id);
    for (int i = 1; i < 20; i++) begin
      send_word(DLM_MID, DLM_MID, words[i], id);
    end
    send_frame(40, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check_events("sof inside a frame", 1, 0, 0);

    $display("full buffer with tcp_tx_ready low");
    mark();
    ready_mode = READY_LOW;
    send_frame(535, 1'b0, 1'b1);
    send_frame(535, 1'b0, 1'b0);
    send_frame(7, 1'b0, 1'b1);
    send_frame(535, 1'b0, 1'b0);
    send_frame(200, 1'b0, 1'b1);
    wait_input_done();
    check_events("full buffer", 2, 0, 0);
    mark();
    ready_mode = READY_HIGH;
    wait_output_done();
    send_frame(535, 1'b0, 1'b1);
    send_frame(535, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check_events("buffer after full", 0, 0, 0);

    $display("full frame queue with tcp_tx_ready low");
    mark();
    ready_mode = READY_LOW;
    for (int i = 0; i < 18; i++) begin
      send_frame(7 + i, 1'b0, i < 17);
    end
    wait_input_done();
    check_events("full frame queue", 1, 0, 0);
    ready_mode = READY_HIGH;
    wait_output_done();

    $display("lane disagreement");
    mark();
    id = next_id++;
    build_frame(30, 1'b0, words);
    send_word(DLM_SOF, DLM_SOF, words[0], id);
    for (int i = 1; i <= 30; i++) begin
      send_word(DLM_MID, i == 10 ? DLM_EOF : DLM_MID, words[i], id);
    end
    send_word(DLM_EOF, DLM_EOF, words[31], id);
    send_idle(6);
    send_frame(20, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check_events("lane disagreement", 1, 0, 1);

    $display("lost half-word on lane 1");
    mark();
    id = next_id++;
    build_frame(25, 1'b0, words);
    send_word(DLM_SOF, DLM_SOF, words[0], id);
    for (int i = 1; i <= 25; i++) begin
      if (i == 5) begin
        send_half(0, DLM_MID, {words[i][7:0], words[i][15:8]}, id);
        send_half(1, DLM_IDLE, 16'd0, id);
      end else begin
        send_word(DLM_MID, DLM_MID, words[i], id);
      end
    end
    send_word(DLM_EOF, DLM_EOF, words[26], id);
    send_frame(21, 1'b0, 1'b1, 0);
    send_frame(22, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check_events("lost half-word", 1, 0, 1);

    $display("lost eof half-word on lane 1");
    mark();
    id = next_id++;
    build_frame(15, 1'b0, words);
    send_word(DLM_SOF, DLM_SOF, words[0], id);
    for (int i = 1; i <= 15; i++) begin
      send_word(DLM_MID, DLM_MID, words[i], id);
    end
    send_half(0, DLM_EOF, {words[16][7:0], words[16][15:8]}, id);
    send_half(1, DLM_IDLE, 16'd0, id);
    send_frame(23, 1'b0, 1'b1, 0);
    wait_input_done();
    wait_output_done();
    check_events("lost eof half-word", 1, 0, 1);

    $display("flush inside a frame");
    mark();
    send_frame(400, 1'b0, 1'b0);
    send_frame(30, 1'b0, 1'b1);
    wait (stream0.size() < 300);
    flush_lane(0, 20);
    wait_input_done();
    wait_output_done();
    check_events("flush inside a frame", 1, 0, 0);
    mark();
    send_frame(300, 1'b0, 1'b0);
    send_frame(31, 1'b0, 1'b1);
    wait (stream1.size() < 100);
    flush_lane(1, 3);
    wait_input_done();
    wait_output_done();
    check_events("flush of lane 1", 1, 0, 0);
    mark();
    flush_lane(0, 10);
    send_frame(32, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check_events("flush between frames", 0, 0, 0);

    // lane 1 runs two words ahead, so its SOF half-word falls into the flush and lane 0's does not
    $display("sof lost in a flush of lane 1");
    mark();
    id = next_id++;
    build_frame(20, 1'b0, words);
    send_half(0, DLM_IDLE, 16'd0, 0);
    send_half(0, DLM_IDLE, 16'd0, 0);
    send_word(DLM_SOF, DLM_SOF, words[0], id);
    for (int i = 1; i <= 20; i++) begin
      send_word(DLM_MID, DLM_MID, words[i], id);
    end
    send_word(DLM_EOF, DLM_EOF, words[21], id);
    send_half(1, DLM_IDLE, 16'd0, 0);
    send_half(1, DLM_IDLE, 16'd0, 0);
    send_idle(6);
    send_frame(33, 1'b0, 1'b1);
    wait (stream1.size() != 0 && stream1[0].dlm == DLM_SOF);
    rx1_flush <= 1'b1;
    wait (stream1[0].dlm != DLM_SOF);
    @(posedge clk);
    rx1_flush <= 1'b0;
    wait_input_done();
    wait_output_done();
    check_events("sof lost in a flush", 0, 0, 0);

    $display("encapsulation disabled");
    mark();
    cfg_enable = 1'b0;
    send_frame(40, 1'b0, 1'b0);
    send_frame(7, 1'b0, 1'b0);
    wait_input_done();
    send_frame(200, 1'b0, 1'b0);
    wait (stream0.size() < 150);
    cfg_enable = 1'b1;
    send_frame(41, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check_events("encapsulation disabled", 0, 0, 0);
    mark();
    send_frame(200, 1'b0, 1'b1);
    wait (stream0.size() < 150);
    cfg_enable = 1'b0;
    wait_input_done();
    cfg_enable = 1'b1;
    wait_output_done();
    check_events("disabled inside a frame", 0, 0, 0);

    $display("timestamp off");
    mark();
    cfg_timestamp_enable = 1'b0;
    send_frame(60, 1'b0, 1'b1);
    send_frame(61, 1'b1, 1'b1);
    wait_input_done();
    wait_output_done();
    cfg_timestamp_enable = 1'b1;
    check_events("timestamp off", 0, 1, 0);

    $display("back-pressure");
    mark();
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 40; i++) begin
      send_frame(7 + $urandom_range(60), 1'b0, 1'b1, $urandom_range(6));
    end
    send_frame(535, 1'b0, 1'b1, 0);
    send_frame(535, 1'b0, 1'b1, 0);
    wait_input_done();
    wait_output_done();
    ready_mode = READY_HIGH;
    check_events("back-pressure", 0, 0, 0);

    $display("core reset");
    mark();
    ready_mode = READY_LOW;
    send_frame(100, 1'b0, 1'b0);
    send_frame(300, 1'b0, 1'b0);
    wait (stream0.size() < 100);
    @(posedge clk);
    rst_n <= 1'b0;
    rx0_flush <= 1'b1;
    rx1_flush <= 1'b1;
    wait_input_done();
    expected.delete();
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    rx0_flush <= 1'b0;
    rx1_flush <= 1'b0;
    ready_mode = READY_HIGH;
    repeat (10) @(posedge clk);
    check(!tcp_tx_valid, "tcp_tx_valid after core reset");
    mark();
    send_frame(70, 1'b0, 1'b1);
    send_frame(535, 1'b0, 1'b1);
    wait_input_done();
    wait_output_done();
    check_events("after core reset", 0, 0, 0);

    check(hold_errors == 0, $sformatf("%0d words not held while tcp_tx_ready was low", hold_errors));
    check(idle_errors == 0, $sformatf("%0d cycles with data or keep while tcp_tx_valid was low", idle_errors));
    check(unexpected == 0, $sformatf("%0d unexpected words", unexpected));
    check(lane_overflow == 0, $sformatf("%0d lane fifo overflows", lane_overflow));
    $display("%0d frames sent on tcp_tx", frames_out);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
