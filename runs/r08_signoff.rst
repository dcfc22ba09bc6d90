r08: first whole sign-off runs
==============================

Runs r08, r10 and r12 are whole sign-off runs (``signoff run signoff/ingress_edge.toml``) on the final DEF and
GDS of the flow runs r07, r09 and r11. Each took 19 to 25 minutes on 8 cores. Every figure that rests on the SRAM
macros is an estimate, because their views are typical only.

r08
---

Run r08 ended with SIGNOFF FAIL. Most of its failures had one cause, a net and an instance of the same name in
the final netlist, which stopped the netlist reader of the equivalence, structure, crossing, gate-level, power and
drop checks::

    ERROR rtl          0 of 1 items passed, 22 s
            error run: yosys exited with 1: .../layout/final.v:169285: ERROR: Cannot add cell `\clock_sram_0'
            because a signal with the same name was already created at .../layout/final.v:43099.7-43099.19!
    FAIL  parasitics   0 of 3 items passed, 315 s
            fail SS: 10 of 65016 loaded nets have no or partial parasitics (unrouted or open?): clock_sram_0, ...

The clock tree stage named each SRAM clock buffer and its output net alike. They are now
``sram_clock_buffer_N`` and ``sram_clock_N``.

The port registers of the link layer were clocked late at the slow corner::

    FAIL  clocks       15 of 16 items passed, 1140 s
            fail port_skew/func/SS/clk_core: 0.050231 ns (at most 0.047059),
            u_link_ingress.beat_data[505]$_DFF_P_/CLK at 0.3225, mean 0.2722; 52 of 547 port registers over

The tree builder had balanced clk_core to 18.7 ps, but 108 registers under two leaves in the west arrived 50 ps
after the mean. Their branches shared tree nets with the SRAM clock buffers, which the clock tree stage had placed
at the SRAM pins, so that up to 110 um of wire hung on those nets. The buffers now stand beside the driver of the
net that feeds them and drive the long wire themselves. On the routed wires the registers of clk_core then arrive
between 260 and 291 ps at the slow corner, against 260 to 324 ps before.

The routing check failed on the 9 router violations where the staging SRAMs abut (run r07), and the record check
failed because ``runs/signoff.csv`` had no row yet. Timing, electrical limits, placement, the grid, LVS, DRC and
the bench passed.

r10
---

Run r10, on the layout of r09 with both fixes, recorded its figures in ``runs/signoff.csv`` and failed on two
checks::

    FAIL  electrical   11 of 13 items passed, 284 s
            fail slew/func/SS: 13 pins over; worst u_header_rewriter.stage_data[367]$_DFF_P_/SE 0.3264 ns
            (at most 0.32), u_header_rewriter.stage_data[351]$_DFF_P_/SE 0.3263 ns (at most 0.32)
    FAIL  routing      4 of 6 items passed, 1090 s
            fail rules/Metal_Spacing/M4: 6 ... VSS and _21859_ at 147.227 61.980 um, ...
            fail rules/Short/M4: 3 ... _21859_ and inst:u_staging_buffer.u_stage_even_low.u_macro at 147.257 61.980 um, ...

The slew misses lie on the scan enable's buffer tree. The flow repairs slew with the functional constraints,
which hold ``scan_en`` at 0, and the repair leaves the nets of a constant alone, while sign-off holds them to the
limit all the same. The repair on the global routes now frees ``scan_en`` and keeps 10% of each slew limit in hand
(``SLEW_MARGIN``). On the layout of r11 the worst slew in the design is 274 ps against 320 ps by the flow's own
extraction.

The routing failure needs a gap between the staging SRAMs, which the floorplan places abutted (run r07).

r12
---

Run r12, on the layout of r11, failed on the routing check alone, with the same 9 markers. The electrical check
passed with the worst slew at 270.6 ps against 320 ps::

    PASS  electrical   13 of 13 items passed, 322 s
    FAIL  routing      4 of 6 items passed, 1367 s
    SIGNOFF FAIL ingress_edge (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==================================  ==============  ==============  ==============
Figure                              r08             r10             r12
==================================  ==============  ==============  ==============
Verdict                             FAIL, 11        FAIL, 2         FAIL, 1
Setup, SS, clk_core                 +122.5 ps       +89.1 ps        +90.1 ps
Setup, SS, clk_div2                 +183.2 ps       +177.7 ps       +175.3 ps
Setup, SS, clk_div4                 +346.2 ps       +360.8 ps       +363.6 ps
Hold, FF, worst of both modes      +2.8 ps         +4.3 ps         +4.7 ps
Clock skew                          59.8 ps         29.0 ps         29.0 ps
Port skew                           50.4 ps         9.6 ps          10.6 ps
Clock latency (largest mean)        279.5 ps        278.0 ps        278.1 ps
Clock slew at registers, TT         31.3 ps         31.4 ps         31.3 ps
Worst slew, SS                      within limit    326.4 ps        270.6 ps
Router violations                   9               9               9
DRC, rules not broken by stock      0               0               0
Utilisation                         61.5%           61.5%           61.5%
IR drop                             not run         1.39%           1.39%
Power                               not run         67.2 mW         67.2 mW
==================================  ==============  ==============  ==============

The mean clock arrival at SS was 271.2 ps for clk_core, 267.1 ps for clk_div2 and 278.1 ps for clk_div4 in r12,
so the divided clocks arrive within 11 ps of clk_core on average. Sign-off judges the skew at port registers; the
skew at each crossing flop pair is the project's own check and was not run here.
