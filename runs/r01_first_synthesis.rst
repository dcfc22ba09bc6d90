r01 and r02: first synthesis and placement
==========================================

The first synthesis took the full design, all fifteen modules of ``rtl/`` at the default LOOKUP_CONTEXTS = 8,
against ``constraints/func.sdc`` at the slow corner (``make synth``). Run r02 took its netlist through the
floorplan, the scan swap and global placement (``make place``). These two runs set the outline.

Synthesis
---------

The netlist holds 31,908 standard cells and the ten SRAM macros, and meets the 941 ps clock by the synthesis
estimate of the layout, with no time to spare. The plain timing report of synthesis, on ideal clocks and
fan-out wires alone, shows -76 ps. Placement (below) is the figure to go by.

===============================  ================  ============
Figure                           Plan's estimate   r01
===============================  ================  ============
Standard cells                                     31,908
Flops                                              14,902
Clock gates                                        30
Logic cells                                        16,976
Cell area, plain flops                             5,997.4 um2
Cell area, with scan flops       9,000 um2         7,083.7 um2
Macro area                       9,735 um2         9,735.6 um2
SLVT share of cells              at most 32%       0.7%
===============================  ================  ============

Floorplan
---------

At 56% starting utilization with scan flops, taps and macros, the core comes out 152.50 um wide and 198.72 um
tall, against 160 by 209 um in the plan::

    cells 7083.7 um2 with scan flops, macros 9735.6 um2, core 152.50 x 198.72 um
    [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 154.656 200.880 ) um
    pass  utilization: 55.86% at the start (target 56%)
    pass  outline: core 152.50 x 198.72 um, 1.303:1 taller than wide

The four staging SRAMs (187.2 um together) still fit the height, with 6.5 um below the column and 5.0 um above.
The east channel is 19.9 um and the pin-access channels between the table SRAMs are 4.9 um, both set by the
0.432 um placement grid of the macros.

Placement
---------

Global placement ran timing-driven, with 1,667 port buffers and the legalizer after it. Timing is at SS,
0.63 V, 100 C, with the SDC's 5% derates, 10% on the SRAMs, setup uncertainty and ideal clocks:

==========  ================  =============  ================================================================
Clock       Worst setup (ps)  Worst hold     Worst setup path
==========  ================  =============  ================================================================
clk_core    +45.5             +8.7           flow SRAM ``u_egress_select.g_bank[1]`` read data to
                                             ``u_egress_select.header_unretired_next``
clk_div2    +138.2            +21.1          ``u_staging_buffer.commit_port[0]`` to
                                             ``u_xbar_egress.credit_count[71]``
clk_div4    +441.0            +11.6          ``u_register_port.state[0]`` to ``u_register_port.reg_rdata[4]``
==========  ================  =============  ================================================================

No endpoint fails setup or hold, so the total negative slack is 0. The worst clk_core path is the flow SRAM's
read (240 ps from the clock) into the 24-bit sequence compare that tells whether a flow is in flight. The
placer's final overflow was 0.099, and 36,986 cells were placed without taps (5.9% SLVT), at 57.2% utilization.

What was not checked
--------------------

- Timing rests on ideal clocks. Skew between clk_core and the divided clocks, the main risk of the block,
  is unknown until the clock tree is built.
- The scan chains are not stitched. Every SI pin reads its own flop's QN until then.
- Nothing is routed, so no DRC count exists.
- The testbench failed five of thirteen runs in the same CI pass, which concerns the RTL and bench, not this
  flow.
- The SRAM views are typical only, so every figure here is an estimate.
