`timescale 1ns/1ps
module reset_tb;

  localparam real CORE_HALF = 6.6665;
  localparam real LANE_HALF = 9.4115;
  localparam real RESET_NS = 200.0;
  localparam real CHECK_NS = 4000.0;
  localparam int OUTPUTS = 18;

  logic        core_clk = 0;
  logic        fc_rxclk0 = 0;
  logic        fc_rxclk1 = 0;
  logic        fc_txclk = 0;
  logic        core_rst_n = 0;
  logic        axi_rst_n = 0;
  logic        fc_rx0_rst_n = 0;
  logic        fc_rx1_rst_n = 0;
  logic        fc_tx_rst_n = 0;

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
  wire  [10:0] scan_out;

  // idle inputs: no transfer offered, every sink ready, IDLE words on the receive lanes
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
    .tcp_tx_ready(1'b1),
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
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'h0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(11'h0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  initial #1.3 forever #(LANE_HALF) fc_rxclk0 = ~fc_rxclk0;
  initial #4.1 forever #(LANE_HALF) fc_rxclk1 = ~fc_rxclk1;
  initial #7.7 forever #(LANE_HALF) fc_txclk = ~fc_txclk;

  // checked outputs
  // left out: axi_rdata, which is read data that the interface defines only while axi_rvalid is high,
  // and scan_out, which in functional mode shows the last flop of each chain, some of them data
  // registers without a reset
  string names[OUTPUTS] = '{
    "ctl_phase", "fc_tx0_clk", "fc_tx1_clk", "fc_tx0_dlm", "fc_tx1_dlm",
    "tcp_tx_valid", "tcp_tx_keep", "tcp_rx_ready",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp",
    "fc_tx0_data", "fc_tx1_data", "tcp_tx_data"
  };
  logic [63:0] values[OUTPUTS];
  realtime first_unknown[OUTPUTS];
  int unknown_count[OUTPUTS];
  bit checking = 0;

  // the interface fixes fc_txN_data and tcp_tx_data at 0 while their lanes and stream are idle, so
  // these data outputs are checked with the control outputs
  task automatic sample();
    values[0] = ctl_phase;
    values[1] = fc_tx0_clk;
    values[2] = fc_tx1_clk;
    values[3] = fc_tx0_dlm;
    values[4] = fc_tx1_dlm;
    values[5] = tcp_tx_valid;
    values[6] = tcp_tx_keep;
    values[7] = tcp_rx_ready;
    values[8] = axi_awready;
    values[9] = axi_wready;
    values[10] = axi_bvalid;
    values[11] = axi_bresp;
    values[12] = axi_arready;
    values[13] = axi_rvalid;
    values[14] = axi_rresp;
    values[15] = fc_tx0_data;
    values[16] = fc_tx1_data;
    values[17] = tcp_tx_data;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ((^values[index]) === 1'bx) begin
        if (unknown_count[index] == 0) first_unknown[index] = $realtime;
        unknown_count[index]++;
      end
    end
  endtask

  // outputs settle 1 ns after a clock edge, so they are read 3 ns after each edge of the clocks that drive them
  always @(core_clk) if (checking) #3 sample();
  always @(fc_txclk) if (checking) #3 sample();

  initial begin
    bit any_failed;
    int unknown_at_start;

    // every flop starts X, so before the reset synchronisers have passed the reset some output must be X
    #1;
    sample();
    unknown_at_start = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) unknown_at_start++;
      unknown_count[index] = 0;
    end
    $display("%0d of %0d outputs X or Z at 1 ns", unknown_at_start, OUTPUTS);

    #(RESET_NS - 1);
    core_rst_n = 1;
    axi_rst_n = 1;
    fc_rx0_rst_n = 1;
    fc_rx1_rst_n = 1;
    fc_tx_rst_n = 1;
    checking = 1;
    #(CHECK_NS);
    checking = 0;

    any_failed = unknown_at_start == 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("%-13s X or Z in %0d samples, first at %0.1f ns  FAIL", names[index], unknown_count[index],
                 first_unknown[index]);
        any_failed = 1;
      end else begin
        $display("%-13s defined  PASS", names[index]);
      end
    end
    $display("%0d outputs checked from the release of every reset at %0.0f ns to %0.0f ns", OUTPUTS, RESET_NS,
             RESET_NS + CHECK_NS);
    if (any_failed) $display("RESET_X FAIL");
    else $display("RESET_X PASS");
    $finish;
  end

endmodule
