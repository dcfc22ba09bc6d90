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

# Logical patch against the routed netlist, with scan held off. The tie term, which the patched RTL keeps as a net
# of its own, is joined to the routed logic by one gate.
ECO1_CORRECTION := u_egress_select.credit_tie
$(eval $(call stage_key,eco1_patch,$(ECO1_START_NETLIST) $(ECO1_NETLIST) scripts/eco_patch.py,\
    $(call values,SLOW_LIBS ECO1_CORRECTION)))
eco1-patch: $(ECO1_PATCH)
$(ECO1_PATCH): $(BUILD)/eco1_patch.key
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(ECO1_START_NETLIST) --new $(ECO1_NETLIST) --liberty $(SLOW_LIBS) \
	    --hold scan_en=0 --hold scan_mode=0 --correction $(ECO1_CORRECTION) --patch $@ --report $(@D)/report.txt --netlist $(@D)/$(DESIGN).v \
	    > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $(@D)/report.txt
$(dir $(ECO1_PATCH))report.txt $(dir $(ECO1_PATCH))$(DESIGN).v: $(ECO1_PATCH)

# The patch that the ECO applies. Another file can be named on the command line, such as a small patch of one's
# own while the real one is not there.
ECO1_STAGE_PATCH := $(ECO1_PATCH)
# The ECO's repairs aim at the setup floor (ps) at the slow corner, and hold at HOLD_MARGIN. The stage reports
# every clock whose worst slack lies under these floors, in either mode.
ECO1_SETUP_FLOOR := 25
ECO1_HOLD_FLOOR := 5
SHIFT_SDC_FILE := constraints/shift.sdc

