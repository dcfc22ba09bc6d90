# Layout views

set_thread_count $::env(THREADS)

# Read the kit
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}

# Source the stage's tool hook
if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}

# Read the final layout
read_db $::env(INPUT_DB)

# Write the abstract. Every layer that the block uses is blocked over the whole outline, so that the top
# routes nothing across the block and meets the pins at its edge.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)

# Write the routed netlist, without and with the physical cells
set physical_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)]
write_verilog -remove_cells $physical_cells $::env(OUTPUT_NETLIST)
write_verilog -include_pwr_gnd $::env(OUTPUT_PHYSICAL_NETLIST)

# Extract the routed wires. The kit's rules hold one model, which serves the slow and the fast corner alike.
# The platform's wire values go first, because without them the extraction guesses the resistance of M8 and
# M9 and the run stops.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
