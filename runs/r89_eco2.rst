ECO 2: ADAPTIVE_OFF in metal alone (release 1.8)
================================================

Release 1.8 is release 1.7's routed layout with one metal-only change, ECO 2, made from the
spare cells that release 1.7 placed. The files and make targets named here are those of the
release 1.8 commit (see the README's release table). ``make final`` still builds release 1.7
byte for byte from the unchanged sources (final DEF md5 81bbef5a, as in r80 and r88), and
``make eco2-final`` then builds release 1.8 on it (final DEF md5 97420b57).

The change
----------

STATUS (0x2000) bit 4 becomes read-write, named ADAPTIVE_OFF (*Ingress edge interface*,
sections Register map and Adaptive selection off; *Cisticola-FE ingress edge*, section Path
selection). It resets to 0, and 0 keeps release 1.7's behaviour. While it is 1, a packet of a
flow with no packets in flight whose path 0 is valid takes path 0, with no credit compare and
no tie rule; flows in flight keep their path, and transit packets are not affected. The bit is
a clk_div4 register that only the register port reset clears, and path selection reads it on
clk_core over a single-cycle timed path, with no exception in either grade's constraints.

A write takes effect at the clk_div4 edge at which ``reg_ack`` rises, clk_core edge C + 4
counted from the write's capture edge C. Decision cycles begin in odd phases and C + 4 begins
phase 0, so the header whose decision cycle ends at C + 4 is the last with the old value and
the one whose decision cycle begins at C + 5 the first with the new value. A change one
clk_core cycle late therefore gives the same outcome at every port, so the planted late fault
is two cycles late (``tests/cases/eco2_two_late.sed``); the one-cycle-late fault ran in an
early faults run of the ECO configuration and no bench item failed on it.

The RTL, model and testbench changes are the patches ``eco/eco2/rtl.patch``,
``model.patch`` and ``testbench.patch``, which ``make eco2-sources`` applies to a copy in the
build folder; ``rtl/``, ``tb/``, the constraints and release 1.7's flow are unchanged.

Spare cells used
----------------

Twelve spares of three groups, all within reach of their loads (``eco/eco2/spares.tsv`` joins
42 pins):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - spare
     - group
     - function (output net)
   * - ``spare_g001_nand2_0``
     - g001
     - STATUS select: next value of ``reg_ack`` and the decode of 0x2000 (``eco2_status_select_n``)
   * - ``spare_g001_nor2_0``
     - g001
     - write: select with ``access_write`` (``eco2_status_write``)
   * - ``spare_g001_inv_0``
     - g001
     - write complement (``eco2_status_write_n``)
   * - ``spare_g001_ao22_0``
     - g001
     - hold multiplexer on complements: ``access_data[4]`` on a write, else the bit (``eco2_next_n``)
   * - ``spare_g001_inv_1``
     - g001
     - register port reset from ``div4_reset_sample`` (``eco2_port_reset``)
   * - ``spare_g001_nor2_1``
     - g001
     - next value with the reset (``eco2_next``)
   * - ``spare_g001_sdfh_0``
     - g001
     - the bit's flop: CLK on clk_div4 leaf ``clknet_leaf_3__20950_`` (the leaf of ``reg_ack``),
       SE on ``scan_en``'s net, SI from ``reg_ack``'s QN, QN (``eco2_adaptive_off_n``) to
       ``reset_div4``'s SI; the flop holds the bit true
   * - ``spare_g001_nand2_1``
     - g001
     - the bit from QN (``eco2_adaptive_off``)
   * - ``spare_g001_xnor2_0``
     - g001
     - read select, exact since the select is low whenever the write is high (``eco2_status_read``)
   * - ``spare_g000_ao22_0``
     - g000
     - read-back into ``reg_rdata[4]``'s D beside its old next value (``eco2_read_data_4``)
   * - ``spare_g018_ao22_0``
     - g018
     - path 1 loses the credit compare while the bit is 1: ``~compare | adaptive_off`` into the
       AO21 that chose the path (``eco2_compare_lost``)

Left: 833 of 845 spare cells, 129 of 130 spare flops. Group g001 keeps its second SDFH, its
AOI22 and its BUFx2; g000 and g018 lose only their AO22.

Two placements of the gate at the user were tried with the stage (runs r89 and r90):

- r89 put an AO22 on the AO21's B leg, which carries ``route_valid[1]``'s complement with
  +355 ps of setup, and left the compare on A1 as in release 1.7. Its route took
  ``_19462_`` and ``_35466_`` up to M5 and M6, 11 masks in all, and the stage's timing read
  clk_core +75.4 ps at SS at 1.25 GHz. Not taken, for the masks.
- r90 puts the AO22 of g018 on the compare itself (the form above): 7 masks, and the stage's
  timing read clk_core +33.6 ps at SS at 1.25 GHz. Taken. Its setup cost is design review
  row R2 of the tenth reading.

The stage and its wires
-----------------------

``flow/metal_eco.tcl`` reads release 1.7's routed database, joins the pins of the pin list, and
routes in two steps. The route step holds every other net's wire (52,649 nets) as special
wiring and routes the 24 changed nets on M2 to M4 alone; a net that only gains pins would keep
its wire, and none does here. The load step takes those routes from the DEF back into release
1.7's database, since reading a DEF incrementally leaves its NETS out. The router reported 0
violations. ``flow/final.tcl`` then writes the final views. The stage takes about 20 s.

The bound on ``nets_rerouted`` in both ECO configurations, 24, was derived from the pin list
before the first run: 11 new nets (``eco2_*``) and 13 nets of the start whose pins change
(``_13880_``, ``_19469_``, ``_19538_``, ``_19565_``, ``_34843_``, ``_35427_``, ``_35466_``,
``clknet_leaf_3__20950_``, ``net2822``, ``net961`` and the tie nets ``spare_g000_lo``,
``spare_g001_lo``, ``spare_g018_lo``). Sign-off counted 24.

``make eco2-wires`` (``scripts/compare_wires.py``) compares the final DEF with release 1.7's:

.. code-block:: text

   cells: 500661 in the start, 500661 after, 0 added, 0 removed, 0 moved or resized
   SPECIALNETS: equal
   PINS: equal
   nets: 52691 in the start, 11 new, 0 gone, 13 rerouted, 1 of them clock nets (clknet_leaf_3__20950_)
   clock nets: 948 of 949 keep the start's wiring
   mask        out       in     um out      um in
   M1           39       52       0.00       0.00
   V1           39       52
   M2          120      214      11.83      21.93
   V2           25       80
   M3           47      207      33.23     107.55
   V3            4       51
   M4            6       78       3.64     100.51
   wire taken out 48.69 um, put in 230.00 um
   masks that the change touches: 7 (M1 V1 M2 V2 M3 V3 M4)
   nets rerouted or new: 24

Shapes are counted per mask (a via draws on its two metals and its cut). The M1 shapes are the
via enclosures at the spare pins; no M1 wire changed. V3 and M4 are touched partly by the
tie nets of g001 and g018, which the router draws again once pins leave them. Every clock net
but the leaf that the spare flop joins keeps release 1.7's wiring, and ``make eco2-wires-bad``
shows the comparison failing on a layout whose clock trunk moved
(``tests/cases/eco2_trunk_moved.sed``). The total routed wire grows from 516,011 to 516,193 um.

Scan
----

The spare flop joins chain 6 between ``reg_ack`` and ``reset_div4`` at position 32 (1,224
flops). ``scripts/eco_chains.py`` writes ``eco/eco2/chains.txt`` from release 1.7's chain list
and the pin list, and ``make eco2-chains`` shows the committed list is what it writes. The
project's scan checks on the ECO layout read that list: the chain list check and the shift
simulation passed all 16 chains, with the 129 unused spare flops left out. The script takes
the pin list's word for the spare's SI; the chain list check and the shift simulation are what
hold the link.

Sign-off
--------

r90 included sign-off's logic checks on the ECO layout alone (``--only``): structure,
crossings, equivalence, RTL (19,577 of 19,577 next states, the spare flop's included) and
frozen passed; its goals failed only on the four figures of checks that the run left out.

r91 is the whole sign-off run of ``signoff/ingress_edge_eco2.toml`` with ``--record`` (21 min,
8 threads), and r92 that of ``signoff/ingress_edge_1250_eco2.toml`` (21 min). Both ended
**SIGNOFF PASS**:

.. code-block:: text

   PASS  frozen       7 of 7 items passed          (ports, pins, pin_order, outline, base_layers, clock_tree, listed)
         note: clock_tree: frozen.except allows 1 changes
   PASS  goals        9 of 9 items passed          (cells_added 0, cells_removed 0, cells_moved 0,
                                                    cells_resized 0, nets_rerouted 24 (at most 24))
   PASS  faults       5 of 5 items passed          (stuck at 0, stuck at 1, no read-back, core reset, two late)
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed          (19577 of 19577 registers' next states)
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS ingress_edge_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS ingress_edge_1250_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

After r91 and r92 the model and testbench patches took design review row R5: a STATUS write
around the register port reset is asserted exactly at four timings in ``+test=adaptive``. On
the new patches, ``--only`` runs of the 1.0625 GHz configuration passed the bench (15 of 15),
caught all five faults (on the patches before a last change of a comment and a line wrap),
and gave the coverage and mutant figures of r91. The clean rebuild r93 ran them whole.

r93 is the clean ``make signoff SIGNOFF_RUN_OPTIONS=--release`` of commit 752cf8c in a new clone
with an empty build folder (126 min, 8 threads). It rebuilt release 1.7 byte for byte (final DEF
81bbef5a) and the ECO on it (97420b57, as in r91). The sign-off command ended **SIGNOFF PASS**
on all four configurations with the release bars:

.. code-block:: text

   SIGNOFF PASS ingress_edge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ingress_edge_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ingress_edge_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ingress_edge_1250_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on both layouts and failed on its bad input, the wire comparison and
the chain list of the ECO passed, and the ECO's abstract equals release 1.7's (md5 1075d681).

Worst setup and hold by grade, mode and corner, sign-off's slack check, release 1.7 (r88) and
release 1.8 (r91, r92), in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - check
     - 1.7
     - 1.8
     - worst path of 1.8
   * - setup func SS, 1.0625 GHz
     - +223.3
     - +184.2
     - ``route_port[6]`` to ``write_entry[0][24]``, through the AO22 of g018 (1.7: ``match_bits[8]``
       to ``count_value[5]``)
   * - setup func SS, 1.25 GHz
     - +86.3
     - +47.2
     - the same path
   * - setup func FF, 1.0625 / 1.25 GHz
     - +421.7 / +306.9
     - +421.7 / +306.9
     - unchanged (``rst_core_n``; an SRAM read into ``header_unretired_next``)
   * - hold func SS, both grades
     - +22.5
     - +22.5
     - unchanged, ``route_port[7]`` to ``retire``'s SI
   * - hold func FF, both grades
     - +8.9
     - +8.9
     - unchanged, ``g_slot[10].word[173]`` to ``g_slot[3].word[185]``'s SI
   * - setup shift SS / FF
     - +6,448.5 / +6,575.6
     - +6,448.2 / +6,576.2
     - unchanged paths
   * - hold shift SS / FF
     - +22.5 / +8.9
     - +22.5 / +8.9
     - unchanged paths

Setup by capture clock at SS (``sta.tsv`` of the same runs): clk_core +223.3 to +184.2 and
+86.3 to +47.2 ps, clk_div2 +243.2 and +110.5 ps unchanged, clk_div4 +342.8 to +290.1 and
+260.9 to +165.9 ps, the last through the read-back into ``reg_rdata[4]``.

``make eco2-paths`` times each new net and the spare flop with the flow's parasitics of the ECO
layout (``build/ingress_edge_eco2/paths/``), in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - setup SS 1.25
     - setup SS 1.0625
     - hold SS
     - hold FF
   * - through ``eco2_compare_lost`` (the gate at the user)
     - +39.8
     - +176.7
     - +224.2
     - +122.6
   * - from the spare flop (into path selection)
     - +295.9
     - +432.8
     - +230.5
     - +122.6
   * - into the spare flop's D
     - +171.6
     - +295.8
     - +104.8
     - +44.5
   * - through ``eco2_read_data_4`` (read-back)
     - +163.7
     - +288.0
     - +117.3
     - +50.1

Hold is met with no new cell; every hold cell and every cell's threshold voltage is release
1.7's, since no cell changed. Sign-off's electrical check passed at both grades (worst slew
0.306 ns, capacitance 13.37 fF, both at ``hold8412``, as in release 1.7). Power in the workload
run (estimate): 49.7216 to 49.7225 mW at 1.0625 GHz and 58.3236 to 58.3247 mW at 1.25 GHz.
Static drop 0.81% (VDD). DRC and LVS passed.

The new skew pair
-----------------

The project's skew check (``make eco2-check-own``) reads the spare flop like any other
register. clk_core to clk_div4: 205 pairs, 5.3 to 17.7 ps at the slow corner (2.4 to 5.3 ps
fast), the worst ``access_address[3]`` to the spare flop (265.2 to 282.9 ps). clk_div4 to
clk_core: 178 pairs, -19.1 to 1.1 ps slow (-12.3 to 0.5 ps fast), the worst the spare flop to
``decision_port[3]``. Every pair is within 80 ps, and clk_div4's own skew is 1.7 ps slow with
the flop in.

The study against the route (E3)
--------------------------------

The spare study of release 1.7 (r79's record, section Metal-only changes worked on the layout)
worked class A at 1.25 GHz with placement estimates for the touched nets:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - study, class A
     - routed ECO 2
   * - wire of the change
     - 168.0 um
     - 230.0 um in, 48.7 um out (net +181.3 um)
   * - worst existing end it touches, setup SS 1.25 GHz
     - 95.92 to 93.88 ps
     - 86.3 to 47.2 ps (sign-off), the credit compare
   * - new paths, setup SS 1.25 GHz
     - +146.47 ps
     - +295.9 ps from the flop, +171.6 ps into it
   * - new paths, hold FF
     - +49.16 ps
     - +44.5 ps into the flop's D

The study was optimistic on the path that mattered and pessimistic on the new flop. Its class A
gated the in-flight term of path selection, not the credit compare that the change gates, so
it added 2 ps to the existing end where the routed change added 39.1 ps: the AO22 sits on the
block's latest path at 1.25 GHz, 22 um from the compare's NAND2, and costs its own delay and the
return wire. Its new-path figure was the write select made with the flop's own scan
multiplexer, which the plan does not allow, so it timed a different path. The router also
drew 37% more wire than the estimate. The
study should (1) gate the net that the specification names and time the existing end through
the inserted gate, (2) build each class from the spare cells as the plan forms it, (3) route
the touched nets as this stage does, rather than estimate their wire, and (4)
read the existing end with sign-off's parasitics, since the flow's read +101.7 ps on release
1.7 and +39.8 ps on the ECO where sign-off read +86.3 and +47.2 ps.

Power recovery after r80 (E2)
-----------------------------

Release 1.7's r80 left 1,555 port buffers at SLVT (1,513 port buffers and 42 rebuffers), where
r79 on the same placement left 12 (all rebuffers), and standard-cell leakage rose from 17.5 to
48 uW. Reading the recover stage's logs of both runs: r80 ran with a flow-only hold uncertainty
of 14 ps at the SRAM clock pins (``SRAM_HOLD_UNCERTAINTY``), and that uncertainty is in force
while ``repair_timing -recover_power`` runs in ``flow/recover.tcl``. With it in force the
recovery took back every step it tried: 0 cells resized in r80 against 6,098 in r79. In a trial run
the recovery works again with the uncertainty at 8 ps or less.

The fix for the next base-layer release: in ``flow/recover.tcl`` take the SRAM clock pins'
hold uncertainty off (in both scenes) before the recovery, and call ``guard_sram_hold`` for
both modes again after it, so the repairs that follow time those pins with it again. On r80's
placement the trial gave 606 SLVT cells (1.2%), no SLVT port buffer, leakage about 19.9 uW
(the trial's own estimate), 1,436 hold cells, SRAM hold +9.75 ps, and sign-off timing at
1.25 GHz setup +46.8 ps, hold FF +8.6 ps, at 1.0625 GHz setup +183.8 ps (``--only`` runs, not a
release). A Vt swap changes the base layers, so release 1.8 does not take it.

Failed runs that decided something
----------------------------------

- The early faults run of the ECO configuration caught four of the five faults and not the
  one-cycle-late fault; reading the phases showed that fault equivalent at the ports (above),
  so the late fault is planted two cycles late, and r91 caught all five.
- The first load step read the routed DEF back incrementally and kept no new wire (NETS are
  not read that way), so the load step re-encodes the routes into the database.
- The logic run of r90 ended SIGNOFF FAIL on goals alone, since ``--only`` left out the checks
  that give four of their figures; every check it ran passed.
