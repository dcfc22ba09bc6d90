# Hand-off views

VIEWS := build/$(DESIGN)/views
VIEWS_WORK := build/$(DESIGN)/views_work
VIEWS_FINAL := build/$(DESIGN)/final
VIEW_CORNERS := slow fast
VIEW_MODES := func func_1250 shift
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)
MODEL_NAME_func := $(DESIGN)
MODEL_NAME_func_1250 := $(DESIGN)_1250
MODEL_NAME_shift := $(DESIGN)_shift
view_model = $(VIEWS)/$(MODEL_NAME_$(1))_$(2).lib
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(mode),$(corner))))
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v \
    $(VIEWS)/$(DESIGN).spef $(VIEW_MODELS) $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

.PHONY: views check-views check-views-bad

views: $(VIEW_FILES)
	@echo "views of $(VIEWS_FINAL)/$(DESIGN).odb in $(VIEWS):"
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES))

# Key of the views
# The views read the final stage's outputs as they stand and never rebuild them, so a change of a stage's
# settings does not start the flow again from here. The key holds the sums of those outputs and the scripts.
VIEW_INPUTS = $(VIEWS_FINAL)/$(DESIGN).odb $(VIEWS_FINAL)/$(DESIGN).gds $(wildcard flow/views*.tcl) \
    $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) flow/settings.mk tools/tools.mk
$(VIEWS_WORK)/views.key: FORCE
	@for file in $(VIEWS_FINAL)/$(DESIGN).odb $(VIEWS_FINAL)/$(DESIGN).gds; do \
	    [ -f $$file ] || { echo "FAIL  $$file is missing: run make final first"; exit 2; }; done
	@mkdir -p $(@D) $(VIEWS)
	@md5sum $(VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS, merged by the final stage
$(VIEWS)/$(DESIGN).gds: $(VIEWS_WORK)/views.key
	cp $(VIEWS_FINAL)/$(DESIGN).gds $@

# Abstract, netlists and parasitics
$(VIEWS)/$(DESIGN).lef: $(VIEWS_WORK)/views.key
	@echo "abstract, netlists and parasitics of $(VIEWS_FINAL)/$(DESIGN).odb"
	@INPUT_DB=$(VIEWS_FINAL)/$(DESIGN).odb OUTPUT_LEF=$@ OUTPUT_NETLIST=$(VIEWS)/$(DESIGN).v \
	    OUTPUT_PHYSICAL_NETLIST=$(VIEWS)/$(DESIGN)_physical.v OUTPUT_SPEF=$(VIEWS)/$(DESIGN).spef \
	    $(LAYOUT_VIEWS) flow/views.tcl > $(VIEWS_WORK)/layout_log.txt 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/layout_log.txt; exit 1; }
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v $(VIEWS)/$(DESIGN).spef: $(VIEWS)/$(DESIGN).lef

# Constraints of each mode, written back with every reference resolved, then read alone by a plain timer
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN).spef $(FAST_MACRO_LIBS)
	@echo "constraints of mode $* from constraints/$*.sdc"
	@INPUT_DB=$(VIEWS_FINAL)/$(DESIGN).odb INPUT_SPEF=$(VIEWS)/$(DESIGN).spef MODE_SDC=constraints/$*.sdc \
	    OUTPUT_SDC=$@ $(LAYOUT_TIMING_VIEWS) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*_log.txt 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/sdc_$*_log.txt; exit 1; }
	@status=0; $(foreach corner,$(VIEW_CORNERS),\
	    $(call sdc_read,$@,$(corner),$*) || status=1; \
	    echo "$(corner) corner: $$(grep -E '^(FAIL|ports:)|reads alone' $(VIEWS_WORK)/sdc_$*_$(corner)_read.txt | tr '\n' ' ')";) \
	    [ $$status -eq 0 ] || { rm -f $@; exit 1; }
sdc_read = HANDOFF_SDC=$(1) HANDOFF_NETLIST=$(VIEWS)/$(DESIGN).v CORNER_LIBS="$(CORNER_LIBS_$(2))" \
    CHECK_DIR=$(VIEWS_WORK) $(TIMER) flow/views_sdc_check.tcl > $(VIEWS_WORK)/sdc_$(3)_$(2)_read.txt 2>&1

# Constraints of each mode for its timing models. The clock port's driving cell would go into every arc of a
# model, and the top puts its own driver there, so this copy drops the drivers of all inputs.
$(VIEWS_WORK)/%_model.sdc: $(VIEWS_WORK)/views.key
	sed '/^set_driving_cell /d' constraints/$*.sdc > $@
	@[ $$(grep -c '^set_driving_cell ' constraints/$*.sdc) -gt 0 ] && ! grep -q 'set_driving_cell' $@ \
	    || { echo "FAIL  no driving cell removed from constraints/$*.sdc"; rm -f $@; exit 1; }

