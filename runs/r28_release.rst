r28 and r29: the clean rebuild and the release run of 1.0
=========================================================

Run r28 is ``make signoff`` on a clean clone of commit b1b3bad, with ``build/`` linked to an empty
folder: synthesis to GDS, the whole sign-off run, ``make check-own`` and ``make views check-views``.
It took 29 minutes 25 seconds on 8 threads. Run r29 is ``signoff run signoff/ingress_edge.toml
--release`` on the same build.

The rebuild reproduced the layout of r26 exactly: the final netlists of both are the same file
(one MD5 sum), and the final stage reported the same slack (+42.37 ps setup on clk_core at the slow
corner, +10.05 ps hold at the fast corner). The sign-off run of r28 ended::

    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS ingress_edge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its figures within 2% of those that r27 recorded in runs/signoff.csv. ``make check-own``
passed every check (clock skew at both corners, chain list, scan shift of 16 chains, four-state and
phase on RTL, synthesized and layout netlists, SLVT share 2.6%, final floorplan), and ``make
check-views`` passed on all six views at both corners. The release run r29 ended::

    SIGNOFF PASS ingress_edge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures: setup +45.6 ps functional and +6.23 ns shift at SS, hold +9.5 ps functional
and +8.6 ps shift at FF, 60,556 placed cells, 12,534.1 um2 of cells, 69.4 mW and 1.39% IR drop
(estimates), mutants 29 of 30 and 19 of 20, coverage 99.5% of lines and branches.

Both runs note that the proof of the final netlist against the RTL is not complete: 2 of its 74,888
compare points (``count_value[1]`` and ``count_value[2]`` of the flow ring) rest on 20,000 random
cycles, and the check passes on them by simulation. The equivalence proof of the final netlist
against the synthesized one is complete.
