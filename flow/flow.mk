PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_BUILD := $(PROJECT_DIR)/build/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/noise_mitigation/base
REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/noise_mitigation/base
NUM_CORES ?= 8
LANES ?= 4

# sources: the list in design.json, else every file in rtl/
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))' 2>/dev/null),$(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
SYNTH_SDC := $(addprefix $(PROJECT_DIR)/constraints/,func.sdc electrical.sdc crossings.sdc asynchronous.sdc)

# settings given on the make command line are kept in a file that changes
# only with them, so that the stages they touch are built again
FLOW_SETTINGS := lanes=$(LANES) outline=$(OUTLINE_L_CORE_AREA) scan=$(SCAN_INSERT) files=$(RTL_FILES)
SETTINGS_STAMP := $(FLOW_BUILD)/settings.txt
$(shell mkdir -p $(FLOW_BUILD) && (echo '$(FLOW_SETTINGS)' | cmp -s - $(SETTINGS_STAMP) || echo '$(FLOW_SETTINGS)' > $(SETTINGS_STAMP)))

include $(PROJECT_DIR)/tools/tools.mk

ORFS = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)
# the netlist comes from the synthesis step above, never from the ORFS one
ORFS_AFTER_SYNTH = $(ORFS) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# sessions of the place and route tool on a saved stage, from the project root
STAGE_ENV = FLOW_DIR=$(PROJECT_DIR)/flow RESULTS_DIR=$(RESULTS)
# run a command, keep its output in a log, and pass its exit status on
LOGGED = $(PROJECT_DIR)/flow/logged.sh

.PHONY: synth synth-units floorplan place place-checks check-floorplan signoff-early cts route final flow-clean

synth: $(RESULTS)/1_synth.odb
	$(LOGGED) $(SYNTH_DIR)/counts.txt python3 $(PROJECT_DIR)/scripts/count_cells.py $(SYNTH_DIR)/noise_mitigation.v

# the ORFS stages from here on rebuild when the netlist, the constraints,
# the settings or the hooks change
$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/noise_mitigation.v $(SYNTH_SDC) $(SETTINGS_STAMP) \
  $(PROJECT_DIR)/flow/config.mk $(wildcard $(PROJECT_DIR)/flow/*.tcl) $(wildcard $(PROJECT_DIR)/tools/*.tcl)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/noise_mitigation.v $(RESULTS)/1_2_yosys.v
	cp $(PROJECT_DIR)/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS_AFTER_SYNTH) do-1_synth

synth-units: $(SYNTH_DIR)/units.txt
	cat $<

floorplan: synth
	$(ORFS_AFTER_SYNTH) floorplan

# through global placement, then the checks; the database of each stage
# stays in $(RESULTS)
place: floorplan
	$(ORFS_AFTER_SYNTH) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk place-checks

place-checks:
	mkdir -p $(REPORTS)
	cd $(PROJECT_DIR) && $(LOGGED) $(REPORTS)/3_check_func.log env $(STAGE_ENV) MODE=func $(PNR) -exit flow/check_place.tcl
	cd $(PROJECT_DIR) && $(LOGGED) $(REPORTS)/3_check_shift.log env $(STAGE_ENV) MODE=shift $(PNR) -exit flow/check_place.tcl
	cd $(PROJECT_DIR) && $(LOGGED) $(REPORTS)/3_check_capture.log env $(STAGE_ENV) MODE=capture $(PNR) -exit flow/check_place.tcl
	cd $(PROJECT_DIR) && $(LOGGED) $(REPORTS)/3_timing.log env $(STAGE_ENV) $(PNR) -exit flow/report_place.tcl
	cd $(PROJECT_DIR) && env $(STAGE_ENV) STAGE=3_3_place_gp $(PNR) -exit flow/write_def.tcl
	grep -E '^(wns|tns|worst slack|stall_en|bcast)' $(REPORTS)/3_timing.log

# the placed design and the flow's settings against the floorplan and scan plan
check-floorplan:
	cd $(PROJECT_DIR) && $(LOGGED) $(REPORTS)/3_floorplan.log env $(STAGE_ENV) DESIGN=$(RESULTS)/3_3_place_gp.odb \
	  CONFIG=$(PROJECT_DIR)/flow/config.mk $(PNR) -exit scripts/check_floorplan.tcl

# constraints and taps of the placed design against the limits
signoff-early:
	cd $(PROJECT_DIR) && signoff run signoff/noise_mitigation.toml --early $(RESULTS)/3_3_place_gp.def \
	  --out $(PROJECT_DIR)/build/signoff/noise_mitigation.early

cts route final: place
	$(ORFS_AFTER_SYNTH) $@

flow-clean:
	rm -rf $(FLOW_BUILD)

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
