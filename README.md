# Cisticola-FE ingress edge

The ingress edge takes 512-bit packet beats from one x16 port's link layer, looks up or pops the source route,
picks one of two paths by crossbar credit, rewrites the header and hands each packet to the switch crossbar at
double width and half rate. It is built flat in ASAP7 with one clock pin, clk_core, with clk_div2 and clk_div4
gated from clk_core inside the block and aligned to the switch's root divider by the `phase_zero` strobe, ten
SRAM macros and LOOKUP_CONTEXTS = 10. One layout is signed off at two speed grades, 1.0625 GHz and 1.25 GHz, which
differ only in their constraints. The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and what the switch top needs in
[doc/integration.rst](doc/integration.rst).

The current release, 1.8, is ECO 2: release 1.7's routed layout with one change made in metal alone from its
spare cells. STATUS bit 4, ADAPTIVE_OFF, is a new read-write register bit; while it is 1, new flows whose path 0
is valid take path 0 without the credit compare, for bring-up. No cell was added, removed, moved or resized, and
24 nets were routed on M2 to M4 (seven masks). The change stands as patches in `eco/eco2/` and the ECO's make
include `eco/eco2.mk`: `make final` still builds release 1.7 byte for byte from the unchanged sources, and
`make eco2-final` builds release 1.8 on it. Its run record is runs/r89_eco2.rst.

Release 1.7 is release 1.6's design with 65 groups of spare cells in its base layers, so that the
next change can be made in metal alone. A group is two scan flops and ten gates, tied low by its own tie cell,
fixed and kept from every repair; every function cell has a group within 25 um. With the spares, 11 contexts
would start over the 56.5% ceiling of utilization in the frozen outline, so LOOKUP_CONTEXTS is 10. The outline,
the pins and the LEF abstract are release 1.6's, and the flow still optimizes at 1.25 GHz. The plan is in the
specification's section Spare cells and how a change uses the spares in the integration notes' section Spare
cells.

![Routed layout](runs/layout_final.png)

The picture shows the routed block of release 1.7 (the layout of run r80, rebuilt byte for byte by r88; release
1.8's, [runs/layout_eco2.png](runs/layout_eco2.png), differs only in 24 nets): the
lookup window fills the west and north, the six table SRAMs stand in the south-west corner, the staging column
runs along the east edge with the crossbar register in the channel beside it, and the register port sits south
of the centre. [runs/spare_cells.png](runs/spare_cells.png) shows the spare groups over the routed cells (region
groups yellow, the others red, drawn larger than they are), and
[runs/congestion_global_route.png](runs/congestion_global_route.png) the congestion map before detailed routing.

## Status

The design is not signed off, because it misses requirement 7 for ordinary traffic. The requirement asks for one
link beat every cycle and one header every two cycles, sustained, which is 1000 beats and 500 headers per 1000
cycles. The block meets it only for packets whose rewritten length fills whole crossbar beats and whose endpoint
headers use both flow banks, such as the workload run's back-to-back 2-beat packets of 65 to 122 bytes. The
project's own check `make check-throughput` measured these rates on the RTL (run r94, the same at 6, 10 and 16
contexts):

| Traffic, back to back, credit always available | Beats and headers per 1000 cycles | Cause |
|---|---|---|
| 2-beat packets of 65 to 122 bytes, endpoint and transit, endpoint flows alternating between the flow banks | 1000 and 500, met | |
| 128-byte endpoint packets that grow by a push of 2 to 6 bytes | 500 and 250, missed | A crossbar beat carries one packet, so the rewritten packet of 130 to 134 bytes takes two crossbar beats, 4 cycles for 2 link beats |
| 3-beat packets of 160 or 190 bytes, endpoint and transit | 750 and 250, missed | The same rule, two crossbar beats for 3 link beats |
| 2-beat packets of 65 to 122 bytes whose headers all use one flow bank (one flow, or even flow IDs only) | 998 and 499, missed | That bank's scrubber never gets a free slot, so it blocks one header slot in 512 |

The miss stands in [signoff/pending](signoff/pending) under the key `throughput` with these figures, and the
check fails if a figure changes or a miss is not listed there. The sign-off command does not judge it, because
the specification's throughput goals read the workload run alone, so the SIGNOFF PASS verdicts below do not cover
it. The 128-byte case can't be met at the block: even a crossbar beat that carried several packets would leave
the link at about 955 beats per 1000 cycles, because 134 bytes leave for every 128 that arrive. It needs a
decision on the crossbar interface of requirement 5. The 3-beat and one-bank cases are limits of this design: its crossbar
port carries one packet and one output port a beat, and its flow-table scrubber needs a slot of its bank. The
specification gives the rule in its section Throughput.

