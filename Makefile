# Brodnica-CES build and test entry points

SHELL := /bin/bash
CONFIG := signoff/brodnica_ces.toml
FLOW_RESULTS := build/flow/results/ihp-sg13g2/brodnica_ces/base
NUM_CORES ?= 8
SIGNOFF_JOBS ?= 8
# --record writes the run's figures to runs/signoff.csv for the record check
SIGNOFF_FLAGS ?=

.PHONY: test model-test fifo-test bench coverage mutants place early global-place global-checks global-early \
        trial-route model signoff handoff clean

# CI: each part is a make job of its own with its log in build/ci, and a summary follows
CI_LOG := build/ci
CI_PARTS := model-test fifo-test bench coverage mutants global-place global-checks global-early

# Cores of the 15 for the parts that use more than one. Synthesis and the floorplan run on
# one core, so the flow's share goes to global placement, beside the mutants. The checks on
# the placed database take one core each.
CI_CORES_bench := 2
CI_CORES_coverage := 2
CI_CORES_mutants := 6
CI_CORES_global-place := 5
CI_CORES_global-early := 4

test:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(CI_PARTS:%=ci-%) 2> $(CI_LOG)/make.log; \
	status=$$?; \
	echo; \
	echo "Summary (logs in $(CI_LOG))"; \
	for part in $(CI_PARTS); do \
	  if [ -f $(CI_LOG)/$$part.result ]; then \
	    cat $(CI_LOG)/$$part.result; \
	  else \
	    printf '%-14s NOT RUN, a part it needs failed\n' $$part; \
	    status=1; \
	  fi; \
	done; \
	for part in $(CI_PARTS); do \
	  if grep -q '^[^ ]* *FAIL' $(CI_LOG)/$$part.result 2>/dev/null; then \
	    echo; \
	    echo "$$part, last lines of $(CI_LOG)/$$part.log:"; \
	    tail -n 25 $(CI_LOG)/$$part.log; \
	  fi; \
	done; \
	echo; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "CI $$verdict in $$(( $$(date +%s) - start )) s"; \
	exit $$status

$(CI_PARTS:%=ci-%): ci-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* NUM_CORES=$(or $(CI_CORES_$*),1) SIGNOFF_JOBS=$(or $(CI_CORES_$*),1) \
	    > $(CI_LOG)/$*.log 2>&1; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	fi; \
	times > $(CI_LOG)/$*.times; \
	cpu=$$(awk 'NR == 2 {gsub(/[ms]/, " "); print int($$1 * 60 + $$2 + $$3 * 60 + $$4)}' $(CI_LOG)/$*.times); \
	last=$$(grep -v -E '^make\[[0-9]+\]: (\*\*\*|Entering|Leaving)' $(CI_LOG)/$*.log | tail -n 1); \
	printf '%-14s %s %5d s %6d cpu-s  %s\n' $* $$result $$(( $$(date +%s) - start )) $$cpu "$$last" \
	  | tee $(CI_LOG)/$*.result; \
	[ $$result = PASS ]

ci-global-checks ci-global-early: ci-global-place

.PHONY: $(CI_PARTS:%=ci-%)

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

# CI's flow: synthesis through global placement and scan stitching, the checks on that
# database, and the early sign-off on it
global-place:
	NUM_CORES=$(NUM_CORES) flow/run_ci_place.sh flow

global-checks:
	flow/run_ci_place.sh checks

global-early:
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff-early-global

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
# Hand-off views of the finished chip in build/handoff (flow/handoff.sh: GDS, LEF, Liberty for
# each corner, netlists, SPEF, SDC for each mode, read back into OpenSTA), and the pin list
# generated from the same database. RUN names the run in the pin list's header.
HANDOFF_DIR := $(CURDIR)/build/handoff
ECO_RESULTS := build/flow/results/ihp-sg13g2/brodnica_ces/base_eco4
RUN ?= the latest run
handoff:
	test -f $(ECO_RESULTS)/6_final.odb || { echo "no finished database: run make signoff first"; exit 1; }
	flow/handoff.sh $(HANDOFF_DIR)
	openroad -python scripts/pin_list.py $(ECO_RESULTS)/6_final.odb --run "$(RUN)" --out doc/pin_list.rst

signoff:
	status=0; \
	NUM_CORES=$(NUM_CORES) flow/run_full.sh || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff || status=1; \
	scripts/own_checks.sh build/signoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
