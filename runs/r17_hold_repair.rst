r17 to r22: hold repair at its causes, a gated scan_out and the frozen outline
==============================================================================

The layout of r15 needed 17,565 hold cells (1,401.1 um2) in a block of 66,583 cells, more than a quarter of
them. Runs r17 to r22 find where those cells went and remove the causes in the flow. They also take the outline
from the settings at its frozen size and hold ``scan_out`` low in operation. Every run is on the current RTL
(LOOKUP_CONTEXTS = 14), with the SRAMs' typical views, so figures through a macro are estimates.

======  ===============================================================================================
Run     What was run
======  ===============================================================================================
r17     ``make final``: outline from the settings, stages reordered to place, tree, stitch, repair, chains
        ordered by clock arrival, delay cells freed for hold repair, ``scan_out`` gated with scan_mode
r18     ``signoff run --only timing,electrical`` on the layout of r17
r19     ``make final``: r17 with timing repair on global-route estimates instead of placement estimates
r20     ``make final``: r19 with the SRAMs clocked 30 ps ahead of the registers (``SRAM_CLOCK_LEAD``) and
        scan_mode freed for the slew repair at global routing
r21     ``signoff run --only timing,electrical`` on the layout of r20
r22     ``signoff run --only power`` on the layout of r20
======  ===============================================================================================

The flow of r20 is the one in the repository. ``make hold-report HOLD_STAGE=<stage>`` counts the hold cells of
a stage by the class of the endpoints that they pad, and ``make sram-hold`` reports the hold at every SRAM input
of the stitched layout before repair. The figures for r15 come from the committed flow of r15 rebuilt in a
scratch folder, which reproduced its layout exactly (17,565 hold cells, setup +102.93 ps on clk_core).

Hold cells of r15
-----------------

A cell counts as a port cell when it lies on a path from an input port, and otherwise takes the class of the
endpoints that it reaches.

=====================  ====================  ====================  ==========================
Class                  after the tree stage  final                 endpoints (final)
=====================  ====================  ====================  ==========================
Scan shift links       6,903                 9,728                 8,852 SI pins
SRAM inputs            5,111                 5,113                 1,081 pins (1,027 ``wd_in``)
Input ports            1,923                 2,148                 580
Functional registers   29                    35                    28
Shared by classes      539                   541                   342
Total                  14,505 (1,142.2 um2)  17,565 (1,401.1 um2)  
=====================  ====================  ====================  ==========================

At the tree stage the functional repair added 10,738 cells and stopped at its buffer limit with hold still 30 ps
short::

    final |      30 |   10442 |            0 |    +4.1% | -30.312 | -1538.969 | u_link_ingress.beat_data\[333\]$_DFF_P_/D

The shift repair then added 3,767 more, 3,582 of them on scan links. Global routing added 3,060, nearly all on
scan links that met hold narrowly. Every cell was a buffer (13,430 BUFx2, 4,134 BUFx4 and one BUFx3). Two
causes stand out. The scan links took
9,728 cells because the chains were stitched before the tree, by position alone, so a link could run from a
register clocked early to one clocked late. The SRAMs took about five buffers a write-data pin, because their
hold time is about 50 ps and the delay cells were barred.

Scan links: stitching behind the tree
-------------------------------------

The stages now run place, tree (``make cts``), stitch, repair (``make repair``), each saving its database. The
stitch stage times the clock leaf of every scan flop at the fast corner and cuts the core into 16 columns as
before, keeping a leaf in one chain where the counts allow. Within a chain it visits the leaves from the latest
to the earliest, in steps of 5 ps (``SCAN_ARRIVAL_STEP``), so that every link runs into a leaf clocked earlier
or within a step. The chains keep their ports and 1,346 or 1,347 flops each::

    stitch: 21538 scan flops on 907 clock leaves, clocked 164.0 to 179.1 ps at the fast corner, into 16 chains
    chain  0:  1347 flops,  8421.4 um flop to flop, 0 links into a later leaf, ...

In the repair stage of r20 the shift pass found no endpoint that missed hold, and the scan links kept 393 cells
in all. The price is wire. The chains measure 153,686 um from flop to flop, against 25,395 um in r15, because a
chain visits its leaves one by one and the leaves of the tree overlap. Global routing of r20 left 10 gcell edges
one track over their adjusted capacity (2 in r15), all with free tracks, and detailed routing ended with 0
violations.

Two tries in a scratch copy, taken to the repair stage, show why the leaves are kept together. Ordering the flops
of each 5 ps step by position alone, across leaves, cut the wire to 71,280 um but needed 5,047 hold cells on
scan links, because a link between two leaves loses the credit for the clock path that they share and takes the
5% derates on the rest. A step of 10 ps instead of 5 changed neither the wire nor the hold cells by more than
1%.

Delay cells for hold repair
---------------------------

``LAYOUT_DONT_USE`` bars ``*xp*_ASAP7*``, which holds HB1xp67 to HB4xp67. They are now freed (LVT and RVT,
``HOLD_CELLS``) for the two hold repairs of each stage alone and barred again afterwards, so that no slew or
setup repair takes them for drive. Of the 2,532 hold cells of r20, 2,506 are delay cells (1,628 HB1, 296 HB2,
307 HB3 and 275 HB4).