| Release | Grade | Configuration | Status |
|---|---|---|---|
| 1.8 | 1.0625 GHz | [signoff/ingress_edge_eco2.toml](signoff/ingress_edge_eco2.toml) | not signed off (requirement 7, pending row `throughput`); the sign-off command's verdict is SIGNOFF PASS in the clean rebuild r95 with the release bars (`--release`), as in r93, after the whole run r91 with `--record` |
| 1.8 | 1.25 GHz | [signoff/ingress_edge_1250_eco2.toml](signoff/ingress_edge_1250_eco2.toml) | not signed off (requirement 7, pending row `throughput`); the sign-off command's verdict is SIGNOFF PASS in the clean rebuild r95 with the release bars (`--release`), as in r93, after the whole run r92 with `--record` |
| 1.7 | 1.0625 GHz | [signoff/ingress_edge.toml](signoff/ingress_edge.toml) | not signed off (requirement 7, pending row `throughput`); the sign-off command's verdict is SIGNOFF PASS in the clean rebuilds r88 and r95 with the release bars (`--release`) |
| 1.7 | 1.25 GHz | [signoff/ingress_edge_1250.toml](signoff/ingress_edge_1250.toml) | not signed off (requirement 7, pending row `throughput`); the sign-off command's verdict is SIGNOFF PASS in the clean rebuilds r88 and r95 with the release bars (`--release`) |

Both ECO configurations include their grade's locked limits and add a `[frozen]` table whose start is release
1.7's routed layout as `make final` builds it. Its ports, pins, pin order, outline, base layers and clock tree
(but the one spare flop's clock pin) are unchanged, and its goals hold cells added, removed, moved and resized at
0 and the nets rerouted at 24, the count that the pin list gives before the run; sign-off counted 24. The
configurations plant five faults in the patched RTL (the bit stuck at 0 and at 1, missing from the read-back,
cleared by the core reset, and two clk_core cycles late), and the patched testbench caught all five in r91.

The clean `make signoff SIGNOFF_RUN_OPTIONS=--release` r95 of commit 061bb09, on a fresh clone, built release 1.7
byte for byte (DEF md5 81bbef5a) and then the ECO on it (DEF md5 97420b57, as in r91 and r93), and the sign-off
command's verdict was **SIGNOFF PASS** for all four configurations with the release bars (30, 29, 31 and 30 checks
passed, with the `throughput` row in the pending list; worst setup at SS +223.3, +86.3, +184.2 and +47.2 ps, hold
+8.9 ps at FF). The own checks passed on both layouts and failed on their bad inputs as they should, but for the
throughput check, which was open with the listed figures on both releases' RTL. The wire comparison and the chain
list of the ECO passed, the views of both layouts read back, both abstracts equal release 1.6's (md5 1075d681), and
`make signoff` exited 0 (131 min). CI (`.ci/run` on a clean clone of commit 4080971, empty HOME) passed in 17 min.
The commits after 061bb09 change only documents and records. Release 1.7's clean rebuild r88 of commit 59579a6
first rebuilt r80's layout byte for byte, and r93 of commit 752cf8c gave the same verdicts as r95.
[signoff/pending](signoff/pending) holds the one row `throughput`, and no row names a check of the sign-off
command.

What is still open or weak:

- Requirement 7 is missed for ordinary traffic (see the table above): 500 beats and 250 headers per 1000 cycles
  for 128-byte endpoint packets with a push, 750 and 250 for 3-beat packets, and 998 and 499 for traffic of one
  flow bank, where 1000 and 500 are required. A crossbar beat carries one packet, so a packet of b link beats
  that needs c crossbar beats takes max(b, 2c) cycles, and an overdue scrubber blocks one header slot in 512. For
  the testbench's mixed length distribution the rule gives 839 beats per 1000 cycles (r80). The 128-byte case
  needs a decision on the crossbar interface (design review row R2).

- ECO 2's gate sits on the credit compare, the block's latest path at 1.25 GHz: setup at SS there fell from
  +86.3 to +47.2 ps, and at 1.0625 GHz from +223.3 to +184.2 ps. Both meet their targets. Gating the AO21's other
  input instead kept +75.4 ps in the stage's timing but took its route up to M5 and M6, 11 masks against 7, so it
  was not taken (runs r89 and r90, design review row R2).
