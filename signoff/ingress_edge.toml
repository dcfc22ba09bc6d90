include = "signoff/ingress_edge.limits.toml"
design = "design.json"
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

# Faults on the tie rule of path selection, which the testbench must catch

[[fault]]
name = "tie_ignored"
build = "sed -i -f tests/cases/tie_ignored.sed rtl/egress_select.sv"
fails = "bench"

[[fault]]
name = "tie_bit1"
build = "sed -i -f tests/cases/tie_bit1.sed rtl/egress_select.sv"
fails = "bench"

[[fault]]
name = "tie_inverted"
build = "sed -i -f tests/cases/tie_inverted.sed rtl/egress_select.sv"
fails = "bench"

[[fault]]
name = "tie_in_flight"
build = "sed -i -f tests/cases/tie_in_flight.sed rtl/egress_select.sv"
fails = "bench"

[[fault]]
name = "tie_at_least"
build = "sed -i -f tests/cases/tie_at_least.sed rtl/egress_select.sv"
fails = "bench"

[[fault]]
name = "tie_invalid_path"
build = "sed -i -f tests/cases/tie_invalid_path.sed rtl/egress_select.sv"
fails = "bench"

# Power and drop
[power]
mode = "func"
workload = "test=workload"
