r70 onward: the 1.25 GHz speed grade
====================================

Release 1.6 adds a 1.25 GHz grade of the ingress edge that drops into the same place as the 1.0625 GHz one: the
same outline, pins and abstract, one layout signed off at both grades. The flow now optimizes with the 1.25 GHz
constraints (constraints/func_1250.sdc), and sign-off times the one layout with each grade's configuration.

Release 1.5 at 800 ps (r70)
---------------------------

Run r70 is release 1.5's routed layout (r68's, rebuilt byte for byte, DEF md5 85b8579a) timed by the sign-off
command with the 1.25 GHz configuration, ``signoff run signoff/ingress_edge_1250.toml --only timing``::

    FAIL  slack        35 of 36 items passed, 372 s
            fail setup/func/SS: -0.078193 ns (at least 0), u_egress_select.u_flow_ring.match_bits[14]$_DFFE_PP_/QN to u_egress_select.u_flow_ring.count_value[7]$_DFFE_PP_/D; 149 of 43054 endpoints miss, by 3.916 ns in all

Worst setup at SS by capture clock: clk_core -78.2 ps, clk_div2 -73.6 ps, clk_div4 +225.5 ps. Hold does not
change with the period. ``make path-classes PATH_SDC=constraints/func_1250.sdc`` on the same layout lists the 20
worst paths of each group on the flow's extraction and classes each by the first cause that holds (a port end
with an external delay over the block's own data path; SRAM access and setup at least half of the path; clock
skew of -40 ps or worse; wire at least 20% of the path over 100 um or more; else logic depth). The flow's
extraction reads the worst path 9 ps worse than sign-off.

========================  =========  =========  ====  =====  ====  =====  ====
group                     release    release    SRAM  logic  wire  clock  port
                          1.5 (r70)  1.6 (r74)
========================  =========  =========  ====  =====  ====  =====  ====
clk_core to clk_core      -87.1      +37.9      0     18/20  0     2/0    0
clk_core and clk_div2     -80.7      +36.7      0     12/12  0     8/8    0
clk_div2 to clk_div2      +822.3     +812.8     0     20/20  0     0      0
clk_div4 crossings        +219.5     +199.7     0     20/20  0     0      0
SRAM reads                -61.0      +80.2      14/14 3/2    0     3/4    0
SRAM writes               -17.9      +81.8      0     17/16  0     3/4    0
ports                     +170.8     +175.2     0     0      0     0      20/20
========================  =========  =========  ====  =====  ====  =====  ====

Worst slack in ps at 1.25 GHz, and the classes of the 20 worst paths as release 1.5 / release 1.6. Four groups
failed in release 1.5 (20, 20, 5 and 4 of their 20 worst paths), and none in release 1.6. No path is classed as
wire over distance in either (at most 28.5 ps of wire on a listed path). The worst path of each class in r70, in
ps:

=========================  ==========================================  ======  =====  ======  =====  =====
group, class               endpoint                                    slack   cells  stages  wire   skew
=========================  ==========================================  ======  =====  ======  =====  =====
clk_core, logic            u_flow_ring.count_value[5]                  -87.1   822.3  14      2.2    -13.3
clk_core, clock            header_unretired_now                        -67.0   782.6  24      5.0    -40.6
clk_core/div2, logic       u_xbar_egress.credit_count[95]              -80.7   782.2  14      5.2    -16.7
clk_core/div2, clock       u_staging_buffer.beat_count[6]              -74.0   778.4  15      2.1    -56.0
clk_div4, logic            u_register_port.reg_rdata[20]               +219.5  433.0  8       10.0   -3.8
SRAM read, SRAM            u_route_lookup.route_read_data[0]           +273.1  424.2  3       2.2    -61.4
SRAM read, logic           header_unretired_next                       -61.0   782.2  21      3.0    -27.4
SRAM write, logic          g_bank[1] flow SRAM addr_in[1]              -17.9   708.0  11      17.6   -18.3
port, budget               link_ready (320 ps outside)                 +170.8  244.2  3       12.5   -28.5
=========================  ==========================================  ======  =====  ======  =====  =====

The flow ring's count path is a match decode and a chain of five full adders (96.5, 62.5, 115.5, 63.0 and
54.7 ps) behind a 119.2 ps clock-to-output, all at RVT or LVT. The flow SRAM address path carried three hold
buffers (114.7 ps) while it missed setup by 17.9 ps. The failing paths had been met at 941 ps with margin only,
since release 1.5's flow optimized at that period. The plan (*Cisticola-FE ingress edge*, section Speed grades)
therefore retimes nothing and lets the flow optimize at 800 ps.

Runs
----

