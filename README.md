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

Release 1.1 brings the starting utilization in the frozen outline back to the specification's 56% by setting
LOOKUP_CONTEXTS to 11 (runs/r30_lookup_contexts.rst), shortens the scan chains, cuts the hold cells on the input
ports, routes without global-route overflow (runs/r33_layout.rst), completes the proof of the final netlist
against the RTL and adds timing models of the shift mode to the hand-off views. Release 1.0 (commit 9e02366) is
signed off; release 1.1 is not (see Releases below).

From a clean checkout of commit 59c1e70, `make signoff` (run r42) rebuilt the layout of run r40 exactly, and its
whole sign-off run ended **SIGNOFF OPEN**: 25 checks passed, the record among them, and four are open, all on
[signoff/pending](signoff/pending) for one cause. The project's own checks and the read-back of the views passed.
The release run `signoff run signoff/ingress_edge.toml --release` (r43) allows no open item and ended **SIGNOFF
FAIL** on those four (runs/r41_release.rst). The locked testbench holds its own context count of 14, and its run
+test=flows asserts 79 and 145 packets in flight after two count build-ups, where the design at 11 contexts reads
the 76 and 142 that the specification derives. That run fails on the RTL and on both netlists (bench, gatesim),
and the coverage and mutant checks, which need every run to pass, stop on it.

What is still open or weak:

- The four open sign-off items above. A run of the mutant check with +test=flows left out (r32, not a sign-off
  figure) caught 26 of 30 and 17 of 20; at 14 contexts the whole testbench catches 29 of 30 and 19 of 20.
- The testbench's burst runs assert the bounds of 14 contexts (573 and 413 beats), above those that the design
  guarantees at 11 (549 and 398). The design met them with 3 and 10 beats to spare (576 and 423).
- The placed cell count is 54,642 against the estimate of about 47,000; the starting utilization decides the
  context count.
- Two mutants that the sign-off command draws are argued unobservable at the ports and stay survivors: a
  flow SRAM enable stuck at 1 and a reset value in the flow pipeline (see the specification, section Model
  checking).
- The Murphi run of the flow-table pipeline with count reads at the register port's own wait limit of 8 was
  stopped undecided at five minutes; the model checks count reads at a wait limit of 2.
- The scan chains keep each clock leaf whole, so their wire (75,819 um) stays about twice that of chains
  stitched by position alone, and the shorter links between leaves take more hold cells (783).
- Of the 3,210 hold cells, 899 sit on input ports, whose hold is checked from a minimum external delay of 0, and
  1,165 on SRAM write data, twice as many as in 1.0, not traced pin by pin.
- Global routing ends without overflow at a reserve of 0.10 on M4 to M7, with little margin at the staging
  SRAMs' pin face; the flow stops if any overflow is left.
- Timing through an SRAM, power and IR drop rest on the SRAMs' typical-only views and are estimates.

## Targets and results

Figures come from the sign-off run r41 and the layout of run r40, unless the row names another run. The clean
rebuild r42 and the release run r43 gave the same figures (runs/r41_release.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 beat per cycle, 1 header per 2 cycles | 1000 beats and 500 headers per kcycle | bench +test=workload, r41 |
| Latency, header beat to first crossbar beat | at most 14 cycles | 12 (keep, push and pop) | bench +test=workload, r41 |
| Burst from empty, 3-beat and mixed packets | bounds of 549 and 398 beats at 11 contexts | 576 and 423 beats | bench +test=burst, r41 |
| In-flight count | exact, no wrap; 76 and 142 after the build-ups at 11 contexts | 76 and 142 read; the testbench asserts 79 and 145 | bench +test=flows, r41 (open) |
| Setup at SS, 0.63 V, 100 C, with OCV | met | +67.6 ps functional, +6.30 ns shift | r41 |
| Hold at SS and FF | met | +21.3 ps at SS, +10.0 ps at FF functional; +5.9 ps shift | r41 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in both modes' constraints, sdc check passed | r41 |
| Port budgets (link, phase strobe, crossbar, register port) | as specified | met; port register skew 15.2 ps | r41 |
| Insertion delay | 350 ps core, 420 ps divided | 302.9 ps, 292.7 ps, 284.2 ps (latest pin, slow corner) | make check-skew on r40 |
| Skew within each clock | 80 ps | 73.6 ps, 10.0 ps, 2.2 ps | make check-skew on r40 |
| Skew at clk_core to divided-clock register pairs | 80 ps | within -41.9 to 48.2 ps (slow), -19.6 to 20.9 ps (fast) | make check-skew on r40 |
| SLVT share of cells | at most 32% | 3.5% (1,891 cells) | make check-final-cells on r40 |
| Starting utilization | 56% | 56.35% in the frozen outline; 59.02% routed without fill | r30, r40 |
| Outline | 1.3:1, taller than wide; die at most 36,950 um2 | core 165.02 x 213.84 um, 1.296:1; die 36,944 um2 | r41 |
| Pin edges | link west, crossbar east, register port south, phase_zero beside clk_core | met | make check-floorplan on r40 |
| Signal routing | M1 to M7 | M2 to M7, no signal above M7, no global-route overflow, 0 router violations | r40, r41 |
| Static IR drop | 3% per rail | 1.39% (estimate, block pins on M9) | r41 |
| DRC and LVS | no class beyond a stock block's | passed | r41 |
| Placed cells | about 47,000 (estimate) | 54,642, of which 3,210 are hold cells | r41, r40 |
| Scan | 16 chains | 16 chains of 1,294 to 1,295 flops shift clean | make check-scan on r40 |
| Divided clock phase | rise with the root divider from every release | passed in RTL, synthesized and layout netlists | make check-phase on r40 |
| No unknown control output after reset | four-state run | passed in RTL, synthesized and layout netlists | make check-fourstate on r40 |
| Equivalence with the RTL | proved | all 20,705 registers, 1,076 outputs and 1,446 macro inputs proved | r41 |
| Coverage | 90% of lines and branches | not measured: the check stops on +test=flows (open) | r41 |
| Mutants | 26 of 30, 14 of 20 | not measured: the check stops on +test=flows (open); 26 of 30 and 17 of 20 without that run | r41, r32 |
| Hand-off views | GDS, LEF, Liberty of both modes, netlist, SPEF, SDC | built and held to the layout | make views check-views on r40 |

Power in the workload run is 68.0 mW (estimate, r41).

## Releases

| Release | Commit | Sign-off | What it holds |
|---|---|---|---|
| 1.0 | 9e02366 | SIGNOFF PASS, clean rebuild r28 and release run r29 | 14 contexts, outline frozen at 56%, started at 60.56% after the review fixes |
| 1.1 | 59c1e70 (flow and RTL); records and notes after it | not signed off: SIGNOFF OPEN in the clean rebuild r42, SIGNOFF FAIL in the release run r43, on the locked testbench's constants of 14 contexts | 11 contexts, 56.35% starting utilization, shift-mode timing models, complete RTL proof |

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
