`timescale 1ns/1ps

module latency_tb;

  import fcip_pkg::*;

  localparam int FRAMES_PER_CASE = 3;
  localparam int CASES = 64;
  localparam int FRAME_LIMIT = CASES * FRAMES_PER_CASE;
  localparam int FRAME_BYTES_MAX = 128;
  localparam int CASE_CYCLES_MAX = 2000;
  localparam int DRAIN_CYCLES = 800;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [31:0] CTRL_DEC_EN = 32'h0000_0002;

  // clocks

  logic core_clk = 0;
  logic fc_rxclk0 = 0;
  logic fc_rxclk1 = 0;
  logic fc_txclk = 0;

  always #6.6665 core_clk = ~core_clk;
  always #9.4115 fc_rxclk0 = ~fc_rxclk0;
  always #9.4120 fc_rxclk1 = ~fc_rxclk1;
  always #9.4110 fc_txclk = ~fc_txclk;

  // device

  logic        core_rst_n = 0;
  logic        axi_rst_n = 0;
  logic        fc_rx0_rst_n = 0;
  logic        fc_rx1_rst_n = 0;
  logic        fc_tx_rst_n = 0;
  logic        ctl_phase;
  logic        fc_tx0_clk;
  logic [15:0] fc_tx0_data;
  logic [1:0]  fc_tx0_dlm;
  logic        fc_tx1_clk;
  logic [15:0] fc_tx1_data;
  logic [1:0]  fc_tx1_dlm;
  logic        tcp_tx_valid;
  logic [63:0] tcp_tx_data;
  logic [7:0]  tcp_tx_keep;
  logic        tcp_rx_valid = 0;
  logic        tcp_rx_ready;
  logic [63:0] tcp_rx_data = '0;
  logic [7:0]  tcp_rx_keep = '0;
  logic [31:0] tcp_rx_seq = '0;
  logic        tcp_rx_lost = 0;
  logic        axi_awvalid = 0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [10:0] scan_out;

  fcip dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .fc_rxclk0(fc_rxclk0),
    .fc_rxclk1(fc_rxclk1),
    .fc_rx0_rst_n(fc_rx0_rst_n),
    .fc_rx1_rst_n(fc_rx1_rst_n),
    .fc_txclk(fc_txclk),
    .fc_tx_rst_n(fc_tx_rst_n),
    .ctl_phase(ctl_phase),
    .fc_rx0_data(16'd0),
    .fc_rx0_dlm(2'd0),
    .fc_rx1_data(16'd0),
    .fc_rx1_dlm(2'd0),
    .fc_tx0_clk(fc_tx0_clk),
    .fc_tx0_data(fc_tx0_data),
    .fc_tx0_dlm(fc_tx0_dlm),
    .fc_tx1_clk(fc_tx1_clk),
    .fc_tx1_data(fc_tx1_data),
    .fc_tx1_dlm(fc_tx1_dlm),
    .tcp_tx_valid(tcp_tx_valid),
    .tcp_tx_ready(1'b1),
    .tcp_tx_data(tcp_tx_data),
    .tcp_tx_keep(tcp_tx_keep),
    .tcp_rx_valid(tcp_rx_valid),
    .tcp_rx_ready(tcp_rx_ready),
    .tcp_rx_data(tcp_rx_data),
    .tcp_rx_keep(tcp_rx_keep),
    .tcp_rx_seq(tcp_rx_seq),
    .tcp_rx_lost(tcp_rx_lost),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(11'd0),
    .scan_out(scan_out)
  );

  // expected frames and measured edges

  logic [7:0] frame_data [FRAME_LIMIT][FRAME_BYTES_MAX];
  int         frame_length [FRAME_LIMIT];
  longint     handshake_edge [FRAME_LIMIT][FRAME_BYTES_MAX];
  longint     stored_edge [FRAME_LIMIT][FRAME_BYTES_MAX];
  int         frames_built = 0;

  // stream of the case being sent, with the frame byte that each stream byte carries
  logic [7:0] stream_data [$];
  int         stream_frame [$];
  int         stream_index [$];

  longint edge_count = 0;
  int     handshakes = 0;
  int     word_first = 0;
  int     word_bytes = 0;
  int     stored_frame = -1;
  logic [8:0] stored_base_row;
  int     monitor_errors = 0;
  int     limit = 6;

  function automatic int keep_count(input logic [7:0] keep);
    int count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[lane]) count++;
    end
    return count;
  endfunction

  // handshakes and egress writes, sampled as the registers see them
  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;

    if (tcp_rx_valid && tcp_rx_ready) begin
      handshakes <= handshakes + 1;
      for (int lane = 0; lane < word_bytes; lane++) begin
        if (stream_frame[word_first + lane] >= 0) begin
          handshake_edge[stream_frame[word_first + lane]][stream_index[word_first + lane]] = edge_count + 1;
        end
      end
    end

    if (dut.u_decap.u_egress.wr_valid) begin
      if (dut.u_decap.u_egress.wr_first) begin
        stored_frame = stored_frame + 1;
        stored_base_row = dut.u_decap.u_egress.wr_row;
      end
      for (int lane = 0; lane < 16; lane++) begin
        if (dut.u_decap.u_egress.wr_mask[lane]) begin
          store_byte(dut.u_decap.u_egress.wr_row + 9'(lane / 8), lane % 8,
                     dut.u_decap.u_egress.wr_data[8*lane +: 8], edge_count + 1);
        end
      end
    end
  end

  task automatic store_byte(input logic [8:0] row, input int lane, input logic [7:0] value, input longint at);
    int index;
    index = int'(9'(row - stored_base_row)) * 8 + lane;
    if (stored_frame < 0 || stored_frame >= frames_built) begin
      $display("ERROR edge %0d: byte 0x%02x stored outside any frame", at, value);
      monitor_errors++;
    end else if (index >= frame_length[stored_frame]) begin
      $display("ERROR edge %0d: frame %0d byte %0d stored beyond its length", at, stored_frame, index);
      monitor_errors++;
    end else if (frame_data[stored_frame][index] !== value) begin
      $display("ERROR edge %0d: frame %0d byte %0d is 0x%02x, expected 0x%02x", at, stored_frame, index,
               value, frame_data[stored_frame][index]);
      monitor_errors++;
    end else if (stored_edge[stored_frame][index] >= 0) begin
      $display("ERROR edge %0d: frame %0d byte %0d stored twice", at, stored_frame, index);
      monitor_errors++;
    end else begin
      stored_edge[stored_frame][index] = at;
    end
  endtask

  // frame building

  function automatic bit unique_bytes(input int frame);
    bit seen [256];
    for (int k = 0; k < frame_length[frame]; k++) begin
      if (seen[frame_data[frame][k]]) return 0;
      seen[frame_data[frame][k]] = 1;
    end
    return 1;
  endfunction

  // sof word, fc header and payload as one counter, crc over the mid words before it, eof word
  function automatic void build_frame(input int frame, input int words);
    logic [31:0] crc;
    int crc_at;
    frame_length[frame] = words * 4;
    crc_at = (words - 2) * 4;
    for (int salt = 0; salt < 256; salt++) begin
      for (int k = 0; k < crc_at; k++) begin
        frame_data[frame][k] = 8'(frame * 97 + salt + k);
      end
      for (int k = crc_at + 4; k < words * 4; k++) begin
        frame_data[frame][k] = 8'(frame * 97 + salt + k);
      end
      crc = CRC_INIT;
      for (int k = 4; k < crc_at; k++) begin
        crc = crc32_byte(crc, frame_data[frame][k]);
      end
      crc = ~crc;
      for (int k = 0; k < 4; k++) begin
        frame_data[frame][crc_at + k] = crc[8*k +: 8];
      end
      if (unique_bytes(frame)) return;
    end
    $fatal(1, "no frame with unique bytes for frame %0d", frame);
  endfunction

  task automatic append(input logic [7:0] value, input int frame, input int index);
    stream_data.push_back(value);
    stream_frame.push_back(frame);
    stream_index.push_back(index);
  endtask

  task automatic append_header(input int frame_words);
    logic [15:0] flags_length;
    flags_length = 16'(HEADER_BYTES / 4 + frame_words);
    for (int k = 0; k < 2; k++) begin
      append(HEADER_PROTOCOL, -1, 0);
      append(HEADER_VERSION, -1, 0);
      append(~HEADER_PROTOCOL, -1, 0);
      append(~HEADER_VERSION, -1, 0);
    end
    append(8'h00, -1, 0);
    append(8'h00, -1, 0);
    append(8'hff, -1, 0);
    append(8'hff, -1, 0);
    append(flags_length[15:8], -1, 0);
    append(flags_length[7:0], -1, 0);
    append(~flags_length[15:8], -1, 0);
    append(~flags_length[7:0], -1, 0);
    repeat (12) append(8'h00, -1, 0);
  endtask

  // transfers, driven between edges

  task automatic send(input logic lost, input logic [7:0] keep, input logic [31:0] seq,
                      input logic [63:0] data, input int first);
    int start;
    tcp_rx_valid = 1;
    tcp_rx_lost = lost;
    tcp_rx_keep = keep;
    tcp_rx_seq = seq;
    tcp_rx_data = data;
    word_first = first;
    word_bytes = lost ? 0 : keep_count(keep);
    start = handshakes;
    do @(negedge core_clk); while (handshakes == start);
    tcp_rx_valid = 0;
    tcp_rx_lost = 0;
    tcp_rx_keep = '0;
    tcp_rx_data = '0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    @(negedge core_clk);
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1;
    while (!(address_done && data_done)) begin
      @(negedge core_clk);
      if (ctl_phase) begin
        if (axi_awvalid && axi_awready) address_done = 1;
        if (axi_wvalid && axi_wready) data_done = 1;
        @(posedge core_clk);
        #1;
        if (address_done) axi_awvalid = 0;
        if (data_done) axi_wvalid = 0;
      end
    end
    forever begin
      @(negedge core_clk);
      if (ctl_phase && axi_bvalid) break;
    end
    @(posedge core_clk);
    #1;
    axi_bready = 0;
    if (axi_bresp != 2'd0) begin
      $display("ERROR: write of 0x%03x answered %0d", address, axi_bresp);
      monitor_errors++;
    end
  endtask

  // one case: a synchronise transfer, then frames whose sof byte sits at frame_offset modulo 8

  int case_best [CASES];
  int case_worst [CASES];
  int case_bytes [CASES];
  bit case_failed [CASES];

  task automatic run_case(input int number, input int word_offset, input int frame_offset, input logic [31:0] base);
    logic [31:0] start_seq;
    int pad;
    int first_frame;
    int words;
    logic [63:0] data;
    logic [7:0] keep;
    int count;
    int waited;
    int sizes [FRAMES_PER_CASE] = '{15, 9, 21};

    start_seq = base + 32'(word_offset);
    stream_data.delete();
    stream_frame.delete();
    stream_index.delete();

    pad = (frame_offset - word_offset - HEADER_BYTES) & 7;
    repeat (pad) append(8'h00, -1, 0);
    first_frame = frames_built;
    for (int f = 0; f < FRAMES_PER_CASE; f++) begin
      build_frame(frames_built, sizes[f]);
      for (int k = 0; k < frame_length[frames_built]; k++) begin
        handshake_edge[frames_built][k] = -1;
        stored_edge[frames_built][k] = -1;
      end
      append_header(sizes[f]);
      for (int k = 0; k < frame_length[frames_built]; k++) begin
        append(frame_data[frames_built][k], frames_built, k);
      end
      frames_built++;
    end

    @(negedge core_clk);
    send(1'b1, 8'h00, start_seq, 64'd0, 0);
    words = (stream_data.size() + 7) / 8;
    for (int w = 0; w < words; w++) begin
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (w * 8 + lane < stream_data.size()) begin
          data[8*lane +: 8] = stream_data[w * 8 + lane];
          keep[lane] = 1'b1;
        end
      end
      send(1'b0, keep, start_seq + 32'(w * 8), data, w * 8);
    end

    // wait for the last byte, then let the fc side drain the egress buffer
    waited = 0;
    while (stored_edge[frames_built - 1][frame_length[frames_built - 1] - 1] < 0 && waited < CASE_CYCLES_MAX) begin
      @(negedge core_clk);
      waited++;
    end

    case_best[number] = 1 << 30;
    case_worst[number] = -1;
    count = 0;
    for (int f = first_frame; f < frames_built; f++) begin
      for (int k = 0; k < frame_length[f]; k++) begin
        if (stored_edge[f][k] < 0) begin
          if (!case_failed[number]) begin
            $display("ERROR case seq %0d frame %0d: frame %0d byte %0d never stored", word_offset, frame_offset, f, k);
          end
          case_failed[number] = 1;
        end else begin
          count++;
          if (stored_edge[f][k] - handshake_edge[f][k] < longint'(case_best[number])) begin
            case_best[number] = int'(stored_edge[f][k] - handshake_edge[f][k]);
          end
          if (stored_edge[f][k] - handshake_edge[f][k] > longint'(case_worst[number])) begin
            case_worst[number] = int'(stored_edge[f][k] - handshake_edge[f][k]);
          end
          if (stored_edge[f][k] - handshake_edge[f][k] > longint'(limit)) begin
            if (!case_failed[number]) begin
              $display("ERROR case seq %0d frame %0d: frame %0d byte %0d stored at edge %0d", word_offset,
                       frame_offset, f, k, stored_edge[f][k] - handshake_edge[f][k]);
            end
            case_failed[number] = 1;
          end
        end
      end
    end
    case_bytes[number] = count;

    repeat (DRAIN_CYCLES) @(negedge core_clk);
  endtask

  initial begin
    int passed = 0;
    int failed = 0;
    int number;

    void'($value$plusargs("limit=%d", limit));

    // resets held for 20 core cycles, over 200 ns at every clock
    repeat (20) @(negedge core_clk);
    axi_rst_n = 1;
    fc_tx_rst_n = 1;
    fc_rx0_rst_n = 1;
    fc_rx1_rst_n = 1;
    core_rst_n = 1;
    repeat (20) @(negedge core_clk);

    axi_write(ADDR_CTRL, CTRL_DEC_EN);
    repeat (10) @(negedge core_clk);

    // the sequence numbers cross 2^32 in the last case
    for (int word_offset = 0; word_offset < 8; word_offset++) begin
      for (int frame_offset = 0; frame_offset < 8; frame_offset++) begin
        number = word_offset * 8 + frame_offset;
        run_case(number, word_offset, frame_offset, 32'hffff_ff00 - 32'h0010_0000 * 32'(63 - number));
      end
    end

    $display("seq  frame  bytes  earliest edge  latest edge");
    for (int n = 0; n < CASES; n++) begin
      $display("%3d  %5d  %5d  %13d  %11d%s", n / 8, n % 8, case_bytes[n], case_best[n], case_worst[n],
               case_failed[n] ? "  FAIL" : "");
      if (case_failed[n] || monitor_errors != 0) failed++;
      else passed++;
    end
    if (monitor_errors != 0) $display("ERROR: %0d egress writes did not match the frames", monitor_errors);
    $display("limit: stored at edge %0d or earlier", limit);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(failed != 0 ? 1 : 0);
  end

  // a stuck stream ends the run
  initial begin
    repeat (200000) @(posedge core_clk);
    $display("ERROR: timeout at edge %0d with %0d of %0d frames built", edge_count, stored_frame + 1, frames_built);
    $display("0 passed, 1 failed");
    $fatal(1, "timeout");
  end

endmodule
