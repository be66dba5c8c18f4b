LAYOUT_ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# release 1.1: the status counters wrap, made on the routed release 1.0
# database; the patched sources come from eco-sources (eco/eco.mk)
ECO_BUILD := $(PROJECT_DIR)/build/eco
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RTL_FILES = $(patsubst rtl/%,build/eco/src/rtl/%,$(RTL_FILES))
ECO_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/noise_mitigation/eco
ECO_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/noise_mitigation/eco
ECO_CELL_FUNCTIONS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco eco-synth eco-equiv eco-slack

eco: final $(ECO_RESULTS)/6_final.gds eco-synth

# the patched RTL through the same synthesis, the reference of the
# equivalence checks
eco-synth: eco-sources
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" \
	  $(ECO_FLOW)/synth/noise_mitigation.v

# the edits, found in the release 1.0 netlist and simulated there
$(ECO_BUILD)/edits.tcl: $(RESULTS)/6_final.v $(PROJECT_DIR)/eco/find_edits.py
	mkdir -p $(ECO_BUILD)
	cd $(PROJECT_DIR) && python3 eco/find_edits.py $(RESULTS)/6_final.v $(ECO_CELL_FUNCTIONS) \
	  --tcl $@ --table $(ECO_BUILD)/edits.txt

# the edits and their routing on the release 1.0 database, written as the
# fill stage of the eco variant; the final report and the GDS follow as in
# the flow
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_BUILD)/edits.tcl \
  $(PROJECT_DIR)/eco/counters_wrap.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cd $(PROJECT_DIR) && $(LOGGED) $(ECO_REPORTS)/6_eco.log env $(STAGE_ENV) ECO_START=$(RESULTS)/6_final.odb \
	  ECO_EDITS=$(ECO_BUILD)/edits.tcl ECO_RESULT=$@ ECO_REPORTS=$(ECO_REPORTS) NUM_CORES=$(NUM_CORES) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(PNR) -exit eco/counters_wrap.tcl
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	grep -E '^(cells|nets|  _|  new)' $(ECO_REPORTS)/6_eco.log

# equivalence of the ECO netlist with the patched RTL
eco-equiv: eco
	$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(ECO_RESULTS)/6_final.odb RTL_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_DIR=$(ECO_FLOW)/synth EQUIV_DIR=$(shell readlink -f $(PROJECT_DIR)/build)/eco/equiv

# setup at the slow corner and hold at the fast into each counter, before
# and after the ECO, with the flow's extraction
eco-slack: eco
	cd $(PROJECT_DIR) && for results in $(RESULTS) $(ECO_RESULTS); do \
	  for corner in slow fast; do \
	    env $(STAGE_ENV) RESULTS_DIR=$$results ECO_EDITS=$(ECO_BUILD)/edits.tcl CORNER=$$corner \
	      $(PNR) -exit eco/report_counter_slack.tcl 2>&1 | grep -E ' all bits |rror' | sed "s|^|$$(basename $$results) |"; \
	  done; \
	done | tee $(ECO_REPORTS)/counter_slack.txt
	! grep -q rror $(ECO_REPORTS)/counter_slack.txt

.DEFAULT_GOAL := $(LAYOUT_ECO_DEFAULT_GOAL)
