SHELL := /bin/bash
PROJECT_DIR := $(abspath .)
SIGNOFF_CONFIG := signoff/noise_mitigation.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include tools/equiv.mk
include scripts/checks.mk
include eco/eco.mk
include eco/layout.mk

.PHONY: all bench mutants coverage ci signoff handoff handoff-1.3 clean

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

# release 1.4 views from the ECO layout, with the patched specification and
# model; release 1.3 views from its own layout
handoff: eco
	$(MAKE) --no-print-directory views RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) HANDOFF_PATCHED=$(ECO_SOURCES)

handoff-1.3: final
	$(MAKE) --no-print-directory views HANDOFF_DIR=$(PROJECT_DIR)/build/handoff-1.3

# Both releases from a clean checkout to GDS and their hand-off views, then
# the two sign-off runs side by side, whose faults damage those views, the
# project's own checks and the clock gating report on each layout, and the
# report of the ECO's new nets; each runs even when one before it fails.
# SIGNOFF_FLAGS=--record writes the ECO run's figures to runs/signoff.csv.
# The release 1.3 run never records, so that it is still compared with the
# figures recorded at its release.
RELEASE_1_3_FLAGS = $(filter-out --record,$(SIGNOFF_FLAGS))
ECO_OWN_CHECKS = OWN_RESULTS=$(patsubst $(PROJECT_DIR)/%,%,$(ECO_RESULTS)) OWN_HANDOFF=build/handoff \
  OWN_CHECKS_DIR=build/checks/eco CAPTURE_REFERENCE=build/eco/flow/synth/noise_mitigation.v \
  BENCH_FIGURES=$(SIGNOFF_OUT)/noise_mitigation-eco/report.json

signoff: final eco
	status=0; \
	$(MAKE) --no-print-directory handoff-1.3 || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) $(RELEASE_1_3_FLAGS) --out $(SIGNOFF_OUT)/noise_mitigation \
	  > $(SIGNOFF_OUT)/noise_mitigation.log 2>&1 & release=$$!; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/noise_mitigation-eco \
	  > $(SIGNOFF_OUT)/noise_mitigation-eco.log 2>&1 & change=$$!; \
	wait $$release || status=1; \
	wait $$change || status=1; \
	cat $(SIGNOFF_OUT)/noise_mitigation.log $(SIGNOFF_OUT)/noise_mitigation-eco.log; \
	echo "own checks, release 1.3"; \
	OWN_HANDOFF=build/handoff-1.3 BENCH_FIGURES=$(SIGNOFF_OUT)/noise_mitigation/report.json \
	  scripts/own_checks.sh || status=1; \
	echo "own checks, release 1.4"; \
	$(ECO_OWN_CHECKS) scripts/own_checks.sh || status=1; \
	$(MAKE) --no-print-directory gating-report GATING_RUN=$(PROJECT_DIR)/$(SIGNOFF_OUT)/noise_mitigation || status=1; \
	$(MAKE) --no-print-directory gating-report RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	  GATING_RUN=$(PROJECT_DIR)/$(SIGNOFF_OUT)/noise_mitigation-eco || status=1; \
	$(MAKE) --no-print-directory eco-nets || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/handoff build/handoff-1.3 build/checks build/eco