# Timing model of each mode and corner, in a session that loads that corner alone, because with both loaded the
# fast model takes the slow clock-to-output delays. The library inside is named after the file.
define timing_model
$(VIEWS)/$(MODEL_NAME_$(1))_$(2).lib: $(VIEWS)/$(DESIGN).spef $(VIEWS_WORK)/$(1)_model.sdc $(FAST_MACRO_LIBS)
	@echo "timing model of the $(1) mode at the $(2) corner"
	@CORNER=$(2) CORNER_LIBS="$(CORNER_LIBS_$(2))" LIBRARY_NAME=$(MODEL_NAME_$(1))_$(2) \
	    INPUT_DB=$(VIEWS_FINAL)/$(DESIGN).odb INPUT_SPEF=$(VIEWS)/$(DESIGN).spef \
	    MODEL_SDC=$(VIEWS_WORK)/$(1)_model.sdc OUTPUT_LIB=$$@ \
	    $(LAYOUT_TIMING_VIEWS) flow/views_liberty.tcl > $(VIEWS_WORK)/liberty_$(1)_$(2)_log.txt 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/liberty_$(1)_$(2)_log.txt; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# Read-back check: the abstract against the final DEF, and sample port arcs of each model against flat timing
# of the same paths in the same mode and corner
check_views = env MODE=$(5) CORNER=$(1) CORNER_LIBS="$(CORNER_LIBS_$(1))" LAYOUT_DEF=$(VIEWS_FINAL)/$(DESIGN).def \
    VIEW_LEF=$(2) VIEW_LIB=$(3) VIEW_SPEF=$(VIEWS)/$(DESIGN).spef VIEW_SDC=$(VIEWS)/$(DESIGN)_$(5).sdc \
    VIEW_NETLIST=$(VIEWS)/$(DESIGN).v CHECK_DIR=$(4) FIGURES=$(4)/flat_$(5)_$(1).txt
check_views_corner = \
    $(RUN_CHECK) $(4)/pins_$(1).txt "view pins" \
        $(call check_views,$(1),$(2),$(3),$(4),func) CHECK_STEP=layout $(OPENROAD) scripts/check_views.tcl || status=1; \
    $(RUN_CHECK) $(4)/timing_func_$(1).txt "view timing (func, $(1))" \
        $(call check_views,$(1),$(2),$(3),$(4),func) CHECK_STEP=model $(TIMER) scripts/check_views.tcl || status=1;
check_views_mode = \
    $(RUN_CHECK) $(4)/flat_$(5)_$(1)_log.txt "flat timing ($(5), $(1))" \
        $(call check_views,$(1),$(2),$(3),$(4),$(5)) CHECK_STEP=flat $(OPENROAD) scripts/check_views.tcl || status=1; \
    $(RUN_CHECK) $(4)/timing_$(5)_$(1).txt "view timing ($(5), $(1))" \
        $(call check_views,$(1),$(2),$(3),$(4),$(5)) CHECK_STEP=model $(TIMER) scripts/check_views.tcl || status=1;

check-views: $(FAST_MACRO_LIBS)
	$(call need,$(VIEWS_FINAL)/$(DESIGN).def,the final layout)
	@for file in $(VIEW_FILES); do [ -f $$file ] || { echo "FAIL  $$file is missing: run make views first"; exit 2; }; done
	@mkdir -p $(VIEWS_WORK)/check
	@echo "views of $(VIEWS) against $(VIEWS_FINAL)/$(DESIGN).def"
	@status=0; \
	$(foreach corner,$(VIEW_CORNERS),\
	    $(call check_views_corner,$(corner),$(VIEWS)/$(DESIGN).lef,$(call view_model,func,$(corner)),$(VIEWS_WORK)/check) \
	    $(foreach mode,func_1250 shift,\
	        $(call check_views_mode,$(corner),$(VIEWS)/$(DESIGN).lef,$(call view_model,$(mode),$(corner)),$(VIEWS_WORK)/check,$(mode)))) \
	exit $$status

