r13: SRAM clocks balanced to the registers
==========================================

The project's skew check on the layout of r07 failed on clk_core, because the SRAMs were clocked well ahead of
the registers::

    FAIL  skew clk_core: 111.1 ps between the earliest and latest clock pin (limit 80 ps)
    info  skew clk_core: 60.9 ps between the registers alone, SRAMs at 215, 215, 242, 254, 262, 264, 264, 267, 269, 290 ps

The clock tree stage chose the level of the tree that feeds each SRAM's clock buffer by a placement estimate of
the wires. That estimate prices a long clock wire on one layer, while the router takes the long SRAM clock wires
up to the upper layers. On r11 the SRAMs then arrived between 162.6 and 242.5 ps at the slow corner, up to 123 ps
before the estimate (285.8 ps for the lowest staging SRAM). Run r13 prices each try from global routes instead,
and keeps the level whose arrival comes nearest the registers' mid arrival (296.0 ps by that estimate), rather than
the first one that is not late.

================================================  ===================  ===================
Figure (slow corner unless named)                 r11                  r13
================================================  ===================  ===================
SRAM clock arrival, routed                        162.6 to 242.5 ps    254 to 291 ps
Registers of clk_core, routed                     260 to 291 ps        261 to 296 ps
Skew clk_core, all clock pins (project check)     not run              49.0 ps
Skew clk_core, registers alone (project check)    not run              35.0 ps
Cells (taps and fill aside)                       63,441               68,493
Cell area                                         11,836.9 um2         12,331.6 um2
================================================  ===================  ===================

The SRAMs now clocked with the registers cost about 5,000 more hold buffers on their write data and address pins.
A try in a scratch copy aimed the SRAMs at the earliest register instead (255.9 ps by the estimate). It needed
63,627 cells, but the routed SRAMs arrived from 209.8 ps, 86 ps before the latest register, so the mid arrival was
kept.

The project's skew check passes on r13 at both corners (run into a scratch folder with ``make check-skew``)::

    pass  insertion clk_core: 302.9 ps latest, 278.5 ps mean, 253.9 ps earliest (limit 350 ps, plan 350 ps met)
    pass  skew clk_core: 49.0 ps between the earliest and latest clock pin (limit 80 ps)
    pass  insertion clk_div2: 283.2 ps latest, 276.1 ps mean, 270.1 ps earliest (limit 420 ps, plan 350 ps met)
    pass  skew clk_div2: 13.0 ps between the earliest and latest clock pin (limit 80 ps)
    pass  insertion clk_div4: 280.9 ps latest, 280.0 ps mean, 279.3 ps earliest (limit 420 ps, plan 350 ps met)
    pass  skew clk_div4: 1.7 ps between the earliest and latest clock pin (limit 80 ps)
    pass  skew clk_core to clk_div2: 1682 pairs, -17.6 to 23.9 ps, 0 beyond 80 ps
    pass  skew clk_div2 to clk_core: 11813 pairs, -20.0 to 21.3 ps, 0 beyond 80 ps
    pass  skew clk_core to clk_div4: 166 pairs, -0.9 to 7.4 ps, 0 beyond 80 ps
    pass  skew clk_div4 to clk_core: 120 pairs, -7.5 to 1.5 ps, 0 beyond 80 ps

At the fast corner the crossing pairs lie between -27.5 and 29.9 ps, and clk_core's pins within 27.7 ps.

The flow's own timing on the extracted wires of r13: setup +98.7 ps on clk_core, +149.7 ps on clk_div2 and
+356.4 ps on clk_div4 at the slow corner, and hold +4.8 ps at the fast corner. Global routing left 2 gcell edges
over their adjusted capacity by one track each, and detailed routing the same 9 violations where the staging SRAMs
abut.

Run r14, the whole sign-off run on r13, failed on the routing check alone, with the same 9 markers, and recorded
its figures in ``runs/signoff.csv``::

    PASS  clocks       16 of 16 items passed, 1476 s
    FAIL  routing      4 of 6 items passed, 1685 s
            fail rules/Metal_Spacing/M4: 6 ... VSS and _21859_ at 147.227 61.980 um, ...
            fail rules/Short/M4: 3 ... _21859_ and inst:u_staging_buffer.u_stage_even_low.u_macro at 147.257 61.980 um, ...
    SIGNOFF FAIL ingress_edge (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==================================  ==============  ==============
Sign-off figure                     r12             r14
==================================  ==============  ==============
Setup, SS, clk_core                 +90.1 ps        +104.9 ps
Setup, SS, clk_div2                 +175.3 ps       +155.6 ps
Setup, SS, clk_div4                 +363.6 ps       +356.9 ps
Hold, FF, functional mode           +4.7 ps         +6.3 ps
Hold, FF, shift mode                +4.7 ps         +4.1 ps
Clock skew                          29.0 ps         34.3 ps
Port skew                           10.6 ps         16.5 ps
Clock latency (largest mean)        278.1 ps        274.3 ps
Clock slew at registers, TT         31.3 ps         32.0 ps
Utilisation                         61.5%           62.9%
Power                               67.2 mW         67.8 mW
IR drop                             1.39%           1.39%
Router violations                   9               9
==================================  ==============  ==============

The project's scan check (``make check-scan``, into a scratch folder) passed on the netlist of r13: the chain list
matches the netlist, and a shift through all 16 chains compared 302 bits in each with none wrong or unknown. Not
run on r13: the project's four-state and phase simulations and its final floorplan check.
