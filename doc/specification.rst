=========================
Cisticola-FE ingress edge
=========================

The ingress edge takes packets from the link layer of one x16 port, looks up or pops
their source route, picks one of two paths, rewrites the header and hands each packet to
the switch crossbar at twice the width and half the rate. The switch carries 16 of these
edges. The block is built in ASAP7 at 1.0625 GHz with about 47,000 placed cells and ten
SRAM macros, and it is implemented and signed off flat as the module ``ingress_edge``.

Its ports, register map and the outcome of requests that meet on one resource are given
in *Ingress edge interface*.


Data flow
=========

A packet enters at the west edge as 512-bit beats, one per clk_core cycle. The header
beat is parsed, the route and flow tables are read, and a path is chosen. The header
rewriter then moves the whole packet by the size of the header change, and the staging
buffer pairs its beats into 1024-bit rows that leave at the east edge on clk_div2. The
register port at the south edge loads the tables on clk_div4.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - unit
     - module
     - clock
     - contents
   * - ingress port
     - ``link_ingress``
     - core
     - beat register, ``link_ready``, header slot pacing
   * - header parser
     - ``header_parser``
     - core
     - header fields, drop checks
   * - lookup window
     - ``lookup_window``
     - core
     - 2 x ``LOOKUP_CONTEXTS`` beat slots in flops, context table
   * - route lookup
     - ``route_lookup``
     - core
     - four route SRAMs, bank select, table write slot
   * - egress selection
     - ``egress_select``
     - core
     - credit compare, flow table (two SRAMs) with bypass, sequence and retire counters,
       scrubber
   * - header rewriter
     - ``header_rewriter``
     - core
     - push or pop, byte shifter by -2, 0, +2, +4 or +6 bytes, residue register
   * - staging buffer
     - ``staging_buffer``
     - core
     - four staging SRAMs, skid register, read control, row descriptors
   * - crossbar port
     - ``xbar_egress``
     - div2
     - 1024-bit output register, 16 credit counters, ``xbar_phase``, ``xbar_reset_n``
   * - register port
     - ``register_port``
     - div4 and core
     - request capture, acknowledge, table access engine, table clear, status and counters
   * - clocks and resets
     - ``clock_reset``
     - core
     - phase counter, divider clock gates, reset combining

Every SRAM and clock gate stands behind a wrapper: ``sram_route`` (fakeram_256x64),
``sram_flow`` (fakeram7_256x32), ``sram_stage`` (fakeram7_64x256) and ``clock_gate`` (an
ASAP7 integrated clock gate with test enable).


Packet format
=============

A packet is a sequence of 64-byte link beats, and byte i of a beat is carried in bits
8i+7 to 8i. Every beat but the last is full. The packet length is
L = 64 (beats - 1) + ``link_bytes`` of the last beat. The first beat starts with a 6-byte
fixed header, and the hop stack follows at byte 6, top entry first.

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 42

   * - bytes
     - bits
     - field
     - use
   * - 0
     - 2:0
     - hop count
     - 0 from an endpoint, 1 to 4 from another switch, 5 to 7 malformed
   * - 0
     - 7:3
     - flags
     - carried unchanged
   * - 1
     - 7:0
     -
     - carried unchanged
   * - 2 and 3
     - 8:0 of {byte 3, byte 2}
     - destination ID
     - bits 15:9 carried unchanged
   * - 4 and 5
     - 8:0 of {byte 5, byte 4}
     - flow ID
     - bits 15:9 carried unchanged
   * - 6 + 2i and 7 + 2i
     - 15:0, little endian
     - hop entry i
     - entry 0 is the top of the stack

A hop entry is 16 bits wide.

=====  ===========  ==========================================================
bits   field        use
=====  ===========  ==========================================================
15     valid        the entry holds a hop
14:4                carried unchanged
3:0    port         crossbar output port of the switch that uses the entry
=====  ===========  ==========================================================


Packet handling
===============

Endpoint packets
----------------

A packet with hop count 0 comes from an endpoint and is looked up. Its destination
selects two paths in the route table (see `Route table`_). A path is valid when its
entry 0 is valid, and its length n is the number of leading valid entries, 1 to 4.
Entries after the first invalid one are ignored.

Entry 0 of the chosen path gives this switch's output port. Entries 1 to n - 1 are pushed
in order at byte 6, entry 1 first, so the packet grows by 2(n - 1) bytes. The hop count
becomes n - 1, and the flags and every other byte are kept. The packet's original bytes
from byte 6 on follow the pushed entries.

