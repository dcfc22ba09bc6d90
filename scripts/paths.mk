# Setup path classes

.PHONY: path-classes

PATH_STAGE ?= final
PATH_SDC ?= $(SDC_FILE)
PATH_DIR = build/$(DESIGN)/$(PATH_STAGE)
PATH_REPORT = $(PATH_DIR)/reports/path_classes_$(basename $(notdir $(PATH_SDC))).txt
PATH_LOG = $(PATH_DIR)/path_classes_$(basename $(notdir $(PATH_SDC)))_log.txt

# Worst setup paths of a stage by group and cause, at the slow corner on the stage's extracted wires
path-classes: $(FAST_MACRO_LIBS)
	@mkdir -p $(PATH_DIR)/reports
	@rm -f $(PATH_REPORT)
	@echo "path classes of $(PATH_DIR)/$(DESIGN).odb with $(PATH_SDC)"
	SDC_FILE=$(PATH_SDC) INPUT_DB=$(PATH_DIR)/$(DESIGN).odb SPEF_FILE=$(PATH_DIR)/$(DESIGN).spef \
	    REPORT_FILE=$(PATH_REPORT) $(LAYOUT_REPORT) scripts/path_classes.tcl > $(PATH_LOG) 2>&1 \
	    || { tail -20 $(PATH_LOG); exit 1; }
	@grep -E "^path classes:" $(PATH_LOG)
	@sed -n '1,/^Stage delays/p' $(PATH_REPORT)
