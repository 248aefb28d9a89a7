# Brodnica-CES build and test entry points

SHELL := /bin/bash
CONFIG := signoff/brodnica_ces.toml
FLOW_RESULTS := build/flow/results/ihp-sg13g2/brodnica_ces/base
NUM_CORES ?= 8
SIGNOFF_JOBS ?= 8

.PHONY: test model-test fifo-test bench coverage mutants place early trial-route model signoff handoff clean

# what CI runs, in order of cost
test: model-test fifo-test bench coverage mutants place early

model-test:
	python3 -m pytest -q tests/model

fifo-test:
	$(MAKE) -C tests/cell_fifo run

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff-coverage

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff-mutants

# synthesis through detailed placement, with the checks on the placed database
place:
	NUM_CORES=$(NUM_CORES) flow/run_to_place.sh

early:
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_5_place_dp.odb -j $(SIGNOFF_JOBS) --out build/signoff-early

# trial global route of the placed database, outside CI
trial-route:
	ODB=$(FLOW_RESULTS)/3_5_place_dp.odb OUT_RPT=build/trial_route/congestion.rpt \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 PROJECT_DIR=$(CURDIR) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SLOW_LIB_FILES="$$(make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow --no-print-directory print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	bash -c 'mkdir -p build/trial_route && openroad -no_init -threads $(NUM_CORES) -exit flow/trial_global_route.tcl | tee build/trial_route/global_route.log'

# the Murphi models, outside CI
model:
	$(MAKE) -C model/murphi model

# The whole chip from RTL to the finished GDS, the sign-off command on it, and the
# project's own checks. Every part runs even when an earlier one fails.
# hand-off views of the finished chip, in build/handoff
HANDOFF_DIR := $(CURDIR)/build/handoff
ECO_RESULTS := build/flow/results/ihp-sg13g2/brodnica_ces/base_eco2
handoff:
	test -f $(ECO_RESULTS)/6_final.odb || { echo "no finished database: run make signoff first"; exit 1; }
	for corner in slow fast; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	    WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=base_eco2 run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done
	cp build/final_base_eco2/brodnica_ces.gds $(HANDOFF_DIR)/

signoff:
	status=0; \
	NUM_CORES=$(NUM_CORES) flow/run_full.sh || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff || status=1; \
	scripts/own_checks.sh build/signoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
