# Cisticola-FE ingress edge

The ingress edge takes 512-bit packet beats from one x16 port's link layer, looks up or pops the source route,
picks one of two paths by crossbar credit, rewrites the header and hands each packet to the switch crossbar at
double width and half rate. It is built flat in ASAP7 at 1.0625 GHz (clk_core), with clk_div2 and clk_div4
gated from clk_core inside the block and aligned to the switch's root divider by the `phase_zero` strobe, ten
SRAM macros and LOOKUP_CONTEXTS = 14. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), and what the switch top needs in
[doc/integration.rst](doc/integration.rst).

![Routed layout](runs/layout_final.png)

The picture shows the routed block of run r26, which the release rebuild r28 reproduced: the lookup window fills the west and north, the six table SRAMs
stand in the south-west corner, the staging column runs along the east edge with the crossbar register in the
channel beside it, and the register port sits south of the centre.

## Status

Release 1.0 (tag v1.0). From a clean checkout of commit b1b3bad, `make signoff` rebuilt the block to GDS (run
r28), and its sign-off run ended **SIGNOFF PASS** with 29 checks passed; the project's own checks and the
read-back of the hand-off views passed on the same build, and the release run `signoff run
signoff/ingress_edge.toml --release` (r29) ended **SIGNOFF PASS**. The rebuilt layout is the layout of run r26
(flow and RTL of commit 5e0bd8b), whose whole sign-off run r27 had passed with 28 checks and recorded the figures
below. The design is signed off. [signoff/pending](signoff/pending) is empty.

The three open cases of the second design review are fixed in the design and were reviewed before the RTL
changed ([doc/design_review.rst](doc/design_review.rst), third reading): the divided clocks now follow the root
divider's phase strobe through every core reset (S2), a FLOW_COUNT read returns the exact number of a flow's
packets in flight (S4), and the staging buffer absorbs bursts at one beat a cycle (S5). These changes came after
the RTL freeze at bd28ff4, each on a review finding.

What is still open or weak:

- The starting utilization at the frozen outline rose from 56.1% to 60.6% with the three fixes, against the
  specification's 56%. The outline is held at its frozen size for die cost (runs/r23_review_fixes.rst).
- The placed cell count is 60,556 against the estimate of about 47,000, with LOOKUP_CONTEXTS kept at 14.
- Two mutants that the sign-off command draws are argued unobservable at the ports and stay survivors: a
  flow SRAM enable stuck at 1 and a reset value in the flow pipeline (see the specification, section Model
  checking).
- The Murphi run of the flow-table pipeline with count reads at the register port's own wait limit of 8 was
  stopped undecided at five minutes; the model checks count reads at a wait limit of 2.
- Of the 2,940 hold cells, 1,498 sit on input ports, whose hold is checked from a minimum external delay of 0.
- The proof of the final netlist against the RTL is not complete: 2 of its 74,888 compare points, bits of the
  flow ring's count, rest on 20,000 random cycles (r27, r29).
- Timing through an SRAM, power and IR drop rest on the SRAMs' typical-only views and are estimates.

## Targets and results

