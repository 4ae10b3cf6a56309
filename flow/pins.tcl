# pins by interface and edge, in groups centred on the macros they serve

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# macro spans by label
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {. /} [$inst getName]]
  set box [$inst getBBox]
  set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  switch -- $name {
    u_reorder/u_bank0_lo/u_macro { dict set spans REO0 $span }
    u_reorder/u_bank1_hi/u_macro { dict set spans REO3 $span }
    u_decap/u_egress/u_ram_lo/u_macro { dict set spans EGR0 $span }
    u_decap/u_egress/u_ram_hi/u_macro { dict set spans EGR1 $span }
    u_encap/u_ram_lo/u_macro { dict set spans ING0 $span }
    u_encap/u_ram_hi/u_macro { dict set spans ING1 $span }
  }
}
proc middle {spans first last} {
  return [expr {([lindex [dict get $spans $first] 0] + [lindex [dict get $spans $last] 1]) / 2}]
}

# bus bits in the order given, msb first where the range says so
proc bits {name high low} {
  set names {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {$bit != $low + $step} {incr bit $step} { lappend names "$name\[$bit\]" }
  return $names
}

# one group of pins along an edge, centred on a point, on the layer's tracks
proc place_group {edge centre pitch names} {
  upvar die_width die_width die_height die_height
  set count [llength $names]
  if {$edge in {north south}} {
    set layer met2
    set offset 0.23
    set track 0.46
    set size {0.28 1.0}
  } else {
    set layer met3
    set offset 0.34
    set track 0.68
    set size {1.0 0.30}
  }
  set start [expr {$centre - $pitch * ($count - 1) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$offset + round(($start + $index * $pitch - $offset) / $track) * $track}]
    switch -- $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# fc receive lanes over the ingress buffer, each lane clock among its data pins
set lane0 [concat [bits fc_rx0_data 15 8] [bits fc_rx0_dlm 1 0] fc_rxclk0 [bits fc_rx0_data 7 0] fc_rx0_rst_n]
set lane1 [concat [bits fc_rx1_data 15 8] [bits fc_rx1_dlm 1 0] fc_rxclk1 [bits fc_rx1_data 7 0] fc_rx1_rst_n]
place_group north [middle $spans ING0 ING0] 4.6 $lane0
place_group north [middle $spans ING1 ING1] 4.6 $lane1

# fc transmit lanes over the egress buffer, each forwarded clock among its data pins
set lane0 [concat [bits fc_tx0_data 15 8] [bits fc_tx0_dlm 1 0] fc_tx0_clk [bits fc_tx0_data 7 0]]
set lane1 [concat [bits fc_tx1_data 15 8] [bits fc_tx1_dlm 1 0] fc_tx1_clk [bits fc_tx1_data 7 0]]
place_group north [expr {[middle $spans EGR0 EGR1] - 120}] 4.6 $lane0
place_group north [middle $spans EGR0 EGR1] 4.6 {fc_txclk fc_tx_rst_n}
place_group north [expr {[middle $spans EGR0 EGR1] + 120}] 4.6 $lane1

# tcp receive under the reorder buffer, tcp transmit under the ingress buffer
set receive [concat tcp_rx_valid tcp_rx_ready tcp_rx_lost [bits tcp_rx_keep 0 7] [bits tcp_rx_data 0 63] [bits tcp_rx_seq 0 31]]
set transmit [concat tcp_tx_valid tcp_tx_ready [bits tcp_tx_keep 0 7] [bits tcp_tx_data 0 63]]
place_group south [middle $spans REO0 REO3] 9.2 $receive
place_group south [middle $spans ING0 ING1] 9.2 $transmit

# core clock and reset at the middle of the south edge
place_group south [expr {$die_width / 2}] 9.2 {core_rst_n core_clk}

# axi4-lite and the phase output on the west edge
set axi [concat axi_rst_n ctl_phase axi_awvalid axi_awready [bits axi_awaddr 11 0] \
  axi_wvalid axi_wready [bits axi_wdata 31 0] [bits axi_wstrb 3 0] axi_bvalid axi_bready [bits axi_bresp 1 0] \
  axi_arvalid axi_arready [bits axi_araddr 11 0] axi_rvalid axi_rready [bits axi_rdata 31 0] [bits axi_rresp 1 0]]
place_group west [expr {$die_height / 2}] 6.8 $axi

# test pins on the east edge
place_group east [expr {$die_height / 2}] 13.6 [concat test_mode scan_en [bits scan_in 0 10] [bits scan_out 0 10]]

# every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { utl::error FLW 904 "port [$bterm getName] has no place" }
}
