CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: skew capture-paths utilization stall-bcast gating-report power-corners power-breakdown sram-states rc-rules layout-picture

# logs of the checks below; scripts/own_checks.sh keeps its own
CHECK_LOGS ?= $(REPORTS)

# clock skew of the routed block with its extracted parasitics, one session
# a corner; a skew of clk over the limit at any corner fails the target. It
# is read with the flow's extraction and again with the hand-off views'
# SPEF, whose capacitance is scaled as the sign-off run scales it for the
# slow and the fast corner.
SKEW_CORNERS := slow fast
SKEW_LIMIT_NS ?= 0.6
SKEW_DESIGN ?= $(RESULTS)/6_final.odb
SKEW_SPEF ?= $(RESULTS)/6_final.spef
SKEW_RC_SPEF_slow ?= $(HANDOFF_DIR)/noise_mitigation_slow.spef
SKEW_RC_SPEF_fast ?= $(HANDOFF_DIR)/noise_mitigation_fast.spef
SKEW_ENV = $(STAGE_ENV) SKEW_DESIGN=$(SKEW_DESIGN) SKEW_LIMIT_NS=$(SKEW_LIMIT_NS)

# mean clock arrival at clk's registers in release 1.1 (run signoff11), with
# the flow's extraction and with the hand-off views' RC corner SPEF
INSERTION_TOLERANCE_NS ?= 0.05
INSERTION_REFERENCE_slow := 2.293
INSERTION_REFERENCE_fast := 0.986
INSERTION_REFERENCE_RC_slow := 2.353
INSERTION_REFERENCE_RC_fast := 0.964

skew:
	test -f $(SKEW_DESIGN) && test -f $(SKEW_SPEF) && test -f $(SKEW_RC_SPEF_slow) && test -f $(SKEW_RC_SPEF_fast)
	mkdir -p $(CHECK_LOGS)
	cd $(PROJECT_DIR) && status=0; \
	$(foreach corner,$(SKEW_CORNERS),env $(SKEW_ENV) SKEW_SPEF=$(SKEW_SPEF) CORNER=$(corner) \
	  INSERTION_REFERENCE_NS=$(INSERTION_REFERENCE_$(corner)) INSERTION_TOLERANCE_NS=$(INSERTION_TOLERANCE_NS) \
	  $(PNR) -exit scripts/report_skew.tcl > $(CHECK_LOGS)/6_skew_$(corner).log 2>&1 || status=1; \
	  grep -E '^(clk|ring_clk) ' $(CHECK_LOGS)/6_skew_$(corner).log;) \
	$(foreach corner,$(SKEW_CORNERS),env $(SKEW_ENV) SKEW_SPEF=$(SKEW_RC_SPEF_$(corner)) CORNER=$(corner) \
	  INSERTION_REFERENCE_NS=$(INSERTION_REFERENCE_RC_$(corner)) INSERTION_TOLERANCE_NS=$(INSERTION_TOLERANCE_NS) \
	  $(PNR) -exit scripts/report_skew.tcl > $(CHECK_LOGS)/6_skew_$(corner)_rc.log 2>&1 || status=1; \
	  sed -n -E 's/^clk (skew|unjudged|mean arrival) /clk \1 (RC corner) /p' $(CHECK_LOGS)/6_skew_$(corner)_rc.log;) \
	exit $$status

# worst capture-mode paths by group at the slow and the fast corner, with
# the flow's extraction: scan_en to the scan multiplexers and the clock gate
# test enables, the gate enables, mains_zc, the resets and the crossings
capture-paths:
	test -f $(RESULTS)/6_final.odb && test -f $(RESULTS)/6_final.spef
	mkdir -p $(CHECK_LOGS)
	cd $(PROJECT_DIR) && $(foreach corner,slow fast,env $(STAGE_ENV) CORNER=$(corner) \
	  $(PNR) -exit scripts/report_capture_paths.tcl > $(CHECK_LOGS)/6_capture_paths_$(corner).log 2>&1 && \
	  grep '^capture ' $(CHECK_LOGS)/6_capture_paths_$(corner).log &&) true

# the floorplan check, utilization over the L included, on any placed
# database or DEF
UTILIZATION_DESIGN ?= $(RESULTS)/3_3_place_gp.odb

