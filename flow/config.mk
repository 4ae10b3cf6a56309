export DESIGN_NAME = fcip
export DESIGN_NICKNAME = fcip
export PLATFORM = sky130hd

FCIP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FCIP_ROOT

# run-time views of the SRAM, written by flow/Makefile
FCIP_VIEWS ?= $(WORK_HOME)/views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# design
export VERILOG_FILES ?= $(FCIP_ROOT)/rtl/fcip_pkg.sv \
  $(filter-out %/fcip_pkg.sv,$(sort $(wildcard $(FCIP_ROOT)/rtl/*.sv)))
export SDC_FILE = $(FCIP_ROOT)/constraints/fcip_func.sdc
export FCIP_SDC = $(SDC_FILE)
export FCIP_FLOW = 1
export ADDITIONAL_LEFS = $(FCIP_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(FCIP_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 13333

# floorplan
export PRE_FLOORPLAN_TCL = $(FCIP_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FCIP_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FCIP_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(FCIP_ROOT)/flow/pins.tcl
export TAPCELL_TCL = $(FCIP_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(FCIP_ROOT)/flow/pdn.tcl
export FCIP_UTILIZATION = 46
export FCIP_ASPECT = 6

# placement
export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(FCIP_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(FCIP_ROOT)/flow/side_pins.tcl
export PRE_DETAIL_PLACE_TCL = $(FCIP_ROOT)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FCIP_ROOT)/flow/global_connect.tcl

# clock tree, timed again after the tree with the port budgets at the new clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FCIP_ROOT)/flow/padding.tcl
export POST_CTS_TCL = $(FCIP_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FCIP_ROOT)/flow/padding.tcl
