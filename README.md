# Cisticola-FE ingress edge

The ingress edge takes 512-bit packet beats from one x16 port's link layer, looks up or pops the source route,
picks one of two paths by crossbar credit, rewrites the header and hands each packet to the switch crossbar at
double width and half rate. It is built flat in ASAP7 at 1.0625 GHz (clk_core), with clk_div2 and clk_div4
gated from clk_core inside the block and aligned to the switch's root divider by the `phase_zero` strobe, ten
SRAM macros and LOOKUP_CONTEXTS = 11. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), and what the switch top needs in
[doc/integration.rst](doc/integration.rst).

![Routed layout](runs/layout_final.png)

The picture shows the routed block of run r54: the lookup window fills the west and north, the six table SRAMs
stand in the south-west corner, the staging column runs along the east edge with the crossbar register in the
channel beside it, and the register port sits south of the centre.

## Status

Release 1.3 is signed off. The whole sign-off run r54 (figures recorded in runs/signoff.csv), the clean
`make signoff` r55 of commit 1b778f5 and the release run r56 all ended **SIGNOFF PASS**, and the project's own
checks and the read-back of the views passed (runs/r50_release13.rst). It takes back
the hold cells and power that closure spent in release 1.2, in the frozen outline and with the same
constraints, limits and testbench. The power breakdown of the workload run showed 28.6 of its 50.0 mW
annotated on the SRAMs' clock pins, which the macro views charge on every edge whether the SRAM is
accessed or not, so each SRAM wrapper now gates its macro's clock with the macro's enable (the one RTL
change, read by a reviewer who had no part in it). The hold-cell trace showed that the router's hold repair
padded every end that met its margin narrowly, which made nearly all of release 1.2's 3,210 hold cells. The
layout now repairs only the ends that miss a margin of 10 ps, hangs each SRAM's clock gate on the register
tree at an aim set by macro, leads the link port registers, stitches the scan chains by the clock tree that
the flops share, recovers power on cells with setup slack before routing, and keeps the pins of release 1.2
from a frozen list (the LEF equals release 1.2's). Against release 1.2: 1,234 hold cells (3,210), 49.6 mW
(68.0, estimate), 71,173 um of chain wire (75,819), 52,040 placed cells (54,642), clk_core skew 59.5 ps
(73.6). The pending list [signoff/pending](signoff/pending) is empty.

What is still open or weak:

- Hold at the fast corner is +5.1 ps in both modes, just over the +5 ps that the top is to keep. The flow times
  shift-mode hold with the functional constraints and `scan_en` held at 1, while the shift constraints put
  every input on clk_core, so a port path that the flow does not see read +3.6 ps in run r52.
- The input ports keep 748 hold cells (899 in release 1.2): they need about 40 ps from a minimum external
  delay of 0, and the margin of 10 ps that sign-off's +5 ps needed adds 8 ps at every port endpoint.
- Power recovery on cells with setup slack and the threshold swaps saved about 0.1 mW, since standard-cell
  leakage at the typical corner is 0.04 mW. Nearly all of the saving is the SRAM clock gates.
- At 6 and 7 contexts, the low end of the accepted range, +test=burst fails on the mixed burst (run r44).
  The bound holds from 8 contexts and at 11, and the specification says so for a derivative.
- Two mutants survive: a flow SRAM enable stuck at 1, which now also holds its clock gate open, and a reset
  value in the flow pipeline. No test at the ports can catch them (runs/r44_testbench_contexts.rst).
- The testbench's random draws among one call's arguments run in opposite orders in the simulator and in
  sign-off's Verilator, so the mixed-run figures differ slightly (922 against 915). The verdicts agree.
- The netlist simulations ran at 11 contexts only, and the window proof at 3 and 11.
- The placed cell count is 52,040 against the estimate of about 47,000.
- The project's skew check does not pair the clk_div2 paths into the staging SRAMs' clock-gate enables
  (*Design review*, row G4). Timing checks them.
- Global routing keeps little margin at the staging SRAMs' pin face. Incremental routes after repair left one
  gcell edge there one track over, so the global-route and recovery stages then route every net again.
- Timing through an SRAM, power and IR drop rest on the SRAMs' typical-only views and are estimates.

## Targets and results

Figures come from the sign-off run r54 and its layout (commit 64d6a9e), unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 beat per cycle, 1 header per 2 cycles | 1000 beats and 500 headers per kcycle | bench +test=workload, r54 |
| Latency, header beat to first crossbar beat | at most 14 cycles | 12 (keep, push and pop) | bench +test=workload, r54 |
| Burst from empty, 3-beat and mixed packets | bounds of 549 and 398 beats at 11 contexts, asserted | 576 and 423 beats | bench +test=burst, r54 |
| In-flight count | exact, no wrap; 76 and 142 after the build-ups at 11 contexts | 76 and 142 read and asserted | bench +test=flows, r54 |
| Setup at SS, 0.63 V, 100 C, with OCV | met | +54.4 ps clk_core, +91.0 ps clk_div2, +350.2 ps clk_div4; +6.43 ns shift | r54 |
| Hold at SS and FF | met | +23.9 ps at SS, +5.1 ps at FF functional; +23.9 ps and +5.1 ps shift | r54 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in both modes' constraints, sdc check passed | r54 |
| Port budgets (link, phase strobe, crossbar, register port) | as specified | met; port register skew 39.5 ps (limit 47.1) | r54 |
| Insertion delay | 350 ps core, 420 ps divided | 294.7 ps, 284.0 ps, 281.0 ps (latest pin, slow corner) | make check-skew on r54's layout |
| Skew within each clock | 80 ps | 59.5 ps, 12.7 ps, 0.9 ps | make check-skew on r54's layout |
| Skew at clk_core to divided-clock register pairs | 80 ps | within -41.6 to 47.2 ps (slow) | make check-skew on r54's layout |
| Register clock slew | 60 ps at TT (sign-off's limit) | 56.8 ps | r54 |
| SLVT share of cells | at most 32% | 0.7% (340 cells) | make check-final-cells on r54's layout |
| Starting utilization | 56% | 56.36% in the frozen outline; 58.43% routed without fill | r54's layout |
| Outline | 1.3:1, taller than wide; die at most 36,950 um2 | core 165.02 x 213.84 um, 1.296:1; die 36,944 um2 | r54 |
| Pin edges | link west, crossbar east, register port south, phase_zero beside clk_core | met; every pin where release 1.2 put it | make check-floorplan, check-views |
| Signal routing | M1 to M7 | M2 to M7, no signal above M7, no global-route overflow, 0 router violations | r54 |
| Static IR drop | 3% per rail | 0.76% (estimate, block pins on M9) | r54 |
| DRC and LVS | no class beyond a stock block's | passed | r54 |
| Placed cells | about 47,000 (estimate) | 52,040, of which 1,234 are hold cells | r54's layout |
| Hold cells (release 1.3) | at most 2,300; 600 on SRAM write data, 460 on scan links | 1,234; 396 on SRAM write data, 46 on scan links | make hold-report on r54's layout |
| Power in the workload run (release 1.3) | at most 66.0 mW (estimate) | 49.6 mW (68.0 in release 1.2) | r54 |
| Scan | 16 chains | 16 chains of 1,294 to 1,295 flops shift clean, 71,173 um of chain wire | make check-scan on r54's layout |
| Divided clock phase | rise with the root divider from every release | passed in RTL, synthesized and layout netlists | make check-phase on r54's layout |
| No unknown control output after reset | four-state run | passed in RTL, synthesized and layout netlists | make check-fourstate on r54's layout |
| Equivalence with the RTL | proved | all 20,715 registers, 1,076 outputs and 1,446 macro inputs proved | r54 |
| Coverage | 90% of lines and branches | 99.49% of lines, 99.51% of branches | r54 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | r54 |
| Hand-off views | GDS, LEF, Liberty of both modes, netlist, SPEF, SDC | built and held to the layout | make views check-views on r54's layout |

## Releases

| Release | Commit | Sign-off | What it holds |
|---|---|---|---|
| 1.0 | 9e02366 | SIGNOFF PASS, clean rebuild r28 and release run r29 | 14 contexts, outline frozen at 56%, started at 60.56% after the review fixes |
| 1.1 | 59c1e70 (flow and RTL); records and notes after it | not signed off: SIGNOFF OPEN in the clean rebuild r42, SIGNOFF FAIL in the release run r43, on the locked testbench's constants of 14 contexts | 11 contexts, 56.35% starting utilization, shift-mode timing models, complete RTL proof |
| 1.2 | 1822ddf (RTL, testbench and flow); records and notes after it | SIGNOFF PASS, sign-off run r46, clean rebuild r47 and release run r48 | the layout of 1.1, unchanged, and a testbench that takes the context count from the build |
| 1.3 | 1b778f5 (RTL, flow and the record of r54); records and notes after it | SIGNOFF PASS, sign-off run r54, clean rebuild r55 and release run r56 | SRAM clock gates, hold repair of missed ends only, power recovery, pins frozen at 1.2's; 1,234 hold cells and 49.6 mW |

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
| `make global-route`, `make recover` | global routing with repair, then power recovery on cells with setup slack |
| `make route`, `make eco` | detailed routing and the scripted ECO on the routed database |
| `make final` | `final/`, the final DEF, netlist and GDS |
| `make views` | `views/`, the hand-off views |
| `make equivalence` | equivalence of the placed netlist with the RTL, proved in two chained steps |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |
| `make check-own` | the project's own checks: clock skew, scan shift, four-state, phase, SLVT share, floorplan |
| `make hold-report` | the hold cells of a stage by endpoint class |
| `make hold-trace` | the causes of a stage's hold cells, timed before and after a repeated repair |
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
