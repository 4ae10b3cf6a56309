module fcip_clk_rst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic fc_rxclk0,
  input  logic fc_rx0_rst_n,
  input  logic fc_rxclk1,
  input  logic fc_rx1_rst_n,
  input  logic fc_txclk,
  input  logic fc_tx_rst_n,
  input  logic test_mode,
  output logic ctl_clk,
  output logic ctl_phase,
  output logic core_reset_n,
  output logic control_reset_n,
  output logic rx0_core_reset_n,
  output logic rx0_lane_reset_n,
  output logic rx1_core_reset_n,
  output logic rx1_lane_reset_n,
  output logic tx_lane_reset_n,
  output logic tx_core_reset_n,
  output logic tx_frame_reset_n
);

  logic rx0_reset_n;
  logic rx1_reset_n;
  logic tx_domain_core_reset_n;
  logic rx0_crossing_reset_n;
  logic rx1_crossing_reset_n;
  logic tx_crossing_reset_n;

  // core and control domains
  fcip_reset_sync u_core_reset (
    .clk(core_clk),
    .raw_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  fcip_reset_sync u_control_reset (
    .clk(core_clk),
    .raw_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .rst_n(control_reset_n)
  );

  // ctl_clk, core_clk gated open in every other cycle, held closed by the control reset
  // the gate opens on the edge that ends a cycle with ctl_phase high, so the control registers take the
  // core_clk tree's edge through one gate, and test_mode holds it open
  always_ff @(posedge core_clk) begin
    ctl_phase <= control_reset_n & ~ctl_phase;
  end

  fcip_clock_gate u_ctl_clock_gate (
    .clk(core_clk),
    .enable(ctl_phase),
    .test_enable(test_mode),
    .gated_clk(ctl_clk)
  );

  // receive lanes
  // the core (read) side of each lane fifo is cleared first and the lane (write) side follows through
  // a synchroniser of the core side's reset, so a read side never runs while the write pointer jumps to 0
  fcip_reset_sync u_rx0_reset (
    .clk(core_clk),
    .raw_rst_n(fc_rx0_rst_n),
    .test_mode(test_mode),
    .rst_n(rx0_reset_n)
  );

  fcip_reset_sync u_rx1_reset (
    .clk(core_clk),
    .raw_rst_n(fc_rx1_rst_n),
    .test_mode(test_mode),
    .rst_n(rx1_reset_n)
  );

  assign rx0_core_reset_n = core_reset_n & rx0_reset_n;
  assign rx1_core_reset_n = core_reset_n & rx1_reset_n;

  // one flop drives each crossing synchroniser
  always_ff @(posedge core_clk) begin
    rx0_crossing_reset_n <= rx0_core_reset_n;
    rx1_crossing_reset_n <= rx1_core_reset_n;
  end

  fcip_reset_sync u_rx0_lane_reset (
    .clk(fc_rxclk0),
    .raw_rst_n(rx0_crossing_reset_n),
    .test_mode(test_mode),
    .rst_n(rx0_lane_reset_n)
  );

  fcip_reset_sync u_rx1_lane_reset (
    .clk(fc_rxclk1),
    .raw_rst_n(rx1_crossing_reset_n),
    .test_mode(test_mode),
    .rst_n(rx1_lane_reset_n)
  );

  // transmit lanes
  // here the fc_txclk (read) side is cleared first and the core (write) side follows
  fcip_reset_sync u_tx_frame_reset (
    .clk(fc_txclk),
    .raw_rst_n(fc_tx_rst_n),
    .test_mode(test_mode),
    .rst_n(tx_frame_reset_n)
  );

  fcip_reset_sync u_tx_core_reset (
    .clk(fc_txclk),
    .raw_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(tx_domain_core_reset_n)
  );

  assign tx_lane_reset_n = tx_frame_reset_n & tx_domain_core_reset_n;

  always_ff @(posedge fc_txclk) begin
    tx_crossing_reset_n <= tx_lane_reset_n;
  end

  fcip_reset_sync u_tx_fifo_reset (
    .clk(core_clk),
    .raw_rst_n(tx_crossing_reset_n),
    .test_mode(test_mode),
    .rst_n(tx_core_reset_n)
  );

endmodule
