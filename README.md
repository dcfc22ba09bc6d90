# Cisticola-FE ingress edge

The ingress edge takes 512-bit packet beats from one x16 port's link layer, looks up or pops the source route,
picks one of two paths by crossbar credit, rewrites the header and hands each packet to the switch crossbar at
double width and half rate. It is built flat in ASAP7 at 1.0625 GHz (clk_core), with clk_div2 and clk_div4
gated from clk_core inside the block and aligned to the switch's root divider by the `phase_zero` strobe, ten
SRAM macros and LOOKUP_CONTEXTS = 11. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), and what the switch top needs in
[doc/integration.rst](doc/integration.rst).

![Routed layout](runs/layout_final.png)

The picture shows the routed block of run r40: the lookup window fills the west and north, the six table SRAMs
stand in the south-west corner, the staging column runs along the east edge with the crossbar register in the
channel beside it, and the register port sits south of the centre.

## Status

Release 1.2 is signed off. It keeps the RTL function, the constraints and the layout of release 1.1
(LOOKUP_CONTEXTS = 11, the layout of run r40) and changes the testbench. The context count now stands in one
include file of the RTL, [rtl/ingress_edge_config.svh](rtl/ingress_edge_config.svh), which the testbench reads
too, and every testbench bound that follows the count is computed from it by the specification's formulas
(runs/r44_testbench_contexts.rst). At 11 contexts +test=flows asserts the 76 and 142 packets in flight that the
design reads, and the burst runs assert 549 and 398 beats; at 14 the testbench computes the constants of
release 1.0.

The whole sign-off run r46 on the layout of r40 ended **SIGNOFF PASS** with 28 checks and recorded its figures
in runs/signoff.csv. From a clean checkout of commit 1822ddf, `make signoff` (run r47) rebuilt the layout of
run r40 exactly and ended **SIGNOFF PASS**, and the project's own checks and the read-back of the views passed.
The release run `signoff run signoff/ingress_edge.toml --release` (r48) ended **SIGNOFF PASS**
(runs/r46_release.rst). The pending list [signoff/pending](signoff/pending) is empty.
The Murphi model of the flow-table pipeline now also checks count reads at the register port's own wait limit
of 8 slots, which release 1.1 listed as undecided (run r49, `murphi/run.sh --full`).

What is still open or weak:

- At 6 and 7 contexts, the low end of the accepted range, +test=burst fails on the mixed burst: its three
  1-beat headers in a row take every context while the staging buffer is still empty, so `link_ready` falls
  after 8 and 16 beats against bounds of 365 and 368 (run r44). The bound holds from 8 contexts and at 11. The
  failing run is kept, and the specification says so for a derivative at 6 or 7.
- Two mutants that the sign-off command draws survive, a flow SRAM enable stuck at 1 and a reset value in the
  flow pipeline. No test at the ports can catch them (runs/r44_testbench_contexts.rst, section The two
  survivors).
- The testbench takes several random draws among one call's arguments, which the simulator and sign-off's
  Verilator evaluate in opposite orders, so the two simulate slightly different packets and print slightly
  different mixed-run figures (922 against 915 link beats per 1000 cycles at 11). The verdicts agree.
- The netlist simulations ran at 11 contexts only, and the window proof at 3 and 11.
- The placed cell count is 54,642 against the estimate of about 47,000; the starting utilization decides the
  context count.
- The scan chains keep each clock leaf whole, so their wire (75,819 um) stays about twice that of chains
  stitched by position alone, and the shorter links between leaves take more hold cells (783).
- Of the 3,210 hold cells, 899 sit on input ports, whose hold is checked from a minimum external delay of 0, and
  1,165 on SRAM write data, twice as many as in 1.0, not traced pin by pin.
- Global routing ends without overflow at a reserve of 0.10 on M4 to M7, with little margin at the staging
  SRAMs' pin face; the flow stops if any overflow is left.
- Timing through an SRAM, power and IR drop rest on the SRAMs' typical-only views and are estimates.

## Targets and results

