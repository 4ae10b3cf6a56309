set crossing_delay 13.3

# asynchronous resets reach only their synchronisers, so they are bounded and have no hold check
set reset_ports [get_ports {core_rst_n axi_rst_n fc_rx0_rst_n fc_rx1_rst_n fc_tx_rst_n}]
set_max_delay $crossing_delay -ignore_clock_latency -from $reset_ports
# asynchronous reset inputs carry no hold relation to any clock
set_false_path -hold -from $reset_ports

# the first stage of every two-flop synchroniser samples another clock's register, so its input is
# bounded to keep the bits of a gray pointer within one period and has no hold check
set synchroniser_inputs [get_pins -hierarchical */stage1*/D]
set_max_delay $crossing_delay -ignore_clock_latency -to $synchroniser_inputs
# synchroniser inputs carry no hold relation to the sampling clock
set_false_path -hold -to $synchroniser_inputs

# fifo words are read only under a synchronised pointer, two or more cycles after they were written
foreach {fifo clock} {u_rx_lane0/u_fifo core_clk u_rx_lane1/u_fifo core_clk u_tx_lane/u_fifo fc_txclk} {
  set storage [get_cells -hierarchical $fifo/storage*]
  # bounded like the pointers that qualify them
  set_max_delay $crossing_delay -ignore_clock_latency -from $storage -to [get_clocks $clock]
  # the words are stable while they are read, so they have no hold check
  set_false_path -hold -from $storage -to [get_clocks $clock]
}
