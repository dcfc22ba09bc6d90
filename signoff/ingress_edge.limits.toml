# Cisticola-FE ingress edge: the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 47,000 placed cells; this ceiling is twice that
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# estimated macro power for the drop analysis, mW an instance
[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.0
fakeram7_64x256 = 2.5

# clocks in functional mode: 1.0625 GHz and its divisions by 2 and 4
# uncertainty is [hold, setup]: 8 ps, and 3% of each period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056471]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.008, 0.112941]

# scan shift: every register on clk_core at 100 MHz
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

# link layer, adjacent, and the root divider's phase strobe, on clk_core
[[timing.port]]
name = ["link_*", "rst_core_n", "clk_core", "phase_zero"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# crossbar, far, on clk_div2
[[timing.port]]
name = ["xbar_*", "rst_div2_n"]
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 1.035]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# register port, on clk_div4
[[timing.port]]
name = ["reg_*", "rst_div4_n"]
modes = ["func"]
input_ns = [0.0, 1.690]
output_ns = [0.0, 1.690]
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

# throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_headers_per_kcycle"
min = 500

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# outline at RTL freeze: core 165.02 x 213.84 um at 56% starting utilization, 1.3:1, with a 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 36950