Path selection
--------------

The path is chosen by these rules, in order:

1. If the flow is in flight (see `Flow table`_), its last path is kept.
2. If both paths are valid, the one whose first-hop port holds more crossbar credit is
   taken. On a tie, path 0 is taken.
3. If only one path is valid, it is taken.
4. If no path is valid, the packet is dropped and counted in DROP_NO_PATH.

The credit of a port is the value of its credit counter in the crossbar port (see
*Ingress edge interface*, section Crossbar port) in the decision cycle of the stage table.
A selection writes the flow entry as given in `Flow table`_.

Transit packets
---------------

A packet with hop count 1 to 4 comes from another switch. Its top entry (bytes 6 and 7)
gives the output port. The entry is removed, so the packet shrinks by 2 bytes, and the hop
count is decremented. Transit packets use neither the route table nor the flow table.

Drops
-----

A packet is dropped when one of the conditions below holds. A dropped packet is discarded
in the lookup window, never reaches the crossbar and takes no sequence number.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - condition
     - counter
   * - hop count above 4
     - DROP_MALFORMED
   * - L below 6 + 2 x hop count (only a 1-beat packet can be that short)
     - DROP_MALFORMED
   * - hop count 1 to 4 and top entry invalid
     - DROP_MALFORMED
   * - hop count 0 and no valid path
     - DROP_NO_PATH

Order and sequence numbers
--------------------------

Every packet that leaves path selection or the pop takes the next 24-bit packet sequence
number, and the PACKETS counter counts it. The block never reorders packets. They leave at
the crossbar port in the order in which they arrived, less the drops.


Throughput
==========

The link carries one 512-bit beat per clk_core cycle and the crossbar one 1024-bit beat per
clk_div2 cycle, which is 544 Gb/s on both sides. A crossbar beat carries one packet, and a
header enters the lookup pipeline only in a header slot of two clk_core cycles.

In steady state a packet of b link beats whose rewritten length L' needs c = ceil(L'/128)
crossbar beats takes max(b, 2c) clk_core cycles. The block therefore sustains one beat
every cycle and one header every two cycles for packets whose rewritten length fills whole
128-byte crossbar beats in the time of their link beats, for example 2-beat packets of at
most 122 bytes on any path. A packet that leaves half a crossbar beat empty costs that
half. The staging buffer is written one row every two cycles, the rate at which it is
read, so it does not absorb such halves even in a burst.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 10 17 17

   * - packets, all alike
     - b
     - c
     - cycles
     - beats per 1000 cycles
     - headers per 1000 cycles
   * - 65 to 122 bytes, any path
     - 2
     - 1
     - 2
     - 1000
     - 500
   * - 1 beat, any path
     - 1
     - 1
     - 2
     - 500
     - 500
   * - 128 bytes, endpoint, push of 2 to 6 bytes
     - 2
     - 2
     - 4
     - 500
     - 250
   * - 3 beats, rewritten length above 128 bytes
     - 3
     - 2
     - 4
     - 750
     - 250

The testbench's workload run (+test=workload) sends back-to-back 2-beat packets of at most
122 bytes, endpoint and transit mixed, with credit always available, and prints three
figures. Their goals are:

==============================  ============
figure                          goal
==============================  ============
``ingress_beats_per_kcycle``    1000 or more
``headers_per_kcycle``          500 or more
``max_latency_cycles``          14 or less
==============================  ============

The sustained rate for a mixed length distribution has not been measured yet. The mixed
run (+test=mixed) measures it, and the figure goes in this section with the name of the
run that made it.

Register traffic is excluded from the sustained figures. A flow-table access that has
waited for 8 slots takes a header slot, and the scrubber takes one header slot at most
once in 1,024 cycles (see `Scrubber`_). Each taken slot holds ``link_ready`` low for two
cycles.


Pipeline
========

A header enters the lookup pipeline (cycle 1 of the table below) only in a cycle in which
phase is odd (see `Clocks`_). The route and flow SRAMs are therefore read for headers in odd cycles and
written in even cycles, and the staging SRAMs are written at clk_div2 edges and read
between them.

The table counts cycles from the clk_core edge that takes the header beat at the link port
(edge 0). The work of cycle n is registered at the edge that ends it, edge n. The latency
of a packet is the number of clk_core cycles from edge 0 to the clk_div2 edge that puts
its first crossbar beat on the port, for a packet that enters an empty pipeline with its
beats back to back and credit available.

