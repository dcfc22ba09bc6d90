r79 onward: spare cells for metal-only changes (release 1.7)
============================================================

Release 1.7 is release 1.6's design with 65 groups of spare cells in the base layers, so that the next change can
be made in metal alone, signed off at both grades on one layout. The plan is in *Cisticola-FE ingress edge*,
section Spare cells, and its review in *Design review*, section Ninth reading: spare cells. The outline, the pins
and the limits are release 1.6's, and the flow still optimizes at 1.25 GHz.

The spare plan as built
-----------------------

``flow/spares.tcl`` makes each group of a tie-low cell and twelve cells in LVT, abutted in one row piece: two
SDFHx1 scan flops, two NAND2x1, two NOR2x1, an AOI22x1, an AO22x1, an XNOR2x1, two INVx1 and a BUFx2, 6.43 um
wide and 1.74 um2. Every input of a group, the flops' D, SI, SE and CLK too, sits on the group's own tie net
``spare_gNNN_lo``; outputs are open. The floorplan stage of r79 printed::

    spares: 65 groups, 845 cells (715 placed), 112.8 um2
    starting utilization 55.32%: cells 9547.3, spares 112.8, taps 127.7 and macros 9735.6 um2 in a core of 35288.7 um2
    starting utilization without spares 55.01%

=========================  ======  =====  =============================================================
groups                     count   cells  where
=========================  ======  =====  =============================================================
lattice                    38      494    a checkerboard of 20 um from the core's corner, nearest free spot
fill                       17      221    rows still beyond 23.5 um of a group, mostly beside macros and edges
register port              3       39     among ``u_register_port`` registers, after global placement
egress selection control   3       39     among its header, decision and request registers
lookup context control     2       26     among the context count, head, tail and header context registers
staging write control      2       26     among the write pointer, row, beat count and skid registers
total                      65      845    112.8 um2, 0.32% of the core; 130 flops
=========================  ======  =====  =============================================================

With the spares, release 1.6's netlist at 11 contexts starts at 56.70% (56.38% without), over the ceiling of
56.5% in the frozen outline, so ``LOOKUP_CONTEXTS`` is 10: 55.32% with the spares, 55.01% without. At 9 the
start would be near 53.9%. The cost of 10 contexts, from sign-off's testbench run at 10 in r79: the burst bounds
fall from 549 and 398 beats to 541 and 395, the bursts measured 568 and 412 beats (576 and 423 at 11), and the
in-flight count settles at 75 and 141 after the build-ups (76 and 142). The sustained rates (1000 beats and 500
headers per kcycle) and the latency of 12 cycles stay. The routed layout has 51,386 cells, 845 of them spares
(52,676 in release 1.6).

The floorplan check on r80's routed layout (``make check-final-floorplan``)::

    pass  spare groups: 65 groups (plan 65)
    pass  spare reach: 50541 function cells, 0 beyond 25 um of a group's middle, worst 21.52 um (input5827), mean 11.01 um

Every function cell has a group within 21.52 um (Manhattan, cell centre to group middle). Within 25 um of each
region's median point stand 6 groups at the register port, 4 at the egress selection's control, 3 at the context
control and 4 at the staging write control. The picture ``runs/spare_cells.png`` (``make picture-spares``) shows
the groups of r80's layout: the region groups yellow, the lattice and fill groups red, each drawn larger than it
is, over the routed cells.

r79: the first layout with spares
---------------------------------

Run r79 is the whole flow (``make final``, 7 min on 8 threads) from the RTL at 10 contexts with the spares. The
flow read +42.7 ps of setup and +10.2 ps of hold at the end. Sign-off's logic checks on the 1.25 GHz
configuration passed with the spares in, and none needed an entry::

    PASS  structure    6 of 6 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  rtl          6 of 6 items passed, 88 s
    PASS  crossings    2 of 2 items passed, 106 s

