# The 1.25 GHz speed grade of ECO 2's layout: the same design, files, macros and scan chains as the 1.0625 GHz
# grade's ECO configuration, with its own limits and functional constraints. The ADAPTIVE_OFF faults are judged
# in the 1.0625 GHz grade's ECO configuration, since both grades build the same source and run the same testbench.
include = "signoff/ingress_edge_1250.limits.toml"
name = "ingress_edge_1250_eco2"
design = "eco/eco2/design.json"
patience = 2

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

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

# Power and drop
[power]
mode = "func"
workload = "+test=workload +period_ns=0.8"
