FCIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK ?= $(FCIP_ROOT)/build/flow
override WORK := $(abspath $(WORK))
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

RESULTS = $(WORK)/results/sky130hd/fcip/base
STAMPS = $(WORK)/stamps
VIEWS = $(WORK)/views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

ORFS = $(MAKE) --no-print-directory -C $(FCIP_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FCIP_ROOT)/flow/config.mk WORK_HOME=$(WORK) FCIP_VIEWS=$(VIEWS) \
  NUM_CORES=$(NUM_CORES) $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
CPUS ?= 0-$(shell expr $(NUM_CORES) - 1)
PIN_CORES = taskset -c $(CPUS)

RTL = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard $(FCIP_ROOT)/rtl/*.sv)))
SDC = $(wildcard $(FCIP_ROOT)/constraints/*.sdc)
SYNTH_INPUTS = $(RTL) $(SDC) $(addprefix $(FCIP_ROOT)/flow/,config.mk synth.mk)
FLOORPLAN_INPUTS = $(addprefix $(FCIP_ROOT)/flow/,floorplan.mk floorplan.tcl scan_replace.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl)
PLACE_INPUTS = $(addprefix $(FCIP_ROOT)/flow/,place.mk post_global_place.tcl scan_stitch.tcl spares.tcl side_pins.tcl padding.tcl global_connect.tcl)
CTS_INPUTS = $(addprefix $(FCIP_ROOT)/flow/,cts.mk clock_trunk.tcl clock_balance.tcl padding.tcl post_cts.tcl flow_hold.tcl timing_repair.tcl)
ROUTE_INPUTS = $(addprefix $(FCIP_ROOT)/flow/,route.mk padding.tcl global_route.tcl routing_layers.tcl flow_hold.tcl antennas.tcl)

.PHONY: synth floorplan place cts grt route finish ci views clean
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds

# stage stamps hold the hash of their inputs and change only when that hash does
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(INPUTS_$*)) | sed 's| .*/| |' >$@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)

# sram views with antenna gate area and without the 0.04 ns pin slew limit
$(VIEWS)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{print} /DIRECTION INPUT/ {print "      ANTENNAGATEAREA 0.06 ;"}' $< >$@

$(VIEWS)/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -v 'max_transition *: *0.04;' $< >$@

