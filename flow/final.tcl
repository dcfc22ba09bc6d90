# Final views

set ::clock_tree_built 1
set ::shift_mode 1
source flow/corners.tcl

set reports $::env(REPORT_DIR)

# Write the final database, DEF and netlist, before extraction
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUTPUT_NETLIST)

# Extract the routed wires, write them, and report. The kit has one set of extraction rules for every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)
report_stage $reports