SRAM inputs: clock arrival and estimates
----------------------------------------

The SRAM clocks hang on the register tree at the level that comes nearest the registers' mid arrival at the slow
corner. ``make sram-hold`` on the stitched layout of r19 (global-route estimates, fast corner, before repair)
gives the cost of that aim:

=================================  ==================  ==================  ==================
Figure                             r19, table SRAMs    r19, staging SRAMs  r20, all SRAMs
=================================  ==================  ==================  ==================
Registers clocked                  165.6 to 187.1 ps   165.6 to 187.1 ps   167.2 to 190.2 ps
SRAMs clocked                      176.9 to 188.1 ps   185.9 to 198.9 ps   153.2 to 179.6 ps
Input pins that miss hold          12 of 380           431 of 1,056        95 of 1,436
Summed miss                        31 ps               7,108 ps            540 ps
Pins that miss 20 ps earlier       0                   142                 0
Pins that miss 40 ps earlier       0                   0                   0
Worst setup into the SRAMs         150.5 ps            164.1 ps            107.7 ps
Worst setup out of the SRAMs       31.3 ps             543.7 ps            74.5 ps
=================================  ==================  ==================  ==================

The staging SRAMs are clocked up to 12 ps after the latest register at the fast corner, and their write data
come from registers beside the column, so most of their inputs miss hold. Clocking the SRAMs earlier moves the
same amount from hold to setup at their inputs, and the setup margin there is 150 ps or more. Out of the flow
SRAMs it adds setup margin on the worst clk_core path (SRAM read to ``header_unretired_next``). The limit is the
skew target of 80 ps over every clk_core clock pin. In r17, on the same tree as r15, the routed SRAMs arrived
between 282 and 309 ps at the slow corner and the registers between 275 and 309 ps, so about 35 ps of lead fits
with margin. Run r20 aims the SRAMs 30 ps ahead of the registers' mid arrival. The project's skew check on r20
gives::

    pass  skew clk_core: 63.9 ps between the earliest and latest clock pin (limit 80 ps)
    info  skew clk_core: 31.1 ps between the registers alone, SRAMs at 246, 255, 256, 256, 262, 264, 266, 271, 272, 277 ps

At the fast corner the skew over all clk_core pins is 33.4 ps. The launch registers were left where timing-driven
placement puts them. Moving the 512-bit write-data registers away from the column would add delay by wire on a
bus that already crosses the column above M4, and the clock lead removes nearly the whole miss.

The repair stage of r17 still timed on placement estimates, which price the long SRAM clock wires on one layer.
On the same tree they put the staging SRAMs 212 to 244 ps at the fast corner, 30 to 60 ps after every
register, where global routes put them at 186 to 199 ps. Run r19 repairs on global-route estimates, which took
the SRAM write-data cells of the repair stage from 2,232 to 1,337. Its clk_div2 setup slack fell from +237.3 to
+71.5 ps, on the credit counter's adder behind ``commit_port``. Nothing missed, and the cause was not traced;
r20 ends at +128.1 ps on the same kind of path.

Four-state scan_out
-------------------

Twelve chains end on flops without a reset, so the layout netlist of r15 showed ``scan_out`` unknown in
functional mode. The stitch stage now drives each ``scan_out`` buffer from an AND of the chain's last QN and
scan_mode (``SCAN_OUTPUT_GATE``), so that the outputs stay low in operation. The chain list check passes through
the gate on its scan_mode input. On r20, ``make -k check-own`` passed every check::

    four-state, build/ingress_edge/final/ingress_edge.v
    four-state: PASS
    scan shift: PASS, 16 chains

The shift constraints set scan_mode to 1 by case analysis, so the gate passes the chain and ``scan_out`` keeps its
output budget in shift mode. In the functional constraints scan_mode is 0 and ``scan_out`` is a constant.

Run r18 failed the electrical check on four pins of the scan_mode tree::

    fail slew/func/SS: 4 pins over; worst load_slew11860/A 0.3292 ns (at most 0.32), u_header_rewriter.u_output_gate.u_cell/SE 0.3259 ns (at most 0.32)

The 16 gates had joined the clock gates' test enables on one buffer, and the slew repair leaves the nets of a
constant alone. scan_mode is now freed for the slew repair at global routing, as scan_en already was, and r21
passed the electrical check.

Outline
-------

The floorplan takes the core from ``CORE_WIDTH`` and ``CORE_HEIGHT`` (165.02 x 213.84 um, die 169.34 x 218.16
um, 36,944.1 um2 against the limit of 36,950 um2), and no longer sizes it from the netlist. The floorplan log
prints the starting utilization::

    starting utilization 56.11%: cells 9938.8, taps 127.7 and macros 9735.6 um2 in a core of 35288.7 um2

