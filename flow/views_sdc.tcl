# Hand-off constraints of one mode

set_thread_count $::env(THREADS)

# Read the kit and both corners, each with the macros' typical views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}

# Source the stage's tool hook
if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}

# Read the final layout and its wires ahead of the constraints, so that the port budgets take their reference
# registers from the routed clock trees at both corners
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Write the constraints back out as the timer holds them
set written $::env(OUTPUT_SDC).written
write_sdc -digits 4 $written

# Free the library references. The writer names the library of each corner, while the fast corner reads the
# macros under run-time names and a user reads one corner at a time, so every cell is named in any library.
set input [open $written]
set output [open $::env(OUTPUT_SDC) w]
set seen {}
while {[gets $input line] >= 0} {
    regsub {^# libraries: .*} $line "# libraries: one corner of the kit's cells and the SRAM views" line
    regsub { -library \S+} $line "" line
    regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    puts $output $line
}
close $input
close $output
file delete $written
