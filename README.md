# Cisticola-FE ingress edge

The ingress edge takes 512-bit packet beats from one x16 port's link layer, looks up or pops the source route,
picks one of two paths by crossbar credit, rewrites the header and hands each packet to the switch crossbar at
double width and half rate. It is built flat in ASAP7 at 1.0625 GHz (clk_core), with clk_div2 and clk_div4
gated from clk_core inside the block and aligned to the switch's root divider by the `phase_zero` strobe, ten
SRAM macros and LOOKUP_CONTEXTS = 11. The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), and what the switch top needs in
[doc/integration.rst](doc/integration.rst).

The current release, 1.4, is ECO 1: on a tie of crossbar credit a new flow takes the path that bit 0 of its flow
ID gives, where release 1.3 took path 0. It was made as a late change of the hardened block, on the routed
database of release 1.3, which the flow still rebuilds byte for byte. The patches of the RTL, the reference
model and the testbench are in [eco/eco1/](eco/eco1), and the ECO's stage is
[flow/functional_eco.tcl](flow/functional_eco.tcl).

![Routed layout](runs/layout_eco1.png)

The picture shows the routed block of release 1.4 (the layout of runs r58 and r59): the lookup window fills the
west and north, the six table SRAMs stand in the south-west corner, the staging column runs along the east edge
with the crossbar register in the channel beside it, and the register port sits south of the centre. The ECO's
34 cells sit beside the path selection logic and are too few to show.

## Status

Neither release 1.3 nor release 1.4 is signed off. The sign-off command's verdict was **SIGNOFF PASS** on both:
for release 1.4, the whole sign-off run r59 of the ECO's configuration
[signoff/ingress_edge_eco1.toml](signoff/ingress_edge_eco1.toml) (figures recorded in runs/signoff.csv), the
clean `make signoff` r60 for both configurations, release 1.3's and the ECO's, and the release run r61 of the
ECO (runs/r57_eco1.rst). But one of the project's own checks fails on both layouts, so `make signoff` exits
non-zero, and a release is signed off only when the sign-off command passes and every own check passes. The
failing check is the clock skew check (`make check-skew`), listed in [signoff/pending](signoff/pending): it
pairs the clk_div2 launch flops with the clock gates that their cross-ratio paths end at, and the four staging
SRAM gates read -156.1 to -104.1 ps at the slow corner against the 80 ps of the register pairs. The gates hang
high on the clk_core tree, which an ECO keeps frozen; timing of those paths meets with 187.8 ps of setup slack.
Release 1.5, a new implementation, is to fix that skew.

The ECO was computed by the project's patch script against the routed netlist. It found the 58 registers whose
next state changes (the decision registers behind the selected path), and joined the tie term, which the
patched RTL keeps as a net of its own, to release 1.3's choice by one gate. The ECO added 34 cells (33 of the
patch and one hold cell), removed, resized and moved none, and rerouted 78 nets. Setup at SS is +30.8 ps on
clk_core, against +54.4 ps in release 1.3, on the path from the route read through the new equality compare,
and hold is +5.3 ps at FF in both modes. A first patch, which copied the new netlist's whole compare behind
the old one, missed setup by 16.9 ps (r57). The final netlist is proved equal to the resynthesized patched RTL
and to the patched RTL by sign-off's equivalence checks.

What is still open or weak:

- The skew check's clock-gate pairs miss 80 ps in both releases, as above.
- Setup at SS on clk_core fell from +54.4 to +30.8 ps, 5.8 ps over the +25 ps floor of the ECO. The worst path
  now runs through the tie term's equality tree, which the patch copied from synthesis as it was built.
- No drawn mutant landed on the tie logic, so the six planted tie faults of tests/cases/eco1_tie_*.sed run as
  sign-off faults instead, and each fails the testbench. The testbench holds only the ties that it can show
  to be ties (54 of the 198 two-path packets of the workload run); it allows either path for the others. The
  window in which it counts a tie as certain rests on a 6-cycle minimum from decision to crossbar beat that
  was measured, not specified.
- The patch script matches nets by simulation signatures, which prove nothing by themselves. The proofs are
  sign-off's equivalence checks on the final netlist.
