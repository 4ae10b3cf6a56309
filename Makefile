NUM_CORES ?= 8

.PHONY: ci lint unit latency bench check signoff lanes reset-x model synth floorplan place cts grt route eco finish image image-final early views clean

# landing checks, as CI runs them
ci:
	sh tests/ci.sh

lint:
	sh tests/lint.sh

unit:
	sh tests/unit/reorder/run.sh
	sh tests/unit/decap/run.sh
	sh tests/unit/encap/run.sh
	sh tests/unit/infra/run.sh

latency:
	sh tests/latency/run.sh

bench:
	sh tests/bench.sh

# bench, coverage and mutants through the sign-off command
check:
	signoff run signoff/fcip.toml --only lock,design,bench,coverage,mutants --out build/signoff/check

# from a clean checkout to GDS, then the sign-off command and the project's own checks
signoff:
	sh tests/signoff.sh

# fc lane timing of the routed layout on the sign-off's parasitics, at the slow and the fast corner
LANES_DATABASE ?= build/flow/results/sky130hd/fcip/base/6_final.odb
LANES_PARASITICS ?= build/signoff/full/parasitics
LANES_THREADS ?= 2
lanes:
	mkdir -p build/lanes
	status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  DATABASE=$(LANES_DATABASE) SPEF=$(LANES_PARASITICS)/$$corner.spef CORNER=$$corner REPORT=build/lanes/$$corner.txt \
	    openroad -threads $(LANES_THREADS) -no_splash -exit scripts/lane_report.tcl > build/lanes/$$corner.log 2>&1 || status=1; \
	  if grep -q 'budgets failed$$' build/lanes/$$corner.log; then sed -n '/budgets failed$$/,$$p' build/lanes/$$corner.log; \
	  else tail -20 build/lanes/$$corner.log; fi; \
	done; \
	exit $$status

# four-state simulation of the RTL from reset
reset-x:
	sh tests/reset_x/run.sh --rtl

# murphi models of the reorder rules, outside CI
model:
	sh model/run.sh

vectors:
	python3 model/gen_vectors.py

synth floorplan place cts grt route eco finish image image-final early:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES)

# hand-off views of the routed block into build/views, from ODB= and the sign-off parasitics in SPEF_DIR=
views:
	$(MAKE) -f scripts/views/views.mk

clean:
	rm -rf build/*
