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

# settings by stage, each file stamped on its own by flow/Makefile
include $(FCIP_ROOT)/flow/synth.mk
include $(FCIP_ROOT)/flow/floorplan.mk
include $(FCIP_ROOT)/flow/place.mk
include $(FCIP_ROOT)/flow/cts.mk
include $(FCIP_ROOT)/flow/route.mk
