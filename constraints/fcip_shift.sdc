source /opt/signoff/sdc.tcl

# every clock at 20 MHz while the chains shift
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name fc_rxclk0 -period 50.0 [get_ports fc_rxclk0]
create_clock -name fc_rxclk1 -period 50.0 [get_ports fc_rxclk1]
create_clock -name fc_txclk -period 50.0 [get_ports fc_txclk]
create_generated_clock -name fc_tx0_clk -source [get_ports fc_txclk] -divide_by 1 -invert [get_ports fc_tx0_clk]
create_generated_clock -name fc_tx1_clk -source [get_ports fc_txclk] -divide_by 1 -invert [get_ports fc_tx1_clk]
set_clock_uncertainty -setup 1.500 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# shift mode holds test_mode and scan_en high, so the control registers take every core_clk edge through their gate
set_case_analysis 1 [get_ports test_mode]
# shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]
# the chip holds every reset inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n fc_rx0_rst_n fc_rx1_rst_n fc_tx_rst_n}]

source constraints/fcip_common.sdc

# ports on core_clk, control registers included, to the chip's test pins
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {tcp_tx_ready tcp_rx_valid tcp_rx_data* tcp_rx_keep* tcp_rx_seq* tcp_rx_lost
  axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {tcp_tx_valid tcp_tx_data* tcp_tx_keep* tcp_rx_ready ctl_phase
  axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# lane ports and lane chains on their own clocks
foreach {lane clock chain} {0 fc_rxclk0 8 1 fc_rxclk1 9} {
  set lane_outside [at_mean_arrival $clock]
  set lane_inputs [get_ports "fc_rx${lane}_data* fc_rx${lane}_dlm* scan_in\[$chain\]"]
  set_input_delay {*}$lane_outside -max 20.0 $lane_inputs
  set_input_delay {*}$lane_outside -min 0.0 $lane_inputs
  set_output_delay {*}$lane_outside -max 20.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$lane_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set transmit_outside [at_mean_arrival fc_txclk]
set transmit_outputs [get_ports {fc_tx0_data* fc_tx0_dlm* fc_tx1_data* fc_tx1_dlm* scan_out[10]}]
set_input_delay {*}$transmit_outside -max 20.0 [get_ports {scan_in[10]}]
set_input_delay {*}$transmit_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$transmit_outside -max 20.0 $transmit_outputs
set_output_delay {*}$transmit_outside -min 0.0 $transmit_outputs

source constraints/fcip_crossings.sdc
