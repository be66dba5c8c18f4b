SHELL := /bin/bash
PROJECT_DIR := $(abspath .)
SIGNOFF_CONFIG := signoff/noise_mitigation.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include tools/equiv.mk
include scripts/checks.mk

.PHONY: all bench mutants coverage ci signoff handoff frozen-start clean

all: place

# testbench on the RTL, with the lock and the design description
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# every landing: bench, mutants and coverage, the flow through global placement with its
# checks, equivalence of the placed netlist, the early sign-off run
ci:
	scripts/ci.sh

# hand-off views of the routed block
handoff: final
	$(MAKE) --no-print-directory views

# Sub-makes named through a variable only print under make -n, where the
# recipes around them would otherwise run: the sign-off run, or a release 1.3
# build in a tree that was never extracted.
SUBMAKE = $(MAKE) --no-print-directory

# Release 1.3's ports, pins, pin order and outline, the start of the frozen
# check: its own commit's flow through the floorplan stage, in a tree and
# build folder of its own. The commit must be in the clone. Its scan swap
# gives the tie cell and the cell's net one name (scan_tie_low), which no
# Verilog netlist can hold, and the check reads the start as one, so the net
# is renamed in the copy. None of the four kept items reads its name.
RELEASE_1_3_COMMIT := 2364976
RELEASE_1_3_DIR := build/release-1.3
RELEASE_1_3_RESULTS := $(RELEASE_1_3_DIR)/src/build/flow/results/ihp-sg13g2/noise_mitigation/base
FROZEN_START := $(RELEASE_1_3_DIR)/2_floorplan.def

frozen-start: $(FROZEN_START)

$(FROZEN_START):
	@git rev-parse -q --verify $(RELEASE_1_3_COMMIT)^{commit} > /dev/null \
	  || { echo "frozen-start: release 1.3 commit $(RELEASE_1_3_COMMIT) is not in this clone, so its floorplan cannot be built"; exit 1; }
	rm -rf $(RELEASE_1_3_DIR)
	mkdir -p $(RELEASE_1_3_DIR)/src
	git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3_DIR)/src
	$(SUBMAKE) -C $(RELEASE_1_3_DIR)/src floorplan
	cd $(RELEASE_1_3_DIR)/src && env FLOW_DIR=$$PWD/flow RESULTS_DIR=$(abspath $(RELEASE_1_3_RESULTS)) STAGE=2_floorplan \
	  $(PNR) -exit flow/write_def.tcl
	sed -E 's/^(    - )scan_tie_low \(/\1scan_tie_low_net (/' $(RELEASE_1_3_RESULTS)/2_floorplan.def > $@.renamed
	grep -q '^    - scan_tie_low_net (' $@.renamed
	mv $@.renamed $@

# The release from a clean checkout to GDS and its hand-off views, and the
# release 1.3 floorplan, then the sign-off run, whose faults damage those
# views, the project's own checks and the clock gating report; each runs
# even when one before it fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: final
	status=0; \
	$(SUBMAKE) handoff || status=1; \
	$(SUBMAKE) frozen-start || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/noise_mitigation \
	  > $(SIGNOFF_OUT)/noise_mitigation.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/noise_mitigation.log; \
	BENCH_FIGURES=$(SIGNOFF_OUT)/noise_mitigation/report.json scripts/own_checks.sh || status=1; \
	$(SUBMAKE) gating-report GATING_RUN=$(PROJECT_DIR)/$(SIGNOFF_OUT)/noise_mitigation || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/handoff build/checks $(RELEASE_1_3_DIR)