The cycle numbers are those of the design and are kept in this one table. If the RTL's
stage counts differ, the table is changed, and every kind must stay within 14 cycles.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - stage
     - keeps length
     - pop
     - 6-byte push
   * - ingress register, header beat written into the lookup window
     - 1
     - 1
     - 1
   * - fields parsed, route and flow SRAM addresses registered
     - 2
     - 2
     - 2
   * - route and flow SRAM read (both paths of the bank, the flow entry)
     - 3
     -
     - 3
   * - SRAM data registered, first-hop ports extracted
     - 4
     -
     - 4
   * - decision registered (credit compare and flow entry with bypass, or the top entry
       for a pop)
     - 5
     - 5
     - 5
   * - flow-table write, rewriter takes the header beat from the window
     - 6
     - 6
     - 6
   * - first output beat registered by the shifter (a pop waits for two bytes of the
       second link beat)
     - 7
     - 8
     - 7
   * - first output beat held in the skid register
     - 8
     - 9
     - 8
   * - staging write of the first row, both banks, at a clk_div2 edge
     - 9
     - 11
     - 9
   * - staging read of the first row
     - 10
     - 12
     - 10
   * - clk_div2 output register loads, first crossbar beat at the port
     - 11
     - 13
     - 11

A header beat taken at an edge after which phase is even waits one cycle for its slot, so
its latency is one cycle longer than the table gives. The bound is therefore 12 cycles for
a packet that keeps its length or grows, and 14 for a pop.


Lookup window
=============

The lookup window holds the beats of a packet until its decision is known. It has
``LOOKUP_CONTEXTS`` contexts (8 by default, 6 to 16 accepted) and 2 x ``LOOKUP_CONTEXTS``
beat slots of 528 bits in flops. A slot holds 512 data bits, start, end, 7 bits of byte
count, a 4-bit context index and 3 spare bits, and each slot loads through its own clock
gate rather than a recirculating multiplexer.

A context is allocated when a header beat is taken and freed when the packet's last beat
leaves the window. Beats leave in arrival order, and a packet's beats wait until its
decision is in the context table. A dropped packet's beats are discarded in the window.
``link_ready`` is low while no context or no beat slot is free.

At one header every two cycles a 2-beat packet holds its context for about 8 cycles, so 4
to 5 contexts are busy. Two slots per context cover the lookup latency for long packets.
Each added context costs about 1,100 flops and 400 um2. The context count below which the
header rate falls for back-to-back minimum packets has not been measured yet. The workload
run at reduced ``LOOKUP_CONTEXTS`` gives it, and the figure goes here with its run.


Memories
========

All ten macros are single-port, have no write mask and are clocked by clk_core. Their
output changes on every enabled edge, writes included, so the data of a read is used in
the cycle after the read and never later. The project's own simulation model of each macro
behaves this way.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - memory
     - macro
     - count
     - organisation
   * - route table
     - fakeram_256x64
     - 4
     - SRAM (p, b) holds path p of the destinations with bit 8 equal to b, at row
       destination bits 7:0
   * - flow table
     - fakeram7_256x32
     - 2
     - one 32-bit entry a flow, bank = flow bit 0, row = flow bits 8:1
   * - staging buffer
     - fakeram7_64x256
     - 4
     - bank 0 holds even beats, bank 1 odd beats, each bank two SRAMs side by side (512
       bits), row r = crossbar beat r

Route table
-----------

A route row is 64 bits and holds one path of one destination. Entry k is in bits
16k+15 to 16k, for k = 0 to 3, in the hop entry format of `Packet format`_. A lookup reads
both paths of bank destination bit 8 in one odd cycle. Register writes use even cycles and
never wait. A register write of a route row is stored
as a whole row in one cycle, so a lookup sees either the old row or the new row.

Flow table
----------

A flow entry is 32 bits.

=====  ===========  ==========================================================
bits   field        use
=====  ===========  ==========================================================
31     busy         the flow has been selected since it was last found idle
30     last path    the path of the flow's last selected packet
29:24  count        selections since the flow was last idle, saturating at 63
23:0   sequence     sequence number of the flow's last selected packet
=====  ===========  ==========================================================

A flow is in flight when all of these hold:

- busy is 1,
- entry 0 of its last path for the packet's destination is valid,
- (sequence - retire_next) mod 2^24 is below 2^23, where retire_next is the sequence
  number of the next packet to retire.

