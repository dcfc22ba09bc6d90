==================
Integration notes
==================

The switch top places 16 ingress edges, one per x16 port. Each edge is one flat block that
takes clk_core from the switch PLL and makes its own divided clocks, faces its port's link
layer on the west, the crossbar on the east and the fabric manager's register ring on the
south. These notes give what you must do at the top to use it. The ports and their timing
are given in *Ingress edge interface*, and the design in *Cisticola-FE ingress edge*.


Clocks and the phase rule
=========================

Bring clk_core to the pin at the south-centre of each edge. The block makes clk_div2 and
clk_div4 from it with two clock gates and a 2-bit phase counter, and its registers see all
three clocks at one arrival of at most 350 ps from the pin. The crossbar and the register
ring run on their own dividers from the same root, so the block's divided clocks must rise
at the same clk_core edges as theirs.

The block cannot see the neighbours' dividers. Its phase counter is forced to 0 at the edge
E at which its core reset ends, one clk_core cycle after the edge that first samples
``rst_core_n`` high. You must therefore release ``rst_core_n`` so that E is an edge at which
the root divider enters phase 0, where the neighbours' clk_div2 and clk_div4 rise together.
With ``rst_core_n`` driven from a clk_core register of the switch, release that register at
edge E - 2.

A release at another offset is an open item. The block's divided clocks then rise at other
clk_core edges than the neighbours', and the budgets of the crossbar and register ports no
longer hold. ``xbar_phase`` and ``reg_phase`` let a neighbour see the mismatch. After a
correct release, ``xbar_phase`` is 1 in the clk_div2 cycles that begin with a clk_div4
edge, and ``reg_phase`` follows the pattern given in *Ingress edge interface*, section
Resets.

In scan mode (``scan_mode`` high) both divided clocks pass clk_core, and the chains shift
at 100 MHz.


Resets and their release order
==============================

=================  ==========  =======  ===============================================
reset              clock       edge     resets
=================  ==========  =======  ===============================================
``rst_core_n``     clk_core    west     the whole block, and both divided domains
``rst_div2_n``     clk_div2    east     the crossbar link
``rst_div4_n``     clk_div4    south    the register port
=================  ==========  =======  ===============================================

Every reset is synchronous and active low. Drive each from a register of its own clock.
A reset of a divided domain must be low at one edge of that clock at least, and the core
reset must be low for 16 clk_core cycles at least, so that both divided domains see it.

At power-up, assert all three resets with clk_core running. You may release ``rst_div2_n``
and ``rst_div4_n`` before, with or after ``rst_core_n``, because the core reset holds both
divided domains in reset until two of their own cycles after it ends. Release
``rst_core_n`` by the phase rule. The block then clears its tables and raises ``link_ready``
when the clear has ended.

Each reset may also be asserted alone at any time, and *Ingress edge interface*, section
Resets, gives the outcome. After a core reset the link layer must restart with the first
beat of a whole packet.


Crossbar link reset
===================

Connect ``xbar_reset_n`` to the reset of the crossbar's input buffer for this edge, in
place of ``rst_div2_n``. It is low for a crossbar link reset and for a core reset alike, so
the crossbar's buffer and the block's credit counters are always reset together. The
crossbar must keep to the contract in *Ingress edge interface*, section Link reset and
xbar_reset_n. It empties its buffer and returns no credit while ``xbar_reset_n`` is low,
and returns its buffer depth for each output port once it is high.

The block cuts at most one packet and counts it. The crossbar receives no end beat for that
packet and must discard its beats. Whole packets that are still in the crossbar's buffer
when ``xbar_reset_n`` falls are discarded with the buffer and are not counted by the block,
so a link reset can lose up to the buffer depth in beats of whole packets that no counter
shows. Software that needs an exact count must take it from the crossbar.

The crossbar's buffer for each output port holds at most 255 beats, the range of the
block's credit counters. Full rate to a single output port needs a depth that covers the
credit loop. The block captures ``xbar_credit`` in a boundary register, so a credit pays
for a beat at the port 3 clk_div2 cycles after the one in which it is returned. A crossbar
that returns a beat's credit in the cycle after the one in which the beat is at its port
closes the loop in 4 clk_div2 cycles and needs a depth of at least 4. Every further cycle
that the crossbar takes to return a credit adds one to that depth.


Order beyond the crossbar
=========================

