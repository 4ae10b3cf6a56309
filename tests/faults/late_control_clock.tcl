# deliberate test bug: six clkbuf_1 stages between the ctl_clk gate and its registers in the routed
# database, so that in shift mode the control registers take core_clk about 1.5 ns late
set database build/flow/results/sky130hd/fcip/base/6_final.odb
read_db $database

set block [ord::get_db_block]
set gate [$block findInst u_clk_rst/u_ctl_clock_gate/u_gate]
if {$gate eq "NULL"} {
  puts "late_control_clock: no ctl_clk gate"
  exit 1
}
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set source [[$gate findITerm GCLK] getNet]
set loads [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
foreach iterm $loads {
  $iterm disconnect
}
for {set stage 0} {$stage < 6} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_control_$stage]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block late_control_${stage}_clk]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  set source $net
}
foreach iterm $loads {
  $iterm connect $source
}
puts "late_control_clock: [llength $loads] loads of [$gate getName] behind six clkbuf_1 stages"
write_db $database
