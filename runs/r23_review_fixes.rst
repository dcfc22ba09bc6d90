r23 to r27: the design fixes of S2, S4 and S5 through layout and sign-off
=========================================================================

Runs r23 to r27 take the RTL with the phase strobe (S2), the in-flight count (S4) and burst
absorption (S5) through the flow of r20 and the whole sign-off run. The outline stays at its frozen
size, ``LOOKUP_CONTEXTS`` is 14, and the SRAMs' typical views make every figure through a macro,
power and IR drop an estimate.

Starting utilization at the frozen outline
------------------------------------------

The floorplan stage printed these for the netlist of each change, at the commits that made it.

==============================  ========  =======  ===========  =====================
RTL                             cells     um2      commit       starting utilization
==============================  ========  =======  ===========  =====================
frozen (bd28ff4), run r17       41,650    8,368.7  d6bf204      56.11%
with the phase strobe (S2)      41,606    8,369.8  e67052d      56.12%
with the in-flight count (S4)   44,804    9,063.2  807708c      58.42%
with burst absorption (S5)      49,559    9,750.4  72d1492      60.56%
==============================  ========  =======  ===========  =====================

The flow ring (1,600 flops and 160 clock gates), the per-beat descriptors (1,408 flops against
896) and the header queue (476 flops and 14 clock gates) take the 4.4 points. The outline is not
regrown, since the die area is held to its frozen size.

r23 and r24: one electrical miss
--------------------------------

The flow of commit 8be7331 reached the final views with setup +64.9 ps on clk_core and hold
+9.5 ps at the fast corner, and the router left no violation. The whole sign-off run r24 (commit
39be5b4) passed 27 checks and failed one::

    FAIL  electrical   11 of 13 items passed, 323 s
            fail slew/func/SS: 12 pins over; worst hold11103/Y 0.4182 ns (at most 0.32), ...

The 12 pins were outputs of HB1xp67 delay cells in front of write-data pins of the staging SRAMs.
The hold repair puts a delay cell beside the driver, so each drove the whole wire across the
channel to the SRAM pin with the weakest drive of the kit. The flow's own slew repair ran before
the hold repair, so it never saw them.

The fix (commit 3884dea) moves every delay cell that misses its slew limit next to its one load
after each hold repair, so that it drives a short wire and the stronger driver takes the long one,
and the ECO stage does the same on the extracted wires and reroutes the moved cells' nets. The trial
r25, in a scratch folder, and then r26 moved 37 cells after the repair stage and 8 after global
routing, and the ECO found no pin over its limit. Setup on clk_core fell from +64.9 to +42.4 ps in
the flow's own report.

r27: SIGNOFF PASS
-----------------

The whole sign-off run r27 on the layout of r26 (flow of commit 5e0bd8b) ended::

    PASS  electrical   13 of 13 items passed, 542 s
    PASS  slack        36 of 36 items passed, 545 s
    SIGNOFF PASS ingress_edge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its figures to runs/signoff.csv (--record).

==================================  ==========  ==========  ==========
figure                              r16         r24         r27
==================================  ==========  ==========  ==========
placed cells                        66,583      60,567      60,556
cell area, um2                      12,097.3    12,547.5    12,534.1
routed utilization                  62.2%       63.5%       63.5%
setup, functional, SS               +106.4 ps   +68.0 ps    +45.6 ps
setup, shift, SS                    +6.40 ns    +6.26 ns    +6.23 ns
hold, functional, FF                +3.8 ps     +9.2 ps     +9.5 ps
hold, shift, FF                     not kept    +9.2 ps     +8.6 ps
slew                                passed      12 pins     passed
power, workload (estimate)          67.5 mW     69.5 mW     69.4 mW
IR drop (estimate)                  1.39%       1.39%       1.39%
router violations                   0           0           0
==================================  ==========  ==========  ==========

The worst setup path in r27 runs from the flow SRAM of bank 0 to ``header_unretired_next`` in
egress selection (+45.6 ps), and the worst hold from ``read_select[9]`` to ``read_select[4]`` in
the lookup window (+9.5 ps at FF).

Hold cells of r26
-----------------

``make hold-report HOLD_STAGE=final`` counted 2,940 hold cells (194.2 um2), against 17,565
(1,401.1 um2) in r15, on the larger RTL. 2,904 are delay cells.

====================  =====  =======  =========
class                 cells  um2      endpoints
====================  =====  =======  =========
input ports           1,498  108.9    533
SRAM inputs           598    36.0     438
scan links            460    26.8     410
registers             379    22.2     364
shared by classes     5      0.3      15
====================  =====  =======  =========

The input ports keep half of them, because every port's hold is checked from a minimum external
delay of 0, as the specification's port budgets give. The register class grew from 74 cells in r20
to 379, most of them on short paths in the staging buffer's new descriptors and the lookup window.

The project's own checks
------------------------

``make -k check-own`` on r26 passed: insertion 308.5 ps on clk_core, 296.3 and 288.7 ps on the
divided clocks (slow corner, latest pin); skew 70.6 ps within clk_core, 15.9 and 1.7 ps within the
divided clocks, and clk_core to divided-clock pairs within -46.1 to 58.0 ps (slow) and -15.6 to
20.5 ps (fast); 16 chains of 1,507 and 1,508 flops shift clean; the four-state run and the phase
check pass on RTL, synthesized and layout netlists; SLVT is 2.6% of the cells (1,573). ``make -k
check-own-bad`` showed the four-state check pass its old bad input, since ``xbar_phase`` now loads
phase bit 1 instead of toggling; the planted fault moved to ``reg_phase`` (commit 6682b5c), on
which it fails, and every other check failed on its bad input. ``make views check-views`` built
the six views of r26 and held them to the layout, and ``make check-views-bad`` failed on the
damaged views.

What was not run
----------------

Global routing of r26 ended with 74 tracks over the adjusted capacity on 73 gcell edges, all with
free tracks, against 10 in r20. It comes from the chains' wire (the leaf order makes them about
six times longer than stitching by position), and detailed routing cleared it with no violation,
so it was not pursued.