- The ECO's hold repair also padded one end of release 1.3 that had 9.87 ps, under the 10 ps aim.
- Neither the stage nor sign-off checks antennas, because the kit's technology LEF has no antenna rules. The
  stage's second routing after a pin without access point has never run.
- Hold at the fast corner is +5.3 ps in both modes, just over the +5 ps that the top is to keep. The ECO times
  the shift mode by its own constraints; release 1.3's flow still times shift hold with the functional
  constraints and `scan_en` held at 1.
- The input ports keep 748 hold cells, and power recovery saved about 0.1 mW (release 1.3).
- At 6 and 7 contexts, the low end of the accepted range, +test=burst fails on the mixed burst (run r44).
- Two mutants survive: a flow SRAM enable stuck at 1 and a reset value in the flow pipeline. No test at the
  ports can catch them (runs/r44_testbench_contexts.rst).
- The testbench's random draws run in opposite orders in the simulator and in sign-off's Verilator, so the
  figures of the mixed runs and of the workload's path counts differ between the two. The verdicts agree.
- The netlist simulations ran at 11 contexts only, and the window proof at 3 and 11.
- The placed cell count is 52,074 against the estimate of about 47,000.
- Global routing keeps little margin at the staging SRAMs' pin face.
- Timing through an SRAM, power and IR drop rest on the SRAMs' typical-only views and are estimates.

## Targets and results

