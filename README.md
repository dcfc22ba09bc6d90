# Cisticola-FE ingress edge

The ingress edge takes 512-bit packet beats from one x16 port's link layer, looks up or pops the source route,
picks one of two paths by crossbar credit, rewrites the header and hands each packet to the switch crossbar at
double width and half rate. It is built flat in ASAP7 at 1.0625 GHz (clk_core), with clk_div2 and clk_div4
gated from clk_core inside the block and aligned to the switch's root divider by the `phase_zero` strobe, ten
SRAM macros and LOOKUP_CONTEXTS = 11. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), and what the switch top needs in
[doc/integration.rst](doc/integration.rst).

The current release, 1.5, is a new implementation in the frozen outline, with the pins and the abstract of
release 1.4. Its source carries ECO 1 (on a tie of crossbar credit a new flow takes the path that bit 0 of its
flow ID gives), which release 1.4 made as a late change on release 1.3's routed database. Release 1.5 moves each
SRAM clock gate to its SRAM's clock pin, so that the staging SRAM gates stand within 80 ps of the clk_div2 flops
that launch their enables, and its flow repairs shift-mode hold with the shift constraints.

![Routed layout](runs/layout_final.png)

The picture shows the routed block of release 1.5 (the layout of run r68): the lookup window fills the west and
north, the six table SRAMs stand in the south-west corner, the staging column runs along the east edge with the
crossbar register in the channel beside it, and the register port sits south of the centre.

## Status

Release 1.5 is signed off. The clean `make signoff` r68 of commit 3efbadd, on a fresh clone, rebuilt the layout
to GDS, and the sign-off command's verdict was **SIGNOFF PASS**. Every own check passed and failed on its bad
inputs as it should, the views check and the patch script's checks passed, and `make signoff` exited 0 (38 min).
The release run r69 (`signoff run signoff/ingress_edge.toml --release`) on that build also ended SIGNOFF PASS.
Nothing stands in [signoff/pending](signoff/pending).

The staging SRAM clock gates were diagnosed and fixed at their cause (runs/r62_gate_skew.rst). Each gate stood
beside a tree node, up to 148 um from its SRAM, and a buffer with the whole wire to the SRAM sat behind it, so its
clock pin ran 104 to 156 ps ahead of the enable's clk_div2 launches at SS. Each gate now stands at its SRAM's
clock pin and drives it directly (ICGx8DC), and the buffer that drives the long wire feeds the gate. The 516 gate
pairs read -37.9 to -25.8 ps at SS and -24.0 to -14.6 ps at FF.

What is still open or weak:

- clk_core's skew with the SRAM pins included is 75.8 ps at SS, 4.2 ps inside the 80 ps limit (59.5 ps in
  release 1.4). The link port registers lead on purpose, and the staging SRAMs now come 18 to 31 ps after the
  registers' mean, since their gates must stay near the clk_div2 launches.
- Global routing at the staging pin face fits only after a full route, with 0.05 in reserve on M4 to M7; the
  gaps between the staging SRAMs are the tightest gcells.
- The flow's own port timing differs from sign-off's by the choice of the reference register of the port budgets.
  The ECO stage reads the constraints again on the extracted wires for that reason (r67).
- Static IR drop rose to 1.52% (0.76% in release 1.4), at a clock tree buffer in the staging pin face's strip.
- Hold cells fell by 16% to 1,042 and workload power rose by 0.6% to 49.9 mW, against release 1.4. The staging
  write data take more hold cells and the input ports fewer (runs/r62_gate_skew.rst).
- The flow's stages that time both modes warn that commands naming no scene take the first one (STA-1556).
  Which commands of the constraints these are was not traced.
- The testbench checks only the ties that it can show to be ties (54 of the 198 two-path packets of the workload
  run) and allows either path for the others, within a 6-cycle window that was measured, not specified.
- Neither the flow nor sign-off checks antennas, because the kit's technology LEF has no antenna rules.
- At 6 and 7 contexts, the low end of the accepted range, +test=burst fails on the mixed burst (run r44; again
  at 6 contexts on the folded source).
- Two mutants survive: a flow SRAM enable stuck at 1 and a reset value in the flow pipeline. No test at the
  ports can catch them (runs/r44_testbench_contexts.rst).
- The testbench's random draws run in opposite orders in the simulator and in sign-off's Verilator, so the
  figures of the mixed runs and of the workload's path counts differ between the two. The verdicts agree.
- The netlist simulations ran at 11 contexts only, and the window proof at 3 and 11.
- The placed cell count is 52,007 against the estimate of about 47,000.
- Timing through an SRAM, power and IR drop rest on the SRAMs' typical-only views and are estimates.

## Targets and results

