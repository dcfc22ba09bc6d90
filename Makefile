# Cisticola-FE ingress edge

include flow/settings.mk
include tools/tools.mk
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/paths.mk
-include scripts/congestion.mk

BUILD := build/$(DESIGN)
SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
SCAN := $(BUILD)/scan
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
STITCH := $(BUILD)/stitch
REPAIR := $(BUILD)/repair
GLOBAL_ROUTE := $(BUILD)/global_route
RECOVER := $(BUILD)/recover
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
FINAL := $(BUILD)/final
NETLIST := $(SYNTH)/$(DESIGN).v

.PHONY: all model signoff synth floorplan scan place cts stitch repair global-route recover route eco final picture-final picture-spares hold-report sram-hold equivalence early check-floorplan check-floorplan-bad check-floorplan-start-bad check-floorplan-spares-bad bench ci clean FORCE
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
all: place

# Keys of the stages
# A key holds the sums of a stage's inputs and settings, and is rewritten only when they change, so a stage is
# redone when its inputs change and not when they are merely touched.
define stage_key
$(BUILD)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_SETUP := flow/settings.mk flow/setup.tcl tools/tools.mk $(SDC_FILE)
values = $(foreach name,$(1),$(name)=$($(name)))
$(eval $(call stage_key,synth,$(RTL_FILES) $(RTL_HEADERS) $(SDC_FILE) tools/synth.tcl flow/settings.mk,\
    $(call values,RTL_PARAMETERS SYNTH_DONT_USE)))
$(eval $(call stage_key,floorplan,$(NETLIST) flow/floorplan.tcl flow/spares.tcl flow/pdn.tcl flow/pins.tcl $(FLOW_SETUP),\
    $(call values,CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO TABLE_CHANNEL STAGE_CHANNEL STAGE_GAP \
    STAGE_FACE_KEEPOUT TAP_DISTANCE SPARE_PREFIX SPARE_TIE SPARE_CELLS SPARE_REACH SPARE_PITCH SPARE_GROUPS \
    SPARE_REGIONS)))
