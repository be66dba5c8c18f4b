CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: skew

# clock skew of the routed block with its extracted parasitics, one session
# a corner; a skew of clk over the limit at any corner fails the target
SKEW_CORNERS := slow fast
SKEW_LIMIT_NS ?= 0.6
SKEW_DESIGN ?= $(RESULTS)/6_final.odb
SKEW_SPEF ?= $(RESULTS)/6_final.spef
SKEW_ENV = $(STAGE_ENV) SKEW_DESIGN=$(SKEW_DESIGN) SKEW_SPEF=$(SKEW_SPEF) SKEW_LIMIT_NS=$(SKEW_LIMIT_NS)

skew:
	test -f $(SKEW_DESIGN) && test -f $(SKEW_SPEF)
	mkdir -p $(REPORTS)
	cd $(PROJECT_DIR) && status=0; \
	for corner in $(SKEW_CORNERS); do \
	  env $(SKEW_ENV) CORNER=$$corner $(PNR) -exit scripts/report_skew.tcl > $(REPORTS)/6_skew_$$corner.log 2>&1 || status=1; \
	  grep -E '^(clk|ring_clk) ' $(REPORTS)/6_skew_$$corner.log; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