# worst fast-corner hold as built, with the spare flops off the clock and
# with the root delay chain bypassed; the changed nets are not extracted
# again, so only the path's clock structure is compared
hold-probe:
	test -f $(RESULTS)/6_final.odb
	cd $(PROJECT_DIR) && env $(STAGE_ENV) HOLD_DESIGN=$(RESULTS)/6_final.odb HOLD_SPEF=$(RESULTS)/6_final.spef \
	  $(PNR) -exit scripts/hold_probe.tcl > $(REPORTS)/6_hold_probe.log 2>&1
	grep -E '^(hold|spare flops|root buffer)' $(REPORTS)/6_hold_probe.log

utilization:
	test -f $(UTILIZATION_DESIGN)
	mkdir -p $(CHECK_LOGS)
	cd $(PROJECT_DIR) && env $(STAGE_ENV) DESIGN=$(UTILIZATION_DESIGN) CONFIG=$(PROJECT_DIR)/flow/config.mk \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(CHECK_LOGS)/3_utilization.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL): (utilization|port buffers)|^floorplan check' $(CHECK_LOGS)/3_utilization.log; exit $$status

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

# workload power at the slow and fast corners; the sign-off run measures
# the typical corner only, so its power check runs again with a copy of the
# configuration that names the corner
POWER_CORNERS := slow_1p08V_125C fast_1p32V_m40C
POWER_DIR := $(PROJECT_DIR)/build/signoff

power-corners:
	mkdir -p $(POWER_DIR)
	cd $(PROJECT_DIR) && status=0; \
	for corner in $(POWER_CORNERS); do \
	  { sed 's|, "signoff/feed_points.toml"||' $(SIGNOFF_CONFIG); \
	    sed "s/^\[power\]/[power]\ncorner = \"$$corner\"/" signoff/feed_points.toml; } > $(POWER_DIR)/power_$$corner.toml; \
	  signoff run $(POWER_DIR)/power_$$corner.toml --only power --out $(POWER_DIR)/power_$$corner -j 4 \
	    > $(POWER_DIR)/power_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|ERROR) +power|power_mw' $(POWER_DIR)/power_$$corner.log || status=1; \
	done; \
	exit $$status

# SRAM control states at every macro clock edge of the power run's workload,
# counted by a probe bound into both SRAM wrappers of the RTL
CHECKS_DIR := $(PROJECT_DIR)/build/checks
SRAM_STATES := $(CHECKS_DIR)/sram_states.log
SRAM_STATES_WORK := $(CHECKS_DIR)/sram_states
SRAM_STATES_PLUSARGS := +test=workload +seed=1 +period_ns=10
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(foreach macro,$(KIT_SRAMS),$(SRAM_MODEL_DIR)/$(macro).v) $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["bench"]["files"]))')

sram-states:
	mkdir -p $(SRAM_STATES_WORK)
	printf '%s\n' $(SRAM_MODELS) $(PROJECT_DIR)/scripts/clock_gate_cells.v \
	  $(addprefix $(PROJECT_DIR)/,$(RTL_FILES) $(BENCH_FILES) scripts/sram_state_probe.sv) > $(SRAM_STATES_WORK)/files.f
	cd $(SRAM_STATES_WORK) && SIM_THREADS=2 $(PROJECT_DIR)/tools/simulate_rtl.sh files.f noise_mitigation_tb \
	  $(SRAM_STATES_PLUSARGS) > $(SRAM_STATES) 2>&1 || { tail -20 $(SRAM_STATES); exit 1; }
	grep -q '^BENCH PASS$$' $(SRAM_STATES)
	grep -c '^SRAM_STATE ' $(SRAM_STATES)

# power of the sign-off run by unit, kind, clock gate, register and SRAM
# state, from its power table and activity and the netlist of its layout
POWER_RUN ?= $(PROJECT_DIR)/build/signoff/noise_mitigation
POWER_NETLIST ?= $(RESULTS)/6_final.v

power-breakdown: sram-states
	cd $(PROJECT_DIR) && python3 scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
	  --sram-states $(SRAM_STATES) --output $(CHECKS_DIR)/power_breakdown.rst --csv $(CHECKS_DIR)/power_breakdown.csv
	ls -l $(CHECKS_DIR)/power_breakdown.rst $(CHECKS_DIR)/power_breakdown.csv