r71
    The flow with the 1.25 GHz constraints and nothing else changed. Starting utilization 56.38% (limit 56.5%);
    placement met 800 ps with ideal clocks (+43.1 ps). The final stage read +39.9, +88.7 and +233.2 ps on
    the flow's extraction, with 1.1% SLVT cells (565). ``make check-skew`` failed::

        FAIL  skew clk_core: 88.6 ps between the earliest and latest clock pin (limit 80 ps)
        info  skew clk_core: 49.8 ps between the registers alone, SRAMs at 247, 249, 255, 284, 284, 296, 317, 319, 330, 331 ps

    The four staging SRAMs came last. The clock tree stage had two levels to offer each staging gate: the one
    beside its clk_div2 launches (gate pairs -13 to -20 ps on the global-route estimate, SRAMs 336 to 351 ps)
    and the one above (gate pairs -64 to -83 ps, beyond SRAM_GATE_SKEW_MAX of 60 ps). One level moves a gate
    by 50 to 70 ps.

r72
    The clock tree stage may put up to three BUFx4 delay buffers in front of a staging gate's feed buffer, at
    each level (about 24 ps each at SS), with SRAM_GATE_SKEW_MAX lowered to 50 ps for routing margin. Skew
    73.3 ps, gate pairs -47.1 to -15.3 ps at SS. One gate (bank 0, low half) stayed on the lower level, whose
    pair was -25.5 ps, because the next choice read -51.1 ps. The global-route estimate of each gate's worst
    pair came within 3 ps of the routed one (-48.6 against -47.1, -41.6 against -38.8, -33.2 against -33.0,
    -25.5 against -23.7).

r73
    SRAM_GATE_SKEW_MAX back at 60 ps, its release 1.5 value. Every staging gate takes the upper level and one
    delay buffer. Skew 63.4 ps, gate pairs -57.0 to -30.6 ps at SS (-35.1 to -1.7 at FF). The sign-off
    command's parasitics group failed on three nets, because each delay buffer and the net behind it had one
    name (sram_clock_delay_6_0 and two more); the timing groups passed at 1.25 GHz.

r74
    The nets behind the delay buffers are named apart (sram_clock_delayed_INDEX_STEP). The routed layout equals
    r73's in timing; sign-off's parasitics and timing groups passed at 1.25 GHz.

r75
    A clean ``make signoff`` of commit 6588ae3 on a fresh clone rebuilt the layout of r74 byte for byte (DEF md5
    81902728). The 1.0625 GHz run passed every group but the record, whose figures were still release 1.5's::

        FAIL  record       42 of 44 items passed, 0 s
                fail setup_slack_ns: 0.17832, recorded as 0.058749 (within 0.0188)
                fail wire_length_um: 5.2856e+05, recorded as 5.4174e+05 (within 1.08e+04)

    The run was stopped in its 1.25 GHz part.

r76
    Whole sign-off runs of r74's layout with ``--record`` at both grades. The 1.0625 GHz run ended SIGNOFF PASS.
    The 1.25 GHz run failed its power and drop groups twice on the workload: first because the bench ran at
    0.94118 ns where the mode signs off 0.8 ns, then because the period was written without its plus sign::

        fail period/clk_core: the workload test=workload runs clk_core at 0.94118 ns, and the mode func signs it off at 0.8 ns; pass the bench that period in power.workload
        error run: power.workload: a run is a string such as "+test=reset +seed=1", not 'period_ns=0.8'

    With ``workload = "+test=workload +period_ns=0.8"`` the two groups passed in a run of their own with
    ``--only power,ir --record``, and runs/signoff.csv holds both configurations' figures.

r77
    A clean ``make signoff`` of commit cce359b on a fresh clone (58 min) rebuilt the layout byte for byte as r74's
    (DEF md5 81902728) and exited 0. Both sign-off runs ended SIGNOFF PASS, the record checks included::

        PASS  slack        36 of 36 items passed, 460 s
        PASS  power        3 of 3 items passed, 642 s
        PASS  ir           2 of 2 items passed, 807 s
        PASS  record       44 of 44 items passed, 0 s
        SIGNOFF PASS ingress_edge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
        PASS  slack        36 of 36 items passed, 236 s
        PASS  power        3 of 3 items passed, 684 s
        PASS  ir           2 of 2 items passed, 856 s
        PASS  record       44 of 44 items passed, 0 s
        SIGNOFF PASS ingress_edge_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    Every own check passed, and each bad input failed as it should (the skew check's two, the chain list, scan
    shift, four-state and phase), the views of both grades passed their check, and the patch script's checks
    passed. The tie faults are judged in the 1.0625 GHz configuration only, since both grades build one source.

r78
    Release runs of r77's layout (``signoff run ... --release``, here on r74's build, byte-equal): SIGNOFF PASS
    for ingress_edge (30 passed, 24 min) and for ingress_edge_1250 (29 passed, 20 min).

Results
-------

