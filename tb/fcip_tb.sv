`timescale 1ns/1ps

module fcip_tb;

  localparam int VECTOR_LIMIT = 40000;

  localparam int STREAM_FC_IN = 1;
  localparam int STREAM_TCP_RX = 2;
  localparam int STREAM_TCP_TX = 3;
  localparam int STREAM_FC_OUT = 4;
  localparam int STREAM_CHECK = 5;
  localparam int STREAM_PARAM = 6;

  localparam int KIND_WORD = 0;
  localparam int KIND_LOST = 1;
  localparam int KIND_WAIT = 2;
  localparam int KIND_WRITE = 3;
  localparam int KIND_READY = 4;
  localparam int KIND_VERIFY = 5;
  localparam int KIND_MARK = 6;
  localparam int KIND_READY_LOW = 7;
  localparam int KIND_TIMEOUT = 8;
  localparam int KIND_PHASE = 9;

  localparam int BOUNDED_WAIT = 1 << 23;

  localparam int READY_HIGH = 0;
  localparam int READY_HELD_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam logic [1:0] DLM_IDLE = 2'd0;
  localparam logic [1:0] DLM_SOF = 2'd1;
  localparam logic [1:0] DLM_MID = 2'd2;
  localparam logic [1:0] DLM_EOF = 2'd3;
  localparam logic [31:0] INVALID_EOF = 32'h4949_B6B6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_HOLE_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TS_HI = 12'h010;
  localparam logic [11:0] ADDR_TS_LO = 12'h014;
  localparam logic [11:0] ADDR_ENC_CRC_ERR = 12'h020;
  localparam logic [11:0] ADDR_ENC_DROP = 12'h024;
  localparam logic [11:0] ADDR_LANE_ERR = 12'h028;
  localparam logic [11:0] ADDR_DEC_CRC_ERR = 12'h02C;
  localparam logic [11:0] ADDR_DEC_HDR_ERR = 12'h030;
  localparam logic [11:0] ADDR_DEC_CUT = 12'h034;
  localparam logic [11:0] ADDR_REO_SKIP = 12'h038;
  localparam logic [11:0] ADDR_REO_DROP = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h4643_4950;
  localparam logic [31:0] HOLE_TIMEOUT_RESET = 32'h0001_24F8;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int RESET_CORE = 1;
  localparam int RESET_AXI = 2;
  localparam int RESET_RX0 = 4;
  localparam int RESET_RX1 = 8;
  localparam int RESET_TX = 16;

  localparam real RESET_MINIMUM_NS = 200.0;
  localparam real LANE_PERIOD_NS = 18.823;

  // clocks

  real core_period = 13.333;
  real rx0_period = LANE_PERIOD_NS;
  real rx1_period = LANE_PERIOD_NS * 1.0004;
  real tx_period = LANE_PERIOD_NS * 0.9997;

  logic core_clk = 0;
  logic fc_rxclk0 = 0;
  logic fc_rxclk1 = 0;
  logic fc_txclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(rx0_period / 2.0) fc_rxclk0 = ~fc_rxclk0;
  end

  // a phase step lengthens one low half of the lane 1 clock
  int rx1_step_ps = 0;

  initial begin
    #6.1;
    forever begin
      #(rx1_period / 2.0) fc_rxclk1 = ~fc_rxclk1;
      if (!fc_rxclk1 && rx1_step_ps > 0) begin
        #(rx1_step_ps / 1000.0);
        rx1_step_ps = 0;
      end
    end
  end

  initial begin
    #10.7;
    forever #(tx_period / 2.0) fc_txclk = ~fc_txclk;
  end

  // design

  logic        core_rst_n = 1;
  logic        axi_rst_n = 1;
  logic        fc_rx0_rst_n = 1;
  logic        fc_rx1_rst_n = 1;
  logic        fc_tx_rst_n = 1;
  logic        ctl_phase;
  logic [15:0] fc_rx0_data = '0;
  logic [1:0]  fc_rx0_dlm = '0;
  logic [15:0] fc_rx1_data = '0;
  logic [1:0]  fc_rx1_dlm = '0;
  logic        fc_tx0_clk;
  logic [15:0] fc_tx0_data;
  logic [1:0]  fc_tx0_dlm;
  logic        fc_tx1_clk;
  logic [15:0] fc_tx1_data;
  logic [1:0]  fc_tx1_dlm;
  logic        tcp_tx_valid;
  logic        tcp_tx_ready = 0;
  logic [63:0] tcp_tx_data;
  logic [7:0]  tcp_tx_keep;
  logic        tcp_rx_valid = 0;
  logic        tcp_rx_ready;
  logic [63:0] tcp_rx_data = '0;
  logic [7:0]  tcp_rx_keep = '0;
  logic [31:0] tcp_rx_seq = '0;
  logic        tcp_rx_lost = 0;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  fcip dut (
    .core_clk,
    .core_rst_n,
    .axi_rst_n,
    .fc_rxclk0,
    .fc_rxclk1,
    .fc_rx0_rst_n,
    .fc_rx1_rst_n,
    .fc_txclk,
    .fc_tx_rst_n,
    .ctl_phase,
    .fc_rx0_data,
    .fc_rx0_dlm,
    .fc_rx1_data,
    .fc_rx1_dlm,
    .fc_tx0_clk,
    .fc_tx0_data,
    .fc_tx0_dlm,
    .fc_tx1_clk,
    .fc_tx1_data,
    .fc_tx1_dlm,
    .tcp_tx_valid,
    .tcp_tx_ready,
    .tcp_tx_data,
    .tcp_tx_keep,
    .tcp_rx_valid,
    .tcp_rx_ready,
    .tcp_rx_data,
    .tcp_rx_keep,
    .tcp_rx_seq,
    .tcp_rx_lost,
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_bvalid,
    .axi_bready,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rresp,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  fcip_tb_axi axi (
    .armed,
    .core_clk,
    .ctl_phase,
    .axi_rst_n,
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_bvalid,
    .axi_bready,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rresp
  );

  // reporting

  string test = "workload";
  bit trace = 0;
  bit armed = 0;
  int errors = 0;
  int printed = 0;
  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  task automatic fail(input string message);
    errors++;
    if (printed < 40) $display("BENCH ERROR %0t %s", $time, message);
    printed++;
  endtask

  // vectors

  typedef logic [159:0] vector_t;

  logic [159:0] vectors [VECTOR_LIMIT];
  vector_t fc_in[$];
  vector_t rx_in[$];
  vector_t tx_expected[$];
  vector_t fc_expected[$];
  vector_t checks[$];
  logic [31:0] param_ctrl = 32'h3;
  logic [31:0] param_hole_timeout = HOLE_TIMEOUT_RESET;
  int rx_frame_first = -1;
  int rx_frame_last = -1;

  function automatic int kind_of(input vector_t entry);
    return int'(entry[155:152]);
  endfunction

  function automatic int aux_of(input vector_t entry);
    return int'(entry[151:136]);
  endfunction

  function automatic int index_of(input vector_t entry);
    return int'(entry[135:112]);
  endfunction

  function automatic logic [7:0] flags_of(input vector_t entry);
    return entry[111:104];
  endfunction

  task automatic load_vectors(input string name);
    for (int i = 0; i < VECTOR_LIMIT; i++) vectors[i] = '0;
    $readmemh({"tb/vectors/", name, ".hex"}, vectors);
    for (int i = 0; i < VECTOR_LIMIT; i++) begin
      case (int'(vectors[i][159:156]))
        STREAM_FC_IN: fc_in.push_back(vectors[i]);
        STREAM_TCP_RX: rx_in.push_back(vectors[i]);
        STREAM_TCP_TX: tx_expected.push_back(vectors[i]);
        STREAM_FC_OUT: fc_expected.push_back(vectors[i]);
        STREAM_CHECK: checks.push_back(vectors[i]);
        STREAM_PARAM: begin
          case (aux_of(vectors[i]))
            1: param_ctrl = vectors[i][31:0];
            2: param_hole_timeout = vectors[i][31:0];
            3: rx_frame_first = int'(vectors[i][31:0]);
            4: rx_frame_last = int'(vectors[i][31:0]);
            default: fail("unknown parameter record");
          endcase
        end
        default: ;
      endcase
    end
    if (fc_in.size() + rx_in.size() == 0) fail({"no stimulus in tb/vectors/", name, ".hex"});
  endtask

  // registers

  logic [63:0] ts_shadow = '0;
  logic [31:0] ts_aside = '0;
  bit ts_running = 0;
  bit ctl_seen = 0;

  always @(negedge core_clk) begin
    if (ctl_phase && ts_running) ts_shadow++;
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi.write(address, data, response);
    if (response !== OKAY) fail($sformatf("write 0x%03h answered %b", address, response));
    case (address)
      ADDR_CTRL: ts_running = data[2];
      ADDR_TS_HI: ts_aside = data;
      ADDR_TS_LO: ts_shadow = {ts_aside, data};
      default: ;
    endcase
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi.read(address, data, response);
    if (response !== OKAY) fail($sformatf("read 0x%03h answered %b", address, response));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h %s", address, data, value, what));
  endtask

  task automatic run_check(input int ident);
    logic [31:0] data;
    foreach (checks[i]) begin
      if (aux_of(checks[i]) == ident) begin
        reg_read(checks[i][43:32], data);
        if (data < checks[i][31:0] || data > checks[i][95:64])
          fail($sformatf("check %0d: register 0x%03h reads %0d, expected %0d to %0d", ident, checks[i][43:32],
                         data, checks[i][31:0], checks[i][95:64]));
      end
    end
  endtask

  task automatic clear_counters();
    for (logic [11:0] address = ADDR_ENC_CRC_ERR; address <= ADDR_REO_DROP; address += 4) reg_write(address, 0);
  endtask

  // fc receive lanes

  int fc_position [2] = '{0, 0};
  int fc_sof_count = 0;
  real fc_sof_time [int];
  logic [63:0] fc_eof_stamp [int];
  int fc_mark_reached = 0;
  bit fc_mark_seen [0:1023];
  int fc_mark_released = 0;
  int tx_consumed = 0;
  int fc_consumed = 0;
  int tx_ready_mode = READY_HIGH;

  task automatic lane_edge(input int lane);
    if (lane == 0) @(negedge fc_rxclk0);
    else @(negedge fc_rxclk1);
  endtask

  task automatic lane_drive(input int lane, input logic [1:0] dlm, input logic [15:0] data);
    if (lane == 0) begin
      fc_rx0_dlm = dlm;
      fc_rx0_data = data;
    end else begin
      fc_rx1_dlm = dlm;
      fc_rx1_data = data;
    end
  endtask

  task automatic barrier(ref int consumed, input int count, input string what);
    int waited = 0;
    while (consumed < count && waited < 40000) begin
      @(negedge core_clk);
      waited++;
    end
    if (consumed < count) fail($sformatf("%s frames %0d of %0d came", what, consumed, count));
  endtask

  task automatic fc_control(input vector_t entry);
    case (kind_of(entry))
      KIND_WRITE: reg_write(entry[43:32], entry[31:0]);
      KIND_READY: tx_ready_mode = aux_of(entry);
      KIND_VERIFY: begin
        barrier(tx_consumed, index_of(entry), "tcp_tx");
        repeat (200) @(negedge core_clk);
        run_check(aux_of(entry));
      end
      KIND_MARK: begin
        fc_mark_reached = aux_of(entry);
        fc_mark_seen[aux_of(entry)] = 1;
        if (flags_of(entry)[0]) wait (fc_mark_released >= aux_of(entry));
      end
      default: fail("unknown fc record");
    endcase
  endtask

  int fc_phase_position [2] = '{0, 0};

  task automatic fc_lane(input int lane);
    int source = -1;
    for (int i = 0; i < fc_in.size(); i++) begin
      vector_t entry = fc_in[i];
      case (kind_of(entry))
        KIND_WORD: begin
          lane_edge(lane);
          if (lane == 0) lane_drive(0, entry[35:34], entry[31:16]);
          else lane_drive(1, entry[33:32], entry[15:0]);
          if (lane == 0 && entry[35:34] == DLM_SOF) begin
            source++;
            fc_sof_count = source + 1;
            fc_sof_time[source] = $realtime;
          end
          if (lane == 0 && entry[35:34] == DLM_EOF && source >= 0) fc_eof_stamp[source] = ts_shadow;
        end
        KIND_WAIT: begin
          repeat (index_of(entry)) begin
            lane_edge(lane);
            lane_drive(lane, DLM_IDLE, 16'($urandom));
          end
        end
        KIND_PHASE: begin
          lane_edge(lane);
          lane_drive(lane, DLM_IDLE, 16'($urandom));
          if (lane == 1) begin
            rx1_step_ps = aux_of(entry);
            wait (rx1_step_ps == 0);
          end
          fc_phase_position[lane] = i + 1;
          wait (fc_phase_position[0] > i && fc_phase_position[1] > i);
        end
        default: begin
          lane_edge(lane);
          lane_drive(lane, DLM_IDLE, 16'($urandom));
          if (lane == 0) fc_control(entry);
          else wait (fc_position[0] > i);
        end
      endcase
      fc_position[lane] = i + 1;
    end
    lane_edge(lane);
    lane_drive(lane, DLM_IDLE, 16'($urandom));
  endtask

  // tcp receive

  real rx_time[$];
  int rx_mark_reached = 0;
  int rx_mark_released = 0;
  bit rx_active = 0;

  task automatic rx_idle();
    tcp_rx_valid = 0;
    tcp_rx_lost = 1'($urandom);
    tcp_rx_keep = 8'($urandom);
    tcp_rx_seq = $urandom;
    tcp_rx_data = {$urandom, $urandom};
    @(negedge core_clk);
  endtask

  // called on a falling edge, returns on the falling edge after the transfer
  task automatic rx_transfer(input bit lost, input logic [7:0] keep, input logic [31:0] seq, input logic [63:0] data,
                             input int wait_limit = -1);
    int waited = 0;
    tcp_rx_valid = 1;
    tcp_rx_lost = lost;
    tcp_rx_keep = keep;
    tcp_rx_seq = seq;
    tcp_rx_data = data;
    while (!tcp_rx_ready) begin
      if (waited == wait_limit)
        fail($sformatf("tcp_rx transfer %0d at 0x%08h waits more than %0d cycles for tcp_rx_ready", rx_time.size(),
                       seq, wait_limit));
      @(negedge core_clk);
      waited++;
    end
    rx_time.push_back($realtime + core_period / 2.0);
    @(negedge core_clk);
    tcp_rx_valid = 0;
  endtask

  task automatic rx_control(input vector_t entry);
    case (kind_of(entry))
      KIND_WRITE: reg_write(entry[43:32], entry[31:0]);
      KIND_VERIFY: begin
        barrier(fc_consumed, index_of(entry), "FC");
        repeat (100) @(negedge core_clk);
        run_check(aux_of(entry));
      end
      KIND_MARK: begin
        rx_mark_reached = aux_of(entry);
        if (flags_of(entry)[1]) begin
          pulse(RESET_AXI, RESET_MINIMUM_NS);
          reg_write(ADDR_CTRL, param_ctrl);
        end
        if (flags_of(entry)[0]) wait (rx_mark_released >= aux_of(entry));
      end
      KIND_READY_LOW: begin
        repeat (4) rx_idle();
        tcp_rx_valid = 1;
        tcp_rx_lost = 0;
        tcp_rx_keep = 0;
        repeat (aux_of(entry)) begin
          if (tcp_rx_ready) fail("tcp_rx_ready high while CTRL.DEC_EN is 0");
          @(negedge core_clk);
        end
        tcp_rx_valid = 0;
      end
      default: fail("unknown tcp_rx record");
    endcase
    @(negedge core_clk);
  endtask

  task automatic rx_source();
    rx_active = 1;
    @(negedge core_clk);
    foreach (rx_in[i]) begin
      vector_t entry = rx_in[i];
      case (kind_of(entry))
        KIND_WORD, KIND_LOST: begin
          int wait_limit = index_of(entry) >= BOUNDED_WAIT ? index_of(entry) - BOUNDED_WAIT : -1;
          repeat (aux_of(entry)) rx_idle();
          rx_transfer(kind_of(entry) == KIND_LOST, flags_of(entry), entry[95:64], entry[63:0], wait_limit);
        end
        KIND_WAIT, KIND_TIMEOUT: repeat (index_of(entry)) rx_idle();
        default: begin
          tcp_rx_valid = 0;
          rx_control(entry);
        end
      endcase
    end
    rx_idle();
    rx_active = 0;
  endtask

  // tcp transmit

  logic [63:0] tx_got_data[$];
  logic [7:0] tx_got_keep[$];
  bit tx_last_valid = 0;
  bit tx_last_taken = 0;
  logic [63:0] tx_last_data;
  logic [7:0] tx_last_keep;
  longint tx_first_cycle = 0;
  int tx_frame_cycles = 0;
  bit core_reset_window = 0;
  bit tx_reset_window = 0;
  bit core_in_reset = 0;

  function automatic int frame_end(ref vector_t queue[$], input int start);
    int i = start;
    while (i < queue.size() && !queue[i][104]) i++;
    return i;
  endfunction

  task automatic tx_drop_frame();
    int last = frame_end(tx_expected, 0);
    for (int i = 0; i <= last && tx_expected.size() > 0; i++) void'(tx_expected.pop_front());
    tx_consumed++;
  endtask

  task automatic tx_abort();
    tx_got_data.delete();
    tx_got_keep.delete();
  endtask

  task automatic tx_optional_before(input int bound);
    foreach (tx_expected[i]) begin
      if (index_of(tx_expected[i]) < bound) tx_expected[i][107] = 1;
    end
  endtask

  // words of the frame on tcp_tx, from the length in its header
  function automatic int tx_length();
    int length;
    if (tx_got_data.size() < 2) return 0;
    length = int'({tx_got_data[1][33:32], tx_got_data[1][47:40]});
    if (length >= 16 && length <= 544) return (4 * length + 7) / 8;
    if (tx_expected.size() > 0) return frame_end(tx_expected, 0) + 1;
    return 2;
  endfunction

  function automatic string tx_compare(input int start = 0);
    int last = frame_end(tx_expected, start) - start;
    if (start + last >= tx_expected.size()) return "no frame expected";
    if (last + 1 != tx_got_data.size())
      return $sformatf("%0d words, expected %0d", tx_got_data.size(), last + 1);
    for (int i = 0; i <= last; i++) begin
      if (i == 2 && tx_expected[start][106]) begin
        logic [63:0] data = tx_got_data[i];
        logic [63:0] stamp = {data[7:0], data[15:8], data[23:16], data[31:24], data[39:32], data[47:40],
                              data[55:48], data[63:56]};
        int source = index_of(tx_expected[start]);
        logic [63:0] low = fc_eof_stamp.exists(source) ? fc_eof_stamp[source] - 4 : '0;
        if (stamp < low || stamp > ts_shadow + 4 || tx_got_keep[i] !== 8'hFF)
          return $sformatf("timestamp 0x%016h outside 0x%016h to 0x%016h", stamp, low, ts_shadow + 4);
      end else if (tx_got_data[i] !== tx_expected[start + i][63:0] ||
                   tx_got_keep[i] !== tx_expected[start + i][71:64]) begin
        return $sformatf("word %0d is 0x%016h keep 0x%02h, expected 0x%016h keep 0x%02h", i, tx_got_data[i],
                         tx_got_keep[i], tx_expected[start + i][63:0], tx_expected[start + i][71:64]);
      end
    end
    return "";
  endfunction

  function automatic int tx_missing();
    int start = 0;
    for (int skipped = 1; skipped <= 8; skipped++) begin
      start = frame_end(tx_expected, start) + 1;
      if (start >= tx_expected.size()) return -1;
      if (tx_compare(start) == "") return skipped;
    end
    return -1;
  endfunction

  task automatic tx_match();
    string difference;
    if (trace)
      $display("trace %0t tcp_tx frame of %0d words, next expected %0d words from FC frame %0d", $time,
               tx_got_data.size(), frame_end(tx_expected, 0) + 1,
               tx_expected.size() > 0 ? index_of(tx_expected[0]) : -1);
    forever begin
      difference = tx_compare();
      if (difference == "") begin
        if (tx_got_data.size() == 272 && core_cycle - tx_first_cycle + 1 > longint'(tx_frame_cycles))
          tx_frame_cycles = int'(core_cycle - tx_first_cycle + 1);
        tx_drop_frame();
        break;
      end
      if (tx_expected.size() > 0 && tx_expected[0][107]) begin
        tx_drop_frame();
        continue;
      end
      if (tx_missing() > 0) begin
        fail($sformatf("tcp_tx frame from FC frame %0d never came", index_of(tx_expected[0])));
        tx_drop_frame();
        continue;
      end
      fail($sformatf("tcp_tx frame of %0d words matches nothing expected, the next expected is FC frame %0d: %s",
                     tx_got_data.size(), tx_expected.size() > 0 ? index_of(tx_expected[0]) : -1, difference));
      break;
    end
    tx_abort();
  endtask

  task automatic tx_take(input logic [63:0] data, input logic [7:0] keep);
    if (tx_got_data.size() == 0) tx_first_cycle = core_cycle;
    tx_got_data.push_back(data);
    tx_got_keep.push_back(keep);
    if (tx_got_data.size() == tx_length()) tx_match();
  endtask

  always @(negedge core_clk) begin
    bit ready;
    bit taken;
    if (armed && !tcp_tx_valid && (tcp_tx_data !== '0 || tcp_tx_keep !== '0))
      fail("tcp_tx_data or tcp_tx_keep not 0 while tcp_tx_valid is low");
    if (armed && tx_last_valid && !tx_last_taken && !core_reset_window &&
        (tcp_tx_valid !== 1'b1 || tcp_tx_data !== tx_last_data || tcp_tx_keep !== tx_last_keep))
      fail("tcp_tx word not held until accepted");
    if (armed && core_in_reset && tcp_tx_valid) fail("tcp_tx_valid high while core_rst_n is asserted");
    case (tx_ready_mode)
      READY_HIGH: ready = 1;
      READY_HELD_LOW: ready = 0;
      default: ready = ($urandom % 100) < 65;
    endcase
    tcp_tx_ready = ready;
    taken = armed && tcp_tx_valid && ready;
    if (taken) tx_take(tcp_tx_data, tcp_tx_keep);
    tx_last_valid = tcp_tx_valid;
    tx_last_taken = taken;
    tx_last_data = tcp_tx_data;
    tx_last_keep = tcp_tx_keep;
  end

  // fc transmit

  bit fc_in_frame = 0;
  int fc_idles = 100;
  bit fc_must_cut = 0;
  real fc_out_sof[$];
  real fc_frame_start;
  logic [33:0] fc_got[$];

  task automatic fc_drop_frame();
    int last = frame_end(fc_expected, 0);
    for (int i = 0; i <= last && fc_expected.size() > 0; i++) void'(fc_expected.pop_front());
    fc_consumed++;
  endtask

  task automatic fc_optional_before(input int first);
    foreach (fc_expected[i]) begin
      if (int'(fc_expected[i][87:64]) < first) fc_expected[i][107] = 1;
    end
  endtask

  // the frame after the one on the lanes, which the egress read side may have begun
  task automatic fc_optional_next();
    int i = fc_in_frame ? frame_end(fc_expected, 0) + 1 : 0;
    int last = frame_end(fc_expected, i);
    for (; i <= last && i < fc_expected.size(); i++) fc_expected[i][107] = 1;
  endtask

  task automatic fc_reset_hits();
    if (fc_in_frame && frame_end(fc_expected, 0) + 1 - fc_got.size() >= 16) fc_must_cut = 1;
  endtask

  // cut is 1 when the frame ended early, with its last received word not part of it
  function automatic string fc_compare(input bit cut, input int start = 0);
    int last = frame_end(fc_expected, start);
    int length = cut ? fc_got.size() - 1 : fc_got.size();
    if (last >= fc_expected.size()) return "no frame expected";
    if (cut ? length > last - start : length != last - start + 1)
      return $sformatf("%0d words, expected %0d", length, last - start + 1);
    for (int i = 0; i < length; i++) begin
      if (fc_got[i] !== fc_expected[start + i][33:0])
        return $sformatf("word %0d is dlm %0d 0x%08h, expected dlm %0d 0x%08h", i, fc_got[i][33:32],
                         fc_got[i][31:0], fc_expected[start + i][33:32], fc_expected[start + i][31:0]);
    end
    return "";
  endfunction

  // frames between the head and a later frame that matches, or -1
  function automatic int fc_missing(input bit cut);
    int start = 0;
    for (int skipped = 1; skipped <= 8; skipped++) begin
      start = frame_end(fc_expected, start) + 1;
      if (start >= fc_expected.size()) return -1;
      if (fc_compare(cut, start) == "") return skipped;
    end
    return -1;
  endfunction

  task automatic fc_match(input bit cut);
    string difference;
    if (trace)
      $display("trace %0t FC frame of %0d words, word 1 0x%08h, last dlm %0d 0x%08h, next expected %0d words ending at transfer %0d",
               $time, fc_got.size(), fc_got.size() > 1 ? fc_got[1][31:0] : 0, fc_got[fc_got.size() - 1][33:32],
               fc_got[fc_got.size() - 1][31:0], frame_end(fc_expected, 0) + 1,
               fc_expected.size() > 0 ? index_of(fc_expected[0]) : -1);
    forever begin
      difference = fc_compare(cut);
      if (difference == "") begin
        int last = index_of(fc_expected[0]);
        if (!cut && (last >= rx_time.size() || rx_time[last] >= fc_frame_start))
          fail($sformatf("FC frame started before its last byte arrived (transfer %0d)", last));
        fc_drop_frame();
        break;
      end
      if (fc_expected.size() > 0 && fc_expected[0][107]) begin
        fc_drop_frame();
        continue;
      end
      if (fc_missing(cut) > 0) begin
        fail($sformatf("FC frame ending at transfer %0d never came", index_of(fc_expected[0])));
        fc_drop_frame();
        continue;
      end
      fail($sformatf("FC frame of %0d words matches nothing expected, the next expected ends at transfer %0d: %s",
                     fc_got.size(), fc_expected.size() > 0 ? index_of(fc_expected[0]) : -1, difference));
      break;
    end
    fc_got.delete();
  endtask

  always @(negedge fc_txclk) begin
    logic [1:0] dlm;
    logic [31:0] word;
    dlm = fc_tx0_dlm;
    word = {fc_tx0_data, fc_tx1_data};
    if (!armed) dlm = DLM_IDLE;
    else if (fc_tx0_dlm !== fc_tx1_dlm) fail("the FC transmit lanes carry different delimiters");
    if (dlm == DLM_IDLE) begin
      if (armed && word !== '0) fail("FC transmit data not 0 while IDLE");
      if (fc_in_frame) begin
        if (!tx_reset_window) fail("FC frame broke off without an EOF word");
        fc_got.push_back({dlm, word});
        fc_match(1);
        fc_in_frame = 0;
      end
      if (fc_idles < 1000) fc_idles++;
    end else if (dlm == DLM_SOF) begin
      if (fc_in_frame) fail("SOF word inside an FC frame");
      if (fc_idles < 6) fail($sformatf("only %0d IDLE words between FC frames", fc_idles));
      fc_in_frame = 1;
      fc_must_cut = 0;
      fc_frame_start = $realtime;
      fc_out_sof.push_back($realtime);
      fc_got.delete();
      fc_got.push_back({dlm, word});
    end else if (!fc_in_frame) begin
      fail("MID or EOF word outside an FC frame");
    end else begin
      fc_got.push_back({dlm, word});
      if (dlm == DLM_EOF) begin
        fc_in_frame = 0;
        fc_idles = 0;
        if (word == INVALID_EOF && core_reset_window && fc_compare(0) != "") begin
          fc_match(1);
        end else begin
          if (fc_must_cut) fail("FC frame went on through a reset");
          fc_match(0);
        end
      end
    end
  end

  always @(fc_txclk) begin
    #0.5;
    if (armed && test_mode == 0 && (fc_tx0_clk !== ~fc_txclk || fc_tx1_clk !== ~fc_txclk))
      fail("forwarded FC clock is not fc_txclk inverted");
  end

  // resets

  int core_released_cycles = 100;
  int tx_released_cycles = 100;
  int core_asserted_cycles = 0;
  int tx_asserted_cycles = 0;
  int tx_lane_asserted = 0;
  int axi_released_cycles = 0;
  logic last_phase = 0;
  bit ready_blocked = 0;
  bit ready_reported = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_asserted_cycles++;
      core_released_cycles = 0;
    end else begin
      core_asserted_cycles = 0;
      if (core_released_cycles < 1000) core_released_cycles++;
    end
    if (!fc_tx_rst_n) begin
      tx_asserted_cycles++;
      tx_released_cycles = 0;
    end else begin
      tx_asserted_cycles = 0;
      if (tx_released_cycles < 1000) tx_released_cycles++;
    end
    core_in_reset = core_asserted_cycles > 3;
    ready_blocked = core_asserted_cycles > 3 || (core_rst_n && core_released_cycles < 8);
    if (armed && ready_blocked && tcp_rx_ready && !ready_reported)
      fail($sformatf("tcp_rx_ready high during a reset or less than eight cycles after it (core %0d/%0d, tx %0d/%0d)",
                     core_asserted_cycles, core_released_cycles, tx_asserted_cycles, tx_released_cycles));
    ready_reported = ready_blocked && (tcp_rx_ready || ready_reported);
    if (!axi_rst_n) axi_released_cycles = 0;
    else if (axi_released_cycles < 1000) axi_released_cycles++;
    if (armed && axi_released_cycles > 20 && ctl_phase === last_phase) fail("ctl_phase did not alternate");
    last_phase = ctl_phase;
  end

  always @(negedge fc_txclk) begin
    if (!fc_tx_rst_n) tx_lane_asserted++;
    else tx_lane_asserted = 0;
    if (armed && tx_lane_asserted > 3 && fc_tx0_dlm !== DLM_IDLE) fail("FC transmit lanes busy during fc_tx_rst_n");
  end

  task automatic set_resets(input int which, input logic level);
    if ((which & RESET_CORE) != 0) core_rst_n = level;
    if ((which & RESET_AXI) != 0) axi_rst_n = level;
    if ((which & RESET_RX0) != 0) fc_rx0_rst_n = level;
    if ((which & RESET_RX1) != 0) fc_rx1_rst_n = level;
    if ((which & RESET_TX) != 0) fc_tx_rst_n = level;
  endtask

  // assert, hold for the given time, release; windows open on assertion
  task automatic pulse(input int which, input real length);
    if ((which & RESET_CORE) != 0) begin
      core_reset_window = 1;
      fc_reset_hits();
    end
    if ((which & RESET_TX) != 0) begin
      tx_reset_window = 1;
      fc_reset_hits();
    end
    set_resets(which, 0);
    #(length);
    set_resets(which, 1);
  endtask

  task automatic close_windows();
    repeat (60) @(negedge fc_txclk);
    core_reset_window = 0;
    tx_reset_window = 0;
  endtask

  // reset scripts

  bit background = 0;

  task automatic axi_background();
    logic [31:0] data;
    logic [31:0] value = HOLE_TIMEOUT_RESET;
    while (background) begin
      expect_read(ADDR_ID, ID_VALUE, "during a core reset");
      value = value ^ 32'h0010_0000;
      reg_write(ADDR_HOLE_TIMEOUT, value);
      expect_read(ADDR_HOLE_TIMEOUT, value, "during a core reset");
    end
    reg_write(ADDR_HOLE_TIMEOUT, param_hole_timeout);
  endtask

  task automatic wait_fc_busy(input int words_in, input int words_left);
    int waited = 0;
    while (!(fc_in_frame && fc_got.size() >= words_in && frame_end(fc_expected, 0) + 1 - fc_got.size() >= words_left)
           && waited < 20000) begin
      @(negedge fc_txclk);
      waited++;
    end
    if (waited >= 20000) fail("no FC frame on the lanes to reset into");
  endtask

  task automatic core_reset_step(input int mark, input bit with_accesses);
    wait (rx_mark_reached >= mark);
    wait_fc_busy(20, 20);
    if (with_accesses) begin
      background = 1;
      fork
        axi_background();
      join_none
      #(97.0);
    end
    core_reset_window = 1;
    fc_reset_hits();
    core_rst_n = 0;
    tx_abort();
    rx_mark_released = mark;
    #(RESET_MINIMUM_NS);
    expect_read(ADDR_STATUS, 32'h0, "while core_rst_n is asserted");
    core_rst_n = 1;
    fc_optional_before(rx_time.size());
    #(400.0);
    wait (fc_mark_seen[mark]);
    tx_optional_before(fc_sof_count);
    background = 0;
    close_windows();
    fc_mark_released = mark;
  endtask

  task automatic lane_reset_step(input int mark, input int which);
    logic [31:0] data;
    wait (fc_mark_seen[mark]);
    #(3.7 * mark);
    pulse(which, RESET_MINIMUM_NS + 50.0);
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail("ID read right after a lane reset");
  endtask

  task automatic resets_script();
    core_reset_step(1, 1);

    wait (rx_mark_reached >= 2);
    wait (fc_mark_seen[20]);
    rx_mark_released = 2;
    repeat (30) @(negedge fc_rxclk0);
    fork
      begin
        logic [31:0] data;
        logic [1:0] response;
        axi.read(ADDR_CTRL, data, response, 0, 40);
      end
    join_none
    #(61.0);
    pulse(RESET_AXI, RESET_MINIMUM_NS + 40.0);
    reg_write(ADDR_CTRL, param_ctrl);
    expect_read(ADDR_HOLE_TIMEOUT, HOLE_TIMEOUT_RESET, "after axi_rst_n");
    expect_read(ADDR_TS_LO, 32'h0, "after axi_rst_n");
    expect_read(ADDR_CTRL, param_ctrl, "after axi_rst_n");
    #(400.0);
    tx_optional_before(fc_sof_count);
    wait (fc_mark_seen[2]);
    fc_mark_released = 2;

    lane_reset_step(3, RESET_RX0);
    lane_reset_step(4, RESET_RX1);

    wait (rx_mark_reached >= 5);
    wait_fc_busy(100, 40);
    pulse(RESET_TX, RESET_MINIMUM_NS + 30.0);
    expect_read(ADDR_ID, ID_VALUE, "right after fc_tx_rst_n");
    close_windows();
    fc_mark_released = 5;

    core_reset_step(6, 0);
  endtask

  task automatic sweep_script();
    int combinations [10] = '{RESET_CORE, RESET_AXI, RESET_RX0, RESET_RX1, RESET_TX,
                              RESET_CORE | RESET_AXI | RESET_RX0 | RESET_RX1 | RESET_TX, RESET_RX0 | RESET_RX1,
                              RESET_CORE | RESET_TX, RESET_AXI | RESET_CORE, RESET_RX1 | RESET_TX};
    for (int iteration = 0; iteration < 40; iteration++) begin
      int which = iteration < 10 ? combinations[iteration] : 1 + $urandom % 31;
      int mark = 100 + iteration;
      bit staggered = iteration >= 10 && $urandom % 3 == 0;
      if (iteration % 2 == 0) wait (fc_mark_seen[mark]);
      else wait (rx_mark_reached >= mark);
      #($urandom % 19 + 0.1 * ($urandom % 10));
      if (staggered) begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
          if ((which & (1 << bit_index)) != 0) begin
            fork
              pulse(1 << bit_index, RESET_MINIMUM_NS);
            join_none
            #($urandom % 90);
          end
        end
        #(RESET_MINIMUM_NS + 1.0);
      end else begin
        pulse(which, RESET_MINIMUM_NS);
      end
      if ((which & RESET_AXI) != 0) begin
        reg_write(ADDR_HOLE_TIMEOUT, param_hole_timeout);
        reg_write(ADDR_CTRL, param_ctrl);
      end
      if ((which & RESET_CORE) != 0) begin
        tx_abort();
        fc_optional_before(rx_time.size());
      end
      if ((which & RESET_TX) != 0) fc_optional_next();
      #(400.0);
      tx_optional_before(fc_sof_count);
      wait (fc_mark_seen[iteration + 1]);
      wait (rx_mark_reached >= iteration + 1);
      if ((which & RESET_CORE) != 0) fc_optional_before(rx_time.size());
      close_windows();
      rx_mark_released = iteration + 1;
      fc_mark_released = iteration + 1;
    end
  endtask

  task automatic model_script();
    wait (rx_mark_reached >= 1);
    pulse(RESET_CORE, RESET_MINIMUM_NS);
    #(400.0);
    close_windows();
    rx_mark_released = 1;
  endtask

  // register script

  task automatic rx_send(input bit lost, input logic [7:0] keep, input logic [31:0] seq, input logic [63:0] data);
    @(negedge core_clk);
    rx_transfer(lost, keep, seq, data);
  endtask

  task automatic drops(input int count, input logic [31:0] seq);
    @(negedge core_clk);
    for (int i = 0; i < count; i++) rx_transfer(0, 8'h01, seq - 32'd100 + i % 50, {$urandom, $urandom});
  endtask

  task automatic registers_script();
    logic [31:0] data;
    logic [31:0] other;
    logic [1:0] response;
    logic [11:0] unlisted [9] = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h0FC, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    logic [11:0] listed [14] = '{ADDR_ID, ADDR_CTRL, ADDR_HOLE_TIMEOUT, ADDR_STATUS, ADDR_TS_HI, ADDR_TS_LO,
                                 ADDR_ENC_CRC_ERR, ADDR_ENC_DROP, ADDR_LANE_ERR, ADDR_DEC_CRC_ERR, ADDR_DEC_HDR_ERR,
                                 ADDR_DEC_CUT, ADDR_REO_SKIP, ADDR_REO_DROP};
    logic [31:0] reset_values [14] = '{ID_VALUE, 0, HOLE_TIMEOUT_RESET, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    longint first_edge;
    logic [31:0] first;
    int after;
    real cleared_at;

    // reset values
    foreach (listed[i]) expect_read(listed[i], reset_values[i], "at reset");

    // fields and strobes
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h7);
    axi.write(ADDR_CTRL, 32'h0, response, 4'hE);
    expect_read(ADDR_CTRL, 32'h7, "after a write without byte 0");
    axi.write(ADDR_CTRL, 32'h0, response, 4'h1);
    expect_read(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, 32'h5);
    expect_read(ADDR_CTRL, 32'h5);
    reg_write(ADDR_CTRL, 32'h2);
    expect_read(ADDR_CTRL, 32'h2);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_HOLE_TIMEOUT, 32'hFFFF_FFFF);
    expect_read(ADDR_HOLE_TIMEOUT, 32'h00FF_FFFF);
    axi.write(ADDR_HOLE_TIMEOUT, 32'h1122_3344, response, 4'h1);
    expect_read(ADDR_HOLE_TIMEOUT, 32'h00FF_FF44);
    axi.write(ADDR_HOLE_TIMEOUT, 32'h1122_3344, response, 4'h2);
    expect_read(ADDR_HOLE_TIMEOUT, 32'h00FF_3344);
    axi.write(ADDR_HOLE_TIMEOUT, 32'h1122_3344, response, 4'h4);
    expect_read(ADDR_HOLE_TIMEOUT, 32'h0022_3344);
    axi.write(ADDR_HOLE_TIMEOUT, 32'h0000_0000, response, 4'h8);
    expect_read(ADDR_HOLE_TIMEOUT, 32'h0022_3344);
    reg_write(ADDR_HOLE_TIMEOUT, 32'h0);
    expect_read(ADDR_HOLE_TIMEOUT, 32'h0);
    reg_write(ADDR_HOLE_TIMEOUT, HOLE_TIMEOUT_RESET);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'h3);
    expect_read(ADDR_ID, ID_VALUE, "after a write");
    expect_read(ADDR_STATUS, 32'h0, "after a write");
    expect_read(12'h003, ID_VALUE, "with address bits 1:0 set");
    reg_write(12'h007, 32'h2);
    expect_read(12'h005, 32'h2, "with address bits 1:0 set");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_TS_HI, 32'h0);
    reg_write(ADDR_TS_LO, 32'h0);

    // addresses that are not listed
    foreach (unlisted[i]) begin
      axi.read(unlisted[i], data, response);
      if (response !== SLVERR || data !== 0) fail($sformatf("read 0x%03h: %b 0x%08h", unlisted[i], response, data));
      axi.write(unlisted[i], 32'hFFFF_FFFF, response);
      if (response !== SLVERR) fail($sformatf("write 0x%03h answered %b", unlisted[i], response));
    end
    foreach (listed[i]) expect_read(listed[i], reset_values[i], "after writes to unlisted addresses");

    // channel order and back-pressure
    axi.write(ADDR_HOLE_TIMEOUT, 32'h11, response, 4'hF, 3, 0, 0);
    expect_read(ADDR_HOLE_TIMEOUT, 32'h11, "address after data");
    axi.write(ADDR_HOLE_TIMEOUT, 32'h22, response, 4'hF, 0, 4, 5);
    if (response !== OKAY) fail("write with a late data beat");
    axi.read(ADDR_HOLE_TIMEOUT, data, response, 2, 6);
    if (data !== 32'h22 || response !== OKAY) fail("read with a late ready");
    fork
      axi.write(ADDR_HOLE_TIMEOUT, 32'h33, response);
      begin
        logic [1:0] read_response;
        axi.read(ADDR_HOLE_TIMEOUT, data, read_response);
      end
    join
    if (axi.ar_edge == axi.aw_edge && axi.ar_edge == axi.w_edge) begin
      if (data !== 32'h22) fail("a read on the edge of a write did not return the old value");
    end else begin
      fail("a write and a read presented together were not accepted on one edge");
    end
    expect_read(ADDR_HOLE_TIMEOUT, 32'h33);
    reg_write(ADDR_HOLE_TIMEOUT, HOLE_TIMEOUT_RESET);

    // timestamp
    reg_write(ADDR_TS_HI, 32'h89AB_CDEF);
    reg_write(ADDR_TS_LO, 32'h0123_4567);
    expect_read(ADDR_TS_HI, 32'h89AB_CDEF);
    expect_read(ADDR_TS_LO, 32'h0123_4567);
    reg_write(ADDR_TS_HI, 32'h1);
    expect_read(ADDR_TS_HI, 32'h89AB_CDEF, "before TS_LO is written");
    reg_write(ADDR_TS_LO, 32'h0);
    expect_read(ADDR_TS_HI, 32'h1);
    axi.write(ADDR_TS_HI, 32'hAABB_CCDD, response, 4'h5);
    axi.write(ADDR_TS_LO, 32'h1122_3344, response, 4'h3);
    expect_read(ADDR_TS_HI, 32'h00BB_00DD, "after strobed writes");
    expect_read(ADDR_TS_LO, 32'h0000_3344, "after strobed writes");
    reg_write(ADDR_TS_HI, 32'h5);
    reg_write(ADDR_TS_LO, 32'hFFFF_FFF0);
    reg_write(ADDR_CTRL, 32'h4);
    repeat (80) @(negedge core_clk);
    expect_read(ADDR_TS_HI, 32'h6, "after the low word wrapped");
    reg_read(ADDR_TS_LO, first);
    first_edge = axi.ar_edge;
    repeat (37) @(negedge core_clk);
    reg_read(ADDR_TS_LO, data);
    if (data - first != 32'(axi.ar_edge - first_edge))
      fail($sformatf("timestamp moved %0d in %0d ctl_clk cycles", data - first, axi.ar_edge - first_edge));
    reg_write(ADDR_TS_LO, 32'h100);
    reg_read(ADDR_TS_LO, data);
    if (data < 32'h100 || data > 32'h120) fail($sformatf("TS_LO reads 0x%08h after a load while counting", data));
    expect_read(ADDR_TS_HI, 32'h5, "after a load while counting");
    reg_write(ADDR_CTRL, 32'h0);
    reg_read(ADDR_TS_LO, first);
    repeat (20) @(negedge core_clk);
    expect_read(ADDR_TS_LO, first, "with TS_EN 0");

    // status and counters from tcp_rx
    reg_write(ADDR_CTRL, 32'h2);
    rx_send(1, 8'h00, 32'h7000_0003, 64'h0);
    repeat (20) @(negedge core_clk);
    expect_read(ADDR_STATUS, 32'h1, "after a synchronise transfer");
    rx_send(0, 8'hFF, 32'h7000_0003, 64'hFEFE_0101_FEFE_0101);
    rx_send(0, 8'hFF, 32'h7000_000B, 64'hEFFF_1000_FFFF_0000);
    rx_send(0, 8'hFF, 32'h7000_0013, 64'h0);
    rx_send(0, 8'hFF, 32'h7000_001B, 64'h0);
    repeat (20) @(negedge core_clk);
    expect_read(ADDR_STATUS, 32'h3, "after a header");
    rx_send(1, 8'h00, 32'h7000_1000, 64'h0);
    repeat (20) @(negedge core_clk);
    expect_read(ADDR_STATUS, 32'h1, "after a synchronise transfer");
    expect_read(ADDR_DEC_CUT, 32'h1, "after a synchronise transfer inside a frame");
    expect_read(ADDR_REO_SKIP, 32'h0, "after synchronise transfers");

    drops(100, 32'h7000_1000);
    repeat (40) @(negedge core_clk);
    expect_read(ADDR_REO_DROP, 32'd100, "after one drop in every core_clk cycle");
    axi.write(ADDR_REO_DROP, 32'h1234, response, 4'h0);
    expect_read(ADDR_REO_DROP, 32'h0, "after a write without strobes");
    axi.write(ADDR_DEC_CUT, 32'hFFFF_FFFF, response);
    expect_read(ADDR_DEC_CUT, 32'h0, "after a clear");

    fork
      drops(300, 32'h7000_1000);
      begin
        repeat (150) @(negedge core_clk);
        axi.write(ADDR_REO_DROP, 32'h0, response);
        cleared_at = $realtime;
      end
    join
    repeat (40) @(negedge core_clk);
    after = 0;
    foreach (rx_time[i]) if (rx_time[i] > cleared_at) after++;
    reg_read(ADDR_REO_DROP, data);
    if (data > after + 8 || data + 8 < after)
      fail($sformatf("REO_DROP reads %0d after a clear during events, about %0d expected", data, after));

    drops(65540, 32'h7000_1000);
    repeat (40) @(negedge core_clk);
    expect_read(ADDR_REO_DROP, 32'hFFFF, "after more than 65535 drops");
    reg_write(ADDR_REO_DROP, 32'h0);
    expect_read(ADDR_REO_DROP, 32'h0, "after a clear");

    // test mode, ctl_clk taken from core_clk
    // switch on a falling edge, where the new clock source is low and no extra ctl_clk edge can arise
    @(negedge core_clk);
    test_mode = 1;
    fork
      watch_test_mode();
    join_none
    reg_write(ADDR_HOLE_TIMEOUT, 32'h0000_5A5A);
    expect_read(ADDR_HOLE_TIMEOUT, 32'h0000_5A5A, "in test mode");
    expect_read(ADDR_ID, ID_VALUE, "in test mode");
    reg_write(ADDR_CTRL, 32'h4);
    reg_read(ADDR_TS_LO, first);
    first_edge = axi.ar_edge;
    repeat (23) @(negedge core_clk);
    reg_read(ADDR_TS_LO, data);
    // axi.ar_edge still steps once in two core_clk cycles, at the functional ctl_clk rate
    if (data - first != 32'(2 * (axi.ar_edge - first_edge)))
      fail($sformatf("timestamp moved %0d in %0d core_clk cycles in test mode", data - first,
                     2 * (axi.ar_edge - first_edge)));
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // with test_mode at 1 every register output moves on the rising edge of core_clk alone
  task automatic watch_test_mode();
    logic [40:0] early;
    forever begin
      @(posedge core_clk);
      #(core_period * 0.25);
      early = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
      #(core_period * 0.5);
      if (early !== {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp})
        fail("a register port changed between rising edges of core_clk in test mode");
    end
  endtask

  // test mode script

  // bad CRC frames on both lanes, seven MID words each
  task automatic fc_bad_frames(input int count);
    logic [33:0] words[$];
    for (int frame = 0; frame < count; frame++) begin
      words.push_back({DLM_SOF, 32'hBCB5_5656});
      for (int i = 0; i < 7; i++) words.push_back({DLM_MID, 32'hA5A5_0000 + 32'(16 * frame + i)});
      words.push_back({DLM_EOF, 32'hBC95_7575});
      repeat (8) words.push_back({DLM_IDLE, 32'h0});
    end
    fork
      foreach (words[i]) begin
        lane_edge(0);
        lane_drive(0, words[i][33:32], words[i][31:16]);
      end
      foreach (words[i]) begin
        lane_edge(1);
        lane_drive(1, words[i][33:32], words[i][15:0]);
      end
    join
  endtask

  // falling edge in a cycle with the given ctl_phase
  // the call returns 1 ns after the edge, so that the AXI4-Lite driver's own falling-edge step is not raced
  task automatic ctl_phase_align(input logic phase);
    int waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (ctl_phase !== phase && waited < 8);
    if (ctl_phase !== phase) fail($sformatf("ctl_phase never %0d in test mode", phase));
    #(1.0);
  endtask

  task automatic testmode_script();
    logic [31:0] data;
    logic [31:0] first;
    logic [1:0] response;
    longint first_edge;

    @(negedge core_clk);
    test_mode = 1;
    axi.every_core_edge = 1;
    tx_ready_mode = READY_HELD_LOW;
    fork
      watch_test_mode();
    join_none
    expect_read(ADDR_ID, ID_VALUE, "in test mode");
    expect_read(ADDR_ENC_CRC_ERR, 32'h0, "in test mode");
    reg_write(ADDR_CTRL, 32'h1);
    expect_read(ADDR_CTRL, 32'h1, "in test mode");

    // in test mode a write can complete in either phase of ctl_phase, so each update is started in both
    for (int phase = 0; phase < 2; phase++) begin
      ctl_phase_align(1'(phase));
      reg_write(ADDR_HOLE_TIMEOUT, 32'h0000_5A50 + 32'(phase));
      expect_read(ADDR_HOLE_TIMEOUT, 32'h0000_5A50 + 32'(phase), $sformatf("in test mode, ctl_phase %0d", phase));

      ctl_phase_align(1'(phase));
      reg_write(ADDR_TS_HI, 32'h0123_4560 + 32'(phase));
      ctl_phase_align(1'(phase));
      reg_write(ADDR_TS_LO, 32'h89AB_CDE0 + 32'(phase));
      expect_read(ADDR_TS_HI, 32'h0123_4560 + 32'(phase), $sformatf("in test mode, ctl_phase %0d", phase));
      expect_read(ADDR_TS_LO, 32'h89AB_CDE0 + 32'(phase), $sformatf("in test mode, ctl_phase %0d", phase));

      fc_bad_frames(3);
      repeat (100) @(negedge core_clk);
      expect_read(ADDR_ENC_CRC_ERR, 32'd3, "after three frames with a bad CRC in test mode");
      ctl_phase_align(1'(phase));
      if (phase == 0) axi.write(ADDR_ENC_CRC_ERR, 32'h0, response);
      else axi.write(ADDR_ENC_CRC_ERR, 32'hFFFF_FFFF, response, 4'h0);
      if (response !== OKAY) fail($sformatf("clear of ENC_CRC_ERR answered %b in test mode", response));
      expect_read(ADDR_ENC_CRC_ERR, 32'h0, $sformatf("after a clear in test mode, ctl_phase %0d", phase));
    end
    expect_read(ADDR_ENC_DROP, 32'h0, "after frames in test mode");

    // timestamp counts ctl_clk cycles, now one per core_clk cycle
    reg_write(ADDR_CTRL, 32'h5);
    reg_read(ADDR_TS_LO, first);
    first_edge = axi.ar_edge;
    repeat (23) @(negedge core_clk);
    reg_read(ADDR_TS_LO, data);
    if (data - first != 32'(axi.ar_edge - first_edge) || axi.ar_edge - first_edge < 23)
      fail($sformatf("timestamp moved %0d in %0d ctl_clk cycles in test mode", data - first, axi.ar_edge - first_edge));
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // timestamp script

  function automatic logic [31:0] byte_swap(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // byte 0 of the FC word is in bits 31:24
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    for (int i = 3; i >= 0; i--) begin
      crc ^= {24'd0, word[8 * i +: 8]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  // a minimum frame with a good CRC on both lanes, its encapsulation queued as expected on tcp_tx
  task automatic fc_stamped_frame(input int source, input bit timestamped);
    logic [31:0] crc = 32'hFFFF_FFFF;
    logic [31:0] frame[$];
    logic [31:0] stream[$];
    logic [33:0] words[$];
    logic [15:0] length;

    frame.push_back(32'hBCB5_3636);
    for (int i = 0; i < 6; i++) begin
      frame.push_back($urandom);
      crc = crc_word(crc, frame[i + 1]);
    end
    frame.push_back(byte_swap(~crc));
    frame.push_back(32'hBC95_7575);

    // header timestamp words stay 0, since a timestamped frame has its word 2 checked against a range
    length = 16'(7 + frame.size());
    stream = '{32'h0101_FEFE, 32'h0101_FEFE, 32'h0000_FFFF, {length, ~length}, 32'h0, 32'h0, 32'h0};
    foreach (frame[i]) stream.push_back(frame[i]);
    for (int i = 0; i < stream.size(); i += 2) begin
      vector_t entry = '0;
      entry[135:112] = 24'(source);
      entry[104] = i + 2 >= stream.size();
      entry[105] = i == 0;
      entry[106] = i == 0 && timestamped;
      entry[71:64] = 8'hFF;
      entry[63:0] = {byte_swap(stream[i + 1]), byte_swap(stream[i])};
      tx_expected.push_back(entry);
    end

    foreach (frame[i]) words.push_back({i == 0 ? DLM_SOF : i == frame.size() - 1 ? DLM_EOF : DLM_MID, frame[i]});
    repeat (8) words.push_back({DLM_IDLE, 32'h0});
    fork
      foreach (words[i]) begin
        lane_edge(0);
        lane_drive(0, words[i][33:32], words[i][31:16]);
        if (words[i][33:32] == DLM_EOF) fc_eof_stamp[source] = ts_shadow;
      end
      foreach (words[i]) begin
        lane_edge(1);
        lane_drive(1, words[i][33:32], words[i][15:0]);
      end
    join
  endtask

  task automatic timestamp_script();
    logic [63:0] patterns [4] = '{64'hFFFF_FFFF_FFFF_FF00, 64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA,
                                  64'hFFFF_FFFF_FFFF_FF00};

    // the last frame is sent with TS_EN 0, so its header timestamp must be 0
    reg_write(ADDR_CTRL, 32'h5);
    foreach (patterns[i]) begin
      bit timestamped = i < 3;
      if (!timestamped) reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_TS_HI, patterns[i][63:32]);
      reg_write(ADDR_TS_LO, patterns[i][31:0]);
      fc_stamped_frame(i, timestamped);
      barrier(tx_consumed, i + 1, "tcp_tx");
      expect_read(ADDR_TS_HI, patterns[i][63:32], "after the frame");
    end
    expect_read(ADDR_ENC_CRC_ERR, 32'h0, "after frames with a good CRC");
    expect_read(ADDR_ENC_DROP, 32'h0, "after whole frames");
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // runs

  // start with the resets released so that every reset synchroniser sees a falling edge, because Verilator starts
  // flops at 0 and a flop on a gated clock clears only on that edge
  task automatic start_up();
    #(60.0);
    set_resets(RESET_CORE | RESET_AXI | RESET_RX0 | RESET_RX1 | RESET_TX, 0);
    #(RESET_MINIMUM_NS);
    axi_rst_n = 1;
    #(core_period * 1.3);
    core_rst_n = 1;
    #(7.1);
    fc_rx0_rst_n = 1;
    #(3.3);
    fc_rx1_rst_n = 1;
    #(5.9);
    fc_tx_rst_n = 1;
    repeat (30) @(negedge core_clk);
    armed = 1;
  endtask

  task automatic finish_streams(input int cycles);
    int waited = 0;
    while (waited < cycles && !(only_optional(tx_expected) && only_optional(fc_expected))) begin
      @(negedge core_clk);
      waited++;
    end
    if (!only_optional(tx_expected)) fail($sformatf("%0d tcp_tx words never came", tx_expected.size()));
    if (!only_optional(fc_expected)) fail($sformatf("%0d FC words never came", fc_expected.size()));
  endtask

  function automatic bit only_optional(ref vector_t queue[$]);
    foreach (queue[i]) if (!queue[i][107]) return 0;
    return 1;
  endfunction

  task automatic run_vectors();
    int seed;
    if ($value$plusargs("seed=%d", seed)) load_vectors($sformatf("%s%0d", test, seed));
    else load_vectors(test);
    reg_write(ADDR_HOLE_TIMEOUT, param_hole_timeout);
    reg_write(ADDR_CTRL, param_ctrl);
    fork
      fc_lane(0);
      fc_lane(1);
      rx_source();
      if (test == "resets") resets_script();
      if (test == "sweep") sweep_script();
      if (test == "model") model_script();
    join
    finish_streams(20000);
    if (test == "workload") workload_figures();
  endtask

  task automatic workload_figures();
    real span;
    int frames = fc_out_sof.size();
    if (rx_frame_last < rx_time.size()) begin
      $display("FIGURE rx_frame_cycles %0d",
               $rtoi((rx_time[rx_frame_last] - rx_time[rx_frame_first]) / core_period + 1.5));
    end else begin
      fail("the measured tcp_rx frame did not complete");
    end
    $display("FIGURE tx_frame_cycles %0d", tx_frame_cycles);
    if (tx_frame_cycles == 0) fail("no maximum frame on tcp_tx with tcp_tx_ready high");
    if (frames >= 4) begin
      span = fc_out_sof[frames - 1] - fc_out_sof[2];
      $display("FIGURE decap_cycles_per_frame %0d", $rtoi(span / (frames - 3) / core_period + 0.5));
    end else begin
      fail("too few FC frames to measure the decapsulation rate");
    end
    if (!rx_window_full) fail("tcp_rx_ready never fell, so the window was never full");
  endtask

  bit rx_window_full = 0;

  always @(negedge core_clk) begin
    if (rx_active && tcp_rx_valid && !tcp_rx_ready && core_rst_n && fc_tx_rst_n) rx_window_full = 1;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    start_up();
    case (test)
      "registers": registers_script();
      "testmode": begin
        timestamp_script();
        testmode_script();
      end
      default: run_vectors();
    endcase
    repeat (50) @(negedge core_clk);
    report();
  end

  // watchdog
  initial begin
    #(4_000_000.0);
    fail($sformatf("watchdog expired: fc records %0d/%0d, tcp_rx transfers %0d, marks fc %0d tcp %0d, %0d tcp_tx and %0d FC words expected",
                   fc_position[0], fc_in.size(), rx_time.size(), fc_mark_reached, rx_mark_reached, tx_expected.size(),
                   fc_expected.size()));
    report();
  end

  task automatic report();
    errors += axi.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
