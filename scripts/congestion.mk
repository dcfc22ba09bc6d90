# Congestion map before detailed routing

CONGESTION_DB = build/$(DESIGN)/recover/$(DESIGN).odb
CONGESTION = build/$(DESIGN)/congestion
CONGESTION_PICTURE = runs/congestion_global_route.png
DRAW_CONGESTION = $(PYTHON_EXE) scripts/congestion_picture.py

.PHONY: congestion picture-congestion

# Gcell usage of the last database before detailed routing, routed again on the global grid
congestion: $(FAST_MACRO_LIBS)
	@test -f $(CONGESTION_DB) || { echo "FAIL  $(CONGESTION_DB) is missing: build it first"; exit 2; }
	@mkdir -p $(CONGESTION)
	@rm -f $(CONGESTION)/report.txt $(CONGESTION)/map.txt
	@echo "congestion of $(CONGESTION_DB)"
	@INPUT_DB=$(CONGESTION_DB) CONGESTION_DIR=$(CONGESTION) REPORT_FILE=$(CONGESTION)/report.txt \
	    MAP_FILE=$(CONGESTION)/map.txt $(LAYOUT_REPORT) scripts/congestion.tcl > $(CONGESTION)/log.txt 2>&1 \
	    || { grep -E "^Error" $(CONGESTION)/log.txt || tail -20 $(CONGESTION)/log.txt; exit 1; }
	@grep -E "^congestion:" $(CONGESTION)/log.txt
	@cat $(CONGESTION)/report.txt

# Picture of the map with the macros and both windows, drawn large and reduced, committed with the run records.
# The PNG leaves out its time chunks, so that a picture drawn again from the same map is the same file.
picture-congestion: congestion
	$(DRAW_CONGESTION) $(CONGESTION)/map.txt $(CONGESTION)/map.ppm
	$(REDUCE_PICTURE) $(CONGESTION)/map.ppm -resize 480x -colors 32 -define png:exclude-chunks=date,time \
	    -set comment "Drawn by make picture-congestion from $(CONGESTION_DB)" $(CONGESTION_PICTURE)