On a selection the entry is written with busy 1, the chosen path, the packet's sequence
number and a count of min(count + 1, 63) if the flow was in flight, or 1 if it was not. A
flow whose last path has lost its valid first hop is treated as idle, so a route change can
reorder that flow once.

The count tells how many packets were selected since the flow was last idle. It is not
the number of packets still in flight. Decrementing it per retired packet would need a
second read and write of the entry for every packet, and a flow's bank has two slots in two
cycles, both taken by a header at full rate.

A header reads its flow bank in cycle 3 and writes it in cycle 6. The decision in cycle 5
compares its flow with the decisions not yet written when it read the entry and takes the
newer entry, so an update is visible to a decision one cycle later.

Sequence and retire counters
----------------------------

The packet sequence counter (SEQ_NEXT) gives each packet that leaves path selection or
the pop its 24-bit number. The staging buffer is one FIFO, so packets retire in sequence
order, each when its last crossbar beat is committed, and the retire counter (SEQ_RETIRE)
follows them. A packet cut by a crossbar link reset is retired as well. The sequence number
wraps after 2^24 packets, about 32 ms at one packet every two cycles.

Scrubber
--------

The scrubber visits the 512 flow entries in turn in flow-bank slots that no header uses. It
reads an entry and, if the flow is no longer in flight, writes it back with busy 0 and
count 0, keeping the last path and the sequence number. If no free slot pair has come for
1,024 cycles it takes one header slot. A round therefore takes at most 512 x 1,024 cycles
(about 493 us), far less than the 2^23 packets (about 15.8 ms) after which an old sequence
number could look unretired. The scrubber changes no selection, because it clears busy only
on an entry that is already idle.

Register access to the tables
-----------------------------

A register access to a table moves through the lookup pipeline like a header, with the
same read and write cycles and the same compare. A route access uses an even cycle and
never waits. A flow-table access waits for a slot that no header uses in its bank, and
after 8 such slots have passed without one it takes a header slot. A waiting register
access takes a free slot before the scrubber does.

Staging buffer
--------------

The staging buffer holds 128 beats of 512 bits as 64 rows of 1024 bits. A packet starts on
a new row, so a packet with an odd number of link-width beats leaves the odd half of its
last row empty. The even beat waits in a 512-bit skid register, and both banks are written
together at a clk_div2 edge and read together between two clk_div2 edges. The output
register loads in the cycle after the read. The start, end, byte count and port of every
row are held in flops.

The read control takes rows in order. It commits a crossbar beat in the clk_core cycle
before a clk_div2 edge, only while the counter of the beat's port holds at least 1, and the
counter is decremented at that edge, so the next commit sees the new count. A packet whose
port has no credit holds back every packet behind it.

Table clear
-----------

After a core reset all six table SRAMs are cleared together, one row in every clk_core
cycle, for 256 cycles from the first cycle after the reset. ``link_ready`` stays low and no
register request is taken until the clear has ended. A cleared route row has no valid
entry, so packets to a destination that software has not loaded are dropped and counted in
DROP_NO_PATH. A cleared flow entry is idle.


Clocks
======

The block has one clock pin, clk_core, at 1.0625 GHz from the switch PLL. It makes clk_div2
(531.25 MHz) and clk_div4 (265.6 MHz) from clk_core with two clock gates, so all three
clocks share one root. A 2-bit counter, phase, counts clk_core cycles, also during reset.
The gate of clk_div2 is enabled by phase bit 0 and the gate of clk_div4 by phase 3, both
decoded from the registered counter.

A divided clock rises at a clk_core edge when the phase held before that edge enabled it.
clk_div2 therefore rises at every clk_core edge at which phase becomes 0 or 2, and clk_div4
at every edge at which it becomes 0. Each divided clock is high for the high half of the
clk_core cycle that follows its rising edge.

Let E be the clk_core edge at which the core reset ends, one cycle after the edge that
first samples ``rst_core_n`` high. At E the counter is loaded with 0 instead of counting.

==============  =================  ====================  ====================
clk_core edge   phase after edge   clk_div2 rises        clk_div4 rises
==============  =================  ====================  ====================
E               0 (forced)         if phase was 1 or 3   if phase was 3
E + 1           1                  no                    no
E + 2           2                  yes                   no
E + 3           3                  no                    no
E + 4           0                  yes                   yes
==============  =================  ====================  ====================

