# equivalence of the placed netlist with the RTL; included by the top Makefile
# after flow/flow.mk

EQUIV_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# eqcheck refuses a path through a symbolic link, and build/ is one
EQUIV_DIR := $(shell readlink -f $(PROJECT_DIR)/build)/equiv
EQUIV_TOOL := $(shell command -v eqcheck)
EQUIV_DESIGN := $(RESULTS)/3_3_place_gp.odb
EQUIV_STAGES := $(SYNTH_DIR)/stages
EQUIV_THREADS := 4
EQUIV_BUDGET := 420
EQUIV_TIMEOUT := 540

# another netlist in place of the placed one, to check that a fault is caught
EQUIV_NETLIST ?=

EQUIV_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
EQUIV_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(EQUIV_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_COMMA := ,
EQUIV_SPACE := $(subst x,,x x)
EQUIV_LIBERTY_LIST := $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(foreach file,$(EQUIV_LIBERTY),'$(file)'))

.PHONY: equiv

# The scan outputs come off both sides, because the RTL ties them low and
# the chains exist only in the layout. scan_en is held low by the job.
equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	test -f $(EQUIV_DESIGN) || { echo "equiv: no placed database $(EQUIV_DESIGN)"; exit 1; }
	test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }

	cd $(PROJECT_DIR) && env DESIGN=$(EQUIV_DESIGN) NETLIST=$(EQUIV_DIR)/placed.v \
	  $(PNR) -threads $(EQUIV_THREADS) -exit scripts/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	perl -0777 -pe 's/^(module noise_mitigation\s*\([^;]*?)\bscan_out,\s*/$$1/s; s/^(\s*)output \[7:0\] scan_out;/$$1wire [7:0] scan_out;/m' \
	  $(or $(EQUIV_NETLIST),$(EQUIV_DIR)/placed.v) > $(EQUIV_DIR)/inputs/placed.v
	! grep -q -E '^\s*output .*\bscan_out\b' $(EQUIV_DIR)/inputs/placed.v

	cd $(PROJECT_DIR) && $(SYNTH_TOOL) ref --top noise_mitigation -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/findings.txt \
	  -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/inputs/stages

	sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIBERTY_LIST)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  $(PROJECT_DIR)/tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && timeout $(EQUIV_TIMEOUT) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict|diagnosis' run.log; echo "equiv: exit $$status"; exit $$status

.DEFAULT_GOAL := $(EQUIV_DEFAULT_GOAL)
