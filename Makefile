SHELL := /bin/bash
PROJECT_DIR := $(abspath .)
SIGNOFF_CONFIG := signoff/noise_mitigation.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include tools/equiv.mk
include scripts/checks.mk

.PHONY: all bench mutants coverage ci signoff handoff clean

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

# The release from a clean checkout to GDS and its hand-off views, then the
# sign-off run, whose faults damage those views, the project's own checks
# and the clock gating report; each runs even when one before it fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: final
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/noise_mitigation \
	  > $(SIGNOFF_OUT)/noise_mitigation.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/noise_mitigation.log; \
	BENCH_FIGURES=$(SIGNOFF_OUT)/noise_mitigation/report.json scripts/own_checks.sh || status=1; \
	$(MAKE) --no-print-directory gating-report GATING_RUN=$(PROJECT_DIR)/$(SIGNOFF_OUT)/noise_mitigation || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/handoff build/checks
