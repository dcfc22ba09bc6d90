==================
Integration notes
==================

The switch top places 16 ingress edges, one for each x16 port. Each edge is one flat hard block with
one clock pin, clk_core, from which it makes its own clk_div2 and clk_div4. It faces its port's link
layer on the west, the crossbar on the east and the fabric manager's register ring on the south.
These notes tell you what you need to place, clock, reset, time and power it at the top. The ports
and their cycle-level behaviour are given in *Ingress edge interface*, and the design in
*Cisticola-FE ingress edge*.

Every figure below names the run that made it. Releases 1.5 to 1.7 are built by the flow from
their sources, and their views by ``make views``. Releases 1.6 and 1.7 each come in two speed
grades, 1.0625 GHz and 1.25 GHz, of one layout (see `Speed grades`_). Release 1.7 carries spare
cells for later changes in metal alone (see `Spare cells`_). Release 1.8 is ECO 2, a change in
metal alone on the routed layout of release 1.7 at both grades, with views written from the
ECO's database (see `Changes from release 1.7`_). Release 1.4 was ECO 1 on the routed database of release 1.3,
with views written from the ECO's database. Sections further down that name runs of release 1.1
and 1.2 give the figures of those layouts, and each later section says what changed since.


Hand-off views
==============

``make views`` builds every view from the final database into ``build/ingress_edge/views/``, and
``make check-views`` reads them back against the layout. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``ingress_edge.gds``
     - the merged layout. The SRAMs are their LEF abstracts with pins, because the PDK has no
       layout of them.
   * - ``ingress_edge.lef``
     - the abstract: outline 169.344 x 218.160 um, every signal pin with its layer and
       rectangle, the supply pins ``VDD`` and ``VSS`` on M8 and M9, and obstructions over the
       whole outline on M1 to M9 (and on the threshold-voltage layers)
   * - ``ingress_edge_slow.lib``, ``ingress_edge_fast.lib``
     - timing models of the functional mode of the 1.0625 GHz grade at the slow corner (SS,
       0.63 V, 100 C) and the fast corner (FF), one cell ``ingress_edge`` with the clock pin
       clk_core
   * - ``ingress_edge_1250_slow.lib``, ``ingress_edge_1250_fast.lib``
     - timing models of the functional mode of the 1.25 GHz grade at the same two corners, with
       the same cell and clock pin
   * - ``ingress_edge_shift_slow.lib``, ``ingress_edge_shift_fast.lib``
     - timing models of the scan shift mode at the same two corners, with the same cell and
       clock pin
   * - ``ingress_edge.v``
     - the routed netlist without taps and fillers, for timing and simulation
   * - ``ingress_edge_physical.v``
     - the routed netlist with taps, fillers and supply connections, for LVS at the top
   * - ``ingress_edge.spef``
     - the extracted parasitics. The PDK's extraction rules hold one model, which serves the
       slow and the fast corner alike, so this is the only SPEF.
   * - ``ingress_edge_func.sdc``, ``ingress_edge_func_1250.sdc``, ``ingress_edge_shift.sdc``
     - the functional constraints of each grade and the shift constraints of both, standing
       alone

Each timing model is written in a session that has only its own corner loaded, from a copy of its
mode's constraints without any ``set_driving_cell``. The model therefore carries neither the other
corner's delays nor the 25 ps of the block's own port driver. You add your own drivers at the top.
The library inside each file is named after the file (``ingress_edge_slow`` up to
``ingress_edge_shift_fast``), so the six models can be read into one timer side by side, and the
views check fails on a model whose library carries another name.

The committed constraints take their port budgets from a script of the sign-off installation. The
hand-off SDC files are written back out by the timer after reading them, so every reference is
resolved (each port budget names its reference register pin) and the library names are left open.
A plain OpenSTA session with one corner's cell libraries, the SRAM views and ``ingress_edge.v``
reads each file with no other file, with no warning, and finds every one of the 1,703 ports named
at both corners (``make views`` on the r40 layout).

The read-back check holds the abstract to the final DEF and the models to flat timing of the
layout. It compares every signal pin's layer, side and rectangle, the supply pins and the
obstructions, and checks that every signal port of each model has an arc against clk_core, except
``scan_mode`` and ``scan_en`` in both modes and the 16 ``scan_out`` outputs in the functional
mode, which that mode holds (see `Timing the block at the top`_). In each shift model it also
checks that every ``scan_in`` has a setup and a hold arc and every ``scan_out`` a clock-to-output
arc. It then times sample ports in the model and in the flat layout with its SPEF, at each corner,
with zero port delays at the clock pin and no uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - mode
     - inputs (setup and hold)
     - outputs (latest and earliest arrival)
   * - func
     - ``link_valid``, ``link_data[0]``, ``rst_core_n``, ``xbar_credit[0]``, ``rst_div2_n``,
       ``reg_req``, ``reg_wdata[0]``
     - ``link_ready``, ``xbar_valid``, ``xbar_data[0]``, ``reg_ack``, ``reg_rdata[0]``
   * - shift
     - ``scan_in[0]``, ``scan_in[5]``, ``scan_in[10]``, ``scan_in[15]``
     - ``scan_out[0]``, ``scan_out[5]``, ``scan_out[10]``, ``scan_out[15]``

The flat shift timing leaves ``scan_mode`` free. Plain OpenSTA passes no rising edge through a
clock gate whose test enable is held high, so with ``scan_mode`` held at 1 it finds no path to most
chain ends. Left free, each gate's default arc carries clk_core to the registers behind it, which
is how the shift mode clocks them.

On the r40 views all 1,703 signal pins of the abstract matched the layout in layer, side and
rectangle, and so did the supply pins and the obstructions. The models gave these results against
a tolerance of 5 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - model (run r40)
     - ports with their arcs
     - largest difference from flat timing
   * - ``ingress_edge_slow.lib``
     - 1,684 of 1,684
     - -0.59 ps (earliest ``link_ready``)
   * - ``ingress_edge_fast.lib``
     - 1,684 of 1,684
     - +0.40 ps (latest ``link_ready``)
   * - ``ingress_edge_shift_slow.lib``
     - 1,700 of 1,700, and all 16 ``scan_in`` and 16 ``scan_out`` with their scan arcs
     - +0.90 ps (earliest ``scan_out[10]``)
   * - ``ingress_edge_shift_fast.lib``
     - 1,700 of 1,700, and all 16 ``scan_in`` and 16 ``scan_out`` with their scan arcs
     - +0.40 ps (latest ``scan_out[0]``)

