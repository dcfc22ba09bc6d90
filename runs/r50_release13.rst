r50 to r56: release 1.3
=======================

Release 1.3 takes back the hold cells and the power that closure spent in release 1.2 (run r40,
signed off in r46 to r48), with the outline, the constraints and the limits unchanged. The
testbench is that of release 1.2. The one RTL change, a clock gate in each SRAM wrapper, was made
for the reason given under Power below and read by a reviewer who had no part in it
(*Design review*, section Fifth reading).

Power
-----

``make power-breakdown POWER_RUN=<sign-off run folder>`` reads a sign-off run's TT parasitics and
activity onto the final layout in the router and splits the workload run's power by group and kind.
On r40 with the data of r46 its total equals sign-off's annotated figure (50.004 mW, to which
sign-off adds the fixed SRAM estimate of 18.0 mW from the limits, for 68.0 mW)::

    group                    cells   internal  switching    leakage      total
    clock buffers             1085      1.147      2.499      0.006      3.652
    clock gates                210      0.083      0.003      0.000      0.086
    registers                20705      9.687      0.868      0.008     10.563
    SRAM macros                 10     28.644      0.280      1.289     30.214
    combinational            29432      1.222      3.810      0.024      5.055
    hold cells                3210      0.145      0.288      0.000      0.434
    total                   484638     40.928      7.749      1.327     50.004
    scan-link branches                             0.228

A cell's switching power is that of the net it drives, so the clock rows hold the clock nets. The
scan-link branches (the wire below the last fork towards each SI pin, and the pin, switched at the
register output's own rate) are an estimate, already inside the registers' switching power.

Of the SRAMs' 30.2 mW, 28.6 mW is their clock pins. Each macro view charges 1.345 pJ on every edge,
rise and fall, whether ``ce_in`` is high or not, and every SRAM saw every clk_core edge, 2.86 mW a
macro. In the workload run ``ce_in`` was high 13% of the time on the route tables, 62% on the flow
tables and 52% on the staging banks. That is the clock enable the RTL lacked, and no layout measure
reaches it: the registers' clock pins take 7.4 mW, of which the 3,269 ungated registers take 4.3 mW,
and standard-cell leakage at TT is 0.04 mW. Each SRAM wrapper now clocks its macro through the
design's clock gate, enabled by the macro's own enable and passed in scan mode.

Hold cells of r40
-----------------

``make hold-trace`` finds the endpoints that a stage's hold cells pad, then times them in the
stitched layout on global routes, after the repair stage's setup repair and after a repeat of its
hold repair, which gave r40's repair stage back cell for cell (3,068). On r40 (margin 2 ps)::

    class         cells   padded     miss     miss  need before hold repair    slack
                                 stitched   before       min / median / max    after
                                            repair                            repair
    SRAM inputs    1178      737      210      176     -43.5 / -13.6 / 16.4     42.7
    scan links      783      522       15       15      -23.1 / -7.4 / 11.9     28.0
    input ports     899      517      515      514      -19.5 / 31.6 / 38.5     32.6
    registers       344      323        9        9     -26.0 / -17.5 / 30.0     30.5

The first cause is common to every class. Of the 2,135 padded endpoints, only 714 missed the margin
before the hold repair, and after it they met hold by a median of 28 to 43 ps. The router's hold
repair also pads every end that meets the margin by less than it keeps for coupling and variation,
and says so (RSZ-9495, "endpoints meet hold too narrowly"). That padding took nearly all of the
scan-link, register and SRAM cells. The tool settings now turn it off, and the repair aims at its
margin alone.

- SRAM write data. The SRAM's own hold time is 50 ps, plus 8 ps of uncertainty less about 6 ps of
  reconvergence credit. Clock-to-output (about 40 ps), the write-data multiplexer (36 to 44 ps) and
  the wire (2 to 10 ps) cover that while the SRAM is clocked no later than the launching register.
  Three SRAMs were late at the fast corner (``u_stage_bank1_low`` by 21.0 ps against the registers'
  mid arrival), and they held all 177 SRAM inputs that missed. The SRAM lead of 30 ps aimed at the
  slow corner is worth only 6 to 10 ps at the fast one, since the tree speeds up there and the long
  SRAM clock wires do not, and the tree stage missed the aim on those three.
- Scan links. No link inside a leaf took a cell. All 522 padded links ran between leaves, and only
  15 of them missed before the repair. What sets their slack is the part of the tree that the two
  flops do not share: links whose flops meet just under the root (level 5) took 613 cells, those
  that meet at a parent or grandparent 8.
- Input ports. The one real need: 514 of 517 endpoints missed, by a median of 31.6 ps. For
  ``link_data`` the capture clock's late arrival less its mid is 12.9 ps, the reference register's
  mid less its early arrival 12.9 ps, uncertainty 8 ps, library hold 8 ps, margin 2 ps, against a
  data path of 9.9 ps. The leaves themselves sat 5 ps before to 6.4 ps after the mean.
- Registers. 9 of 323 endpoints missed; the rest is padding.

Fixes
-----

========================================  =====================================================
cause                                     fix
========================================  =====================================================
SRAM clock pins toggle every cycle        RTL: a clock gate in each SRAM wrapper, enabled by the
                                          macro's ``ce_in`` (commit c6115e1)
hold repair pads ends that meet the       tool setting ``HOLD_REPAIR_OPTIONS``; the margin is now
margin                                    10 ps, held after routing by the ECO (below)
SRAM clocks                               each SRAM's gate hangs on the register tree with a
                                          BUFx12 behind it, at the level nearest an aim set by
                                          macro (staging 30 ps ahead, flow 10, route tables 0),
                                          never ahead of the earliest register
input ports                               the port registers' own leaves take the feed and size
                                          nearest 15 ps ahead of the mean at the fast corner,
                                          never over 36 ps at either corner
scan links                                the stitch stage times every flop on global routes,
                                          walks each leaf by nearest neighbour and 2-opt, and
                                          picks the next leaf by wire plus 8 um a ps of hold
                                          skew over 8 ps, the skew less the shared-tree credit
power on cells with setup slack           a recovery stage after global routing
                                          (``repair_timing -recover_power 100``, 30 ps setup
                                          margin), then setup and hold repair in both modes
clock network                             the tree aims at 80 ps of slew at the register clock
                                          pins at SS, so the leaves take smaller buffers
pins                                      frozen where release 1.2 put them (below)
========================================  =====================================================

The ECO stage now repairs every end with less than the hold margin on the extracted wires, because
sign-off read the long SRAM clock wires up to 4 ps faster than the flow's extraction: run r50 gave
the flow's own +6.3 ps at the fast corner as +2.5 ps (``skid_data[107]`` to ``wd_in[107]`` of
``u_stage_bank1_low``, whose clock wire took 70.8 ps at FF).