views: $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha | views
	$(PIN_CORES) $(ORFS) clean_synth
	TMPDIR=/tmp $(PIN_CORES) $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(PIN_CORES) $(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(PIN_CORES) $(ORFS) do-place

# the clock tree, then a setup repair at the slow corner under sign-off's func constraints
# (flow/timing_repair.tcl), whose result global routing reads as 4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	rm -f $@
	$(PIN_CORES) $(ORFS) do-cts
	rm -f $@
	cd $(FCIP_ROOT) && $(PIN_CORES) env FCIP_ROOT=$(FCIP_ROOT) FCIP_VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  PDK_ROOT=$(PDK_ROOT) REPAIR_INPUT=$(RESULTS)/4_1_cts.odb REPAIR_OUTPUT=$@ REPAIR_SETUP_MARGIN=0.3 \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/timing_repair.tcl > $(WORK)/logs/sky130hd/fcip/base/4_2_timing_repair.log 2>&1 \
	  || (tail -20 $(WORK)/logs/sky130hd/fcip/base/4_2_timing_repair.log; exit 1)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(PIN_CORES) $(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(PIN_CORES) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database, from the sign-off's parasitics of its layout in ECO_PARASITICS: each
# corner's session repairs what misses there (flow/eco.tcl), and if either changed a cell the nets that
# the edits rewired are routed again round every other wire, the route is extracted, timed at ss and
# ff and its clocks checked, and a route that leaves violations or misses there gives way to a route of
# every signal net. The
# result replaces 5_route.odb, the routed database before the stage kept as 5_route_before_eco.odb;
# make finish then takes it to GDS
ECO_DIR = $(WORK)/eco
ECO_PARASITICS ?= $(FCIP_ROOT)/build/signoff/extraction/parasitics
ECO = cd $(FCIP_ROOT) && $(PIN_CORES) env FCIP_ROOT=$(FCIP_ROOT) FCIP_VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
  PDK_ROOT=$(PDK_ROOT) ECO_REPORTS=$(ECO_DIR) ECO_WORK=$(ECO_DIR) ECO_PARASITICS=$(abspath $(ECO_PARASITICS))
ECO_SESSION = openroad -exit -no_splash -threads $(NUM_CORES) flow/eco.tcl
.PHONY: eco
eco: $(RESULTS)/5_route.odb
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	test -f $(ECO_PARASITICS)/ss_100C_1v60.spef && test -f $(ECO_PARASITICS)/ff_n40C_1v95.spef
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_before_eco.odb
	$(ECO) ECO_STEP=slow ECO_INPUT=$(RESULTS)/5_route.odb ECO_OUTPUT=$(ECO_DIR)/slow.odb \
	  $(ECO_SESSION) > $(ECO_DIR)/slow.log 2>&1 || (tail -20 $(ECO_DIR)/slow.log; exit 1)
	$(ECO) ECO_STEP=fast ECO_INPUT=$(ECO_DIR)/slow.odb ECO_OUTPUT=$(ECO_DIR)/fast.odb \
	  $(ECO_SESSION) > $(ECO_DIR)/fast.log 2>&1 || (tail -20 $(ECO_DIR)/fast.log; exit 1)
	grep -h 'eco: ' $(ECO_DIR)/slow.log $(ECO_DIR)/fast.log
	if [ "$$(cat $(ECO_DIR)/changed_slow)" = 0 ] && [ "$$(cat $(ECO_DIR)/changed_fast)" = 0 ]; then \
	  echo "eco: no miss on the routed layout, which stays as it is"; \
	  exit 0; \
	fi; \
	start=$$(date +%s); \
	for route in incremental full; do \
	  closed=1; \
	  $(ECO) ECO_STEP=route ECO_ROUTE=$$route ECO_INPUT=$(ECO_DIR)/fast.odb ECO_OUTPUT=$(ECO_DIR)/route.odb \
	    $(ECO_SESSION) > $(ECO_DIR)/route_$$route.log 2>&1 || { tail -20 $(ECO_DIR)/route_$$route.log; closed=0; }; \
	  if [ $$closed = 1 ]; then \
	    for corner in slow fast; do \
	      $(ECO) ECO_STEP=check_$$corner ECO_INPUT=$(ECO_DIR)/route.odb \
	        $(ECO_SESSION) > $(ECO_DIR)/check_$${route}_$$corner.log 2>&1 || closed=0; \
	      grep -h 'eco: \|FLW-0938' $(ECO_DIR)/check_$${route}_$$corner.log; \
	    done; \
	    for mode in func shift; do \
	      $(ECO) MODE=$$mode DATABASE=$(ECO_DIR)/route.odb SPEF=$(ECO_DIR)/route_parasitics/ss_100C_1v60.spef \
	        openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_clocks.tcl \
	        > $(ECO_DIR)/clocks_$${route}_$$mode.log 2>&1 || closed=0; \
	      echo "eco: $$mode mode clocks on the route's extraction: $$(tail -1 $(ECO_DIR)/clocks_$${route}_$$mode.log)"; \
	    done; \
	  fi; \
	  grep -h 'eco: ' $(ECO_DIR)/route_$$route.log; \
	  if [ $$closed = 1 ] || [ $$route = full ]; then break; fi; \
	  echo "eco: the incremental route did not close, so every signal net is routed again"; \
	  rm -f $(ECO_DIR)/route.odb; \
	done; \
	test -f $(ECO_DIR)/route.odb || exit 1; \
	echo "eco: $$route route in $$(( $$(date +%s) - start )) s, closed $$closed"; \
	echo $$route > $(ECO_DIR)/route_kind; \
	python3 $(FCIP_ROOT)/flow/route_compare.py $(ECO_DIR)/route_before.def $(ECO_DIR)/route_after.def \
	  $(ECO_DIR)/route_compare.rpt || exit 1; \
	cp $(ECO_DIR)/route.odb $(RESULTS)/5_route.odb && \
	touch $(ECO_DIR)/routed && \
	echo "eco: the routed layout of the ECO replaces 5_route.odb"

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(PIN_CORES) $(ORFS) do-finish
	$(PIN_CORES) $(ORFS) do-gds

PLACED = $(RESULTS)/3_place.odb
OPENROAD = $(PIN_CORES) env DATABASE=$(PLACED) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
  openroad -exit -no_splash -threads $(NUM_CORES)

.PHONY: check-flow check-floorplan early timing image image-final
check-flow: place
	cd $(FCIP_ROOT) && $(OPENROAD) scripts/check_flow.tcl

check-floorplan: place
	cd $(FCIP_ROOT) && $(OPENROAD) scripts/check_floorplan.tcl

early: place
	cd $(FCIP_ROOT) && $(PIN_CORES) signoff run signoff/fcip.toml --early $(PLACED)

ci: check-flow check-floorplan early

timing: place
	cd $(FCIP_ROOT) && $(OPENROAD) scripts/timing_report.tcl | tee $(WORK)/timing_place.txt

# picture of the placed units
image: $(WORK)/fcip_place.png
$(WORK)/fcip_place.png: $(PLACED)
	echo 'read_db $(PLACED); write_def $(WORK)/fcip_place.def' | openroad -exit -no_splash
	klayout -zz -r $(FCIP_ROOT)/scripts/layout_image.py -rd def=$(WORK)/fcip_place.def \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM).lef" -rd out=$@

# picture of the routed units, from the flow's final DEF
image-final: $(WORK)/fcip_final.png
$(WORK)/fcip_final.png: $(RESULTS)/6_final.gds
	klayout -zz -r $(FCIP_ROOT)/scripts/layout_image.py -rd def=$(RESULTS)/6_final.def \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM).lef" -rd out=$@

clean:
	rm -rf $(WORK)

FORCE:
