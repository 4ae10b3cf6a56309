export MIN_ROUTING_LAYER = met1

# an intermediate global route may end with a small overflow, which flow/antennas.tcl bounds, and the
# last one must end with none
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FCIP_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FCIP_ROOT)/flow/antennas.tcl
# the diodes come from flow/antennas.tcl alone, with its margin, since the stock repair ahead of it
# leaves a global route that ended with overflow without routes for the estimate that follows it
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(FCIP_ROOT)/flow/padding.tcl