``make check-views-bad`` damages copies of three views. It moves one pin of the abstract to the
other edge, adds 25 ps to the first row of every clock-to-output table of the fast model, and adds
25 ps to every setup table of the slow shift model's scan inputs and takes 25 ps from every hold
table, as a port driver left in the model would. On the r40 views the check failed on all three.
It found the moved pin, the 10 output items of the fast model off by 23.6 to 26.7 ps, and the 8
scan input items of the shift model off by 25.1 to 25.3 ps.


Speed grades
============

Release 1.6 is one layout signed off at two speed grades, 1.0625 GHz and 1.25 GHz, and release 1.7
keeps both grades on its own layout. Both grades drop into the same place at the top: they share the
outline, the pins, the LEF abstract, the GDS, the netlists, the SPEF, the shift models and the shift
constraints, and they behave alike at the ports in every cycle. Pick the grade by the clock that you
bring to clk_core, and time the block with that grade's functional constraints and models:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 1.0625 GHz
     - 1.25 GHz
   * - clk_core, clk_div2, clk_div4 periods
     - 941.2, 1,882.4 and 3,764.7 ps
     - 800, 1,600 and 3,200 ps
   * - setup uncertainty in the constraints
     - 28.2, 56.5 and 112.9 ps
     - 24, 48 and 96 ps
   * - link ports and ``phase_zero``, in and out
     - 376 ps
     - 320 ps
   * - crossbar ports, out and in
     - 1,035 ps and 941 ps
     - 880 ps and 800 ps
   * - register ports, in and out
     - 1,690 ps
     - 1,440 ps
   * - functional constraints
     - ``ingress_edge_func.sdc``
     - ``ingress_edge_func_1250.sdc``
   * - functional models
     - ``ingress_edge_slow.lib``, ``ingress_edge_fast.lib``
     - ``ingress_edge_1250_slow.lib``, ``ingress_edge_1250_fast.lib``
   * - minimum period in the slow and fast models
     - 728.9 ps and 497.0 ps
     - 724.6 ps and 492.8 ps
   * - setup inside the block at SS (clk_core, clk_div2, clk_div4)
     - +223.3, +243.2 and +342.8 ps
     - +86.3, +110.5 and +260.9 ps
   * - hold inside the block at FF, both modes
     - +8.9 ps
     - +8.9 ps

Setup and hold come from release 1.7's sign-off runs r80 of each grade, and the minimum periods
from its views, built by ``make views`` in the clean rebuild r88 of the same layout. Release 1.8
keeps both grades on the ECO layout. Its setup at SS reads +184.2, +243.2 and +290.1 ps at
1.0625 GHz (run r91) and +47.2, +110.5 and +165.9 ps at 1.25 GHz (run r92), and hold +8.9 ps
at FF in both modes at both grades; the new paths through the bit cost clk_core and clk_div4
their margin, and clk_div2 is unchanged. The models of both grades hold the same arcs, because a model's delays do not depend on the
clock period. They differ in their library name and in the clock pin's minimum period, which counts
the setup uncertainty of each grade. The two functional constraint sets differ only in periods,
setup uncertainty and port budgets, and name the same reference registers for the port budgets. Hold
does not depend on the grade. The shift mode runs at 100 MHz in both.


Changes from release 1.7
========================

Release 1.8 is ECO 2 on the routed layout of release 1.7: STATUS (0x2000) bit 4 becomes
read-write, named ADAPTIVE_OFF, and while it is 1, new flows whose path 0 is valid take path 0
without the credit compare (*Ingress edge interface*, sections Register map and Adaptive
selection off). The bit exists from release 1.8, the ECO layout, on. A build from the sources of
release 1.7 lacks it, reads bit 4 as 0 and ignores the write. The change was made in metal alone
from release 1.7's spare cells, so every cell, fill and tap stands where release 1.7 put it, and
the outline, the pins, the supply straps and the LEF abstract equal release 1.7's byte for byte
(abstract md5 1075d681, ``make eco2-views``).

- The register bit. It resets to 0 with ``rst_div4_n`` alone, and 0 keeps release 1.7's
  behaviour in every cycle. A core reset or a crossbar link reset leaves it, so the core
  reset's STATUS read after E reads 0x0000_0015 if the bit was 1. Until the first
  ``rst_div4_n`` after power-up it is unknown, so keep asserting all three resets at power-up
  (see `Resets`_).
- What software writes. To turn adaptive selection off, write STATUS with bit 4 set, for example
  0x0000_0010; bits 0 to 3 stay read-only and a write ignores them. STATUS then reads
  0x0000_0015 with the strobe running. Write 0x0000_0000 to turn it on again. The first header
  that sees each value is given to the clk_core cycle in *Ingress edge interface*, section
  Adaptive selection off. Flows in flight keep their path, so a flow's order holds across the
  change, and transit packets are not affected.
- The masks changed. The change touches seven masks, M1, V1, M2, V2, M3, V3 and M4: wires on M2
  to M4 and the vias down to the spare cells' pins, whose landings lie on M1. M5 to M9, the
  base layers and the power grid are release 1.7's. It adds 11 nets and routes 13 nets of
  release 1.7 again, among them one clk_div4 leaf; every other clock net keeps its wire (run
  record of ECO 2).
- Take the ECO's netlists, SPEF, timing models and standalone constraints (the constraints are
  release 1.7's) and time the block again. Setup at SS inside the block is +184.2 ps at
  1.0625 GHz and +47.2 ps at 1.25 GHz on clk_core (see `Speed grades`_), and hold is
  unchanged. The port budgets and the clock insertion limits are met as before (sign-off's
  slack and clock checks, runs r91 and r92), and the views' read-back passed at both grades.
  Power in the workload run is 49.72 mW at 1.0625 GHz and 58.32 mW at 1.25 GHz (estimates,
  runs r91 and r92), as in release 1.7.

What does not change: the outline, the pins, the LEF abstract, the supply straps, the ports, the
constraints of both grades and of the shift mode, the port budgets, the clock insertion limits,
the cells and their threshold voltages, and every register and bit but STATUS bit 4.