# Patch, placement, routing and repair in both modes on the routed database
$(eval $(call stage_key,eco1,$(ECO1_START_DB) $(ECO1_STAGE_PATCH) flow/functional_eco.tcl \
    $(wildcard tools/hooks/*.tcl) $(BACKEND_SETUP) $(SHIFT_SDC_FILE),$(call values,SETUP_MARGIN HOLD_MARGIN \
    HOLD_CELLS FILL_CELLS SLEW_MARGIN ECO1_SETUP_FLOOR ECO1_HOLD_FLOOR)))
eco1: $(ECO1_STAGE)/$(DESIGN).odb
$(ECO1_STAGE)/$(DESIGN).odb: $(BUILD)/eco1.key $(FAST_MACRO_LIBS)
	@mkdir -p $(ECO1_STAGE)/reports
	INPUT_DB=$(ECO1_START_DB) PATCH_FILE=$(ECO1_STAGE_PATCH) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) \
	    SETUP_FLOOR=$(ECO1_SETUP_FLOOR) HOLD_FLOOR=$(ECO1_HOLD_FLOOR) OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	    REPORT_DIR=$(ECO1_STAGE)/reports $(LAYOUT_FUNCTIONAL_ECO) flow/functional_eco.tcl > $(ECO1_STAGE)/log.txt 2>&1 \
	    || { tail -20 $(ECO1_STAGE)/log.txt; exit 1; }
	@grep -E "^eco1:" $(ECO1_STAGE)/log.txt
	@cat $(ECO1_STAGE)/reports/summary.txt
$(ECO1_STAGE)/$(DESIGN).def: $(ECO1_STAGE)/$(DESIGN).odb

# Final database, DEF, netlist, parasitics and GDS of the ECO, by the final stage of the flow
$(eval $(call stage_key,eco1_final,$(ECO1_STAGE)/$(DESIGN).def flow/final.tcl $(wildcard tools/hooks/*.tcl) \
    $(BACKEND_SETUP),$(call values,FILL_CELLS)))
eco1-final: $(ECO1_FINAL)/$(DESIGN).gds
$(ECO1_FINAL)/$(DESIGN).def: $(BUILD)/eco1_final.key $(FAST_MACRO_LIBS)
	@mkdir -p $(ECO1_FINAL)/reports
	INPUT_DB=$(ECO1_STAGE)/$(DESIGN).odb OUTPUT_DB=$(@:.def=.odb) OUTPUT_DEF=$@ OUTPUT_NETLIST=$(@:.def=.v) \
	    OUTPUT_SPEF=$(@:.def=.spef) REPORT_DIR=$(ECO1_FINAL)/reports $(LAYOUT_FINAL) flow/final.tcl \
	    > $(ECO1_FINAL)/log.txt 2>&1 || { tail -20 $(ECO1_FINAL)/log.txt; exit 1; }
	@cat $(ECO1_FINAL)/reports/summary.txt
$(ECO1_FINAL)/$(DESIGN).odb $(ECO1_FINAL)/$(DESIGN).v $(ECO1_FINAL)/$(DESIGN).spef: $(ECO1_FINAL)/$(DESIGN).def
$(ECO1_FINAL)/$(DESIGN).gds: $(ECO1_FINAL)/$(DESIGN).def flow/merge_gds.py
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" FINAL_DEF=$< OUTPUT_GDS=$@ \
	    $(MERGE_GDS) flow/merge_gds.py > $(ECO1_FINAL)/merge_log.txt 2>&1 || { cat $(ECO1_FINAL)/merge_log.txt; exit 1; }
	@cat $(ECO1_FINAL)/merge_log.txt

# The patch's self-check must fail on a damaged patch
.PHONY: eco1-patch-bad eco1-bench eco1-check-own eco1-views eco1-signoff eco1-picture
eco1-patch-bad: $(ECO1_PATCH)
	@mkdir -p $(ECO1)/patch_bad
	@echo "patch with tests/cases/eco_patch_bad.tsv"
	@if python3 scripts/eco_patch.py --old $(ECO1_START_NETLIST) --new $(ECO1_NETLIST) --liberty $(SLOW_LIBS) \
	    --hold scan_en=0 --hold scan_mode=0 --correction $(ECO1_CORRECTION) --damage tests/cases/eco_patch_bad.tsv \
	    --patch $(ECO1)/patch_bad/patch.tsv --report $(ECO1)/patch_bad/report.txt \
	    --netlist $(ECO1)/patch_bad/$(DESIGN).v > $(ECO1)/patch_bad/log.txt 2>&1; then \
	    echo "FAIL  the patch's self-check passed a damaged patch"; exit 1; fi
	@grep -E "^FAIL" $(ECO1)/patch_bad/log.txt
	@echo "patch: the self-check failed on the damaged patch, as it should"

# Lock, design, testbench, coverage and mutants of the patched sources, by the sign-off command
eco1-bench: $(ECO1_SOURCES)/patched
	$(SIGNOFF) run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# The project's own checks on the ECO's layout and netlists. The scan chains are those of release 1.3, since the
# patch touches no scan pin.
ECO1_CHECKS = CHECK_DESIGN=$(ECO1) CHECKS=$(ECO1)/checks RTL_FILES="$(ECO1_RTL_FILES)" CHAIN_LIST=$(STITCH)/chains.txt
eco1-check-own: $(ECO1_FINAL)/$(DESIGN).gds
	$(MAKE) -k check-own check-own-bad $(ECO1_CHECKS)

# Hand-off views of release 1.4, from the ECO's database
ECO1_VIEWS = VIEWS=$(ECO1)/views VIEWS_WORK=$(ECO1)/views_work VIEWS_FINAL=$(ECO1_FINAL)
eco1-views: $(ECO1_FINAL)/$(DESIGN).gds
	$(MAKE) views check-views $(ECO1_VIEWS)

# Sign-off of the ECO, its own checks and its views
eco1-signoff: $(ECO1_FINAL)/$(DESIGN).gds
	status=0; $(SIGNOFF) run signoff/$(DESIGN)_eco1.toml -j $(THREADS) || status=1; \
	    $(MAKE) eco1-patch-bad || status=1; \
	    $(MAKE) eco1-check-own || status=1; \
	    $(MAKE) eco1-views || status=1; exit $$status

# Picture of the ECO's routed layout, committed for the README
eco1-picture: runs/layout_eco1.png
runs/layout_eco1.png: $(ECO1_FINAL)/$(DESIGN).def flow/picture.tcl
	INPUT_DEF=$< OUTPUT_PICTURE=$(ECO1_FINAL)/layout.png $(PICTURE) flow/picture.tcl > $(ECO1_FINAL)/picture_log.txt 2>&1
	$(REDUCE_PICTURE) $(ECO1_FINAL)/layout.png -resize 480x -colors 32 $@
