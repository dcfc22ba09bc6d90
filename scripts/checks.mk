# Project's own checks

CHECKS := build/checks
CHECK_DESIGN := build/$(DESIGN)
RUN_CHECK := scripts/run_check.sh

.PHONY: check-own check-own-bad check-skew check-skew-bad check-scan check-scan-bad check-fourstate \
    check-fourstate-bad check-phase check-phase-bad check-final-cells check-final-floorplan check-throughput \
    check-throughput-bad bench-contexts power-breakdown spare-whatif

# Every check, then every check on its bad input. Run it with make -k to see every result past a miss.
check-own: check-skew check-scan check-fourstate check-phase check-final-cells check-final-floorplan check-throughput
check-own-bad: check-skew-bad check-scan-bad check-fourstate-bad check-phase-bad check-throughput-bad

# Layouts and netlists: the final one, else the latest stage that exists. A stage that is not built yet is
# not built here, so each check says which one it read.
LAYOUT_STAGES := final route recover global_route repair stitch
latest = $(firstword $(foreach stage,$(LAYOUT_STAGES),$(wildcard $(CHECK_DESIGN)/$(stage)/$(DESIGN).$(1))))
CLOCK_LAYOUT = $(call latest,def)
CLOCK_SPEF = $(wildcard $(basename $(CLOCK_LAYOUT)).spef)
LAYOUT_NETLIST = $(call latest,v)
SYNTH_NETLIST := $(CHECK_DESIGN)/synth/$(DESIGN).v
CHAIN_LIST := $(CHECK_DESIGN)/stitch/chains.txt
FINAL_DEF := $(CHECK_DESIGN)/final/$(DESIGN).def
need = @if [ -z "$(1)" ] || [ ! -f "$(1)" ]; then echo "FAIL  $(2) is missing: build it first"; exit 2; fi

# Cell models
# The kit models its cells under the RVT names only. The LVT and SLVT cells share those functions, so run-time
# copies under their names stand in for them.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach vt,R L SL,$(CHECKS)/cells/cells_$(vt).v)
$(CHECKS)/cells/cells_%.v:
	@mkdir -p $(@D)
	cat $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
