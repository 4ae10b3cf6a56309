# port budgets count from the clock arrival on the built tree, so the constraints are read again,
# once for the balance step and once after it
set ::clock_tree_built 1
read_sdc $::env(FCIP_SDC)
source $::env(FCIP_ROOT)/flow/flow_hold.tcl
source $::env(FCIP_ROOT)/flow/clock_balance.tcl
read_sdc $::env(FCIP_SDC)
source $::env(FCIP_ROOT)/flow/flow_hold.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement

# hold in shift mode, under the shift constraints alone, where the control registers take core_clk
# through the test multiplexer and the AXI4-Lite inputs count from core_clk; the func constraints are
# then read again for the later stages
proc load_constraints {file} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }
  set_dont_use $::env(DONT_USE_CELLS)
  read_sdc $file
  estimate_parasitics -placement
}
unset ::env(FCIP_FLOW)
load_constraints $::env(FCIP_ROOT)/constraints/fcip_shift.sdc

# the receive capture paths are left out of this pass, because their shift-mode minimum input delay of
# 0 lies below the func window's 2.5 ns; delay added here spread lane 1's capture by 1.1 ns, while
# sign-off met their shift hold by 0.09 ns at ff without it (run 12)
set_false_path -hold -from [get_ports {fc_rx0_data* fc_rx0_dlm* fc_rx1_data* fc_rx1_dlm*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
set ::env(FCIP_FLOW) 1
load_constraints $::env(FCIP_SDC)
source $::env(FCIP_ROOT)/flow/flow_hold.tcl
check_placement -verbose
