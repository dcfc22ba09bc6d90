==================
Integration notes
==================

The switch top places 16 ingress edges, one for each x16 port. Each edge is one flat hard block with
one clock pin, clk_core, from which it makes its own clk_div2 and clk_div4. It faces its port's link
layer on the west, the crossbar on the east and the fabric manager's register ring on the south.
These notes tell you what you need to place, clock, reset, time and power it at the top. The ports
and their cycle-level behaviour are given in *Ingress edge interface*, and the design in
*Cisticola-FE ingress edge*.

Every figure below names the run that made it. The views and figures given here come from the
layout of run r15 and its sign-off run r16, and they change with each new layout.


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
     - timing models of the functional mode at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF), one cell ``ingress_edge`` with the clock pin clk_core
   * - ``ingress_edge.v``
     - the routed netlist without taps and fillers, for timing and simulation
   * - ``ingress_edge_physical.v``
     - the routed netlist with taps, fillers and supply connections, for LVS at the top
   * - ``ingress_edge.spef``
     - the extracted parasitics. The PDK's extraction rules hold one model, which serves the
       slow and the fast corner alike, so this is the only SPEF.
   * - ``ingress_edge_func.sdc``, ``ingress_edge_shift.sdc``
     - the constraints of both modes, standing alone

Each timing model is written in a session that has only its own corner loaded, from a copy of the
functional constraints without any ``set_driving_cell``. The model therefore carries neither the
other corner's delays nor the 25 ps of the block's own port driver. You add your own drivers at the
top.

The committed constraints take their port budgets from a helper of the sign-off installation. The
hand-off SDC files are written back out by the timer after reading them, so every reference is
resolved (each port budget names its reference register pin) and the library names are left open.
A plain OpenSTA session with one corner's cell libraries, the SRAM views and ``ingress_edge.v``
reads each file with no other file, with no warning, and finds every one of the 1,702 ports named
(``make views``, run on the r15 layout).

The read-back check holds the abstract to the final DEF and the models to flat timing of the
layout. It compares every signal pin's layer, side and rectangle, the supply pins and the
obstructions, and checks that every port of each model has an arc against clk_core. It then times
seven inputs (setup and hold) and five outputs (latest and earliest arrival) in the model and in
the flat layout with its SPEF, at each corner, with zero port delays at the clock pin and no
uncertainty. On the r15 layout every pin matched, and the largest difference between model and
flat timing was 0.4 ps against a tolerance of 5 ps. ``make check-views-bad`` damages copies of
the abstract and the fast model (one pin moved to the other edge, 25 ps added to every
clock-to-output table), and the check fails on both.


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
     - clk_core, beside ``clk_core``

``phase_zero`` is being added to the RTL and is not in the r15 layout or its views. Its pin
position will be taken from the final layout.

The signal pins are 0.024 um wide and reach 0.084 um into the outline from its edge. The exact
rectangles are in the LEF. The supply pins are straps across the block, ``VDD`` and ``VSS`` each
with 10 horizontal straps on M8 and 8 vertical straps on M9, 1.6 um wide, at a pitch of 21.6 um
for each net. Connect your grid to them from M9 or above. The block's own signals route on M2 to
M7, and the abstract blocks M1 to M9 over the whole outline, so route nothing of the top across
the block.


Clocks
======

Bring clk_core (1.0625 GHz, 941.2 ps) to the pin at the middle of the south edge. The block makes
clk_div2 and clk_div4 from it with two clock gates and a 2-bit phase counter. clk_div2 rises at
every second clk_core edge and clk_div4 at every fourth. The crossbar and the register ring run
on dividers of their own from the same root, so the block's divided clocks must rise at the same
clk_core edges as theirs.

Drive ``phase_zero`` high in the clk_core cycle that is phase 0 of the switch's root divider, which
is every fourth cycle, and low otherwise. Budget it like a link-layer input (input delay 0 to
376 ps on clk_core). While the core reset is asserted, the block's phase counter follows
``phase_zero``, so the divided clocks leave reset in the neighbours' phase whatever clk_core edge
the release falls on. After the release the counter runs free. A strobe that disagrees with it
sets a sticky bit in STATUS and never moves a divided clock. Keep ``phase_zero`` running through
every core reset. The exact behaviour in each cycle is given in *Cisticola-FE ingress edge*,
section Clocks.

``phase_zero`` is being added to the RTL now. None of the behaviour above has been simulated,
laid out or timed yet, and the earlier rule for the release offset of ``rst_core_n`` no longer
applies.

In scan mode (``scan_mode`` high) both divided clocks pass clk_core, and the chains shift at
100 MHz on clk_core alone.

Insertion delay
---------------

The port budgets of the block count from the mean clock arrival at its registers, so your link
layer's, crossbar's and register ring's registers must see clk_core at the same mean arrival as
the block's registers. Balance your tree to these figures (run r15, timed with derates, without the
port driver):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - slow
     - fast
   * - mean arrival at the clk_core registers
     - 253.5 ps
     - 150.7 ps
   * - mean arrival at the clk_div2 registers
     - 249.6 ps
     - 146.6 ps
   * - mean arrival at the clk_div4 registers
     - 254.0 ps
     - 148.0 ps
   * - clock tree path in the model, earliest to latest rise, at zero clock slew
     - 235.6 to 281.8 ps
     - 138.4 to 175.0 ps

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
       traffic and tables alone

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
entry only while its flow sends no packets. The master must hold each request until ``reg_ack`` and
lower ``reg_req`` for one clk_div4 edge at least before the next request. The register map is in
*Ingress edge interface*, section Register port.


Timing the block at the top
===========================

Read ``ingress_edge_slow.lib`` for setup and ``ingress_edge_fast.lib`` for hold, each in its own
corner, and time the top with propagated clocks. The models give the block's internal clock tree as
clock-tree-path arcs, which the timer applies only to a propagated clock. Against an ideal clock the
slow model's clock-to-output delays came out 236 to 282 ps short and its setup and hold checks as
far off (run r15), so never time the block against an ideal clock.

Every port has its setup and hold arcs, or its clock-to-output arcs, against clk_core. The only
exceptions are ``scan_mode`` and ``scan_en``, which have none, because the functional mode holds
them at 0. Tie them low at the top in functional operation.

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
``phase_zero`` and on your root divider, and it holds only from the end of a core reset on. Once
``phase_zero`` is in the RTL, the block's testbench will check that its divided clocks rise in the
strobe's phase, but no such check has run yet. Your own divider's phase is for you to prove.


Constraints and exceptions
==========================

The hand-off SDC files hold the constraints of both modes, arranged as the committed constraints
are. The figures are in *Cisticola-FE ingress edge*, section Constraints. Every path among the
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
   * - ``set_timing_derate`` 0.90 early and 1.10 late on the cells of the three SRAM macros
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
it and the block's stay within the chip's limit. Run r16 measured 1.39% in the block (estimate),
with the workload run's activity and the SRAM powers given in *Cisticola-FE ingress edge*,
section Power grid. The workload run's power was 67.5 mW in run r16 (estimate).


Estimates
=========

The SRAM views are typical only, and they are used at every corner with a 10% derate. These
figures therefore rest on them and are estimates: every timing path that starts or ends at an SRAM,
including the models' internal minimum period (838.2 ps slow and 595.3 ps fast, run r15), the
power and the IR drop. None of the port arcs passes through an SRAM, because every port is
registered at the boundary, so the port arcs are not estimates.