- A late change one clk_core cycle late is not seen at any port (decision cycles begin in odd phases and the bit
  changes at phase 0), so the planted late fault is two cycles late; the one-cycle-late fault ran once and was not
  caught, as it cannot be.
- The patched testbench allows either value for a STATUS write cut by a core reset, and either an acknowledge or
  a drop for a route or flow access around a register port reset; a STATUS write around the register port
  reset is asserted exactly at four timings (review row R5).
- The four-state check loads a route with path 0 alone valid, so the bit never reaches an output there; the bit
  is unknown until the first register port reset after power-up, which the interface now says (review row R7).
- `scripts/eco_chains.py` takes the pin list's word for the spare flop's SI; the chain list check and the shift
  simulation of the ECO layout are what hold the link.
- The existing `+test=reg_reset` takes its reset edge as 12 cycles after the sampled reset, where the patched
  bench's entry edge is 8 cycles after it; this was found and not analysed.
- Not tested: a STATUS write cut by a core reset at its acknowledge edge; `+test=adaptive` in the project's own
  netlist runs (sign-off's netlist simulation ran it on the ECO netlists).
- Power recovery left 1,555 port buffers in SLVT on r80 (12 on r79, same placement), so releases 1.7 and 1.8 have
  2,830 SLVT cells (5.5%) and the standard cells leak 48 uW at TT (17.5 uW in release 1.6). The cause is found: the
  flow-only hold uncertainty of 14 ps at the SRAM clock pins is in force while the recovery runs, and it took
  back every step (0 cells resized on r80, 6,098 on r79). The fix, for the next base-layer release, drops that
  uncertainty during the recovery and guards the SRAM hold again after it; on r80's placement a trial gave 606
  SLVT cells and no SLVT port buffer (runs/r89_eco2.rst). A Vt swap changes the base layers, so release 1.8 does
  not take it. Both grades' power stays far under the target.
- The spare study's class A estimates missed the routed ECO: 168 um of wire against 230 um, and 2 ps lost at the
  existing end against 39 ps, since the study gated another term of path selection (runs/r89_eco2.rst, E3).
- The spare groups' fill walk allows 1.5 um for the points between those it walks, where a point can lie about
  2.5 um away at a row piece's east end, and it counts every fourth row from y = 0. The floorplan check's reach
  item holds the layout (worst 21.52 um of 25); the corrected walk makes 67 groups, a new layout that neither
  release takes (review row SP13).
- The skew check leaves a flop's SI and SE out; the plan forbids a change that gives them a function.
- Against release 1.6 the input ports took 117 more hold cells and the registers 73 more; the port lead bound,
  the netlist at 10 contexts and the placement with spares changed together, and the cause was not separated. A
  tree change that recovered 352 write-data hold cells on release 1.6's layout gave nothing on release 1.7's
  (runs r85 and r86), and is not taken.
- The tree stage's skew estimate was fitted on four of the six layouts that measured its error (two are
  hold-outs), reads a single staging SRAM up to 13.1 ps off, and stops two layouts that route within 80 ps (review
  row D1).
- At the staging pin face every gcell keeps a free track on M4 and M6, the layers across the face, but some have
  none on M3, M5 and M7; in the crossbar channel beside it 589 gcells have no free M3 track.
- The flow's own port timing differs from sign-off's by the choice of the reference register of the port budgets.
  The functional ECO stage reads the constraints again on the extracted wires for that reason (r67).
- The functional ECO stage, last used by release 1.4, now changes modes by scene, but has not run in that form.
- The testbench checks only the ties that it can show to be ties (54 of the 198 two-path packets of the workload
  run) and allows either path for the others, within a 6-cycle window that was measured, not specified.
