# ECO 1: credit ties split by flow ID bit 0, on the routed database of release 1.3

ECO1 := build/$(DESIGN)_eco1
ECO1_SOURCES := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/testbench.patch)
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SOURCES)/rtl/%,$(RTL_FILES))
ECO1_NETLIST := $(ECO1)/synth/$(DESIGN).v
ECO1_PATCH := $(ECO1)/patch/patch.tsv
ECO1_STAGE := $(ECO1)/eco
ECO1_FINAL := $(ECO1)/final
# The start is release 1.3's routed database, as the final stage writes it
ECO1_START_DB := $(FINAL)/$(DESIGN).odb
ECO1_START_NETLIST := $(FINAL)/$(DESIGN).v

.PHONY: eco1-sources eco1-synth eco1-patch eco1 eco1-final

# Patched copies of the sources
# The RTL, the reference model and the testbench are copied and patched here, and the frozen sources stay as they
# are. A patch that does not apply cleanly stops the build.
$(eval $(call stage_key,eco1_sources,$(RTL_FILES) $(RTL_HEADERS) $(wildcard tb/*) $(ECO1_PATCHES),))
eco1-sources: $(ECO1_SOURCES)/patched
$(ECO1_SOURCES)/patched: $(BUILD)/eco1_sources.key
	@rm -rf $(ECO1_SOURCES)
	@mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO1_SOURCES) < $$patch || exit 1; done
	@if find $(ECO1_SOURCES) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "FAIL  a patch left rejects"; exit 1; fi
	@touch $@

# Synthesis of the patched RTL, by the script and settings of release 1.3
$(eval $(call stage_key,eco1_synth,$(ECO1_SOURCES)/patched $(ECO1_RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/settings.mk,\
    $(call values,RTL_PARAMETERS SYNTH_DONT_USE)))
eco1-synth: $(ECO1_NETLIST)
$(ECO1_NETLIST): $(BUILD)/eco1_synth.key
	@mkdir -p $(@D)
	@echo "synthesis of the patched RTL: $(words $(ECO1_RTL_FILES)) source files, $(RTL_PARAMETERS)"
	SYNTH_DIR=$(@D) RTL_FILES="$(ECO1_RTL_FILES)" $(SYNTHESIZE) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/results.txt
	@scripts/count_cells.tcl $@ $(SLVT_SHARE_MAX) > $(@D)/count.txt || { cat $(@D)/count.txt; exit 1; }
	@cat $(@D)/count.txt
$(ECO1_RTL_FILES): $(ECO1_SOURCES)/patched