Figures come from the sign-off run r59 of release 1.4 (ECO 1, commit 301174e) and its layout, unless the row names
another run. Release 1.3's figures are in runs/r50_release13.rst, and the two are compared in runs/r57_eco1.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 beat per cycle, 1 header per 2 cycles | 1000 beats and 500 headers per kcycle | bench +test=workload, r59 |
| Latency, header beat to first crossbar beat | at most 14 cycles | 12 (keep, push and pop) | bench +test=workload, r59 |
| Burst from empty, 3-beat and mixed packets | bounds of 549 and 398 beats at 11 contexts, asserted | 576 and 423 beats | bench +test=burst, r59 |
| In-flight count | exact, no wrap; 76 and 142 after the build-ups at 11 contexts | 76 and 142 read and asserted | bench +test=flows, r59 |
| Path on a credit tie (ECO 1) | path of flow ID bit 0; the last path while in flight | asserted in 58 directed ties; workload split 102 and 96 (163 and 35 in release 1.3) | bench +test=flows, +test=workload, r59 |
| Setup at SS, 0.63 V, 100 C, with OCV | met; at least +25 ps after the ECO | +30.8 ps clk_core, +90.2 ps clk_div2, +350.2 ps clk_div4; +6.28 ns shift | r59 |
| Hold at SS and FF | met; at least +5 ps after the ECO | +23.9 ps at SS, +5.3 ps at FF, in both modes | r59 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in both modes' constraints, sdc check passed | r59 |
| Port budgets (link, phase strobe, crossbar, register port) | as specified | met; port register skew 39.6 ps (limit 47.1) | r59 |
| Insertion delay | 350 ps core, 420 ps divided | 294.7 ps, 284.1 ps, 281.0 ps (latest pin, slow corner) | make eco1-check-own on r58's layout |
| Skew within each clock | 80 ps | 59.5 ps, 12.7 ps, 0.9 ps | make eco1-check-own on r58's layout |
| Skew at clk_core to divided-clock register pairs | 80 ps | within -41.6 to 47.2 ps (slow) | make eco1-check-own on r58's layout |
| Skew at the clock gates of cross-ratio paths | 80 ps, as at register pairs | **missed**: -156.1 to -104.1 ps (slow), -90.2 to -56.7 ps (fast), in release 1.3 too; listed | make eco1-check-own on r58's layout |
| Register clock slew | 60 ps at TT (sign-off's limit) | 56.8 ps | r59 |
| SLVT share of cells | at most 32% | 0.7% (347 cells) | make eco1-check-own on r58's layout |
| Starting utilization | 56% | 56.36% in the frozen outline; 58.44% routed without fill | r59's layout |
| Outline | 1.3:1, taller than wide; die at most 36,950 um2 | core 165.02 x 213.84 um, 1.296:1; die 36,944 um2 | r59 |
| Pin edges | link west, crossbar east, register port south, phase_zero beside clk_core | met; every pin where release 1.2 put it | make check-floorplan, eco1-views |
| Signal routing | M1 to M7 | M2 to M7, no signal above M7, 0 router violations | r59 |
| Static IR drop | 3% per rail | 0.76% (estimate, block pins on M9) | r59 |
| DRC and LVS | no class beyond a stock block's | passed | r59 |
| Placed cells | about 47,000 (estimate) | 52,074, of which 1,235 are hold cells | r59's layout |
| ECO 1 on the routed database | at most 150 cells added, no start cell moved, no clock-tree cell changed, at most 99 nets rerouted | 34 cells added, 0 removed, 0 resized, 0 moved; clock tree, placement, pins and outline unchanged; 78 nets rerouted | r59 (frozen, goals) |
| Hold cells (release 1.3) | at most 2,300; 600 on SRAM write data, 460 on scan links | 1,234; 396 on SRAM write data, 46 on scan links (one more in ECO 1) | make hold-report on r54's layout |
| Power in the workload run | at most 66.0 mW (estimate) | 49.6 mW | r59 |
| Scan | 16 chains | 16 chains of 1,294 to 1,295 flops shift clean, 71,173 um of chain wire (chains of release 1.3) | make eco1-check-own on r58's layout |
| Divided clock phase | rise with the root divider from every release | passed in RTL, synthesized and layout netlists | make eco1-check-own on r58's layout |
| No unknown control output after reset | four-state run | passed in RTL, synthesized and layout netlists | make eco1-check-own on r58's layout |
| Equivalence | proved | final netlist equal to the resynthesized patched RTL and to the patched RTL: all 20,715 registers, 1,076 outputs and 1,446 macro inputs | r59 (equiv, rtl) |
| Coverage | 90% of lines and branches | 99.49% of lines, 99.51% of branches | r59 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; six planted tie faults all caught | r59 (mutants, faults) |
| Hand-off views | GDS, LEF, Liberty of both modes, netlist, SPEF, SDC | built from the ECO's database and held to its layout | make eco1-views on r58's layout |

## Releases

| Release | Commit | Sign-off | What it holds |
|---|---|---|---|
| 1.0 | 9e02366 | SIGNOFF PASS, clean rebuild r28 and release run r29 | 14 contexts, outline frozen at 56%, started at 60.56% after the review fixes |
| 1.1 | 59c1e70 (flow and RTL); records and notes after it | not signed off: SIGNOFF OPEN in the clean rebuild r42, SIGNOFF FAIL in the release run r43, on the locked testbench's constants of 14 contexts | 11 contexts, 56.35% starting utilization, shift-mode timing models, complete RTL proof |
| 1.2 | 1822ddf (RTL, testbench and flow); records and notes after it | SIGNOFF PASS, sign-off run r46, clean rebuild r47 and release run r48 | the layout of 1.1, unchanged, and a testbench that takes the context count from the build |
| 1.3 | 1b778f5 (RTL, flow and the record of r54); records and notes after it | not signed off: SIGNOFF PASS from the sign-off command in sign-off run r54, clean rebuild r55 and release run r56, but the own skew check fails at the staging SRAM clock gates (checked since ECO 1, r60) | SRAM clock gates, hold repair of missed ends only, power recovery, pins frozen at 1.2's; 1,234 hold cells and 49.6 mW |
| 1.4 | 301174e (patches, ECO stage and the record of r59); records and notes after it | not signed off: SIGNOFF PASS from the sign-off command in sign-off run r59, clean rebuild r60 and release run r61 of ECO 1, but the own skew check fails at the staging SRAM clock gates | ECO 1 on release 1.3's routed database: a credit tie takes the path of flow ID bit 0; 34 cells added |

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
exception of both modes. The views of release 1.4 are those of `make eco1-views`, written the same way from the
ECO's final database into `build/ingress_edge_eco1/views/`.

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