- Neither the flow nor sign-off checks antennas, because the kit's technology LEF has no antenna rules.
- At 6 and 7 contexts, the low end of the accepted range, +test=burst fails on the mixed burst (run r44; again
  at 6 contexts on release 1.7's RTL, `make bench-contexts CONTEXTS="6 10 16"`).
- Two mutants survive, in release 1.7 and in the ECO configurations alike: a flow SRAM enable stuck at 1 and a
  reset value in the flow pipeline. No test at the ports can catch them (runs/r44_testbench_contexts.rst).
- The testbench's random draws run in opposite orders in the simulator and in sign-off's Verilator, so the
  figures of the mixed runs and of the workload's path counts differ between the two. The verdicts agree.
- The netlist simulations ran at the built count only, and the window proof at 3 and 11.
- The placed cell count is 51,386 (845 of them spares) against the estimate of about 47,000.
- Timing through an SRAM, power and IR drop rest on the SRAMs' typical-only views and are estimates.

## Targets and results

### Release 1.8 (ECO 2)

Figures come from the whole sign-off runs r91 (1.0625 GHz) and r92 (1.25 GHz) of the ECO layout that commit
752cf8c builds (rebuilt by r93 and r95), and from the own checks on that layout (`make eco2-check-own`, `make eco2-views`), unless
the row names another run. Release 1.7's figures follow in the next table; runs/r89_eco2.rst gives both side by
side.

| Target | Specification | 1.0625 GHz | 1.25 GHz | Run |
|---|---|---|---|---|
| The change | STATUS bit 4 read-write, path 0 for new flows while 1, by metal alone | bench 15 of 15 items, `+test=malformed +then=adaptive` among them; five planted faults caught | bench 15 of 15 | r91, r92 |
| Throughput | 1 beat per cycle, 1 header per 2 cycles (1000 and 500 per kcycle) | as release 1.7: met, 1000 and 500, for the workload traffic; **missed** for 128-byte endpoint packets with a push (500 and 250), 3-beat packets (750 and 250) and headers of one flow bank (998 and 499) | same RTL function | r91, r92 (bench); make check-throughput on the patched RTL, r94 |
| Cells added, removed, moved, resized | 0 each (fill included) | 0, 0, 0, 0 (sign-off goals); 500,661 cells in place (wire comparison) | same | r91, r92, make eco2-wires |
| Nets rerouted | at most the plan's count, 24 | 24: 11 new, 13 of release 1.7 | same | r91, r92 |
| Clock nets | only the spare flop's leaf changes | 948 of 949 keep their wiring; frozen clock_tree passed with its one exception | same | make eco2-wires, r91 |
| Masks touched | fewest | 7: M1 (via landings), V1, M2, V2, M3, V3, M4; 230.0 um of wire in, 48.7 um out | same | make eco2-wires |
| Setup at SS with OCV | at least +25 ps (1.0625 GHz); met, aim +10 ps (1.25 GHz) | +184.2 ps clk_core, +243.2 ps clk_div2, +290.1 ps clk_div4 | +47.2 ps, +110.5 ps, +165.9 ps | r91, r92 |
| Hold at SS and FF | at least +5 ps in both modes | +22.5 ps at SS, +8.9 ps at FF, both modes | same | r91, r92 |
| Port budgets, clock slew, capacitance, fanout | as release 1.7 | met; slew 0.306 ns and 13.37 fF at worst (at `hold8412`, as in 1.7); the new nets drive at most 4 pins | same | r91, r92 |
| Skew, register pairs between clk_core and a divided clock | 80 ps at SS and FF, the new pair listed | the spare flop's pairs: clk_core to it 5.3 to 17.7 ps, it to clk_core -19.1 to 1.1 ps (slow); 2.4 to 5.3 and -12.3 to 0.5 ps (fast) | same | make eco2-check-own |
| Skew within each clock, with the SRAM pins; insertion | 80 ps; 350 and 420 ps | 54.0, 13.5, 1.7 ps; 303.0, 276.3, 283.8 ps (slow) | same | make eco2-check-own |
| Gate pairs | 80 ps | 516 pairs, -54.7 to -31.8 ps (slow), -29.7 to -14.2 ps (fast), as in 1.7 | same | make eco2-check-own |
| SLVT share | at most 32% | 5.5% (2,830 cells), release 1.7's cells | same | make eco2-check-own |
| Hold cells | unchanged | 1,471, release 1.7's (no cell changed) | same | make eco2-wires |
| Static IR drop | 3% | 0.81% (estimate) | same layout | r91 |
| Power in the workload run, TT | at most 66.0 mW at 1.0625 GHz (estimate); recorded at 1.25 GHz | 49.72 mW | 58.32 mW | r91, r92 |
| DRC and LVS | clean | passed | same | r91 |
| Equivalence | proved, the spare flop's polarity against the RTL's register | 19,577 of 19,577 registers' next states equal to the patched RTL and to its synthesis | same | r91 (equiv, rtl) |
| Scan | the spare flop in a chain, shift through every chain | 16 chains shift clean with `eco/eco2/chains.txt`; the spare flop at position 32 of chain 6; 129 unused spare flops outside | same | make eco2-check-own |
| Four-state and phase | on the ECO's RTL and netlists | passed in RTL, synthesized and layout netlists | same | make eco2-check-own |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.49%, 99.51%; 30 of 30, 18 of 20 | same | r91, r92 |
| LEF abstract | release 1.7's | byte-equal (md5 1075d681); every view read back | same | make eco2-views |

### Release 1.7

Figures come from the whole sign-off runs r80 of the layout of run r80 (commit 59579a6 builds it), which the clean
rebuild r88 of commit 59579a6 made again byte for byte, and from the own checks on that layout, unless the row
names another run. Each grade has a column of its own, and "same" marks a figure that does not depend on the
grade. Release 1.6's figures are in runs/r70_speed_grade.rst.

| Target | Specification | 1.0625 GHz | 1.25 GHz | Run |
|---|---|---|---|---|
| Throughput, workload traffic: back-to-back 2-beat packets of 65 to 122 bytes, endpoint flows alternating between the flow banks | 1 beat per cycle, 1 header per 2 cycles (1000 and 500 per kcycle) | 1000 beats and 500 headers per kcycle, met | same | bench +test=workload, r80; make check-throughput, r94 |
| Throughput, 128-byte endpoint packets with a push of 2 to 6 bytes | same | **missed**: 500 beats and 250 headers per kcycle, two crossbar beats a packet | same | bench +test=mixed, r80; make check-throughput, r94 |
| Throughput, 3-beat packets of 160 or 190 bytes | same | **missed**: 750 beats and 250 headers per kcycle, two crossbar beats for three link beats | same | bench +test=mixed, r80; make check-throughput, r94 |
| Throughput, 2-beat packets of 65 to 122 bytes, all headers in one flow bank | same | **missed**: 998 beats and 499 headers per kcycle, one header slot in 512 blocked by the bank's scrubber | same | bench +test=scrubber, r80 (a block every 1,024 cycles); make check-throughput, r94 |
| Latency, header beat to first crossbar beat | at most 14 cycles | 12 (keep, push and pop) | same | bench +test=workload, r80 |
| Burst from empty, 3-beat and mixed packets | bounds of 541 and 395 beats at 10 contexts, asserted | 568 and 412 beats | same | bench +test=burst, r80 |
| In-flight count | exact, no wrap; 75 and 141 after the build-ups at 10 contexts | 75 and 141 read and asserted | same | bench +test=flows, r80 |
| Path on a credit tie | path of flow ID bit 0; the last path while in flight | asserted in the directed ties; workload split 102 and 96; six planted tie faults caught | same RTL and bench | bench and faults, r80 |
| Setup at SS, 0.63 V, 100 C, with OCV | at least +25 ps (1.0625 GHz); met, aim +10 ps (1.25 GHz) | +223.3 ps clk_core, +243.2 ps clk_div2, +342.8 ps clk_div4 | +86.3 ps, +110.5 ps, +260.9 ps | r80 |
| Setup in scan shift at SS | met | +6.19 ns | same | r80 |
| Hold at SS and FF | at least +5 ps in both modes | +22.5 ps at SS, +8.9 ps at FF in both modes (+10.3 ps at the SRAMs) | same | r80 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in each mode's constraints, sdc check passed | same | r80 |
| Port budgets (link, phase strobe, crossbar, register port) | 40%, 55% out and 50% in, 45% of each clock's period | met; port register lead 26.4 ps (limit 47.1) | met; limit 40 | r80 |
| Insertion delay | 350 ps core, 420 ps divided | 303.0 ps, 276.3 ps, 283.8 ps (latest pin, slow corner) | same | make check-skew on r80's layout |
| Skew within each clock | 80 ps | 54.0 ps (SRAM pins included; 41.1 ps for the registers), 13.5 ps, 2.1 ps | same | make check-skew on r80's layout |
| Skew at clk_core to divided-clock register pairs | 80 ps | within -25.1 to 18.3 ps (slow), -17.1 to 14.7 ps (fast) | same | make check-skew on r80's layout |
| Skew at the clock gates of cross-ratio paths | 80 ps | 516 pairs at the four staging SRAM gates, -54.7 to -31.8 ps (slow), -29.7 to -14.2 ps (fast) | same | make check-skew on r80's layout |
| Register clock slew | 60 ps at TT (sign-off's limit) | 52.4 ps | same | r80 |
| SLVT share of cells | at most 32%, on the paths that need them | 5.5% (2,830 cells, 1,555 of them port buffers) | same | make check-final-cells on r80's layout |
| Starting utilization | 56%; at most 56.5% in the frozen outline | 55.32% with the spares (55.01% without); 57.39% routed without fill | same | floorplan stage and make check-floorplan on r80 |
| Spare cells | planned groups within 25 um of every function cell | 65 groups, 845 cells, 112.8 um2 (0.32% of the core); worst distance 21.52 um | same | make check-final-floorplan on r80's layout |
| Outline | 1.3:1, taller than wide; die at most 36,950 um2 | core 165.02 x 213.84 um, 1.296:1; die 36,944 um2 | same | r80 |
| Pins and abstract | as release 1.6 | every pin where release 1.2 put it; LEF equal to release 1.6's (md5 1075d681) | same | make check-floorplan, make views in r88 |
| Signal routing | M1 to M7 | M2 to M7, no signal above M7, 0 router violations | same | r80 |
| Global routing | no overflow | none in the flow's route, and no gcell edge over capacity in the congestion report's fresh route; at the staging pin face at least 1 free track on M4 and M6, beside the register port at least 1 on M4 to M7 | same | make congestion on r80's layout |
| Static IR drop | 3% per rail | 0.81% (estimate, block pins on M9) | 0.95% at the scaled SRAM powers | r80 |
| DRC and LVS | no class beyond a stock block's | passed | same | r80 |
| Placed cells | about 47,000 (estimate) | 51,386, of which 1,471 are hold cells and 845 spares | same | r80 |
| Hold cells | at most 2,300 | 1,471; 555 on SRAM write data, 58 on scan links, 714 at input ports | same | make hold-report on r80's layout |
| Power in the workload run, TT | at most 66.0 mW at 1.0625 GHz (estimate); recorded at 1.25 GHz | 49.72 mW, leakage 1.337 mW (2.7%), spares 0.001 mW | 58.32 mW, leakage 1.337 mW (2.3%), spares 0.001 mW | r80, make power-breakdown |
| Scan | 16 chains | 16 chains of 1,222 to 1,223 flops shift clean; 130 unused spare flops outside them | same | make check-own in r88 |
| Divided clock phase | rise with the root divider from every release | passed in RTL, synthesized and layout netlists | same | make check-own in r88 |
| No unknown control output after reset | four-state run | passed in RTL, synthesized and layout netlists | same | make check-own in r88 |
| Equivalence | proved | final netlist equal to the synthesized netlist and to the RTL: all 19,576 registers, 1,076 outputs and 1,446 macro inputs, with the spares in | same | r80 (equiv, rtl) |
| Coverage | 90% of lines and branches | 99.49% of lines, 99.51% of branches | same | r80 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | same | r80 (mutants) |
| Testbench at other counts | 6 to 16 contexts accepted | 35 of 36 runs at 6, 10 and 16 pass; +test=burst fails at 6 (listed) | same RTL and bench | make bench-contexts CONTEXTS="6 10 16" |
| Hand-off views | GDS, LEF, netlist, SPEF; Liberty and SDC of each grade and mode | built and held to flat timing within 1.32 ps; LEF md5 1075d681 | same | make views check-views in r88 |

## Releases

| Release | Commit | Rebuilt by | Sign-off | What it holds |
|---|---|---|---|---|
| 1.0 | 9e02366 | `make signoff` | not signed off, requirement 7 missed (see Status), though the sign-off command gave SIGNOFF PASS, clean rebuild r28 and release run r29 | 14 contexts, outline frozen at 56%, started at 60.56% after the review fixes |
| 1.1 | 59c1e70 (flow and RTL); records and notes after it | `make signoff` | not signed off: SIGNOFF OPEN in the clean rebuild r42, SIGNOFF FAIL in the release run r43, on the locked testbench's constants of 14 contexts | 11 contexts, 56.35% starting utilization, shift-mode timing models, complete RTL proof |
| 1.2 | 1822ddf (RTL, testbench and flow); records and notes after it | `make signoff` | not signed off, requirement 7 missed (see Status), though the sign-off command gave SIGNOFF PASS, sign-off run r46, clean rebuild r47 and release run r48 | the layout of 1.1, unchanged, and a testbench that takes the context count from the build |
| 1.3 | 1b778f5 (RTL, flow and the record of r54); records and notes after it | `make final`, then `make signoff` | not signed off: SIGNOFF PASS from the sign-off command in sign-off run r54, clean rebuild r55 and release run r56, but the own skew check fails at the staging SRAM clock gates (checked since ECO 1, r60) | SRAM clock gates, hold repair of missed ends only, power recovery, pins frozen at 1.2's; 1,234 hold cells and 49.6 mW |
| 1.4 | 301174e (patches, ECO stage and the record of r59); records and notes after it | `make eco1-final` (release 1.3's layout, then the ECO on it), then `make eco1-signoff`; `make signoff` runs both releases | not signed off: SIGNOFF PASS from the sign-off command in sign-off run r59, clean rebuild r60 and release run r61 of ECO 1, but the own skew check fails at the staging SRAM clock gates | ECO 1 on release 1.3's routed database: a credit tie takes the path of flow ID bit 0; 34 cells added |
| 1.5 | 3efbadd (RTL with ECO 1's rule, clock tree, flow and the record of r67); records and notes after it | `make final`, then `make signoff` | not signed off, requirement 7 missed (see Status), though the sign-off command gave SIGNOFF PASS, sign-off run r67, clean rebuild r68 with every own check passing, and release run r69 | a new implementation in release 1.4's outline, pins and abstract: SRAM clock gates at their SRAMs' clock pins, shift hold repaired by the shift constraints; 1,042 hold cells |
| 1.6 | cce359b (flow at 1.25 GHz, clock tree delay buffers, both configurations and the records of r76); records and notes after it | `make final`, then `make signoff` (both grades) | not signed off, requirement 7 missed (see Status), though the sign-off command gave SIGNOFF PASS at both grades: record runs r76, clean rebuild r77 with every own check passing, and release runs r78 | two speed grades of one layout in release 1.5's outline, pins and abstract, optimized at 1.25 GHz; 1,587 hold cells, 361 SLVT cells |
| 1.7 | 59579a6 (spare cells, 10 contexts, the tree stage's skew stop, the SRAM hold uncertainty and the records of r80); records and notes after it | `make final`, then `make signoff SIGNOFF_RUN_OPTIONS=--release` (both grades) | not signed off, requirement 7 missed (see Status), though the sign-off command gave SIGNOFF PASS at both grades: record runs r80, and the clean rebuild r88 with the release bars and every own check passing | release 1.6's design with 65 spare groups in the base layers, at 10 contexts, in release 1.6's outline, pins and abstract; 1,471 hold cells |
| 1.8 | 752cf8c (patches, metal-only stage, both ECO configurations and the records of r91 and r92); records and notes after it | `make eco2-final` (release 1.7's layout, then the ECO on it), then `make signoff SIGNOFF_RUN_OPTIONS=--release` (both releases, both grades) | not signed off, requirement 7 missed (see Status), though the sign-off command gave SIGNOFF PASS at both grades: record runs r91 and r92, and the clean rebuild r93 with the release bars and every own check passing | ECO 2 on release 1.7's routed layout: STATUS bit 4 ADAPTIVE_OFF from 12 spare cells, no cell changed, 24 nets on M2 to M4 |

Every release has the crossbar beat of one packet and the scrubber of release 1.0, so none meets requirement 7
for the traffic of the Status table, and none is signed off.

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
which serves both grades. `make eco2-views` writes release 1.8's views from the ECO's database into
`build/ingress_edge_eco2/views/`. `make check-views` holds the abstract to the final DEF and sample port arcs of each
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
| `make check-floorplan` | the floorplan, scan and spare cell targets at the start and on the placed layout |
| `make check-floorplan-spares-bad`, `make check-floorplan-start-bad` | the same check on planted spare cell faults and on a start over the 56.5% ceiling, which must fail |
| `make check-own` | the project's own checks: clock skew, scan shift, four-state, phase, SLVT share, floorplan, throughput |
| `make check-throughput`, `make check-throughput-bad` | `checks/throughput/` under `build/`: six traffic cases on the RTL against requirement 7, open while each miss stands in signoff/pending with its figures; the same judgement on a pending list without the row and with a wrong figure, which must fail |
| `make hold-report` | the hold cells of a stage by endpoint class |
| `make sram-clocks` | `checks/sram_clocks_slow.txt` and `_fast.txt` under `build/`: each SRAM clock gate's arrivals, place, feed and launches, and the slacks at each SRAM |
| `make tie-path` | the worst setup path through the credit compare, at the slow corner |
| `make path-classes PATH_SDC=<constraints>` | `final/reports/path_classes_<name>.txt`: the 20 worst setup paths of each group with their cause and stage delays |
| `make congestion`, `make picture-congestion` | `congestion/report.txt`: gcell usage and free tracks of the last database before detailed routing at the staging pin face, in the crossbar channel, in the lookup window and beside the register port; the picture in runs/ |
| `make picture-spares` | runs/spare_cells.png, the spare groups over the routed cells |
| `make spare-whatif WHATIF_DB=<routed odb>` | `checks/spare_whatif/report.txt`: one metal-only change of each class timed in memory at 1.25 GHz, with the wire it adds and the slacks it leaves |
| `make power-breakdown POWER_RUN=<sign-off run folder>` | `final/reports/power_breakdown.txt`, the workload run's power by group and kind, against the sign-off figure |
| `make proof` | the proof that the lookup window never overflows |
| `make bench-contexts CONTEXTS="6 10 16"` | the whole testbench on the RTL at other context counts, in `checks/contexts/`; not in CI |
| `make model` | the Murphi models of the flow-table pipeline and the packet messages |
| `make check-eco-patch` | `build/eco_patch/`: the ECO patch script on its small case in `tests/cases/`, by a copy of the new logic and by a kept net joined with one gate |
| `make check-eco-patch-bad` | the same case with a damaged patch, on which the script's self-check must fail |
| `make eco2-sources`, `make eco2-synth` | `build/ingress_edge_eco2/src/`: rtl/ and tb/ with `eco/eco2/*.patch` applied; its synthesis |
| `make eco2`, `make eco2-final` | `build/ingress_edge_eco2/eco/` and `final/`: ECO 2's metal-only stage on release 1.7's routed database, and its final views |
| `make eco2-wires`, `make eco2-wires-bad` | the wire and cell comparison of the ECO layout with release 1.7's, and its failure on a moved clock trunk |
| `make eco2-chains`, `make eco2-chains-update` | the ECO's chain list, checked against or written to `eco/eco2/chains.txt` |
| `make eco2-paths` | `build/ingress_edge_eco2/paths/`: the paths through the ECO's new nets and its flop, by grade and corner |
| `make eco2-check-own`, `make eco2-views`, `make eco2-picture` | the own checks and the hand-off views of the ECO layout (its abstract must be release 1.7's), and runs/layout_eco2.png |
| `make eco2-signoff` | both ECO configurations' sign-off, own checks and views |
| `make signoff` | the whole flow to GDS, the sign-off command at both grades, the project's own checks, the views and the patch script's checks, then the same for ECO 2 |

The functional ECO stage ([flow/functional_eco.tcl](flow/functional_eco.tcl)) and its patch script
([scripts/eco_patch.py](scripts/eco_patch.py)) make a late change on a routed database. They were last used by
release 1.4, whose commit holds the make include and the patches that ran them. A new late change keeps its patches
and its own make include in `eco/`. [flow/functional_eco.mk](flow/functional_eco.mk) holds the patch script to a
small case of its own in every CI run.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on lock, design, testbench,
coverage and mutants, the flow through global placement, the equivalence check, the early checks, the floorplan
check with its spare cell items and its two planted bad cases, the window proof and the patch script's checks, and
the sign-off command's lock, design and testbench checks of both ECO configurations on the patched copy, the
throughput check and its two bad pending lists, and fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.

## Tools

The sign-off command `signoff` must be installed; it judges the design and is configured in
[signoff/ingress_edge.toml](signoff/ingress_edge.toml) for the 1.0625 GHz grade and in
[signoff/ingress_edge_1250.toml](signoff/ingress_edge_1250.toml) for the 1.25 GHz grade, and release 1.8 in
[signoff/ingress_edge_eco2.toml](signoff/ingress_edge_eco2.toml) and
[signoff/ingress_edge_1250_eco2.toml](signoff/ingress_edge_1250_eco2.toml). Applying the ECO's patches needs GNU patch. The ECO patch script needs Python 3. Synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst). The proof needs SymbiYosys with Yices, the Murphi models the rumur package,
and `make bench-contexts` Tcl's tcllib, for its JSON reader. Runs and their figures are in [runs/](runs/).
