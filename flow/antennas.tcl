# diodes leave a global route that ended with overflow without routes, so that the next
# estimate_parasitics -global_routing stopped with EST-0005 (run 30's second start, and a session on
# its tree database); an incremental route after them routes the design again
proc restore_routes {} {
  global_route -start_incremental
  global_route -end_incremental
}

# diodes with a margin of 30% under each limit, because every later repair costs another detailed route
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
restore_routes

# slew and capacitance are repaired again after the diodes, which load the nets they protect, on
# global-route parasitics, which see the detours round the macros that placement parasitics miss (run
# 15: a 470 um net routed 2,040 um long read 422 fF at sign-off). The diodes leave nets marked invalid
# that estimate_parasitics -global_routing does not clear, and the repair then stopped with EST-0104
# (runs 11 and 15); the placement estimate clears them first.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental

# the repaired nets take diodes where they need them; a repair after these few would cost another round
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  restore_routes
}
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -max_count 10
check_placement -verbose
check_antennas

# overflow left by the global routes of this stage: an intermediate route may end with cells one track
# short at the channel mouths and in the west end gap (4 and 109 in the congestion reports of run 28's
# last two starts), which the repairs and incremental routes after it take up, and more than 200 tracks
# after any route of the stage stop the flow. The last route, whose guides the detailed route follows,
# must end with none. flow/global_route.tcl keeps each route's figure.
if {![info exists ::fcip_route_overflow] || ![llength $::fcip_route_overflow]} {
  utl::error FLW 953 "no global route overflow was kept; flow/global_route.tcl did not wrap global_route"
}
set overflow [tcl::mathfunc::max {*}$::fcip_route_overflow]
utl::report "global route: overflow [join $::fcip_route_overflow {, }] in the routes of this stage"
if {$overflow > 200} { utl::error FLW 951 "global route left an overflow of $overflow, more than the detailed route is trusted with" }
if {[lindex $::fcip_route_overflow end] > 0} {
  utl::error FLW 954 "the last global route left an overflow of [lindex $::fcip_route_overflow end], and the detailed route starts only from a route without overflow"
}
