=============
Design review
=============

The ingress edge's architecture was reviewed before any design work, from the
requirements and the plan alone, by reviewers who had no part in the plan. They worked
concrete cases through it and reported only faults that they could show with a failing
case. The plan was then fixed, and *Cisticola-FE ingress edge* carries every fix. Each row
below gives the failing case, its severity, the fix or the reason for none, and the test or
run that covers it.

Testbench runs are named by their ``+test=`` argument, and the figures they printed come
from the sign-off command's testbench check at commit 56191bb, where ``LOOKUP_CONTEXTS``
was 8. The Murphi models run by ``make model``. The floorplan check is
``scripts/check_floorplan.tcl``, which ``make check-floorplan`` runs in CI. Four checks of
the project cover what the sign-off command does not measure, and ``make check-own`` runs
them on the final layout: the clock-skew report (``make check-skew``), the scan flush
simulation (``make check-scan``), the four-state reset simulation (``make
check-fourstate``) and the divided clock phase check in RTL and netlist simulation (``make
check-phase``).

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 25 28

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
       runs on the netlists have not run yet.
   * - R2
     - Back-to-back 128-byte endpoint packets that grow by 2 to 6 bytes need two crossbar
       beats each, 4 cycles against 2, which gives 500 beats and 250 headers per 1000
       cycles. Any 3-beat packet gives 750 beats.
     - serious
     - None is possible with these ports, so requirement 7 is missed for this traffic, and
       the miss stands in the sign-off's pending list. The specification states that full
       rate holds for packets whose rewritten length fills whole crossbar beats, for example
       2-beat packets of at most 122 bytes.
     - +test=workload measured 1000 beats and 500 headers per 1000 cycles. +test=mixed
       measured 840 beats and 294 headers for a mixed length distribution and checks the
       1-beat, 128-byte push and 3-beat rows of the throughput table. The throughput check
       (``make check-throughput``, run r94) measured 500 and 750 beats per 1000 cycles at the
       ports and fails unless the pending list gives these figures.
   * - R3
     - Headers that all hit flow bank 0 keep it busy in every cycle, so a register access
       to that bank never gets a slot. A register write placed between a header's read and
       write is overwritten by the header.
     - serious
     - Register accesses enter the lookup pipeline like headers, with the same compare. A
       flow-table access that has been refused 7 slots blocks a header slot and enters by
       its 9th slot.
     - +test=registers sends one flow at full rate and reads and writes entries of its
       bank. Every access was acknowledged within 6 clk_div4 cycles of the request's
       capture, and a write beside the flow's headers is ordered with them. The
       flow_pipeline model (``make model``) holds register reads and writes.
   * - R4
     - A clk_div2 reset cleared the credit counters while the crossbar kept its state and
       never returned credits, so the head packet waited forever. Loading the buffer depth
       instead over-counts. The cut packet had no end beat.
     - serious
     - The crossbar link reset applies to both ends. The counters clear, the cut packet is
       dropped at both ends, counted and retired, and the crossbar returns its depth after
       the reset (from ``xbar_reset_n``, see S1).
     - +test=link_reset asserts ``rst_div2_n`` twice in mid-traffic, on a streaming packet
       and on a packet starved of credit. No beat without credit, two counted drops, every
       other packet intact and in order, a credit in the first cycle after the reset and
       sending again within 24 cycles. The messages model (``make model``) checks the reset.
   * - R5
     - With a 16-bit sequence, a flow idle for 65,536 packets can find its old number in the
       in-flight window and keep a path with less credit. Entries cleared to 0 hit the same
       case whenever the counters pass 0.
     - serious
     - Entries hold a busy bit and a 24-bit sequence, the clear writes them idle, and a
       scrubber on each bank clears busy on retired entries at least once in 1,024 cycles
       an entry. A flow whose last path lost its valid first hop is idle. On traffic whose
       headers all use one bank the scrubber blocks one header slot in 512, so that traffic
       misses requirement 7 by 2 beats in 1,000 (run r94), a miss listed with R2.
     - The flow_pipeline model shows that an idle flow never looks busy at a 4-bit sequence
       (6-bit with ``--full``) and fails at 3 bits. The full-size case of 2^23 packets is
       beyond the testbench. +test=registers invalidates the path of a flow in flight
       under traffic.
   * - R6
     - Counters decremented when a beat loads the output register lag the read control by
       one beat. With one credit left, a second beat is committed on the stale count and
       overruns the crossbar buffer.
     - moderate
     - A port's counter is decremented at the clk_div2 edge at which the read control
       commits the beat.
     - The testbench's crossbar model fails on any beat without credit, in every run.
       +test=credits holds ports at 1 and 2 credits with long packets.
   * - R7
     - After power-up the route SRAMs hold random data, so a packet to an unloaded
       destination goes to a random port, and a four-state simulation drives
       ``xbar_port`` unknown.
     - moderate
     - All six table SRAMs are cleared after a core reset before ``link_ready`` rises.
       Packets to an unloaded destination are dropped and counted.
     - ``make check-fourstate`` passes on the RTL and the synthesized netlist. On the layout
       netlist 12 ``scan_out`` bits stay unknown in functional mode, because their chains
       end on flops without a reset (listed in the pending list). +test=malformed and
       +test=core_reset send to unloaded destinations and read DROP_NO_PATH and cleared
       rows.
   * - R8
     - The acknowledge leaves at clk_div4 edge E0, the master drops ``reg_req`` at E1, and
       the boundary register still shows the old request at E1, so the access runs twice.
     - moderate
     - After an acknowledge the block waits for ``reg_req`` low before it takes another
       request.
     - +test=registers with masters that drop the request at once and that hold it up to
       3 cycles longer. Every access runs exactly once.
   * - R9
     - With the divider gates at the root and insertion of 350 ps and 420 ps, 70 ps of the
       80 ps crossing skew sit in the trees and almost the whole clock path is uncommon, so
       5% OCV costs about 35 ps more at every crossing pair.
     - moderate
     - Insertion targets are upper bounds, every tree is balanced to one arrival of at
       most 350 ps, each gate ends a shared trunk near its registers, and the staging SRAM
       clocks hang on the register tree.
     - ``make check-skew`` on the final layout of run r15: every register pair between
       clk_core and a divided clock lies within 35.3 ps at the slow corner and 30.2 ps at
       the fast one, and every tree arrives by 307.5 ps. Sign-off slack is met at every
       crossing pair (run r16).
   * - R10
     - A pop needs bytes of the second link beat for its first output beat, which used the
       plan's two reserve cycles and reached 14.
     - minor
     - The specification gives one stage table for every packet kind. A pop takes the
       bytes of its second beat in the cycle in which the rewriter takes its first, so it
       costs no extra cycle, and the bound is 12.
     - +test=workload measured ``max_latency_cycles`` 12 over packets that keep their
       length, 2-, 4- and 6-byte pushes and pops entering an empty pipeline at every phase.
   * - R11
     - The outline of 160 by 209 um fits 8 contexts. At 16 the cells need 62 to 67% of it.
     - minor
     - The floorplan script derives the outline from the synthesized netlist at 56%
       starting utilization.
     - Runs r01 (first synthesis, 31,908 cells at 8 contexts) and r06 (every context count
       from 6 to 16, outline 165.02 by 213.84 um at 14). ``scripts/check_floorplan.tcl``
       holds the utilization, outline, macros and pins in CI, and failed on a planted bad
       layout (r03).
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
   :widths: 5 33 9 25 28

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
     - Fixed. The new input ``phase_zero`` carries the root divider's phase 0. While the
       core reset is asserted the phase counter follows it, so the divided clocks leave
       reset in the neighbours' phase at every release offset, and a correction never
       shortens a divided period. After release a disagreeing strobe sets sticky STATUS
       bit 3 and moves no clock. The integration rule on release timing is gone.
     - +test=phases drives a free-running root divider, releases the core reset in
       mid-traffic at each of the four offsets and asserts the edges of ``xbar_reset_n``,
       ``xbar_phase``, ``reg_phase``, the first header and a STATUS read held from E, and
       the missing and shifted strobe. ``make check-phase`` checks both divided clocks
       against the root's after every slip and offset in RTL and netlist simulation.
   * - S3
     - A route path written as two 32-bit words was visible half old and half new to a
       header between the two writes.
     - moderate
     - Fixed by the holding register and the atomic 64-bit row write.
     - +test=registers rewrites a route row ten times while 300 headers look it up. Every
       packet takes the old row or the new row whole. +test=core_reset checks that the
       core reset clears the holding register.
   * - S4
     - The flow entry's 6-bit count counts selections since the flow was last idle, not
       packets in flight, and can wrap.
     - moderate
     - Fixed. A ring of 160 flow IDs holds every packet from selection to hand-over, and
       a FLOW_COUNT read counts its flow's entries at the read's slot. The 8-bit count
       holds the largest number in flight, 146, and never wraps or saturates. The flow
       entry's old count field is gone.
     - +test=flows builds 79 and 145 packets in flight, compares reads under throttled
       credit with the reference model, and checks the hand-over edge, the read's own slot,
       writes and each reset alone. The flow-table pipeline model checks count reads.
   * - S5
     - The staging buffer fills no faster than it drains, so half-empty crossbar beats are
       not absorbed even in a burst.
     - minor
     - Fixed. Beats go to alternate banks across packet boundaries, a crossbar beat that
       ends a packet on its first half is padded, and the window queues headers that wait
       for a lookup slot, so a burst is written at one beat a cycle until the buffer is
       full.
     - +test=burst asserts the burst figures (600 and 437 beats against bounds of 573 and
       413) and the settled rates, and +test=mixed measured 920 link beats per 1000 cycles
       for a mixed length distribution, against 838 that the rule max(b, 2c) gives.