The pattern of E + 1 to E + 4 repeats from then on. The forced zero can lengthen a divided
cycle but never shorten one. The divided clocks are in phase with the neighbours' dividers
only if the switch releases ``rst_core_n`` at the right edge, which *Integration notes*
states in section Clocks and the phase rule.

Every tree is balanced to one arrival of at most 350 ps. Each gate sits at the end of a
shared clk_core trunk next to its own domain's registers (clk_div2 in the east channel,
clk_div4 in the south), so most of the clock path to a crossing register pair is common.
The staging SRAMs' clock pins hang on the register tree.

Scan mode
---------

With ``scan_mode`` high both gates pass clk_core, so every register runs on clk_core.
``scan_en`` selects shift. The 16 scan chains are stitched after placement and shift at
100 MHz. The SRAMs are not in the chains.


Resets
======

Each clock domain has its own synchronous reset. Inside the block the resets are active
high, and each comes from one register of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - reset
     - clock
     - asserted
   * - reset_core
     - clk_core
     - while ``rst_core_n`` is low, through two registers
   * - reset_div2
     - clk_div2
     - while the registered ``rst_div2_n`` is low, while reset_core is asserted, and for
       two clk_div2 cycles after it
   * - reset_div4
     - clk_div4
     - while the registered ``rst_div4_n`` is low, while reset_core is asserted, and for
       two clk_div4 cycles after it

The phase counter counts during reset, so the divided domains get the clock edges that
their synchronous resets need. The edges at which each domain leaves reset after a core
reset are given in *Ingress edge interface*, section Resets.

A core reset clears every register of the block but the phase counter, holds both divided domains in reset and
lowers ``xbar_reset_n``, so the crossbar's buffer for this edge is reset with it. Packets in
the block are lost, the counters read 0, and the tables are cleared once the reset ends.

A reset of the crossbar link (``rst_div2_n`` alone) clears the output register and the
credit counters and lowers ``xbar_reset_n``. The packet being sent is dropped at both ends,
its remaining rows are discarded, and it is counted in DROP_LINK_RESET and retired. Other
packets wait in the staging buffer, and sending restarts with the next whole packet once
credits return.

A reset of the register port (``rst_div4_n`` alone) drops the access in progress without an
acknowledge. A table write that has already passed to the core side completes. Traffic and
tables are not affected.

No port accepts a transfer while the logic behind it is in reset or the tables are being
cleared. *Ingress edge interface* gives the cycle-level outcome at each port.


Constraints
===========

Constraints are written per mode (``func`` and ``shift``) and arranged by clock and
interface. Every path among the three clocks is timed, with no false path, clock group or
multicycle path.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - func
     - shift
   * - clk_core period
     - 941.2 ps
     - 10 ns
   * - clk_div2 and clk_div4
     - 1,882.4 ps and 3,764.7 ps, generated on the gate outputs
     - pass clk_core
   * - case analysis
     - ``scan_mode`` 0, ``scan_en`` 0
     - ``scan_mode`` 1, ``scan_en`` 1
   * - setup uncertainty
     - 28.2 ps, 56.5 ps, 112.9 ps (3% of each period)
     - 300 ps
   * - hold uncertainty
     - 8 ps
     - 8 ps
   * - link ports and ``rst_core_n`` (clk_core)
     - 376 ps in and out
     - 3 ns in and out (30%)
   * - crossbar ports and ``rst_div2_n`` (clk_div2)
     - 1,035 ps out, 941 ps in
     - 3 ns in and out
   * - register ports and ``rst_div4_n`` (clk_div4)
     - 1,690 ps in and out
     - 3 ns in and out
   * - scan ports
     - 30% of the clk_core period
     - 3 ns in and out
   * - minimum external delay (hold)
     - 0
     - 0
   * - port driver and load
     - BUFx4_ASAP7_75t_L, 4 fF (10 fF on the crossbar ports)
     - same

A port budget counts from the mean clock arrival at the block's registers. Derates are 5%
early and late on cells and nets, and sign-off adds 10% on the SRAM instances, whose views
are typical only. Setup is met at SS (0.63 V, 100 C) and hold at SS and FF. Skew is at most
80 ps within each clock and between clk_core and each divided clock at the register pairs
of every crossing path. At most 32% of the cells are SLVT. Signals route on M1 to M7.

