# release 1.4: step code 7 holds a lane's template, gain and trained flag;
# the RTL, model, testbench and the specification's changes are patches to
# copies of the release 1.3 sources
ECO_SOURCES := build/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch eco/doc.patch)
ECO_CONFIG := signoff/noise_mitigation-eco.toml
ECO_JOBS := $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: eco-sources eco-bench eco-mutants eco-coverage

eco-sources: $(ECO_SOURCES)/.patched

# release 1.3 sources copied afresh and patched; a hunk that needs fuzz or
# fails leaves no copy behind
$(ECO_SOURCES)/.patched: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv doc/plan.rst doc/interface.rst)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/doc
	cp -r rtl model tb $(ECO_SOURCES)/
	cp doc/plan.rst doc/interface.rst $(ECO_SOURCES)/doc/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(abspath $$patch) \
	    || { rm -rf $(ECO_SOURCES); exit 1; }; \
	done
	touch $@

eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/noise_mitigation-eco.bench $(ECO_JOBS)

eco-mutants: eco-sources
	signoff run $(ECO_CONFIG) --only mutants --out $(SIGNOFF_OUT)/noise_mitigation-eco.mutants $(ECO_JOBS)

eco-coverage: eco-sources
	signoff run $(ECO_CONFIG) --only coverage --out $(SIGNOFF_OUT)/noise_mitigation-eco.coverage $(ECO_JOBS)