Third reading: the fixes of S2, S4 and S5
=========================================

S2, S4 and S5 were then fixed in the design. The changed sections of *Cisticola-FE ingress
edge* and *Ingress edge interface* were read by a reviewer who had no part in the changes,
from the requirements and those sections alone, before any RTL was changed. The reviewer
worked the cases below through them and found no serious fault. Every row was settled in
the documents before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 25 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - One flow sends back-to-back 1-beat packets with no credit. With burst absorption
       the staging buffer holds 128 of them, so the count settles at 145, while the tests
       of the count gave 81 from the old one-packet-a-row buffer.
     - moderate
     - The figure is 145, and the old one is gone.
     - +test=flows builds up a flow of 1-beat packets with no credit and asserts 145 in
       flight.
   * - T2
     - A STATUS read held from E is acknowledged at E + 259 for release offset 1 by the
       reset table, while the Protocol's C, the first clk_div4 edge at which the block is
       free, gives E + 263.
     - moderate
     - The Protocol now says that a request held through a core reset is taken by the
       core side at E + 257 and acknowledged as the reset table gives, and that a
       FLOW_COUNT read held so returns 0.
     - +test=phases holds a STATUS read from E at each offset and asserts the table's
       acknowledge edge and 0x0000_0005.
   * - T3
     - Back-to-back 1-beat packets from an empty block are held off after about 20 beats,
       when the window runs out of contexts, while the link port section said that the
       link is taken at full rate until the buffer is full whatever the lengths.
     - moderate
     - The link port section now limits full-rate bursts to a stream whose headers come
       at least two cycles apart, and gives the context limit of the others.
     - +test=mixed asserts that back-to-back 1-beat packets are taken for at least 12 beats
       before ``link_ready`` falls. +test=burst asserts the full-rate bursts.
   * - T4
     - The budget of the 1024-bit crossing took clk_core's setup uncertainty of 28.2 ps,
       while the timer applies the capturing clk_div2's 56.5 ps.
     - moderate
     - The budget is about 565 ps with 56.5 ps of uncertainty (estimate).
     - The sign-off run r27 timed every path of the layout of r26, the crossing with the
       capturing clock's uncertainty among them, and found none that missed.
   * - T5
     - The ring, the beat descriptors and the header queue add about 1,000 um2 of cells,
       so the starting utilization rises past 56% at the frozen outline, and the floorplan
       section still derived the outline from the netlist.
     - moderate
     - The outline is fixed at its frozen size for die cost, and the floorplan section
       says so. The floorplan stage prints the starting utilization of each netlist, and
       the runs record it.
     - The floorplan check holds the outline, and *runs* records the starting
       utilization of each netlist.
   * - T6
     - For release offset 0 the reset table held reset_div2 for two clk_div2 cycles after
       E, to E + 4, while the interface's table gives E + 6.
     - minor
     - The reset table now gives the release as the first divided edge after E + 4 and
       E + 8.
     - +test=phases asserts the edges at which ``xbar_reset_n`` and ``reg_phase`` rise at
       each offset.
   * - T7
     - A header taken at E + 257 is impossible, because ``link_ready`` rises at E + 257
       and the first beat is taken at E + 258.
     - minor
     - E + 258.
     - +test=phases takes the first header after the reset at E + 258.
   * - T8
     - The test for a header decision without the bypass asked for credits that tie at one
       decision and differ at the next, which the ports cannot force, since the order of
       credit changes near a decision is free.
     - minor
     - The test uses two destinations of one flow, the first with path 0 alone and the
       second with both paths valid and more credit on path 1.
     - +test=flows sends the two-destination case four times. A copy of the design without
       the bypass failed all four.
   * - T9
     - The model run at the register port's wait limit of 8 left the count reads out
       after a run with them was stopped at 143 s, under the five-minute limit.
     - minor
     - The run with count reads was repeated to the five-minute limit. It explored 18.8
       million states without an error and was stopped with over a million still queued,
       so it is undecided and stays out of ``--full``, as the specification says.
     - The base model checks count reads at a wait limit of 2 (``make model``).
   * - T10
     - The requirements place the in-flight count in the flow table, and the tests cited
       a figure of 40 that the requirements do not give.
     - minor
     - The specification states that the count lives in flops beside the flow table and
       why, and that the test's 40 is its own bar against a count that wraps or
       saturates.
     - +test=flows asserts at least 40 packets in flight while it reads.

Fourth reading: eleven lookup contexts
======================================

For release 1.1 the context count falls from 14 to 11, so that the starting utilization
in the frozen outline comes back to the specification's 56%. The sections of *Cisticola-FE
ingress edge* and *Ingress edge interface* whose sizes follow the count were derived again
and read by a reviewer who had no part in the change, from the requirements and those
sections alone, before the RTL default changed. The reviewer worked the burst bounds (all
six alignments of the mixed burst), the in-flight maximum at 6, 11 and 16 contexts, the
count width, the ring depth, the count build-up and the utilization arithmetic through
them and found them correct, and reported the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 25 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The testbench holds its own context count of 14, so +test=flows asserts 79 and 145
       packets in flight after its two build-ups, while the design at 11 settles at 76
       and 142.
     - serious
     - Closed in release 1.2. The testbench takes the count from the build
       configuration that sets the design's default and computes N + 65 and N + 131
       (section Testbench constants).
     - +test=flows asserts 76 and 142 and passed in sign-off's run r45. At 6, 14 and 16
       contexts it asserted and read 71 and 137, 79 and 145, 81 and 147 (run r44).
   * - F2
     - The burst runs assert 573 and 413 beats, the bounds of 14 contexts, while the
       design guarantees only 549 and 398 at 11. A design that meets the specification
       with 560 beats in the 3-beat burst would fail, and the text called the asserted
       bounds stricter as if that let them pass.
     - moderate
     - Closed in release 1.2. The testbench computes the bounds from the count by the
       formulas of section Bursts, 549 and 398 at 11, and the 1-beat stream's N - 2.
     - +test=burst asserted 549 and 398 and measured 576 and 423 in run r45. Run r44
       asserted the bounds at 6 to 8, 14 and 16. At 6 and 7 the mixed burst fails them,
       because the bound's assumption does not hold below 8 contexts (section Bursts).
   * - F3
     - The choice of the count said that 10 contexts would come nearer the cell estimate,
       while 9 comes nearer still (46,213 against 48,356), and 50,339 at 11 is 7.1% over
       the estimate.
     - minor
     - Both values and the 7.1% are given, with the utilization each would miss by.
     - Run r30 (the sweep).
   * - F4
     - The introduction said that the synthesis at the RTL freeze fixes the outline at 56%,
       which its 8,368.7 um2 of cells without scan flops does not give.
     - minor
     - The text says that the outline was fixed with every flop counted as its scan flop,
       and that the count of 11 brings the later RTL back to it. The starting utilization
       of the shipped RTL comes from its own floorplan run.
     - The floorplan stage of the release 1.1 flow prints it.
   * - F5
     - The mixed run's 915 link beats per 1000 cycles exceed the crossbar's limit of 839
       for the same packets, so they cannot be a sustained rate.
     - clarity
     - The Throughput section gives the run's window of 1,500 cycles and says that the
       staging buffer's absorption still covers it.
     - Not a test change.
   * - F6
     - The link port section said that 1-beat packets are taken until no context is free,
       while ``link_ready`` falls with two contexts still free.
     - clarity
     - It now says until all but two contexts are busy.
     - +test=mixed asserts at least 12 beats from empty (9 at 11), and run r31 measured 14.
   * - F7
     - The scrubber section gave 143 packets in flight as a bound, which holds at 11
       contexts only.
     - clarity
     - It gives 148 at 16 contexts and 143 at 11.
     - Not a test change.
   * - F8
     - For a ring of 144 entries (9 scan groups) the scan ends a cycle earlier, so the
       depth condition is N ≥ d + 5 and not N ≥ d + 6. 144 still fails, with one entry
       spare.
     - clarity
     - Both conditions are given.
     - Not a test change. The ring stays at 160 entries.

