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

# Equivalence
EQUIVALENCE = tools/eqcheck.sh

# Open tools: checks, pictures and sign-off
OPENROAD = openroad -no_init -no_splash -exit
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD)
REDUCE_PICTURE = magick
SIGNOFF = signoff
