# Synthesis of the ingress edge

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Keep DFFHQx4 and the scan, clock gate and smallest cells out of the map. Every flop then has a scan twin
# (DFFHQN to SDFH), and clock gates come only from the clock gate wrapper.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source under its name, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
foreach assignment $::env(RTL_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Keep the clock gates that the source instantiates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates in the source: [llength $gates]"
set_dont_touch $gates

# Build
synthesize -stages $out/stages

# Write the netlist and its reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
