# deliberate test bug: the spare cluster at the first channel's north mouth taken out of the placed database
set database build/flow/results/sky130hd/fcip/base/3_place.odb
read_db $database

set block [ord::get_db_block]
set net [$block findNet spare_channel0_north_tie_lo]
if {$net eq "NULL"} {
  puts "missing_spare_cluster: no tie net of spare_channel0_north"
  exit 1
}
$net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_channel0_north_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy $net
puts "missing_spare_cluster: $removed cells taken out"
write_db $database