Changes from release 1.6
========================

Release 1.7 is a new implementation in the same outline. It adds 65 groups of spare cells to the
base layers (see `Spare cells`_), and it sets ``LOOKUP_CONTEXTS`` to 10 in place of 11, which
makes room for the spares within the outline's utilization. The rest of the RTL, the limits and the
testbench are those of release 1.6. Its layout is that of run r80, which is run r79 with more
hold uncertainty at the SRAM clock pins in the flow alone (see below) and keeps r79's floorplan
and placement. Nothing changes at the pins. The outline, the pins and the LEF abstract equal
release 1.6's byte for byte (run r79). Replace the netlists, the SPEF, the timing models and the
standalone constraints with those of release 1.7, since they are written from the new layout:

- The netlists hold the 845 spare cells and their 65 tie nets. The routed layout holds 51,386
  cells without taps and fill, 845 of them spares, against 52,676 in release 1.6 (runs r80 and
  r74). Sign-off's equivalence, RTL, structure and crossing checks passed with the spares in, at
  1.25 GHz, and needed no entry for them (run r79), and again at both grades on run r80.
- The flow times hold at the ten SRAM clock pins with 14 ps of uncertainty in place of the
  constraints' 8 ps. The hand-off constraints keep 8 ps, and so does sign-off. On run r79
  sign-off read +4.6 ps of hold at a staging SRAM write input where the flow read +10.2 ps,
  because in sign-off's extraction the SRAM clock came 4.1 ps later and the data 1.6 ps
  earlier. In run r80 hold at FF reads +10.3 ps at the SRAM inputs and +8.9 ps at the worst
  register, and the hold cells rose from 1,325 to 1,471. Sign-off's timing at 1.25 GHz on run
  r80 gave setup at SS of +86.3, +110.5 and +260.9 ps (clk_core, clk_div2, clk_div4) and hold
  of +8.9 ps at FF and +22.5 ps at SS. The 1.0625 GHz grade has not been timed on run r80, so
  the table in `Speed grades`_ still gives release 1.6's figures.
- Ten contexts change a few figures at the ports. FLOW_COUNT reads from 0 to 142, against 0 to
  143. A stream of back-to-back 1-beat packets from an empty block is taken for about 12 beats
  before it is held off, against 14. The testbench's burst bounds are 541 and 395 beats, and it
  measured 568 and 412 (run r79), against bounds of 549 and 398 and 576 and 423 beats measured
  (run r76). Check your link layer's buffering against these figures. The workload run's rates
  and the latency are unchanged, 1000 beats and 500 headers every 1000 cycles and 12 cycles (run
  r79).
- The flow keeps the clock of the link port registers at most 29 ps ahead of the mean arrival at
  either corner. That is the 1.25 GHz grade's sign-off limit of 40 ps, less the 6 ps by which
  routing moved the level above them in run r38 and 5 ps in hand. Release 1.6 bounded them from
  the 1.0625 GHz limit of 47 ps, at 36 ps, and came to 29.6 ps (run r76).
- The congestion report's fresh global route of the last database before detailed routing finds
  no overflow (``make congestion``, run r80). Release 1.6 had two gcell edges one track over in
  the gap at bank 0 of the staging column.

What does not change: the LEF abstract, the pins, the outline, the supply straps, the ports, the
register map, the constraints of both grades and of the shift mode, the port budgets and the clock
insertion limits.


Changes from release 1.5
========================

Release 1.6 is a new implementation in the same outline, optimized at 1.25 GHz, with the RTL of
release 1.5 unchanged. The abstract equals release 1.5's byte for byte (md5 1075d681), and the
views check held all 1,703 pins of it to the layout. Replace the netlists, the SPEF, the timing
models and the standalone constraints with those of release 1.6, and add the 1.25 GHz models and
constraints if you use that grade:

- The netlist is synthesized again with the 1.25 GHz constraints and placed and routed anew. The four
  staging SRAM clock gates take one BUFx4 delay buffer each in front of their feed buffer
  (``sram_clock_delay_6_0`` to ``_9_0``, on nets
  ``sram_clock_delayed_*``). The netlist holds 1,587 hold cells, against 1,042, 884 of them on
  SRAM write data (497 in release 1.5), almost all at the staging SRAMs. Release 1.7 found that
  the new netlist's placement adds them and the new clocks take some away (runs r81 to r84).
- The timing models change with the layout. Sample arcs of the slow functional model at 1.0625 GHz:
  ``xbar_credit[0]`` setup 1015.5 ps and hold -158.8 ps, ``rst_core_n`` setup 981.9 ps and hold
  -127.1 ps, ``link_data[0]`` setup 992.9 ps and hold -136.2 ps (``make check-views`` on r74).
  The 1.25 GHz model gives setup arcs 141.1 ps lower and the same hold arcs.
- The standalone constraints name other reference registers for the port budgets
  (``u_lookup_window.g_slot[20].word[505]``, ``u_xbar_egress.xbar_data[898]``,
  ``u_register_port.data_sample[20]`` and, in shift mode, ``u_lookup_window.g_slot[18].word[271]``).
- At 1.0625 GHz setup inside the block is +178.3 ps on clk_core, +193.9 ps on clk_div2 and
  +304.6 ps on clk_div4 at SS, against +58.7, +59.1 and +342.8 ps, and hold is +6.8 ps at FF in both
  modes, against +7.6 ps (runs r76 and r68).
- The workload run's power at 1.0625 GHz is 49.8 mW at the typical corner (estimate, r76), against
  49.9 mW, and the static drop 0.75%, against 1.52%. At 1.25 GHz it is 58.4 mW, with the drop at
  0.87% for the scaled SRAM powers (estimates, r76). Leakage is 1.31 mW at either grade, 2.6% and
  2.2% of the total, nearly all of it in the SRAMs; the 361 SLVT cells leak 3.2 uW of the
  standard cells' 17.5 uW (``make power-breakdown`` on r76).

What does not change: the LEF abstract, the pins, the outline, the supply straps, the ports, the
1.0625 GHz constraints, the shift constraints, the clock insertion limits and the behaviour at the
ports and registers.


Changes from release 1.4
========================

