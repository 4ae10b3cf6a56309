export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FCIP_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FCIP_ROOT)/flow/antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(FCIP_ROOT)/flow/padding.tcl
