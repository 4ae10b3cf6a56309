source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 13.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.400 [get_clocks core_clk]

# control clock, core_clk gated open in every other cycle, high for the first half of the open cycle
create_generated_clock -name ctl_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clk_rst/u_ctl_clock_gate/u_gate/GCLK] -comment "ctl_clk is generated on the control clock gate output"
set_clock_uncertainty -setup 0.800 [get_clocks ctl_clk]

# fc lane clocks
create_clock -name fc_rxclk0 -period 18.823 [get_ports fc_rxclk0]
create_clock -name fc_rxclk1 -period 18.823 [get_ports fc_rxclk1]
create_clock -name fc_txclk -period 18.823 [get_ports fc_txclk]
create_generated_clock -name fc_tx0_clk -source [get_ports fc_txclk] -divide_by 1 -invert [get_ports fc_tx0_clk]
create_generated_clock -name fc_tx1_clk -source [get_ports fc_txclk] -divide_by 1 -invert [get_ports fc_tx1_clk]
set_clock_uncertainty -setup 0.565 [get_clocks {fc_rxclk0 fc_rxclk1 fc_txclk fc_tx0_clk fc_tx1_clk}]

set_clock_uncertainty -hold 0.050 [all_clocks]

# the flow leaves scan_en and test_mode free, so that placement and repair see the shift paths and
# buffer the test_mode net, which repair skips under case analysis
if {![info exists ::env(FCIP_FLOW)]} {
  # functional mode holds test_mode low, so the control clock gate opens every other cycle, and scan_en low
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/fcip_common.sdc

# tcp interface on core_clk, from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set tcp_inputs [get_ports {tcp_tx_ready tcp_rx_valid tcp_rx_data* tcp_rx_keep* tcp_rx_seq* tcp_rx_lost}]
set tcp_outputs [get_ports {tcp_tx_valid tcp_tx_data* tcp_tx_keep* tcp_rx_ready}]
set_input_delay {*}$core_outside -max 6.0 $tcp_inputs
set_input_delay {*}$core_outside -min 0.0 $tcp_inputs
set_output_delay {*}$core_outside -max 6.0 $tcp_outputs
set_output_delay {*}$core_outside -min 0.0 $tcp_outputs

# phase output and core scan chains on core_clk
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {ctl_phase scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 6.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 6.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# asynchronous resets, each against the clock of the synchroniser that first takes it
set core_resets [get_ports {core_rst_n axi_rst_n fc_rx0_rst_n fc_rx1_rst_n}]
set_input_delay {*}$core_outside -max 6.0 $core_resets
set_input_delay {*}$core_outside -min 0.0 $core_resets
set transmit_outside [at_mean_arrival fc_txclk]
set_input_delay {*}$transmit_outside -max 6.0 [get_ports fc_tx_rst_n]
set_input_delay {*}$transmit_outside -min 0.0 [get_ports fc_tx_rst_n]

# axi4-lite on ctl_clk, to a distant fabric
set control_outside [at_mean_arrival ctl_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$control_outside -max 13.3 $axi_inputs
set_input_delay {*}$control_outside -min 0.0 $axi_inputs
set_output_delay {*}$control_outside -max 13.3 $axi_outputs
set_output_delay {*}$control_outside -min 0.0 $axi_outputs

# fc receive, valid from 2.5 ns before to 2.5 ns after the lane clock edge at the pins
foreach lane {0 1} {
  set lane_inputs [get_ports "fc_rx${lane}_data* fc_rx${lane}_dlm*"]
  set_input_delay -clock fc_rxclk$lane -max 16.323 $lane_inputs
  set_input_delay -clock fc_rxclk$lane -min 2.5 $lane_inputs
}

# fc transmit, 7.5 ns of setup and hold at the pins against each forwarded clock
foreach lane {0 1} {
  set lane_outputs [get_ports "fc_tx${lane}_data* fc_tx${lane}_dlm*"]
  set_output_delay -clock fc_tx${lane}_clk -max 7.5 $lane_outputs
  set_output_delay -clock fc_tx${lane}_clk -min -7.5 $lane_outputs
}

# lane scan chains on their own clocks
foreach {chain clock} {8 fc_rxclk0 9 fc_rxclk1 10 fc_txclk} {
  set lane_outside [at_mean_arrival $clock]
  set_input_delay {*}$lane_outside -max 6.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$lane_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$lane_outside -max 6.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$lane_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

source constraints/fcip_crossings.sdc
