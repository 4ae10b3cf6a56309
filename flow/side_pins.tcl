# a strong driver beside each SRAM side pin, in the channel sites that the soft blockages keep free,
# because the address and control pins want a sharp edge that no driver across the band gives
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0\[[2-8]\]|csb0|web0|addr1\[[2-6]\]|csb1)$} $pin] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set x [expr {($x < $middle ? $x - 6 * $dbu : $x + 6 * $dbu) / double($dbu)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [sta::find_pin "[$inst getName]/$pin"] \
      -location [list $x [expr {$y / double($dbu)}]] -buffer_name side_driver_$count -net_name side_net_$count
    incr count
  }
}
utl::report "side pins: $count drivers placed beside their pins"
