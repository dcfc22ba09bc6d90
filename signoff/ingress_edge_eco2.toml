include = "signoff/ingress_edge.limits.toml"
name = "ingress_edge_eco2"
design = "eco/eco2/design.json"
patience = 2

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, simulated by the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Flow outputs: the patched RTL's netlist, and the layout after the metal-only change
[files]
synth = "build/ingress_edge_eco2/synth/ingress_edge.v"
def = "build/ingress_edge_eco2/final/ingress_edge.def"
gds = "build/ingress_edge_eco2/final/ingress_edge.gds"

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained during layout, and the functional comparison holds scan off"

# Release 1.7's routed layout, as make builds it, is the start
[frozen]
start = "build/ingress_edge/final/ingress_edge.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_g001_sdfh_0"]
reason = "ECO 2 changes metal alone on release 1.7's routed layout, and the spare flop spare_g001_sdfh_0 joins a clk_div4 leaf of the tree"

# ECO 2 changes metal alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Eleven new nets and thirteen nets of the start whose pins change (the derivation is in the ECO's run record)
[[goal]]
figure = "nets_rerouted"
max = 24

# Faults on ADAPTIVE_OFF, planted in the patched copy of the RTL, which the patched testbench must catch

[[fault]]
name = "adaptive_stuck_0"
build = "sed -i -f tests/cases/eco2_stuck_0.sed build/ingress_edge_eco2/src/rtl/register_port.sv"
fails = "bench"

[[fault]]
name = "adaptive_stuck_1"
build = "sed -i -f tests/cases/eco2_stuck_1.sed build/ingress_edge_eco2/src/rtl/register_port.sv"
fails = "bench"

[[fault]]
name = "adaptive_no_readback"
build = "sed -i -f tests/cases/eco2_no_readback.sed build/ingress_edge_eco2/src/rtl/register_port.sv"
fails = "bench"

[[fault]]
name = "adaptive_core_reset"
build = "sed -i -f tests/cases/eco2_core_reset.sed build/ingress_edge_eco2/src/rtl/register_port.sv"
fails = "bench"

[[fault]]
name = "adaptive_two_late"
build = "sed -i -f tests/cases/eco2_two_late.sed build/ingress_edge_eco2/src/rtl/egress_select.sv"
fails = "bench"

# Power and drop
[power]
mode = "func"
workload = "test=workload"