# the block with the kit's magic-derived extraction rules, maximum RC at the
# slow corner and minimum RC at the fast, which give about 2.4 times the
# capacitance of the pattern rules that the flow and the sign-off run use;
# a report of worst slack and skew, not a target
RC_RULES_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
RC_RULES_slow ?= $(RC_RULES_DIR)/ihp-sg13g2.max.magic.rules
RC_RULES_fast ?= $(RC_RULES_DIR)/ihp-sg13g2.min.magic.rules
RC_RULES_OUT ?= $(PROJECT_DIR)/build/rc_rules

rc-rules:
	test -f $(RESULTS)/6_final.odb
	mkdir -p $(RC_RULES_OUT)
	cd $(PROJECT_DIR) && status=0; \
	for corner in $(SKEW_CORNERS); do \
	  rules=$$( [ $$corner = slow ] && echo $(RC_RULES_slow) || echo $(RC_RULES_fast) ); \
	  env $(STAGE_ENV) CORNER=$$corner RCX_RULES=$$rules SPEF=$(RC_RULES_OUT)/$$corner.spef \
	    $(PNR) -exit scripts/extract_corner.tcl > $(RC_RULES_OUT)/extract_$$corner.log 2>&1 || status=1; \
	  env $(STAGE_ENV) CORNER=$$corner SPEF=$(RC_RULES_OUT)/$$corner.spef \
	    $(PNR) -exit scripts/report_rc_slack.tcl > $(RC_RULES_OUT)/slack_$$corner.log 2>&1 || status=1; \
	  grep -E '^worst (setup|hold) ' $(RC_RULES_OUT)/slack_$$corner.log || status=1; \
	  env $(SKEW_ENV) SKEW_SPEF=$(RC_RULES_OUT)/$$corner.spef CORNER=$$corner $(PNR) -exit scripts/report_skew.tcl \
	    > $(RC_RULES_OUT)/skew_$$corner.log 2>&1; \
	  grep -E '^clk skew ' $(RC_RULES_OUT)/skew_$$corner.log || status=1; \
	done; \
	exit $$status

# views for chip integration, from the final layout of a release; an ECO
# names its patched copy of the sources, whose specification and model
# replace the main line's
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_LOGS ?= $(REPORTS)/handoff
HANDOFF_PATCHED ?=
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift capture
HANDOFF_ENV = $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF_DIR)

# The layout flow extracts once, with the kit's pattern rules, and the
# sign-off run takes their capacitance times 1.12 at the slow corner and
# 0.88 at the fast. The views carry the same: the flow's SPEF with its
# capacitance scaled for each corner.
HANDOFF_CAP_FACTOR_slow := 1.12
HANDOFF_CAP_FACTOR_fast := 0.88

