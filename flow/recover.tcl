# Power recovery on the global routes

set ::clock_tree_built 1
set ::shift_mode 1
source flow/corners.tcl

set reports $::env(REPORT_DIR)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(PIN_ACCESS_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(UPPER_ROUTING_ADJUSTMENT)

# Route on the gcell grid again and time on the routes
global_route -allow_congestion
estimate_parasitics -global_routing

proc worst_setup {} {
    set slacks {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        with_output_to_variable text [list report_checks -path_delay max -path_group $clock -scenes slow -format end]
        regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack
        lappend slacks "$clock [format %.1f $slack]"
    }
    join $slacks ", "
}
puts "recover: setup before, [worst_setup] ps"

# Give the setup slack beyond the margin back for power, sizing cells down and to higher threshold voltages
global_route -start_incremental
repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(RECOVER_SETUP_MARGIN)
puts "recover: setup after recovery, [worst_setup] ps"

# Repair what the recovery cost, at both corners and in both modes
repair_timing -setup -setup_margin $::env(RECOVER_SETUP_MARGIN) -skip_last_gasp
repair_hold
detailed_placement
global_connect
file delete -force $reports/congestion.rpt $reports/congestion_again.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
fit_global_route $reports/congestion.rpt $reports/congestion_again.rpt
check_placement -verbose

# Report and save
estimate_parasitics -global_routing
puts "recover: setup after repair, [worst_setup] ps"
report_stage $reports
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(OUTPUT_NETLIST)
