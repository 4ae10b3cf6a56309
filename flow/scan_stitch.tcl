# scan chains by clock domain, stitched by location after global placement

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# chains: first scan_in and scan_out bit, chain count, clocks of the domain
set domains {
  0 8 {core_clk ctl_clk}
  8 1 fc_rxclk0
  9 1 fc_rxclk1
  10 1 fc_txclk
}

# instance and place of each register
proc located {cells} {
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    lappend found [list $inst $x $y]
  }
  return $found
}

foreach {first count clocks} $domains {
  set rising {}
  set falling {}
  foreach clock $clocks {
    foreach cell [all_registers -cells -edge_triggered -rise_clock [get_clocks $clock]] {
      if {[[sta::sta_to_db_inst $cell] findITerm SCD] ne "NULL"} { lappend rising $cell }
    }
    foreach cell [all_registers -cells -edge_triggered -fall_clock [get_clocks $clock]] {
      if {[[sta::sta_to_db_inst $cell] findITerm SCD] ne "NULL"} { lappend falling $cell }
    }
  }
  set rising [located [lsort -unique $rising]]
  set falling [located [lsort -unique $falling]]
  set total [expr {[llength $rising] + [llength $falling]}]
  utl::report "scan: [join $clocks +] has $total scan flops ([llength $falling] on the falling edge) in $count chains"

  # chains lie in bands along the strip, each running west in the lower half of its band and back
  # east in the upper half, so that both ends sit at the test pins on the east edge
  set rising [lsort -integer -index 2 $rising]
  set flops [llength $rising]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $rising [expr {$chain * $flops / $count}] [expr {($chain + 1) * $flops / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order {}
    # falling-edge flops go first, so that no bit passes two flops in one cycle
    if {$chain == 0} { foreach entry $falling { lappend order [lindex $entry 0] } }
    foreach entry [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] { lappend order [lindex $entry 0] }
    foreach entry [lsort -integer -index 1 [lrange $band $half end]] { lappend order [lindex $entry 0] }

    # a chain never ends on a synchroniser's first stage, whose output must feed only the second
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match */stage1* [[lindex $order $last] getName]]} { incr last -1 }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # scan_in, through every flop, to scan_out
    set bit [expr {$first + $chain}]
    set input [$block findBTerm "scan_in\[$bit\]"]
    if {[$input getNet] eq "NULL"} { $input connect [odb::dbNet_create $block "scan_in\[$bit\]"] }
    set previous [$input getNet]
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "[$inst getName]_scan"] }
      set previous [$output getNet]
    }

    # the port's buffer, or else the port, leaves the tie cell that held it low
    set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set driver [lindex [lmap iterm [$port_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set tie [$driver getInst]
      [$block findBTerm "scan_out\[$bit\]"] disconnect
      [$block findBTerm "scan_out\[$bit\]"] connect $previous
    } else {
      set buffer_input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      set tie_net [$buffer_input getNet]
      set tie [[lindex [lmap iterm [$tie_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
      $buffer_input connect $previous
    }
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} { odb::dbNet_destroy $net } else { incr loads }
      }
    }
    if {$loads == 0} { odb::dbInst_destroy $tie }
    utl::report "scan: chain $bit has [llength $order] flops"
  }
}

# every scan port meets its chain through a buffer beside the pin, which the tie cells and the
# stitching above may have left out
set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set others [$net getITerms]
  if {[llength $others] == 1} {
    set master [[[lindex $others 0] getInst] getMaster]
    if {[string match sky130_fd_sc_hd__buf* [$master getName]]} continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master ${name}_port_buffer]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED

  # the port keeps its net, whose name a netlist writer ties to the port, and the chain moves to a new one
  set chain_net [odb::dbNet_create $block ${name}_chain]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $chain_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $chain_net
  } else {
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm X] connect $net
  }
  incr buffered
}
global_connect
utl::report "scan: $buffered scan ports buffered"