# The same check on damaged copies of the abstract, the fast model and the slow shift model must fail, and so
# must the check of the 1.25 GHz fast model under the 1.0625 GHz model's library name
BAD_VIEWS := $(VIEWS_WORK)/bad
check-views-bad: $(FAST_MACRO_LIBS)
	$(call need,$(VIEWS_FINAL)/$(DESIGN).def,the final layout)
	@for file in $(VIEW_FILES); do [ -f $$file ] || { echo "FAIL  $$file is missing: run make views first"; exit 2; }; done
	@mkdir -p $(BAD_VIEWS)
	tclsh tests/cases/views_bad.tcl $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_fast.lib $(BAD_VIEWS)
	@status=0; \
	$(RUN_CHECK) $(BAD_VIEWS)/pins_fast.txt "view pins" \
	    $(call check_views,fast,$(BAD_VIEWS)/$(DESIGN).lef,$(BAD_VIEWS)/$(DESIGN)_fast.lib,$(BAD_VIEWS),func) \
	    CHECK_STEP=layout $(OPENROAD) scripts/check_views.tcl; \
	status=$$?; [ $$status -eq 1 ] || { echo "FAIL  the pin check did not fail on the damaged abstract (exit $$status)"; exit 1; }
	@echo "view pins: failed on the damaged abstract, as it should"
	@$(RUN_CHECK) $(BAD_VIEWS)/timing_func_fast.txt "view timing (func, fast)" \
	    $(call check_views,fast,$(BAD_VIEWS)/$(DESIGN).lef,$(BAD_VIEWS)/$(DESIGN)_fast.lib,$(BAD_VIEWS),func) \
	    CHECK_STEP=model $(TIMER) scripts/check_views.tcl; \
	status=$$?; [ $$status -eq 1 ] || { echo "FAIL  the timing check did not fail on the damaged model (exit $$status)"; exit 1; }
	@echo "view timing: failed on the damaged model, as it should"
	tclsh tests/cases/views_shift_bad.tcl $(VIEWS)/$(DESIGN)_shift_slow.lib $(BAD_VIEWS)
	@$(RUN_CHECK) $(BAD_VIEWS)/flat_shift_slow_log.txt "flat timing (shift, slow)" \
	    $(call check_views,slow,$(VIEWS)/$(DESIGN).lef,$(BAD_VIEWS)/$(DESIGN)_shift_slow.lib,$(BAD_VIEWS),shift) \
	    CHECK_STEP=flat $(OPENROAD) scripts/check_views.tcl
	@$(RUN_CHECK) $(BAD_VIEWS)/timing_shift_slow.txt "view timing (shift, slow)" \
	    $(call check_views,slow,$(VIEWS)/$(DESIGN).lef,$(BAD_VIEWS)/$(DESIGN)_shift_slow.lib,$(BAD_VIEWS),shift) \
	    CHECK_STEP=model $(TIMER) scripts/check_views.tcl; \
	status=$$?; [ $$status -eq 1 ] || { echo "FAIL  the timing check did not fail on the damaged shift model (exit $$status)"; exit 1; }
	@grep -q '^FAIL  scan_in' $(BAD_VIEWS)/timing_shift_slow.txt \
	    || { echo "FAIL  the timing check failed on the damaged shift model, but on no scan input"; exit 1; }
	@echo "view timing: failed on the scan inputs of the damaged shift model, as it should"
	tclsh tests/cases/views_grade_bad.tcl $(call view_model,func_1250,fast) $(MODEL_NAME_func)_fast $(BAD_VIEWS)
	@$(RUN_CHECK) $(BAD_VIEWS)/flat_func_1250_fast_log.txt "flat timing (func_1250, fast)" \
	    $(call check_views,fast,$(VIEWS)/$(DESIGN).lef,$(BAD_VIEWS)/$(MODEL_NAME_func_1250)_fast.lib,$(BAD_VIEWS),func_1250) \
	    CHECK_STEP=flat $(OPENROAD) scripts/check_views.tcl
	@$(RUN_CHECK) $(BAD_VIEWS)/timing_func_1250_fast.txt "view timing (func_1250, fast)" \
	    $(call check_views,fast,$(VIEWS)/$(DESIGN).lef,$(BAD_VIEWS)/$(MODEL_NAME_func_1250)_fast.lib,$(BAD_VIEWS),func_1250) \
	    CHECK_STEP=model $(TIMER) scripts/check_views.tcl; \
	status=$$?; [ $$status -eq 1 ] || { echo "FAIL  the timing check did not fail on the renamed 1.25 GHz model (exit $$status)"; exit 1; }
	@grep -q '^FAIL  library name' $(BAD_VIEWS)/timing_func_1250_fast.txt \
	    || { echo "FAIL  the timing check failed on the renamed 1.25 GHz model, but not on its library name"; exit 1; }
	@echo "view timing: failed on the library name of the renamed 1.25 GHz model, as it should"