Figures come from the sign-off run r27 and the layout of run r26, unless the row names another run. The clean
rebuild r28 and the release run r29 gave the same figures (runs/r28_release.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 beat per cycle, 1 header per 2 cycles | 1000 beats and 500 headers per kcycle | bench +test=workload, r27 |
| Latency, header beat to first crossbar beat | at most 14 cycles | 12 (keep, push and pop) | bench +test=workload, r27 |
| Burst from empty, 3-beat and mixed packets | bounds of 573 and 413 beats | 600 and 437 beats | bench +test=burst, r27 |
| In-flight count | exact, no wrap | 79 and 145 in flight read back exactly | bench +test=flows, r27 |
| Setup at SS, 0.63 V, 100 C, with OCV | met | +45.6 ps functional, +6.23 ns shift | r27 |
| Hold at SS and FF | met | +28.1 ps at SS, +9.5 ps at FF functional; +8.6 ps shift | r27 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in both modes' constraints, sdc check passed | r27 |
| Port budgets (link, phase strobe, crossbar, register port) | as specified | met; port register skew 13.4 ps | r27 |
| Insertion delay | 350 ps core, 420 ps divided | 308.5 ps, 296.3 ps, 288.7 ps (latest pin, slow corner) | make check-skew on r26 |
| Skew within each clock | 80 ps | 70.6 ps, 15.9 ps, 1.7 ps | make check-skew on r26 |
| Skew at clk_core to divided-clock register pairs | 80 ps | within -46.1 to 58.0 ps (slow), -15.6 to 20.5 ps (fast) | make check-skew on r26 |
| SLVT share of cells | at most 32% | 2.6% (1,573 of 60,556) | make check-final-cells on r26 |
| Starting utilization | 56% | 56.1% at the frozen RTL, 60.6% with the review fixes; 63.5% routed | r17, r26, r27 |
| Outline | 1.3:1, taller than wide; die at most 36,950 um2 | core 165.02 x 213.84 um, 1.296:1; die 36,944 um2 | r27 |
| Pin edges | link west, crossbar east, register port south, phase_zero beside clk_core | met | make check-floorplan on r26 |
| Signal routing | M1 to M7 | M2 to M7, no signal above M7, 0 router violations | r27 |
| Static IR drop | 3% per rail | 1.39% (estimate, block pins on M9) | r27 |
| DRC and LVS | no class beyond a stock block's | passed | r27 |
| Placed cells | about 47,000 (estimate) | 60,556, of which 2,940 are hold cells | r27, r26 |
| Scan | 16 chains | 16 chains of 1,507 to 1,508 flops shift clean | make check-scan on r26 |
| Divided clock phase | rise with the root divider from every release | passed in RTL, synthesized and layout netlists | make check-phase on r26 |
| No unknown control output after reset | four-state run | passed in RTL, synthesized and layout netlists | make check-fourstate on r26 |
| Coverage | 90% of lines and branches | 99.5% and 99.5% | r27 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r27 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and held to the layout | make views check-views on r26 |

Power in the workload run is 69.4 mW (estimate, r27).

## Hand-off views

`make views` builds the views from the final database into `build/ingress_edge/views/`: the merged GDS, the LEF
abstract, Liberty timing models of the functional and the shift mode at the slow and the fast corner (each
written with that corner alone and without the port drivers), the routed netlist with and without physical
cells, the SPEF (the kit's extraction rules have one model, which serves both corners) and standalone constraints of the
functional and shift modes. `make check-views` holds the abstract to the final DEF and sample port arcs of each
model to flat timing within 5 ps, and `make check-views-bad` shows that it fails on damaged views. None of the
views is committed. [doc/integration.rst](doc/integration.rst) says how to use them and lists every timing
exception of both modes.

## Building

Every step is a make target, and each redoes its work only when the content of its inputs changes. Make
`build/` a link to a folder outside the checkout (for example under /var/cache) before the first run.

| Target | Result in `build/ingress_edge/` |
|---|---|
| `make synth` | `synth/ingress_edge.v`, the synthesized netlist |
| `make floorplan` | `floorplan/`, the frozen outline, macros, taps, power grid and pins |
| `make scan` | `scan/`, every flop swapped for its scan flop |
| `make place` | `place/`, global placement, port buffers, legalized cells and timing reports |
| `make cts` | `cts/`, clock trees, with the SRAM clocks on the register tree |
| `make stitch` | `stitch/`, 16 scan chains ordered by clock leaf, and the chain list |
| `make repair` | `repair/`, setup and hold repair at both corners in both modes |
| `make global-route`, `make route`, `make eco` | routing and the scripted ECO on the routed database |
| `make final` | `final/`, the final DEF, netlist and GDS |
| `make views` | `views/`, the hand-off views |
| `make equivalence` | equivalence of the placed netlist with the RTL, proved in two chained steps |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make check-own` | the project's own checks: clock skew, scan shift, four-state, phase, SLVT share, floorplan |
| `make hold-report` | the hold cells of a stage by endpoint class |
| `make proof` | the proof that the lookup window never overflows |
| `make model` | the Murphi models of the flow-table pipeline and the packet messages |
| `make signoff` | the whole flow to GDS, the sign-off command, the project's own checks and the views |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on lock, design, testbench,
coverage and mutants, the flow through global placement, the equivalence check, the early checks, the floorplan
check and the window proof, and fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply.

## Tools

The sign-off command `signoff` must be installed; it judges the design and is configured in
[signoff/ingress_edge.toml](signoff/ingress_edge.toml). Synthesis, layout, simulation and equivalence tools,
their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). The proof needs
SymbiYosys with Yices, and the Murphi models the rumur package. Runs and their figures are in [runs/](runs/).