The project's scan check left out the 130 unused spare flops, whose four inputs sit on their tie nets, and shifted
all 16 chains. Sign-off's timing at 1.25 GHz passed, but its worst hold at FF was +4.6 ps, under the target of
+5 ps, at ``u_staging_buffer.u_stage_bank0_low.u_macro/wd_in[167]`` from ``skid_data[167]``. The flow read +10.2 ps
on the same path. Sign-off's clock to the SRAM came 4.1 ps later (177.9 ps against 173.8 ps) and its data 1.6 ps
earlier (232.9 ps against 234.5 ps). The SRAM clock wire behind the ICGx8DC reads slower in sign-off's extraction,
as r50 found on other SRAM clock wires.

r80: hold uncertainty at the SRAM clock pins
--------------------------------------------

The flow now times hold at every SRAM clock pin with 14 ps of uncertainty in place of the constraints' 8 ps
(``SRAM_HOLD_UNCERTAINTY``, ``flow/corners.tcl``), and sign-off reads the constraints alone. Run r80 is r79 with
that change; the floorplan and placement are byte for byte r79's. Sign-off on r80::

    1.0625 GHz (signoff run signoff/ingress_edge.toml --record, 27 min 42 s):
    PASS  slack        36 of 36 items passed, 383 s
    PASS  mutants      2 of 2 items passed, 1474 s
    PASS  faults       6 of 6 items passed, 179 s
    SIGNOFF PASS ingress_edge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    1.25 GHz (signoff run signoff/ingress_edge_1250.toml --record):
    PASS  slack        36 of 36 items passed, 512 s

Worst slack of r80 in ps, by capture clock; hold is the same at both grades:

========  ======  ======  =========  =========  =========  =========
grade     mode    corner  clk_core   clk_div2   clk_div4   SRAM pins
========  ======  ======  =========  =========  =========  =========
1.25      func    SS      +86.3      +110.5     +260.9     +107.2
1.0625    func    SS      +223.3     +243.2     +342.8     +244.1
both      func    SS hold +22.5      +40.0      +40.0      +82.0
both      func    FF hold +8.9       +10.8      +16.1      +10.3
both      shift   FF hold +8.9                             +10.3
========  ======  ======  =========  =========  =========  =========

The worst setup path at both grades is the flow ring's count (``match_bits[8]`` to ``count_value[5]``), the worst
hold at FF a scan link inside the lookup window (``g_slot[10].word[173]`` to ``g_slot[3].word[185]/SI``), and the
worst SRAM hold at FF the staging SRAM write input ``bank0_low wd_in[173]``. Shift setup at SS is +6.19 ns.

Hold cells
----------

``make hold-report HOLD_STAGE=final``:

=================  =============  ==========  ==========
class              release 1.6    r79         r80
=================  =============  ==========  ==========
SRAM write data    884            408         555
other SRAM pins    24             36          53
input ports        597            715         714
registers          13             106         86
scan links         53             59          58
mixed              16             1           5
total              1,587          1,325       1,471
=================  =============  ==========  ==========

