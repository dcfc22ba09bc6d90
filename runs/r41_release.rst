r41 to r43: sign-off of release 1.1
====================================

Run r41 is the whole sign-off run, ``signoff run signoff/ingress_edge.toml -j 10 --record``, on
the layout of run r40 (commit 4023d4a). It wrote its figures to runs/signoff.csv and ended::

    OPEN  bench        14 of 15 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    SIGNOFF OPEN ingress_edge (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

Every open item is the locked testbench's +test=flows, which asserts the in-flight counts of 14
contexts (79 and 145) where the design at 11 reads the derived 76 and 142, on the RTL and on the
synthesized and final netlists. The coverage and mutant checks need every run to pass first and
stop there. All four are on the pending list with their figures (runs/r30_lookup_contexts.rst,
r31 and r32). Every other check passed.

The proof of the final netlist against the RTL is now complete::

    PASS  rtl          6 of 6 items passed
    registers: 20705 of 20705 registers' next states proved equal to the RTL

with no compare point left to random simulation (release 1.0 left 2 of 74,888).

==========================================  ==================  ==================
figure                                      r27 (release 1.0)   r41 (release 1.1)
==========================================  ==================  ==================
synthesized cells                           49,559              44,367
placed cells                                60,556              54,642
cell area                                   12,534.1 um2        10,962.3 um2
utilization, routed without fill            63.5%               59.0%
setup, functional, SS                       +45.6 ps            +67.6 ps
setup, shift, SS                            +6.23 ns            +6.30 ns
hold, functional, FF                        +9.5 ps             +10.0 ps
hold, shift, FF                             +8.6 ps             +5.9 ps
port register skew, clk_core, SS            13.4 ps             15.2 ps
clock latency (slowest clock mean, SS)                          282.2 ps
power, workload (estimate)                  69.4 mW             68.0 mW
static IR drop (estimate)                   1.39%               1.39%
wire length                                 733,870 um          538,617 um
router and DRC violations                   0                   0
==========================================  ==================  ==================

The project's own checks on the same layout (``make -k check-own``) passed: insertion 302.9 ps on
clk_core, 292.7 and 284.2 ps on the divided clocks (slow corner, latest pin), skew 73.6 ps within
clk_core (46.7 ps at the fast corner), 10.0 and 2.2 ps within the divided clocks, clk_core to
divided-clock pairs within -41.9 to 48.2 ps (slow) and -19.6 to 20.9 ps (fast), 16 chains of
1,294 and 1,295 flops shift clean, four-state and phase on RTL, synthesized and layout netlists,
and the final floorplan (routed utilization 59.02% without fill, fill and decap 34.44% more).
``make views check-views check-views-bad`` built the eight views and held them to the layout:
largest model-to-flat differences -0.59 ps (functional, slow), +0.40 ps (functional, fast), +0.90 ps
(shift, slow) and +0.40 ps (shift, fast), and the check failed on the damaged abstract, the damaged
functional model and the damaged shift model.

The figures of the integration notes for 1.1 come from r40 and r41. The insertion delay table and
the models' clock-tree-path range there were read from the views of r40 with the timer session
that the integration notes describe; the same session on the views of release 1.0 gave the table
of r26 again. The LEF of r40 has the die, the pin counts, edges and layers, the clock pins and the
supply straps of release 1.0, and 1,675 of the 1,703 signal pins at new places along their edges,
because the floorplan stage places the pins anew for each netlist.

r42: the clean rebuild
----------------------

Run r42 is ``make signoff`` on a clean clone of commit 59c1e70, with ``build/`` linked to an empty
folder: synthesis to GDS, the whole sign-off run, ``make check-own`` and ``make views
check-views``. It took 25 minutes 50 seconds on 8 threads and exited 0. The final netlist and DEF
are the same files as those of r40 (one MD5 sum each), and the sign-off run ended::

    PASS  record       39 of 39 items passed
    SIGNOFF OPEN ingress_edge (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
        not applicable: frozen, antenna, rebuilt, levels, faults

with every recorded figure within 2% of r41's. The project's own checks and the view read-back
passed with the figures given above.

r43: the release run
--------------------

Run r43 is ``signoff run signoff/ingress_edge.toml --release`` on the build of r42. A release run
allows no open item, so the four pending items fail it::

    FAIL  bench        14 of 15 items passed
    ERROR mutants      0 of 1 items passed
    PASS  record       39 of 39 items passed
    SIGNOFF FAIL ingress_edge (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
        not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is therefore not signed off. Every check that does not rest on the testbench's
+test=flows passed in r41, r42 and r43, and that run fails only on the testbench's constants of 14
contexts (the specification, section Testbench constants).
