r15 and r16: a gap in the staging column, and the first passing sign-off run
============================================================================

The whole sign-off run r14 failed on the routing check alone, with 9 markers on M4 where two staging SRAMs
abut::

    fail rules/Metal_Spacing/M4: 6 ... VSS and _21859_ at 147.227 61.980 um, ...
    fail rules/Short/M4: 3 ... _21859_ and inst:u_staging_buffer.u_stage_even_low.u_macro at 147.257 61.980 um, ...

The lowest M4 pin of each upper SRAM (``rd_out[0]``, 0.048 um above its edge) lies closer to the obstruction and
supply pin of the SRAM below than the M4 spacing rule allows, so no routing can cure it. Run r15 places the
column with a gap of 2.16 um between the SRAMs (``STAGE_GAP``, snapped to the row pitch, about 2.07 um), which
fits the core height with 20 um to spare. The whole flow was run again from synthesis (``make final``), and
detailed routing ended with 0 violations.

=========================================  ==============  ==============
Figure                                     r13 / r14       r15 / r16
=========================================  ==============  ==============
Router violations                          9               0
Setup, slow corner, sign-off               +104.9 ps       +106.4 ps
Hold, fast corner, sign-off                +4.1 ps         +3.8 ps
Placed cells (sign-off)                    68,493          66,583
Cell area                                  12,331.6 um2    12,097.3 um2
Utilization                                62.9%           62.2%
=========================================  ==============  ==============

The whole sign-off run r16 on this layout, ``signoff run signoff/ingress_edge.toml -j 8 --record``, passed every
check and recorded its figures in ``runs/signoff.csv``::

    PASS  routing      5 of 5 items passed, 1013 s
    PASS  slack        36 of 36 items passed, 377 s
    PASS  clocks       16 of 16 items passed, 1486 s
    PASS  ir           2 of 2 items passed, 1221 s
    PASS  drc          3 of 3 items passed, 1360 s
    SIGNOFF PASS ingress_edge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on r15 (``make -k check-own``) pass but for one. The clock skew report gives every tree
within 307.5 ps and 36.1 ps of skew, and every register pair between clk_core and a divided clock within 35.3 ps
at the slow corner. The 16 chains shift clean, the divided clocks rise in phase in RTL and netlists, and SLVT is
0.6% of the cells. The four-state run fails on the layout netlist::

    four-state: FAIL, 436 unknown samples from edge 26, in: '{"scan_out"}

Twelve chains end on flops without a reset, so in functional mode their ``scan_out`` stays unknown in a
four-state run. The miss stands in the pending list.

Not checked here: antenna rules, which the kit's technology LEF lacks, and metal density, for which the flow adds
no fill. Every figure that rests on the SRAMs' typical views (timing through a macro, power and IR drop) is an
estimate.
