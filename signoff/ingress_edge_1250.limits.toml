# Cisticola-FE ingress edge, 1.25 GHz speed grade: the specification's limits
# The same block, outline and pins as the 1.0625 GHz grade. Periods shrink by 17/20, uncertainty stays 3% of
# each period and 8 ps for hold, and each port budget keeps its share of its clock's period (link 40%, crossbar
# output 55%, credit input 50%, register port 45%, each rounded up from the 1.0625 GHz figures). Macro power
# estimates scale with the clock (x 20/17, rounded up).

kind = "block"
kit = "asap7"

# planned size is about 47,000 placed cells; this ceiling is twice that
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# estimated macro power for the drop analysis, mW an instance, at 1.25 GHz
[power.macro_mw]
fakeram_256x64 = 1.77
fakeram7_256x32 = 1.18
fakeram7_64x256 = 2.95

# clocks in functional mode: 1.25 GHz and its divisions by 2 and 4
# uncertainty is [hold, setup]: 8 ps, and 3% of each period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

# scan shift: every register on clk_core at 100 MHz, as in the 1.0625 GHz grade
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# divider outputs, where the shift constraints name them, pass clk_core
[[timing.clock]]
name = ["clk_div2", "clk_div4"]
modes = ["shift"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# link layer, adjacent, and the root divider's phase strobe, on clk_core: 320 ps
[[timing.port]]
name = ["link_*", "rst_core_n", "clk_core", "phase_zero"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# crossbar, far, on clk_div2: output 880 ps, credit input 800 ps
[[timing.port]]
name = ["xbar_*", "rst_div2_n"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# register port, on clk_div4: 1,440 ps
[[timing.port]]
name = ["reg_*", "rst_div4_n"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan ports in functional mode, where only scan_out has paths
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift, on clk_core at 10 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# throughput and latency in cycles, from the workload run's FIGURE lines
[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_headers_per_kcycle"
min = 500

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# the frozen outline of the 1.0625 GHz grade
[[goal]]
figure = "die_area_um2"
max = 36950
