`timescale 1ns/1ps
module reorder_tb;

  parameter int ENTRIES = 16;

  localparam real PERIOD = 13.333;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tcp_rx_valid = 1'b0;
  logic         tcp_rx_ready;
  logic [63:0]  tcp_rx_data = '0;
  logic [7:0]   tcp_rx_keep = '0;
  logic [31:0]  tcp_rx_seq = '0;
  logic         tcp_rx_lost = 1'b0;
  logic         cfg_enable = 1'b1;
  logic [23:0]  cfg_hole_timeout = '0;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic [15:0]  rd_mask;
  logic         rd_skip;
  logic         rd_stop = 1'b0;
  logic         status_synced;
  logic         event_skip;
  logic         event_drop;

  always #(PERIOD / 2.0) clk = ~clk;

  fcip_reorder #(
    .REORDER_ENTRIES(ENTRIES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .tcp_rx_valid(tcp_rx_valid),
    .tcp_rx_ready(tcp_rx_ready),
    .tcp_rx_data(tcp_rx_data),
    .tcp_rx_keep(tcp_rx_keep),
    .tcp_rx_seq(tcp_rx_seq),
    .tcp_rx_lost(tcp_rx_lost),
    .cfg_enable(cfg_enable),
    .cfg_hole_timeout(cfg_hole_timeout),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_mask(rd_mask),
    .rd_skip(rd_skip),
    .rd_stop(rd_stop),
    .status_synced(status_synced),
    .event_skip(event_skip),
    .event_drop(event_drop)
  );

  // stream content
  function automatic logic [7:0] stream_byte(input logic [31:0] seq);
    logic [31:0] hashed;
    hashed = seq * 32'h9e37_79b1;
    return hashed[31:24] ^ seq[7:0];
  endfunction

  // tokens: skip, or a byte with its sequence number
  typedef struct {
    bit          skip;
    logic [31:0] seq;
    logic [7:0]  value;
    int          lane;
  } token_t;

  token_t expected[$];
  token_t delivered[$];
  int     errors;
  int     passed;
  int     failed;
  int     skip_count;
  int     drop_count;
  longint edge_count;
  int     ready_low_cycles;
  string  test_name;

  // latency watch: bytes that must appear on rd_* in the cycle after a given edge
  typedef struct {
    longint      at_edge;
    logic [31:0] seq;
    int          count;
  } watch_t;

  watch_t watch[$];
  bit     watch_latency;

  task automatic error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error in %s at edge %0d: %s", test_name, edge_count, message);
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // output monitor, sampled between edges
  logic stop_at_edge = 1'b0;

  always @(posedge clk) begin
    stop_at_edge <= rd_stop;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      int first;
      int last;
      token_t entry;
      if (event_skip) begin
        skip_count++;
      end
      if (event_drop) begin
        drop_count++;
      end
      if (!tcp_rx_ready) begin
        ready_low_cycles++;
      end
      if (stop_at_edge && rd_mask != 16'd0) begin
        error("bytes delivered in the cycle after rd_stop");
      end
      if (!rd_valid && (rd_mask != 16'd0 || rd_skip)) begin
        error("mask or skip without rd_valid");
      end
      if (rd_valid) begin
        if (rd_skip) begin
          entry.skip = 1'b1;
          entry.seq = '0;
          entry.value = '0;
          entry.lane = 0;
          delivered.push_back(entry);
        end
        first = -1;
        last = -1;
        for (int lane = 0; lane < 16; lane++) begin
          if (rd_mask[lane]) begin
            if (first < 0) begin
              first = lane;
            end
            if (last >= 0 && last != lane - 1) begin
              error($sformatf("mask not contiguous: %h", rd_mask));
            end
            last = lane;
            entry.skip = 1'b0;
            entry.seq = '0;
            entry.value = rd_data[8*lane +: 8];
            entry.lane = lane;
            delivered.push_back(entry);
          end
        end
        if (first >= 8) begin
          error($sformatf("first lane %0d beyond 7", first));
        end
        if (first >= 0 && last - first >= 8) begin
          error($sformatf("more than eight bytes: %h", rd_mask));
        end
      end
      if (watch_latency && watch.size() > 0 && watch[0].at_edge == edge_count) begin
        watch_t item;
        logic [15:0] want_mask;
        item = watch.pop_front();
        want_mask = 16'(((17'd1 << item.count) - 17'd1) << item.seq[2:0]);
        if (!rd_valid || rd_mask != want_mask) begin
          error($sformatf("word at %h not on rd_* at edge 2: mask %h, expected %h", item.seq, rd_mask, want_mask));
        end else begin
          for (int k = 0; k < item.count; k++) begin
            if (rd_data[8*(item.seq[2:0] + k) +: 8] != stream_byte(item.seq + k)) begin
              error($sformatf("forwarded byte %h wrong", item.seq + k));
            end
          end
        end
      end
    end
  end

  // a read and a write of one macro address never share an edge; sampled after the bench's own changes
  task automatic check_macro(input string name, input logic write_enable, input logic [8:0] write_address,
                             input logic read_enable, input logic [8:0] read_address);
    if (write_enable && read_enable && write_address == read_address) begin
      error($sformatf("%s read and written at address %0d in one cycle", name, write_address));
    end
  endtask

  always @(negedge clk) begin
    #1;
    if (rst_n) begin
      check_macro("bank0_lo", dut.u_bank0_lo.wr_en, dut.u_bank0_lo.wr_addr, dut.u_bank0_lo.rd_en, dut.u_bank0_lo.rd_addr);
      check_macro("bank0_hi", dut.u_bank0_hi.wr_en, dut.u_bank0_hi.wr_addr, dut.u_bank0_hi.rd_en, dut.u_bank0_hi.rd_addr);
      check_macro("bank1_lo", dut.u_bank1_lo.wr_en, dut.u_bank1_lo.wr_addr, dut.u_bank1_lo.rd_en, dut.u_bank1_lo.rd_addr);
      check_macro("bank1_hi", dut.u_bank1_hi.wr_en, dut.u_bank1_hi.wr_addr, dut.u_bank1_hi.rd_en, dut.u_bank1_hi.rd_addr);
    end
  end

  function automatic bit skip_seen_after(input int first);
    for (int i = first; i < delivered.size(); i++) begin
      if (delivered[i].skip) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // expected tokens
  task automatic expect_skip();
    token_t entry;
    entry.skip = 1'b1;
    entry.seq = '0;
    entry.value = '0;
    entry.lane = 0;
    expected.push_back(entry);
  endtask

  task automatic expect_range(input logic [31:0] start, input int length);
    token_t entry;
    for (int k = 0; k < length; k++) begin
      entry.skip = 1'b0;
      entry.seq = start + k;
      entry.value = stream_byte(start + k);
      entry.lane = 0;
      expected.push_back(entry);
    end
  endtask

  // compare with consecutive skips merged on both sides
  function automatic void merge_skips(ref token_t list[$]);
    token_t merged[$];
    foreach (list[i]) begin
      if (!(list[i].skip && merged.size() > 0 && merged[merged.size() - 1].skip)) begin
        merged.push_back(list[i]);
      end
    end
    list = merged;
  endfunction

  task automatic compare_delivery();
    int count;
    merge_skips(expected);
    merge_skips(delivered);
    count = (expected.size() < delivered.size()) ? expected.size() : delivered.size();
    for (int i = 0; i < count; i++) begin
      if (expected[i].skip != delivered[i].skip) begin
        error($sformatf("token %0d: expected %s, delivered %s", i,
                        expected[i].skip ? "skip" : $sformatf("byte %h", expected[i].seq),
                        delivered[i].skip ? "skip" : "byte"));
        break;
      end
      if (!expected[i].skip) begin
        if (expected[i].value != delivered[i].value) begin
          error($sformatf("token %0d: byte %h is %h, expected %h", i, expected[i].seq,
                          delivered[i].value, expected[i].value));
          break;
        end
        if (delivered[i].lane % 8 != int'(expected[i].seq[2:0])) begin
          error($sformatf("token %0d: byte %h on lane %0d", i, expected[i].seq, delivered[i].lane));
          break;
        end
      end
    end
    if (expected.size() != delivered.size()) begin
      error($sformatf("%0d tokens expected, %0d delivered", expected.size(), delivered.size()));
      $display("  state: D %h R %h P %h input %b ready %b read1 %b read2 %b stop %b", dut.delivery_pointer,
               dut.read_pointer, dut.issue_pointer, dut.input_valid, tcp_rx_ready,
               dut.read1_valid, dut.read2_valid, rd_stop);
    end
  endtask

  // driver: inputs change between edges, the handshake is the next rising edge with ready high
  longint last_handshake;

  task automatic transfer(input logic [31:0] seq, input logic [63:0] data, input logic [7:0] keep,
                          input logic lost);
    tcp_rx_valid = 1'b1;
    tcp_rx_seq = seq;
    tcp_rx_data = data;
    tcp_rx_keep = keep;
    tcp_rx_lost = lost;
    while (!tcp_rx_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    last_handshake = edge_count;
    tcp_rx_valid = 1'b0;
  endtask

  task automatic send_word(input logic [31:0] seq, input int count);
    logic [63:0] data;
    logic [7:0]  keep;
    data = '0;
    for (int k = 0; k < count; k++) begin
      data[8*k +: 8] = stream_byte(seq + k);
    end
    keep = 8'((9'd1 << count) - 9'd1);
    transfer(seq, data, keep, 1'b0);
  endtask

  task automatic send_range(input logic [31:0] start, input int length);
    int offset;
    offset = 0;
    while (offset < length) begin
      int count;
      count = (length - offset > 8) ? 8 : length - offset;
      send_word(start + offset, count);
      offset += count;
    end
  endtask

  task automatic send_loss(input logic [31:0] start, input int length);
    transfer(start, 64'(length), 8'h00, 1'b1);
  endtask

  task automatic send_sync(input logic [31:0] start);
    transfer(start, 64'd0, 8'h00, 1'b1);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_test(input string name);
    test_name = name;
    errors = 0;
    expected.delete();
    delivered.delete();
    watch.delete();
    watch_latency = 1'b0;
    rd_stop = 1'b0;
    tcp_rx_valid = 1'b0;
    cfg_enable = 1'b1;
    cfg_hole_timeout = 24'd0;
    rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    skip_count = 0;
    drop_count = 0;
    ready_low_cycles = 0;
    cycles(10);
    if (!tcp_rx_ready) begin
      error("tcp_rx_ready low after reset");
    end
    if (status_synced) begin
      error("synced after reset");
    end
  endtask

  task automatic end_test(input int skips, input int drops);
    int waited;
    waited = 0;
    while (delivered.size() < expected.size() && waited < 4000) begin
      cycles(1);
      waited++;
    end
    cycles(60);
    compare_delivery();
    if (skip_count != skips) begin
      error($sformatf("%0d skip events, expected %0d", skip_count, skips));
    end
    if (drop_count != drops) begin
      error($sformatf("%0d drop events, expected %0d", drop_count, drops));
    end
    if (watch.size() != 0) begin
      error($sformatf("%0d latency checks not reached", watch.size()));
    end
    if (errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  // tests
  task automatic test_in_order();
    logic [31:0] position;
    start_test("in_order_latency");
    watch_latency = 1'b1;
    position = 32'h1234_5671;
    expect_skip();
    for (int i = 0; i < 40; i++) begin
      int count;
      watch_t item;
      count = (i % 8) + 1;
      send_word(position, count);
      item.at_edge = last_handshake + 2;
      item.seq = position;
      item.count = count;
      watch.push_back(item);
      expect_range(position, count);
      position += count;
    end
    cycles(5);
    for (int offset = 0; offset < 8; offset++) begin
      position = 32'h0abc_0000 + offset;
      send_sync(position);
      expect_skip();
      cycles(3);
      for (int i = 0; i < 6; i++) begin
        watch_t item;
        send_word(position, 8);
        item.at_edge = last_handshake + 2;
        item.seq = position;
        item.count = 8;
        watch.push_back(item);
        expect_range(position, 8);
        position += 8;
      end
      cycles(3);
    end
    if (!status_synced) begin
      error("not synced");
    end
    end_test(0, 0);
  endtask

  task automatic test_back_to_back();
    logic [31:0] position;
    longint first_edge;
    start_test("in_order_burst_272");
    position = 32'h0000_7ffc;
    send_sync(position);
    expect_skip();
    cycles(2);
    ready_low_cycles = 0;
    send_word(position, 8);
    first_edge = last_handshake;
    expect_range(position, 8);
    position += 8;
    for (int i = 1; i < 272; i++) begin
      send_word(position, 8);
      expect_range(position, 8);
      position += 8;
    end
    if (last_handshake - first_edge != 271) begin
      error($sformatf("272 words took %0d cycles", last_handshake - first_edge + 1));
    end
    end_test(0, 0);
  endtask

  task automatic test_out_of_order();
    logic [31:0] base;
    start_test("out_of_order_fill");
    base = 32'h8000_0003;
    send_sync(base);
    expect_skip();
    send_range(base + 100, 100);
    send_range(base + 300, 40);
    send_range(base + 213, 21);
    send_range(base, 100);
    cycles(20);
    send_range(base + 200, 13);
    send_range(base + 234, 66);
    send_range(base + 340, 30);
    expect_range(base, 370);
    end_test(0, 0);
  endtask

  task automatic test_hole_timeout();
    logic [31:0] base;
    longint held_edge;
    start_test("hole_timeout_skip");
    cfg_hole_timeout = 24'd50;
    base = 32'h0000_1000;
    send_sync(base);
    expect_skip();
    send_range(base, 40);
    expect_range(base, 40);
    send_range(base + 100, 60);
    held_edge = last_handshake;
    cycles(40);
    if (skip_count != 0) begin
      error("hole skipped before the timeout");
    end
    cycles(40);
    if (skip_count != 1) begin
      error("hole not skipped after the timeout");
    end
    expect_skip();
    expect_range(base + 100, 60);
    send_range(base + 160, 16);
    expect_range(base + 160, 16);
    send_range(base + 40, 8);
    end_test(1, 1);
  endtask

  // the filling word is sent at a sweep of delays around the timeout
  task automatic test_fill_at_timeout();
    bit seen_coincident;
    seen_coincident = 1'b0;
    for (int delay = 20; delay < 36; delay++) begin
      logic [31:0] base;
      bit coincident;
      start_test($sformatf("fill_at_timeout_%0d", delay));
      cfg_hole_timeout = 24'd24;
      base = 32'hffff_fff0;
      send_sync(base);
      expect_skip();
      send_range(base, 8);
      expect_range(base, 8);
      send_range(base + 16, 8);
      cycles(delay);
      coincident = 1'b0;
      fork
        send_range(base + 8, 8);
        begin
          repeat (6) begin
            @(negedge clk);
            if (dut.timeout_expired && dut.input_valid && dut.input_seq == base + 8) begin
              coincident = 1'b1;
            end
          end
        end
      join
      cycles(10);
      if (coincident) begin
        seen_coincident = 1'b1;
      end
      if (skip_count == 0) begin
        expect_range(base + 8, 16);
        end_test(0, 0);
      end else begin
        if (coincident) begin
          error("hole skipped although the filling word arrived as the timeout expired");
        end
        expect_skip();
        expect_range(base + 16, 8);
        end_test(1, 1);
      end
    end
    test_name = "fill_at_timeout_seen";
    if (seen_coincident) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (no run had the filling word in stage 1 as the timeout expired)", test_name);
    end
  endtask

  task automatic test_beyond_window();
    logic [31:0] base;
    start_test("beyond_window_skip");
    base = 32'h7fff_fff8;
    send_sync(base);
    expect_skip();
    send_range(base + 100, 100);
    cycles(10);
    send_range(base + 8300, 16);
    cycles(10);
    expect_skip();
    expect_range(base + 100, 100);
    send_range(base + 200, 8100);
    expect_range(base + 200, 8116);
    end_test(1, 0);
  endtask

  task automatic test_beyond_window_wait();
    logic [31:0] base;
    int low_before;
    start_test("beyond_window_wait");
    base = 32'h0000_0000;
    send_sync(base);
    expect_skip();
    cycles(2);
    rd_stop = 1'b1;
    send_range(base + 16, 8);
    send_range(base, 8);
    expect_range(base, 8);
    low_before = ready_low_cycles;
    fork
      send_range(base + 24, 8200);
      begin
        cycles(1200);
        if (ready_low_cycles - low_before < 100) begin
          error("tcp_rx_ready did not fall with the window full");
        end
        if (skip_count != 0) begin
          error("skip while the read side is stopped");
        end
        rd_stop = 1'b0;
      end
    join
    expect_skip();
    expect_range(base + 16, 8208);
    end_test(1, 0);
  endtask

  task automatic test_table_full();
    logic [31:0] base;
    start_test("table_full_skip");
    base = 32'h0001_0000;
    send_sync(base);
    expect_skip();
    for (int i = 0; i < ENTRIES; i++) begin
      send_range(base + 16 * (i + 1), 8);
    end
    cycles(5);
    if (skip_count != 0) begin
      error("skip before the table is full");
    end
    send_range(base + 16 * (ENTRIES + 1), 8);
    cycles(5);
    if (skip_count != 1) begin
      error("no skip with the table full");
    end
    expect_skip();
    for (int i = 0; i <= ENTRIES; i++) begin
      if (i > 0) begin
        send_range(base + 16 * i + 8, 8);
      end
    end
    expect_range(base + 16, 16 * ENTRIES + 8);
    end_test(1, 0);
  endtask

  // the waiting word starts ahead of every held entry, so the skip stops at it
  task automatic test_table_full_early_word();
    logic [31:0] base;
    start_test("table_full_skip_to_word");
    base = 32'h2345_6783;
    send_sync(base);
    expect_skip();
    for (int i = 1; i <= ENTRIES; i++) begin
      send_range(base + 16 * i, 1);
    end
    send_range(base + 8, 8);
    cycles(5);
    expect_skip();
    for (int i = 1; i <= ENTRIES; i++) begin
      send_range(base + 16 * i + 1, 15);
    end
    expect_range(base + 8, 16 * ENTRIES + 8);
    end_test(1, 0);
  endtask

  task automatic test_table_full_wait();
    logic [31:0] base;
    int low_before;
    start_test("table_full_wait");
    base = 32'h0002_0005;
    send_sync(base);
    expect_skip();
    cycles(2);
    rd_stop = 1'b1;
    send_range(base, 8);
    expect_range(base, 8);
    for (int i = 0; i < ENTRIES; i++) begin
      send_range(base + 16 * (i + 1), 8);
    end
    low_before = ready_low_cycles;
    send_range(base + 16 * (ENTRIES + 1), 8);
    fork
      send_range(base + 16 * (ENTRIES + 1) + 8, 8);
      begin
        cycles(30);
        if (ready_low_cycles - low_before < 20) begin
          error("tcp_rx_ready did not fall while the word waited for an entry");
        end
        if (skip_count != 0) begin
          error("hole skipped while bytes before it wait");
        end
        rd_stop = 1'b0;
      end
    join
    cycles(10);
    expect_skip();
    for (int i = 1; i <= ENTRIES; i++) begin
      send_range(base + 16 * i + 8, 8);
    end
    expect_range(base + 16, 16 * ENTRIES + 16);
    end_test(1, 0);
  endtask

  task automatic test_loss_ahead();
    logic [31:0] base;
    start_test("loss_ahead_of_d");
    base = 32'hffff_ff00;
    send_sync(base);
    expect_skip();
    send_range(base, 16);
    send_range(base + 64, 16);
    send_loss(base + 24, 40);
    send_loss(base + 70, 20);
    send_range(base + 16, 8);
    expect_range(base, 24);
    expect_skip();
    expect_range(base + 64, 16);
    send_loss(base + 80, 8);
    cycles(10);
    expect_skip();
    send_range(base + 88, 24);
    expect_range(base + 88, 24);
    end_test(2, 1);
  endtask

  task automatic test_loss_at_d();
    logic [31:0] base;
    int low_before;
    start_test("loss_at_d_waits");
    base = 32'h4000_0001;
    send_sync(base);
    expect_skip();
    cycles(2);
    rd_stop = 1'b1;
    send_range(base, 64);
    expect_range(base, 64);
    low_before = ready_low_cycles;
    send_loss(base + 64, 36);
    fork
      send_range(base + 100, 24);
      begin
        cycles(20);
        if (skip_count != 0) begin
          error("loss at D skipped before the bytes ahead of it were read");
        end
        if (ready_low_cycles - low_before < 10) begin
          error("tcp_rx_ready did not fall while the loss waited");
        end
        rd_stop = 1'b0;
      end
    join
    expect_skip();
    expect_range(base + 100, 24);
    send_loss(base + 124, 8);
    expect_skip();
    send_range(base + 132, 8);
    expect_range(base + 132, 8);
    end_test(2, 0);
  endtask

  task automatic test_sync_held();
    logic [31:0] base;
    start_test("sync_with_held");
    base = 32'h0000_0100;
    send_word(base, 8);
    expect_skip();
    expect_range(base, 8);
    send_range(base + 100, 100);
    send_range(base + 300, 16);
    cycles(5);
    send_sync(32'h9000_0000);
    expect_skip();
    send_range(32'h9000_0000, 40);
    expect_range(32'h9000_0000, 40);
    send_range(32'h9000_0000 + 100, 8);
    send_sync(32'h0000_0110);
    expect_skip();
    send_range(32'h0000_0110, 16);
    expect_range(32'h0000_0110, 16);
    cycles(5);
    rd_stop = 1'b1;
    send_range(32'h0000_0120, 64);
    expect_range(32'h0000_0120, 64);
    send_sync(32'h0000_5000);
    rd_stop = 1'b0;
    expect_skip();
    send_range(32'h0000_5000, 8);
    expect_range(32'h0000_5000, 8);
    end_test(0, 0);
  endtask

  // in-order bytes stuck behind rd_stop, one held entry that they reach and one beyond a hole
  task automatic test_sync_waits();
    logic [31:0] base;
    logic [31:0] next;
    int low_before;
    start_test("sync_waits_for_reads");
    base = 32'hffff_ffe4;
    next = 32'h0000_0803;
    send_sync(base);
    expect_skip();
    cycles(2);
    rd_stop = 1'b1;
    send_range(base + 40, 24);
    send_range(base, 40);
    send_range(base + 100, 16);
    expect_range(base, 64);
    low_before = ready_low_cycles;
    fork
      begin
        send_sync(next);
        send_range(next, 24);
      end
      begin
        cycles(30);
        if (skip_seen_after(1)) begin
          error("synchronise applied while bytes before it wait");
        end
        if (ready_low_cycles - low_before < 20) begin
          error("tcp_rx_ready did not fall while the synchronise transfer waited");
        end
        rd_stop = 1'b0;
      end
    join
    expect_skip();
    expect_range(next, 24);
    end_test(0, 0);
  endtask

  // a synchronise transfer at each delay behind an in-order burst, with rd_stop pulses
  task automatic test_sync_after_burst();
    logic [31:0] position;
    start_test("sync_after_burst");
    position = 32'h0123_4561;
    send_sync(position);
    expect_skip();
    for (int round = 0; round < 24; round++) begin
      int length;
      length = 1 + (round * 37) % 90;
      fork
        begin
          send_range(position, length);
          cycles(round % 4);
          send_sync(position + 32'h0001_0000 + 32'(round));
        end
        begin
          repeat (6) begin
            rd_stop = ($urandom % 3) == 0;
            cycles(1 + $urandom % 4);
          end
          rd_stop = 1'b0;
        end
      join
      expect_range(position, length);
      expect_skip();
      position = position + 32'h0001_0000 + 32'(round);
    end
    send_range(position, 16);
    expect_range(position, 16);
    end_test(0, 0);
  endtask

  task automatic test_drops();
    logic [31:0] base;
    start_test("overlap_and_old_drops");
    base = 32'h0000_fff9;
    send_sync(base);
    expect_skip();
    send_range(base, 32);
    send_range(base + 100, 16);
    send_range(base + 200, 16);
    send_word(base + 96, 8);
    send_word(base + 110, 8);
    send_word(base + 24, 8);
    send_word(base - 100, 8);
    send_word(base + 28, 8);
    send_loss(base + 190, 20);
    send_loss(base + 10, 4);
    send_loss(base + 214, 10);
    send_word(base + 220, 1);
    send_word(base + 216, 8);
    transfer(base + 32, 64'd0, 8'h00, 1'b0);
    transfer(base + 32, 64'd9000, 8'h00, 1'b1);
    send_range(base + 32, 68);
    expect_range(base, 116);
    send_range(base + 116, 84);
    expect_range(base + 116, 100);
    end_test(0, 9);
  endtask

  task automatic test_wrap();
    logic [31:0] base;
    start_test("sequence_wrap");
    base = 32'hffff_fe05;
    send_sync(base);
    expect_skip();
    send_range(32'h0000_0020, 40);
    send_range(base + 600, 24);
    send_range(base, 200);
    send_range(base + 200, 339);
    send_range(base + 579, 21);
    expect_range(base, 624);
    send_word(32'hffff_ff00, 8);
    send_word(32'h0000_0060, 8);
    end_test(0, 2);
  endtask

  task automatic test_backpressure();
    logic [31:0] base;
    bit done;
    start_test("rd_stop_backpressure");
    base = 32'hffff_f000;
    send_sync(base);
    expect_skip();
    done = 1'b0;
    fork
      begin
        send_range(base, 12000);
        done = 1'b1;
      end
      begin
        rd_stop = 1'b1;
        cycles(1300);
        if (ready_low_cycles < 200) begin
          error("tcp_rx_ready did not fall with rd_stop held");
        end
        while (!done) begin
          rd_stop = ($urandom % 4) == 0;
          cycles(1 + $urandom % 5);
        end
        rd_stop = 1'b0;
      end
    join
    expect_range(base, 12000);
    end_test(0, 0);
  endtask

  task automatic test_random(input int seed);
    logic [31:0] base;
    logic [31:0] starts[$];
    int          lengths[$];
    int          total;
    int          block;
    bit          done;
    void'($urandom(seed));
    start_test($sformatf("random_%0d", seed));
    base = $urandom;
    send_sync(base);
    expect_skip();
    total = 0;
    while (total < 6000) begin
      int length;
      length = 1 + $urandom % 48;
      starts.push_back(base + total);
      lengths.push_back(length);
      total += length;
    end
    expect_range(base, total);
    done = 1'b0;
    fork
      begin
        block = 0;
        while (block < starts.size()) begin
          int size;
          int order[$];
          size = 1 + $urandom % 8;
          if (block + size > starts.size()) begin
            size = starts.size() - block;
          end
          for (int i = 0; i < size; i++) begin
            order.push_back(block + i);
          end
          order.shuffle();
          foreach (order[i]) begin
            send_range(starts[order[i]], lengths[order[i]]);
            if ($urandom % 16 == 0) begin
              transfer($urandom, 64'd0, 8'h00, 1'b0);
            end
            if ($urandom % 8 == 0) begin
              cycles($urandom % 4);
            end
          end
          block += size;
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          rd_stop = ($urandom % 5) == 0;
          cycles(1 + $urandom % 6);
        end
        rd_stop = 1'b0;
      end
    join
    end_test(0, 0);
  endtask

  // one-byte words while the read side trails delivery inside one 4-byte group
  task automatic test_read_write_conflict();
    logic [31:0] position;
    start_test("read_write_same_group");
    position = 32'h0000_2001;
    send_sync(position);
    expect_skip();
    cycles(2);
    for (int round = 0; round < 6; round++) begin
      rd_stop = 1'b1;
      for (int i = 0; i < 3; i++) begin
        send_word(position, 1);
        position += 1;
      end
      rd_stop = 1'b0;
      for (int i = 0; i < 13; i++) begin
        send_word(position, 1);
        position += 1;
      end
      send_word(position, 3);
      position += 3;
      cycles(round);
    end
    expect_range(32'h0000_2001, position - 32'h0000_2001);
    end_test(0, 0);
  endtask

  task automatic test_enable();
    start_test("enable_low");
    cfg_enable = 1'b0;
    cycles(3);
    if (tcp_rx_ready) begin
      error("tcp_rx_ready high with the decapsulation disabled");
    end
    cfg_enable = 1'b1;
    send_range(32'h0000_0042, 16);
    expect_skip();
    expect_range(32'h0000_0042, 16);
    end_test(0, 0);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    edge_count = 0;
    test_in_order();
    test_back_to_back();
    test_out_of_order();
    test_hole_timeout();
    test_fill_at_timeout();
    test_beyond_window();
    test_beyond_window_wait();
    test_table_full();
    test_table_full_wait();
    test_table_full_early_word();
    test_loss_ahead();
    test_loss_at_d();
    test_sync_held();
    test_sync_waits();
    test_sync_after_burst();
    test_drops();
    test_wrap();
    test_backpressure();
    test_random(1);
    test_random(2);
    test_random(3);
    test_read_write_conflict();
    test_enable();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog expired in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
