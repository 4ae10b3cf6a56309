`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 11;
  localparam int DOMAINS = 4;
  localparam int DEPTH = 4096;
  localparam int UNTRACED = 1024;
  localparam real PERIOD = 50.0;

  logic        core_clk = 0;
  logic        fc_rxclk0 = 0;
  logic        fc_rxclk1 = 0;
  logic        fc_txclk = 0;
  logic        core_rst_n = 1;
  logic        axi_rst_n = 1;
  logic        fc_rx0_rst_n = 1;
  logic        fc_rx1_rst_n = 1;
  logic        fc_tx_rst_n = 1;
  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [10:0] scan_in = '0;
  wire  [10:0] scan_out;

  wire         ctl_phase;
  wire         fc_tx0_clk;
  wire  [15:0] fc_tx0_data;
  wire  [1:0]  fc_tx0_dlm;
  wire         fc_tx1_clk;
  wire  [15:0] fc_tx1_data;
  wire  [1:0]  fc_tx1_dlm;
  wire         tcp_tx_valid;
  wire  [63:0] tcp_tx_data;
  wire  [7:0]  tcp_tx_keep;
  wire         tcp_rx_ready;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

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
    .fc_rx0_data(16'h0),
    .fc_rx0_dlm(2'b00),
    .fc_rx1_data(16'h0),
    .fc_rx1_dlm(2'b00),
    .fc_tx0_clk(fc_tx0_clk),
    .fc_tx0_data(fc_tx0_data),
    .fc_tx0_dlm(fc_tx0_dlm),
    .fc_tx1_clk(fc_tx1_clk),
    .fc_tx1_data(fc_tx1_data),
    .fc_tx1_dlm(fc_tx1_dlm),
    .tcp_tx_valid(tcp_tx_valid),
    .tcp_tx_ready(1'b0),
    .tcp_tx_data(tcp_tx_data),
    .tcp_tx_keep(tcp_tx_keep),
    .tcp_rx_valid(1'b0),
    .tcp_rx_ready(tcp_rx_ready),
    .tcp_rx_data(64'h0),
    .tcp_rx_keep(8'h0),
    .tcp_rx_seq(32'h0),
    .tcp_rx_lost(1'b0),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'h0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'h0),
    .axi_wstrb(4'h0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'h0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chains of each clock domain
  int first_chain[DOMAINS] = '{0, 8, 9, 10};
  int last_chain[DOMAINS] = '{7, 8, 9, 10};
  string clock_name[DOMAINS] = '{"core_clk", "fc_rxclk0", "fc_rxclk1", "fc_txclk"};

  int expected[CHAINS];
  int measured[CHAINS];
  bit failed[CHAINS];
  bit pattern[CHAINS][DEPTH];
  int seed = 1;

  task automatic set_clock(int domain, logic level);
    case (domain)
      0: core_clk = level;
      1: fc_rxclk0 = level;
      2: fc_rxclk1 = level;
      default: fc_txclk = level;
    endcase
  endtask

  // one shift: scan_in is set in the low phase and held over both edges, and scan_out is read in the
  // high phase, so a falling-edge flop at the head of a chain adds one cycle like any other
  task automatic shift(int domain, logic [10:0] data, output logic [10:0] sampled);
    for (int chain = first_chain[domain]; chain <= last_chain[domain]; chain++) scan_in[chain] = data[chain];
    #(PERIOD / 4);
    set_clock(domain, 1);
    #(PERIOD / 4);
    sampled = scan_out;
    #(PERIOD / 4);
    set_clock(domain, 0);
    #(PERIOD / 4);
  endtask

  task automatic fail(int chain, string message);
    if (!failed[chain]) $display("chain %0d: %s", chain, message);
    failed[chain] = 1;
  endtask

  task automatic test_domain(int domain);
    logic [10:0] sampled;
    int longest = 0;
    int cycles;

    // a chain that the netlist trace could not follow (length 0) is still shifted, to show where it goes
    for (int chain = first_chain[domain]; chain <= last_chain[domain]; chain++) begin
      if (expected[chain] == 0) fail(chain, "the netlist trace found no complete chain");
      if (expected[chain] > longest) longest = expected[chain];
      if (expected[chain] == 0 && longest < UNTRACED) longest = UNTRACED;
    end
    cycles = 2 * longest + 16;

    // fill with zeros, then every output must be 0
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      shift(domain, '0, sampled);
      for (int chain = first_chain[domain]; chain <= last_chain[domain]; chain++)
        if (cycle > (expected[chain] ? expected[chain] : cycles - 16) && sampled[chain] !== 1'b0)
          fail(chain, $sformatf("scan_out is %b after %0d shifts of 0", sampled[chain], cycle));
    end

    // one marker bit gives the length
    for (int chain = first_chain[domain]; chain <= last_chain[domain]; chain++) measured[chain] = 0;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      shift(domain, cycle == 1 ? '1 : '0, sampled);
      for (int chain = first_chain[domain]; chain <= last_chain[domain]; chain++) begin
        if (sampled[chain] === 1'b1 && measured[chain] == 0) measured[chain] = cycle;
        else if (sampled[chain] !== 1'b0)
          fail(chain, $sformatf("scan_out is %b at marker shift %0d", sampled[chain], cycle));
      end
    end
    for (int chain = first_chain[domain]; chain <= last_chain[domain]; chain++)
      if (measured[chain] != expected[chain])
        fail(chain, $sformatf("marker took %0d shifts, the netlist has %0d scan flops", measured[chain], expected[chain]));

    // random pattern, compared bit for bit once it has passed the chain
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [10:0] data;
      data = $random(seed);
      for (int chain = first_chain[domain]; chain <= last_chain[domain]; chain++) pattern[chain][cycle] = data[chain];
      shift(domain, data, sampled);
      for (int chain = first_chain[domain]; chain <= last_chain[domain]; chain++) begin
        logic want;
        want = cycle + 1 >= expected[chain] ? pattern[chain][cycle + 1 - expected[chain]] : 1'b0;
        if (expected[chain] != 0 && sampled[chain] !== want)
          fail(chain, $sformatf("random shift %0d gives %b, expected %b", cycle + 1, sampled[chain], want));
      end
    end
  endtask

  initial begin
    bit any_failed;
    int value;

    any_failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 0 || 2 * value + 16 > DEPTH) begin
        $display("SCAN FAIL: no usable +length%0d", chain);
        $finish;
      end
      expected[chain] = value;
    end
    void'($value$plusargs("seed=%d", seed));

    for (int domain = 0; domain < DOMAINS; domain++) begin
      test_domain(domain);
      for (int chain = first_chain[domain]; chain <= last_chain[domain]; chain++) begin
        $display("chain %2d  %-9s  length %4d  netlist %4d  %s", chain, clock_name[domain], measured[chain],
                 expected[chain], failed[chain] ? "FAIL" : "PASS");
        any_failed |= failed[chain];
      end
    end

    if (any_failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