Fifth reading: SRAM clock gates
===============================

For release 1.3 each SRAM wrapper gates its macro's clock with the macro's chip enable, so
that a macro is clocked only in cycles that access it. The macro views charge 1.345 pJ on
every clock edge with or without the chip enable, which was 28.6 mW of the 50.0 mW
annotated in the workload run of release 1.2 (runs/r50_release13.rst, section Power). The
RTL change was read by a reviewer who had no part in it, with the SRAM models, the
clock-tree script as it stood at release 1.2, the constraints and the project's checks. The
reviewer ran the sign-off command's lock, design, testbench, coverage and mutant checks and
every test in the simulator on the changed RTL, which passed with the figures of release
1.2, and worked the cases below on a clock-tree stage built from it. The reviewer found the
function at the ports unchanged in every mode, since the gate's enable is ``ce_in`` itself,
the gate glitch-free, and no constraint that names the SRAM clock pins.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 25 28

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - G1
     - The clock-tree stage of release 1.2 takes every SRAM clock pin off its net and
       hangs it on the register tree through a buffer of its own. With the gates, that net
       is the gate's output, so the layout drops the gates: the SRAMs are clocked in every
       cycle and the power does not fall. The equivalence check in CI reads the placed
       netlist, ahead of the tree, and passes.
     - serious
     - Fixed in the flow before any layout was kept. The tree stage now takes each gate
       off the tree and hangs the gate's clock pin on the register tree, and the SRAM pin
       stays on the gate.
     - The sign-off command's equivalence check on the final netlist (runs r50 and r54)
       and the power figure of r54.
   * - G2
     - ICGx1 cannot drive an SRAM clock pin of 25 fF at the end of a long wire: 184 ps
       of delay and 357 ps of slew into the pin alone at SS. Left on the gates as placed by
       the tree builder, the SRAM clocks arrive 485 to 549 ps at SS with 385 to 501 ps of
       slew.
     - serious
     - Fixed in the flow. Each gate drives only a BUFx12 placed beside it, which drives the
       SRAM's clock wire, as the SRAM pins had before.
     - The electrical check of r54 (slew) and the project's skew check.
   * - G3
     - The enable now sets up at the gate, ahead of the SRAM clock by the gate's and the
       buffer's delay, and the gate's setup time is 74 to 87 ps at SS against 55 ps at
       ``ce_in``. The staging gates also take a new check from clk_div2 registers.
     - moderate
     - Timed. Every gate enable meets setup in r54.
     - The slack check of r54.
   * - G4
     - The project's skew check pairs crossing registers and SRAMs, and the timer does not
       count a clock gate as a register, so the clk_div2 paths into the staging gates'
       enables are not in its pairs.
     - minor
     - Stated in release 1.3. Closed for ECO 1: the check now pairs every clock gate at the
       end of a cross-ratio path (see `Sixth reading: ECO 1`_), and those pairs miss 80 ps.
     - The slack check of r54; ``make check-skew`` and its second bad input from ECO 1 on.

Sixth reading: ECO 1
====================

ECO 1 changes rule 2 of path selection on the routed database of release 1.3. On a credit
tie a flow takes the path that bit 0 of its flow ID gives, where release 1.3 took path 0
(*Cisticola-FE ingress edge*, section Path selection). The specification change and the RTL
patch were read by a reviewer who had no part in them. The reviewer ran all twelve
testbench runs in the simulator on both RTLs and timed release 1.3's routed netlist with
its parasitics, and worked the cases below. The reviewer did not run the four-state
simulation, equivalence, the models or any sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 25 28

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - E1
     - The locked testbench and model expect release 1.3's tie. In +test=flows, flows 30
       to 35 tie on one port (both paths on port 6) and flow 71 reads path 0 back. ECO 1
       sends the odd flows to path 1, and the run fails with 10 errors.
     - serious
     - Fixed before the layout: the ECO's model and testbench patches take the tie by flow
       ID bit 0 and expect the odd flows on path 1.
     - +test=flows of the patched testbench, which passes on ECO 1 and fails on release
       1.3's RTL.
   * - E2
     - Flows to X (path 0 on port 2, path 1 on port 3) with odd IDs and flows to Y (the paths
       crossed) with even IDs all take port 3 on ties, where release 1.3 split them. The
       claim that no traffic sees a worse split was false.
     - moderate
     - Fixed in the specification, which now states when ties split evenly and gives this
       case.
     - Text only.
   * - E3
     - Two paths with one first-hop port tie at any load. Release 1.3 never took path 1 of
       such a destination while path 0 was valid, and ECO 1 puts every odd flow on it.
     - moderate
     - Stated in the specification and the integration notes. The rule of the change asks
       for this, so no gate on unequal ports was added.
     - +test=flows (flows 30 to 35).
   * - E4
     - The specification said that the decision already reads bit 0 in cycle 5, and called
       the route-read-to-selection path the latest of the floorplan. ``header_bank_5`` feeds
       only the flow ring's write, and the reviewer's timing of release 1.3 gave that path
       +92.1 ps against +48.7 ps for the worst clk_core path.
     - minor
     - Reworded.
     - Text only.
   * - E5
     - The message model's select rule took path 0 on a tie, unlike ECO 1.
     - minor
     - Fixed: a tie takes either path in the model, which covers both releases. ``make
       model`` passed (575,374 states in 15 s).
     - ``make model``.
   * - E6
     - "Every credit counter stands at its maximum" at idle: a counter holds its port's
       buffer depth in the crossbar, so idle ties need equal depths.
     - minor
     - Reworded.
     - Text only.

The reviewer found the rule right in every other case worked: both parities, a flow in
flight (its last path wins), one path or both paths invalid, a tie right after a
flow-table write through the bypass, a transit or malformed header in the same stage,
credits that change in the decision cycle, the first header after each reset, FLOW reads,
the FLOW_COUNT ring, and traffic whose flows all lie in one bank. The change adds no
register, port or clock gate and leaves the scan chains as they are.

The skew check's hole G4 was closed for ECO 1. The check now pairs every launch flop with
each clock gate at the end of a cross-ratio path. On release 1.3's layout it finds 516
pairs, clk_div2 to clk_core, at the four staging SRAMs' gates, with the gate's clock
-156.1 to -104.1 ps ahead of the launch at the slow corner and -90.2 to -56.7 ps at the
fast one. These miss the 80 ps that the specification sets for register pairs, because
the gates hang high on the clk_core tree above their SRAMs. Timing of those paths meets
with 187.8 ps of setup slack and 611.9 ps of hold slack at the slow corner. The clock tree
is frozen in an ECO, so the miss stands in both releases and is listed.


Seventh reading: SRAM clock gates at the SRAM pins
==================================================

