# Routing

set ::clock_tree_built 1
set ::shift_mode 1
source flow/corners.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate the layers that reach the cell pins more than those above them
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(PIN_ACCESS_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(UPPER_ROUTING_ADJUSTMENT)

if {$::env(ROUTE_STEP) eq "global"} {
    # Remove the congestion reports of an earlier run first. The router writes none when nothing overflows, and
    # an old one would be read as this run's.
    file delete -force $reports/congestion.rpt $reports/congestion_repaired.rpt $reports/congestion_again.rpt

    # Route on the gcell grid
    global_route -congestion_report_file $reports/congestion.rpt -verbose

    # Repair slew, setup and hold on the global routes, as after the tree. The scan enable and scan_mode are freed
    # for the slew repair, which leaves the nets of a constant alone, and sign-off holds their trees to the slew
    # limits too.
    estimate_parasitics -global_routing
    global_route -start_incremental
    set scan_controls [get_ports [list $::env(SCAN_ENABLE) $::env(SCAN_MODE)]]
    unset_case_analysis $scan_controls
    repair_design -slew_margin $::env(SLEW_MARGIN)
    set_case_analysis 0 $scan_controls
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
    repair_hold
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

    # Stop on any overflow left after the repair, even on edges with free tracks
    fit_global_route $reports/congestion_repaired.rpt $reports/congestion_again.rpt
    check_placement -verbose
    estimate_parasitics -global_routing
} else {
    # Route in detail with signals on the specified layers alone
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

    # The kit's technology LEF has no antenna rules, so no antenna check or repair runs here

    # Fill the gaps in the rows
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

# Save, before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(OUTPUT_NETLIST)

# Report on the routed wires, or on the global routes
if {$::env(ROUTE_STEP) ne "global"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
report_stage $reports