Release 1.5 is a new implementation of the block in the same outline. Its RTL holds ECO 1's tie
rule as ordinary path-selection logic, so the behaviour at the ports is that of release 1.4. It
moves each SRAM clock gate to its SRAM's clock pin, which brings the staging SRAM gates within
80 ps of the clk_div2 flops that launch their enables, and its flow repairs shift-mode hold by
the shift-mode constraints. Replace the netlists, the SPEF, the timing models and the standalone
constraints with those of release 1.5:

- The netlist is synthesized again and placed and routed anew. Each SRAM wrapper's clock gate
  (``u_clock_gate.u_cell``) is an ICGx8DC_ASAP7_75t_R cell beside its SRAM's clock pin, and a
  buffer (``sram_clock_buffer_0`` to ``_9``) now drives the gate's clock instead of the SRAM's.
  The netlist holds 1,042 hold cells, against 1,235.
- The timing models change with the layout. Sample arcs of the slow functional model:
  ``xbar_credit[0]`` setup 1014.0 to 1024.3 ps and hold -159.7 to -178.9 ps, ``rst_core_n``
  setup 963.1 to 977.2 ps and hold -144.4 to -146.2 ps, ``link_data[0]`` setup 1006.3 to
  1022.6 ps and hold -140.6 to -150.9 ps (``make check-views`` of release 1.4 and of r68).
- The standalone constraints name other reference registers for the port budgets of each
  clock (``u_lookup_window.g_slot[17]``, ``u_register_port.reg_rdata[19]``,
  ``u_xbar_egress.xbar_data[870]`` and, in shift mode, ``u_header_rewriter.flush_bytes[2]``),
  since the registers nearest the mean clock arrival are other ones.
- Setup inside the block is +58.7 ps on clk_core, +59.1 ps on clk_div2 and +342.8 ps on clk_div4
  at SS, and hold is +7.6 ps at FF in both modes and +27.6 ps or more at SS (run r68), against
  +30.8 ps of setup and +5.3 ps of hold in release 1.4.
- The workload run's power is 49.9 mW at the typical corner (estimate, r68), against 49.6 mW.
  The static drop is 1.52% on ``VDD`` and 1.45% on ``VSS``, against 0.76%, at a clock tree
  buffer beside the staging SRAMs' pin face; the limit is 3%.

What does not change: the LEF abstract, the pins, the outline, the supply straps, the ports, the
constraints of both modes, the port budgets, the clock insertion limits and the behaviour at the
ports and registers. The abstract of r68 equals release 1.4's byte for byte (md5 1075d681),
and the views check held all 1,703 pins of it to the layout in layer, side and rectangle.


Changes from release 1.3
========================

Release 1.4 is ECO 1, a functional change made on the routed database of release 1.3. On a tie of
crossbar credit between the first hops of a destination's two paths, a new flow takes the path
that bit 0 of its flow ID gives, where release 1.3 took path 0 (*Cisticola-FE ingress edge*,
section Path selection). What you see at the top:

- At the crossbar port, flows with odd IDs now start on path 1 when the credits tie, which is
  the usual case on an idle or lightly loaded fabric. A destination whose two paths share a
  first-hop port ties at any load, so its odd flows always take path 1. Check that the route
  tables you load hold two valid routes wherever both paths are marked valid. A FLOW read returns
  the path that the flow took, as before. In the workload run of the testbench, the packets of
  the two destinations with two valid paths split 102 and 96 (r58), against 163 and 35 for release
  1.3 on the same run.
- The netlist holds 34 more cells (33 of the change and one hold cell) and no fewer. No cell of
  release 1.3 was moved, removed or resized, and the clock tree is the same.
- The timing models change by 0.1 ps or less at the sample arcs (``make check-views`` on the ECO's
  views): ``xbar_credit[0]`` setup 1014.0 ps and hold -159.7 ps, ``rst_core_n`` setup 963.1 ps and
  hold -144.4 ps, ``link_data[0]`` setup 1006.3 ps and hold -140.6 ps at the slow corner. Read them
  again all the same, since they are written from the new layout.
- Setup inside the block is +30.8 ps at SS (+54.4 ps in release 1.3), on the path from the route
  read to the decision registers, and hold is +5.3 ps at FF and +23.9 ps at SS in both modes
  (run r58). Power in the workload run is 49.6 mW and the static drop 0.76%, as in release 1.3.

What does not change: the LEF abstract, the pins, the outline, the supply straps, the ports, the
constraints of both modes, the port budgets and the clock insertion limits. The views check held
all 1,703 pins of the ECO's abstract to its layout in layer, side and rectangle.


Changes from release 1.2
========================

Release 1.3 keeps the outline, the pins, the supply straps, the ports and the constraints. The LEF
abstract equals release 1.2's byte for byte, since every signal pin is now placed from a list taken
from release 1.2's layout. Replace the netlists, the SPEF, the timing models and the standalone
constraints with those of release 1.3:

- The netlist holds a clock gate in front of each SRAM's clock (``u_clock_gate`` in each SRAM
  wrapper), enabled by the SRAM's chip enable and held open by ``scan_mode``, 1,234 hold cells in
  place of 3,210, and a new clock tree and placement.
