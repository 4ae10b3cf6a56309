export PRE_FLOORPLAN_TCL = $(FCIP_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FCIP_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FCIP_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(FCIP_ROOT)/flow/pins.tcl
export TAPCELL_TCL = $(FCIP_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(FCIP_ROOT)/flow/pdn.tcl
export FCIP_UTILIZATION = 46
export FCIP_ASPECT = 6
