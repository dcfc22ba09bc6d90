ECO 1: credit ties split by flow ID bit 0
=========================================

The files and make targets named in this record are those of commit 301174e (release 1.4). The
patches, the ECO's make include and its configuration left main with release 1.5, whose source
carries the change (runs/r62_gate_skew.rst).

ECO 1 changes rule 2 of path selection (*Cisticola-FE ingress edge*, section Path selection,
subsection Ties, then named Ties in ECO 1) on the routed database of release 1.3, which ``make final`` then
rebuilt byte for byte (final DEF md5 67780720, netlist e335a84a, as in r55). The RTL, model
and testbench changes are the patches in ``eco/eco1/``. ``make eco1-synth`` synthesizes the
patched copy, ``make eco1-patch`` computes the logical patch against the routed netlist,
``make eco1`` applies it to the routed database, and ``make eco1-final`` writes the final
views with release 1.3's final stage.

Patch
-----

``scripts/eco_patch.py`` simulates the routed netlist of release 1.3 and the resynthesized
patched netlist on the same 32,768 random vectors, with ``scan_en`` and ``scan_mode`` at 0.
It compares the next state of every register and every macro, clock-gate and port input
(23,683 points). 58 registers differ, all in ``u_egress_select``:
``decision_push_entries[0..47]``, ``decision_port[0..3]``, ``decision_hop_count[0..1]``,
``decision_push_count[0..1]`` and the path bit of both decision registers
(``write_entry[0][24]``, ``write_entry[1][24]``). No other point differs. Their common
fan-in holds 220 nets of the routed netlist that can be rectification points.

The first patch (r57) took the cheapest single point, the inverter ``_060090_`` at the end of
the old compare, and rebuilt the new netlist's compare behind it. It added 32 cells, removed
6 and moved one pin. The copied compare put five gate levels behind the old one, on the path
from the route read to the decision registers:

.. code-block:: text

   setup/func/SS    -0.016900 ns, 12 of 43,054 ends, u_route_lookup.route_port[5] to
                    u_egress_select.decision_push_entries[28]   (r57, --only frozen,slack,routing)
   frozen placement  6 start cells removed

So the patched RTL keeps the tie term as a net of its own (``credit_tie``, path 1 valid, equal
credit and flow ID bit 0) and ORs it with release 1.3's choice, and the patch search joins that
net to an old net by one gate (``--correction``). Ten old nets take it. The search takes the
deepest, ``_036509_`` (16 gate levels from the registers, the NOR ``remap8257`` just before the
path multiplexer), with an AND of the tie term's complement, so that the tie term, which runs
beside the old compare, arrives before it. The old compare then stays whole.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first patch (r57)
     - joined tie term (r58)
   * - cells of the patch
     - 32
     - 33 (31 for the tie term, an inverter and the AND)
   * - cells removed
     - 6
     - 0
   * - pins moved
     - 1
     - 1 (``_060117_`` input from ``_036509_``)
   * - nets whose pins change
     - 71
     - 69 (33 new, 36 of the start)
   * - setup at SS through the change, the stage's timing
     - -23.5 ps
     - +30.4 ps (+91.7 ps before the change)

The self-check applies the patch to the routed netlist in memory and finds all 23,683 points
equal to the new netlist with a second seed. ``make eco1-patch-bad`` puts an inverter in front
of the moved pin (``tests/cases/eco_patch_bad.tsv``), and the self-check then fails at all 58
points, as it should. Signature matching proves nothing by itself. The proofs are sign-off's
``equiv`` (final netlist against the resynthesized netlist) and ``rtl`` (against the patched
RTL), which passed in r58.

Stage
-----

