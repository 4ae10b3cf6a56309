source $::env(FCIP_ROOT)/flow/padding.tcl

source $::env(FCIP_ROOT)/flow/routing_layers.tcl
source $::env(FCIP_ROOT)/flow/flow_hold.tcl

# nets longer than 500 um take repeaters before routing, since a net across the macro row, routed
# round the macros, took 42 antenna diodes at its far end and missed the slew limit on them at ss
# (run 12)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20 -verbose
detailed_placement

# repair after global routing keeps a margin of 20% under the slew and capacitance limits, for the
# antenna diodes added after it and the difference between routing estimates and extraction
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20


# every global route of this stage may end with overflow, the incremental routes after the repairs
# too: the stock script passes GLOBAL_ROUTE_ARGS to the first route only, and global_route sets its
# congestion flag afresh at each call, so that run 30's first start stopped with GRT-0116 after the
# repair on 4 cells one track over. Each route's overflow is kept in ::fcip_route_overflow, from its
# congestion report or, where it writes none, from its congestion table, and flow/antennas.tcl bounds
# the largest
if {[info commands ::fcip_stock_global_route] eq ""} {
  rename ::global_route ::fcip_stock_global_route
}
set ::fcip_route_overflow {}
proc ::global_route {args} {
  if {"-start_incremental" in $args} { return [::fcip_stock_global_route {*}$args] }
  if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
  if {"-verbose" ni $args} { lappend args -verbose }
  set report ""
  set at [lsearch -exact $args -congestion_report_file]
  if {$at >= 0} {
    set report [lindex $args [expr {$at + 1}]]
    file delete -force $report
  }
  utl::teeStringBegin
  set failed [catch { ::fcip_stock_global_route {*}$args } message options]
  set text [utl::teeStringEnd]
  if {$failed} { return -options $options $message }
  if {![regexp {GRT-0115} $text]} {
    lappend ::fcip_route_overflow 0
  } elseif {$report ne "" && [file isfile $report]} {
    set overflow 0
    set file [open $report]
    foreach {line count} [regexp -all -inline -line {overflow:(\d+)} [read $file]] { incr overflow $count }
    close $file
    lappend ::fcip_route_overflow $overflow
  } elseif {[regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
    lappend ::fcip_route_overflow $overflow
  } else {
    utl::error FLW 952 "global route ended with congestion, but neither a report nor a congestion table gives its overflow"
  }
  utl::report "global route: overflow [lindex $::fcip_route_overflow end]"
}
