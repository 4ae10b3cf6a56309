module fcip (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        fc_rxclk0,
  input  logic        fc_rxclk1,
  input  logic        fc_rx0_rst_n,
  input  logic        fc_rx1_rst_n,
  input  logic        fc_txclk,
  input  logic        fc_tx_rst_n,
  output logic        ctl_phase,

  input  logic [15:0] fc_rx0_data,
  input  logic [1:0]  fc_rx0_dlm,
  input  logic [15:0] fc_rx1_data,
  input  logic [1:0]  fc_rx1_dlm,

  output logic        fc_tx0_clk,
  output logic [15:0] fc_tx0_data,
  output logic [1:0]  fc_tx0_dlm,
  output logic        fc_tx1_clk,
  output logic [15:0] fc_tx1_data,
  output logic [1:0]  fc_tx1_dlm,

  output logic        tcp_tx_valid,
  input  logic        tcp_tx_ready,
  output logic [63:0] tcp_tx_data,
  output logic [7:0]  tcp_tx_keep,
  input  logic        tcp_rx_valid,
  output logic        tcp_rx_ready,
  input  logic [63:0] tcp_rx_data,
  input  logic [7:0]  tcp_rx_keep,
  input  logic [31:0] tcp_rx_seq,
  input  logic        tcp_rx_lost,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  logic         ctl_clk;
  logic         core_reset_n;
  logic         rx0_lane_reset_n;
  logic         rx1_lane_reset_n;

  // these resets also feed a divider hold or another domain's reset synchroniser
  /* verilator lint_off SYNCASYNCNET */
  logic         control_reset_n;
  logic         rx0_core_reset_n;
  logic         rx1_core_reset_n;
  logic         tx_lane_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic         tx_core_reset_n;
  logic         tx_frame_reset_n;

  logic         cfg_encap_enable;
  logic         cfg_decap_enable;
  logic         cfg_timestamp_enable;
  logic [23:0]  cfg_hole_timeout;
  logic [63:0]  timestamp;
  logic         status_synced;
  logic         status_locked;
  logic         event_enc_crc_error;
  logic         event_enc_drop;
  logic         event_lane_error;
  logic         event_dec_crc_error;
  logic         event_dec_header_error;
  logic         event_dec_cut;
  logic         event_reo_skip;
  logic         event_reo_drop;

  logic         rx0_valid;
  logic [1:0]   rx0_dlm;
  logic [15:0]  rx0_data;
  logic         rx0_pop;
  logic         rx0_flush;
  logic         rx1_valid;
  logic [1:0]   rx1_dlm;
  logic [15:0]  rx1_data;
  logic         rx1_pop;
  logic         rx1_flush;

  logic         rd_valid;
  logic [127:0] rd_data;
  logic [15:0]  rd_mask;
  logic         rd_skip;
  logic         rd_stop;

  logic         txf_push;
  logic [1:0]   txf_dlm;
  logic [31:0]  txf_data;
  logic         txf_full;
  logic         txf_flush;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clocks and resets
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
    .event_enc_crc_error(event_enc_crc_error),
    .event_enc_drop(event_enc_drop),
    .event_lane_error(event_lane_error),
    .event_dec_crc_error(event_dec_crc_error),
    .event_dec_header_error(event_dec_header_error),
    .event_dec_cut(event_dec_cut),
    .event_reo_skip(event_reo_skip),
    .event_reo_drop(event_reo_drop),
    .cfg_encap_enable(cfg_encap_enable),
    .cfg_decap_enable(cfg_decap_enable),
    .cfg_timestamp_enable(cfg_timestamp_enable),
    .cfg_hole_timeout(cfg_hole_timeout),
    .timestamp(timestamp)
  );

  // receive lanes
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

  fcip_rx_lane u_rx_lane1 (
    .fc_rxclk(fc_rxclk1),
    .lane_rst_n(rx1_lane_reset_n),
    .fc_rx_data(fc_rx1_data),
    .fc_rx_dlm(fc_rx1_dlm),
    .core_clk(core_clk),
    .core_rst_n(rx1_core_reset_n),
    .rx_valid(rx1_valid),
    .rx_dlm(rx1_dlm),
    .rx_data(rx1_data),
    .rx_pop(rx1_pop),
    .rx_flush(rx1_flush)
  );

  // encapsulation
  fcip_encap u_encap (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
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
    .cfg_enable(cfg_encap_enable),
    .cfg_timestamp_enable(cfg_timestamp_enable),
    .timestamp(timestamp),
    .event_crc_error(event_enc_crc_error),
    .event_drop(event_enc_drop),
    .event_lane_error(event_lane_error)
  );

  // decapsulation
  // table size nearest the planned cell count, from the first synthesis
  fcip_reorder #(
    .REORDER_ENTRIES(8)
  ) u_reorder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .tcp_rx_valid(tcp_rx_valid),
    .tcp_rx_ready(tcp_rx_ready),
    .tcp_rx_data(tcp_rx_data),
    .tcp_rx_keep(tcp_rx_keep),
    .tcp_rx_seq(tcp_rx_seq),
    .tcp_rx_lost(tcp_rx_lost),
    .cfg_enable(cfg_decap_enable),
    .cfg_hole_timeout(cfg_hole_timeout),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_mask(rd_mask),
    .rd_skip(rd_skip),
    .rd_stop(rd_stop),
    .status_synced(status_synced),
    .event_skip(event_reo_skip),
    .event_drop(event_reo_drop)
  );

  fcip_decap u_decap (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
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
    .event_crc_error(event_dec_crc_error),
    .event_header_error(event_dec_header_error),
    .event_cut(event_dec_cut)
  );

  // transmit lanes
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

endmodule
