`timescale 1ns/1ps

module infra_tb;

  import fcip_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %t ns: %s", $time, what);
    end
  endtask

  // clocks
  real core_half = 6.6665;
  real rx0_half = 9.4115;
  real rx1_half = 9.4115;
  real tx_half = 9.4115;
  real fifo_wr_half = 5.0;
  real fifo_rd_half = 7.0;

  logic core_clk = 1'b0;
  logic fc_rxclk0 = 1'b0;
  logic fc_rxclk1 = 1'b0;
  logic fc_txclk = 1'b0;
  logic fifo_wr_clk = 1'b0;
  logic fifo_rd_clk = 1'b0;

  always #(core_half) core_clk = ~core_clk;
  initial #3.1 forever #(rx0_half) fc_rxclk0 = ~fc_rxclk0;
  initial #5.3 forever #(rx1_half) fc_rxclk1 = ~fc_rxclk1;
  initial #1.7 forever #(tx_half) fc_txclk = ~fc_txclk;
  always #(fifo_wr_half) fifo_wr_clk = ~fifo_wr_clk;
  initial #2.9 forever #(fifo_rd_half) fifo_rd_clk = ~fifo_rd_clk;

  // clock and reset unit
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic fc_rx0_rst_n = 1'b0;
  logic fc_rx1_rst_n = 1'b0;
  logic fc_tx_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic ctl_clk;
  logic ctl_phase;
  logic core_reset_n;
  logic control_reset_n;
  logic rx0_core_reset_n;
  logic rx0_lane_reset_n;
  logic rx1_core_reset_n;
  logic rx1_lane_reset_n;
  logic tx_lane_reset_n;
  logic tx_core_reset_n;
  logic tx_frame_reset_n;

  fcip_clk_rst u_clk_rst (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .fc_rxclk0(fc_rxclk0),
    .fc_rx0_rst_n(fc_rx0_rst_n),
    .fc_rxclk1(fc_rxclk1),
    .fc_rx1_rst_n(fc_rx1_rst_n),
    .fc_txclk(fc_txclk),
    .fc_tx_rst_n(fc_tx_rst_n),
    .test_mode(test_mode),
    .ctl_clk(ctl_clk),
    .ctl_phase(ctl_phase),
    .core_reset_n(core_reset_n),
    .control_reset_n(control_reset_n),
    .rx0_core_reset_n(rx0_core_reset_n),
    .rx0_lane_reset_n(rx0_lane_reset_n),
    .rx1_core_reset_n(rx1_core_reset_n),
    .rx1_lane_reset_n(rx1_lane_reset_n),
    .tx_lane_reset_n(tx_lane_reset_n),
    .tx_core_reset_n(tx_core_reset_n),
    .tx_frame_reset_n(tx_frame_reset_n)
  );

  // control registers
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        status_synced = 1'b0;
  logic        status_locked = 1'b0;
  logic [7:0]  counter_event = '0;
  logic        cfg_encap_enable;
  logic        cfg_decap_enable;
  logic        cfg_timestamp_enable;
  logic [23:0] cfg_hole_timeout;
  logic [63:0] timestamp;

  fcip_regs u_regs (
    .ctl_clk(ctl_clk),
    .ctl_rst_n(control_reset_n),
    .core_clk(core_clk),
    .ctl_phase(ctl_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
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
    .status_synced(status_synced),
    .status_locked(status_locked),
    .event_enc_crc_error(counter_event[0]),
    .event_enc_drop(counter_event[1]),
    .event_lane_error(counter_event[2]),
    .event_dec_crc_error(counter_event[3]),
    .event_dec_header_error(counter_event[4]),
    .event_dec_cut(counter_event[5]),
    .event_reo_skip(counter_event[6]),
    .event_reo_drop(counter_event[7]),
    .cfg_encap_enable(cfg_encap_enable),
    .cfg_decap_enable(cfg_decap_enable),
    .cfg_timestamp_enable(cfg_timestamp_enable),
    .cfg_hole_timeout(cfg_hole_timeout),
    .timestamp(timestamp)
  );

  // receive lane 0
  logic [15:0] fc_rx0_data = '0;
  logic [1:0]  fc_rx0_dlm = '0;
  logic        rx0_valid;
  logic [1:0]  rx0_dlm;
  logic [15:0] rx0_data;
  logic        rx0_pop = 1'b0;
  logic        rx0_flush;

  fcip_rx_lane u_rx_lane0 (
    .fc_rxclk(fc_rxclk0),
    .lane_rst_n(rx0_lane_reset_n),
    .fc_rx_data(fc_rx0_data),
    .fc_rx_dlm(fc_rx0_dlm),
    .core_clk(core_clk),
    .core_rst_n(rx0_core_reset_n),
    .rx_valid(rx0_valid),
    .rx_dlm(rx0_dlm),
    .rx_data(rx0_data),
    .rx_pop(rx0_pop),
    .rx_flush(rx0_flush)
  );

  // transmit lane
  logic        txf_push = 1'b0;
  logic [1:0]  txf_dlm = '0;
  logic [31:0] txf_data = '0;
  logic        txf_full;
  logic        txf_flush;
  logic        fc_tx0_clk;
  logic [15:0] fc_tx0_data;
  logic [1:0]  fc_tx0_dlm;
  logic        fc_tx1_clk;
  logic [15:0] fc_tx1_data;
  logic [1:0]  fc_tx1_dlm;

  fcip_tx_lane u_tx_lane (
    .core_clk(core_clk),
    .core_rst_n(tx_core_reset_n),
    .txf_push(txf_push),
    .txf_dlm(txf_dlm),
    .txf_data(txf_data),
    .txf_full(txf_full),
    .txf_flush(txf_flush),
    .fc_txclk(fc_txclk),
    .lane_rst_n(tx_lane_reset_n),
    .frame_rst_n(tx_frame_reset_n),
    .fc_tx0_clk(fc_tx0_clk),
    .fc_tx0_data(fc_tx0_data),
    .fc_tx0_dlm(fc_tx0_dlm),
    .fc_tx1_clk(fc_tx1_clk),
    .fc_tx1_data(fc_tx1_data),
    .fc_tx1_dlm(fc_tx1_dlm)
  );

  // async fifo with the reset order of the lanes: read side first, write side behind it
  logic        fifo_wr_raw_n = 1'b0;
  logic        fifo_rd_raw_n = 1'b0;
  logic        fifo_rd_from_wr_n;
  logic        fifo_rd_from_rd_n;
  logic        fifo_rd_rst_n;
  logic        fifo_wr_rst_n;
  logic        fifo_push = 1'b0;
  logic [15:0] fifo_wr_data;
  logic        fifo_full;
  logic        fifo_pop = 1'b0;
  logic        fifo_valid;
  logic [15:0] fifo_rd_data;

  fcip_reset_sync u_fifo_rd_from_wr (
    .clk(fifo_rd_clk),
    .raw_rst_n(fifo_wr_raw_n),
    .test_mode(1'b0),
    .rst_n(fifo_rd_from_wr_n)
  );

  fcip_reset_sync u_fifo_rd_from_rd (
    .clk(fifo_rd_clk),
    .raw_rst_n(fifo_rd_raw_n),
    .test_mode(1'b0),
    .rst_n(fifo_rd_from_rd_n)
  );

  assign fifo_rd_rst_n = fifo_rd_from_wr_n & fifo_rd_from_rd_n;

  fcip_reset_sync u_fifo_wr_reset (
    .clk(fifo_wr_clk),
    .raw_rst_n(fifo_rd_rst_n),
    .test_mode(1'b0),
    .rst_n(fifo_wr_rst_n)
  );

  fcip_async_fifo #(
    .WIDTH(16),
    .DEPTH(8)
  ) u_fifo (
    .wr_clk(fifo_wr_clk),
    .wr_rst_n(fifo_wr_rst_n),
    .wr_push(fifo_push),
    .wr_data(fifo_wr_data),
    .wr_full(fifo_full),
    .rd_clk(fifo_rd_clk),
    .rd_rst_n(fifo_rd_rst_n),
    .rd_pop(fifo_pop),
    .rd_valid(fifo_valid),
    .rd_data(fifo_rd_data)
  );

  // fifo traffic and scoreboard
  int unsigned fifo_push_percent = 50;
  int unsigned fifo_pop_percent = 50;
  bit          fifo_traffic = 1'b0;
  logic [15:0] fifo_pushed = '0;
  logic [15:0] fifo_first_after_flush = '0;
  logic [15:0] fifo_expected = '0;
  bit          fifo_flushed = 1'b1;
  int          fifo_words = 0;
  int          fifo_errors = 0;

  assign fifo_wr_data = fifo_pushed;

  always @(posedge fifo_wr_clk) begin
    if (!fifo_wr_rst_n) begin
      fifo_first_after_flush <= fifo_pushed;
    end else if (fifo_push && !fifo_full) begin
      fifo_pushed <= fifo_pushed + 16'd1;
    end
    fifo_push <= fifo_traffic && ($urandom_range(99) < fifo_push_percent);
  end

  always @(posedge fifo_rd_clk) begin
    if (!fifo_rd_rst_n) begin
      fifo_flushed <= 1'b1;
    end else if (fifo_pop && fifo_valid) begin
      if (fifo_flushed ? fifo_rd_data != fifo_first_after_flush : fifo_rd_data != fifo_expected) begin
        fifo_errors++;
        if (fifo_errors < 5) begin
          $display("FAIL %t ns: fifo read %h, expected %h", $time, fifo_rd_data,
                   fifo_flushed ? fifo_first_after_flush : fifo_expected);
        end
      end
      fifo_expected <= fifo_rd_data + 16'd1;
      fifo_flushed <= 1'b0;
      fifo_words++;
    end
    fifo_pop <= $urandom_range(99) < fifo_pop_percent;
  end

  // transmit frame source, acting as the egress read side
  int          tx_frames_pushed = 0;
  int          tx_next_frame = 1;
  bit          tx_source_enable = 1'b0;
  int          tx_word_index = 0;
  int          tx_gap = 0;

  function automatic int frame_length(input int frame);
    return 9 + (frame * 7) % 40;
  endfunction

  function automatic logic [33:0] frame_word(input int frame, input int index);
    if (index == 0) begin
      return {DLM_SOF, 16'h5eed, 16'(frame)};
    end else if (index == frame_length(frame) - 1) begin
      return {DLM_EOF, 32'h7575_9595 ^ 32'(frame)};
    end else begin
      return {DLM_MID, 16'(frame), 16'(index)};
    end
  endfunction

  always @(posedge core_clk) begin : tx_source
    bit accepted;
    bit last;
    accepted = txf_push && !txf_full;
    last = tx_word_index == frame_length(tx_next_frame) - 1;
    if (txf_flush) begin
      txf_push <= 1'b0;
      if (tx_word_index != 0) begin
        tx_next_frame <= tx_next_frame + 1;
        tx_word_index <= 0;
      end
    end else if (accepted && last) begin
      txf_push <= 1'b0;
      tx_word_index <= 0;
      tx_next_frame <= tx_next_frame + 1;
      tx_frames_pushed <= tx_frames_pushed + 1;
      tx_gap <= $urandom_range(30);
    end else if (accepted) begin
      tx_word_index <= tx_word_index + 1;
    end else if (!txf_push) begin
      if (tx_gap != 0) begin
        tx_gap <= tx_gap - 1;
      end else if (tx_source_enable) begin
        txf_push <= 1'b1;
      end
    end
  end

  always_comb begin
    {txf_dlm, txf_data} = frame_word(tx_next_frame, tx_word_index);
  end

  // transmit monitor, sampling on the forwarded clock
  logic [31:0] fc_word;
  int          tx_idle_run = 100;
  bit          tx_in_frame = 1'b0;
  int          tx_frame_id = 0;
  int          tx_frame_index = 0;
  int          tx_last_frame = 0;
  int          tx_frames_good = 0;
  int          tx_frames_cut = 0;
  int          tx_gap_errors = 0;
  int          tx_word_errors = 0;
  int          tx_underruns = 0;
  int          tx_lane_mismatch = 0;
  int          tx_clock_errors = 0;

  assign fc_word = {fc_tx1_data[7:0], fc_tx1_data[15:8], fc_tx0_data[7:0], fc_tx0_data[15:8]};

  always @(posedge fc_tx0_clk) begin
    if (fc_tx1_clk !== 1'b1 || fc_txclk !== 1'b0) begin
      tx_clock_errors++;
    end
    if (fc_tx0_dlm != fc_tx1_dlm) begin
      tx_lane_mismatch++;
    end
    if (!tx_frame_reset_n) begin
      tx_in_frame <= 1'b0;
      tx_idle_run <= 100;
    end else begin
      case (fc_tx0_dlm)
        DLM_IDLE: begin
          if (fc_word != 0) begin
            tx_word_errors++;
          end
          if (tx_in_frame) begin
            tx_underruns++;
          end
          tx_idle_run <= tx_idle_run + 1;
        end
        DLM_SOF: begin
          if (tx_idle_run < 6) begin
            tx_gap_errors++;
            $display("FAIL %t ns: %0d idle words before sof", $time, tx_idle_run);
          end
          if (tx_in_frame || fc_word[31:16] != 16'h5eed || 32'(fc_word[15:0]) <= tx_last_frame) begin
            tx_word_errors++;
            $display("FAIL %t ns: sof word %h after frame %0d", $time, fc_word, tx_last_frame);
          end
          tx_in_frame <= 1'b1;
          tx_frame_id <= 32'(fc_word[15:0]);
          tx_last_frame <= 32'(fc_word[15:0]);
          tx_frame_index <= 1;
          tx_idle_run <= 0;
        end
        DLM_MID: begin
          if (!tx_in_frame || {DLM_MID, fc_word} != frame_word(tx_frame_id, tx_frame_index)) begin
            tx_word_errors++;
            $display("FAIL %t ns: mid word %h in frame %0d at %0d", $time, fc_word, tx_frame_id, tx_frame_index);
          end
          tx_frame_index <= tx_frame_index + 1;
        end
        default: begin
          if (fc_word == 32'hb6b6_4949) begin
            tx_frames_cut++;
          end else if (tx_in_frame && {DLM_EOF, fc_word} == frame_word(tx_frame_id, tx_frame_index)) begin
            tx_frames_good++;
          end else begin
            tx_word_errors++;
            $display("FAIL %t ns: eof word %h in frame %0d at %0d", $time, fc_word, tx_frame_id, tx_frame_index);
          end
          if (!tx_in_frame) begin
            tx_word_errors++;
          end
          tx_in_frame <= 1'b0;
          tx_idle_run <= 0;
        end
      endcase
    end
  end

  // ctl_clk edge monitor
  // every ctl_clk rise must come with a core_clk rise, and in functional mode after a cycle with ctl_phase
  // high and never once the control reset has been held for a whole core_clk cycle
  realtime    core_fall_time = 0.0;
  logic [1:0] phase_history = '0;
  logic [1:0] reset_history = '0;
  logic [1:0] functional_history = '0;
  int         ctl_rises = 0;
  int         ctl_rise_errors = 0;
  int         ctl_reset_errors = 0;
  int         control_held_cycles = 0;

  always @(negedge core_clk) begin
    core_fall_time = $realtime;
    phase_history = {phase_history[0], ctl_phase};
    reset_history = {reset_history[0], control_reset_n};
    functional_history = {functional_history[0], !test_mode};
    if (reset_history == 2'b00 && functional_history == 2'b11) control_held_cycles++;
  end

  always @(posedge ctl_clk) begin
    string fault;
    fault = "";
    ctl_rises++;
    if (core_clk !== 1'b1 || $realtime - core_fall_time < core_half - 0.002
        || $realtime - core_fall_time > core_half + 0.002) begin
      ctl_rise_errors++;
      fault = "off a core_clk rising edge";
    end else if (!test_mode && functional_history == 2'b11) begin
      if (phase_history[0] !== 1'b1) begin
        ctl_rise_errors++;
        fault = "after a cycle with ctl_phase low";
      end
      if (reset_history[1] !== 1'b1) begin
        ctl_reset_errors++;
        fault = "with the control reset held";
      end
    end
    if (fault != "" && ctl_rise_errors + ctl_reset_errors < 5) $display("FAIL %t ns: ctl_clk rises %s", $time, fault);
  end

  // axi4-lite master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    address_done = 1'b0;
    data_done = 1'b0;
    @(posedge ctl_clk);
    #1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = order != 2;
    axi_wvalid = order != 1;
    while (!(address_done && data_done)) begin
      @(negedge ctl_clk);
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      @(posedge ctl_clk);
      #1;
      if (address_fire) begin
        axi_awvalid = 1'b0;
        address_done = 1'b1;
        axi_wvalid = !data_done && !data_fire;
      end
      if (data_fire) begin
        axi_wvalid = 1'b0;
        data_done = 1'b1;
        axi_awvalid = !address_done;
      end
    end
    axi_bready = 1'b1;
    do @(negedge ctl_clk); while (!axi_bvalid);
    response = axi_bresp;
    @(posedge ctl_clk);
    #1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge ctl_clk);
    #1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(negedge ctl_clk); while (!axi_arready);
    @(posedge ctl_clk);
    #1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do @(negedge ctl_clk); while (!axi_rvalid);
    data = axi_rdata;
    response = axi_rresp;
    @(posedge ctl_clk);
    #1;
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] expected_response,
                             input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(data == value && response == expected_response,
          $sformatf("%s: read %03h gave %h/%0d, expected %h/%0d", what, address, data, response, value, expected_response));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int order, input logic [1:0] expected_response, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, order, response);
    check(response == expected_response, $sformatf("%s: write %03h answered %0d", what, address, response));
  endtask

  task automatic pulse_event(input int index, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge core_clk);
      #1;
      counter_event[index] = 1'b1;
      @(posedge core_clk);
      #1;
      counter_event[index] = 1'b0;
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  // reset synchronisers and clocks
  task automatic test_resets();
    int ctl_edges;
    bit ordered;
    $display("reset synchronisers and ctl_clk");
    wait_core(20);

    @(posedge core_clk);
    #2;
    core_rst_n = 1'b0;
    #0.5;
    check(core_reset_n && rx0_core_reset_n && tx_core_reset_n, "core reset assertion waits for a clock edge");
    @(posedge core_clk);
    #0.5;
    check(core_reset_n, "core reset asserted after one edge only");
    @(posedge core_clk);
    #0.5;
    check(!core_reset_n && !rx0_core_reset_n && !rx1_core_reset_n, "core reset asserted on the second edge");
    check(rx0_lane_reset_n && rx1_lane_reset_n, "receive lane side follows its core side");
    check(control_reset_n, "core reset leaves the control domain alone");
    ordered = 1'b1;
    while (tx_lane_reset_n) begin
      @(posedge fc_txclk);
      #0.5;
      if (!tx_core_reset_n) ordered = 1'b0;
    end
    check(ordered, "transmit read side enters reset before the core side");
    ctl_edges = 0;
    fork
      begin
        #200;
      end
      begin
        forever begin
          @(posedge ctl_clk);
          ctl_edges++;
        end
      end
    join_any
    disable fork;
    check(ctl_edges >= 7, $sformatf("ctl_clk runs through a core reset (%0d edges)", ctl_edges));
    check(!tx_core_reset_n && !rx0_lane_reset_n && !rx1_lane_reset_n && txf_flush && rx0_flush,
          "every lane fifo side in reset within 200 ns");
    core_rst_n = 1'b1;
    wait_core(2);
    check(core_reset_n && !tx_core_reset_n, "core side of the transmit fifo is released last");
    #200;
    check(core_reset_n && tx_core_reset_n && tx_lane_reset_n && rx0_core_reset_n && rx0_lane_reset_n,
          "every side released within 200 ns");

    // ctl_phase marks the core_clk cycle that ends on a ctl_clk rising edge
    begin
      int phase_errors;
      logic ctl_before;
      logic phase_before;
      phase_errors = 0;
      for (int n = 0; n < 40; n++) begin
        @(negedge core_clk);
        ctl_before = ctl_clk;
        phase_before = ctl_phase;
        @(posedge core_clk);
        #1;
        if ((phase_before && !(ctl_clk && !ctl_before)) || (!phase_before && ctl_clk && !ctl_before)) begin
          phase_errors++;
        end
      end
      check(phase_errors == 0, "ctl_phase precedes every ctl_clk rising edge");
    end

    // the control reset stops ctl_clk
    axi_rst_n = 1'b0;
    wait_core(4);
    ctl_edges = 0;
    fork
      begin
        #200;
      end
      begin
        forever begin
          @(posedge ctl_clk);
          ctl_edges++;
        end
      end
    join_any
    disable fork;
    check(ctl_edges == 0 && !ctl_phase, "ctl_clk stops while axi_rst_n is asserted");
    check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid, "axi outputs idle in reset");
    axi_rst_n = 1'b1;

    // test mode holds every reset inactive and clocks ctl_clk from core_clk
    core_rst_n = 1'b0;
    fc_rx0_rst_n = 1'b0;
    fc_rx1_rst_n = 1'b0;
    fc_tx_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_core(10);
    #200;
    check(!core_reset_n && !control_reset_n && !tx_frame_reset_n && !tx_lane_reset_n && !tx_core_reset_n
          && !rx0_core_reset_n && !rx0_lane_reset_n && !rx1_core_reset_n && !rx1_lane_reset_n,
          "every reset asserted in functional mode");
    test_mode = 1'b1;
    #0.5;
    check(core_reset_n && control_reset_n && tx_frame_reset_n && tx_lane_reset_n && tx_core_reset_n
          && rx0_core_reset_n && rx0_lane_reset_n && rx1_core_reset_n && rx1_lane_reset_n,
          "test_mode holds every reset inactive");
    // the clock gate's latch takes test_mode only while core_clk is low, so ctl_clk follows core_clk
    // from the first falling edge, and the edge monitor sees that no pulse starts before it
    @(negedge core_clk);
    begin
      int clock_errors;
      clock_errors = 0;
      for (int n = 0; n < 20; n++) begin
        #1.3;
        if (ctl_clk !== core_clk) clock_errors++;
      end
      check(clock_errors == 0, "test_mode selects core_clk for ctl_clk");
    end
    test_mode = 1'b0;
    core_rst_n = 1'b1;
    fc_rx0_rst_n = 1'b1;
    fc_rx1_rst_n = 1'b1;
    fc_tx_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #300;
  endtask

  // control registers
  task automatic reset_control();
    axi_rst_n = 1'b0;
    #200;
    axi_rst_n = 1'b1;
    @(posedge control_reset_n);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] second;
    logic [1:0]  response;
    int          low_edges;
    $display("control registers");

    // ready after reset
    axi_rst_n = 1'b0;
    #200;
    check(!axi_awready && !axi_wready && !axi_arready, "ready low in reset");
    axi_rst_n = 1'b1;
    @(posedge control_reset_n);
    low_edges = 0;
    for (int n = 0; n < 6; n++) begin
      @(posedge ctl_clk);
      @(negedge ctl_clk);
      if (!axi_awready && !axi_wready && !axi_arready) low_edges++;
    end
    check(low_edges == 3 && axi_awready && axi_wready && axi_arready,
          $sformatf("ready rises on the fourth ctl_clk edge after reset (%0d low)", low_edges));

    // reset values
    expect_read(12'h000, 32'h4643_4950, 2'b00, "ID");
    expect_read(12'h003, 32'h4643_4950, 2'b00, "address bits 1:0 ignored");
    expect_read(12'h004, 32'h0, 2'b00, "CTRL reset");
    expect_read(12'h008, 32'h0001_24f8, 2'b00, "HOLE_TIMEOUT reset");
    expect_read(12'h00c, 32'h0, 2'b00, "STATUS reset");
    expect_read(12'h010, 32'h0, 2'b00, "TS_HI reset");
    expect_read(12'h014, 32'h0, 2'b00, "TS_LO reset");
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h020 + 12'(4 * i), 32'h0, 2'b00, "counter reset");
    end

    // unlisted addresses
    expect_read(12'h018, 32'h0, 2'b10, "unlisted 0x018");
    expect_read(12'h01c, 32'h0, 2'b10, "unlisted 0x01c");
    expect_read(12'h040, 32'h0, 2'b10, "unlisted 0x040");
    expect_read(12'hffc, 32'h0, 2'b10, "unlisted 0xffc");
    expect_write(12'h018, 32'hffff_ffff, 4'hf, 0, 2'b10, "unlisted write");
    expect_write(12'h404, 32'hffff_ffff, 4'hf, 0, 2'b10, "alias of CTRL above the map");
    expect_read(12'h004, 32'h0, 2'b00, "a write to an unlisted address changes nothing");
    expect_write(12'h000, 32'hffff_ffff, 4'hf, 0, 2'b00, "write to ID");
    expect_read(12'h000, 32'h4643_4950, 2'b00, "ID is read only");
    expect_write(12'h00c, 32'hffff_ffff, 4'hf, 0, 2'b00, "write to STATUS");
    expect_read(12'h00c, 32'h0, 2'b00, "STATUS is read only");

    // CTRL, strobes and the three orders of address and data
    expect_write(12'h004, 32'hffff_ffff, 4'he, 0, 2'b00, "CTRL without byte 0");
    expect_read(12'h004, 32'h0, 2'b00, "CTRL strobe");
    expect_write(12'h004, 32'hffff_ffff, 4'h1, 1, 2'b00, "CTRL address first");
    expect_read(12'h004, 32'h7, 2'b00, "CTRL fields");
    check(cfg_encap_enable && cfg_decap_enable && cfg_timestamp_enable, "CTRL outputs set");
    expect_write(12'h004, 32'h0000_0002, 4'hf, 2, 2'b00, "CTRL data first");
    expect_read(12'h004, 32'h2, 2'b00, "CTRL DEC_EN alone");
    check(!cfg_encap_enable && cfg_decap_enable && !cfg_timestamp_enable, "CTRL outputs follow");
    expect_write(12'h004, 32'h0000_0001, 4'hf, 0, 2'b00, "CTRL together");
    expect_read(12'h004, 32'h1, 2'b00, "CTRL ENC_EN alone");

    // HOLE_TIMEOUT
    expect_write(12'h008, 32'haabb_ccdd, 4'b0101, 0, 2'b00, "HOLE_TIMEOUT strobes");
    expect_read(12'h008, 32'h00bb_24dd, 2'b00, "HOLE_TIMEOUT merged bytes");
    check(cfg_hole_timeout == 24'hbb_24dd, "hole timeout output");
    expect_write(12'h008, 32'hffff_ffff, 4'hf, 0, 2'b00, "HOLE_TIMEOUT full");
    expect_read(12'h008, 32'h00ff_ffff, 2'b00, "HOLE_TIMEOUT is 24 bits");

    // STATUS
    status_synced = 1'b1;
    expect_read(12'h00c, 32'h1, 2'b00, "STATUS SYNCED");
    status_locked = 1'b1;
    expect_read(12'h00c, 32'h3, 2'b00, "STATUS LOCKED");
    status_synced = 1'b0;
    status_locked = 1'b0;

    // timestamp
    expect_write(12'h010, 32'h1234_5678, 4'hf, 0, 2'b00, "TS_HI");
    expect_read(12'h010, 32'h0, 2'b00, "TS_HI write is held aside");
    expect_write(12'h014, 32'hffff_fff0, 4'hf, 0, 2'b00, "TS_LO");
    expect_read(12'h010, 32'h1234_5678, 2'b00, "TS_LO loads the upper half");
    expect_read(12'h014, 32'hffff_fff0, 2'b00, "TS_LO loads the lower half");
    check(timestamp == 64'h1234_5678_ffff_fff0, "timestamp output");
    expect_write(12'h010, 32'h0000_00aa, 4'h1, 0, 2'b00, "TS_HI byte 0");
    expect_write(12'h014, 32'h0000_00f8, 4'h1, 0, 2'b00, "TS_LO byte 0");
    expect_read(12'h010, 32'h1234_56aa, 2'b00, "TS_HI strobes");
    expect_read(12'h014, 32'hffff_fff8, 2'b00, "TS_LO strobes");
    expect_write(12'h004, 32'h4, 4'h1, 0, 2'b00, "TS_EN");
    axi_read(12'h014, data, response);
    axi_read(12'h014, second, response);
    check(second - data >= 2 && second - data <= 8, $sformatf("timestamp counts ctl_clk cycles (%0d)", second - data));
    axi_read(12'h010, data, response);
    check(data == 32'h1234_56ab, "timestamp carries into TS_HI");
    expect_write(12'h010, 32'h0000_0000, 4'hf, 0, 2'b00, "TS_HI while counting");
    expect_write(12'h014, 32'h0000_1000, 4'hf, 0, 2'b00, "TS_LO while counting");
    axi_read(12'h014, data, response);
    axi_read(12'h010, second, response);
    check(data >= 32'h1000 && data < 32'h1010 && second == 0, $sformatf("load while counting goes on from it (%h)", data));
    expect_write(12'h004, 32'h0, 4'h1, 0, 2'b00, "TS_EN off");
    axi_read(12'h014, data, response);
    axi_read(12'h014, second, response);
    check(second == data, "timestamp holds with TS_EN off");

    // write and read of one register on one edge
    expect_write(12'h008, 32'h0000_0055, 4'hf, 0, 2'b00, "HOLE_TIMEOUT before");
    @(posedge ctl_clk);
    #1;
    axi_awaddr = 12'h008;
    axi_wdata = 32'h0000_0066;
    axi_wstrb = 4'hf;
    axi_araddr = 12'h008;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    @(negedge ctl_clk);
    check(axi_awready && axi_wready && axi_arready, "write and read accepted on one edge");
    @(posedge ctl_clk);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    axi_bready = 1'b1;
    do @(negedge ctl_clk); while (!axi_rvalid);
    check(axi_rdata == 32'h55, $sformatf("same-edge read returns the value before the write (%h)", axi_rdata));
    do @(negedge ctl_clk); while (!axi_bvalid);
    @(posedge ctl_clk);
    #1;
    axi_rready = 1'b0;
    axi_bready = 1'b0;
    expect_read(12'h008, 32'h66, 2'b00, "same-edge write done");

    // responses held until taken
    @(posedge ctl_clk);
    #1;
    axi_awaddr = 12'h018;
    axi_wdata = 32'h0;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do @(negedge ctl_clk); while (!axi_awready);
    @(posedge ctl_clk);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (5) @(posedge ctl_clk);
    @(negedge ctl_clk);
    check(axi_bvalid && axi_bresp == 2'b10, "write response held while bready is low");
    axi_bready = 1'b1;
    @(posedge ctl_clk);
    #1;
    axi_bready = 1'b0;
    @(negedge ctl_clk);
    check(!axi_bvalid, "write response taken");

    // counters
    for (int i = 0; i < 8; i++) begin
      pulse_event(i, i + 1);
    end
    for (int i = 0; i < 8; i++) begin
      expect_read(12'h020 + 12'(4 * i), 32'(i + 1), 2'b00, $sformatf("counter %0d", i));
    end
    expect_write(12'h020, 32'h0, 4'h0, 0, 2'b00, "counter clear without strobes");
    expect_read(12'h020, 32'h0, 2'b00, "counter cleared");
    expect_read(12'h024, 32'h2, 2'b00, "other counter kept");

    // two events in one ctl_clk cycle
    do begin
      @(posedge core_clk);
      #1;
    end while (ctl_phase);
    counter_event[2] = 1'b1;
    @(posedge core_clk);
    #1;
    check(ctl_phase, "second event in the same ctl_clk cycle");
    @(posedge core_clk);
    #1;
    counter_event[2] = 1'b0;
    expect_read(12'h028, 32'h5, 2'b00, "two events in one ctl_clk cycle both count");

    // event next to the core_clk cycle in which a write clears the counter
    for (int offset = 0; offset < 3; offset++) begin
      pulse_event(4, 3);
      @(posedge ctl_clk);
      #1;
      axi_awaddr = 12'h030;
      axi_wdata = 32'h0;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_bready = 1'b1;
      @(negedge ctl_clk);
      check(axi_awready && axi_wready && !axi_bvalid, "clearing write accepted");
      @(posedge ctl_clk);
      #1;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_araddr = 12'h030;
      axi_arvalid = 1'b1;
      axi_rready = 1'b1;
      // the write is done on the next ctl_clk edge, which ends the second core_clk cycle from here
      counter_event[4] = offset == 1;
      @(posedge core_clk);
      #1;
      counter_event[4] = offset == 0;
      @(posedge core_clk);
      #1;
      check(axi_bvalid && axi_rvalid, "clear answered, read accepted on the same edge");
      // a core_clk register is read on the ctl_clk edge that updates it, so either value may come back
      // counter 4 enters the first pass at 5 from the counter reads above, so its old value there is 8
      if (offset == 0) begin
        check(axi_rdata == 32'h8 || axi_rdata == 32'h1, $sformatf("read on the clearing edge (%h)", axi_rdata));
      end else if (offset == 1) begin
        check(axi_rdata == 32'h4 || axi_rdata == 32'h0, $sformatf("read on the clearing edge (%h)", axi_rdata));
      end else begin
        check(axi_rdata == 32'h3 || axi_rdata == 32'h0, $sformatf("read on the clearing edge (%h)", axi_rdata));
      end
      axi_arvalid = 1'b0;
      counter_event[4] = offset == 2;
      @(posedge core_clk);
      #1;
      counter_event[4] = 1'b0;
      @(posedge ctl_clk);
      #1;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      if (offset == 0) begin
        expect_read(12'h030, 32'h1, 2'b00, "event in the clearing cycle reads 1");
      end else if (offset == 1) begin
        expect_read(12'h030, 32'h0, 2'b00, "event one cycle before the clear is cleared");
      end else begin
        expect_read(12'h030, 32'h1, 2'b00, "event after the clear counts");
      end
      expect_write(12'h030, 32'h0, 4'hf, 0, 2'b00, "clear");
    end

    // saturation
    @(posedge core_clk);
    #1;
    counter_event[7] = 1'b1;
    wait_core(65540);
    counter_event[7] = 1'b0;
    expect_read(12'h03c, 32'hffff, 2'b00, "counter stops at 0xffff");
    pulse_event(7, 2);
    expect_read(12'h03c, 32'hffff, 2'b00, "counter stays at 0xffff");

    // only axi_rst_n clears the registers
    core_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    expect_read(12'h03c, 32'hffff, 2'b00, "core reset keeps the counters");
    expect_read(12'h004, 32'h0, 2'b00, "core reset keeps CTRL");
    reset_control();
    expect_read(12'h03c, 32'h0, 2'b00, "axi_rst_n clears the counters");
    expect_read(12'h008, 32'h0001_24f8, 2'b00, "axi_rst_n restores HOLE_TIMEOUT");
  endtask

  // receive lane
  task automatic test_rx_lane();
    int sent;
    int received;
    int errors;
    $display("receive lane");
    sent = 0;
    received = 0;
    errors = 0;
    fork
      begin
        for (int n = 0; n < 300; n++) begin
          @(posedge fc_rxclk0);
          #1;
          if ($urandom_range(3) == 0) begin
            fc_rx0_dlm = DLM_IDLE;
            fc_rx0_data = 16'hdead;
          end else begin
            fc_rx0_dlm = DLM_MID;
            fc_rx0_data = 16'(sent);
            sent++;
          end
        end
        @(posedge fc_rxclk0);
        #1;
        fc_rx0_dlm = DLM_IDLE;
      end
      begin
        repeat (700) begin
          @(posedge core_clk);
          if (rx0_pop && rx0_valid) begin
            if (rx0_data != 16'(received) || rx0_dlm != DLM_MID) errors++;
            received++;
          end
          #1;
          rx0_pop = $urandom_range(3) != 0;
        end
        rx0_pop = 1'b0;
      end
    join
    check(errors == 0 && received == sent && sent > 150,
          $sformatf("receive lane passes %0d of %0d half-words in order, skipping idles", received, sent));
    fc_rx0_rst_n = 1'b0;
    wait_core(4);
    check(rx0_flush, "lane reset flushes the core side");
    #200;
    fc_rx0_rst_n = 1'b1;
    #200;
    check(!rx0_flush && !rx0_valid, "lane empty after its reset");
  endtask

  // async fifo
  task automatic test_fifo();
    $display("async fifo");
    for (int run = 0; run < 16; run++) begin
      int words_before;
      fifo_wr_half = 2.5 + $urandom_range(700) / 100.0;
      fifo_rd_half = 2.5 + $urandom_range(700) / 100.0;
      if (run == 0) begin
        fifo_wr_half = 2.5;
        fifo_rd_half = 9.4;
      end else if (run == 1) begin
        fifo_wr_half = 9.4;
        fifo_rd_half = 2.5;
      end else if (run == 2) begin
        fifo_wr_half = 6.6665;
        fifo_rd_half = 6.6665;
      end
      fifo_push_percent = 20 + $urandom_range(80);
      fifo_pop_percent = 20 + $urandom_range(80);
      fifo_errors = 0;
      words_before = fifo_words;
      fifo_wr_raw_n = 1'b1;
      fifo_rd_raw_n = 1'b1;
      fifo_traffic = 1'b1;
      #(1500 + $urandom_range(1000));
      fifo_wr_raw_n = 1'b0;
      #200;
      fifo_wr_raw_n = 1'b1;
      #(1500 + $urandom_range(1000));
      fifo_rd_raw_n = 1'b0;
      #200;
      fifo_rd_raw_n = 1'b1;
      #(1000 + $urandom_range(1000));
      fifo_traffic = 1'b0;
      fifo_pop_percent = 100;
      #300;
      check(fifo_errors == 0 && fifo_expected == fifo_pushed && fifo_words - words_before > 30,
            $sformatf("fifo run %0d, write %0.2f ns, read %0.2f ns: %0d words, %0d errors, next %h of %h",
                      run, 2 * fifo_wr_half, 2 * fifo_rd_half, fifo_words - words_before, fifo_errors,
                      fifo_expected, fifo_pushed));
    end
  endtask

  // transmit lane
  task automatic test_tx_lane();
    int good_before;
    int cut_before;
    bit open_at_flush;
    $display("transmit lane");
    tx_source_enable = 1'b1;
    #20000;
    check(tx_frames_good > 20, $sformatf("transmit lane sends %0d frames", tx_frames_good));
    check(tx_gap_errors == 0, "six idle words between frames");
    check(tx_word_errors == 0 && tx_lane_mismatch == 0, "frame words in order, byte order of both lanes");
    check(tx_underruns == 0, "no idle inside a frame");
    check(tx_clock_errors == 0, "forwarded clocks are fc_txclk inverted");
    check(tx_frames_cut == 0, "no invalid eof without a reset");

    // core reset in mid-frame, at a range of phases
    for (int n = 0; n < 12; n++) begin
      do @(posedge fc_tx0_clk); while (!tx_in_frame);
      #(($urandom_range(200)) / 10.0);
      cut_before = tx_frames_cut;
      core_rst_n = 1'b0;
      @(negedge tx_lane_reset_n);
      open_at_flush = u_tx_lane.frame_open;
      #200;
      core_rst_n = 1'b1;
      check(tx_frames_cut == cut_before + 32'(open_at_flush),
            $sformatf("core reset in mid-frame ends the open frame with an invalid eof (%0d cut, open %0d)",
                      tx_frames_cut - cut_before, open_at_flush));
      #3000;
    end
    check(tx_gap_errors == 0 && tx_word_errors == 0 && tx_underruns == 0, "frames after core resets are whole");

    // core reset between frames
    tx_source_enable = 1'b0;
    #2000;
    cut_before = tx_frames_cut;
    core_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    #500;
    check(tx_frames_cut == cut_before, "core reset between frames sends no eof");
    tx_source_enable = 1'b1;

    // transmit lane reset in mid-frame
    for (int n = 0; n < 6; n++) begin
      do @(posedge fc_tx0_clk); while (!tx_in_frame);
      #(($urandom_range(200)) / 10.0);
      cut_before = tx_frames_cut;
      fc_tx_rst_n = 1'b0;
      #200;
      check(fc_tx0_dlm == DLM_IDLE && fc_tx1_dlm == DLM_IDLE, "transmit lane reset clears the lanes");
      fc_tx_rst_n = 1'b1;
      #3000;
      check(tx_frames_cut == cut_before, "transmit lane reset sends no eof");
    end
    good_before = tx_frames_good;
    #10000;
    check(tx_frames_good > good_before + 10 && tx_gap_errors == 0 && tx_word_errors == 0 && tx_underruns == 0,
          "whole frames after transmit lane resets");

    // a faster lane clock leaves less margin in the fifo
    tx_half = 8.8;
    good_before = tx_frames_good;
    #10000;
    check(tx_frames_good > good_before + 10 && tx_underruns == 0 && tx_word_errors == 0,
          "no underrun with a 6% faster lane clock");
    tx_half = 9.4115;
    tx_source_enable = 1'b0;
    $display("transmit lane: %0d whole frames, %0d ended by a core reset", tx_frames_good, tx_frames_cut);
  endtask

  initial begin
    $timeformat(-9, 1, "", 12);
    #300;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fc_rx0_rst_n = 1'b1;
    fc_rx1_rst_n = 1'b1;
    fc_tx_rst_n = 1'b1;
    #300;
    test_resets();
    test_registers();
    test_rx_lane();
    test_fifo();
    test_tx_lane();
    check(ctl_rise_errors == 0 && ctl_rises > 1000,
          $sformatf("every ctl_clk rise is a core_clk rise after a ctl_phase cycle (%0d rises)", ctl_rises));
    check(ctl_reset_errors == 0 && control_held_cycles > 50,
          $sformatf("no ctl_clk rise while axi_rst_n holds the control reset (%0d cycles held)", control_held_cycles));
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
