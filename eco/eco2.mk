# ECO 2: STATUS bit 4 (ADAPTIVE_OFF) in metal alone, on release 1.7's routed layout

ECO2 := build/$(DESIGN)_eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/testbench.patch)
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_SOURCES)/rtl/%,$(RTL_FILES))
ECO2_NETLIST := $(ECO2)/synth/$(DESIGN).v

.PHONY: eco2-sources eco2-synth eco2-bench eco2-mutants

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

# Lock, design and testbench of the patched sources in both grades' ECO configurations, by the sign-off command;
# coverage and mutants outside CI
eco2-bench: $(ECO2_SOURCES)/patched
	status=0; for config in signoff/$(DESIGN)_eco2.toml signoff/$(DESIGN)_1250_eco2.toml; do \
	    $(SIGNOFF) run $$config --only lock,design,bench -j $(THREADS) --out build/signoff/$$(basename $$config .toml)_bench \
	    || status=1; done; exit $$status
eco2-mutants: $(ECO2_SOURCES)/patched
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.toml --only lock,design,coverage,mutants -j $(THREADS) \
	    --out build/signoff/$(DESIGN)_eco2_mutants

# The start is release 1.7's routed database, as the final stage writes it
ECO2_START_DB := $(FINAL)/$(DESIGN).odb
ECO2_START_DEF := $(FINAL)/$(DESIGN).def
ECO2_PATCH := eco/eco2/spares.tsv
ECO2_STAGE := $(ECO2)/eco
ECO2_FINAL := $(ECO2)/final
# Layers of the new wires, M1 for the ways into pins aside
ECO2_ROUTING_LAYERS := M2-M4

.PHONY: eco2 eco2-final

