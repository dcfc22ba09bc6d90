r30 and r31: LOOKUP_CONTEXTS for the frozen outline
====================================================

The fixes of S4 and S5 added about 1,380 um2 of cells after the outline was frozen, so release 1.0
started at 60.56% utilization against the specification's 56% (run r23). Run r30 takes the release
RTL (commit 9e02366) through synthesis, the floorplan, the scan swap and global placement at four
values of the parameter, each with ``make place RTL_PARAMETERS=LOOKUP_CONTEXTS=N`` in a folder of its
own on 3 threads. The floorplan stage prints the starting utilization (cells with scan flops, taps
and macros over the core of 165.02 x 213.84 um, 35,288.7 um2), and the placed cells are counted by
``scripts/count_cells.tcl`` without taps, fill or decap.

=====  ==================  ======================  ======================  =============================
Value  Synthesized cells   Cells with scan flops   Starting utilization    Placed cells, global placement
=====  ==================  ======================  ======================  =============================
9      40,830              9,028.9 um2             53.54%                  46,213
10     42,660              9,540.8 um2             54.99%                  48,356
11     44,346              10,020.5 um2            56.35%                  50,339
12     45,588              10,485.3 um2            57.66%                  51,738
14     49,559              11,508.9 um2            60.56%                  56,083
=====  ==================  ======================  ======================  =============================

The row for 14 is the layout of release 1.0 (run r26). A context costs 480 to 510 um2 with scan
flops and 1.4 points of utilization, close to the r06 sweep. The value 11 is the only one within
half a point of 56%, so it becomes the default. The floorplan of r30 at 11 printed::

    starting utilization 56.35%: cells 10020.5, taps 127.7 and macros 9735.6 um2 in a core of 35288.7 um2
    cells 50339 (logic 29424, flops 20705, clock gates 210), area 10500.8 um2

The placed cells at 11 are 50,339 against the planned estimate of about 47,000. The value 10 would
come nearer the cell estimate (48,356) but starts at 54.99%, and the outline's target decides.

r31: the locked testbench at 11 contexts
----------------------------------------

Run r31 is ``signoff run --only design,bench,coverage`` on the RTL of 9e02366 with the default set to
11. The sustained rates and latencies hold (1000 beats and 500 headers per kcycle, latency 12 for
every kind), and the burst runs measured 576 and 423 beats against the bounds that the testbench
holds (573 and 413, those of 14 contexts). One run fails::

    BENCH ERROR 1: FLOW_COUNT[200] read (build-up settled) returns 76, expected 79
    BENCH ERROR 2: FLOW_COUNT[201] read (1-beat build-up settled) returns 142, expected 145

Both expected counts are the testbench's constants for 14 contexts: each build-up holds one packet
in every context, so the settled count falls by exactly the three contexts taken away. The
specification derives 76 and 142 at 11 contexts (section on the in-flight count). The testbench is
locked, so the failure stays and is listed in the pending list with these figures. The check of
1-beat bursts from empty (at least ``WINDOW_CONTEXTS`` - 2 = 12 beats, a constant of 14) passed at
11.

r32: the mutants without +test=flows
------------------------------------

The mutant check stops on the unmutated design when a run fails, so it gives no score at 11
contexts with the locked testbench. Run r32 measured what the other eleven runs catch: the
sign-off command's mutant check on the RTL of r31, from a scratch copy of the configuration whose
testbench list leaves out +test=flows and is otherwise the same. It is not a sign-off figure::

    PASS  mutants      2 of 2 items passed, 495 s
    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Besides the two survivors of release 1.0 (the flow SRAM enable stuck at 1, a reset value of
``header_4``), five mutants in the flow ring's write enables, its window compare and the count's
slot survive, which +test=flows is there to catch. With the flow ring's adders written as gates
(commit d0521be) and 14 contexts, the whole testbench caught 29 of 30 and 19 of 20, as in
release 1.0, so the count and the ring are covered by +test=flows at 14 contexts and not measured
by mutants at 11.
