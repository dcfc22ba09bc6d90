# Tool commands

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout. A run stops at whatever the tool would drop or guess, such as a constraint that names nothing, and ends
# with the checks that each stage names.
LAYOUT = laypnr --no-guess -exit
LAYOUT_HOOKS = STAGE_HOOK=tools/hooks/run_checks.tcl
LAYOUT_FLOORPLAN = $(LAYOUT_HOOKS) RUN_CHECKS="power_grid" $(LAYOUT)
LAYOUT_SCAN = $(LAYOUT_HOOKS) RUN_CHECKS="power_grid" $(LAYOUT)
LAYOUT_PLACE = $(LAYOUT_HOOKS) RUN_CHECKS="placement power_grid clocked timed" $(LAYOUT)
BACKEND_HOOKS = STAGE_HOOK=tools/hooks/backend_checks.tcl
LAYOUT_CTS = $(BACKEND_HOOKS) RUN_CHECKS="placement power_grid clocked timed" $(LAYOUT)
LAYOUT_STITCH = $(LAYOUT_CTS)
LAYOUT_REPAIR = $(LAYOUT_CTS)
LAYOUT_GLOBAL_ROUTE = $(BACKEND_HOOKS) RUN_CHECKS="placement power_grid clocked timed" $(LAYOUT)
LAYOUT_RECOVER = $(LAYOUT_GLOBAL_ROUTE)
# Routing ends with its violations counted in its report instead of stopping at them (DRT-9910), so that the
# ECO stage can take them on. The technology LEF's density rules on M5 and Pad (DRT-9890) get no metal fill in
# this flow, and the kit's deck as sign-off runs it does not judge density.
ROUTE_ALLOW = DRT-9910 DRT-9890
LAYOUT_ROUTE = $(BACKEND_HOOKS) RUN_ALLOW="$(ROUTE_ALLOW)" RUN_CHECKS="placement power_grid clocked timed routed" $(LAYOUT)
LAYOUT_ECO = $(LAYOUT_ROUTE)
# The functional ECO routes again after a pin without access point (DRT-1231), which its hook takes as handled.
LAYOUT_FUNCTIONAL_ECO = STAGE_HOOK=tools/hooks/functional_eco_checks.tcl RUN_ALLOW="$(ROUTE_ALLOW)" \
    RUN_CHECKS="placement power_grid clocked timed routed" $(LAYOUT)
# The metal-only ECO routes its changed nets in a scratch session that holds every other wire as special wiring.
# That session ends on no check, since held wires over cells fail the placement check's blocked layers and read
# as unrouted. The session that takes the routes into the start ends on the layout's checks, and the final stage
# that follows times it.
LAYOUT_METAL_ECO = $(BACKEND_HOOKS) RUN_ALLOW="$(ROUTE_ALLOW)" RUN_CHECKS="" $(LAYOUT)
LAYOUT_METAL_ECO_LOAD = $(BACKEND_HOOKS) RUN_ALLOW="$(ROUTE_ALLOW)" RUN_CHECKS="placement power_grid routed" $(LAYOUT)
LAYOUT_FINAL = $(BACKEND_HOOKS) RUN_CHECKS="placement power_grid clocked timed routed" $(LAYOUT)
LAYOUT_REPORT = $(BACKEND_HOOKS) RUN_CHECKS="placement" $(LAYOUT)
# The spare cell study times the routed layout once with estimates on every net, to measure their error (STA-9774),
# and joins spare pins to nets whose SPEF lacks them (STA-3192), which it times by estimates.
LAYOUT_WHATIF = $(BACKEND_HOOKS) RUN_ALLOW="STA-9774 STA-3192" RUN_CHECKS="placement" $(LAYOUT)
# The router's tree builder spends skew on timing unless bounded, and takes a slew aim of its own.
export CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
# The router's hold repair also pads every end that meets the margin by less than it keeps for coupling and
# variation (RSZ-9495). That padding took nearly all of release 1.2's 3,210 hold cells, so it repairs only the
# ends that miss the margin.
export HOLD_REPAIR_OPTIONS := -hold_missed_only
MERGE_GDS = $(PYTHON_EXE)
# Hand-off views from the final database. The layout views end on no check of their own, because the final
# stage has made them on the same database. The timing views end on clocks and constraints.
LAYOUT_VIEWS = $(BACKEND_HOOKS) RUN_CHECKS="" $(LAYOUT)
LAYOUT_TIMING_VIEWS = $(BACKEND_HOOKS) RUN_CHECKS="clocked timed" $(LAYOUT)

# Equivalence
EQUIVALENCE = tools/eqcheck.sh

# Simulation of the project's own checks: $(call simulate,TOP,SOURCES,CELL LIBRARIES,DEFINES,ARGUMENT FILES).
# Cell models are read as libraries, and their timing checks are off, since the runs have no delays.
simulate = poppy sim --threads 4 --seed 1 -nospecify --top $(1) $(addprefix +define+,$(4)) $(2) \
    $(addprefix -v ,$(3)) $(addprefix -f ,$(5))

# Open tools: checks, pictures and sign-off
OPENROAD = openroad -no_init -no_splash -exit
TIMER = sta -no_init -no_splash -exit
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD)
REDUCE_PICTURE = magick
SIGNOFF = signoff
