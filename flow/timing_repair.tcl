# setup repair after the clock tree, at the slow corner under the func constraints as sign-off reads
# them, on placement parasitics
#
# The flow's own repairs run with both corners loaded and the flow's constraints, which leave test_mode
# and scan_en free. There the divided ctl_clk takes the slow corner's latency at the fast corner too and
# the worst reorder path reads -1.93 ns where sign-off reads -0.21 ns, so those repairs spend their moves
# on paths that sign-off meets and stop on transmit outputs that it meets too (run 15). This session
# reads one corner and one mode. Hold stays with the flow's repair after global routing, whose fast
# corner reads the core_clk paths as sign-off does.
set corner ss_100C_1v60
set sram sky130_sram_2kbyte_1rw1r_32x512_8

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(FCIP_VIEWS)/${sram}_TT_1p8V_25C.lib
read_db $::env(REPAIR_INPUT)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(FCIP_ROOT)/flow/padding.tcl

# a mode's constraints as sign-off reads them, with propagated clocks on the built tree; the port budgets
# count from the clock arrival, which the constraints measure when they are read
proc load_mode {mode} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }
  # the platform's cells kept from use: probes and the low-power family
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
  unset -nocomplain ::env(FCIP_FLOW)
  set ::clock_tree_built 1
  cd $::env(FCIP_ROOT)
  estimate_parasitics -placement
  source constraints/fcip_$mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  estimate_parasitics -placement
  report_mode $mode
}

proc report_mode {mode} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  utl::report [format "timing repair: %s %s setup %.3f ns, hold %.3f ns" $mode $::corner $setup $hold]
}

set repair {-skip_pin_swap -skip_gate_cloning -verbose}

# setup in func mode, with a margin for the difference between placement parasitics and sign-off's
# extraction, which read the worst reorder paths 0.31 ns apart in run 15 (+0.10 against -0.21 ns)
load_mode func
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$repair
report_mode func

detailed_placement
check_placement -verbose
write_db $::env(REPAIR_OUTPUT)