RTL_SOURCES = $(RTL_FILES) $(sort $(wildcard models/*.sv))
# The RTL file that a bad input changes, taken from the sources that the checks read
rtl_file = $(or $(filter %/$(1),$(RTL_FILES)),$(error no $(1) in RTL_FILES))
NETLIST_MODELS = $(sort $(wildcard models/*.sv))

# Clock skew and insertion delay, at the slow and the fast corner
clock_skew = env CORNER=$(1) CORNER_LIBS="$(2)" LAYOUT_DEF=$(3) LAYOUT_SPEF="$(CLOCK_SPEF)" \
    EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_OUTPUT=$(CHECKS)/skew_$(4).spef \
    PAIRS_FILE=$(CHECKS)/skew_pairs_$(4).txt $(OPENROAD) scripts/clock_skew.tcl
check-skew: $(FAST_MACRO_LIBS)
	$(call need,$(CLOCK_LAYOUT),a layout)
	@echo "clock skew of $(CLOCK_LAYOUT)"
	@status=0; \
	$(RUN_CHECK) $(CHECKS)/skew_slow.txt "clock skew (slow)" \
	    $(call clock_skew,slow,$(SLOW_LIBS),$(CLOCK_LAYOUT),slow) || status=1; \
	$(RUN_CHECK) $(CHECKS)/skew_fast.txt "clock skew (fast)" \
	    $(call clock_skew,fast,$(FAST_LIBS),$(CLOCK_LAYOUT),fast) || status=1; \
	exit $$status

# Bad inputs of the skew check, each with the verdict that it must fail. The exit status alone is not enough
# because the release layout's own clock gate pairs fail, so each input must also fail the pairs it moves.
SKEW_BAD_CASES := late_flop gate_late
SKEW_BAD_VERDICT_late_flop := ^FAIL  skew clk_core to clk_div2:
SKEW_BAD_VERDICT_gate_late := ^FAIL  gate skew clk_div2 to clk_core: .* [1-9][0-9]* late
check-skew-bad:
	$(call need,$(CLOCK_LAYOUT),a layout)
	@status=0; \
	$(foreach case,$(SKEW_BAD_CASES),\
	echo "clock skew of $(CLOCK_LAYOUT) with tests/cases/skew_$(case).tcl"; \
	$(RUN_CHECK) $(CHECKS)/skew_bad_$(case).txt "clock skew (slow)" env BAD_INPUT=tests/cases/skew_$(case).tcl \
	    $(call clock_skew,slow,$(SLOW_LIBS),$(CLOCK_LAYOUT),bad_$(case)); \
	result=$$?; \
	if [ $$result -ne 1 ]; then \
	    echo "FAIL  the skew check did not fail on skew_$(case).tcl (exit $$result)"; status=1; \
	elif ! grep -q -E '$(SKEW_BAD_VERDICT_$(case))' $(CHECKS)/skew_bad_$(case).txt; then \
	    echo "FAIL  the skew check failed on skew_$(case).tcl, but not at the pairs that it moves"; status=1; \
	else \
	    echo "clock skew: failed on skew_$(case).tcl, as it should"; \
	fi; ) \
	exit $$status

# Scan chain order and shift through every chain of the layout netlist
scan_shift = $(call simulate,scan_shift_tb,scripts/scan_shift_tb.sv $(1) $(NETLIST_MODELS),$(CELL_MODELS),,\
    $(CHECKS)/scan_plusargs.f)
check-scan: $(CELL_MODELS)
	$(call need,$(CHAIN_LIST),the chain list)
	$(call need,$(LAYOUT_NETLIST),a layout netlist)
	@echo "scan chains of $(LAYOUT_NETLIST), listed in $(CHAIN_LIST)"
	@$(RUN_CHECK) $(CHECKS)/scan_chains.txt "chain list" \
	    tclsh scripts/scan_chains.tcl $(CHAIN_LIST) $(LAYOUT_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_plusargs.f
	@$(RUN_CHECK) $(CHECKS)/scan_shift.txt "scan shift" $(call scan_shift,$(LAYOUT_NETLIST))

check-scan-bad: $(CELL_MODELS)
	$(call need,$(CHAIN_LIST),the chain list)
	$(call need,$(LAYOUT_NETLIST),a layout netlist)
	tclsh tests/cases/scan_list_swap.tcl $(CHAIN_LIST) $(CHECKS)/chains_swapped.txt
	@$(RUN_CHECK) $(CHECKS)/scan_list_bad.txt "chain list" \
	    tclsh scripts/scan_chains.tcl $(CHECKS)/chains_swapped.txt $(LAYOUT_NETLIST) $(SCAN_CHAINS) \
	    $(CHECKS)/scan_plusargs_swapped.f; \
	status=$$?; [ $$status -eq 1 ] || { echo "FAIL  the chain list check did not fail on its bad input (exit $$status)"; exit 1; }
	@echo "chain list: failed on the bad input, as it should"
	@tclsh scripts/scan_chains.tcl $(CHAIN_LIST) $(LAYOUT_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_plusargs.f \
	    > $(CHECKS)/scan_chains.txt || { cat $(CHECKS)/scan_chains.txt; exit 2; }
	tclsh tests/cases/scan_break.tcl $(LAYOUT_NETLIST) $(CHAIN_LIST) $(CHECKS)/scan_broken.v
	@$(RUN_CHECK) $(CHECKS)/scan_bad.txt "scan shift" $(call scan_shift,$(CHECKS)/scan_broken.v); \
	status=$$?; [ $$status -eq 1 ] || { echo "FAIL  the scan check did not fail on its bad input (exit $$status)"; exit 1; }
	@echo "scan shift: failed on the bad input, as it should"

# Four-state run from an all-X start: RTL, synthesized netlist and layout netlist
four_state = $(call simulate,four_state_tb,scripts/four_state_tb.sv $(1),$(CELL_MODELS))
check-fourstate: $(CELL_MODELS)
	$(call need,$(SYNTH_NETLIST),the synthesized netlist)
	$(call need,$(LAYOUT_NETLIST),a layout netlist)
	@status=0; \
	echo "four-state, RTL"; \
	$(RUN_CHECK) $(CHECKS)/four_state_rtl.txt four-state $(call four_state,$(RTL_SOURCES)) || status=1; \
	echo "four-state, $(SYNTH_NETLIST)"; \
	$(RUN_CHECK) $(CHECKS)/four_state_synth.txt four-state \
	    $(call four_state,$(SYNTH_NETLIST) $(NETLIST_MODELS)) || status=1; \
	echo "four-state, $(LAYOUT_NETLIST)"; \
	$(RUN_CHECK) $(CHECKS)/four_state_layout.txt four-state \
	    $(call four_state,$(LAYOUT_NETLIST) $(NETLIST_MODELS)) || status=1; \
	exit $$status

check-fourstate-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/four_state_no_reset.sed $(call rtl_file,register_port.sv) > $(CHECKS)/bad/register_port.sv
	@! cmp -s $(call rtl_file,register_port.sv) $(CHECKS)/bad/register_port.sv || { echo "FAIL  the bad input changed nothing"; exit 2; }
	@$(RUN_CHECK) $(CHECKS)/four_state_bad.txt four-state \
	    $(call four_state,$(filter-out $(call rtl_file,register_port.sv),$(RTL_SOURCES)) $(CHECKS)/bad/register_port.sv); \
	status=$$?; [ $$status -eq 1 ] || { echo "FAIL  the four-state check did not fail on its bad input (exit $$status)"; exit 1; }
	@echo "four-state: failed on the bad input, as it should"

# Divided clock phase: RTL, synthesized netlist and layout netlist
clock_phase = $(call simulate,clock_phase_tb,scripts/clock_phase_tb.sv $(1),$(CELL_MODELS),$(2))
check-phase: $(CELL_MODELS)
	$(call need,$(SYNTH_NETLIST),the synthesized netlist)
	$(call need,$(LAYOUT_NETLIST),a layout netlist)
	@status=0; \
	echo "clock phase, RTL"; \
	$(RUN_CHECK) $(CHECKS)/phase_rtl.txt "clock phase" $(call clock_phase,$(RTL_SOURCES)) || status=1; \
	echo "clock phase, $(SYNTH_NETLIST)"; \
	$(RUN_CHECK) $(CHECKS)/phase_synth.txt "clock phase" \
	    $(call clock_phase,$(SYNTH_NETLIST) $(NETLIST_MODELS),NETLIST) || status=1; \
	echo "clock phase, $(LAYOUT_NETLIST)"; \
	$(RUN_CHECK) $(CHECKS)/phase_layout.txt "clock phase" \
	    $(call clock_phase,$(LAYOUT_NETLIST) $(NETLIST_MODELS),NETLIST) || status=1; \
	exit $$status

check-phase-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/phase_offset.sed $(call rtl_file,clock_reset.sv) > $(CHECKS)/bad/clock_reset.sv
	@! cmp -s $(call rtl_file,clock_reset.sv) $(CHECKS)/bad/clock_reset.sv || { echo "FAIL  the bad input changed nothing"; exit 2; }
	@$(RUN_CHECK) $(CHECKS)/phase_bad.txt "clock phase" \
	    $(call clock_phase,$(filter-out $(call rtl_file,clock_reset.sv),$(RTL_SOURCES)) $(CHECKS)/bad/clock_reset.sv); \
	status=$$?; [ $$status -eq 1 ] || { echo "FAIL  the phase check did not fail on its bad input (exit $$status)"; exit 1; }
	@echo "clock phase: failed on the bad input, as it should"

# Sustained rate of ordinary traffic on the RTL, against requirement 7. A case that misses it must stand in
# signoff/pending under the key throughput with its figures, and the check is then open, not passed.
THROUGHPUT_CASES := workload push128 three160 three190 one_flow even_flows
THROUGHPUT := $(CHECKS)/throughput
THROUGHPUT_PENDING ?= signoff/pending
throughput_judge = tclsh scripts/throughput_judge.tcl $(1) $(THROUGHPUT) $(THROUGHPUT_CASES)
check-throughput: $(CELL_MODELS)
	@mkdir -p $(THROUGHPUT)
	@echo "throughput of $(words $(THROUGHPUT_CASES)) traffic cases, three at a time"
	@printf '%s\n' $(THROUGHPUT_CASES) | xargs -P 3 -I NAME sh -c '\
	    echo "+case=NAME" > $(THROUGHPUT)/NAME.f; \
	    $(call simulate,throughput_tb,scripts/throughput_tb.sv $(RTL_SOURCES),$(CELL_MODELS),,$(THROUGHPUT)/NAME.f) \
	        > $(THROUGHPUT)/NAME.txt 2>&1; \
	    grep -E "^(RATE|FAIL)|link_ready first fell" $(THROUGHPUT)/NAME.txt; true'
	@$(call throughput_judge,$(THROUGHPUT_PENDING)) > $(THROUGHPUT)/verdict.txt; \
	status=$$?; cat $(THROUGHPUT)/verdict.txt; exit $$status

# The judgement on pending lists without the row and with a wrong figure, which must fail
THROUGHPUT_BAD_CASES := throughput_pending_missing throughput_pending_wrong
check-throughput-bad:
	@test -f $(THROUGHPUT)/verdict.txt || { echo "FAIL  run make check-throughput first"; exit 2; }
	@status=0; \
	for case in $(THROUGHPUT_BAD_CASES); do \
	    $(call throughput_judge,tests/cases/$$case) > $(THROUGHPUT)/$$case.txt; \
	    result=$$?; \
	    if [ $$result -ne 1 ]; then \
	        echo "FAIL  the throughput check did not fail with tests/cases/$$case (exit $$result)"; status=1; \
	    else \
	        echo "throughput: failed with tests/cases/$$case, as it should"; \
	    fi; \
	done; \
	exit $$status

# SLVT share, utilization and outline of the final layout, by the flow's own scripts
check-final-cells:
	$(call need,$(FINAL_DEF),the final layout)
	@mkdir -p $(CHECKS)
	scripts/count_cells.tcl $(FINAL_DEF) $(SLVT_SHARE_MAX) > $(CHECKS)/final_cells.txt \
	    || { cat $(CHECKS)/final_cells.txt; exit 1; }
	@cat $(CHECKS)/final_cells.txt

check-final-floorplan:
	$(call need,$(FINAL_DEF),the final layout)
	@mkdir -p $(CHECKS)
	CHECK_STAGE=routed SCAN_STITCHED=1 PLACED_DEF=$(FINAL_DEF) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(CHECKS)/final_floorplan.txt 2>&1 || { cat $(CHECKS)/final_floorplan.txt; exit 1; }
	@grep -E "^(pass|FAIL|skip|info)|check:" $(CHECKS)/final_floorplan.txt

# Whole testbench on the RTL at other context counts, outside CI: make bench-contexts CONTEXTS="6 14 16".
# Each run's log, exit status and time in milliseconds stand in build/checks/contexts/N/.
CONTEXTS ?= 6 11 14 16
CONTEXT_RUNS := $(CHECKS)/contexts
BENCH_RUNS := tclsh scripts/bench_runs.tcl design.json
bench-contexts: $(CELL_MODELS)
	@test -n "$(strip $(CONTEXTS))" || { echo "FAIL  no context count given"; exit 2; }
	@top=$$($(BENCH_RUNS) top) && files=$$($(BENCH_RUNS) files) || exit 2; \
	for contexts in $(CONTEXTS); do \
	    dir=$(CONTEXT_RUNS)/$$contexts; \
	    rm -rf $$dir; \
	    mkdir -p $$dir; \
	    $(BENCH_RUNS) runs $$dir > $$dir/runs.txt || { rm -f $$dir/runs.txt; continue; }; \
	    for run in $$(cat $$dir/runs.txt); do \
	        echo "bench at $$contexts contexts: $$run"; \
	        start=$$(date +%s%N); \
	        $(call simulate,$$top,$(RTL_SOURCES) $$files,$(CELL_MODELS),INGRESS_LOOKUP_CONTEXTS=$$contexts,$$dir/$$run.f) \
	            > $$dir/$$run.log 2>&1; \
	        echo $$? > $$dir/$$run.status; \
	        echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $$dir/$$run.ms; \
	    done; \
	done
	@tclsh scripts/bench_summary.tcl $(CONTEXT_RUNS) $(CONTEXTS)

# Power of a sign-off workload run by group, on the final layout, outside CI. POWER_RUN is the sign-off run's
# folder, whose parasitics, activity, list of pins without activity and figures are read.
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_DB ?= $(CHECK_DESIGN)/final/$(DESIGN).odb
POWER_SPEF ?= $(POWER_RUN)/parasitics/TT.spef
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_REPORT := $(CHECK_DESIGN)/final/reports/power_breakdown.txt
POWER_LOG := $(CHECK_DESIGN)/final/power_breakdown_log.txt
TYPICAL_LIBS := $(foreach vt,$(VT_ORDER),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
    $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	@echo "power of $(POWER_DB) with $(POWER_SPEF) and $(POWER_ACTIVITY)"
	@TYPICAL_LIBS="$(TYPICAL_LIBS)" POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    POWER_UNANNOTATED=$(POWER_RUN)/power/unannotated.txt POWER_FIGURES=$(POWER_RUN)/report.json \
	    REPORT_FILE=$(POWER_REPORT) $(LAYOUT_REPORT) scripts/power_breakdown.tcl > $(POWER_LOG) 2>&1 \
	    || { status=$$?; grep -E "^(FAIL|Error)" $(POWER_LOG) || tail -20 $(POWER_LOG); exit $$status; }
	@grep -E "^(activity|clock network|power|scan links):" $(POWER_LOG)
	@cat $(POWER_REPORT)

# SRAM clock gates of a layout at the slow and the fast corner: arrivals at each gate's clock pin, its output and
# the SRAM's clock pin, the clk_div2 launches of its enable, the cells and wire behind it, and the slacks at each
# SRAM, into $(CHECKS)/sram_clocks_CORNER.txt
.PHONY: sram-clocks
sram_clocks = env CORNER=$(1) CORNER_LIBS="$(2)" LAYOUT_DEF=$(CLOCK_LAYOUT) LAYOUT_SPEF="$(CLOCK_SPEF)" \
    REPORT_FILE=$(CHECKS)/sram_clocks_$(1).txt $(OPENROAD) scripts/sram_clocks.tcl
sram-clocks: $(FAST_MACRO_LIBS)
	$(call need,$(CLOCK_LAYOUT),a layout)
	@mkdir -p $(CHECKS)
	@echo "SRAM clock gates of $(CLOCK_LAYOUT)"
	@$(call sram_clocks,slow,$(SLOW_LIBS)) > $(CHECKS)/sram_clocks_slow_log.txt 2>&1 \
	    || { tail -20 $(CHECKS)/sram_clocks_slow_log.txt; exit 1; }
	@$(call sram_clocks,fast,$(FAST_LIBS)) > $(CHECKS)/sram_clocks_fast_log.txt 2>&1 \
	    || { tail -20 $(CHECKS)/sram_clocks_fast_log.txt; exit 1; }
	@cat $(CHECKS)/sram_clocks_slow.txt $(CHECKS)/sram_clocks_fast.txt

# Worst setup path through the credit compare, at the slow corner, into $(CHECKS)/tie_path.txt
.PHONY: tie-path
tie-path:
	$(call need,$(CLOCK_SPEF),the final layout's parasitics)
	@mkdir -p $(CHECKS)
	@LAYOUT_DEF=$(CLOCK_LAYOUT) LAYOUT_SPEF="$(CLOCK_SPEF)" REPORT_FILE=$(CHECKS)/tie_path.txt \
	    $(OPENROAD) scripts/tie_path.tcl > $(CHECKS)/tie_path_log.txt 2>&1 \
	    || { grep -E "^FAIL" $(CHECKS)/tie_path_log.txt || tail -20 $(CHECKS)/tie_path_log.txt; exit 1; }
	@grep -E "pins behind|worst setup" $(CHECKS)/tie_path_log.txt

# Spare cell changes of each class, timed in memory on a routed layout with its SPEF, outside CI. Pick cases by
# WHATIF_CASES (A A_user B1 B1_far B1_buf B1_near B1_near_buf B1_inv B2 B3 C1 C2 C3, all by default). The layout
# files are only read. A case that cannot be built fails the run after the others are timed, and their table is
# still shown.
WHATIF_DB ?= $(CHECK_DESIGN)/final/$(DESIGN).odb
WHATIF_SPEF ?= $(basename $(WHATIF_DB)).spef
WHATIF_DIR ?= $(CHECKS)/spare_whatif
WHATIF_CASES ?=
spare-whatif: $(FAST_MACRO_LIBS)
	$(call need,$(WHATIF_DB),the routed database)
	$(call need,$(WHATIF_SPEF),its parasitics)
	@mkdir -p $(WHATIF_DIR)
	@rm -f $(WHATIF_DIR)/report.txt
	@echo "spare cell changes on $(WHATIF_DB) with $(WHATIF_SPEF)"
	@INPUT_DB=$(WHATIF_DB) LAYOUT_SPEF=$(WHATIF_SPEF) WORK_DIR=$(WHATIF_DIR) CASES="$(WHATIF_CASES)" \
	    REPORT_FILE=$(WHATIF_DIR)/report.txt $(LAYOUT_WHATIF) scripts/spare_whatif.tcl > $(WHATIF_DIR)/log.txt 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(WHATIF_DIR)/log.txt || tail -20 $(WHATIF_DIR)/log.txt; \
	    sed -n '1,/^Case /p' $(WHATIF_DIR)/report.txt 2>/dev/null; exit 1; }
	@grep -E "^case" $(WHATIF_DIR)/log.txt
	@sed -n '1,/^Case /p' $(WHATIF_DIR)/report.txt
