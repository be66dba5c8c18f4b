LAYOUT_ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# release 1.4: the template hold, made in metal on the routed release 1.3
# database from its spare cells; the patched sources come from eco-sources
# (eco/eco.mk)
ECO_BUILD := $(PROJECT_DIR)/build/eco
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RTL_FILES = $(patsubst rtl/%,build/eco/src/rtl/%,$(RTL_FILES))
ECO_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/noise_mitigation/eco
ECO_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/noise_mitigation/eco

.PHONY: eco eco-synth eco-equiv eco-nets

eco: final $(ECO_RESULTS)/6_final.gds eco-synth

# the patched RTL through the same synthesis: the reference of the
# equivalence check, of the capture simulation and of the rtl check
eco-synth: eco-sources
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" \
	  $(ECO_FLOW)/synth/noise_mitigation.v

# the spare cells reconnected and the touched nets routed again on the
# release 1.3 database, written as the fill stage of the eco variant; the
# final report and the GDS follow as in the flow
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(REPORTS)/scan_chains.txt \
  $(PROJECT_DIR)/eco/template_hold.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cd $(PROJECT_DIR) && $(LOGGED) $(ECO_REPORTS)/6_eco.log env $(STAGE_ENV) ECO_START=$(RESULTS)/6_final.odb \
	  ECO_RESULT=$@ ECO_REPORTS=$(ECO_REPORTS) NUM_CORES=$(NUM_CORES) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(PNR) -exit eco/template_hold.tcl
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(REPORTS)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	grep -E '^(ECO|cells|nets|spare|  )' $(ECO_REPORTS)/6_eco.log | head -80

# equivalence of the ECO netlist with the patched RTL
eco-equiv: eco
	$(MAKE) --no-print-directory equiv FLOW_BUILD=$(ECO_FLOW) EQUIV_DESIGN=$(ECO_RESULTS)/6_final.odb RTL_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_DIR=$(ECO_FLOW)/synth EQUIV_DIR=$(shell readlink -f $(PROJECT_DIR)/build)/eco/equiv


# the change's wires over the ECO layout: new nets yellow, reconnected ones white
.PHONY: eco-picture
eco-picture:
	test -f $(ECO_RESULTS)/6_final.def && test -f $(ECO_REPORTS)/eco_nets.txt
	cd $(PROJECT_DIR) && env QT_QPA_PLATFORM=offscreen DEF=$(ECO_RESULTS)/6_final.def PICTURE=$(ECO_REPORTS)/eco_die.ppm \
	  openroad -no_splash -threads 4 -exit scripts/eco_picture.tcl > $(ECO_REPORTS)/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_REPORTS)/eco_picture.log; exit 1; }
	cd $(PROJECT_DIR)/scripts && python3 eco_picture.py $(ECO_REPORTS)/eco_die.ppm $(ECO_RESULTS)/6_final.def \
	  $(ECO_REPORTS)/eco_nets.txt $(PROJECT_DIR)/doc/eco_nets.png

# slack, slew, capacitance, length and layers of each net that the change
# script lists, on the ECO layout at the slow and the fast corner, one session
# a corner; the flow's SPEF is scaled for each corner as the hand-off views
# are. A listed net that is missing or unrouted, a negative slack or a slew
# or capacitance over its limit fails the target.
ECO_NETS_RESULTS ?= $(ECO_RESULTS)
ECO_NETS_LIST ?= $(ECO_REPORTS)/eco_nets.txt
ECO_NETS_OUT ?= $(ECO_REPORTS)/eco_nets

eco-nets:
	test -f $(ECO_NETS_RESULTS)/6_final.odb && test -f $(ECO_NETS_RESULTS)/6_final.spef && test -s $(ECO_NETS_LIST)
	mkdir -p $(ECO_NETS_OUT)
	cd $(PROJECT_DIR) && status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  factor=$$( [ $$corner = slow ] && echo $(HANDOFF_CAP_FACTOR_slow) || echo $(HANDOFF_CAP_FACTOR_fast) ); \
	  python3 scripts/scale_spef.py $(ECO_NETS_RESULTS)/6_final.spef $(ECO_NETS_OUT)/$$corner.spef $$factor || status=1; \
	  env FLOW_DIR=$(PROJECT_DIR)/flow CORNER=$$corner NETS_DESIGN=$(ECO_NETS_RESULTS)/6_final.odb \
	    NETS_SPEF=$(ECO_NETS_OUT)/$$corner.spef NETS_LIST=$(ECO_NETS_LIST) \
	    $(PNR) -exit eco/report_nets.tcl > $(ECO_NETS_OUT)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(net |eco nets|missing|unrouted|violated)' $(ECO_NETS_OUT)/$$corner.log || status=1; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(LAYOUT_ECO_DEFAULT_GOAL)