The floorplan check holds the settings, the core and the die to the frozen figures and reports the starting
utilization (56.11% on the current RTL; the same script gave 56.11% on the layout of r15). With the planted faults
of ``tests/cases/floorplan_bad.tcl``, now with a die one site wider, it failed on 7 items, the die among them::

    FAIL  outline: die 169.398 x 218.160 um, 36955.9 um2 (frozen 169.34 x 218.16 um, at most 36950 um2)

Results
-------

Setup is at the slow corner and hold at both, from the flow's own reports on extracted wires.

=========================================  ==============  ==============  ==============  ==============
Figure                                     r15             r17             r19             r20
=========================================  ==============  ==============  ==============  ==============
Cells (taps and fill aside)                66,583          53,208          53,042          51,868
Cell area, um2                             12,097.3        11,009.0        10,960.7        10,882.1
Hold cells                                 17,565          4,158           3,702           2,532
Hold cell area, um2                        1,401.1         332.6           251.6           173.4
Hold cells after tree and repair           14,505          3,440           3,357           2,379
Setup clk_core, ps                         +102.9          +93.0           +72.6           +107.8
Setup clk_div2, ps                         +156.9          +237.3          +71.5           +128.1
Setup clk_div4, ps                         +354.1          +345.0          +317.5          +319.5
Hold, slow corner, ps                      +23.2           +22.1           +18.4           +24.2
Hold, fast corner, ps                      +4.6            +7.9            +7.2            +8.4
Skew clk_core, all pins, slow corner, ps   36.1            34.6            39.9            63.9
Global-route edges over capacity           2               4               5               10
Router violations                          0               0               0               0
=========================================  ==============  ==============  ==============  ==============

The sign-off figures come from the whole run r16 on r15 and from the subsets r18, r21 and r22 (power). The sign-off command
times the corners SS, TT and FF one at a time on its own extraction.

===================================  ==========================  =======================  ==========================
Sign-off figure                      r16, layout of r15          r18, layout of r17       r21, layout of r20
===================================  ==========================  =======================  ==========================
Setup, functional, SS / TT / FF, ps  +106.4 / - / -              +96.7 / +257.1 / +341.2  +112.6 / +294.3 / +368.4
Hold, functional, SS / TT / FF, ps   +23.3 / - / +3.8            +22.2 / +14.2 / +7.9     +24.1 / +13.4 / +8.3
Setup, shift, SS / TT / FF, ns       +6.40, corner not recorded  +6.27 / +6.40 / +6.48    +6.25 / +6.39 / +6.47
Hold, shift, SS / TT / FF, ps        not recorded                +22.2 / +14.2 / +7.9     +24.1 / +13.4 / +7.4
Clock skew, ps                       not recorded                28.9                     27.5
Port skew, ps                        11.4                        12.4                     9.1
Electrical                           passed                      failed, 4 pins           passed
Power, workload                      67.5 mW                     not run                  66.5 mW (r22)
===================================  ==========================  =======================  ==========================

The hold cells fell by 86% from r15 to r20, and the cell area by 1,215 um2, so the routed utilization fell from
62.2% to 58.8%. Power in the workload run is an estimate, since the SRAMs' power is only what their views and the
limits state, and the activity comes from a run without cell delays.

Remaining hold cells
--------------------

====================  =======  ========  ========================================================================
Class (r20)           cells    um2       What it still needs
====================  =======  ========  ========================================================================
Input ports           1,461    109.2     The link ports hold 521 of the 531 endpoints. Hold at every port is
                                         checked from a minimum external delay of 0, since the neighbours'
                                         minimum delays are not given. A minimum delay from the integration would
                                         take most of these cells off, and the constraints are not changed here.
SRAM inputs           581      35.6      397 of the 443 endpoints are staging write data. Before repair 95 SRAM
                                         pins missed hold (``make sram-hold``), the worst by 7.6 ps on
                                         ``u_stage_even_low``. The other cells come from the repair's margin and
                                         its padding of narrowly met ends, which were not told apart pin by pin.
Scan shift links      411      24.0      335 of the 356 endpoints lie in the lookup window. Links between two
                                         leaves of one step lose part of the credit for the shared clock path
                                         (see the try above). They were not traced one by one.
Functional registers  74       4.4       Short paths between registers, 67 of the 95 endpoints in the rewriter
                                         and the lookup window. Not studied further.
Shared by classes     5        0.3
====================  =======  ========  ========================================================================

Not checked
-----------

The sign-off subsets ran the timing and electrical groups alone, and the power check (r22) alone. Equivalence of
the layout with the scan ports left out (``[[inserted]]``), routing, DRC, LVS, IR drop, the bench and the early
checks were not run on r20. The equivalence view of scan holds scan_mode at 0, where the gated ``scan_out`` is 0
as in the RTL, but no check of that view was run here. ``make equivalence``, which compares the placed netlist
before stitching, passed. ``make -k check-own`` passed on r17, r19 and r20, and on r20 ``make -k check-own-bad``
saw the skew, chain list, scan shift, four-state and phase checks fail on their bad inputs. The wire that the
chains add was judged by global routing and the router's violations only.
