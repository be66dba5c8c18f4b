# place and route: the ORFS flow runs on laypnr
export OPENROAD_EXE := $(shell command -v laypnr)
PNR := $(OPENROAD_EXE)

# after detailed routing, the router's own repair on extracted wires
export POST_DETAIL_ROUTE_TCL := $(PROJECT_DIR)/tools/routed_repair.tcl

# synthesis
SYNTH_TOOL := $(shell command -v gatesyn)
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

SYNTH_ENV = RTL_FILES="$(RTL_FILES)" LANES=$(LANES) NUM_CORES=$(NUM_CORES) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

# sources, constraints and script are named from the project root
$(SYNTH_DIR)/noise_mitigation.v: $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file))) $(SYNTH_SDC) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk $(SETTINGS_STAMP)
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_DIR) && env $(SYNTH_ENV) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^registers|^area' $(SYNTH_DIR)/synth.log

# the same design with each unit kept as a module, for cell counts by unit
$(SYNTH_DIR)/units.txt: $(SYNTH_DIR)/noise_mitigation.v
	cd $(PROJECT_DIR) && env $(SYNTH_ENV) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR)/units units > $(SYNTH_DIR)/units.log 2>&1 || (tail -20 $(SYNTH_DIR)/units.log; exit 1)
	cp $(SYNTH_DIR)/units/units.txt $@
	awk '/^=== / { name = $$2 } name != "" && / cells$$/ { printf "%-18s %7d cells %12.0f um2\n", name, $$1, $$2; name = "" }' $@
