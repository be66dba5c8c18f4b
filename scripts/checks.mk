CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: skew utilization stall-bcast gating-report handoff layout-picture

# logs of the checks below; scripts/own_checks.sh keeps its own
CHECK_LOGS ?= $(REPORTS)

# clock skew of the routed block with its extracted parasitics, one session
# a corner; a skew of clk over the limit at any corner fails the target
SKEW_CORNERS := slow fast
SKEW_LIMIT_NS ?= 0.6
SKEW_DESIGN ?= $(RESULTS)/6_final.odb
SKEW_SPEF ?= $(RESULTS)/6_final.spef
SKEW_ENV = $(STAGE_ENV) SKEW_DESIGN=$(SKEW_DESIGN) SKEW_SPEF=$(SKEW_SPEF) SKEW_LIMIT_NS=$(SKEW_LIMIT_NS)

skew:
	test -f $(SKEW_DESIGN) && test -f $(SKEW_SPEF)
	mkdir -p $(CHECK_LOGS)
	cd $(PROJECT_DIR) && status=0; \
	for corner in $(SKEW_CORNERS); do \
	  env $(SKEW_ENV) CORNER=$$corner $(PNR) -exit scripts/report_skew.tcl > $(CHECK_LOGS)/6_skew_$$corner.log 2>&1 || status=1; \
	  grep -E '^(clk|ring_clk) ' $(CHECK_LOGS)/6_skew_$$corner.log; \
	done; \
	exit $$status

# the floorplan check, utilization over the L included, on any placed
# database or DEF
UTILIZATION_DESIGN ?= $(RESULTS)/3_3_place_gp.odb

utilization:
	test -f $(UTILIZATION_DESIGN)
	mkdir -p $(CHECK_LOGS)
	cd $(PROJECT_DIR) && env $(STAGE_ENV) DESIGN=$(UTILIZATION_DESIGN) CONFIG=$(PROJECT_DIR)/flow/config.mk \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(CHECK_LOGS)/3_utilization.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL): utilization|^floorplan check' $(CHECK_LOGS)/3_utilization.log; exit $$status

# worst setup slack of the paths through the stall enable copies and
# through the broadcast nets, on the routed block with its parasitics at
# the slow corner; a missing group or a negative slack fails the target
STALL_DESIGN ?= $(RESULTS)/6_final.odb
STALL_SPEF ?= $(RESULTS)/6_final.spef

stall-bcast:
	test -f $(STALL_DESIGN) && test -f $(STALL_SPEF)
	mkdir -p $(CHECK_LOGS)
	cd $(PROJECT_DIR) && env $(STAGE_ENV) STALL_DESIGN=$(STALL_DESIGN) STALL_SPEF=$(STALL_SPEF) \
	  $(PNR) -exit scripts/report_stall_bcast_routed.tcl > $(CHECK_LOGS)/6_stall_bcast.log 2>&1; \
	  status=$$?; grep -E '^(stall_en|bcast|no timed|setup violated)' $(CHECK_LOGS)/6_stall_bcast.log; exit $$status

# registers behind a clock gate by unit, and their power on the workload,
# from the final netlist and the power run of the whole sign-off run
GATING_RUN ?= $(PROJECT_DIR)/build/signoff/noise_mitigation

gating-report:
	test -f $(RESULTS)/6_final.v && test -f $(GATING_RUN)/report.json && test -f $(GATING_RUN)/power/instances.tsv
	mkdir -p $(CHECK_LOGS)
	cd $(PROJECT_DIR) && python3 scripts/clock_gating_report.py $(RESULTS)/6_final.v $(GATING_RUN)/report.json \
	  $(GATING_RUN)/power/instances.tsv > $(CHECK_LOGS)/6_clock_gating.txt
	cat $(CHECK_LOGS)/6_clock_gating.txt

# views for chip integration, from the final layout; the SPEF is the flow's
# one extraction, with the platform's single set of rules, for both corners
HANDOFF_DIR := $(PROJECT_DIR)/build/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_ENV = $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) VIEW_SDC=$(REPORTS)/handoff_views.sdc

handoff:
	test -f $(RESULTS)/6_final.odb && test -f $(RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR) $(REPORTS)
	rm -f $(addprefix $(HANDOFF_DIR)/noise_mitigation,.gds .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) .v _pg.v .spef .sdc)
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/noise_mitigation.gds
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/noise_mitigation.v
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/noise_mitigation.spef

	cd $(PROJECT_DIR) && env $(HANDOFF_ENV) $(PNR) -exit scripts/write_abstract.tcl > $(REPORTS)/handoff_abstract.log 2>&1 \
	  || { tail -20 $(REPORTS)/handoff_abstract.log; exit 1; }
	cd $(PROJECT_DIR) && python3 scripts/shape_abstract.py $(HANDOFF_DIR)/noise_mitigation.lef
	grep -v '^set_driving_cell ' $(HANDOFF_DIR)/noise_mitigation.sdc > $(REPORTS)/handoff_views.sdc
	! grep -q set_driving_cell $(REPORTS)/handoff_views.sdc
	cd $(PROJECT_DIR) && for corner in $(HANDOFF_CORNERS); do \
	  env $(HANDOFF_ENV) CORNER=$$corner $(PNR) -exit scripts/write_timing_model.tcl > $(REPORTS)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(REPORTS)/handoff_$$corner.log; exit 1; }; \
	done

	cd $(PROJECT_DIR) && python3 scripts/check_handoff.py $(HANDOFF_DIR)

# picture of the routed block for the README; the layout viewer reads the
# DEF, since it cannot read the router's database
layout-picture:
	test -f $(RESULTS)/6_final.def
	mkdir -p $(REPORTS)
	cd $(PROJECT_DIR) && env QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def PICTURE=$(REPORTS)/layout.ppm \
	  openroad -no_splash -threads 4 -exit scripts/layout_picture.tcl > $(REPORTS)/layout_picture.log 2>&1 \
	  || { tail -20 $(REPORTS)/layout_picture.log; exit 1; }
	cd $(PROJECT_DIR) && python3 scripts/layout_picture.py $(REPORTS)/layout.ppm doc/layout.png
	ls -l $(PROJECT_DIR)/doc/layout.png

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