Runs
----

The flow takes about three minutes from synthesis to the final stage, so each fix was judged on a
whole layout. The trials below are the flow's own reports at the final stage; the numbered runs are
sign-off runs.

======================================================  =======  ======  ===========  ================
layout                                                  hold     SRAM    setup, SS    result
                                                        cells    wd      clk_core
======================================================  =======  ======  ===========  ================
gated RTL, ICGx1 beside each SRAM, fed from the root    2,726    77      +61.7 ps     10 SRAM clock
                                                        (GR)                          pins 384 to 455
                                                                                      ps of slew
gate and BUFx12 at the feed, port leaves led            2,755    1,831   +39.5 (GR)   SRAMs late at FF
                                                        (GR)
+ SRAM leads by macro                                   2,555    974     +60.7 (GR)   padding remains
                                                        (GR)
repair of missed ends only, margin 6                    182      78      +65.0        sign-off r50
+ stitch by shared tree                                 109      89      +64.5
+ recovery, slew 100, margin 10, ECO to margin          67       0       +49.0        sign-off r51
+ pins of release 1.2                                   868      225     +42.7        skew 84.7 ps
+ no SRAM ahead of the earliest register                1,060    453     +43.3        sign-off r52
+ slew 80                                               1,575    451     +46.7        sign-off r53
+ port leaves aimed at the fast corner, full reroute    1,234    396     +48.2        sign-off r54
  where an incremental route overflows
======================================================  =======  ======  ===========  ================