# the kit's Liberty, for the check that the constraints read alone
KIT_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
KIT_LIBS_slow := $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(KIT_SRAMS),$(KIT_LIB_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
KIT_LIBS_fast := $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(KIT_SRAMS),$(KIT_LIB_DIR)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# one tool session, with its log; the log's tail is shown when it fails
define handoff_session
	@echo "$(1): $(3)"
	@cd $(PROJECT_DIR) && env $(HANDOFF_ENV) $(2) $(PNR) -exit $(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

endef

define newline


endef

# each timing view read alone by the open timer; a warning or error fails it
define liberty_read
	@echo "read_liberty: noise_mitigation_$(1).lib"
	@echo 'read_liberty $(HANDOFF_DIR)/noise_mitigation_$(1).lib' > $(HANDOFF_LOGS)/read_liberty_$(1).tcl
	@sta -no_init -no_splash -exit $(HANDOFF_LOGS)/read_liberty_$(1).tcl > $(HANDOFF_LOGS)/read_liberty_$(1).log 2>&1 \
	  && ! grep -iE 'warning|error' $(HANDOFF_LOGS)/read_liberty_$(1).log || { cat $(HANDOFF_LOGS)/read_liberty_$(1).log; exit 1; }

endef

.PHONY: views handoff-views handoff-check

views: handoff-views
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile handoff-check

handoff-views:
	test -f $(RESULTS)/6_final.odb && test -f $(RESULTS)/6_final.gds && test -f $(RESULTS)/6_final.v
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cd $(PROJECT_DIR) && $(PYTHON_EXE) scripts/shape_gds.py $(RESULTS)/6_final.gds $(HANDOFF_DIR)/noise_mitigation.gds
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/noise_mitigation.v
	cd $(PROJECT_DIR) && cp -r doc model $(HANDOFF_DIR)/
	$(if $(HANDOFF_PATCHED),cd $(PROJECT_DIR) && test -d $(HANDOFF_PATCHED)/doc && cp -r $(HANDOFF_PATCHED)/doc $(HANDOFF_PATCHED)/model $(HANDOFF_DIR)/)

	$(call handoff_session,abstract,,scripts/write_abstract.tcl)
	cd $(PROJECT_DIR) && python3 scripts/shape_abstract.py $(HANDOFF_DIR)/noise_mitigation.lef

	cd $(PROJECT_DIR) && for corner in $(HANDOFF_CORNERS); do \
	  factor=$$( [ $$corner = slow ] && echo $(HANDOFF_CAP_FACTOR_slow) || echo $(HANDOFF_CAP_FACTOR_fast) ); \
	  python3 scripts/scale_spef.py $(RESULTS)/6_final.spef $(HANDOFF_DIR)/noise_mitigation_$$corner.spef $$factor || exit 1; \
	done
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,constraints_$(mode),MODE=$(mode) \
	  SDC=$(HANDOFF_DIR)/noise_mitigation_$(mode).sdc,scripts/write_constraints.tcl))
	# the port drivers name no library, so that the constraints read at either corner
	sed -i -E '/^set_driving_cell /s/ -library \S+//' $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/noise_mitigation_$(mode).sdc)

	# timing views, measured a corner at a time without the port drivers, so
	# that the chip's drivers are timed through the tables
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,constraints_func_$(corner),MODE=func CORNER=$(corner) \
	  SDC=$(HANDOFF_LOGS)/func_$(corner).sdc,scripts/write_constraints.tcl))
	$(foreach corner,$(HANDOFF_CORNERS),grep -v '^set_driving_cell ' $(HANDOFF_LOGS)/func_$(corner).sdc > $(HANDOFF_LOGS)/views_$(corner).sdc$(newline))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,measure_$(corner),CORNER=$(corner) \
	  SPEF=$(HANDOFF_DIR)/noise_mitigation_$(corner).spef VIEW_SDC=$(HANDOFF_LOGS)/views_$(corner).sdc \
	  TABLES=$(HANDOFF_LOGS)/port_tables_$(corner).txt,scripts/measure_port_timing.tcl))
	$(foreach corner,$(HANDOFF_CORNERS),cd $(PROJECT_DIR) && python3 scripts/write_liberty.py $(HANDOFF_LOGS)/port_tables_$(corner).txt \
	  --library-name noise_mitigation_$(corner) --cells-library $(word 1,$(KIT_LIBS_$(corner))) \
	  --lef $(HANDOFF_DIR)/noise_mitigation.lef --output $(HANDOFF_DIR)/noise_mitigation_$(corner).lib$(newline))
	$(foreach corner,$(HANDOFF_CORNERS),$(call liberty_read,$(corner)))

	# the block's own timing, for the check
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,port_timing_$(corner),CORNER=$(corner) \
	  SPEF=$(HANDOFF_DIR)/noise_mitigation_$(corner).spef,scripts/report_port_timing.tcl))

# the views against the sign-off run's layout and timing; a damaged view
# fails it without a rebuild
HANDOFF_PARTS ?= layout timing constraints

handoff-check:
	cd $(PROJECT_DIR) && python3 scripts/check_handoff.py $(HANDOFF_DIR) --parts $(HANDOFF_PARTS) --flow-gds $(RESULTS)/6_final.gds \
	  --timing $(HANDOFF_LOGS) --sta $(PNR) --work build/checks/$(notdir $(HANDOFF_DIR)) $(if $(HANDOFF_PATCHED),--sources $(HANDOFF_PATCHED)) \
	  --libs slow $(KIT_LIBS_slow) --libs fast $(KIT_LIBS_fast)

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
