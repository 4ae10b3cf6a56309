export PLACE_DENSITY = 0.30
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(FCIP_ROOT)/flow/post_global_place.tcl
export POST_RESIZE_TCL = $(FCIP_ROOT)/flow/side_pins.tcl
export PRE_DETAIL_PLACE_TCL = $(FCIP_ROOT)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FCIP_ROOT)/flow/global_connect.tcl
export GPL_ROUTABILITY_DRIVEN = 0
