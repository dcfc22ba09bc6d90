# ECO 2: STATUS bit 4 (ADAPTIVE_OFF) in metal alone, on release 1.7's routed layout

ECO2 := build/$(DESIGN)_eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/testbench.patch)
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_SOURCES)/rtl/%,$(RTL_FILES))
ECO2_NETLIST := $(ECO2)/synth/$(DESIGN).v

.PHONY: eco2-sources eco2-synth eco2-bench

# Patched copies of the sources
# The RTL, the reference model and the testbench are copied and patched here, and rtl/ and tb/ stay as release
# 1.7 has them. A patch that does not apply cleanly stops the build.
$(eval $(call stage_key,eco2_sources,$(RTL_FILES) $(RTL_HEADERS) $(wildcard tb/*) $(ECO2_PATCHES),))
eco2-sources: $(ECO2_SOURCES)/patched
$(ECO2_SOURCES)/patched: $(BUILD)/eco2_sources.key
	@rm -rf $(ECO2_SOURCES)
	@mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb $(ECO2_SOURCES)/
	@for patch in $(ECO2_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO2_SOURCES) < $$patch || exit 1; done
	@if find $(ECO2_SOURCES) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "FAIL  a patch left rejects"; exit 1; fi
	@touch $@
$(ECO2_RTL_FILES): $(ECO2_SOURCES)/patched

# Synthesis of the patched RTL, by release 1.7's script and settings, for the equivalence of the changed layout
$(eval $(call stage_key,eco2_synth,$(ECO2_SOURCES)/patched $(ECO2_RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/settings.mk,\
    $(call values,RTL_PARAMETERS SYNTH_DONT_USE)))
eco2-synth: $(ECO2_NETLIST)
$(ECO2_NETLIST): $(BUILD)/eco2_synth.key
	@mkdir -p $(@D)
	@echo "synthesis of the patched RTL: $(words $(ECO2_RTL_FILES)) source files, $(RTL_PARAMETERS)"
	SYNTH_DIR=$(@D) RTL_FILES="$(ECO2_RTL_FILES)" $(SYNTHESIZE) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/results.txt
	@scripts/count_cells.tcl $@ $(SLVT_SHARE_MAX) > $(@D)/count.txt || { cat $(@D)/count.txt; exit 1; }
	@cat $(@D)/count.txt

# Lock, design, testbench, coverage and mutants of the patched sources, by the sign-off command
eco2-bench: $(ECO2_SOURCES)/patched
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS)
