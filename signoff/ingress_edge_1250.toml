# The 1.25 GHz speed grade of the same layout: the same design, files, macros and scan chains as the 1.0625 GHz
# grade, with its own limits and functional constraints. The tie faults are judged in the 1.0625 GHz grade's
# configuration, since both grades build the same source and run the same testbench.
include = "signoff/ingress_edge_1250.limits.toml"
design = "design.json"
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

# Flow outputs
[files]
synth = "build/ingress_edge/synth/ingress_edge.v"
def = "build/ingress_edge/final/ingress_edge.def"
gds = "build/ingress_edge/final/ingress_edge.gds"

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained during layout, and the functional comparison holds scan off"

# Power and drop
[power]
mode = "func"
workload = "+test=workload +period_ns=0.8"