The block keeps every flow's packets in order at its crossbar port. A flow keeps its path
while it has packets in the block, and the block counts a packet as gone once its last
beat is committed to the crossbar. If that packet still waits in the crossbar's buffer for
its output port and the flow's next packet takes the other path, the crossbar can forward
the second packet first. If the switch needs order per flow at its outputs, the crossbar
must provide it, or routes must give each flow one path.


Register software sequence
==========================

After a core reset, load the tables in this order:

1. Issue a first access, for example a read of STATUS. It is acknowledged only once the
   table clear has ended, so allow for the clear in the master's time-out.
2. Write each route row that you use, word 0 (entries 0 and 1) first and then word 1
   (entries 2 and 3) of the same row. The row changes only at the word 1 write, and it
   takes word 0 from one holding register, so never put a write of another row between the
   two. After a reset of the register port, start the row again at word 0.
3. Leave the flow table alone unless you need to. The clear leaves every flow idle, and a
   write of 0 makes a flow idle again. Write a flow entry only while its flow sends no
   packets, because a write to a flow in flight can change its path once. A read of a flow
   that is not in flight shows busy 0 and count 0 with its last path and sequence number.

A destination that you have not loaded has no valid path, and its packets are dropped and
counted in DROP_NO_PATH. The two paths of a destination change one write at a time. A flow
whose last path loses its valid first hop is treated as idle, so invalidating a path that
is in use can reorder that flow once.

The register master must hold each request until ``reg_ack`` and lower ``reg_req`` for one
clk_div4 edge at least before the next request.


Constraints and exceptions
==========================

The hand-off carries one SDC per mode, arranged by clock and interface. In ``func`` it
defines clk_core on its port, clk_div2 and clk_div4 as generated clocks on the outputs of
the two divider gates, and the port budgets. In ``shift`` it runs clk_core at 10 ns with
both dividers bypassed. The figures are given in *Cisticola-FE ingress edge*, section
Constraints.

Every path among the three clocks is timed. The exception list is short, because no false
path, multicycle path, clock group or maximum delay is planned:

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - constraint
     - mode
     - reason
   * - ``scan_mode`` 0 and ``scan_en`` 0 by case analysis
     - func
     - functional mode, dividers in use and no shift
   * - ``scan_mode`` 1 and ``scan_en`` 1 by case analysis
     - shift
     - scan shift, every register on clk_core
   * - clk_div2 generated on the clk_div2 gate output
     - func
     - divide by 2 of clk_core, enabled by phase bit 0
   * - clk_div4 generated on the clk_div4 gate output
     - func
     - divide by 4 of clk_core, enabled by phase 3

A multicycle path would be added only where an enable guarantees it, with a written reason
and a testbench assertion, and it would then be listed here.

At the switch top, the paths between the crossbar or register ports and their neighbours
span one clk_div2 or clk_div4 period. The Liberty view has one clock pin, clk_core, and
refers every port to it, so the top times those ports against its own divided clocks,
whose edges the phase rule aligns with the block's.


Hand-off views
==============

==============  ================================================================
view            content
==============  ================================================================
GDS             the full layout, standard cells and SRAMs merged
LEF             abstract with the outline, signal pins, M8 and M9 supply pins and
                obstructions
Liberty         timing model in ``func`` mode at the SS, TT and FF corners
netlist         routed Verilog netlist with the scan chains stitched
SPEF            extracted parasitics for each corner
SDC             constraints for ``func`` and ``shift``
==============  ================================================================

``make final`` builds the GDS (standard cells merged, SRAMs as their LEF abstracts, since
the kit has no SRAM layout), the routed netlist, its SPEF and the final
DEF. The SDC files are ``constraints/func.sdc`` and ``constraints/shift.sdc``. The LEF
abstract and the Liberty timing model are not built yet. The SRAM views are typical only,
so the Liberty arcs and every figure that passes through an SRAM are estimates.


IR drop between the levels
==========================

The block's limit of 3% static drop on each rail counts from its own M8 and M9 supply pins
to its cells. The switch top's grid adds its own drop from the supply to those pins, and
the two add at every cell. Budget the top's share so that it and the block's 3% together
stay within the chip's limit. The block's analysis uses the workload run's activity and the
macro powers given in *Cisticola-FE ingress edge*, section Power grid, which are estimates.
