# DATABASE=placed.odb openroad -exit scripts/timing_report.tcl
# placed timing of one mode at the slow corner, with wire parasitics estimated from placement

set database $::env(DATABASE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set views [file join [file dirname $database] .. .. .. .. views]

define_corners slow
read_liberty -corner slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $database
read_sdc constraints/fcip_$mode.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
report_clock_min_period
foreach clock {core_clk ctl_clk fc_rxclk0 fc_rxclk1 fc_txclk} {
  puts "== $clock"
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
