r06: LOOKUP_CONTEXTS from the placed cell count
===============================================

The specification plans about 47,000 placed cells and lets LOOKUP_CONTEXTS lie between 6 and 16, the parameter
that moves area most. Each value was taken through synthesis, the floorplan, the scan swap and global placement
(``make place`` with the parameter set), and the placed cells were counted without taps, fill or decap
(``scripts/count_cells.tcl``). The RTL was that of commit 62b2492 for the sweep.

======  ============
Value   Placed cells
======  ============
6       32,712
7       34,595
8       36,986
9       38,107
10      40,135
11      41,999
12      43,668
13      45,433
14      47,940
15      49,436
16      51,699
======  ============

Each added context costs about 2,000 cells, most of them the two 521-bit window slots and their read mux. The
value 14 comes nearest the planned size, so it is now the RTL's default.

Run r06 repeated the flow at 14 on the RTL of commit bd28ff4::

    cells 9938.8 um2 with scan flops, macros 9735.6 um2, core 165.02 x 213.84 um
    scan flops: 21538 swapped
    clk_core   setup       33.05          0.0        0
    clk_div2   setup      202.91          0.0        0
    clk_div4   setup      482.17          0.0        0
    cells 48100 (logic 26514, flops 21538, clock gates 48), area 10451.8 um2
    SLVT cells 2492, 5.2% of cells (at most 32%)

Setup is met on every clock at global placement with ideal clocks, and the worst hold slack is 7.7 ps on
clk_core before any hold repair. The core of 165.02 by 213.84 um is 1.296:1, a little larger than the plan's
160 by 209 um, which was estimated for 8 contexts.

Synthesis at RTL freeze
-----------------------

The RTL is frozen at commit bd28ff4, the commit that set LOOKUP_CONTEXTS to 14. Its synthesis (``make synth``)
fixes the outline at 56% starting utilization::

    cells 41650 (logic 20064, flops 21538, clock gates 48), area 8368.7 um2
    macros 10, area 9735.6 um2; taps 0, fill and decap 0
    SLVT cells 381, 0.9% of cells (at most 32%)
