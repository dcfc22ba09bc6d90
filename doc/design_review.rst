=============
Design review
=============

The ingress edge's architecture was reviewed before any design work, from the
requirements and the plan alone, by reviewers who had no part in the plan. They worked
concrete cases through it and reported only faults that they could show with a failing
case. The plan was then fixed, and *Cisticola-FE ingress edge* carries every fix. Each row
below gives the failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Testbench runs are named by their ``+test=`` argument.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each staging bank was written in one clk_div2 phase and read in the other. Bank 0 is
       read at cycle 9 and written at 10, and a single-port SRAM's output changes on a
       write, so the low half is stale at the edge that loads the output register. Static
       timing does not show it.
     - serious
     - The even beat waits in a skid register, both banks are written together and read
       together, and the output register loads in the cycle after the read.
     - +test=workload and +test=mixed compare every crossbar beat with the reference model
       on the project's SRAM models, whose output changes on every enabled edge. The same
       runs on the netlists.
   * - R2
     - Back-to-back 128-byte endpoint packets that grow by 2 to 6 bytes need two crossbar
       beats each, 4 cycles against 2, which gives 500 beats and 250 headers per 1000
       cycles. Any 3-beat packet gives 750 beats.
     - serious
     - None is possible with these ports. The specification states that full rate holds
       for packets whose rewritten length fills whole crossbar beats, for example 2-beat
       packets of at most 122 bytes.
     - +test=workload prints the three figures against their goals. +test=mixed measures
       the rate of a mixed length distribution.
   * - R3
     - Headers that all hit flow bank 0 keep it busy in every cycle, so a register access
       to that bank never gets a slot. A register write placed between a header's read and
       write is overwritten by the header.
     - serious
     - Register accesses enter the lookup pipeline like headers, with the same compare. A
       flow-table access takes a header slot after waiting for 8 slots.
     - +test=flows with one flow at full rate and register reads and writes to it and its
       bank, every access acknowledged within 12 clk_div4 cycles. The Murphi pipeline
       model holds register writes.
   * - R4
     - A clk_div2 reset cleared the credit counters while the crossbar kept its state and
       never returned credits, so the head packet waited forever. Loading the buffer depth
       instead over-counts. The cut packet had no end beat.
     - serious
     - The crossbar link reset applies to both ends. The counters clear, the cut packet is
       dropped at both ends, counted and retired, and the crossbar returns its depth after
       the reset (from ``xbar_reset_n``, see S1).
     - +test=link_reset asserts ``rst_div2_n`` in mid-traffic. No beat without credit, one
       counted drop, every other packet intact and in order, and a transfer in the first
       cycle after the reset.
   * - R5
     - With a 16-bit sequence, a flow idle for 65,536 packets can find its old number in the
       in-flight window and keep a path with less credit. Entries cleared to 0 hit the same
       case whenever the counters pass 0.
     - serious
     - Entries hold a busy bit and a 24-bit sequence, the clear writes them idle, and a
       scrubber clears busy on retired entries. A flow whose last path lost its valid first
       hop is idle.
     - Murphi pipeline model at a small sequence width with the scrubber. +test=flows loads,
       uses and then invalidates a route under traffic.
   * - R6
     - Counters decremented when a beat loads the output register lag the read control by
       one beat. With one credit left, a second beat is committed on the stale count and
       overruns the crossbar buffer.
     - moderate
     - A port's counter is decremented at the clk_div2 edge at which the read control
       commits the beat.
     - The testbench's crossbar model fails on any beat without credit, in every run.
       +test=credits holds each port at 1 and 2 credits with long packets.
   * - R7
     - After power-up the route SRAMs hold random data, so a packet to an unloaded
       destination goes to a random port, and a four-state simulation drives
       ``xbar_port`` unknown.
     - moderate
     - All six table SRAMs are cleared after a core reset before ``link_ready`` rises.
       Packets to an unloaded destination are dropped and counted.
     - The four-state reset simulation, in which no control output is unknown after reset.
       +test=malformed sends to an unloaded destination and reads DROP_NO_PATH.
   * - R8
     - The acknowledge leaves at clk_div4 edge E0, the master drops ``reg_req`` at E1, and
       the boundary register still shows the old request at E1, so the access runs twice.
     - moderate
     - After an acknowledge the block waits for ``reg_req`` low before it takes another
       request.
     - +test=registers with a master that drops the request at once and one that holds it
       longer. Every access runs exactly once.
   * - R9
     - With the divider gates at the root and insertion of 350 ps and 420 ps, 70 ps of the
       80 ps crossing skew sit in the trees and almost the whole clock path is uncommon, so
       5% OCV costs about 35 ps more at every crossing pair.
     - moderate
     - Insertion targets are upper bounds, every tree is balanced to one arrival of at
       most 350 ps, each gate ends a shared trunk near its registers, and the staging SRAM
       clocks hang on the register tree.
     - The project's skew report at every crossing register pair after clock tree synthesis
       and on the final layout. Sign-off slack at every crossing pair.
   * - R10
     - A pop needs bytes of the second link beat for its first output beat, which used the
       plan's two reserve cycles and reached 14.
     - minor
     - The specification gives the stage table for a pop and for a 6-byte push, each within
       14 cycles.
     - +test=workload measures ``max_latency_cycles`` over packets that keep their length,
       pops and 6-byte pushes entering an empty pipeline.
   * - R11
     - The outline of 160 by 209 um fits 8 contexts. At 16 the cells need 62 to 67% of it.
     - minor
     - The outline is derived from the first synthesis at the chosen context count, at 56%
       starting utilization.
     - First synthesis cell count and area in the runs table. The floorplan script
       computes the outline from them, and the floorplan check in CI holds the
       utilization.
   * - R12
     - The platform's fakeram simulation models OR each write into the row, and the 64x256
       one is empty, so a rewritten route reads back wrong and a cleared table is not
       clear.
     - minor
     - The project writes its own model of each macro, and the sign-off configuration names
       them.
     - +test=registers rewrites a route row and reads it back. +test=core_reset reads
       cleared entries after a reset.