Release 1.5 moves every SRAM clock gate to its SRAM's clock pin, sizes it up to ICGx8DC and
feeds it through the buffer that drives the long wire, so that a gate's clock pin, which
captures its enable, comes a gate delay ahead of its SRAM instead of a gate, a buffer and a
long wire (runs/r62_gate_skew.rst). The change of the clock tree stage was read by a
reviewer who had no part in it, on the layout of r63 and r64 (the same layout). The reviewer
timed the gating checks in both modes at both corners, the gate and macro geometry and
slews, the clock pin slews at the typical corner, ran the clock tree stage twice in a
scratch folder (with a window of 20 ps and with the old staging lead), proved ICGx1 equal to
ICGx8DC in the equivalence tool and counted hold cells. The reviewer did not run sign-off's
equivalence, simulation, power, DRC or LVS checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 25 28

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - C1
     - Sign-off's clock check fails on r64: 21 link port register clock pins slew 60.0 to
       60.2 ps at TT against 60 ps. They hang on two port leaves that the tree stage gave a
       BUFx4 for 47 registers each, choosing by arrival alone.
     - serious
     - Fixed in r65: a port leaf's choice must also keep its registers' clock slew within
       the tree's aim of 80 ps at SS.
     - Sign-off clocks check of r67.
   * - C2
     - The staging SRAMs' clock lead has no effect. Their gates must stay within 60 ps of
       the clk_div2 launches and add about 45 ps, so the SRAMs come 20 to 30 ps after the
       registers' middle arrival where the settings say they lead it. The latest staging
       SRAM then sets clk_core's skew with the SRAM pins included (73.2 ps on r64).
     - minor
     - The staging lead is back at release 1.4's 30 ps and the settings say why the
       staging SRAMs come later. The skew reads 75.8 ps at SS on r66, 4.2 ps inside the
       limit, and is listed as open.
     - ``make check-skew`` on each layout.
   * - C3
     - Where no tree level stays within SRAM_GATE_SKEW_MAX, the stage carried on without a
       word and printed the gate pair without its sign.
     - minor
     - Fixed: the stage says which rule it gave up, keeps the sign and stops where a gate
       misses the skew limit. With SKEW_LIMIT = 30 the stage stopped on the bank 0 high
       gate at -38.5 ps (run on r66's placement in a scratch folder).
     - That run.
   * - C4
     - The pins of the two bank 0 route SRAMs lie inside the table SRAMs' placement
       blockage, so legalization moved their gates 38 and 18 um away after the search had
       timed them at the pin.
     - minor
     - Fixed: the gates are legalized before the search, which times them where they stay
       (42.3 and 19.1 um from the pin on r66).
     - ``make sram-clocks``, which gives each gate's distance from its pin.
   * - C5
     - The staging gates stood 1.9 um inside the keep-out strip of the staging pin face,
       and power recovery's incremental global route left edges over capacity beside them.
     - minor
     - The gates now stand outside the strip and 4.5 um from the SRAMs' corners. The
       overflow at the mouths of the gaps between the staging SRAMs stayed (r65) and was
       cleared by a smaller reserve on M4 to M7 (r66).
     - Global routing and power recovery of r66, without overflow.
   * - C6
     - ICGx8DC needs 107 to 152 ps of enable setup at SS, against 57 to 99 ps for ICGx1, so
       the staging gates' enable setup slack falls from 187.8 ps to 114.4 ps.
     - note
     - None needed.
     - Sign-off slack of r67 (gating checks).
   * - C7
     - The buffer and its long wire now sit ahead of the gate and toggle on every clk_core
       cycle, about 100 fF for the ten gates or about 53 uW.
     - note
     - None needed.
     - Sign-off power of r67.
   * - C8
     - No check had yet compared a final netlist whose SRAM gates are ICGx8DC with the
       RTL's ICGx1.
     - note
     - None needed.
     - Sign-off equiv and rtl of r67 passed; the reviewer's own proof of ICGx1 against
       ICGx8DC.

The reviewer found no fault in the gating checks (worst 105.9 ps of setup at SS and
99.4 ps of hold at FF, both modes), hold at the SRAM inputs, the staging read paths to the
clk_div2 output register, insertion delay, the gates' drive or scan shift mode.

Findings of the models
======================

The Murphi models found two cases that changed the specification. The other findings of
the models are listed in *Cisticola-FE ingress edge*, section Model checking.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 25 28

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - M1
     - Flow 0's packet A is committed on port 0 and retires, so the flow is idle while A
       still waits in the crossbar's buffer. Port 1 then has more credit, flow 0's packet
       B takes port 1, and the crossbar forwards B before A.
     - moderate
     - Open. The specification now states that a flow's order is kept at the crossbar
       port and per path only. Keeping it beyond would need the block to follow the
       crossbar's buffers per flow.
     - The messages model with an added assertion at the crossbar's output, which the
       committed model does not hold. No testbench run, because the reordering happens in
       the crossbar.
   * - M4
     - A crossbar link reset empties the crossbar's buffer for this edge, so whole packets
       that the block committed and retired before the reset are lost, and DROP_LINK_RESET
       counts only the cut packet.
     - moderate
     - Stated. DROP_LINK_RESET counts only the cut packet, and the specification and the
       integration notes state that up to the crossbar's buffer depth of whole packets can
       be lost without a count.
     - The messages model. +test=link_reset checks that DROP_LINK_RESET reads 2 after two
       cuts. The loss itself happens in the crossbar and no testbench run shows it.


Eighth reading: the 1.25 GHz speed grade
========================================

Release 1.6 adds a 1.25 GHz speed grade on the layout of the 1.0625 GHz grade. The flow
optimizes with the new grade's constraints, and the staging SRAMs' clock gates may take up
to three BUFx4 delay buffers in front of the buffer that feeds them. The change was read by a
reviewer who had no part in it: both functional constraint sets side by side, both sign-off
configurations, the flow settings, the clock tree stage, the scene changes of the set-up and
the ECO stage, the view targets and their check, the Makefile, and the specification's
sections on speed grades, clock trees and constraints. The reviewer worked on a copy of the
routed layout of the change, whose stage keys match the committed files. On it the reviewer
ran sign-off's timing group with the 1.25 GHz configuration, sign-off's slack and clocks
checks with the 1.0625 GHz configuration, sign-off's design check, ``make check-skew``,
``make sram-clocks``, ``make hold-report`` on the final stage, and ``make views
check-views``. The reviewer also ran the clock tree stage once on the placed database in a
scratch folder, with SRAM_GATE_SKEW_MAX at 20 ps. The path class reports of the final stage
were read but not made again. The reviewer did not run sign-off's simulation, equivalence,
power, IR drop, placement, routing, DRC, LVS or record checks, ``make early``,
``make check-views-bad``, or the flow stages after the clock tree, so the claim that the
scene changes leave the repair to final stages byte-equal was not checked.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 25 28

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - D1
     - The clock tree stage keeps no SRAM before the earliest register, but nothing keeps a
       staging SRAM from coming too late. Only the gate pair is held to SKEW_LIMIT. With
       SRAM_GATE_SKEW_MAX at 20 ps, the stage clocked the four staging SRAMs at 336.3 to
       350.5 ps against registers at 246.9 to 327.7 ps. That is 89 to 104 ps after the
       earliest register, beyond the 80 ps skew limit, and the stage ended with exit 0
       and no message. On the release settings, the aim alone keeps the choice early
       enough.
     - minor
     - Fixed in release 1.7. The stage routes its saved tree globally again and stops where
       clk_core's skew with the SRAMs reads over 72 ps, the limit less the estimate's worst
       error of 7.3 ps on six layouts (run r87). It stops the case above at 90.5 ps, and
       also two layouts that route at 73.3 and 79.0 ps. On r80 it reads 58.8 ps (54.0 ps
       routed). A single staging SRAM's arrival can read up to 13.1 ps off; only the skew
       figure comes within 10 ps.
     - The clock tree stage on the release's placed database in a scratch folder, with
       SRAM_GATE_SKEW_MAX = 20.
   * - D2
     - PORT_CLOCK_LEAD_MAX (36 ps) is derived from the 47 ps by which sign-off lets a port
       register lead the mean at 1.0625 GHz (5% of the period). At 1.25 GHz the limit is
       40 ps, so a leaf that the stage accepts at 36 ps and that routing speeds up by the
       6 ps of run r38 fails sign-off's clocks check. This layout reads 29.6 ps at SS. The
       comments in the settings and the clock tree stage still give 47 ps.
     - minor
     - Fixed in release 1.7: PORT_CLOCK_LEAD_MAX is 29 ps, 40 ps less 6 and 5. On r80 the port
       registers lead by 26.4 ps at SS at both grades (limits 40 ps and 47.1 ps).
     - Sign-off clocks check, 1.25 GHz configuration (port_skew/func/SS/clk_core 29.6 ps,
       at most 40 ps). The same check reads 47.1 ps as the 1.0625 GHz limit.
   * - D3
     - The plan says the earlier staging SRAM clocks move margin from setup to hold at their
       write inputs. On the layout, those inputs have the block's worst hold, +6.8 ps at FF
       (``skid_data[143]`` to bank 0 low ``wd_in[143]``), against +7.6 ps in release 1.5.
       Hold cells on SRAM write data rose from 497 to 884 (789 endpoints, 764 at the
       staging SRAMs), and all hold cells from 1,042 to 1,587. At FF, three of the four
       staging SRAMs are clocked later than in release 1.5 (172.8 to 186.5 ps against 161.9
       to 170.8 ps). Bank 0 low's clock also passes a delay buffer of 25.3 ps. Against the
       registers' mean at SS, only bank 0 high moved much earlier (from about +28 ps to
       -0.3 ps). The reviewer did not separate what the clocks caused from what the new
       netlist caused.
     - minor
     - Separated in release 1.7 (runs r81 to r84 on release 1.6): without the delay buffers
       2,655 cells (clk_core skew 88.6 ps), optimized at 1.0625 GHz 863, both off 1,042
       (release 1.5). The new netlist's placement adds them, since it feeds three staging
       gates 132 to 182 um from their driver, and the delay buffers take some away. A tree
       change that feeds those gates from their write data's clock branch gave 1,500 cells
       (532 on write data) on release 1.6 (r85) but 1,494 against 1,471 on release 1.7's
       placement (r86), so release 1.7 does not take it. Release 1.7 has 555 on write data,
       147 of them for the 5 ps that sign-off's extraction takes at the SRAMs.
     - Sign-off slack, both configurations (hold/func/FF and hold/shift/FF +6.8 ps).
       ``make hold-report`` with HOLD_STAGE=final. ``make sram-clocks``.
   * - D4
     - The specification and the commits cite runs r70 to r74. They include the plan's causes
       and spare times (219.5 ps and 170.8 ps, run r70 on release 1.5's layout), the
       failing r71 (skew 88.6 ps), r72 (73.3 ps), r73 (three nets without parasitics) and
       r74 (36.7 ps and 361 SLVT cells). None of them has a row in the table of runs or a
       record, and the table ends at r69.
     - minor
     - Fixed: runs/r70_speed_grade.rst and rows r70 onward in runs/runs.csv.
     - None (runs/ read).
   * - D5
     - The integration notes still list only the 1.0625 GHz functional models and
       constraints. They say four models can be read side by side, and the table of modes
       at the top has no 1.25 GHz row. ``make views`` now also writes
       ``ingress_edge_1250_slow.lib``, ``ingress_edge_1250_fast.lib`` and
       ``ingress_edge_func_1250.sdc``. The grades' models differ in clk_core's minimum
       period (762.2 ps at 1.25 GHz and 766.4 ps at 1.0625 GHz, slow corner). The switch
       owner is not told which files make up each grade. The README sends readers to the
       integration notes for how to use the views.
     - moderate
     - Fixed: the integration notes list the 1.25 GHz files in the table of views and in the table
       of modes at the top, and sections Speed grades and Changes from release 1.5 say which files
       make up each grade.
     - ``make views check-views`` on this layout. Every model, both grades and shift at
       both corners, passed, within 1.05 ps of flat timing.
   * - D6
     - Three figures in the specification disagree with this layout. The staging SRAMs come
       -0.3 to +30.5 ps after the registers' mean at SS (276.5 to 307.3 ps against
       276.8 ps), not 9 to 30 ps. One tree level moves a staging gate by 49 to 96 ps, not
       50 to 70 ps, and the settings and the clock tree stage repeat the 50 to 70 ps. A listed path carries 35.0 ps of wire (bank 1 low
       ``wd_in[155]``, 144 um), where the plan says at most 28.5 ps in either release.
     - note
     - Fixed in the specification with the figures of r74. The settings keep 50 to 70 ps, the
       measure of r71 that they name.
     - ``make check-skew``. The clock tree stage's log. The path class report of the final
       stage with the 1.25 GHz constraints.
   * - D7
     - Two budgets in the specification give the 1.0625 GHz figures only. The staging read
       to the clk_div2 output register keeps about 565 ps after the access at 1.0625 GHz,
       and 800 less 240 less 48 less 80 leaves 432 ps at 1.25 GHz. The phase strobe is
       budgeted at 0 to 376 ps, where the 1.25 GHz grade gives 320 ps.
     - note
     - Fixed: the specification gives both grades' figures.
     - ``make sram-clocks`` (to clk_div2 setup at SS).
   * - D8
     - design.json still names ``constraints/func.sdc`` as the flow's constraints, while the
       flow optimizes with ``constraints/func_1250.sdc``. The sign-off run of the 1.25 GHz
       configuration prints a note about it.
     - note
     - Fixed: the design description names constraints/func_1250.sdc.
     - Sign-off sdc check, 1.25 GHz configuration (its note).
   * - D9
     - ``make signoff`` now runs both configurations without ``--record``, and
       runs/signoff.csv has no row for the 1.25 GHz configuration. The 1.0625 GHz rows
       still hold release 1.5's figures (setup +58.7 ps, hold +4.7 ps), against +178.3 ps
       and +6.8 ps on this layout. Both record checks will fail until a run with
       ``--record`` is committed.
     - note
     - Fixed: runs r76 recorded both configurations (``--record``), and the clean rebuild r77
       judged the records.
     - None. The record check cannot be judged in a partial run, and none was run.

