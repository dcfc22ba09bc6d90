# Functional ECO on a routed database

# A late change keeps its patches and its own make include in eco/, which runs scripts/eco_patch.py on the routed
# netlist and flow/functional_eco.tcl on the routed database. The targets here hold the patch script to a small
# case of its own, so that it is checked while no late change is open.

ECO_PATCH_CHECKS := build/eco_patch
ECO_PATCH_CASE := --old tests/cases/eco_patch_old.v --new tests/cases/eco_patch_new.v
# The case holds RVT cells alone, so the slow RVT libraries are enough
ECO_PATCH_LIBS = $(foreach lib,$(SLOW_LIBS),$(if $(findstring _RVT_SS_,$(lib)),$(lib)))
eco_patch = python3 scripts/eco_patch.py $(ECO_PATCH_CASE) --liberty $(ECO_PATCH_LIBS) --patch $(1)/patch.tsv \
    --report $(1)/report.txt --netlist $(1)/netlist.v

.PHONY: check-eco-patch check-eco-patch-bad

# Patch the small case by a copy of the new logic, then by joining its kept net (tie) to the old logic
check-eco-patch:
	@mkdir -p $(ECO_PATCH_CHECKS)/copy $(ECO_PATCH_CHECKS)/joined
	@echo "patch of tests/cases/eco_patch_old.v towards eco_patch_new.v"
	@$(call eco_patch,$(ECO_PATCH_CHECKS)/copy) > $(ECO_PATCH_CHECKS)/copy/log.txt 2>&1 \
	    || { tail -5 $(ECO_PATCH_CHECKS)/copy/log.txt; exit 1; }
	@tail -1 $(ECO_PATCH_CHECKS)/copy/log.txt
	@echo "patch of the same case, with the kept net joined by one gate"
	@$(call eco_patch,$(ECO_PATCH_CHECKS)/joined) --correction tie > $(ECO_PATCH_CHECKS)/joined/log.txt 2>&1 \
	    || { tail -5 $(ECO_PATCH_CHECKS)/joined/log.txt; exit 1; }
	@tail -1 $(ECO_PATCH_CHECKS)/joined/log.txt

# The patch's self-check must fail on a damaged patch
check-eco-patch-bad:
	@mkdir -p $(ECO_PATCH_CHECKS)/bad
	@echo "patch of the small case with tests/cases/eco_patch_bad.tsv"
	@if $(call eco_patch,$(ECO_PATCH_CHECKS)/bad) --correction tie --damage tests/cases/eco_patch_bad.tsv \
	    > $(ECO_PATCH_CHECKS)/bad/log.txt 2>&1; then \
	    echo "FAIL  the patch's self-check passed a damaged patch"; exit 1; fi
	@grep -E "^FAIL self-check" $(ECO_PATCH_CHECKS)/bad/log.txt \
	    || { echo "FAIL  the patch script failed on the damaged patch, but not in its self-check"; \
	    tail -5 $(ECO_PATCH_CHECKS)/bad/log.txt; exit 1; }
	@echo "patch: the self-check failed on the damaged patch, as it should"