``flow/functional_eco.tcl`` reads the routed database, records every start cell, takes the fill
out, applies the patch, places each new cell at the mean of its nets and legalizes with every
start cell locked. It takes the wires off the nets whose pins changed, routes them globally
and in detail, extracts, and repairs setup (aim 25 ps) and hold (aim 10 ps) at SS and FF in both
modes, each mode timed by its own constraints in one session (``constraints/func.sdc`` and
``constraints/shift.sdc``). Start cells and clock nets are don't-touch for the repairs, so they
add cells and size new ones only. The hold repair added one hold cell (``hold9096``), on an end
of release 1.3 at 9.87 ps. The stage then routes the repairs, fills and writes the database.
It takes about 30 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (stage report of r58's layout)
     - release 1.3
     - ECO 1
   * - cells added, removed, resized, moved
     -
     - 34, 0, 0, 0 (7 cells of the patch resized before placement)
   * - nets routed again
     -
     - 71, and 6 neighbours redrawn by the router
   * - router violations
     - 0
     - 0
   * - setup clk_core, clk_div2, clk_div4 at SS (stage)
     - 48.2, 89.8, 350.3 ps
     - 30.4, 88.4, 350.3 ps
   * - hold at SS and FF, both modes (stage)
     - 24.1, 9.9 ps
     - 24.1, 10.3 ps

The worst path of the ECO runs from ``u_route_lookup.route_port[5]`` through the credit
multiplexer (``_060092_`` to ``_060099_``, 731 ps) and the tie term's equality tree
(``eco1_cell_16`` to ``eco1_cell_33``, 205 ps) into ``_060117_`` and the path's buffer tree to
``decision_push_entries[28]``. Before the change the same start reached ``_060117_``'s input
at 878 ps through the old compare.

The bound on ``nets_rerouted`` in the ECO's configuration is 99: the 69 nets whose pins the
patch changes, two nets for each of up to 10 repair cells, and up to 10 neighbours that the
router redraws. Sign-off counted 78.

Sign-off
--------

r58 is the whole sign-off run of ``signoff/ingress_edge_eco1.toml`` on this layout (23 min). Every
check passed but ``record``, since ``runs/signoff.csv`` had no row for the ECO yet; r59 ran again
with ``--record``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        7 of 7 items passed   (cells_added 34, cells_moved 0, nets_rerouted 78)
   PASS  faults       6 of 6 items passed   (the six tie faults of tests/cases/eco1_tie_*.sed)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for ingress_edge-eco1: run once with --record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure
     - release 1.3 (r54)
     - ECO 1 (r58)
   * - setup at SS: clk_core, clk_div2, clk_div4
     - +54.4, +91.0, +350.2 ps
     - +30.8, +90.2, +350.2 ps
   * - hold at FF and SS, both modes
     - +5.1, +23.9 ps
     - +5.3, +23.9 ps
   * - placed cells, cell area
     - 52,040, 10,756.7 um2
     - 52,074, 10,760.2 um2
   * - power in the workload run (estimate)
     - 49.6 mW
     - 49.6 mW
   * - static drop
     - 0.76%
     - 0.76%
   * - coverage, lines and branches
     - 99.49%, 99.51%
     - 99.49%, 99.51%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

r59 ran the same configuration again with ``--record`` (20 min) and ended **SIGNOFF PASS** with the
figures of r58, which it wrote to ``runs/signoff.csv``.

r60 is the clean ``make signoff`` of commit 301174e in a new clone with an empty build folder (62 min).
It rebuilt release 1.3 byte for byte (final DEF 67780720, netlist e335a84a), and the sign-off command
ended **SIGNOFF PASS** on both configurations, release 1.3's with its record (setup +54.4 ps, hold
+5.1 ps) and the ECO's with the record of r59. The ECO's final DEF (md5 01305f43) and netlist
(aebefab5) equal those of r58. Every own check passed on both layouts but the skew check's
clock-gate pairs, and every bad input failed as it should, so ``make signoff`` ended with exit
status 2. The abstract of the ECO equals release 1.3's byte for byte (md5 1075d681), and the view
read-back passed for both.

r61 is the release run (``signoff run signoff/ingress_edge_eco1.toml --release``) on r60's build (20 min).
It ended **SIGNOFF PASS**, 31 checks passed, with the record of r59.

The two control survivors are those of release 1.2 and 1.3 (94 and 97). No drawn mutant landed
on the tie logic, so the six planted tie faults are run as sign-off faults instead, and the
bench fails on each.

The project's own checks on the ECO's layout (``make eco1-check-own``) passed but the skew
check: scan shift through 16 chains, four-state and phase on the patched RTL and both netlists,
the SLVT share (347 cells, 0.7%) and the floorplan. The skew check's new clock-gate pairs read
-156.1 to -104.1 ps at the slow corner and -90.2 to -56.7 ps at the fast one, the same as on
release 1.3's layout, since the ECO changes no clock-tree cell. Every bad input failed, as it
should.

Path counts
-----------

The patched workload run counts the endpoint packets to the two destinations that have two
valid paths. Ties counts the packets whose decision the model could show to be a tie.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - design and run
     - path 0
     - path 1
     - ties
   * - ECO 1, sign-off's testbench run (r58)
     - 102
     - 96
     - 54 (30 on path 0, 24 on path 1)
   * - release 1.3 RTL, the same testbench with ``+ties=release13``, Verilator
     - 163
     - 35
     - 54 (all on path 0)

What was not run
----------------

No antenna check runs in the stage or in sign-off, since the kit's technology LEF has no
antenna rules. The stage's retry after a pin without access point (DRT-1231) has never run.
