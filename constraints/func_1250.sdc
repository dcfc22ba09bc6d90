# Cisticola-FE functional constraints, 1.25 GHz speed grade
# The same exceptions, case analysis, derates, drivers and loads as the 1.0625 GHz grade. Periods, uncertainty and
# port budgets differ: uncertainty is 3% of each period, and each port budget keeps its share of its clock's period.

# Core clock
create_clock -name clk_core -period 800 [get_ports clk_core]
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Divided clocks
# Define clk_div2 on its divider gate's output. The gate passes one clk_core high phase every second cycle, so the
# clock rises at clk_core edge 1, falls at edge 2 and rises again at edge 5. Edge 1 is the edge that loads phase 0.
set div2_gate [get_pins -hierarchical -filter "full_name =~ *u_div2_gate*" */GCLK]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} $div2_gate
set_clock_uncertainty -setup 48 [get_clocks clk_div2]
set_clock_uncertainty -hold 8 [get_clocks clk_div2]

# Define clk_div4 on its divider gate's output, one clk_core high phase every fourth cycle. It rises with clk_div2
# at the edge that loads phase 0.
set div4_gate [get_pins -hierarchical -filter "full_name =~ *u_div4_gate*" */GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} $div4_gate
set_clock_uncertainty -setup 96 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks clk_div4]

# The gate cell has a timing arc to GCLK from CLK only, so each divided clock's latency is traced through the gate
# and never through the phase register at its enable. No combinational master clock is needed on the gate.

# Paths among the three clocks keep the default single-cycle check. A clk_core launch is captured at the next
# divided-clock edge, and the timer takes the launch one clk_core period before that edge (800 ps). A divided-clock
# launch is captured at the next clk_core edge (800 ps). Hold is checked at the edge where both clocks rise together.

# Functional mode
# Hold the divider gates' test enable low, as in operation.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan shift off, so that the chains are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]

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

# Link layer and the root divider's strobe, 40% of the clk_core period
set link_inputs [get_ports {link_* rst_core_n phase_zero} -filter "direction == input"]
set link_outputs [get_ports link_* -filter "direction == output"]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 320 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 320 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan ports, 30% of the clk_core period
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 240 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 240 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Crossbar, 50% of the clk_div2 period in and 55% out
set xbar_inputs [get_ports {xbar_* rst_div2_n} -filter "direction == input"]
set xbar_outputs [get_ports xbar_* -filter "direction == output"]
set outside [at_mean_arrival clk_div2]
set_input_delay {*}$outside -max 800 $xbar_inputs
set_input_delay {*}$outside -min 0 $xbar_inputs
set_output_delay {*}$outside -max 880 $xbar_outputs
set_output_delay {*}$outside -min 0 $xbar_outputs

# Register port, 45% of the clk_div4 period
set register_inputs [get_ports {reg_* rst_div4_n} -filter "direction == input"]
set register_outputs [get_ports reg_* -filter "direction == output"]
set outside [at_mean_arrival clk_div4]
set_input_delay {*}$outside -max 1440 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 1440 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs
