# DATABASE=routed.odb NETLIST=out.v openroad -exit scripts/write_netlist.tcl
# netlist for simulation, without the physical cells that have no function

read_db $::env(DATABASE)
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {fill|tap|decap|diode} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(NETLIST)