Second reading of the plan
==========================

A second reading of the fixed plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 27 24

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - S1
     - A core reset alone cleared the credit counters while the crossbar kept its buffer
       state. At power-up, credits that the crossbar returned while the counters were held
       in reset were lost.
     - serious
     - Fixed. The added output ``xbar_reset_n`` is the combined clk_div2 reset, registered
       on clk_div2. The crossbar resets its buffer for this edge from it and returns
       credits only after it rises.
     - +test=core_reset resets the core alone in mid-traffic with the crossbar model reset
       from ``xbar_reset_n``. No beat without credit and no credit lost.
   * - S2
     - A release of the core reset at another offset from the neighbours' phase zero puts
       the divided clocks out of phase with theirs.
     - serious
     - Open. The integration rule is that the switch releases ``rst_core_n`` so that the
       first cycle after the release is its root divider's phase 0. ``xbar_phase`` and
       ``reg_phase`` let a neighbour see a mismatch.
     - +test=phases checks the divided clocks and the phase outputs from the release on, in
       RTL and netlist simulation. A release at a wrong offset is not tested, because the
       block cannot see the neighbours.
   * - S3
     - A route path written as two 32-bit words was visible half old and half new to a
       header between the two writes.
     - moderate
     - Fixed by the holding register and the atomic 64-bit row write.
     - +test=registers rewrites a route row while headers look it up. Every packet takes
       the old row or the new row whole.
   * - S4
     - The flow entry's 6-bit count counts selections since the flow was last idle, not
       packets in flight, and can wrap.
     - moderate
     - Open. The count saturates at 63 in this design. A per-flow count of the packets not
       yet retired, which the in-flight count was meant to be, is not built.
     - +test=flows checks the count against the model, saturation included.
   * - S5
     - The staging buffer fills no faster than it drains, so half-empty crossbar beats are
       not absorbed even in a burst.
     - minor
     - Open. The sustained-rate condition stands as specified.
     - +test=mixed measures the rate of a mixed length distribution.