- r50 (commit 50e8936, whole run): every check passed but the record, whose figures were those of
  release 1.2. Power 49.966 mW. Hold at FF +2.5 ps in both modes, against the flow's +6.3 ps.
- r51 (commit c62efb0, ``--only slack,electrical,power``): setup +56.5 ps, hold at FF +5.34 ps
  functional and +5.44 ps shift, power 49.307 mW. Its LEF, though, had 1,600 pins moved against
  release 1.2's: the pin placer follows the netlist. The pins are now placed from
  ``flow/pins.tcl``, generated by ``scripts/freeze_pins.tcl`` from r40's final DEF (it failed, as
  it should, on an empty file), and the LEF equals release 1.2's byte for byte.
- With the pins of release 1.2 one SRAM was hung 15 ps ahead of every register at the tree stage
  and came 18 ps earlier again once routed, so clk_core skew was 84.7 ps.
- r52 (commit aa04303, whole run, ``--record``): SIGNOFF FAIL on ``clocks`` alone. The slew aim
  of 100 ps at SS gave 162 register clock pins up to 63.7 ps at TT, over the limit of 60 ps. Power
  49.569 mW.
- r53 (commit 96eb046, whole run, ``--record``): SIGNOFF PASS in 15 min 58 s, setup +50.9 ps,
  hold at FF +6.8 ps, power 49.513 mW, 1,575 hold cells. The hold trace of its layout showed the
  port registers, led 2 to 11 ps at the slow corner, a median 4.1 ps after the mean at the fast
  corner, where their hold binds, and 1,045 port hold cells, more than r40's 899. The port leaves
  now aim at the fast corner, within 36 ps of the mean at either corner (sign-off's limit of 47 ps,
  less the 6 ps that routing took off the level above in run r38, less 5 ps in hand). That layout's
  incremental global route after repair left one gcell edge at the staging pin face one track over,
  so the global-route and recovery stages now route every net again in that case, and stop if any
  overflow is left.
- r54 (commit 64d6a9e, whole run, ``--record``): see Results.

Results
-------

Before is release 1.2 (r40, r46); after is r54 and the flow's reports of its layout. Power is the
sign-off estimate at TT with the SRAM figure of the limits.

``signoff run signoff/ingress_edge.toml -j 8 --record`` at commit 64d6a9e took 16 min 25 s and
ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ingress_edge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ====================  ====================
figure                                      before (r40, r46)     after (r54)
==========================================  ====================  ====================
hold cells                                  3,210                 1,234
  on input ports (endpoints)                899 (517)             748 (425)
  on scan links (endpoints)                 783 (522)             46 (46)
  on SRAM write data (endpoints)            1,165 (723)           396 (371)
  on registers (endpoints)                  344 (323)             27 (27)
  other                                     19                    17
power, workload, TT (estimate)              68.0 mW               49.6 mW
  clock buffers, int / sw / leak            1.15 / 2.50 / 0.01    0.71 / 2.32 / 0.00
  clock gates                               0.08 / 0.00 / 0.00    0.09 / 0.01 / 0.00
  registers                                 9.69 / 0.87 / 0.01    9.61 / 0.88 / 0.01
  SRAM macros                               28.64 / 0.28 / 1.29   11.02 / 0.28 / 1.29
  combinational                             1.22 / 3.81 / 0.02    1.18 / 3.94 / 0.01
  hold cells                                0.15 / 0.29 / 0.00    0.08 / 0.15 / 0.00
  SRAM estimate of the limits               18.0                  18.0
  scan-link branches (inside registers)     0.23                  0.22
scan chain wire                             75,819 um             71,173 um
placed cells (taps and fill aside)          54,642                52,040
cell area                                   10,962.3 um2          10,756.7 um2
setup, SS: clk_core / clk_div2 / clk_div4   +67.6 ps (clk_core)   +54.4 / +91.0 / +350.2 ps
hold, FF, functional / shift                +10.0 / +5.9 ps       +5.1 / +5.1 ps
hold, SS, functional / shift                +21.3 ps / not read   +23.9 / +23.9 ps
clk_core skew, slow corner                  73.6 ps               59.5 ps
clk_core insertion, latest, slow corner     302.9 ps              294.7 ps
port register skew, clk_core, SS            15.2 ps               39.5 ps (limit 47.1)
register clock slew, TT                     not read              56.8 ps (limit 60)
static IR drop (estimate)                   1.39%                 0.76%
SLVT share                                  3.5%                  0.7%
==========================================  ====================  ====================

