# Timing repair behind the tree

set ::clock_tree_built 1
set ::shift_mode 1
source flow/corners.tcl

set reports $::env(REPORT_DIR)

# Estimate the wires from global routes. A placement estimate prices the long SRAM clock wires on one layer, which
# clocked the staging SRAMs 30 to 60 ps after every register at the fast corner (run r17), and hold repair padded their
# inputs for a lateness that the routed clocks do not have.
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
estimate_parasitics -global_routing

# Repair setup, which binds in functional mode alone, then hold. The setup repair leaves the tree alone, so that
# no register is clocked late on purpose.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_hold

# Legalize
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose

# Report and save
estimate_parasitics -global_routing
report_stage $reports
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(TAP_CELL) $::env(OUTPUT_NETLIST)
