# Cisticola-FE ingress edge

The ingress edge takes 512-bit packet beats from one x16 port's link layer, looks up or pops the source route,
picks one of two paths by crossbar credit, rewrites the header and hands each packet to the switch crossbar at
double width and half rate. It is built flat in ASAP7 at 1.0625 GHz (clk_core), with clk_div2 and clk_div4
gated from clk_core inside the block, and ten SRAM macros.

![Placed layout](runs/layout_place.png)

The picture shows run r02 after global placement: the six table SRAMs in the south-west corner, the staging
column near the east edge with the crossbar register in the channel beside it, and the lookup window filling the
west and north.

## Targets and results

Figures after global placement rest on ideal clocks and on the typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Starting utilization | 56% | 55.9% | r02 |
| Outline | 1.3:1, taller than wide | 152.50 x 198.72 um core, 1.303:1 | r02 |
| Setup at SS, 0.63 V, 100 C, with OCV | met | clk_core +45.5 ps, clk_div2 +138.2 ps, clk_div4 +441.0 ps (placement, ideal clocks) | r02 |
| Hold at SS | met | +8.7 ps worst (placement, ideal clocks) | r02 |
| SLVT share of cells | at most 32% | 5.9% | r02 |
| Signal routing | M1 to M7 | M2 to M7 set; not routed yet | r02 |
| Placed cells | about 47,000 | 36,986 at LOOKUP_CONTEXTS = 8 | r02 |

## Building

Every step is a make target, and each redoes its work only when the content of its inputs changes:

| Target | Result in `build/ingress_edge/` |
|---|---|
| `make synth` | `synth/ingress_edge.v`, the synthesized netlist |
| `make floorplan` | `floorplan/`, outline, macros, taps, power grid and pins |
| `make scan` | `scan/`, every flop swapped for its scan flop |
| `make place` | `place/`, global placement, port buffers, legalized cells and timing reports |
| `make equivalence` | equivalence of the placed netlist with the RTL, proved in two chained steps |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make check-floorplan` | the floorplan and scan targets on the layout |
| `make picture` | `runs/layout_place.png` |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on lock, design and
testbench, the flow through global placement, the equivalence check, the early checks and the floorplan check,
and fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply.

The tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). Runs
and their figures are in [runs/](runs/).
