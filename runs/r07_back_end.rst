r07: scan chains, clock trees and routing
=========================================

Run r07 took the r06 placement (LOOKUP_CONTEXTS = 14) through the stages after global placement for the first
time: ``make stitch cts global-route route eco final``. Every figure below is the flow's own, at the slow corner
for setup and at both corners for hold, with the SRAMs' typical views, so they are estimates.

Scan chains
-----------

The 21,538 scan flops are cut into 16 columns of equal counts, west to east, and each chain runs up the west half
of its column and down the east half, so that both ends lie in the south, near the scan pins. A column that
straddles the staging SRAMs is split at the macro instead of at its middle, which took chain 14 from 5,170 um of
flop-to-flop wire to 1,782 um. Chains 0 and 1 hold 1,347 flops and the others 1,346. The first try ended chain 0
on ``u_clock_reset.core_reset_sample``, the register that samples ``rst_core_n``, because the test for a flop
that captures a port looked through one buffer only and the reset arrives through a buffer and an inverter. It now
follows buffers and inverters, and no chain ends on a flop that captures a port. The order and the inversion of
every flop are listed in ``build/ingress_edge/stitch/chains.txt``.

Clock trees
-----------

The divider gates were moved to the middle of their own registers before the tree was built:
``u_div2_gate`` to (153.50, 85.42) um in the east channel, beside the crossbar register, and ``u_div4_gate`` to
(64.24, 11.09) um in the south, beside the register port. The tree builder then balanced the gated branches
against the rest::

    [INFO CTS-0901]  Latency 293.3 - 312.0 ps, skew 18.7 ps, largest slew at a register 48.2 ps, wire 79975 um

The SRAM clock pins were taken off clk_core before the tree and hung on it afterwards. Hanging each on the nearest
leaf net of the register tree clocked the staging SRAMs late, because the nearest clk_core leaf lies 50 to 110 um
from their pins in the crossbar channel. Each SRAM now gets a copy of the nearest leaf driver at its pin, fed from
the level of the tree at which its arrival does not pass the registers' mid arrival (295.1 ps).

==============================================  ====================  ====================
SRAM clock                                      first try             r07
==============================================  ====================  ====================
Latest SRAM clock arrival, slow corner          472 ps                293 ps
Registers of clk_core, slow corner              262 to 328 ps         262 to 328 ps
Worst hold before repair                        -152 ps (``wd_in``)   met after repair
==============================================  ====================  ====================

Timing repair follows the tree, after the constraints are read again with the tree built, so that the port
delays count from the mean clock arrival. A first try left ``scan_en`` free for the whole repair: the enable's
buffer tree then missed setup by 717 ps at the SE pins and its repair resized 10,260 cells, although both modes
hold the enable constant. Repair now runs in functional mode, and a second hold pass holds ``scan_en`` at 1 so that
the shift paths are repaired too. A hold margin of 10 ps asked for padding at 11,741 endpoints and stopped at the
repair's buffer cap; at 2 ps, 3,116 endpoints took 10,459 buffers, most of them on the SRAM write data and address,
whose hold time is about 50 ps.

Routing
-------

Global routing ended with 3 gcell edges over their adjusted capacity by one track each, all at the east edge of
the staging column (x = 146.5 um), and no edge short of real tracks::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (150.5, 127.7) (152.8, 130.0) um: 101% of what detailed routing can fill

Detailed routing took 8 s on 8 threads and left 9 violations that no later round removed::

    Violations left: 6 Metal Spacing on M4, 3 Short on M4.
      3 at ( 147.20 61.92 ) - ( 147.30 61.99 ): pins or wires hemmed in by obstructions or supply wires
      3 at ( 147.20 108.72 ) - ( 147.30 108.79 ): pins or wires hemmed in by obstructions or supply wires
      3 at ( 147.20 155.52 ) - ( 147.30 155.59 ): pins or wires hemmed in by obstructions or supply wires

Each lies where two staging SRAMs abut: the lowest M4 pin of the upper SRAM (``rd_out[0]``, 0.048 um above its
edge) is closer to the lower SRAM's obstruction and supply pin than the M4 spacing allows. No routing change can
cure it. The same flow with the four staging SRAMs 2.16 um apart, run in a scratch copy of the repository, routed
with 0 violations and met timing (clk_core +115.4 ps, clk_div2 +47.8 ps, clk_div4 +357.4 ps, hold +5.1 ps at the
fast corner). The floorplan script places the column, so the gap is a change there.

The ECO stage found no timing miss on the extracted wires and routed the 9 violations again without effect::

    eco: routed: 0 setup, 0 hold and 0 shift hold endpoints miss
    Violations left: 6 Metal Spacing on M4, 3 Short on M4.

Results
-------

=================================  ============  ============  ============  ============
Figure                             stitch        clock tree    global route  routed, ECO
=================================  ============  ============  ============  ============
Cells (taps and fill aside)        48,133        59,907        62,934        62,934
Cell area, um2                     10,454.5      11,585.3      11,838.6      11,838.6
Setup clk_core, ps                 not timed     +78.9         +112.3        +117.7
Setup clk_div2, ps                 not timed     +173.2        +176.7        +178.4
Setup clk_div4, ps                 not timed     +324.2        +334.3        +350.9
Hold, fast corner, ps              not timed     +5.8          +4.7          +4.9
Overflow                                                       3 tracks      
Router violations                                                            9
=================================  ============  ============  ============  ============

Clock arrival at the slow corner on the extracted wires, with the 5% derates (earliest early, latest late, no
reconvergence credit): clk_core 208 to 348 ps (the earliest are SRAM pins), clk_div2 246 to 296 ps, clk_div4 257
to 299 ps. The timer's setup skew within clk_div2 is 77.7 ps and within clk_div4 119.0 ps, uncertainty included.

Not checked here: the antenna rules, which the kit's technology LEF does not have, and metal density, for which
the flow adds no fill. The whole sign-off run on this layout is run r08.