- The timing models change with the layout. Sample arcs of the slow functional model moved by up to
  64 ps: ``xbar_credit[0]`` setup 1078.1 to 1013.9 ps and hold -219.1 to -159.6 ps,
  ``rst_core_n`` setup 937.7 to 963.1 ps and hold -97.2 to -144.3 ps, ``link_data[0]`` setup 953.8
  to 1006.2 ps and hold -110.0 to -140.6 ps (``make check-views`` of r47 and of r54's layout).
- The standalone constraints name a different reference register for the port budgets, since the
  register nearest the mean clock arrival is another one.
- Hold inside the block is +5.1 ps at FF in both modes and +23.9 ps at SS (run r54), against +10.0
  and +21.3 ps in release 1.2, and setup at SS is +54.4 ps against +67.6 ps.
- The workload run's power is 49.6 mW at the typical corner (estimate, run r54), against 68.0 mW,
  and the static drop is 0.74% on ``VDD`` and 0.76% on ``VSS``, against 1.39% and 1.36%.

The port budgets, the clock insertion limits and the latency of every path at the ports are as they
were.


Changes from release 1.1
========================

Nothing changes for the top. Release 1.2 changes the testbench, and the RTL now takes its default
context count (11) from an include file that the testbench also reads. Synthesis gives the same
netlist, and the clean rebuild r47 gave the same final netlist and DEF as run r40, byte for byte.
Its GDS differs only in the date stamps of its records. Every view that ``make views`` wrote in run
r47 (the abstract, both netlists, the SPEF, the constraints of both modes and the four timing
models) equals that of release 1.1's clean rebuild r42 byte for byte. Keep the views of release
1.1, or take those of 1.2, which are the same.

Release 1.1 was not signed off, because its testbench asserted the in-flight counts of 14
contexts. Release 1.2 is signed off (runs r46 to r48), and its coverage and mutant figures are
measured at 11 contexts for the first time.


Changes from release 1.0
========================

Release 1.1 holds 11 lookup contexts instead of 14, which brings the block's starting utilization
near its target of 56% (56.35% in r40, against 60.56% in r26), and its layout was made anew. The
outline, the pin edges and layers, the clock pin and the supply straps are as they were, but most
signal pins have moved, so replace every view of release 1.0 with that of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - item
     - release 1.0 (r26, r27)
     - release 1.1 (r40, r41)
   * - outline
     - 169.344 x 218.160 um
     - the same
   * - signal pins
     - 1,703 (524 west, 1,058 east, 121 south)
     - the same counts, edges and layers, 1,675 of them at new positions
   * - ``clk_core`` and ``phase_zero``
     - x = 84.672 and 85.920 um on the south edge
     - the same
   * - ``VDD`` and ``VSS`` straps on M8 and M9
     - 10 horizontal and 8 vertical for each net
     - the same
   * - timing models
     - functional mode at the slow and fast corners
     - functional mode from the new layout, and scan shift mode at both corners
   * - clock tree path in the slow models
     - 207.9 to 282.3 ps
     - 202.5 to 284.8 ps
   * - mean clk_core arrival at the registers, late derate, slow and fast
     - 277.6 and 164.5 ps
     - 280.6 and 166.0 ps
   * - power in the workload run (estimate)
     - 69.4 mW
     - 68.0 mW
   * - static IR drop on ``VDD`` and ``VSS`` (estimate)
     - 1.39% and 1.36%
     - 1.39% and 1.36%
   * - lookup contexts
     - 14
     - 11
   * - FLOW_COUNT range
     - 0 to 146
     - 0 to 143
   * - back-to-back 1-beat packets from an empty block are held off after
     - about 20 beats
     - about 14 beats
   * - proof of the final netlist against the RTL
     - 2 of 74,888 compare points left to random simulation
     - complete

Each pin stays on its edge and layer, but compared with the abstract of release 1.0, 1,675 of the
1,703 signal pins of the r40 abstract lie elsewhere along their edge, by up to 81 um on the west
edge, 95 um on the east edge and 77 um on the south edge. Take every pin position from the new LEF
and route your connections to the block again. Inside the block the staging SRAM column is now
ordered by data half, and the link port registers are clocked from leaves of their own.

The functional models are written from the new layout, so read both again and balance your clock
tree to the arrivals given in `Insertion delay`_. The shift models are new in this release. Time
your connections to the scan chains with them, as `Timing the block at the top`_ describes. The
committed constraints and the exceptions of `Constraints and exceptions`_ are the same as in
release 1.0.

With 11 contexts, FLOW_COUNT reads from 0 to 143 (*Ingress edge interface*, section Register map),
and a stream of back-to-back 1-beat packets is taken at one beat every cycle for about 14 beats
before it is held off (*Ingress edge interface*, section Link port). Size your link layer's
buffering to that. The workload run's rates are unchanged. In run r41 the testbench measured 1,000
beats and 500 headers every 1,000 cycles and a latency of 12 cycles, as in release 1.0.

The proof of the final netlist against the RTL is complete in sign-off run r41. All 20,705
registers' next states were proved equal to the RTL, where release 1.0 left 2 of its 74,888
compare points to random simulation. Run r41 passed every check but one testbench run,
+test=flows, on the RTL and on both netlists, and the coverage and mutant checks, which need every
run to pass. That run asserted the in-flight counts of 14 contexts (79 and 145), where the design
reads the 76 and 142 derived for 11. Release 1.2 closes this (see `Changes from release 1.1`_).


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 10 28

   * - ports
     - edge
     - layer
     - pins
     - clock
   * - ``link_*``, ``rst_core_n``
     - west
     - M4
     - 524
     - clk_core
   * - ``xbar_*``, ``rst_div2_n``
     - east
     - M4
     - 1,058
     - clk_div2
   * - ``reg_*``, ``rst_div4_n``
     - south
     - M5
     - 85
     - clk_div4
   * - ``scan_*``
     - south
     - M5
     - 34
     - clk_core, test
   * - ``clk_core``
     - south
     - M5
     - 1
     - at x = 84.672 um, the middle of the edge
   * - ``phase_zero``
     - south
     - M5
     - 1
     - clk_core, at x = 85.920 um, beside ``clk_core``

The counts are those of the r40 layout and its LEF (1,703 signal pins, 524 west, 1,058 east and
121 south), as the floorplan check and the view check found them. The LEF gives the position of
every pin, and most signal pins have moved since release 1.0 (see `Changes from release 1.0`_).

The signal pins are 0.024 um wide and reach 0.084 um into the outline from its edge. The exact
rectangles are in the LEF. The supply pins are straps across the block, ``VDD`` and ``VSS`` each
with 10 horizontal straps on M8 and 8 vertical straps on M9, 1.6 um wide, at a pitch of 21.6 um
for each net. Connect your grid to them from M9 or above. The block's own signals route on M2 to
M7, and the abstract blocks M1 to M9 over the whole outline, so route nothing of the top across
the block.


Clocks
======

Bring clk_core (1.0625 GHz, 941.2 ps, or 1.25 GHz, 800 ps, in the faster grade) to the pin at the
middle of the south edge. The block makes
clk_div2 and clk_div4 from it with two clock gates and a 2-bit phase counter. clk_div2 rises at
every second clk_core edge and clk_div4 at every fourth. The crossbar and the register ring run
on dividers of their own from the same root, so the block's divided clocks must rise at the same
clk_core edges as theirs.

Drive ``phase_zero`` high in the clk_core cycle that is phase 0 of the switch's root divider, which
is every fourth cycle, and low otherwise. Budget it like a link-layer input (input delay 0 to
376 ps on clk_core, or 0 to 320 ps at 1.25 GHz). While the core reset is asserted, the block's phase counter follows
``phase_zero``, so the divided clocks leave reset in the neighbours' phase whatever clk_core edge
the release falls on. After the release the counter runs free. A strobe that disagrees with it
sets a sticky bit in STATUS and never moves a divided clock. Keep ``phase_zero`` running through
every core reset. The exact behaviour in each cycle is given in *Cisticola-FE ingress edge*,
section Phase strobe, and what you see at the pins in *Ingress edge interface*, section Phase
strobe.

The strobe is in the RTL and in the r40 layout, and these tests cover it:

- The testbench run +test=phases releases a core reset in mid-traffic at each of the four root
  phases, runs a reset with the strobe missing, and removes or shifts the strobe after the
  release. It checks STATUS, the events after the release and every packet. It passed on the
  RTL and on the synthesized and layout netlists in sign-off run r41.
- ``make check-phase`` releases the core reset 16 times, four times at each offset, with the
  root slipped by one to three cycles before most releases, and checks that both divided clocks
  rise with clk_core in the root's phase.
  It passed on the RTL and on the synthesized and layout netlists of r40.
- ``make check-fourstate`` starts from an all-unknown state with the strobe running and finds
  no control output unknown after the resets. It passed on the RTL and on the synthesized and
  layout netlists of r40.

In scan mode (``scan_mode`` high) both divided clocks pass clk_core, and the chains shift at
100 MHz on clk_core alone.

Insertion delay
---------------

The port budgets of the block count from the mean clock arrival at its registers, so your link
layer's, crossbar's and register ring's registers must see clk_core at the same mean arrival as
the block's registers. Balance your tree to these figures, measured from the clk_core pin of the
r40 views:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (run r40)
     - slow
     - fast
   * - mean arrival at the 19,432 clk_core registers, late derate (setup)
     - 280.6 ps
     - 166.0 ps
   * - mean arrival at the clk_core registers, early derate (hold)
     - 239.9 ps
     - 143.1 ps
   * - mean arrival at the 1,187 clk_div2 registers, late and early
     - 284.1 and 244.0 ps
     - 166.3 and 144.3 ps
   * - mean arrival at the 86 clk_div4 registers, late and early
     - 278.5 and 239.3 ps
     - 162.2 and 140.7 ps
   * - clock tree path in the model, earliest to latest rise, at zero clock slew
     - 202.5 to 284.8 ps
     - 124.1 to 174.7 ps

The arrivals were timed by OpenSTA on ``ingress_edge.v`` and ``ingress_edge.spef`` with the cell
libraries and SRAM views of one corner and ``ingress_edge_func.sdc``, whose derates they include.
The driving cell of ``clk_core`` was taken out of that SDC, because your own driver stands
there, so the clock starts at the pin with zero slew. The SRAM clock pins are left out, and each
figure is the mean of the rising arrival over the registers of that clock alone. The copy of the
SDC is made with ``grep -v 'set_driving_cell.*{clk_core}' ingress_edge_func.sdc``, and the
session reads each library of the corner with ``read_liberty`` and then runs:

.. code-block:: tcl

   read_verilog ingress_edge.v
   link_design ingress_edge
   read_sdc ingress_edge_func_no_clock_driver.sdc
   set_propagated_clock [all_clocks]
   read_spef ingress_edge.spef
   foreach pin [all_registers -clock clk_core -clock_pins] {
       if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
       if {[get_property [get_property $pin clocks] name] ne "clk_core"} continue
       lappend late [get_property $pin arrival_max_rise]
       lappend early [get_property $pin arrival_min_rise]
   }

The clock skew check (``make check-skew``) gives a different quantity and does not replace these
figures. It includes the port driver and the SRAMs and leaves out the derates, so it reports a
clk_core mean of 285.2 ps at the slow corner and 165.9 ps at the fast corner on r40. The clock
tree path row is read from the Liberty models, and the functional and shift models of one corner
give the same path.

The divided clocks arrive within 5 ps of clk_core, so one arrival serves all three interfaces.
The skew between your registers and the block's comes out of the port budgets, and the
specification's limit of 80 ps for skew between clk_core and each divided clock holds at the
block's own registers only.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 64

   * - reset
     - clock
     - edge
     - what it does alone
   * - ``rst_core_n``
     - clk_core
     - west
     - stops the block and loses every packet in it, holds both divided domains in reset, lowers
       ``xbar_reset_n``, clears the counters and then the tables (256 cycles), and raises
       ``link_ready`` when the clear has ended
   * - ``rst_div2_n``
     - clk_div2
     - east
     - resets the crossbar link: clears the output register and the credit counters, cuts and
       counts at most one packet, lowers ``xbar_reset_n``, and lets the other packets wait
   * - ``rst_div4_n``
     - clk_div4
     - south
     - resets the register port: drops the access in progress without an acknowledge, and leaves
       traffic and tables alone; from release 1.8 it also clears STATUS bit 4 (ADAPTIVE_OFF), which
       no other reset clears

Every reset is synchronous and active low. Drive each from a register of its own clock. A reset of
a divided domain must be low at one edge of that clock at least. The core reset must be low for 16
clk_core cycles at least, so that both divided domains see it. At power-up, assert all three with
clk_core running and ``phase_zero`` toggling. You may release ``rst_div2_n`` and ``rst_div4_n``
before, with or after ``rst_core_n``, because the core reset holds both divided domains until two
of their own cycles after it ends. After a core reset the link layer must restart with the first
beat of a whole packet. The cycle-level outcome of each reset alone is given in *Ingress edge
interface*, section Resets.

Crossbar link reset
-------------------

Connect ``xbar_reset_n`` to the reset of the crossbar's input buffer for this edge. It is low for a
crossbar link reset and for a core reset alike, so the crossbar's buffer and the block's credit
counters are always reset together. While it is low the crossbar must empty its buffer and return
no credit, and once it is high it returns its buffer depth for each output port. Whole packets
still in that buffer when it falls are lost and not counted by the block, so software that needs
an exact count must take it from the crossbar.

The buffer for each output port holds at most 255 beats, the range of the block's credit counters.
A crossbar that returns a beat's credit in the cycle after the beat was at its port closes the
credit loop in 4 clk_div2 cycles and needs a depth of 4 for full rate on one port. Each further
cycle of credit return adds one.

With credit always available, the block takes the link at one beat every cycle from empty until
its staging buffer and lookup window are full, for any stream whose headers come at least two
cycles apart. Size the link layer's buffering to that and to the crossbar's
rate that follows (*Ingress edge interface*, section Link port). A crossbar beat that carries one
link beat (``xbar_bytes`` of 64 or less) is padded, and its upper half, bits 1023:512, is 0
(*Ingress edge interface*, section Crossbar port).

Note that the sustained rate after a burst reaches requirement 7 only for traffic whose rewritten
packets fill whole crossbar beats and whose endpoint headers use both flow banks. Back-to-back
128-byte endpoint packets that grow by a push are taken at half a beat a cycle, 3-beat packets at
three quarters, and a stream whose headers all fall in one flow bank loses two cycles in every
1,024. *Cisticola-FE ingress edge*, section Throughput, gives the rule and the rates. Plan the
link layer and the fabric's load for these rates, because this release does not meet the
requirement for such traffic.

Order beyond the crossbar
-------------------------

The block keeps every flow's packets in order at its crossbar port. A flow keeps its path while it
has packets in the block, but a packet counts as gone once its last beat is committed to the
crossbar. If it still waits in the crossbar's buffer and the flow's next packet takes the other
path, the crossbar can forward the second packet first. If you need order per flow at the switch
outputs, the crossbar must keep it, or each flow must be routed on one path.

Register software sequence
--------------------------

After a core reset, read STATUS first. The access is acknowledged only once the table clear has
ended, so allow for the clear in the master's time-out. Then write each route row that you use,
word 0 and then word 1 of the same row, with no write to another row between them. Write a flow
entry only while its flow sends no packets. FLOW_COUNT gives the number of a flow's packets that
have been selected and not yet handed to the crossbar, and it reads 0 only when none is in flight
(*Ingress edge interface*, section Register map). The master must hold each request until
``reg_ack`` and lower ``reg_req`` for one clk_div4 edge at least before the next request. The
protocol is in *Ingress edge interface*, section Register port.


Timing the block at the top
===========================

Read the models of the mode that you time, the slow model for setup and the fast model for hold,
each in its own corner:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode at the top
     - setup (slow corner)
     - hold (fast corner)
     - constraints
   * - functional (mission), 1.0625 GHz
     - ``ingress_edge_slow.lib``
     - ``ingress_edge_fast.lib``
     - ``ingress_edge_func.sdc``
   * - functional (mission), 1.25 GHz
     - ``ingress_edge_1250_slow.lib``
     - ``ingress_edge_1250_fast.lib``
     - ``ingress_edge_func_1250.sdc``
   * - scan shift
     - ``ingress_edge_shift_slow.lib``
     - ``ingress_edge_shift_fast.lib``
     - ``ingress_edge_shift.sdc``

Time the top with propagated clocks in both modes. The models give the block's internal clock tree
as clock-tree-path arcs, which the timer applies only to a propagated clock. Against an ideal clock
every clock-to-output delay and every setup and hold check of the model is off by that path, 202.5
to 284.8 ps in the slow models of r40, so never time the block against an ideal clock.

In the functional models every port has its setup and hold arcs, or its clock-to-output arcs,
against clk_core, with two exceptions. ``scan_mode`` and ``scan_en`` have none, because the
functional mode holds them at 0. Tie them low at the top in functional operation. Each
``scan_out`` is gated with ``scan_mode``, so it is 0 in functional mode, and the functional models
carry no arc for these 16 outputs. The view check accepts the 16 outputs as held at 0 (r40).

Time your connections to the chains with the shift models. They give each ``scan_in`` setup and
hold arcs and each ``scan_out`` clock-to-output arcs against clk_core at the shift clock of
100 MHz, and they carry arcs on the functional ports too. ``scan_mode`` and ``scan_en`` have no
arc in them either, because the shift mode holds both at 1. Keep both high at the top while the
chains shift, since the models say nothing about their timing.

A Liberty model has one clock, so it refers the crossbar and register ports to every clk_core edge.
Inside the block these ports are registered at the boundary by clk_div2 and clk_div4, which load
only at some clk_core edges:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ports
     - clk_core edges at which the block launches and captures
     - multicycle that you may set
   * - ``link_*``, ``rst_core_n``, ``phase_zero``, ``scan_*``
     - every edge
     - none
   * - ``xbar_*``, ``rst_div2_n``
     - the edges that begin phase 0 and phase 2 of the root divider
     - setup 2, hold 1
   * - ``reg_*``, ``rst_div4_n``
     - the edges that begin phase 0
     - setup 4, hold 3

Without a multicycle, a path between your clk_div2 register and a crossbar port is checked in one
clk_core period, where it really has one clk_div2 period. That is safe but takes half of the
period. You may therefore set a multicycle on the paths between these ports and your own
registers of the same divided clock: ``-end`` on the paths into the block and ``-start`` on the
paths out of it, with the hold multiplier one less than the setup one so that hold stays at the
edge where both clocks rise. Its reason is that both ends are clocked by divided clocks of one root
in one phase, so no other clk_core edge can launch or capture on them. That phase rests on
``phase_zero`` and on your root divider, and it holds only from the end of a core reset on. The
block's side is covered by +test=phases and ``make check-phase`` (see `Clocks`_), which show its
divided clocks rising in the strobe's phase after every release. Your own divider's phase is for
you to prove.


Constraints and exceptions
==========================

The hand-off SDC files hold the constraints of both modes, arranged as the committed constraints
are. The functional constraints of the two grades hold the same exceptions, so the rows marked func
below stand for both. The figures are in *Cisticola-FE ingress edge*, section Constraints. Every path among the
three clocks is timed, and the exception list below holds every case analysis, generated clock,
derate and disabled arc of each mode. No false path, clock group, multicycle path or maximum delay
is set in either mode, and no timing arc is disabled by a constraint.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - constraint
     - mode
     - reason
   * - ``set_case_analysis 0`` on ``scan_mode``
     - func
     - holds the divider gates' test enable low, as in operation
   * - ``set_case_analysis 0`` on ``scan_en``
     - func
     - holds scan shift off, so that the chains are timed in the shift mode alone
   * - ``create_generated_clock clk_div2`` on the GCLK pin of ``u_clock_reset.u_div2_gate``,
       edges 1, 2 and 5 of clk_core
     - func
     - the divide by 2 is a clock gate that passes one clk_core high phase in every two cycles
   * - ``create_generated_clock clk_div4`` on the GCLK pin of ``u_clock_reset.u_div4_gate``,
       edges 1, 2 and 9 of clk_core
     - func
     - the divide by 4 passes one clk_core high phase in every four cycles and rises with
       clk_div2
   * - ``set_timing_derate`` 0.95 early and 1.05 late on cells and nets
     - func, shift
     - on-chip variation
   * - ``set_timing_derate`` 0.90 early and 1.10 late on the cells of the three SRAM macro types
     - func, shift
     - the SRAM views are typical only, so their derate is doubled
   * - ``set_case_analysis 1`` on ``scan_mode``
     - shift
     - holds both divider gates open, so that every register runs on clk_core and no divided
       clock exists
   * - ``set_case_analysis 1`` on ``scan_en``
     - shift
     - holds the scan flops in shift, so that the chains are the timed paths

Note that plain OpenSTA passes no rising edge through the clock gate cell while its test enable is
held high, so in the shift mode it leaves the registers behind the divider gates untimed. The
sign-off timer times them on clk_core.


Power and IR drop
=================

The block takes ``VDD`` and ``VSS`` on its M8 and M9 straps alone. Its limit of 3% static drop on
each rail counts from those pins to its cells, measured in this block alone. Your grid adds its
own drop from the supply to the pins, and the two add at every cell, so budget your share so that
it and the block's stay within the chip's limit. For release 1.8 sign-off measured a static drop of
0.81% on ``VDD`` (5.7 mV) and 0.79% on ``VSS`` at 1.0625 GHz, with supplies taken as ideal at the
M9 pins, from the workload run's activity and the SRAM powers given in *Cisticola-FE ingress edge*,
section Power grid. At 1.25 GHz, with those SRAM powers scaled by 1.18 to the clock, it measured
0.95% and 0.93% (runs r91 and r92, the rails read in the clean rebuild r95). The workload run's power at the typical corner is 49.72 mW at 1.0625 GHz and 58.32
mW at 1.25 GHz. All of these are estimates, because the SRAM models are typical only. Release
1.7's figures are the same.


Spare cells
===========

From release 1.7 the block carries 65 groups of spare cells in its base layers, so that a later
change can be made in metal alone. Each group is one row piece, 6.43 um wide, of 13 LVT cells,
while most of the block's own flops are RVT:

- one TIELOx1, which ties every input of the group low,
- two SDFHx1 scan flops,
- two NAND2x1, two NOR2x1, one AOI22x1, one AO22x1 and one XNOR2x1,
- two INVx1 and one BUFx2.

Every input of a group is on the group's own tie net, and every output is open. A tied spare never
switches, so the spares add leakage only. Of the 65 groups, 38 stand on a lattice of 20 um and 17
fill the spaces next to the macros and the core edges, so that every function cell lies within 25 um
of a group (21.5 um at worst, run r80). Ten more stand among the registers of the register port
(3), egress selection's control (3), the lookup context control (2) and the staging write control
(2). *Cisticola-FE ingress edge*, section Spare cells, gives the classes of change that the group
serves and the plan of its places.

The spares are named ``spare_g<NNN>_<cell>_<k>``, each tie cell ``spare_g<NNN>_tie`` and each tie
net ``spare_g<NNN>_lo``, and no function cell or net starts with ``spare_``. Both netlists and the
GDS hold them. If a check at the top reports cells with tied inputs or open outputs, select the
spares by the pattern ``^spare_g(\d{3})_(tie|lo|[a-z0-9]+_\d+)$``.

A metal-only change takes the cells that it needs from the nearest group, cuts their inputs from
the tie net and joins them to its own nets. A spare flop is clocked by joining its CLK pin to the
nearest leaf net of its clock's tree. The clk_div4 tree serves only the register port, so a
clk_div4 flop comes from a register-port group. A used flop keeps SE and SI for scan, and no change
gives them a function. The change also joins the flop to a neighbouring chain by metal, with SI
from the QN of the flop before it, its QN to the SI of the flop after it and SE on the scan
enable's net, and writes the chain list again. Until both are done, the project's scan check
fails the changed layout on that flop as one in no chain, which is intended.

The router may change only the wires and vias of the nets that a change touches, on M2 to M7, and
the vias that reach the pins of the cells that they join. No wire is drawn on M1, which carries the
rails and the cells' own pin shapes, but each via down to a pin has its landing on M1, so the M1
mask changes at those pins (ECO 2 took out 39 such shapes and put in 52). Everything else stays as
it is: the cells, the spares among them, the taps, the fill, the macros, the rails, the power grid
and the pins. A change therefore leaves the base layers, M8 and M9 as they were, and keeps the
outline, the pins and the LEF abstract. You take new netlists, SPEF and timing models with it, and
time the block again.

ECO 2 (release 1.8) took 12 spares: ten cells of register-port group g001 (its first SDFH on the
clk_div4 leaf of ``reg_ack``, both NAND2, both NOR2, both INV, the AO22 and the XNOR2), the AO22
of register-port group g000 for the read-back, and the AO22 of lattice group g018 at path
selection. Its spare flop joined scan chain 6 between ``reg_ack`` and ``reset_div4``, and the
chain list of the ECO layout is ``eco/eco2/chains.txt``. Left are 833 of the 845 spare cells,
129 of the 130 spare flops among them; g001 keeps its second SDFH, its AOI22 and its BUFx2.


Estimates
=========

The SRAM views are typical only, and they are used at every corner with a 10% derate. These
figures therefore rest on them and are estimates: every timing path that starts or ends at an SRAM,
including the functional models' internal minimum period (890.2 ps slow and 608.4 ps fast, run
r40), the power and the IR drop. None of the port arcs passes through an SRAM, because every port
is registered at the boundary, so the port arcs are not estimates.