The reviewer found no fault in the constraints. The 1.25 GHz set differs from the 1.0625
GHz set only in periods, setup uncertainty and port budgets, and none of its figures is
easier than the grade's limits (sign-off's sdc check). Neither functional set nor the
shift set has a false path, multicycle path or clock group. Sign-off counts four
exceptions, all case analysis, with no excepted endpoint. At 1.25 GHz, setup is +41.4 ps
at SS and the staging gates' enable setup is 78.2 to 109.2 ps. On the same layout, the
1.0625 GHz grade has +178.3 ps of setup at SS, above its +25 ps target. clk_core's skew
with the SRAM pins is 63.7 ps at SS and 51.9 ps at FF. The staging gate pairs are -56.8 to
-30.2 ps at SS and -34.9 to -1.5 ps at FF. Clock pin slew is at most 54.9 ps at TT,
insertion at most 307.3 ps, and every slew and capacitance is within its limit. The delay
buffers stand within 0.9 um of their drivers after legalization. No stage log of the
release holds STA-1556.


Ninth reading: spare cells
==========================

Release 1.7 places 65 groups of spare cells in the base layers, so that a late change can be
made in metal alone, and sets ``LOOKUP_CONTEXTS`` to 10 to keep the starting utilization near
56% with them. The plan was read by a reviewer who had no part in it: *Cisticola-FE ingress
edge*, sections Spare cells, Choice of the context count and Release history, the integration
notes' sections Spare cells and Changes from release 1.6, the spare cell procedures of the
floorplan and placement stages and their settings, the spare items of the floorplan check, the
scan check and the skew check, and the planted spare faults. The reviewer read the floorplan
and placement logs of runs r79 and r80, the report of ``make spare-whatif``, which works one
metal-only change of each class on a routed layout, on the final layout of r79, the congestion
reports of both runs, the skew and hold cell reports of r80, the scan check of r79 and the
sign-off reports named in the rows. Run r80 is r79 with a hold uncertainty of 14 ps at the SRAM
clock pins in the flow alone, and it is the candidate layout.

