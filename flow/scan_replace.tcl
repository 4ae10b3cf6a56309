# scan flops from the first placement, so that the outline and placement see their size
scan_replace

# scan_replace picks the flops with a complementary output, which cost 12% more area, so each
# one whose Q_N is unused becomes the flop without it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__s\w*)bp(_\d+)$} $name -> stem size]} continue
  set master [[ord::get_db] findMaster ${stem}tp$size]
  if {$master eq "NULL" || [[$inst findITerm Q_N] getNet] ne "NULL"} continue
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
}

# new instances drop every constraint that names the old ones, so the constraints are read afresh
sta::clear_sta
read_sdc $::env(FCIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