Figures come from the sign-off run r46 and the layout of run r40, unless the row names another run. The clean
rebuild r47 and the release run r48 gave the same figures (runs/r46_release.rst), and so did run r41 of release
1.1 wherever it measured them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 beat per cycle, 1 header per 2 cycles | 1000 beats and 500 headers per kcycle | bench +test=workload, r46 |
| Latency, header beat to first crossbar beat | at most 14 cycles | 12 (keep, push and pop) | bench +test=workload, r46 |
| Burst from empty, 3-beat and mixed packets | bounds of 549 and 398 beats at 11 contexts, asserted | 576 and 423 beats | bench +test=burst, r46 |
| In-flight count | exact, no wrap; 76 and 142 after the build-ups at 11 contexts | 76 and 142 read and asserted | bench +test=flows, r46 |
| Setup at SS, 0.63 V, 100 C, with OCV | met | +67.6 ps functional, +6.30 ns shift | r46 |
| Hold at SS and FF | met | +21.3 ps at SS, +10.0 ps at FF functional; +5.9 ps shift | r46 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in both modes' constraints, sdc check passed | r46 |
| Port budgets (link, phase strobe, crossbar, register port) | as specified | met; port register skew 15.2 ps | r46 |
| Insertion delay | 350 ps core, 420 ps divided | 302.9 ps, 292.7 ps, 284.2 ps (latest pin, slow corner) | make check-skew on r40 |
| Skew within each clock | 80 ps | 73.6 ps, 10.0 ps, 2.2 ps | make check-skew on r40 |
| Skew at clk_core to divided-clock register pairs | 80 ps | within -41.9 to 48.2 ps (slow), -19.6 to 20.9 ps (fast) | make check-skew on r40 |
| SLVT share of cells | at most 32% | 3.5% (1,891 cells) | make check-final-cells on r40 |
| Starting utilization | 56% | 56.35% in the frozen outline; 59.02% routed without fill | r30, r40 |
| Outline | 1.3:1, taller than wide; die at most 36,950 um2 | core 165.02 x 213.84 um, 1.296:1; die 36,944 um2 | r46 |
| Pin edges | link west, crossbar east, register port south, phase_zero beside clk_core | met | make check-floorplan on r40 |
| Signal routing | M1 to M7 | M2 to M7, no signal above M7, no global-route overflow, 0 router violations | r40, r46 |
| Static IR drop | 3% per rail | 1.39% (estimate, block pins on M9) | r46 |
| DRC and LVS | no class beyond a stock block's | passed | r46 |
| Placed cells | about 47,000 (estimate) | 54,642, of which 3,210 are hold cells | r46, r40 |
| Scan | 16 chains | 16 chains of 1,294 to 1,295 flops shift clean | make check-scan on r40 |
| Divided clock phase | rise with the root divider from every release | passed in RTL, synthesized and layout netlists | make check-phase on r40 |
| No unknown control output after reset | four-state run | passed in RTL, synthesized and layout netlists | make check-fourstate on r40 |
| Equivalence with the RTL | proved | all 20,705 registers, 1,076 outputs and 1,446 macro inputs proved | r46 |
| Coverage | 90% of lines and branches | 99.49% of lines, 99.51% of branches | r46 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r46 |
| Hand-off views | GDS, LEF, Liberty of both modes, netlist, SPEF, SDC | built and held to the layout | make views check-views on r40 |

Power in the workload run is 68.0 mW (estimate, r46).

## Releases

| Release | Commit | Sign-off | What it holds |
|---|---|---|---|
| 1.0 | 9e02366 | SIGNOFF PASS, clean rebuild r28 and release run r29 | 14 contexts, outline frozen at 56%, started at 60.56% after the review fixes |
| 1.1 | 59c1e70 (flow and RTL); records and notes after it | not signed off: SIGNOFF OPEN in the clean rebuild r42, SIGNOFF FAIL in the release run r43, on the locked testbench's constants of 14 contexts | 11 contexts, 56.35% starting utilization, shift-mode timing models, complete RTL proof |
| 1.2 | 1822ddf (RTL, testbench and flow); records and notes after it | SIGNOFF PASS, sign-off run r46, clean rebuild r47 and release run r48 | the layout of 1.1, unchanged, and a testbench that takes the context count from the build |

To rebuild an earlier release, check out its commit into a new folder, link its `build/` to an empty folder,
and run `make signoff` there (see Building). Every stage and view is made from the committed files of that
commit, and its runs/signoff.csv holds the figures that its sign-off run recorded.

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
| `make power-breakdown POWER_RUN=<sign-off run folder>` | `final/reports/power_breakdown.txt`, the workload run's power by group and kind, against the sign-off figure |
| `make proof` | the proof that the lookup window never overflows |
| `make bench-contexts CONTEXTS="6 14 16"` | the whole testbench on the RTL at other context counts, in `checks/contexts/`; not in CI |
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
SymbiYosys with Yices, the Murphi models the rumur package, and `make bench-contexts` Tcl's tcllib, for
its JSON reader. Runs and their figures are in [runs/](runs/).
