`timescale 1ns/1ps

module decap_tb;
  import fcip_pkg::*;

  localparam int MAX_CYCLES = 400000;
  localparam int EGRESS_BYTES = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rd_valid = 1'b0;
  logic [127:0] rd_data = '0;
  logic [15:0]  rd_mask = '0;
  logic         rd_skip = 1'b0;
  logic         rd_stop;
  logic         txf_push;
  logic [1:0]   txf_dlm;
  logic [31:0]  txf_data;
  logic         txf_full = 1'b0;
  logic         txf_flush = 1'b0;
  logic         status_locked;
  logic         event_crc_error;
  logic         event_header_error;
  logic         event_cut;

  always #6.6665 clk = ~clk;

  fcip_decap dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_mask(rd_mask),
    .rd_skip(rd_skip),
    .rd_stop(rd_stop),
    .txf_push(txf_push),
    .txf_dlm(txf_dlm),
    .txf_data(txf_data),
    .txf_full(txf_full),
    .txf_flush(txf_flush),
    .status_locked(status_locked),
    .event_crc_error(event_crc_error),
    .event_header_error(event_header_error),
    .event_cut(event_cut)
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endfunction

  // source stream as the engine sent it, before holes
  byte unsigned source[$];
  int frame_header_at[$];
  int frame_words_of[$];

  // stream presented on rd_*, after holes
  byte unsigned stream_byte[$];
  bit stream_skip[$];
  int stream_position[$];

  function automatic void add_garbage(input int count);
    for (int i = 0; i < count; i++) begin
      source.push_back(8'($urandom));
    end
  endfunction

  function automatic void add_frame(input int words, input bit bad_crc, input int false_at, input int false_length);
    byte unsigned frame[$];
    logic [31:0] crc;
    logic [15:0] flags_length;

    flags_length = 16'(words + 7);
    frame_header_at.push_back(source.size());
    frame_words_of.push_back(words);
    for (int k = 0; k < 2; k++) begin
      source.push_back(8'h01);
      source.push_back(8'h01);
      source.push_back(8'hfe);
      source.push_back(8'hfe);
    end
    source.push_back(8'h00);
    source.push_back(8'h00);
    source.push_back(8'hff);
    source.push_back(8'hff);
    source.push_back(flags_length[15:8]);
    source.push_back(flags_length[7:0]);
    source.push_back(~flags_length[15:8]);
    source.push_back(~flags_length[7:0]);
    for (int k = 0; k < 8; k++) begin
      source.push_back(8'($urandom));
    end
    for (int k = 0; k < 4; k++) begin
      source.push_back(8'h00);
    end

    for (int k = 0; k < 4 * words; k++) begin
      frame.push_back(8'($urandom));
    end
    if (false_length != 0) begin
      byte unsigned false_header[16];
      logic [15:0] false_field;
      false_field = 16'(false_length);
      false_header = '{8'h01, 8'h01, 8'hfe, 8'hfe, 8'h01, 8'h01, 8'hfe, 8'hfe, 8'h00, 8'h00, 8'hff, 8'hff,
                       false_field[15:8], false_field[7:0], ~false_field[15:8], ~false_field[7:0]};
      for (int k = 0; k < 16; k++) begin
        frame[4 + false_at + k] = false_header[k];
      end
    end
    crc = CRC_INIT;
    for (int k = 4; k < 4 * (words - 2); k++) begin
      crc = crc32_byte(crc, frame[k]);
    end
    crc = ~crc;
    if (bad_crc) begin
      crc[$urandom_range(31, 0)] ^= 1'b1;
    end
    frame[4 * (words - 2) + 0] = crc[7:0];
    frame[4 * (words - 2) + 1] = crc[15:8];
    frame[4 * (words - 2) + 2] = crc[23:16];
    frame[4 * (words - 2) + 3] = crc[31:24];
    foreach (frame[k]) begin
      source.push_back(frame[k]);
    end
  endfunction

  function automatic int random_words();
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 25) begin
      return 9;
    end else if (choice < 32) begin
      return 537;
    end else if (choice < 40) begin
      return $urandom_range(537, 300);
    end
    return $urandom_range(120, 9);
  endfunction

  function automatic void add_random_frames(input int count);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(99, 0) < 20) begin
        add_garbage($urandom_range(13, 1));
      end
      add_frame(random_words(), $urandom_range(99, 0) < 10, 0, 0);
    end
  endfunction

  // holes, each [start, end) in source bytes, kept in order
  int hole_start[$];
  int hole_end[$];

  function automatic void add_hole(input int start, input int stop);
    hole_start.push_back(start);
    hole_end.push_back(stop);
  endfunction

  function automatic void build_stream();
    int hole;
    hole = 0;
    for (int i = 0; i < source.size(); i++) begin
      bit skipped;
      skipped = (i == 0);
      while (hole < hole_start.size() && i >= hole_start[hole]) begin
        i = hole_end[hole];
        hole++;
        skipped = 1'b1;
      end
      if (i < source.size()) begin
        stream_byte.push_back(source[i]);
        stream_skip.push_back(skipped);
        stream_position.push_back(i);
      end
    end
  endfunction

  // reference hunter over the presented stream
  int byte_frame[];
  int byte_index[];
  int expected_first[$];
  int expected_length[$];
  bit expected_ok[$];
  int expected_words[$];
  int frame_phase[$];
  int model_cuts = 0;
  int model_header_errors = 0;
  int model_same_row = 0;
  int model_false_locks = 0;
  bit model_locked = 0;

  function automatic bit header_valid(input int at, input int limit, output int length);
    byte unsigned constant_bytes[12] = '{8'h01, 8'h01, 8'hfe, 8'hfe, 8'h01, 8'h01, 8'hfe, 8'hfe,
                                         8'h00, 8'h00, 8'hff, 8'hff};
    logic [15:0] field;
    length = 0;
    if (at + 16 > limit) begin
      return 1'b0;
    end
    for (int k = 0; k < 12; k++) begin
      if (stream_byte[at + k] != constant_bytes[k]) begin
        return 1'b0;
      end
    end
    field = {stream_byte[at + 12], stream_byte[at + 13]};
    if (stream_byte[at + 14] != ~field[15:8] || stream_byte[at + 15] != ~field[7:0]) begin
      return 1'b0;
    end
    if (field[15:10] != 0 || field < 16 || field > 544) begin
      return 1'b0;
    end
    length = int'(field);
    return 1'b1;
  endfunction

  function automatic void run_model();
    int segment_start;
    int total;
    int frame_id;
    total = stream_byte.size();
    byte_frame = new[total];
    byte_index = new[total];
    foreach (byte_frame[i]) begin
      byte_frame[i] = -1;
      byte_index[i] = 0;
    end
    frame_id = 0;
    segment_start = 0;
    while (segment_start < total) begin
      int segment_end;
      int hunt_from;
      int expect_at;
      bit locked;
      int previous_end;
      segment_end = segment_start + 1;
      while (segment_end < total && !stream_skip[segment_end]) begin
        segment_end++;
      end
      locked = 0;
      hunt_from = segment_start;
      expect_at = 0;
      previous_end = -1;
      forever begin
        int at;
        int length;
        int frame_start;
        int frame_stop;
        logic [31:0] crc;
        if (!locked) begin
          at = -1;
          for (int p = hunt_from; p + 16 <= segment_end; p++) begin
            if (header_valid(p, segment_end, length)) begin
              at = p;
              break;
            end
          end
          if (at < 0) begin
            break;
          end
        end else begin
          at = expect_at;
          if (at + 16 > segment_end) begin
            break;
          end
          if (!header_valid(at, segment_end, length)) begin
            model_header_errors++;
            locked = 0;
            hunt_from = at + 1;
            continue;
          end
          if (previous_end >= 0 && (stream_position[previous_end] / 8) == (stream_position[at] / 8)) begin
            model_same_row++;
          end
        end
        frame_start = at + HEADER_BYTES;
        frame_stop = at + 4 * length;
        if (!(stream_position[at] inside {frame_header_at})) begin
          model_false_locks++;
        end
        for (int i = frame_start; i < frame_stop && i < segment_end; i++) begin
          byte_frame[i] = frame_id;
          byte_index[i] = i - frame_start;
        end
        frame_phase.push_back(frame_start < total ? stream_position[frame_start] % 8 : 0);
        frame_id++;
        if (frame_stop > segment_end) begin
          if (segment_end < total) begin
            model_cuts++;
          end
          locked = 0;
          break;
        end
        crc = CRC_INIT;
        for (int i = frame_start + 4; i < frame_stop - 4; i++) begin
          crc = crc32_byte(crc, stream_byte[i]);
        end
        expected_first.push_back(frame_start);
        expected_length.push_back(frame_stop - frame_start);
        expected_ok.push_back(crc == CRC_RESIDUE);
        expected_words.push_back(length - 7);
        locked = 1;
        expect_at = frame_stop;
        previous_end = frame_stop - 1;
      end
      model_locked = locked;
      segment_start = segment_end;
    end
  endfunction

  // drive rd_* like the reorder read stage
  int cycle = 0;
  bit stop_seen = 0;
  int word_first [int];
  int word_count [int];
  int next_byte = 0;
  int stop_cycles = 0;
  int skip_alone = 0;
  int burst_mode = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    stop_seen <= rd_stop;
    if (rd_stop) begin
      stop_cycles++;
    end
  end

  task automatic drive_stream();
    bit skip_sent;
    skip_sent = 0;
    while (next_byte < stream_byte.size()) begin
      int count;
      int lane;
      @(posedge clk);
      #1;
      rd_valid = 1'b0;
      rd_skip = 1'b0;
      rd_mask = '0;
      rd_data = {$urandom, $urandom, $urandom, $urandom};
      if (stream_skip[next_byte] && !skip_sent && ($urandom_range(3, 0) == 0 || stop_seen || skip_alone == 0)) begin
        rd_valid = 1'b1;
        rd_skip = 1'b1;
        skip_sent = 1;
        skip_alone++;
        continue;
      end
      if (stop_seen) begin
        continue;
      end
      if (burst_mode == 0 && $urandom_range(99, 0) < 20) begin
        continue;
      end
      if (stream_skip[next_byte] && !skip_sent) begin
        rd_skip = 1'b1;
      end
      count = (burst_mode != 0 || $urandom_range(1, 0) == 1) ? 8 : $urandom_range(8, 1);
      for (int k = 1; k < count; k++) begin
        if (next_byte + k >= stream_byte.size() || stream_skip[next_byte + k]) begin
          count = k;
          break;
        end
      end
      lane = stream_position[next_byte] % 8;
      for (int k = 0; k < count; k++) begin
        rd_data[8 * (lane + k) +: 8] = stream_byte[next_byte + k];
        rd_mask[lane + k] = 1'b1;
      end
      rd_valid = 1'b1;
      word_first[cycle + 3] = next_byte;
      word_count[cycle + 3] = count;
      next_byte += count;
      skip_sent = 0;
    end
    @(posedge clk);
    #1;
    rd_valid = 1'b0;
    rd_skip = 1'b0;
    rd_mask = '0;
  endtask

  // seven-cycle rule at the egress write stage
  int egress_start [int];
  int coverage [8][8];
  int latency_words = 0;
  int most_rows = 0;
  int rewinds = 0;
  int most_frames = 0;
  bit hazard_seen = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      int expected_values[$];
      int expected_ids[$];
      int expected_indexes[$];
      int actual_values[$];
      int actual_positions[$];
      bit ok;
      expected_values.delete();
      expected_ids.delete();
      expected_indexes.delete();
      actual_values.delete();
      actual_positions.delete();
      if (word_first.exists(cycle)) begin
        for (int i = word_first[cycle]; i < word_first[cycle] + word_count[cycle]; i++) begin
          if (byte_frame[i] >= 0) begin
            expected_values.push_back(stream_byte[i]);
            expected_ids.push_back(byte_frame[i]);
            expected_indexes.push_back(byte_index[i]);
          end
        end
        if (expected_values.size() != 0) begin
          coverage[stream_position[word_first[cycle]] % 8][frame_phase[expected_ids[0]]]++;
        end
        word_first.delete(cycle);
        word_count.delete(cycle);
      end
      if (dut.u_egress.wr_valid) begin
        for (int lane = 0; lane < 16; lane++) begin
          if (dut.u_egress.wr_mask[lane]) begin
            actual_values.push_back(int'(dut.u_egress.wr_data[8 * lane +: 8]));
            actual_positions.push_back((int'(dut.u_egress.wr_row) * 8 + lane) % EGRESS_BYTES);
          end
        end
      end
      if (expected_values.size() != 0 || actual_values.size() != 0) begin
        ok = expected_values.size() == actual_values.size();
        for (int k = 0; ok && k < expected_values.size(); k++) begin
          if (expected_values[k] != actual_values[k]) begin
            ok = 0;
          end else if (expected_indexes[k] == 0) begin
            egress_start[expected_ids[k]] = actual_positions[k];
            ok = (actual_positions[k] % 8) == 0;
          end else if (!egress_start.exists(expected_ids[k])) begin
            ok = 0;
          end else begin
            ok = actual_positions[k] == (egress_start[expected_ids[k]] + expected_indexes[k]) % EGRESS_BYTES;
          end
        end
        check(ok, $sformatf("egress write stage at cycle %0d: %0d bytes expected, %0d written",
                            cycle, expected_values.size(), actual_values.size()));
        latency_words++;
      end
      if (txf_flush && dut.u_egress.reading && !dut.u_egress.frame_sent) begin
        rewinds++;
      end
      most_rows = (int'(dut.u_egress.used_rows) > most_rows) ? int'(dut.u_egress.used_rows) : most_rows;
      most_frames = (int'(dut.u_egress.stored_frames) > most_frames) ? int'(dut.u_egress.stored_frames) : most_frames;
      if (dut.u_egress.wr_valid && dut.u_egress.flush_tail) begin
        hazard_seen = 1;
      end
    end
  end

  // transmit FIFO side
  int received = 0;
  int head = 0;
  bit frame_open = 0;
  logic [31:0] words_in[$];
  int invalid_eofs = 0;
  int flushes = 0;
  int flush_after[$];
  int minimum_frames = 0;
  int maximum_frames = 0;
  int crc_events = 0;
  int header_events = 0;
  int cut_events = 0;
  bit flush_request = 0;
  bit idle_flush_request = 0;
  int idle_flushes = 0;

  function automatic bit frame_matches(input int index);
    int length;
    if (index >= expected_first.size()) begin
      return 1'b0;
    end
    length = expected_length[index];
    if (words_in.size() * 4 != length) begin
      return 1'b0;
    end
    for (int k = 0; k < length; k++) begin
      logic [7:0] expected_value;
      expected_value = stream_byte[expected_first[index] + k];
      if (k >= length - 4 && !expected_ok[index]) begin
        expected_value = (k % 4) < 2 ? 8'h49 : 8'hb6;
      end
      if (words_in[k / 4][8 * (k % 4) +: 8] != expected_value) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      crc_events += int'(event_crc_error);
      header_events += int'(event_header_error);
      cut_events += int'(event_cut);
    end
    if (rst_n && txf_push) begin
      if (txf_dlm == DLM_SOF) begin
        check(!frame_open, "SOF inside a frame");
        frame_open = 1;
        words_in.delete();
        words_in.push_back(txf_data);
      end else if (txf_dlm == DLM_MID) begin
        check(frame_open, "MID outside a frame");
        words_in.push_back(txf_data);
      end else if (txf_dlm == DLM_EOF) begin
        bit ok;
        check(frame_open, "EOF outside a frame");
        words_in.push_back(txf_data);
        frame_open = 0;
        ok = frame_matches(head);
        if (words_in[words_in.size() - 1] == 32'hb6b6_4949) begin
          invalid_eofs++;
        end
        if (ok && expected_words[head] == 9) begin
          minimum_frames++;
        end
        if (ok && expected_words[head] == 537) begin
          maximum_frames++;
        end
        check(ok, $sformatf("frame %0d received with %0d words", head, words_in.size()));
        head++;
        received++;
        if (received == 130 || received == 140) begin
          idle_flush_request = 1;
        end
      end else begin
        check(0, "IDLE pushed");
      end
      if (frame_open && words_in.size() == 6 && flush_after.size() != 0 && received >= flush_after[0]) begin
        void'(flush_after.pop_front());
        flush_request = 1;
      end
    end
  end

  task automatic drive_transmit();
    forever begin
      @(posedge clk);
      #1;
      if (flush_request) begin
        int length;
        flush_request = 0;
        txf_flush = 1'b1;
        txf_full = 1'b0;
        frame_open = 0;
        head++;
        flushes++;
        length = $urandom_range(8, 1);
        repeat (length) begin
          @(posedge clk);
        end
        #1;
        txf_flush = 1'b0;
      end
      if (idle_flush_request) begin
        // a flush before the SOF word of the next frame must keep that frame
        idle_flush_request = 0;
        for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
          if (dut.u_egress.reading && !dut.u_egress.frame_sent) begin
            break;
          end
          @(posedge clk);
          #1;
        end
        repeat ($urandom_range(2, 0)) begin
          @(posedge clk);
        end
        #1;
        txf_flush = 1'b1;
        if (frame_open) begin
          frame_open = 0;
          head++;
        end else begin
          idle_flushes++;
        end
        repeat ($urandom_range(4, 1)) begin
          @(posedge clk);
        end
        #1;
        txf_flush = 1'b0;
      end
      txf_full = (burst_mode == 2) ? 1'b1 : ($urandom_range(99, 0) < 25);
    end
  endtask

  // test plan
  int section_two;
  int section_three;
  int section_four;

  initial begin
    int false_frame;
    int full_cycles;

    // plain traffic, a failed header while locked, cut frames
    add_garbage(11);
    add_random_frames(30);
    add_garbage(5);
    add_random_frames(10);
    add_hole(frame_header_at[12] + 60, frame_header_at[12] + 61 + $urandom_range(20, 0));
    add_hole(frame_header_at[20] + 10, frame_header_at[22] + 100);
    add_hole(frame_header_at[30], frame_header_at[30] + 3);

    // minimum frames back to back
    section_two = source.size();
    for (int i = 0; i < 40; i++) begin
      add_frame(9, i % 7 == 3, 0, 0);
    end

    // maximum frames back to back
    section_three = source.size();
    for (int i = 0; i < 8; i++) begin
      add_frame(537, 0, 0, 0);
    end

    // a false header in a payload after a skip
    section_four = source.size();
    add_random_frames(6);
    add_frame(200, 0, 104, 20);
    false_frame = frame_header_at.size() - 1;
    add_random_frames(40);

    // every frame offset modulo 8
    for (int shift = 0; shift < 8; shift++) begin
      add_garbage(1);
      for (int i = 0; i < 6; i++) begin
        add_frame($urandom_range(80, 9), 0, 0, 0);
      end
    end
    add_hole(frame_header_at[false_frame - 1] + 40, frame_header_at[false_frame] + 28 + 50);
    add_hole(frame_header_at[false_frame + 5] + 200, frame_header_at[false_frame + 7] + 17);
    add_hole(frame_header_at[false_frame + 12] + 2, frame_header_at[false_frame + 12] + 9);
    add_hole(frame_header_at[false_frame + 20] + 30, frame_header_at[false_frame + 25] + 5);
    add_hole(frame_header_at[false_frame + 30] + 20, frame_header_at[false_frame + 31] + 5);

    build_stream();
    run_model();
    flush_after.push_back(10);
    flush_after.push_back(70);
    flush_after.push_back(100);
    $display("stream of %0d bytes, %0d frames expected, %0d cuts, %0d header errors",
             stream_byte.size(), expected_first.size(), model_cuts, model_header_errors);

    repeat (5) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;

    fork
      drive_stream();
      drive_transmit();
      begin
        // hold the FIFO full while the minimum and the maximum frames arrive
        while (stream_position[next_byte] < section_two) begin
          @(posedge clk);
        end
        burst_mode = 2;
        full_cycles = 1500;
        repeat (full_cycles) begin
          @(posedge clk);
        end
        burst_mode = 1;
        while (stream_position[next_byte] < section_three) begin
          @(posedge clk);
        end
        burst_mode = 2;
        repeat (3000) begin
          @(posedge clk);
        end
        burst_mode = 0;
      end
    join_any

    while ((next_byte < stream_byte.size() || head < expected_first.size()) && cycle < MAX_CYCLES) begin
      @(posedge clk);
    end
    repeat (50) begin
      @(posedge clk);
    end

    for (int sigma = 0; sigma < 8; sigma++) begin
      for (int phase = 0; phase < 8; phase++) begin
        check(coverage[sigma][phase] != 0, $sformatf("no frame word at stream lane %0d with frame offset %0d", sigma, phase));
      end
    end
    check(head == expected_first.size(), $sformatf("%0d of %0d frames accounted for", head, expected_first.size()));
    check(flushes == 3, $sformatf("%0d flushes", flushes));
    check(idle_flushes > 0 && rewinds > 0, $sformatf("%0d flushes between frames, %0d cycles of rewind", idle_flushes, rewinds));
    check(cut_events == model_cuts, $sformatf("%0d cuts counted, %0d expected", cut_events, model_cuts));
    check(header_events == model_header_errors, $sformatf("%0d header errors counted, %0d expected", header_events, model_header_errors));
    check(crc_events == invalid_eofs, $sformatf("%0d crc errors counted, %0d invalid EOF words", crc_events, invalid_eofs));
    check(invalid_eofs > 2, "invalid EOF words received");
    check(stop_cycles > 0, "rd_stop never raised");
    check(minimum_frames > 10 && maximum_frames > 4, $sformatf("%0d minimum and %0d maximum frames", minimum_frames, maximum_frames));
    check(model_same_row > 10, $sformatf("%0d headers in the row of the previous frame end", model_same_row));
    check(skip_alone > 0, "no skip without bytes");
    check(model_false_locks > 0, "no lock on a false header");
    check(most_rows >= 504, $sformatf("egress filled to %0d rows", most_rows));
    check(most_frames >= 15, $sformatf("frame queue filled to %0d", most_frames));
    check(!hazard_seen, "tail flush collided with a write");
    check(status_locked == model_locked, "lock state at the end");
    $display("%0d flushes between frames", idle_flushes);
    $display("%0d locks on false headers, most rows %0d, most frames %0d", model_false_locks, most_rows, most_frames);
    $display("%0d egress words checked, %0d frames received, %0d cycles with rd_stop, %0d cycles",
             latency_words, received, stop_cycles, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