# Spare pins joined and the changed nets routed with every other wire held, in a scratch session; then the same
# pins joined on the start and the changed nets' routes taken in
$(eval $(call stage_key,eco2,$(ECO2_START_DB) $(ECO2_PATCH) flow/metal_eco.tcl flow/net_routes.py \
    $(wildcard tools/hooks/*.tcl) $(BACKEND_SETUP),$(call values,SPARE_PREFIX ECO2_ROUTING_LAYERS)))
eco2: $(ECO2_STAGE)/$(DESIGN).odb
$(ECO2_STAGE)/$(DESIGN).odb: $(BUILD)/eco2.key $(FAST_MACRO_LIBS)
	@rm -rf $(ECO2_STAGE)
	@mkdir -p $(ECO2_STAGE)/reports
	ECO_STEP=route INPUT_DB=$(ECO2_START_DB) PATCH_FILE=$(ECO2_PATCH) ECO_ROUTING_LAYERS=$(ECO2_ROUTING_LAYERS) \
	    ROUTED_DEF=$(ECO2_STAGE)/routed.def REPORT_DIR=$(ECO2_STAGE)/reports \
	    $(LAYOUT_METAL_ECO) flow/metal_eco.tcl > $(ECO2_STAGE)/route_log.txt 2>&1 \
	    || { tail -20 $(ECO2_STAGE)/route_log.txt; exit 1; }
	@grep -E "^metal eco:" $(ECO2_STAGE)/route_log.txt
	python3 flow/net_routes.py --def $(ECO2_STAGE)/routed.def --nets $(ECO2_STAGE)/reports/nets.txt \
	    --output $(ECO2_STAGE)/routes.def
	ECO_STEP=load INPUT_DB=$(ECO2_START_DB) PATCH_FILE=$(ECO2_PATCH) ROUTES_DEF=$(ECO2_STAGE)/routes.def \
	    OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) REPORT_DIR=$(ECO2_STAGE)/reports \
	    $(LAYOUT_METAL_ECO_LOAD) flow/metal_eco.tcl > $(ECO2_STAGE)/log.txt 2>&1 \
	    || { tail -20 $(ECO2_STAGE)/log.txt; exit 1; }
	@grep -E "^metal eco:" $(ECO2_STAGE)/log.txt
	@cat $(ECO2_STAGE)/reports/layers.txt
$(ECO2_STAGE)/$(DESIGN).def: $(ECO2_STAGE)/$(DESIGN).odb

# Final database, DEF, netlist, parasitics and GDS of the ECO, by the final stage of the flow
$(eval $(call stage_key,eco2_final,$(ECO2_STAGE)/$(DESIGN).def flow/final.tcl $(wildcard tools/hooks/*.tcl) \
    $(BACKEND_SETUP),$(call values,FILL_CELLS)))
eco2-final: $(ECO2_FINAL)/$(DESIGN).gds
$(ECO2_FINAL)/$(DESIGN).def: $(BUILD)/eco2_final.key $(FAST_MACRO_LIBS)
	@mkdir -p $(ECO2_FINAL)/reports
	INPUT_DB=$(ECO2_STAGE)/$(DESIGN).odb OUTPUT_DB=$(@:.def=.odb) OUTPUT_DEF=$@ OUTPUT_NETLIST=$(@:.def=.v) \
	    OUTPUT_SPEF=$(@:.def=.spef) REPORT_DIR=$(ECO2_FINAL)/reports $(LAYOUT_FINAL) flow/final.tcl \
	    > $(ECO2_FINAL)/log.txt 2>&1 || { tail -20 $(ECO2_FINAL)/log.txt; exit 1; }
	@cat $(ECO2_FINAL)/reports/summary.txt
$(ECO2_FINAL)/$(DESIGN).odb $(ECO2_FINAL)/$(DESIGN).v $(ECO2_FINAL)/$(DESIGN).spef: $(ECO2_FINAL)/$(DESIGN).def
$(ECO2_FINAL)/$(DESIGN).gds: $(ECO2_FINAL)/$(DESIGN).def flow/merge_gds.py
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" FINAL_DEF=$< OUTPUT_GDS=$@ \
	    $(MERGE_GDS) flow/merge_gds.py > $(ECO2_FINAL)/merge_log.txt 2>&1 || { cat $(ECO2_FINAL)/merge_log.txt; exit 1; }
	@cat $(ECO2_FINAL)/merge_log.txt

# Scan chain list of the ECO layout, written from release 1.7's list and the patch, and committed
ECO2_CHAINS := eco/eco2/chains.txt
ECO2_CLOCK_LEAF := clknet_leaf_3__20950_
.PHONY: eco2-chains eco2-chains-update eco2-wires eco2-wires-bad eco2-check-own eco2-views eco2-views-lef \
    eco2-signoff eco2-picture
eco2-chains-update: $(STITCH)/chains.txt
	python3 scripts/eco_chains.py --chains $< --patch $(ECO2_PATCH) --prefix $(SPARE_PREFIX) --output $(ECO2_CHAINS)
eco2-chains: $(STITCH)/chains.txt
	@mkdir -p $(ECO2)/checks
	python3 scripts/eco_chains.py --chains $< --patch $(ECO2_PATCH) --prefix $(SPARE_PREFIX) \
	    --output $(ECO2)/checks/chains.txt
	@cmp -s $(ECO2)/checks/chains.txt $(ECO2_CHAINS) \
	    || { echo "FAIL  $(ECO2_CHAINS) is not what scripts/eco_chains.py writes: make eco2-chains-update"; exit 1; }
	@echo "chains: $(ECO2_CHAINS) is what scripts/eco_chains.py writes"

# Wires and cells of the ECO against release 1.7: only the patch's nets may change, of the clock nets only the
# leaf that the spare flop joins, and no cell, fill included
compare_wires = python3 scripts/compare_wires.py --start $(ECO2_START_DEF) --end $(1) \
    --nets $(ECO2_STAGE)/reports/nets.txt --clock-leaf $(ECO2_CLOCK_LEAF) --report $(2)
eco2-wires: $(ECO2_FINAL)/$(DESIGN).def
	@mkdir -p $(ECO2)/checks
	@$(call compare_wires,$<,$(ECO2)/checks/wires.txt) > $(ECO2)/checks/wires_log.txt 2>&1; status=$$?; \
	    cat $(ECO2)/checks/wires_log.txt; exit $$status

# The comparison must fail on a layout whose clock trunk moved (tests/cases/eco2_trunk_moved.sed)
eco2-wires-bad: $(ECO2_FINAL)/$(DESIGN).def
	@mkdir -p $(ECO2)/checks
	sed -f tests/cases/eco2_trunk_moved.sed $< > $(ECO2)/checks/trunk_moved.def
	@if $(call compare_wires,$(ECO2)/checks/trunk_moved.def,$(ECO2)/checks/wires_bad.txt) \
	    > $(ECO2)/checks/wires_bad_log.txt 2>&1; then \
	    echo "FAIL  the wire comparison passed a layout with a moved clock trunk"; exit 1; fi
	@grep -E "^FAIL .*clock nets rerouted" $(ECO2)/checks/wires_bad_log.txt \
	    || { echo "FAIL  the wire comparison failed, but not on the moved trunk"; cat $(ECO2)/checks/wires_bad_log.txt; exit 1; }
	@echo "wires: the comparison failed on the moved trunk, as it should"

# The project's own checks on the ECO's layout and netlists, with its chain list
ECO2_CHECKS = CHECK_DESIGN=$(ECO2) CHECKS=$(ECO2)/checks RTL_FILES="$(ECO2_RTL_FILES)" CHAIN_LIST=$(ECO2_CHAINS)
eco2-check-own: $(ECO2_FINAL)/$(DESIGN).gds $(ECO2_NETLIST)
	status=0; $(MAKE) -k check-own check-own-bad $(ECO2_CHECKS) || status=1; \
	    $(MAKE) eco2-chains eco2-wires eco2-wires-bad || status=1; exit $$status

# Hand-off views of release 1.8 from the ECO's database. The abstract must stay release 1.7's.
ECO2_VIEWS = VIEWS=$(ECO2)/views VIEWS_WORK=$(ECO2)/views_work VIEWS_FINAL=$(ECO2_FINAL)
eco2-views: $(ECO2_FINAL)/$(DESIGN).gds
	$(MAKE) views check-views $(ECO2_VIEWS)
	$(MAKE) eco2-views-lef
eco2-views-lef:
	@$(MAKE) -s views VIEWS=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_FINAL=$(FINAL) > /dev/null
	@cmp -s $(VIEWS)/$(DESIGN).lef $(ECO2)/views/$(DESIGN).lef \
	    || { echo "FAIL  the ECO's abstract differs from release 1.7's"; exit 1; }
	@echo "views: the ECO's abstract is release 1.7's, md5 $$(md5sum < $(ECO2)/views/$(DESIGN).lef | cut -c1-8)"

# Both grades' sign-off of the ECO, its own checks and its views
ECO2_SIGNOFF_CONFIGS := signoff/$(DESIGN)_eco2.toml signoff/$(DESIGN)_1250_eco2.toml
eco2-signoff: $(ECO2_FINAL)/$(DESIGN).gds $(ECO2_NETLIST) $(ECO2_SOURCES)/patched
	status=0; for config in $(ECO2_SIGNOFF_CONFIGS); do $(SIGNOFF) run $$config -j $(THREADS) \
	    $(SIGNOFF_RUN_OPTIONS) || status=1; done; \
	    $(MAKE) eco2-check-own || status=1; \
	    $(MAKE) eco2-views || status=1; exit $$status

# Picture of the ECO's routed layout, committed for the README
eco2-picture: runs/layout_eco2.png
runs/layout_eco2.png: $(ECO2_FINAL)/$(DESIGN).def flow/picture.tcl
	INPUT_DEF=$< OUTPUT_PICTURE=$(ECO2_FINAL)/layout.png $(PICTURE) flow/picture.tcl > $(ECO2_FINAL)/picture_log.txt 2>&1
	$(REDUCE_PICTURE) $(ECO2_FINAL)/layout.png -resize 480x -colors 32 $@

# Paths through the ECO's new nets and from its flop, by grade and corner, for the run record
ECO2_PATHS := $(foreach sdc,func func_1250,$(foreach corner,slow fast,$(ECO2)/paths/$(sdc)_$(corner).txt))
.PHONY: eco2-paths
eco2-paths: $(ECO2_PATHS)
$(ECO2)/paths/%.txt: $(ECO2_FINAL)/$(DESIGN).def $(FAST_MACRO_LIBS) scripts/eco_paths.tcl
	@mkdir -p $(@D)
	env CORNER=$(lastword $(subst _, ,$*)) CORNER_LIBS="$(if $(filter %_slow,$*),$(SLOW_LIBS),$(FAST_LIBS))" \
	    LAYOUT_DEF=$< LAYOUT_SPEF=$(ECO2_FINAL)/$(DESIGN).spef SDC_FILE=constraints/$(patsubst %_slow,%,$(patsubst %_fast,%,$*)).sdc \
	    NET_PATTERN="eco2_*" FLOPS=spare_g001_sdfh_0 $(OPENROAD) scripts/eco_paths.tcl > $@ 2>&1 || { tail -5 $@; exit 1; }
	@grep -E "^(eco2_|from|into)" $@