The SRAM views give a clock-to-output delay of 218 ps and a setup and hold of 50 ps at the
typical corner, and they are used at every corner. Budgets of paths that start or end at an
SRAM are therefore estimates. The largest of them is the 1024-bit crossing from the staging
SRAMs to the clk_div2 output register, which has one clk_core period. After 240 ps of
derated clock-to-output, 28.2 ps of uncertainty and up to 80 ps of skew, about 593 ps
remain for wire and the register's setup (estimate).


Floorplan
=========

The outline is recomputed from the first synthesis at the chosen ``LOOKUP_CONTEXTS``, at
56% starting utilization and an aspect ratio of 1.3, taller than wide. Utilization counts
standard cells and macros over the core area. Until the first synthesis the estimate for 8
contexts is 9,000 um2 of standard cells with scan flops, plus the macros below.

.. list-table::
   :header-rows: 1
   :widths: 24 24 14 10 14 14

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
     - orientation
   * - fakeram_256x64
     - 16.72 x 42.00
     - 702.2
     - 4
     - 2,809.0
     - R0 or MY
   * - fakeram7_256x32
     - 8.36 x 42.00
     - 351.1
     - 2
     - 702.2
     - R0 or MY
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 1,556.1
     - 4
     - 6,224.4
     - MY
   * - total
     -
     -
     - 10
     - 9,735.6
     -

The core then needs (9,000 + 9,735.6) / 0.56 = 33,456 um2. At 1.3:1 the width is
sqrt(33,456 / 1.3) = 160.4 um. Snapped to the 0.054 um site and the 0.27 um row, the core is
160.00 um wide (2,963 sites) by 208.98 um tall (774 rows), 33,437 um2 at 56.0%. The core is
set in from the die edge by 2.16 um on every side (8 rows, 40 sites) for the pins and the
wires that leave them, so the die is 164.32 um by 213.30 um. North is up.

Each macro has its pins on one long side, west when unrotated, and blocks M1 to M4. The
placement follows the data flow:

- The link pins and the ingress register take the west edge. The lookup window, the largest
  logic, sits in the west and centre, north of the table SRAMs.
- The six table SRAMs stand in two rows of three in the south-west. Each is unrotated or
  mirrored so that its pin edge faces the lookup and selection logic, with a 5 um
  pin-access channel in front of it. The group measures 2 x 16.72 + 8.36 + 3 x 5 = 56.8 um by 2 x 42 + 5 = 89 um, and at
  least 14 um of rows stay between it and the west core edge.
- Selection and the register port sit south-centre.
- The rewriter sits in the centre and feeds east.
- The four staging SRAMs form one column, 4 x 46.8 = 187.2 um tall, mirrored so that their
  pins face east into a 20 um channel that holds the clk_div2 output register and the
  crossbar pins. The column spans 106.75 um to 140.00 um from the west core edge and leaves
  about 10.9 um above and below it. Write data crosses the column above M4.

Channels narrower than 14 um carry wires only and are blocked for placement, because rows
that short get no well taps.

================  ==========  ===========  ================================================
edge              pins        layers       spacing
================  ==========  ===========  ================================================
west (link)       524         M4, M6       209 um / 524 = 0.40 um a pin
east (crossbar)   1,058       M4, M6       0.384 um on each layer (8 M4 or 6 M6 tracks)
south (register,  120         M5, M7       160 um / 120 = 1.33 um a pin
scan, clk_core)
================  ==========  ===========  ================================================

The east edge needs 1,058 positions in 209 um, about 0.2 um a pin or four M4 tracks, so its
pins alternate between M4 and M6. clk_core enters at the south-centre.


Power grid
==========

The standard-cell rows get M1 and M2 rails on every row boundary. M5 straps (vertical) and
M6 straps (horizontal) cover the core, and macro grids of M5 and M6 over the SRAMs connect
to the macros' M4 supply pins. M8 (horizontal) and M9 (vertical) straps are the block's
supply pins and connect to M6 through M7. M7 carries no straps, because signals route on M1
to M7. The strap pitches stand in the power-grid script.

Static IR drop is at most 3% of the supply on each rail, counted from the block's supply
pins. The analysis uses the activity of the workload run and these macro powers:

================  ===================  =====  ============
macro             power an instance    count  total
================  ===================  =====  ============
fakeram_256x64    1.5 mW               4      6.0 mW
fakeram7_256x32   1.0 mW               2      2.0 mW
fakeram7_64x256   2.5 mW               4      10.0 mW
================  ===================  =====  ============

The macro powers are estimates.


Model checking
==============

The flow-table pipeline and the message model are checked in Murphi by ``make model``.
