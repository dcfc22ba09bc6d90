# Cisticola-FE scan shift constraints

# Shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan shift
# Hold the divider gates open, so that every register runs on clk_core through its gate and no divided clock exists.
# Note that plain OpenSTA then passes no rising edge through the gate cell, whose conditional arcs replace its
# default arc, and leaves the gated registers untimed. The sign-off timer times them on clk_core.
set_case_analysis 1 [get_ports scan_mode]
# Hold the scan flops in shift, so that the chains are the timed paths.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their derate is doubled.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports xbar_*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Every port, at 30% of the shift period
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