The hold cells, chain wire and cells come from ``make hold-report``, the stitch log and ``make
check-final-cells`` on the layout of r54, skew and insertion from ``make check-skew``, and power by
group from ``make power-breakdown`` with r54's data (31.570 mW annotated, equal to sign-off's). The
SRAMs' clock pins now take 11.0 mW (3.6 on the flow tables, 1.5 on the route tables, 5.9 on the
staging banks) against 28.6 mW. The tree has 656 buffers against 1,085. The recovery stage gave back
10.3 ps of clk_core and 49.0 ps of clk_div2 setup before its own repair, and by the router's estimate
saved about 0.1 mW.

In the hold trace of this layout (margin 10 ps) the input ports need a median of 45.6 ps before the
repair: the 31.6 ps of r40 plus 8 ps of margin, and the port registers still a median 2.0 ps after
the mean at the fast corner. The level above a port leaf runs 30 ps or more ahead at the slow
corner, past what the 36 ps bound allows for most leaves, and the tree's leaves hold about 40
registers each at the slew aim of 80 ps. The SRAM inputs need a median of 1.1 ps, on the staging
banks clocked 30 ps ahead at the slow corner, where the lead is again worth less at the fast
corner.

r55: clean rebuild
------------------

Commit 1b778f5 was cloned into a new folder with ``build/`` linked to an empty folder, and
``make signoff`` ran the flow to GDS, the whole sign-off run, the project's own checks and the
views. It took 27 min 8 s and ended with exit 0::

    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS ingress_edge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock skew (slow): PASS
    clock skew (fast): PASS
    scan shift: PASS, 16 chains
    four-state: PASS
    clock phase: PASS
    floorplan check: PASS
    view pins: PASS
    view timing (func, slow): PASS
    view timing (shift, fast): PASS

The synthesized netlist, the final netlist and the final DEF equal those of run r54 byte for byte
(md5 fd21a00f..., e335a84a... and 67780720...), and so do the views' LEF, netlist, functional
constraints and slow and fast functional models. The LEF equals release 1.2's. CI passed on a clean
clone of the same commit with an empty HOME in 6 min 6 s.

r56: release run
----------------

``signoff run signoff/ingress_edge.toml --release -j 8`` in the clean clone of r55, on its layout,
took 16 min 20 s and ended::

    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS ingress_edge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not reached
--------------------

- Hold at the fast corner is +5.1 ps in both modes, 0.1 ps over the +5 ps that the recovery must
  keep, on a staging SRAM's write data. The flow also times shift-mode hold with the functional
  constraints and ``scan_en`` held at 1, while the shift constraints put every input on clk_core, so
  a port path that the flow does not see (``rst_div4_n`` to ``div4_reset_sample``) read +3.6 ps in
  r52. It meets +5 ps in r53 and r54, but the flow does not check it.
- The input ports keep 748 hold cells, against 899 in r40, on endpoints that need about 40 ps from a
  minimum external delay of 0 and the margin of 10 ps that sign-off's +5 ps needed. The attempts on
  this class were port leaves led 15 ps at the slow corner within 30 ps (442 cells at global route
  before the missed-ends repair, 7 after it, on the unfrozen pins; 1,045 on the frozen pins), and
  led 15 ps at the fast corner within 36 ps (748), whose first run stopped on one overflowing gcell
  edge until the full reroute was added. The class has no target of its own, and the total is
  within 2,300.
- Power recovery on cells with setup slack saved about 0.1 mW, and swapping thresholds nothing to
  speak of, because standard-cell leakage at TT is 0.04 mW. Nearly all of the 18.4 mW saved is the
  SRAM clock gates.
- The placed cell count is 52,040 against the estimate of about 47,000.
- The views' timing figures change (see *Ingress edge integration notes*, section Changes from
  release 1.2); the LEF equals release 1.2's.