Sign-off figures of the layout of r74 (runs r76; the timing of the 1.25 GHz grade is also that of r74's own run),
worst slack in ps:

================  ==========  ===========  ===========  ===========
grade, mode       setup SS    setup FF     hold SS      hold FF
================  ==========  ===========  ===========  ===========
1.0625 GHz, func  +178.3      +416.9       +34.4        +6.8
1.25 GHz, func    +41.4       +283.3       +34.4        +6.8
shift, both       +6,292.2    +6,492.7     +34.4        +6.8
================  ==========  ===========  ===========  ===========

By capture clock at SS: clk_core +178.3 / +41.4, clk_div2 +193.9 / +61.2, clk_div4 +304.6 / +204.7 ps at
1.0625 / 1.25 GHz. The worst setup path at 1.25 GHz ends at u_egress_select.header_unretired_next, the worst hold
path at FF runs from the staging skid register (skid_data[143]) to the bank 0 low SRAM's wd_in[143], in both
modes. Sign-off's clock figures are the same at both grades: clock skew 43.5 ps, port register skew 30.2 ps
(limits 47.1 and 40 ps), clock slew 54.9 ps at TT.

``make check-skew`` on the final layout (slow corner, fast in brackets): clk_core 63.4 ps with the SRAM pins
(51.7), registers alone 47.5 (28.2), clk_div2 11.9, clk_div4 1.5; insertion 306.9, 287.2 and 289.0 ps; register
pairs clk_core to clk_div2 -30.6 to 15.1 ps, clk_div2 to clk_core -12.7 to 31.6 ps; the 516 gate pairs -57.0 to
-30.6 ps (-35.1 to -1.7 ps).

===============================  =============  =============
figure                           1.0625 GHz     1.25 GHz
===============================  =============  =============
workload power, TT (estimate)    49.82 mW       58.44 mW
leakage (SRAMs 1.29 mW)          1.31 mW, 2.6%  1.31 mW, 2.2%
static drop (estimate)           0.75%          0.87%
===============================  =============  =============

The layout has 52,676 placed cells (31,751 logic, 20,705 flops, 220 clock gates), 10,797.9 um2 of cells,
56.38% starting and 58.55% routed utilization, 361 SLVT cells (0.7%; release 1.5 had 390). Standard-cell
leakage at TT is 17.5 uW, of which the SLVT cells take 3.2 uW (``make power-breakdown``). Hold cells number
1,587 against 1,042 in release 1.5: 884 on SRAM write data (497), 597 at input ports (426), 53 on scan links
(39). ``make hold-report`` does not say why the staging write data took more; the staging SRAMs come nearer the
registers' mean at SS but three of them later at FF (172.8 to 186.5 ps against 161.9 to 170.8 ps in release
1.5), and the netlist is new. The LEF abstract equals release 1.5's (md5 1075d681).

Congestion before detailed routing
----------------------------------

``make congestion`` routes the recover stage's database again on the global grid. Its route leaves two gcell
edges one track over, both in the gap between the two bank 0 staging SRAMs (y 61.6 to 62.1 um), where the
flow's own route of that stage had none after its full reroute. Of the gcells with a track free before routing,
the staging pin face has 5 of 3,540 at 100% or more in the fuller direction (at most 102.8%, 99th percentile
94.6%), M3 and M7 the fullest layers there (304 and 63 gcells full); the lookup window has none (99th percentile
77.8%), with M2 the fullest (266 full). The picture is
runs/congestion_global_route.png. The margin at the staging pin face is therefore about one track, and it stays
listed.

Flow findings
-------------

- The clock tree stage picks a staging gate's level in a plain loop. On release 1.5's placement its DEF was byte
  equal to the one before (md5 2b60d930). The loop also mends the last fallback (no level within the gate's
  window), which had taken only the pair's figure and would have stopped the stage.
- ``make hold-trace`` replayed release 1.3's two-pass hold repair and was removed with its script.
- STA-1556 came from no constraint. Each change of mode by name (``set_mode``, ``read_sdc -mode``) warned once the
  mode had two scenes: 6 in each of the repair, global-route, recover, route and final stages and 18 in the ECO
  stage of release 1.5's flow, 48 in all. The set-up, the stage summary and the ECO stage's second reading of the
  constraints now change scenes with ``set_scene``, and no stage log of r74 or r77 holds the warning. The run-end
  checks of the layout tool also name no scene; their warning is let pass by the stage hook and is not printed.
  Repair to final on release 1.5's stitched layout gave byte-equal reports, DEF, netlist and SPEF after the
  change.

Tests
-----

The RTL is release 1.5's. ``make bench-contexts CONTEXTS="6 16"`` on commit 1e4d405 passed 23 of 24 runs; the
mixed burst at 6 contexts failed as listed since r44. Sign-off's bench, coverage, mutants, gate-level runs and
tie faults passed in r76 (1.0625 GHz). ``make check-own check-own-bad`` on r73's layout passed, and every bad
input failed as it should. The views of both grades were held to flat timing within 1.05 ps (``make views
check-views`` on r74's layout).

Not done
--------

No RTL path was retimed, so no equivalence or testbench result changed with the grade. The hold cost at the
staging write inputs was measured but not traced to its cause. The delay buffers were tried only at the staging
gates, whose enables come from clk_div2.