On the final layout of r80 the reviewer ran the floorplan check (``make
check-final-floorplan``), ``make spare-whatif`` with a copy of the study script that leaves out
B(i) and B(iii), which cannot be built there (SP3 and SP4), the skew check at the slow corner
with one spare flop joined in memory (SP6 and SP7), and the floorplan check twice with probes
of the spare items applied in memory (SP11 and SP12). The layout files were only read. The
reviewer worked the burst bounds, the ring and the utilization at 10 contexts and the width,
area and tied inputs of a group by hand. The reviewer did not run a flow stage, a sign-off
check, the scan check, the simulator, the equivalence tool, ``make congestion`` or ``make
power-breakdown``, made no change in metal on a layout, and did not check the claim that the
LEF abstract equals release 1.6's. ``make spare-whatif`` times a change at 1.25 GHz with the
layout's SPEF on every net that the change leaves alone and with placement estimates on every
net that it touches, so the figures of a worked change are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 25 28

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - SP1
     - Class A as worked on r79 keeps a control bit at 0x2000 bit 4 in a clk_div4 spare flop of
       the register-port group g001, reads it back on ``reg_rdata[4]`` and gates the in-flight
       term of path selection with it through a NOR2 of group g004. The change adds 169.0 um of
       wire to 24 pins. The endpoints behind its nets keep their 52.41 ps of setup at SS, and
       its new paths have +158.6 ps of setup at SS and +30.1 ps of hold at FF. On r80 it adds
       139.0 um, those endpoints go from 95.92 to 93.88 ps, and the new paths have +139.8 and
       +30.1 ps. With the flop and its decode beside the user instead, the change adds 413.7 um
       and lowers an SRAM clock gate's enable setup from 52.4 to 32.2 ps (r79), and on r80 a
       register port path into ``holding[1]`` from 95.92 to 41.91 ps.
     - note
     - None needed. The plan already takes a clk_div4 flop from a register-port group. The
       cells that A takes are in SP2, its crossing pairs in SP7 and its scan in SP8.
     - ``make spare-whatif`` on the final layouts of r79 and r80 (cases A and A_user).
   * - SP2
     - The plan lists no cell for the synchronous reset that a class A control bit needs,
       although an unknown bit after a reset would reach path selection. The worked A puts the
       reset into the AOI22 that holds the bit and makes the write select with the flop's own
       scan multiplexer (SE on the write strobe, SI on the write data bit), where the plan
       names the AO22 as hold multiplexer. It takes one NAND2 and both NOR2 of its group for
       the decode, the write strobe and the read select. A class C change in the same group
       must then take the NAND2 and INV form, which leaves the XNOR2 and the BUFx2, not the
       XNOR2 and a two-input gate as the plan says.
     - minor
     - Fixed in the plan and the study. Class A keeps the flop's SE and SI on the tie, holds its
       bit through the AO22 and resets it through a NAND2; it takes nine of the group's twelve
       cells and leaves a flop, the XNOR2 and the BUFx2, so a class C change takes a second
       group (six stand within 25 um of the register port's median point).
     - The cell list of case A in ``make spare-whatif`` on r79 and r80.
   * - SP3
     - Class B(i) as worked on r79 puts bit 0 of the packet number (``sequence_next[0]``) into
       the tie bit of the credit compare through an XNOR2 of lattice group g018. It adds 71.7
       um of wire, 42.5 um of it on the net of ``sequence_next[0]``, whose SDFHx1 then drives
       14.1 fF at a slew of 172 ps. The worst of the 1,527 endpoints behind its nets falls from
       52.41 to 2.19 ps of setup at SS, on that flop's own path to ``sequence_next[23]``. With
       placement estimates on every net, the endpoints of the worked cases read from 58.0 ps
       less to 7.2 ps more setup slack than with the SPEF (r79 and r80), and 2.19 ps lies
       within that spread. The group's BUFx2 at the flop, or an XNOR2 of a group nearer it, was
       not tried. The case cannot be built on r80, because the study finds the compare as a MAJ
       load on the QN net of ``header_bank_5``, which repair has put behind two INVx1 on that
       layout.
     - moderate
     - Fixed in the study. It finds the compare by function through buffers and inverters, and
       B(i) now takes the XNOR2 and INV of group g015 at the flop, behind the flop's own
       inverter: the existing path keeps its 116.31 ps on r80 (52.41 ps on r79). The r79 form
       reads 47.24 ps on r80, with the BUFx2 at the flop 91.17 ps, from the nearest group
       84.64 ps.
     - ``make spare-whatif`` on r79 (case B1). On r80 the study stops at this case.
   * - SP4
     - In class B(ii) an XNOR2 of group g007 rebuilds bit 0 of the compare of
       ``decision_context`` with ``head_context`` in the lookup context control, with 2.3 um of
       wire. Its endpoints keep 63.16 ps (r79) and 118.94 ps (r80) of setup at SS. In class
       B(iii) the AO22 of group g009 qualifies the skid load enable of the staging write
       control with ``beat_count[7]``, with 112.9 um of wire, 99.0 um of it to the enable of
       the skid register's clock gate, and its endpoints keep 43.21 ps of setup at SS (r79).
       B(iii) cannot be built on r80, because the study finds the enable as an AND3 load on the
       QN net of ``skid_full``, which that layout does not have.
     - note
     - None needed for the groups. With the lookup of SP3, B(iii) builds on r80 and keeps
       113.54 ps.
     - ``make spare-whatif`` on r79 (cases B2 and B3) and on r80 (case B2).
   * - SP5
     - Class C, one more register stage with its reset through a spare NOR2, was worked on each
       clock. The clk_core stage follows ``tables_ready`` (group g002, 14.3 um of wire), the
       clk_div2 stage ``credit_sample[0]`` (fill group g053 in the east channel, 37.9 um) and
       the clk_div4 stage ``request_sample`` (group g002, 30.3 um). The existing endpoints lose
       at most 1.3 ps (hold at SS behind the clk_div2 stage). The new paths have at least
       +355.4 ps of setup at SS and +36.1 ps of hold at FF (r79), and at least +374.2 and +35.8
       ps on r80 with 12.4, 46.9 and 26.4 um of wire.
     - note
     - None needed.
     - ``make spare-whatif`` on r79 and r80 (cases C1, C2 and C3).
   * - SP6
     - The study reads a spare flop on each divided clock. The clk_div2 stage of SP5 joins a
       leaf 7.5 um away, and its clock pin reads 271.2 ps at SS and 149.2 ps at FF, within
       clk_div2's 261.9 to 275.4 ps, so that clock's spread stays 13.5 ps (r79). On r80 it
       reads 272.1 ps within 262.8 to 276.2 ps. The clk_div4 stage reads 286.4 ps against 283.5
       to 285.7 ps, which widens clk_div4's spread from 2.2 to 2.9 ps, and its 35 pairs with
       clk_core lie at -10.9 to -8.0 ps (r79, and 284.5 ps with pairs at -10.7 to -8.0 ps on
       r80). The flop of A reads 285.2 ps and has 58 traced pairs at -21.0 to -1.0 ps. With
       ``spare_g001_sdfh_0`` joined in memory to the clk_div4 leaf of ``reg_rdata[4]``, the
       skew check itself left out 129 spare clock pins instead of 130, read the flop and
       reported 167 clk_core to clk_div4 pairs instead of 166, the new one at 5.5 ps.
     - note
     - None needed.
     - ``make spare-whatif`` on r79 and r80 (cases C2, C3 and A), without derates. The skew
       check at the slow corner on r80 with that join.
   * - SP7
     - The skew check leaves out the SI and SE pins of every flop, because in shift mode every
       register runs on clk_core. The worked A drives SE from its write strobe and SI from a
       write data bit, both launched on clk_core, which makes 22 clk_core to clk_div4 pairs at
       7.2 to 19.3 ps (r79) and 6.9 to 18.3 ps (r80) that the check never sees. The
       requirements ask for every flop pair on a cross-ratio path. The skew check on r80 with
       the join of SP6, which takes D from ``access_data[4]`` and SE from ``access_write``,
       both clk_core registers, reported the D pair and no pair at SE.
     - moderate
     - Fixed in the plan: no change gives a spare flop's SI or SE a function, so the check's
       pairs at D and CLK cover it. The worked A on r80 has all 80 of its clk_core to clk_div4
       pairs at D and CLK (-19.6 to 18.3 ps). The check still leaves SI and SE out.
     - ``make spare-whatif`` on r79 and r80 (pairs through SI or SE). The skew check on r80
       with the join of SP6.
   * - SP8
     - The scan check leaves out only the spare flops whose D, SI, SE and CLK are all on their
       tie net, and it holds every other scan flop to the chain list of the stitch stage. Every
       worked flop (A and the three stages of SP5) joins D and CLK and no chain, so the check
       would fail each changed layout on a scan flop in no chain. The plan says only that a
       change can link a used flop into a chain, and it gives no way to write the chain list
       again. The flop of the worked A cannot be linked at all, because its SE and SI carry the
       write select.
     - moderate
     - Fixed in the plan: a change that uses a spare flop joins it to a neighbour's chain by
       metal and writes the chain list again, and until both are done the scan check fails on
       it. Class A makes its write select outside the flop. No changed layout was checked.
     - The scan check of r79 (130 spare flops left out, 16 chains shift) covers the layout
       without a change. No changed layout was checked.
   * - SP9
     - The floorplan stage of r79 starts the block at 55.32% with the spares at 10 contexts
       (55.01% without them), and the plan gives 56.70% at 11 (56.38% without). The plan takes
       10 as the value nearest 56% within a ceiling of 56.5%, which the requirements do not
       give and no check holds, since the floorplan check reports the utilization without
       judging it. The choice stands on the target alone, 0.68 points below against 0.70 above,
       but only by 0.02 points.
     - minor
     - Fixed. The plan gives the ceiling as the release's requirement on the starting
       utilization in the frozen outline, and the floorplan check now judges it at the start
       stage; ``make check-floorplan-start-bad`` plants cells up to 57.99% and fails it.
     - The floorplan stage of r79 and r80 (the same figures). The floorplan check of r80 reads
       57.39% in the routed layout.
   * - SP10
     - Sign-off's equivalence, RTL, structure and crossing checks passed with the spares in on
       the 1.25 GHz configuration of r79 and needed no entry. They have not run on r80, whose
       netlist holds 146 more hold cells (1,471 against 1,325), nor on the 1.0625 GHz
       configuration, whose crossing check reads other constraints. The scan check and the
       shift simulation ran on r79 alone.
     - note
     - Fixed. The whole sign-off runs of r80 at both grades passed equivalence, RTL, structure
       and crossings, and the clean rebuild runs them and the scan check again.
     - Sign-off's logic checks of r79 at 1.25 GHz. On r80 only sign-off's timing group has run
       at 1.25 GHz (setup +86.3 ps at SS, hold +8.9 ps at FF).
   * - SP11
     - The floorplan check holds a region group only within the box of its region's cells grown
       by 5 um. On r80 that box is 44.4 by 72.9 um for the register port and 60.1 by 61.9 um
       for egress selection, while the placement stage puts each group at the median of its own
       part. Group g000, moved in memory from 62.59, 21.33 um to 69.98, 87.75 um, more than 60
       um from the median point of the register port's cells, passed the check. Moved out of
       the box, to 99.95, 99.90 um, it failed.
     - minor
     - Fixed. Each region group must stand within 5 um of the median point of its own part;
       r80's worst is 0.38 um, and g000 moved as above fails at 73.81 um.
     - The floorplan check of r80 with the probe applied in memory.
   * - SP12
     - The planted spare faults cover the names, groups, cells, ties, keep-outs and reach
       items. The outputs, placement, rows and region items have no planted fault, while the
       plan says that the check fails on a planted fault of each kind. Probes on r80 in memory
       (a spare output joined to a driven net, a group left movable, one cell moved by a site)
       failed their items, and the region item failed only as in SP11.
     - minor
     - Fixed. The planted faults now cover outputs, placement, rows and region too, and ``make
       check-floorplan-spares-bad`` asserts ten items.
     - ``make check-floorplan-spares-bad``, which asserts six items. The probes on r80.
   * - SP13
     - The fill walk takes every fourth row at steps of 2 um and allows 1.5 um for the points
       between. A point halfway between two walked points and two rows from a walked row lies
       1.54 um from both. Near the east end of a row piece, where the walk stops up to 2 um
       short, and in the three rows above the last walked row, a point can lie about 2.5 um and
       1.8 um from the nearest walked point. The walk alone can therefore leave a cell up to
       about 26 um from a group.
     - minor
     - Open. With the allowance of half the step and two rows, and the ends and the top row
       walked, the floorplan makes 67 groups (19 of them fill), a new layout that release 1.7
       does not take. The reach item of the floorplan check holds each layout.
     - The floorplan check's reach item holds the layout: 21.52 um at worst over 50,541
       function cells of r80.
   * - SP14
     - The routing margin table gives the staging pin face and the register port. Fourteen
       groups stand in the east channel, nine fill groups at x = 151.31 um and five lattice
       groups at x = 158.92 um, and a class C change on clk_div2 takes its flop there. In the
       channel the congestion report of r79 has open gcells without a free track on M2 (72), M3
       (485), M4 (3), M5 (57) and M7 (224). The table also calls M2 at the pin face not
       reported, where the report gives 1 and 7.
     - minor
     - Fixed in the plan, with r80's figures.
     - The congestion reports of r79 and r80 (on r80, 589 gcells without a free M3 track and
       213 without a free M7 track in the channel).
   * - SP15
     - Three statements of section Spare cells disagree with the layout. The plan calls LVT the
       design's own threshold voltage for flops, while 19,386 of the 19,696 scan flops of r80,
       spares included, are RVT. A lattice point in a macro or a blockage is not skipped where
       a free spot lies within 10 um of it (g019 stands at 38.93, 89.37 um for the point 42.16,
       82.16 um, which lies in the table SRAM array). Section Power of the spares names figures
       of r80 and gives none.
     - clarity
     - Fixed in the plan.
     - The final netlist and the floorplan log of r80.
   * - SP16
     - Runs r79 and r80, which the plan cites throughout, have no row in the table of runs and
       no record, and the table ends at r78. The plan does not give the flow's hold uncertainty
       of 14 ps at the ten SRAM clock pins that makes r80, its cause (sign-off read +4.6 ps at
       a staging SRAM write input of r79 where the flow read +10.2 ps) or its cost of 146 hold
       cells (1,325 to 1,471, and on SRAM write data 408 to 555).
     - note
     - Fixed. The table of runs has r79 to r87, with their record, and the plan's timing plan
       gives the hold uncertainty at the SRAM clock pins, its cause and its cost.
     - None (*runs* and the plan read).

The reviewer found no fault in the figures that follow the context count. At 10 contexts the
burst bounds are 541 and 395 beats, and the mixed burst holds at least 14 beats in the window
at each of the six points where eight consecutive packets can start. The bench measured 568
and 412 beats. At most 142 packets are in flight, the ring keeps 18 entries spare, and its
first overwrite of a snapshot comes at S + 36. A group is 6.426 um wide and takes 1.735 um2,
with 29 inputs on its tie net, and the 65 groups hold 845 cells and 130 flops in 112.8 um2,
0.32% of the core. The diamonds of the 20 um lattice tile the plane. On r80 the floorplan check
found 65 complete groups and 1,885 tied inputs. Every output is open, and every group is fixed,
abutted in the plan's order and clear of the two blockages, the staging face strip and the ten
macro halos. Every function cell lies within 25 um of a group (21.52 um at worst, 11.01 um on
average). Sign-off's electrical check of r80 passed with the spares in. It does not judge the
29 loads of a tie net, because neither the cell views nor the constraints limit fanout, and the
placement stage's tie repair leaves the 65 tie cells as they are. The stitch stage and the SRAM
hold report leave the spare flops out by name, and the clock tree stage finds them on no clock
net.


Tenth reading: ECO 2
====================

Release 1.8 adds STATUS bit 4 (ADAPTIVE_OFF) as a metal-only change on the routed layout of
release 1.7. The bit is held in the spare flop of register-port group g001, which joins a
clk_div4 leaf of the tree and scan chain 6, and it gates the credit compare of path selection
through the AO22 of lattice group g018. The change was read by a reviewer who had no part in
it: *Ingress edge interface*, sections Register map, Adaptive selection off and Resets, *Cisticola-FE
ingress edge*, sections Path selection, Pipeline, Resets, Spare cells and Release history, the
integration notes' section on resets, the RTL, model and testbench patches, the spare pin list,
the metal-only stage and its make include, the chain list and its generator, the wire
comparison, both sign-off configurations and the planted faults.

The reviewer read sign-off's logic run of the ECO layout (equivalence, RTL, structure,
crossings, frozen), its 1.25 GHz timing run (slack, electrical, clocks) and its whole
1.0625 GHz run, which gave SIGNOFF PASS with the testbench, mutants, faults and netlist
simulation of ``+test=malformed +then=adaptive``. On the ECO's final layout the reviewer timed
the new and the changed paths with OpenSTA at SS and FF and at both grades, with sign-off's
parasitics, and release 1.7's final layout with the flow's parasitics for comparison. The
reviewer also ran the skew check at the slow corner and the scan check (chain list and shift
of all 16 chains) with ``eco/eco2/chains.txt``, and a directed simulation of the register port
alone (R5). The reviewer did not run the equivalence tool, the testbench, the four-state or
phase checks, the skew check at the fast corner, a flow stage or any sign-off check, and made
no change to a layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 25 28

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - R1
     - None found. The path from the spare flop (clk_div4) into path selection has no
       exception in either grade's constraints, so it is timed in one clk_core period. It
       ends at 58 clk_core registers (``decision_port``, ``decision_hop_count``,
       ``decision_push_count``, ``decision_push_entries`` and ``write_entry``). Setup is
       +306.5 ps at SS at 1.25 GHz and +443.5 ps at 1.0625 GHz, and hold is +223.5 ps at SS
       and +118.5 ps at FF. The skew check reads the flop and lists its 58 pairs into
       path selection (worst -19.1 ps) and 22 clk_core pairs into it at D (6.3 to 17.7 ps),
       and passes.
     - note
     - None needed.
     - The reviewer's timing of the ECO layout at both grades. The skew check at the slow
       corner on the ECO layout.
   * - R2
     - The AO22 of g018 sits on the credit compare, the block's latest path at 1.25 GHz. The
       compare's NAND2 (at 90.8, 57.0 um) now drives 22 um out to the AO22 (103.6, 62.1 um),
       whose 46.6 ps and return wire precede the AO21 at 87.5, 56.2 um. Sign-off's worst
       setup becomes this path (``route_port[6]`` to ``write_entry[0][24]``): +47.2 ps at SS
       at 1.25 GHz against +86.3 ps for release 1.7, and +184.2 ps at 1.0625 GHz against
       +223.3 ps. With the flow's parasitics the same path reads +101.7 ps on release 1.7
       and +39.8 ps on the ECO.
     - moderate
     - Kept, as a trade-off. The proposed form, the AO22 on the AO21's B input with the
       compare left on A1, was the stage's first trial (r89): +75.4 ps at SS at 1.25 GHz in
       the stage's timing against +33.6 ps for the form taken, but its route took
       ``_19462_`` and ``_35466_`` up to M5 and M6 and touched 11 masks against 7. The
       form taken meets every target at both grades (+47.2 ps against the aim of +10 ps at
       1.25 GHz). The record of run r89 gives both trials. A base-layer release that takes
       the bit into the sources removes the gate from the compare.
     - Sign-off's slack at both grades. Equivalence of the changed layout.
   * - R3
     - None found in the rule. A write takes effect at C + 4, which begins phase 0, and
       decision cycles begin in odd phases, so the last old decision ends at C + 4 and the
       first new one begins at C + 5. A header taken at C or later always sees the new value,
       one taken at C - 2 or earlier the old one, and one taken at C - 1 sees the new value
       only when a header ahead of it makes it wait a slot. The interface gives the port rule
       only as "taken after the edge that raises ``reg_ack``", which is true but leaves C to
       C + 4 and C - 1 to the stage table.
     - clarity
     - Fixed: *Ingress edge interface*, section Adaptive selection off, gives the outcome by
       the edge at which the link port takes the header, as above.
     - ``+test=adaptive`` (headers at C - 2 to C + 1, alone and in pairs and threes), and
       the planted fault two cycles late.
   * - R4
     - None found. The bit gates only the credit compare, and the in-flight test keeps a
       flow's last path after it, so flows in flight while the bit goes to 1 and back to 0
       keep their paths.
     - note
     - None needed.
     - ``+test=adaptive`` (flows held behind a port without credit through both changes).
   * - R5
     - A STATUS write of 0x10 captured at clk_div4 edge R + 4, where R is the clk_div4 edge
       after which ``rst_div4_n`` falls, is acknowledged at R + 8, the edge at which the bit
       is cleared and the domain enters reset. The clear wins, so the written 1 is lost while
       ``reg_ack`` rose, and STATUS reads 0x0000_0005 after the reset. The interface says
       that a register port reset drops the access in progress without an acknowledge. The
       model takes such a write as cut (either value), so the testbench accepts both.
     - minor
     - Text fixed: *Ingress edge interface*, section Each reset alone in mid-traffic, and
       *Cisticola-FE ingress edge*, section Resets, say that an access acknowledged at the
       edge at which the register port enters reset is acknowledged, and that a STATUS write
       acknowledged there leaves bit 4 at 0. Model and test fixed: the reference model lets
       the clear win at that edge and takes an acknowledge up to it as an acknowledge, and
       drops a STATUS write without effect when none came. The new case asserts four timings
       exactly, with the write captured at R - 8 (bit 1 from R - 4, cleared at R), R - 4
       (acknowledged at R, bit stays 0), R and R + 4 (dropped, no acknowledge), by STATUS
       read-back and by the paths of headers that decide around R. A patched copy of the RTL
       in which the write wins at R made it fail with four errors, all in the R - 4 case
       (this change was not committed). Still open: a STATUS write cut by a core reset is
       allowed either value, and a route or flow access around the register port reset may
       be acknowledged or dropped.
     - ``+test=adaptive`` (case ``adaptive_reset_write``), sign-off's bench and faults of the
       ECO configuration.
   * - R6
     - None found. A core reset alone raises reset_div4 through the hold after it but not
       ``div4_reset_sample``, so the bit keeps its value. The STATUS select carries
       ``~reset_div4`` through the next value of ``reg_ack``, so neither a write nor the
       read-back acts while the domain is in reset, and ``reg_rdata[4]`` is 0 there.
     - note
     - None needed.
     - ``+test=adaptive`` (STATUS held from E reads 0x0000_0015, and new flows still take
       path 0 after a core reset and a crossbar link reset).
   * - R7
     - A core reset alone at power-up cleared every register of release 1.7, because
       reset_div4 follows the core reset. ADAPTIVE_OFF is now the one control register that
       it leaves unknown. The integration notes ask for all three resets at power-up, so this
       holds only while that rule is kept. The four-state check asserts all three and loads
       a route with path 0 alone valid, so the bit never reaches an output there.
     - note
     - Text fixed: *Ingress edge interface*, section Adaptive selection off, says that the bit
       is unknown until the first register port reset and why ``rst_div4_n`` must be asserted
       at power-up. Open: the four-state check still loads a route with path 0 alone valid.
     - None.
   * - R8
     - None found in the polarity. The flop's D is the next value (the NOR2 of g001 of the
       next complement and the port reset), its QN the complement, and the second NAND2 of
       g001 gives the bit from QN. Equivalence and the RTL comparison proved 19,577 of
       19,577 next states, the spare flop's included, and the netlist simulation of
       ``+test=malformed +then=adaptive`` passed. The form is not the plan's class A, in
       which the flop holds the bit inverted with a NAND2 reset and the read-back uses the
       AOI22 and an INV (see R13).
     - note
     - None needed for the layout.
     - Sign-off's equivalence and RTL checks and netlist simulation of the ECO layout.
   * - R9
     - None found. The chain list puts the spare flop at position 32 of chain 6, between
       ``reg_ack`` and ``reset_div4`` (1,224 flops). SI is ``reg_ack``'s QN, SE the scan enable
       net and CLK the clk_div4 leaf of ``reg_ack``. The scan check passed 16 chains with 129
       unused spare flops left out. ``scripts/eco_chains.py`` trusts the pin list and does not
       check that the spare's SI is the QN of the flop ahead of it, so only the scan check
       holds that.
     - note
     - None needed.
     - The scan check on the ECO layout with ``eco/eco2/chains.txt``.
   * - R10
     - None found. The new paths keep hold without new cells. At FF: spare D +43.6 ps,
       ``reg_rdata[4]`` D +49.4 ps, spare to path selection +118.5 ps, spare SI +29.9 ps and
       ``reset_div4`` SI +22.5 ps. At SS: +101.4, +115.4, +223.5, +78.6 and +56.4 ps. The
       block's worst hold at FF stays +8.9 ps.
     - note
     - None needed.
     - Sign-off's timing at both grades. The reviewer's timing of the ECO layout.
   * - R11
     - None found in the netlist logic. Each gate of the pin list was worked against the RTL
       patch: the select NAND2 of the next value of ``reg_ack`` and the 0x2000 decode, the
       write NOR2 with the complement of ``access_write``, the AO22 hold multiplexer on
       complements, the reset through INV and NOR2 from ``div4_reset_sample``, and the XNOR2
       read select, which is exact because the select is low whenever the write is high.
       ``reg_rdata[4]`` has +165.9 ps of setup at SS at 1.25 GHz (+290.1 ps at 1.0625 GHz) at
       the acknowledge edge, and the port +1,437.7 ps. The change touches seven masks (M1
       to M4 and V1 to V3) and 24 nets, three of them the tie nets of g000, g001 and g018.
     - note
     - None needed. Sign-off reported ``nets_rerouted`` as "24 (at most 25)" where the
       configuration gives 24. The whole runs r91 and r92 print "24 (at most 24)"; the
       reading of 25 was not found again.
     - The wire comparison (PASS) and sign-off's frozen check.
   * - R12
     - The interface's sections on ADAPTIVE_OFF are the only description of release 1.8.
       *Cisticola-FE ingress edge* still gives four rules of path selection, has no release
       1.8 in its release history and says that a register port reset affects neither
       traffic nor tables and that a core reset returns every control register to its
       initial state but the four it names. The integration notes' row for ``rst_div4_n``
       says the same of traffic.
     - minor
     - Fixed: *Cisticola-FE ingress edge*, sections Path selection, Resets and Release
       history, and the integration notes' row for ``rst_div4_n``.
     - Text only.
   * - R13
     - Section Spare cells describes class A as the flop holding the bit inverted behind a
       NAND2 reset, read back through the AOI22 and an INV, with a NAND2 or NOR2 at the user.
       ECO 2 holds the bit true behind an INV and a NOR2, reads it back through the AO22 of
       g000 and gates the user with the AO22 of g018. The section does not say which groups
       ECO 2 used or which cells are left.
     - clarity
     - Fixed: *Cisticola-FE ingress edge*, section Spare cells, subsection ECO 2, gives its
       form and the cells taken and left.
     - Text only.
