r62 onward: staging SRAM clock gates within 80 ps of their launches
==================================================================

Since ECO 1 the skew check pairs every clk_div2 launch flop with the clock gate at the end of its cross-ratio
path. On release 1.4's layout (the ECO's final database of r58, rebuilt byte for byte) the four staging SRAM gates
failed it at both corners, as they did on release 1.3's::

    FAIL  gate skew clk_div2 to clk_core: 516 pairs at 4 clock gates, -156.1 to -104.1 ps, 516 beyond 80 ps (516 early, 0 late)
    FAIL  gate skew clk_div2 to clk_core: 516 pairs at 4 clock gates, -90.2 to -56.7 ps, 129 beyond 80 ps (129 early, 0 late)

Diagnosis (r62)
---------------

``make sram-clocks`` reports each SRAM clock gate at both corners, one corner a run, from the routed DEF and its
SPEF, without the constraints' derates as the skew check reads them. Run r62 is that report on release 1.4's layout.
The four staging gates, at the slow corner (fast corner in brackets), in ps:

====================  ===============  ===============  ===============  ===========  ================
Staging SRAM          gate CK          gate GCLK        SRAM CLK         CK to CLK    worst gate pair
====================  ===============  ===============  ===============  ===========  ================
bank 0, high half     167.2 (96.7)     197.2 (111.0)    253.4 (148.9)    86.1 (52.1)  -111.2 (-63.7)
bank 0, low half      162.0 (93.7)     191.2 (107.7)    273.9 (171.8)    111.8 (78.1) -116.4 (-66.7)
bank 1, high half     167.2 (96.6)     196.2 (110.5)    274.6 (170.3)    107.4 (73.6) -111.3 (-63.8)
bank 1, low half      122.3 (70.2)     152.3 (84.5)     236.8 (150.1)    114.5 (79.9) -156.1 (-90.2)
====================  ===============  ===============  ===============  ===========  ================

The enable of each gate is launched by the same 129 clk_div2 flops, the crossbar port's 128 credit counter bits
and the divided reset, which arrive at 271.4 to 278.4 ps (153.4 to 160.4 ps).

The delay lies behind the gate. Each gate stands beside the clock tree buffer that feeds it, 0.4 to 1.1 um away,
and 65 to 148 um from its SRAM's clock pin. The feeds are branch nets two or three buffers below clk_core
(clkbuf_2_1__f, clkbuf_3_4__f and clkbuf_3_6__f), where the leaves that clock the registers are five to seven
deep. Between GCLK and the SRAM's CLK sit a BUFx12 (sram_clock_buffer_6 to 9), placed with the gate, and the
whole wire to the SRAM, 65.3, 134.7, 114.4 and 147.0 um. The gate (ICGx1) takes 29 to 30 ps at the slow corner and
the buffer and its wire 56 to 85 ps. The clock tree stage aims each SRAM's CLK near the registers' middle arrival,
so the gate's clock pin, which captures the enable, ends a gate, a buffer and a long wire ahead of the registers.
The enable's drivers stand 30 to 140 um from the gates, since the gates were placed with the tree and not with
their logic.

The other six SRAM gates have no launch from another clock, and their gate pairs are not checked. They are built
the same way, with CK 75 to 90 ps ahead of CLK at the slow corner.

What moves with the SRAM clocks, on release 1.4's layout (worst slack in ps, with the derates): hold at the
inputs (write data, address, enables) at the fast corner 10.3 to 19.2 at the staging SRAMs and 11.2 to 35.2 at
the table SRAMs; setup of the staging read paths to the clk_div2 output register 507.1 to 552.5 at the slow
corner, and their hold 132.5 to 170.5.
