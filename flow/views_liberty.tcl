# Timing model of one corner

set_thread_count $::env(THREADS)

# Read the kit and this corner's libraries alone
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}

# Source the stage's tool hook
if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}

# Read the final layout, its wires and the model's constraints
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(OUTPUT_LIB)
