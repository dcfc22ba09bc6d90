include = "signoff/ingress_edge.limits.toml"
name = "ingress_edge-eco1"
design = "eco/eco1/design.json"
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

# Flow outputs: the patched RTL's netlist, and the layout after the ECO
[files]
synth = "build/ingress_edge_eco1/synth/ingress_edge.v"
def = "build/ingress_edge_eco1/final/ingress_edge.def"
gds = "build/ingress_edge_eco1/final/ingress_edge.gds"

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained during layout, and the functional comparison holds scan off"

# The routed database of release 1.3 is the start
[frozen]
start = "build/ingress_edge/final/ingress_edge.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 is a functional ECO on the routed database of release 1.3"

# ECO 1's own targets
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of 69 nets (33 new, 36 of the start); each of up to 10 repair cells changes two more,
# and the router may redraw up to 10 neighbours (the derivation is in the ECO's run record)
[[goal]]
figure = "nets_rerouted"
max = 99

# Faults on the new tie logic, planted in the patched copy of the RTL, which the testbench must catch

[[fault]]
name = "tie_ignored"
build = "sed -i -f tests/cases/eco1_tie_ignored.sed build/ingress_edge_eco1/src/rtl/egress_select.sv"
fails = "bench"

[[fault]]
name = "tie_bit1"
build = "sed -i -f tests/cases/eco1_tie_bit1.sed build/ingress_edge_eco1/src/rtl/egress_select.sv"
fails = "bench"

[[fault]]
name = "tie_inverted"
build = "sed -i -f tests/cases/eco1_tie_inverted.sed build/ingress_edge_eco1/src/rtl/egress_select.sv"
fails = "bench"

[[fault]]
name = "tie_in_flight"
build = "sed -i -f tests/cases/eco1_tie_in_flight.sed build/ingress_edge_eco1/src/rtl/egress_select.sv"
fails = "bench"

[[fault]]
name = "tie_at_least"
build = "sed -i -f tests/cases/eco1_tie_at_least.sed build/ingress_edge_eco1/src/rtl/egress_select.sv"
fails = "bench"

[[fault]]
name = "tie_invalid_path"
build = "sed -i -f tests/cases/eco1_tie_invalid_path.sed build/ingress_edge_eco1/src/rtl/egress_select.sv"
fails = "bench"

# Power and drop
[power]
mode = "func"
workload = "test=workload"