The hold uncertainty at the SRAM clock pins costs 146 cells (147 more on SRAM write data, 17 more at other SRAM
pins, 20 fewer at registers), for the 5 ps that sign-off's extraction takes there. Against release 1.6, the input
ports took 117 cells more and the registers 73 more. Their cause was not separated: the port registers' lead
bound (29 ps in place of 36 ps), the netlist at 10 contexts and the placement with spares all changed at once.
The release 1.6 column is ``make hold-report`` on release 1.6 rebuilt (DEF equal to
r74's).

Congestion
----------

``make congestion`` routes the recover stage's database again on the global grid. On r80 its route has no
overflow and no gcell edge over capacity (two were one track over in release 1.6's bank 0 staging gap). Free
tracks per open gcell, fewest and median:

===============  ========  ========  ========  ========  ========  ========
window           M2        M3        M4        M5        M6        M7
===============  ========  ========  ========  ========  ========  ========
staging face     0 / 7     0 / 6     1 / 7     0 / 7     1 / 5     0 / 5
staging channel  0 / 7     0 / 8     0 / 8     0 / 8     1 / 6     0 / 7
register port    0 / 5     0 / 8     2 / 8     2 / 9     1 / 6     1 / 6
===============  ========  ========  ========  ========  ========  ========

Every gcell at the staging pin face keeps at least one free track on M4 and M6, the layers that cross it, and
beside the register port at least one on M4 to M7. No spare stands in the face strip.

Metal-only changes worked on the layout
---------------------------------------

``make spare-whatif`` joins spare pins to chosen nets in memory on r80's routed database, gives the touched nets
placement estimates and the rest the layout's SPEF, and times each case at 1.25 GHz. Slacks in ps:

===========  ===================================================  =======  ============  ==============
case         change                                               wire um  existing end  new paths
===========  ===================================================  =======  ============  ==============
A            clk_div4 bit at 0x2000 bit 4, read back, gating the  168.0    95.92 to      +146.47 setup,
             in-flight term of path selection                              93.88         +49.16 hold FF
B(i)         XNOR2 into the egress selection's credit compare     65.3     95.92 to      +113.56
                                                                           95.92
B(ii)        XNOR2 in the lookup context compare                  2.3      unchanged     +151.9
B(iii)       AO22 on the staging write control's skid enable      112.9    unchanged     +133.5
C clk_core   one more stage on ``tables_ready``                   12.4     92.08 to      +382.03
                                                                           92.31
C clk_div2   one more stage on ``credit_sample[0]``               46.9     unchanged     +973.64
C clk_div4   one more stage on ``request_sample``                 26.4     unchanged     +374.19
===========  ===================================================  =======  ============  ==============

The new flops of A and of C on clk_div4 and clk_div2 come at 283.3, 284.5 and 272.1 ps at SS, within their clocks'
spreads. The estimates read 58 ps pessimistic to 7 ps optimistic against the SPEF at the ends of the cases.

The hold cells of release 1.6, separated (r81 to r86)
-----------------------------------------------------

Runs r81 to r85 are release 1.6's commit built on 4 threads with one setting changed at a time; r81 is release
1.6's layout byte for byte (DEF md5 81902728) and r84 release 1.5's (85b8579a). Figures are the flow's final
reports and ``make hold-report``:

=====  ============================================  =====  =========  ===========  ========  =============
run    settings                                      hold   SRAM       input ports  worst     clk_core skew
                                                     cells  write                   hold FF   SS / FF
=====  ============================================  =====  =========  ===========  ========  =============
r81    release 1.6                                   1,587  884        597          +10.17    63.7 / 51.9
r82    SRAM_CLOCK_DELAYS = 0                         2,655  1,647      893          +10.13    88.6 / 60.1
r83    optimized at 1.0625 GHz (func.sdc)            863    313        424          +10.09    71.5 / 37.4
r84    both (release 1.5)                            1,042  497        426          +10.11    75.8 / 37.2
r85    r81 with the write-launch branch tree change  1,500  532        881          +9.41     59.0 / 40.7
r86    r85's change on r80's placement               1,494  608        663          +9.66     55.4 / 29.6
=====  ============================================  =====  =========  ===========  ========  =============

The data paths into the staging SRAMs are alike in r81 and r83 (a 40 to 41 ps clock-to-output and 46 to 64 ps
through an INV and an AO32 at FF). Their clocks are not: capture less launch is 44.5, 45.1 and 55.2 ps at three
staging SRAMs in r81 against 23.5 to 29.9 ps in r83. On release 1.6's placement the nearest clk_core leaf to those
SRAMs has its upper levels at x = 34 to 45 um, so the buffer beside them drives 132 to 182 um of wire to the
gates at x = 152 um, 21.7 to 35.2 ps at SS and FF alike. The gate window binds at SS, and at FF the cells speed up
while the wire does not. The new netlist's placement therefore adds the cells, and the delay buffers take some
away (r82). r83 got past the recover stage only by letting one track over at one gcell edge through, so it is no
valid layout. The tree change of r85 also tries the levels above the clock branch of each SRAM's write data
launches and takes the level whose SRAM comes earliest at FF. It recovers 352 write-data cells on release 1.6's
layout, while the input ports take 284 more (hold repair there swapped link input buffers for delay cells in r81
and added cells in r85). On r80's placement it gives 1,494 cells against 1,471, so release 1.7 does not take it.

The tree stage's stop on clk_core's skew (r87)
----------------------------------------------

The tree stage printed the registers at 246.9 to 327.7 ps on release 1.6, an early-derated minimum against a
late-derated maximum before the SRAM gates and port leaves are hung (28.6 ps of it the derates, 17.3 ps the
timer's early and late split). Its new stop routes the saved tree globally, prices M4 to M7 midway between the
kit's capacitance and one fitted from release 1.6's extracted clock nets, reads late arrivals without derates and
judges clk_core's skew with the SRAM pins. On six layouts of release 1.6's placement (SRAM_GATE_SKEW_MAX 20, 30,
40, 45, 50, 60 ps) the estimate came within -7.3 to +5.0 ps of the routed skew at SS and FF:

====================  ==============  ==============  =========
layout                SS est/routed   FF est/routed   stop
====================  ==============  ==============  =========
release 1.6 (60 ps)   65.7 / 63.7     51.8 / 51.9     pass
20 ps                 90.5 / 88.6     65.1 / 60.1     stop
30 ps                 91.5 / 89.4     64.1 / 63.1     stop
40 ps                 92.7 / 100.0    62.9 / 68.8     stop
45 ps                 78.7 / 79.0     57.2 / 57.0     stop
50 ps                 77.4 / 73.3     54.1 / 52.0     stop
r80 (release 1.7)     58.8 / 54.0     31.8 / 28.3     pass
====================  ==============  ==============  =========

The capacitance was chosen after four of the six; 45 and 30 ps were measured after. The stop sits at 72 ps, the
80 ps limit less 8 ps. It stops two layouts that route within the limit (73.3 and 79.0 ps). A single staging
SRAM's arrival reads up to 13.1 ps off, so only the skew figure meets the 10 ps bound. The tree of every layout
is byte for byte the same with and without the stop.

r88: the clean rebuild with the release bars
--------------------------------------------

Run r88 is ``make signoff SIGNOFF_RUN_OPTIONS=--release`` of commit 59579a6 on a fresh clone with an empty build
folder (63 min). It rebuilt the DEF byte for byte as r80's (md5 81bbef5a); the GDS differs only in the time stamps
of its library and cell records. The tree stage printed its estimate and passed::

    cts: clk_core skew with the SRAMs at the slow corner estimated at 58.8 ps over 18303 clock pins, ... (stop at 72.0 ps)

Both configurations, and the own checks::

    PASS  record       44 of 44 items passed, 0 s
    SIGNOFF PASS ingress_edge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ingress_edge_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock skew (slow): PASS
    scan shift: PASS, 16 chains
    floorplan check: PASS
    clock skew: failed on skew_late_flop.tcl, as it should
    view timing (func_1250, fast): PASS
    patch: the self-check failed on the damaged patch, as it should

The sixteen chains hold 1,222 or 1,223 flops each, and the views' LEF has md5 1075d681, release 1.6's. The slow
and fast functional models give minimum periods of 728.9 and 497.0 ps at 1.0625 GHz and 724.6 and 492.8 ps at
1.25 GHz, and every sampled port arc lies within 1.32 ps of flat timing.

Failed runs and findings that decided something
-----------------------------------------------

- Floorplan stage with a lattice pitch of 24 um: 79 groups, 37 of them fill; at 20 um 65, at 22 um 59. The pitch
  of 20 um keeps the lattice the larger part (38 of 55 placed at the floorplan).
- r79: sign-off hold +4.6 ps at FF at a staging SRAM write input, under the target; fixed by r80.
- The first study on r79 gave B(i) 2.19 ps on an existing path, because its tap hung 42.5 um of wire on a scan
  flop's QN; the study's B(i) now takes the cells of the group at the flop.
- r82: without the delay buffers clk_core's skew reads 88.6 ps, over 80 ps, and hold cells rise to 2,655.
- r86: the tree change that served release 1.6 gives 23 more hold cells on release 1.7's placement; not taken.
- The fill walk with an allowance of half the step and two rows, walking each row piece's east end and the top
  row, makes 67 groups (19 fill) in place of 65, and so a new layout; release 1.7 keeps 65 and the floorplan
  check's reach item (worst 21.52 um).
