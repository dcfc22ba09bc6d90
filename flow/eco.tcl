# ECO on the routed database

set ::clock_tree_built 1
set ::shift_mode 1
source flow/corners.tcl

set reports $::env(REPORT_DIR)

# Report the ends under the margins. Hold counts against the repair's own margin, because the long SRAM clock
# wires read up to 4 ps faster in sign-off's extraction than here (run r50).
proc report_misses {when} {
    set margin $::env(HOLD_MARGIN)
    set setup [count_misses max slow 0]
    set hold [expr {[count_misses min slow $margin] + [count_misses min fast $margin]}]
    set shift [expr {[count_misses min shift_slow $margin] + [count_misses min shift_fast $margin]}]
    puts "eco: $when: $setup setup ends miss, and $hold hold and $shift shift hold ends have less than $margin ps"
    expr {$setup + $hold + $shift}
}

proc count_slew_misses {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    regexp -all {\(VIOLATED\)} $text
}

# Read both modes' constraints again on the extracted wires. Their port budgets count from the register nearest
# the mean clock arrival, which is picked as the constraints are read. Read before any parasitics, they counted
# shift-mode port hold from a register 10 ps later than sign-off's, and sign-off read +4.67 ps at FF where this
# stage read +13.67 ps (run r67).
proc read_constraints_again {} {
    set_scene slow
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    guard_sram_hold $::env(SDC_FILE)
    set_scene shift_slow
    read_sdc $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    guard_sram_hold $::env(SHIFT_SDC_FILE)
    set_scene slow
}

# Count the misses on the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_again
set misses [report_misses "routed"]
set slew_misses [count_slew_misses]
puts "eco: routed: $slew_misses pins over their slew limit"

# Repair them on global routes, then route the changes in detail. The wires of a moved delay cell's nets are
# taken off, so that the router draws them afresh from the new place.
if {$misses || $slew_misses} {
    remove_fillers
    global_route -start_incremental
    if {$misses} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
        repair_hold
    } else {
        foreach inst [move_slow_delay_cells] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    detailed_placement
    global_connect
    global_route -end_incremental
}

# Route again from what is left, which also takes on the violations of the first route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {$misses || $slew_misses} {
    filler_placement $::env(FILL_CELLS)
    global_connect
}
check_placement -verbose

# Save before extraction, then count again and report
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_again
report_misses "after the ECO"
puts "eco: after the ECO: [count_slew_misses] pins over their slew limit"
report_stage $reports