$(eval $(call stage_key,scan,$(FLOORPLAN)/$(DESIGN).def flow/scan.tcl $(FLOW_SETUP),$(call values,SCAN_ENABLE)))
$(eval $(call stage_key,place,$(SCAN)/$(DESIGN).def flow/place.tcl flow/spares.tcl $(wildcard tools/hooks/*.tcl) $(FLOW_SETUP),\
    $(call values,PLACE_DENSITY LAYOUT_DONT_USE)))
# The stages from timing repair on time the shift mode by its own constraints
export SHIFT_SDC_FILE := constraints/shift.sdc
BACKEND_SETUP := flow/settings.mk flow/corners.tcl tools/tools.mk $(SDC_FILE) $(SHIFT_SDC_FILE)
$(eval $(call stage_key,cts,$(PLACE)/$(DESIGN).def flow/cts.tcl $(wildcard tools/hooks/*.tcl) $(BACKEND_SETUP),\
    $(call values,CTS_ROOT_BUFFER CTS_BUFFERS CTS_WIRE_LAYER CTS_MAX_SKEW CTS_MAX_SLEW SRAM_CLOCK_LEAD SRAM_GATE_SKEW_MAX SRAM_CLOCK_GATE \
    SRAM_CLOCK_DELAY_CELL SRAM_CLOCK_DELAYS SKEW_LIMIT CLOCK_ESTIMATE_RC SKEW_ESTIMATE_ERROR \
    PORT_CLOCK_LEAD PORT_CLOCK_LEAD_MAX)))
$(eval $(call stage_key,stitch,$(CTS)/$(DESIGN).def flow/stitch.tcl $(wildcard tools/hooks/*.tcl) $(BACKEND_SETUP),\
    $(call values,SCAN_CHAINS SCAN_MODE SCAN_PORT_BUFFER SCAN_OUTPUT_GATE SCAN_LINK_SKEW \
    SCAN_SKEW_WIRE MIN_CLOCK_ROUTING_LAYER)))
$(eval $(call stage_key,repair,$(STITCH)/$(DESIGN).def flow/repair.tcl $(wildcard tools/hooks/*.tcl) $(BACKEND_SETUP),\
    $(call values,SETUP_MARGIN HOLD_MARGIN HOLD_CELLS)))
$(eval $(call stage_key,global_route,$(REPAIR)/$(DESIGN).def flow/route.tcl $(wildcard tools/hooks/*.tcl) $(BACKEND_SETUP),\
    $(call values,MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT PIN_ACCESS_TOP_LAYER UPPER_ROUTING_LAYER \
    UPPER_ROUTING_ADJUSTMENT SLEW_MARGIN SETUP_MARGIN HOLD_MARGIN HOLD_CELLS)))
$(eval $(call stage_key,recover,$(GLOBAL_ROUTE)/$(DESIGN).def flow/recover.tcl $(wildcard tools/hooks/*.tcl) $(BACKEND_SETUP),\
    $(call values,MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT PIN_ACCESS_TOP_LAYER UPPER_ROUTING_LAYER \
    UPPER_ROUTING_ADJUSTMENT RECOVER_POWER RECOVER_SETUP_MARGIN HOLD_MARGIN HOLD_CELLS)))
$(eval $(call stage_key,route,$(RECOVER)/$(DESIGN).def flow/route.tcl $(wildcard tools/hooks/*.tcl) $(BACKEND_SETUP),\
    $(call values,FILL_CELLS)))
$(eval $(call stage_key,eco,$(ROUTE)/$(DESIGN).def flow/eco.tcl $(wildcard tools/hooks/*.tcl) $(BACKEND_SETUP),\
    $(call values,SETUP_MARGIN HOLD_MARGIN HOLD_CELLS FILL_CELLS)))
$(eval $(call stage_key,final,$(ECO)/$(DESIGN).def flow/final.tcl $(wildcard tools/hooks/*.tcl) $(BACKEND_SETUP),\
    $(call values,FILL_CELLS)))
$(eval $(call stage_key,equivalence,$(NETLIST) $(PLACE)/$(DESIGN).v $(RTL_FILES) $(RTL_HEADERS) $(EQUIVALENCE),\
    $(call values,RTL_PARAMETERS)))

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(BUILD)/synth.key
	@mkdir -p $(SYNTH)
	@echo "synthesis: $(words $(RTL_FILES)) source files, $(RTL_PARAMETERS)"
	SYNTH_DIR=$(SYNTH) $(SYNTHESIZE) > $(SYNTH)/log.txt 2>&1 || { tail -20 $(SYNTH)/log.txt; exit 1; }
	@cat $(SYNTH)/results.txt
	@scripts/count_cells.tcl $(NETLIST) $(SLVT_SHARE_MAX) > $(SYNTH)/count.txt || { cat $(SYNTH)/count.txt; exit 1; }
	@cat $(SYNTH)/count.txt

# Floorplan, power grid and pins
floorplan: $(FLOORPLAN)/$(DESIGN).odb
$(FLOORPLAN)/$(DESIGN).odb: $(BUILD)/floorplan.key
	@mkdir -p $(FLOORPLAN)
	NETLIST=$(NETLIST) OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	    $(LAYOUT_FLOORPLAN) flow/floorplan.tcl > $(FLOORPLAN)/log.txt 2>&1 || { tail -20 $(FLOORPLAN)/log.txt; exit 1; }
	@grep -E "^(cells|starting utilization|spares: [0-9]+ groups)" $(FLOORPLAN)/log.txt
$(FLOORPLAN)/$(DESIGN).def: $(FLOORPLAN)/$(DESIGN).odb

# Scan flops
scan: $(SCAN)/$(DESIGN).odb
$(SCAN)/$(DESIGN).odb: $(BUILD)/scan.key
	@mkdir -p $(SCAN)
	INPUT_DB=$(FLOORPLAN)/$(DESIGN).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	    $(LAYOUT_SCAN) flow/scan.tcl > $(SCAN)/log.txt 2>&1 || { tail -20 $(SCAN)/log.txt; exit 1; }
	@grep -E "^scan flops|utiliz" $(SCAN)/log.txt
$(SCAN)/$(DESIGN).def: $(SCAN)/$(DESIGN).odb

# Global placement
place: $(PLACE)/$(DESIGN).odb
$(PLACE)/$(DESIGN).odb: $(BUILD)/place.key
	@mkdir -p $(PLACE)/reports
	INPUT_DB=$(SCAN)/$(DESIGN).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v) \
	    REPORT_DIR=$(PLACE)/reports $(LAYOUT_PLACE) flow/place.tcl > $(PLACE)/log.txt 2>&1 \
	    || { tail -20 $(PLACE)/log.txt; exit 1; }
	@cat $(PLACE)/reports/summary.txt
	@scripts/count_cells.tcl $(PLACE)/$(DESIGN).def $(SLVT_SHARE_MAX) > $(PLACE)/reports/count.txt \
	    || { cat $(PLACE)/reports/count.txt; exit 1; }
	@cat $(PLACE)/reports/count.txt
$(PLACE)/$(DESIGN).def $(PLACE)/$(DESIGN).v: $(PLACE)/$(DESIGN).odb

# Macro views for the fast corner, renamed
$(FAST_MACRO_DIR)/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed -e '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

# Clock trees, with the SRAM clocks hung on the register tree
cts: $(CTS)/$(DESIGN).odb
$(CTS)/$(DESIGN).odb: $(BUILD)/cts.key $(FAST_MACRO_LIBS)
	@mkdir -p $(CTS)/reports
	INPUT_DB=$(PLACE)/$(DESIGN).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v) \
	    REPORT_DIR=$(CTS)/reports $(LAYOUT_CTS) flow/cts.tcl > $(CTS)/log.txt 2>&1 \
	    || { tail -20 $(CTS)/log.txt; exit 1; }
	@grep -E "^cts:" $(CTS)/log.txt | grep -v "clock on"
	@cat $(CTS)/reports/summary.txt
$(CTS)/$(DESIGN).def $(CTS)/$(DESIGN).v: $(CTS)/$(DESIGN).odb

# Scan chains stitched by clock arrival behind the tree
stitch: $(STITCH)/$(DESIGN).odb
$(STITCH)/$(DESIGN).odb: $(BUILD)/stitch.key $(FAST_MACRO_LIBS)
	@mkdir -p $(STITCH)/reports
	INPUT_DB=$(CTS)/$(DESIGN).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v) \
	    CHAIN_LIST=$(STITCH)/chains.txt REPORT_DIR=$(STITCH)/reports $(LAYOUT_STITCH) flow/stitch.tcl \
	    > $(STITCH)/log.txt 2>&1 || { tail -20 $(STITCH)/log.txt; exit 1; }
	@grep -E "^(stitch|chain)" $(STITCH)/log.txt
	@cat $(STITCH)/reports/summary.txt
$(STITCH)/$(DESIGN).def $(STITCH)/$(DESIGN).v $(STITCH)/chains.txt: $(STITCH)/$(DESIGN).odb

# Port budgets after the tree, timing repair at both corners
repair: $(REPAIR)/$(DESIGN).odb
$(REPAIR)/$(DESIGN).odb: $(BUILD)/repair.key $(FAST_MACRO_LIBS)
	@mkdir -p $(REPAIR)/reports
	INPUT_DB=$(STITCH)/$(DESIGN).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v) \
	    REPORT_DIR=$(REPAIR)/reports $(LAYOUT_REPAIR) flow/repair.tcl > $(REPAIR)/log.txt 2>&1 \
	    || { tail -20 $(REPAIR)/log.txt; exit 1; }
	@grep -E "^hold:" $(REPAIR)/log.txt
	@cat $(REPAIR)/reports/summary.txt
$(REPAIR)/$(DESIGN).def $(REPAIR)/$(DESIGN).v: $(REPAIR)/$(DESIGN).odb

# Global routing and repair on the global routes; overflow stops it
global-route: $(GLOBAL_ROUTE)/$(DESIGN).odb
$(GLOBAL_ROUTE)/$(DESIGN).odb: $(BUILD)/global_route.key $(FAST_MACRO_LIBS)
	@mkdir -p $(GLOBAL_ROUTE)/reports
	ROUTE_STEP=global INPUT_DB=$(REPAIR)/$(DESIGN).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v) \
	    REPORT_DIR=$(GLOBAL_ROUTE)/reports $(LAYOUT_GLOBAL_ROUTE) flow/route.tcl > $(GLOBAL_ROUTE)/log.txt 2>&1 \
	    || { tail -20 $(GLOBAL_ROUTE)/log.txt; exit 1; }
	@cat $(GLOBAL_ROUTE)/reports/summary.txt
$(GLOBAL_ROUTE)/$(DESIGN).def $(GLOBAL_ROUTE)/$(DESIGN).v: $(GLOBAL_ROUTE)/$(DESIGN).odb

# Power recovery on the global routes, and repair of what it costs
recover: $(RECOVER)/$(DESIGN).odb
$(RECOVER)/$(DESIGN).odb: $(BUILD)/recover.key $(FAST_MACRO_LIBS)
	@mkdir -p $(RECOVER)/reports
	INPUT_DB=$(GLOBAL_ROUTE)/$(DESIGN).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v) \
	    REPORT_DIR=$(RECOVER)/reports $(LAYOUT_RECOVER) flow/recover.tcl > $(RECOVER)/log.txt 2>&1 \
	    || { tail -20 $(RECOVER)/log.txt; exit 1; }
	@grep -E "^(recover|hold):" $(RECOVER)/log.txt
	@cat $(RECOVER)/reports/summary.txt
	@scripts/count_cells.tcl $(RECOVER)/$(DESIGN).def $(SLVT_SHARE_MAX) > $(RECOVER)/reports/count.txt \
	    || { cat $(RECOVER)/reports/count.txt; exit 1; }
	@cat $(RECOVER)/reports/count.txt
$(RECOVER)/$(DESIGN).def $(RECOVER)/$(DESIGN).v: $(RECOVER)/$(DESIGN).odb

# Detailed routing, antenna check and fill
route: $(ROUTE)/$(DESIGN).odb
$(ROUTE)/$(DESIGN).odb: $(BUILD)/route.key $(FAST_MACRO_LIBS)
	@mkdir -p $(ROUTE)/reports
	ROUTE_STEP=detailed INPUT_DB=$(RECOVER)/$(DESIGN).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	    OUTPUT_NETLIST=$(@:.odb=.v) REPORT_DIR=$(ROUTE)/reports $(LAYOUT_ROUTE) flow/route.tcl > $(ROUTE)/log.txt 2>&1 \
	    || { tail -20 $(ROUTE)/log.txt; exit 1; }
	@cat $(ROUTE)/reports/summary.txt
$(ROUTE)/$(DESIGN).def $(ROUTE)/$(DESIGN).v: $(ROUTE)/$(DESIGN).odb

# ECO on the routed database: timing misses on extracted wires, then the router's leftovers
eco: $(ECO)/$(DESIGN).odb
$(ECO)/$(DESIGN).odb: $(BUILD)/eco.key $(FAST_MACRO_LIBS)
	@mkdir -p $(ECO)/reports
	INPUT_DB=$(ROUTE)/$(DESIGN).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) REPORT_DIR=$(ECO)/reports \
	    $(LAYOUT_ECO) flow/eco.tcl > $(ECO)/log.txt 2>&1 || { tail -20 $(ECO)/log.txt; exit 1; }
	@grep -E "^eco:|Violations left" $(ECO)/log.txt
	@cat $(ECO)/reports/summary.txt
$(ECO)/$(DESIGN).def: $(ECO)/$(DESIGN).odb

# Final database, DEF, netlist and GDS
final: $(FINAL)/$(DESIGN).gds
$(FINAL)/$(DESIGN).def: $(BUILD)/final.key $(FAST_MACRO_LIBS)
	@mkdir -p $(FINAL)/reports
	INPUT_DB=$(ECO)/$(DESIGN).odb OUTPUT_DB=$(@:.def=.odb) OUTPUT_DEF=$@ OUTPUT_NETLIST=$(@:.def=.v) \
	    OUTPUT_SPEF=$(@:.def=.spef) REPORT_DIR=$(FINAL)/reports $(LAYOUT_FINAL) flow/final.tcl > $(FINAL)/log.txt 2>&1 \
	    || { tail -20 $(FINAL)/log.txt; exit 1; }
	@cat $(FINAL)/reports/summary.txt
$(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).spef: $(FINAL)/$(DESIGN).def
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def flow/merge_gds.py
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" FINAL_DEF=$< OUTPUT_GDS=$@ \
	    $(MERGE_GDS) flow/merge_gds.py > $(FINAL)/merge_log.txt 2>&1 || { cat $(FINAL)/merge_log.txt; exit 1; }
	@cat $(FINAL)/merge_log.txt

# Picture of the routed layout, committed for the README
picture-final: runs/layout_final.png
runs/layout_final.png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	INPUT_DEF=$< OUTPUT_PICTURE=$(FINAL)/layout.png $(PICTURE) flow/picture.tcl > $(FINAL)/picture_log.txt 2>&1
	$(REDUCE_PICTURE) $(FINAL)/layout.png -resize 480x -colors 32 $@

# Hold cells of a stage by endpoint class, after the tree
HOLD_STAGE ?= final
hold-report: $(FAST_MACRO_LIBS)
	@mkdir -p $(BUILD)/$(HOLD_STAGE)/reports
	INPUT_DB=$(BUILD)/$(HOLD_STAGE)/$(DESIGN).odb REPORT_FILE=$(BUILD)/$(HOLD_STAGE)/reports/hold_cells.txt \
	    $(LAYOUT_REPORT) flow/hold_cells.tcl > $(BUILD)/$(HOLD_STAGE)/hold_cells_log.txt 2>&1 \
	    || { tail -20 $(BUILD)/$(HOLD_STAGE)/hold_cells_log.txt; exit 1; }
	@cat $(BUILD)/$(HOLD_STAGE)/reports/hold_cells.txt

# Hold at the SRAM inputs before repair, with the SRAM and register clock arrivals
sram-hold: $(FAST_MACRO_LIBS)
	INPUT_DB=$(STITCH)/$(DESIGN).odb REPORT_FILE=$(STITCH)/reports/sram_hold.txt \
	    $(LAYOUT_REPORT) flow/sram_hold.tcl > $(STITCH)/sram_hold_log.txt 2>&1 \
	    || { tail -20 $(STITCH)/sram_hold_log.txt; exit 1; }
	@cat $(STITCH)/reports/sram_hold.txt

# Layout picture, committed for the README
# Spare groups over the routed cells: region groups yellow, lattice and fill groups red, drawn larger than they are
picture-spares: runs/spare_cells.png
runs/spare_cells.png: $(FINAL)/$(DESIGN).def scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $< $(FINAL)/spare_cells.ppm
	$(REDUCE_PICTURE) $(FINAL)/spare_cells.ppm -resize 480x -colors 32 -define png:exclude-chunks=date,time \
	    -set comment "Drawn by make picture-spares from $<" $@

picture: runs/layout_place.png
runs/layout_place.png: $(PLACE)/$(DESIGN).def flow/picture.tcl
	INPUT_DEF=$< OUTPUT_PICTURE=$(PLACE)/layout.png $(PICTURE) flow/picture.tcl > $(PLACE)/picture_log.txt 2>&1
	$(REDUCE_PICTURE) $(PLACE)/layout.png -resize 480x -colors 32 $@

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/pass
$(BUILD)/equivalence/pass: $(BUILD)/equivalence.key
	@rm -f $@
	$(EQUIVALENCE) $(NETLIST) $(SYNTH)/stages $(PLACE)/$(DESIGN).v $(BUILD)/equivalence
	@touch $@

# Sign-off configurations, one for each speed grade of the one layout
SIGNOFF_CONFIGS := signoff/$(DESIGN).toml signoff/$(DESIGN)_1250.toml

# Constraints and taps of the placed layout, by the sign-off command, at both grades
early: $(PLACE)/$(DESIGN).def
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run $$config --early $(PLACE)/$(DESIGN).def || status=1; done; exit $$status

# Floorplan and scan targets, at the start and after placement
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan: $(SCAN)/$(DESIGN).def $(PLACE)/$(DESIGN).def
	CHECK_STAGE=start PLACED_DEF=$(SCAN)/$(DESIGN).def $(CHECK_FLOORPLAN) > $(BUILD)/check_start.txt 2>&1 \
	    || { cat $(BUILD)/check_start.txt; exit 1; }
	@grep -E "^(pass|FAIL|skip|info)|check:" $(BUILD)/check_start.txt
	CHECK_STAGE=placed PLACED_DEF=$(PLACE)/$(DESIGN).def $(CHECK_FLOORPLAN) > $(BUILD)/check_placed.txt 2>&1 \
	    || { cat $(BUILD)/check_placed.txt; exit 1; }
	@grep -E "^(pass|FAIL|skip|info)|check:" $(BUILD)/check_placed.txt

# The same check on a layout with planted faults must fail
check-floorplan-bad: $(PLACE)/$(DESIGN).def
	@if CHECK_STAGE=placed PLACED_DEF=$(PLACE)/$(DESIGN).def BAD_INPUT=tests/cases/floorplan_bad.tcl \
	    $(CHECK_FLOORPLAN) > $(BUILD)/check_bad.txt 2>&1; then \
	    echo "floorplan check passed a layout with planted faults"; exit 1; fi
	@grep -E "^FAIL|check:" $(BUILD)/check_bad.txt
	@echo "floorplan check failed on the planted faults, as it should"

# A starting utilization over the ceiling must fail its item
check-floorplan-start-bad: $(SCAN)/$(DESIGN).def
	@if CHECK_STAGE=start PLACED_DEF=$(SCAN)/$(DESIGN).def BAD_INPUT=tests/cases/floorplan_start_bad.tcl \
	    $(CHECK_FLOORPLAN) > $(BUILD)/check_start_bad.txt 2>&1; then \
	    echo "floorplan check passed a starting utilization over its ceiling"; exit 1; fi
	@grep -E "^(planting|FAIL)|check:" $(BUILD)/check_start_bad.txt
	@grep -q "^FAIL  utilization:" $(BUILD)/check_start_bad.txt \
	    || { echo "floorplan check missed the planted fault of utilization"; exit 1; }
	@echo "floorplan check failed on the starting utilization, as it should"

# Each planted spare cell fault must fail its own item of the check
SPARE_FAULTS := "spare names" "spare groups" "spare cells" "spare ties" "spare outputs" "spare placement" \
    "spare rows" "spare keep-outs" "spare reach" "spare region"
check-floorplan-spares-bad: $(PLACE)/$(DESIGN).def
	@if CHECK_STAGE=placed PLACED_DEF=$(PLACE)/$(DESIGN).def BAD_INPUT=tests/cases/floorplan_spares_bad.tcl \
	    $(CHECK_FLOORPLAN) > $(BUILD)/check_spares_bad.txt 2>&1; then \
	    echo "floorplan check passed a layout with planted spare cell faults"; exit 1; fi
	@grep -E "^(planting|FAIL|      )|check:" $(BUILD)/check_spares_bad.txt
	@for item in $(SPARE_FAULTS); do grep -q "^FAIL  $$item:" $(BUILD)/check_spares_bad.txt \
	    || { echo "floorplan check missed the planted fault of $$item"; exit 1; }; done
	@echo "floorplan check failed on every planted spare cell fault, as it should"

# Lock, design and testbench, by the sign-off command
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# Murphi models of the flow-table pipeline and the packet messages, outside CI
model:
	murphi/run.sh

# Lookup window overflow proofs and their planted fault
PROOF := build/proof
.PHONY: proof
proof:
	@mkdir -p $(PROOF)/faults
	sed -f tests/cases/window_room_weak.sed rtl/lookup_window.sv > $(PROOF)/faults/lookup_window.sv
	@! cmp -s rtl/lookup_window.sv $(PROOF)/faults/lookup_window.sv \
	    || { echo "FAIL  the planted fault changed nothing"; exit 1; }
	@rm -f $(PROOF)/status
	{ cd formal && sby -f -j 4 --prefix ../$(PROOF)/lookup_window lookup_window.sby; \
	    echo $$? > ../$(PROOF)/status; } 2>&1 \
	    | tee $(PROOF)/log.txt | grep --line-buffered -E "summary: (engine|successful|  failed|  reached)|DONE" || true
	@status=$$(cat $(PROOF)/status 2>/dev/null || echo missing); [ "$$status" = 0 ] \
	    || { echo "FAIL  a proof did not close or the planted fault was not caught (exit $$status)"; exit 1; }
	@echo "proof: every task closed, and the planted fault failed, as it should"

# Whole flow to GDS, the sign-off command at both grades, the project's own checks and the hand-off views, outside
# CI, for release 1.7 and then for ECO 2 on its routed layout
# SIGNOFF_RUN_OPTIONS=--release judges the release bars in the same runs
SIGNOFF_RUN_OPTIONS ?=
signoff: final
	status=0; for config in $(SIGNOFF_CONFIGS); do $(SIGNOFF) run $$config -j $(THREADS) $(SIGNOFF_RUN_OPTIONS) \
	    || status=1; done; \
	    $(MAKE) -k check-own check-own-bad || status=1; \
	    $(MAKE) views check-views || status=1; \
	    $(MAKE) -k check-eco-patch check-eco-patch-bad || status=1; \
	    $(MAKE) eco2-signoff || status=1; exit $$status

# Continuous integration
ci: bench eco2-bench place equivalence early check-floorplan check-floorplan-bad check-floorplan-start-bad \
    check-floorplan-spares-bad proof check-eco-patch check-eco-patch-bad check-throughput check-throughput-bad

clean:
	rm -rf $(BUILD)

FORCE:

# Functional ECO on the routed database
include flow/functional_eco.mk

# ECO 2 on the routed layout of release 1.7
include eco/eco2.mk
