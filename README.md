# Cisticola-FE ingress edge

The ingress edge takes 512-bit packet beats from one x16 port's link layer, looks up or pops the source route,
picks one of two paths by crossbar credit, rewrites the header and hands each packet to the switch crossbar at
double width and half rate. It is built flat in ASAP7 at 1.0625 GHz (clk_core), with clk_div2 and clk_div4
gated from clk_core inside the block, ten SRAM macros and LOOKUP_CONTEXTS = 14. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed layout](runs/layout_final.png)

The picture shows the routed block of run r15: the lookup window fills the west and north, the six table SRAMs
stand in the south-west corner, the staging column runs along the east edge with the crossbar register in the
channel beside it, and the register port sits south of the centre.

## Status

The whole sign-off run r16, on the layout of run r15 (flow and RTL of commit 4e97eb8), ended **SIGNOFF
PASS** with 28 checks passed. The design is still **not signed off**, because one of the project's own checks
fails: in a four-state run of the layout netlist, 12 `scan_out` bits stay unknown in functional mode, since
their chains end on flops without a reset. That miss stands in [signoff/pending](signoff/pending).

Open items of the design review ([doc/design_review.rst](doc/design_review.rst)): the divided clocks' phase
against the neighbours after a core reset alone rests on an integration rule (S2), the flow entry's count is
not the number of packets in flight (S4), and the staging buffer does not absorb half-empty crossbar beats in a
burst (S5). Two mutants survive, a flow SRAM enable stuck at 1 and a reset value in the flow pipeline, and
neither changes anything the ports can show (see the specification, section Model checking, and runs/). Of
the hand-off views, the GDS, routed netlist, SPEF and SDC are built; the LEF abstract and the Liberty timing
model are not built yet.

RTL freeze: the RTL of commit bd28ff4 is frozen. After it, an RTL change needs a reason from a report, a review
or a failing test. At freeze, synthesis gives 41,650 cells (20,064 logic cells, 21,538 flops, 48 clock gates),
8,368.7 um2 of cells and 9,735.6 um2 of SRAMs (runs/r06_lookup_contexts.rst).

## Targets and results

Figures that rest on the SRAMs' typical-only views (timing through a macro, power and IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 beat per cycle, 1 header per 2 cycles | 1000 beats and 500 headers per kcycle | bench +test=workload, r16 |
| Latency, header beat to first crossbar beat | at most 14 cycles | 12 (keep, push and pop) | bench +test=workload, r16 |
| Setup at SS, 0.63 V, 100 C, with OCV | met | +106.4 ps functional, +6.40 ns shift | r16 |
| Hold at SS and FF | met | +23.3 ps at SS, +3.8 ps at FF | r16 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in both modes' constraints, sdc check passed | r16 |
| Port budgets (link, crossbar, register port) | as specified | met; port register skew 11.4 ps | r16 |
| Insertion delay | 350 ps core, 420 ps divided | 307.5 ps, 289.6 ps, 286.4 ps (latest pin, slow corner) | make check-skew on r15 |
| Skew within each clock | 80 ps | 36.1 ps, 17.5 ps, 1.9 ps | make check-skew on r15 |
| Skew at clk_core to divided-clock register pairs | 80 ps | within 35.3 ps (slow), 30.2 ps (fast) | make check-skew on r15 |
| SLVT share of cells | at most 32% | 0.6% | make check-final-cells on r15 |
| Starting utilization | 56% | 55.9% at the floorplan, 62.2% routed | r06, r16 |
| Outline | 1.3:1, taller than wide | core 165.02 x 213.84 um, 1.296:1 | r16 |
| Pin edges | link west, crossbar east, register south | met | make check-floorplan |
| Signal routing | M1 to M7 | M2 to M7, no signal above M7, 0 router violations | r16 |
| Static IR drop | 3% per rail | 1.39% (estimate, block pins on M9) | r16 |
| DRC and LVS | no class beyond a stock block's | passed | r16 |
| Placed cells | about 47,000 (estimate) | 47,940 at placement, 66,583 after clock tree and hold repair | r06, r16 |
| Scan | 16 chains | 16 chains of 1,346 to 1,347 flops shift clean | make check-scan on r15 |
| Divided clock phase | rise with clk_core in the fixed phase | passed in RTL, synthesized and layout netlists | make check-phase on r15 |
| No unknown control output after reset | four-state run | RTL and synthesized netlist pass; layout netlist fails on scan_out | make check-fourstate on r15 |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | r16 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r16 |

Power in the workload run is 67.5 mW (estimate, r16).

## Building

Every step is a make target, and each redoes its work only when the content of its inputs changes. Make
`build/` a link to a folder outside the checkout (for example under /var/cache) before the first run.

| Target | Result in `build/ingress_edge/` |
|---|---|
| `make synth` | `synth/ingress_edge.v`, the synthesized netlist |
| `make floorplan` | `floorplan/`, outline, macros, taps, power grid and pins |
| `make scan` | `scan/`, every flop swapped for its scan flop |
| `make place` | `place/`, global placement, port buffers, legalized cells and timing reports |
| `make stitch` | `stitch/`, 16 scan chains stitched by location, and the chain list |
| `make cts` | `cts/`, clock trees and timing repair at both corners |
| `make global-route`, `make route`, `make eco` | routing and the scripted ECO on the routed database |
| `make final` | `final/`, the final DEF, netlist and GDS |
| `make equivalence` | equivalence of the placed netlist with the RTL, proved in two chained steps |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make check-own` | the project's own checks: clock skew, scan shift, four-state, phase, SLVT share |
| `make model` | the Murphi models of the flow-table pipeline and the packet messages |
| `make signoff` | the whole flow to GDS, the sign-off command and the project's own checks |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on lock, design, testbench,
coverage and mutants, the flow through global placement, the equivalence check, the early checks and the
floorplan check, and fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply.

## Tools

The sign-off command `signoff` must be installed; it judges the design and is configured in
[signoff/ingress_edge.toml](signoff/ingress_edge.toml). Synthesis, layout, simulation and equivalence tools,
their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). The Murphi
models need the rumur package. Runs and their figures are in [runs/](runs/).