Figures come from the clean rebuild r68 of release 1.5 (commit 3efbadd) and its layout, unless the row names
another run. Release 1.4's figures are in runs/r57_eco1.rst, and the two are compared in runs/r62_gate_skew.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 beat per cycle, 1 header per 2 cycles | 1000 beats and 500 headers per kcycle | bench +test=workload, r68 |
| Latency, header beat to first crossbar beat | at most 14 cycles | 12 (keep, push and pop) | bench +test=workload, r68 |
| Burst from empty, 3-beat and mixed packets | bounds of 549 and 398 beats at 11 contexts, asserted | 576 and 423 beats | bench +test=burst, r68 |
| In-flight count | exact, no wrap; 76 and 142 after the build-ups at 11 contexts | 76 and 142 read and asserted | bench +test=flows, r68 |
| Path on a credit tie | path of flow ID bit 0; the last path while in flight | asserted in 58 directed ties; workload split 102 and 96; six planted tie faults caught | bench +test=flows, +test=workload, r68 (faults) |
| Setup at SS, 0.63 V, 100 C, with OCV | met; at least +25 ps | +58.7 ps clk_core, +59.1 ps clk_div2, +342.8 ps clk_div4; +6.25 ns shift | r68 |
| Hold at SS and FF | met; at least +5 ps in both modes | +29.1 ps (functional) and +27.6 ps (shift) at SS, +7.6 ps at FF in both modes | r68 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in both modes' constraints, sdc check passed | r68 |
| Port budgets (link, phase strobe, crossbar, register port) | as specified | met; port register skew 43.6 ps (limit 47.1) | r68 |
| Insertion delay | 350 ps core, 420 ps divided | 304.3 ps, 285.2 ps, 290.6 ps (latest pin, slow corner) | make check-skew on r68's layout |
| Skew within each clock | 80 ps | 75.8 ps (SRAM pins included; 69.8 ps for the registers), 7.8 ps, 1.0 ps | make check-skew on r68's layout |
| Skew at clk_core to divided-clock register pairs | 80 ps | within -26.9 to 24.4 ps (slow), -13.7 to 13.9 ps (fast) | make check-skew on r68's layout |
| Skew at the clock gates of cross-ratio paths | 80 ps, as at register pairs | 516 pairs at the four staging SRAM gates, -37.9 to -25.8 ps (slow), -24.0 to -14.6 ps (fast); -156.1 to -104.1 ps in release 1.4 | make check-skew on r68's layout |
| Register clock slew | 60 ps at TT (sign-off's limit) | 53.2 ps | r68 |
| SLVT share of cells | at most 32% | 0.7% (390 cells) | make check-own on r68's layout |
| Starting utilization | 56% | 56.36% in the frozen outline; 58.46% routed without fill | r68's layout |
| Outline | 1.3:1, taller than wide; die at most 36,950 um2 | core 165.02 x 213.84 um, 1.296:1; die 36,944 um2 | r68 |
| Pin edges | link west, crossbar east, register port south, phase_zero beside clk_core | met; every pin where release 1.2 put it; LEF equal to release 1.4's | make check-floorplan, make check-views on r68's layout |
| Signal routing | M1 to M7 | M2 to M7, no signal above M7, 0 router violations | r68 |
| Static IR drop | 3% per rail | 1.52% (estimate, block pins on M9) | r68 |
| DRC and LVS | no class beyond a stock block's | passed | r68 |
| Placed cells | about 47,000 (estimate) | 52,007, of which 1,042 are hold cells | r68's layout |
| Hold cells | at most 2,300; 600 on SRAM write data, 460 on scan links | 1,042; 497 on SRAM write data, 39 on scan links, 426 at input ports | make hold-report on r68's layout |
| Power in the workload run | at most 66.0 mW (estimate) | 49.9 mW | r68 |
| Scan | 16 chains | 16 chains of 1,294 to 1,295 flops shift clean | make check-own on r68's layout |
| Divided clock phase | rise with the root divider from every release | passed in RTL, synthesized and layout netlists | make check-own on r68's layout |
| No unknown control output after reset | four-state run | passed in RTL, synthesized and layout netlists | make check-own on r68's layout |
| Equivalence | proved | final netlist equal to the synthesized netlist and to the RTL: all 20,715 registers, 1,076 outputs and 1,446 macro inputs | r68 (equiv, rtl) |
| Coverage | 90% of lines and branches | 99.49% of lines, 99.51% of branches | r68 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | r68 (mutants) |
| Hand-off views | GDS, LEF, Liberty of both modes, netlist, SPEF, SDC | built and held to the layout | make views check-views in r68 |

## Releases

| Release | Commit | Rebuilt by | Sign-off | What it holds |
|---|---|---|---|---|
| 1.0 | 9e02366 | `make signoff` | SIGNOFF PASS, clean rebuild r28 and release run r29 | 14 contexts, outline frozen at 56%, started at 60.56% after the review fixes |
| 1.1 | 59c1e70 (flow and RTL); records and notes after it | `make signoff` | not signed off: SIGNOFF OPEN in the clean rebuild r42, SIGNOFF FAIL in the release run r43, on the locked testbench's constants of 14 contexts | 11 contexts, 56.35% starting utilization, shift-mode timing models, complete RTL proof |
| 1.2 | 1822ddf (RTL, testbench and flow); records and notes after it | `make signoff` | SIGNOFF PASS, sign-off run r46, clean rebuild r47 and release run r48 | the layout of 1.1, unchanged, and a testbench that takes the context count from the build |
| 1.3 | 1b778f5 (RTL, flow and the record of r54); records and notes after it | `make final`, then `make signoff` | not signed off: SIGNOFF PASS from the sign-off command in sign-off run r54, clean rebuild r55 and release run r56, but the own skew check fails at the staging SRAM clock gates (checked since ECO 1, r60) | SRAM clock gates, hold repair of missed ends only, power recovery, pins frozen at 1.2's; 1,234 hold cells and 49.6 mW |
| 1.4 | 301174e (patches, ECO stage and the record of r59); records and notes after it | `make eco1-final` (release 1.3's layout, then the ECO on it), then `make eco1-signoff`; `make signoff` runs both releases | not signed off: SIGNOFF PASS from the sign-off command in sign-off run r59, clean rebuild r60 and release run r61 of ECO 1, but the own skew check fails at the staging SRAM clock gates | ECO 1 on release 1.3's routed database: a credit tie takes the path of flow ID bit 0; 34 cells added |
| 1.5 | 3efbadd (RTL with ECO 1's rule, clock tree, flow and the record of r67); records and notes after it | `make final`, then `make signoff` | SIGNOFF PASS, sign-off run r67, clean rebuild r68 with every own check passing, and release run r69 | a new implementation in release 1.4's outline, pins and abstract: SRAM clock gates at their SRAMs' clock pins, shift hold repaired by the shift constraints; 1,042 hold cells |

To rebuild a release, check out its commit into a new folder, link its `build/` to an empty folder, and run the
command of its row there (see Building). Every stage and view is made from the committed files of that commit,
and its runs/signoff.csv holds the figures that its sign-off run recorded. Release 1.4 was the last to use the
late-change stage and its patch script.

## Hand-off views

`make views` builds the views from the final database into `build/ingress_edge/views/`: the merged GDS, the LEF
abstract, Liberty timing models at the slow and the fast corner (each written with that corner alone and without
the port drivers), the routed netlist with and without physical cells, the SPEF (the kit's extraction rules have
one model, which serves both corners) and standalone constraints. One layout serves both speed grades, so the
models and constraints come in three modes: functional at 1.0625 GHz, functional at 1.25 GHz, and scan shift,
which serves both grades. `make check-views` holds the abstract to the final DEF and sample port arcs of each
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
| `make sram-clocks` | `checks/sram_clocks_slow.txt` and `_fast.txt` under `build/`: each SRAM clock gate's arrivals, place, feed and launches, and the slacks at each SRAM |
| `make tie-path` | the worst setup path through the credit compare, at the slow corner |
| `make power-breakdown POWER_RUN=<sign-off run folder>` | `final/reports/power_breakdown.txt`, the workload run's power by group and kind, against the sign-off figure |
| `make proof` | the proof that the lookup window never overflows |
| `make bench-contexts CONTEXTS="6 14 16"` | the whole testbench on the RTL at other context counts, in `checks/contexts/`; not in CI |
| `make model` | the Murphi models of the flow-table pipeline and the packet messages |
| `make check-eco-patch` | `build/eco_patch/`: the ECO patch script on its small case in `tests/cases/`, by a copy of the new logic and by a kept net joined with one gate |
| `make check-eco-patch-bad` | the same case with a damaged patch, on which the script's self-check must fail |
| `make signoff` | the whole flow to GDS, the sign-off command, the project's own checks, the views and the patch script's checks |

The functional ECO stage ([flow/functional_eco.tcl](flow/functional_eco.tcl)) and its patch script
([scripts/eco_patch.py](scripts/eco_patch.py)) make a late change on a routed database. They were last used by
release 1.4, whose commit holds the make include and the patches that ran them. A new late change keeps its patches
and its own make include in `eco/`. [flow/functional_eco.mk](flow/functional_eco.mk) holds the patch script to a
small case of its own in every CI run.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on lock, design, testbench,
coverage and mutants, the flow through global placement, the equivalence check, the early checks, the floorplan
check, the window proof and the patch script's checks, and fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply.

## Tools

The sign-off command `signoff` must be installed; it judges the design and is configured in
[signoff/ingress_edge.toml](signoff/ingress_edge.toml). The ECO patch script needs Python 3. Synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst). The proof needs SymbiYosys with Yices, the Murphi models the rumur package,
and `make bench-contexts` Tcl's tcllib, for its JSON reader. Runs and their figures are in [runs/](runs/).
