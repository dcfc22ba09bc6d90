=========================
Cisticola-FE ingress edge
=========================

The ingress edge takes packets from the link layer of one x16 port, looks up or pops
their source route, picks one of two paths, rewrites the header and hands each packet to
the switch crossbar at twice the width and half the rate. The switch carries 16 of these
edges. The block is built in ASAP7 at 1.0625 GHz with ten SRAM macros, and it is
implemented and signed off flat as the module ``ingress_edge``.

The number of lookup contexts, ``LOOKUP_CONTEXTS``, is 14. It is the parameter that moves
area most, and 14 is the value whose placed cell count comes nearest the planned 47,000
(47,940 placed cells without taps, run r06 of the runs table). The range of 6 to 16 is
accepted.

The RTL is frozen at commit bd28ff4. After the freeze an RTL change needs a reason from a
report, a review or a failing test. At the freeze, synthesis gives 41,650 cells (20,064
logic cells, 21,538 flops and 48 clock gates) with 8,368.7 um2 of cells and 9,735.6 um2
of SRAMs, which fixes the outline at 56% starting utilization (see `Floorplan`_).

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
     - ``phase_zero`` register, phase counter and settle flag, divider clock gates, reset
       combining, STATUS bits 2 and 3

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

Beyond the crossbar port the order of a flow is kept only while its packets share one
path. A flow counts as in flight until its last packet's last crossbar beat is committed
(see `Flow table`_), but that packet can still wait in the crossbar's buffer for its output
port. If the next packet of the flow then takes the other path by credit, the crossbar can
forward it first, so the flow is reordered at the crossbar outputs. Keeping order there
would need the block to follow the crossbar's buffers per flow, which it does not.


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

The testbench's workload run (+test=workload) sends back-to-back 2-beat packets of 65 to
122 bytes, endpoint and transit mixed, with credit always available, and then measures the
latency of each packet kind entering an empty pipeline. The mixed run (+test=mixed) sends a
mixed length distribution over the same routes. Of its packets 25% are 8 to 64 bytes long,
25% are 65 to 128, 22% are 129 to 256 and 15% are 257 to 512, and 13% take one of 14
lengths on the 64-byte and 128-byte beat boundaries. The mixed run also checks the last
three rows of the table above, each to within 2%.

The figures below were printed by both runs under the sign-off command's testbench check
at commit 56191bb, where ``LOOKUP_CONTEXTS`` was still 8. The window of each rate starts
once the pipeline is full.

.. list-table::
   :header-rows: 1
   :widths: 36 18 22 24

   * - figure
     - goal
     - measured
     - run
   * - ``ingress_beats_per_kcycle``
     - 1000 or more
     - 1000
     - +test=workload
   * - ``headers_per_kcycle``
     - 500 or more
     - 500
     - +test=workload
   * - ``max_latency_cycles``
     - 14 or less
     - 12 (keep 12, push 12, pop 12)
     - +test=workload
   * - link beats per 1000 cycles, mixed lengths
     -
     - 840
     - +test=mixed
   * - headers per 1000 cycles, mixed lengths
     -
     - 294
     - +test=mixed
   * - link beats per 1000 cycles that max(b, 2c) gives for the same packets
     -
     - 842
     - +test=mixed

Register traffic is excluded from the sustained figures. A flow-table access that has been
refused 7 slots of its bank blocks one header slot, and the scrubber of a bank blocks at
most one header slot in 1,024 cycles, which happens only while every slot of that bank
carries a header of the bank (see `Scrubber`_). Each blocked slot holds ``link_ready`` low
for two cycles in a full-rate stream.


Pipeline
========

A header enters the lookup pipeline (cycle 1 of the table below) only in a header slot,
which is a cycle in which phase is odd (see `Clocks`_). The route and flow SRAMs are
therefore read for headers in odd cycles and written in even cycles, and the staging SRAMs
are written at clk_div2 edges and read between them.

The table counts cycles from the clk_core cycle in which the header beat is at the link
port and is taken, cycle 0. Cycle n ends at edge n, and the work of a stage is registered
at the edge that ends its cycle. The latency of a packet is the number of clk_core cycles
from edge 0 to the clk_div2 edge that loads its first crossbar beat into the output
register, for a packet that enters an empty pipeline with its beats back to back and
credit available. The beat is then at the port in the cycle after that edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - cycle
   * - header beat at the link port, taken at the end of the cycle
     - 0
   * - ingress register, header offered to the parser, beat written into a window slot
     - 1
   * - header fields parsed, table addresses and flow bank claim registered, beat moved to
       the window's output register
     - 2
   * - route SRAMs (both paths of the bank) and flow SRAM read
     - 3
   * - SRAM data registered, first-hop ports extracted, flow entry merged with the bypass
     - 4
   * - credit compare, in-flight test and path chosen, sequence number taken, decision
       registered
     - 5
   * - flow-table write, decision at the window, rewriter takes the header beat
     - 6
   * - byte shift with residue, first output beat registered
     - 7
   * - first output beat held in the skid register
     - 8
   * - staging write of the first row, both banks, at a clk_div2 edge
     - 9
   * - staging read of the first row, beat committed against its port's credit
     - 10
   * - clk_div2 output register loads the first crossbar beat
     - 11
   * - first crossbar beat at the port
     - 12

The table holds for a packet that keeps its length, for a pop and for every push. A pop
takes the two bytes that it needs from the second link beat in the cycle in which the
rewriter takes its first beat, so it costs no extra cycle. The latency of these packets
is 11 cycles.

A header beat taken at an edge after which phase is even misses the next header slot. The
ingress port holds it for one cycle, so its latency is 12 cycles. The ingress port holds up
to two headers that wait for a slot, and it lowers ``link_ready`` so that no third one
arrives. Back-to-back 1-beat packets and blocked header slots fill this queue. The bound is
therefore 12 cycles for every packet kind, within the 14 of the requirements. The workload
run measured 12 for each kind (see `Throughput`_).


Lookup window
=============

The lookup window holds the beats of a packet until its decision is known. It has
``LOOKUP_CONTEXTS`` contexts and 2 x ``LOOKUP_CONTEXTS`` beat slots in flops, 28 slots at
14 contexts. A slot is 521 bits wide and holds 512 data bits, start, end and the 7-bit byte
count. It stores no context index, because beats leave in arrival order and the window
counts contexts in step with them. Each slot loads through its own clock gate rather than a
recirculating multiplexer. A context table holds the 59-bit decision of each context.

A context is allocated when a header beat is taken and freed when the packet's last beat
leaves the window. Beats leave in arrival order, and a packet's beats wait until its
decision is in the context table. A dropped packet's beats are discarded in the window.
``link_ready`` is low while no context or no beat slot is free.

Below 6 contexts the header rate falls for back-to-back 2-beat packets. The window's own
unit testbench, with decisions arriving 5 cycles after the header as in the table of
`Pipeline`_, measured these rates:

==================  =====================  =======================
contexts            beats per 1000 cycles  headers per 1000 cycles
==================  =====================  =======================
5                   833                    416
4                   666                    333
==================  =====================  =======================

Both rates match a context that stays busy for 12 cycles from the header's arrival to its
reuse, so 6 contexts are the least that keep up with one header every two cycles. These are
figures of the window's unit testbench, which is not part of the repository. The top-level
testbench figures in `Throughput`_ were made at 8 contexts.

The area grows about linearly with the context count. Run r06 took every value from 6 to
16 through global placement on the RTL of commit 62b2492 and counted the placed cells
without taps:

=========  ============  =========  ============
contexts   placed cells  contexts   placed cells
=========  ============  =========  ============
6          32,712        12         43,668
7          34,595        13         45,433
8          36,986        14         47,940
9          38,107        15         49,436
10         40,135        16         51,699
11         41,999
=========  ============  =========  ============

Each added context costs about 2,000 placed cells and 1,106 flops, most of them in the two
521-bit slots and their read multiplexer. Run r06 then repeated 14 contexts on the RTL of
commit bd28ff4 and placed 48,100 cells without taps.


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
never wait. A register write of a route row is stored as a whole row in one cycle, so a
lookup sees either the old row or the new row.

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
- entry 0 of its last path, in the route row that the same header read, is valid,
- (sequence - retire_next) mod 2^24 is below 2^23, where retire_next is the sequence
  number of the next packet to retire.

A flow whose sequence number equals retire_next therefore counts as in flight, because
that packet is the oldest one not yet retired. The test uses retire_next as it stands in
the decision cycle (cycle 5 of `Pipeline`_). A retirement that advances retire_next at the
end of that cycle is seen by later decisions only, so the flow keeps its path one packet
longer.

On a selection the entry is written with busy 1, the chosen path, the packet's sequence
number and a count of min(count + 1, 63) if the flow was in flight, or 1 if it was not. A
flow whose last path has lost its valid first hop is treated as idle, so a route change can
reorder that flow once.

The count tells how many packets were selected since the flow was last idle. It is not
the number of packets still in flight and is never decremented. Decrementing it per
retired packet would need a second read and write of the entry for every packet, and a
flow's bank has two slots in two cycles, both taken by a header at full rate.

An entry that is not in flight by the busy and sequence terms is idle. The scrubber writes
an idle entry back as busy 0 and count 0 and keeps its last path and sequence number, and a
register read shows an idle entry in the same form even before the scrubber has visited
it. A register read has no destination, so it cannot apply the route term, and a flow whose
last path has lost its first hop still reads busy until its packets have retired.

Flow bank slots and the bypass
------------------------------

Each header slot gives each flow bank to at most one operation: a header, a register
access or the scrubber. The operation reads the entry in cycle 3, decides in cycle 5 and
writes in cycle 6. An endpoint header claims its bank when it is parsed, at the end of
cycle 2, and keeps both the read and the write slot even if it is later dropped for lack
of a valid path. A malformed header, a transit header and a header of the other bank
leave the bank free. In a free slot a waiting register access goes first, and the
scrubber of the bank takes the slot otherwise.

Each bank has one decision register. It holds the entry that the operation of the
previous slot of that bank writes in cycle 6, and it is valid only when that operation
writes (a selection, a register write or a scrubber clear). The operation of the next slot
takes the register's entry instead of the SRAM data when its row matches. One register is
enough, because the operation two slots earlier wrote in this operation's cycle 2, before
its read. Headers, register reads and scrubber visits use this bypass, so an update is visible
to a decision one cycle later.

Sequence and retire counters
----------------------------

The packet sequence counter (SEQ_NEXT) gives each packet that leaves path selection or
the pop its 24-bit number in cycle 5. The staging buffer is one FIFO, so packets retire in
sequence order, each when its last crossbar beat is committed, and the retire counter
(SEQ_RETIRE) follows them. A packet cut by a crossbar link reset is retired once, at the
cut. The sequence number wraps after 2^24 packets, about 32 ms at one packet every two
cycles.

Scrubber
--------

Each flow bank has its own scrubber, which visits the 256 entries of the bank in turn, one
in every slot of the bank that no header and no register access uses. It reads the entry
with the bypass and, if the entry is busy but its sequence number has retired, writes it
back with busy 0 and count 0, keeping the last path and the sequence number. It checks no
route, because a visit carries no destination. A visit that finds nothing to clear does not
write. The scrubbers stop during the table clear.

If a bank's scrubber has had no slot for 509 slots, it blocks one header slot
(``header_block``), so it visits an entry at least once in 512 slots, or 1,024 cycles. A
header uses only one bank, so the scrubbers can fall behind only on traffic in which every
header is an endpoint header of one bank, and then they take at most one header slot in
1,024 cycles.

A busy entry whose packets have all retired stays busy until the scrubber of its bank
visits it, which takes at most 256 x 1,024 = 262,144 cycles (about 247 us). In that time at
most 131,072 packets take sequence numbers, and fewer than 100 more are in the block, far
fewer than the 2^23 retirements (about 15.8 ms) after which the old number would look
unretired again. The scrubber changes no selection, because it clears busy only on an
entry that is already idle.

Register access to the tables
-----------------------------

A register access to a table moves through the lookup pipeline like a header, with the
same read and write cycles and the same compare. A route access uses an even cycle and
never waits. A flow-table access waits for a slot of its bank that no header uses. Once it
has been refused 7 slots, egress selection raises ``header_block`` for one even cycle, and
the ingress port leaves the next header slot empty. The slot that this frees reaches the
flow table two slots later, so the access enters by its 9th slot at the latest. If the
scrubber of the bank is overdue at the same time, the access takes the freed slot and the
scrubber blocks a later one.

A register write of a flow entry is ordered with the headers of that flow by its slot, and
the later one wins. A write to a flow that has packets in flight can make it look idle or
busy when it is not, so its next packet can change path once or keep a path that has less
credit. Write a flow entry only while its flow sends nothing, or accept one reordering.

Staging buffer
--------------

The staging buffer holds 128 beats of 512 bits as 64 rows of 1024 bits. A packet starts on
a new row, so a packet with an odd number of link-width beats leaves the odd half of its
last row empty. The even beat waits in a 512-bit skid register, and both banks are written
together at a clk_div2 edge and read together between two clk_div2 edges. The output
register loads in the cycle after the read. The start, end, byte count and port of every
row are held in flops. The data half of the output register loads the SRAM outputs at
every clk_div2 edge and has no reset, so ``xbar_data`` carries no meaning while
``xbar_valid`` is low.

The read control takes rows in order. It commits a crossbar beat in the clk_core cycle
before a clk_div2 edge, only while the counter of the beat's port holds at least 1, and the
counter is decremented at that edge, so the next commit sees the new count. A packet whose
port has no credit holds back every packet behind it.

``xbar_credit`` is captured at the boundary by a clk_div2 register. A credit returned in
clk_div2 cycle n is therefore counted at edge n + 1 and pays for a beat that is at the port
in cycle n + 3. With a crossbar that returns each credit in the cycle after the one in
which the beat is at its port, the credit loop of one port is 4 clk_div2 cycles, so full
rate on one port needs a buffer depth of at least 4 credits.

Table clear
-----------

After a core reset all six table SRAMs are cleared together, one row in every clk_core
cycle, for 256 cycles from the edge at which the core reset ends. ``link_ready`` stays low
and no register request is taken until the clear has ended. A cleared route row has no
valid entry, so packets to a destination that software has not loaded are dropped and
counted in DROP_NO_PATH. A cleared flow entry is idle.


Clocks
======

The block has one clock pin, clk_core, at 1.0625 GHz from the switch PLL. It makes clk_div2
(531.25 MHz) and clk_div4 (265.6 MHz) from clk_core with two clock gates, so all three
clocks share one root. A 2-bit counter, phase, counts clk_core cycles, also during reset.
The gate of clk_div2 is enabled by phase bit 0 and the gate of clk_div4 by phase 3, both
decoded from registers and both held off by a settle flag (see `Phase strobe`_).

A divided clock rises at a clk_core edge when the enable held before that edge is high.
clk_div2 therefore rises at every clk_core edge at which phase becomes 0 or 2, and clk_div4
at every edge at which it becomes 0. Each divided clock is high for the high half of the
clk_core cycle that follows its rising edge.

The crossbar and the fabric manager's ring run on dividers of the same root. The switch's
root divider has its own phase R, which counts 0 to 3, and the neighbours' clk_div2 rises
at the edges that begin R = 0 and R = 2, and their clk_div4 at the edges that begin R = 0.
The block is in step with them when phase equals R in every clk_core cycle. Its divided
clocks then rise at the same edges as the neighbours'.

``xbar_phase`` is loaded from phase bit 1 at every clk_div2 edge, so it is 1 in the
clk_div2 cycles that begin with a clk_div4 edge (R = 0 and 1) and shows the crossbar the
block's phase itself. ``reg_phase`` toggles at every clk_div4 edge, because the root has no
phase of eight cycles that it could follow.

Phase strobe
------------

The switch drives ``phase_zero`` high in every clk_core cycle in which R is 0 and low in the
other three. The pin is budgeted like the link inputs (0 to 376 ps after the clk_core edge
that begins the cycle), so it is captured by a boundary register, the strobe register, at
every clk_core edge. The strobe register is therefore 1 in the cycles in which R is 1.

The counter is updated at every clk_core edge from the values held in the cycle before it:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - reset_core
     - strobe register
     - phase after the edge
   * - asserted
     - 1
     - 2
   * - asserted
     - 0
     - phase + 1, modulo 4
   * - not asserted
     - either
     - phase + 1, modulo 4

The loaded value is 2 because the strobe is two edges old when the load takes effect. The
pin is high in the cycle in which R is 0, the strobe register holds it in the next cycle
(R = 1), and the counter is loaded at the edge that ends that cycle, which begins R = 2. A
counter that is already in step holds 1 whenever the strobe register holds 1, so the load
changes nothing.

A correction is a load at an edge before which phase was not 1. A load of 2 after a phase
of 3 or 0 would bring the next rise of clk_div4 only 2 or 3 clk_core cycles after its last
one. To avoid this, a correction sets the settle flag, which holds
both gate enables low. The flag is cleared at the next edge before which phase is 3 and no
correction is made, and it holds its value otherwise. The rise that the phase-3 cycle after
a correction would give is therefore skipped. clk_div2 next rises at the fourth edge after
the correcting edge and clk_div4 at the sixth, so a divided cycle is never shorter than its
period, in reset or out of it. A correction can lengthen one cycle of each divided clock.

The counter follows the strobe only while reset_core is asserted, up to and including the
edge E at which the core reset ends (reset_core falls), one cycle after the edge that
first samples ``rst_core_n`` high. If A is the edge at which reset_core is asserted, loads
happen at edges A + 1 to E from strobes captured at A to E - 1. The counter leaves reset in
step at every release offset, provided one strobe was captured in that span. From E + 1 the counter runs free, and
the strobe is only compared with it. A disagreement sets STATUS bit 3 and never loads the
counter or the settle flag, so no divided clock moves once the core is out of reset. The
settle flag set by a correction at E is cleared at E + 2, before either divided domain
leaves reset.

Two STATUS bits show the strobe to software (see *Ingress edge interface*, section
Register map). Both are clk_core registers read by the access engine with the rest of
STATUS, so they reach ``reg_rdata`` through the same clk_core to clk_div4 path as every
other read, without a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - bit
     - update at each clk_core edge, from the values held before it
   * - 2
     - While reset_core is asserted, set if the strobe register is 1, else cleared if
       phase is 1, else held. Held while reset_core is not asserted. It therefore reads 1
       when the strobe due in the last root period before E was captured.
   * - 3
     - While reset_core is asserted, cleared. Otherwise set if the strobe register differs
       from (phase = 1), else held. It therefore reads 1 once a strobe was missing, extra
       or out of place after E.

A strobe register value captured at edge j is compared in the cycle that begins at j, and
a disagreement sets bit 3 at edge j + 1, two edges after the start of the pin cycle.

Missing, late and extra strobes
-------------------------------

If no strobe is captured during a core reset, the counter runs free through the reset and
the release, and the divided clocks keep their period. A block that was in step before the
reset stays in step. After power-up it leaves reset at an arbitrary phase, bit 2 reads 0
and bit 3 is set within four edges of E, because phase reaches 1 without a strobe. A strobe
that is first captured at E or later is too late to move the counter and sets bit 3 unless it
happens to agree, and bit 2 reads 0 either way. Only a core reset with the strobe running
puts the counter back in step.

A core reset shorter than one root period can end before a strobe is captured. Bit 2 then
keeps the value that it had before the reset.

A strobe that is high in consecutive cycles during reset loads 2 at every edge and keeps
the settle flag set, so both divided clocks stop until the strobe falls or the core reset
ends, and they restart within four edges. They never run fast. Their domains then enter
reset at their first edge, because the core reset holds them (see `Resets`_).

Phase in a four-state simulation
--------------------------------

The counter, the strobe register and the settle flag have no reset, because they must run
during reset. In a four-state simulation they are unknown from power-up until the first
strobe is captured during the core reset, and the divided clocks are unknown until the
settle flag clears two edges later. A testbench must therefore drive ``phase_zero`` from a
root divider throughout the core reset.

Clock trees
-----------

Every tree is balanced to one arrival of at most 350 ps. Each gate sits at the end of a
shared clk_core trunk next to its own domain's registers (clk_div2 in the east channel,
clk_div4 in the south), so most of the clock path to a crossing register pair is common.
The staging SRAMs' clock pins hang on the register tree.

Scan mode
---------

With ``scan_mode`` high both gates pass clk_core, whatever phase and the settle flag hold,
so every register runs on clk_core. ``scan_en`` selects shift. The 16 scan chains are
stitched after placement and shift at 100 MHz. The SRAMs are not in the chains.

The counter, the strobe register, the settle flag and STATUS bits 2 and 3 are in the chains,
so shift leaves them at arbitrary values. When ``scan_mode`` falls, the divided clocks
start at that arbitrary phase, and they never run fast because the counter and the flag
follow the rules above. Apply a core reset with ``phase_zero`` running before functional
use. Until then the phase is not in step and bits 2 and 3 carry no meaning.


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

The phase counter keeps counting during reset, and follows the strobe there, so the
divided domains get the clock edges that their synchronous resets need. The hold after a
core reset is counted in clk_core cycles from E. The clk_div2 domain leaves reset at the
first clk_div2 edge after E + 4, and the clk_div4 domain at the first clk_div4 edge after
E + 8. Because the phase after E equals the root's, these edges depend on the release
offset. No divided cycle is ever shortened, in reset either, so every register of a
divided domain takes its reset value at a clean edge before the domain leaves reset. *Ingress edge interface*, section Resets, gives the
edges for each offset.

A core reset returns every control register of the block but the phase counter, the
strobe register, the settle flag and STATUS bit 2 to its initial state, holds both divided
domains in reset and lowers ``xbar_reset_n``, so the crossbar's buffer for this edge is
reset with it. Data registers, such as the window slots and the data half of the crossbar
output register, are not reset. Packets in the block are lost, the counters read 0, STATUS
bit 3 reads 0, and the tables are cleared once the reset ends. ``link_ready`` is cleared
from the first of the two reset registers, so it falls at the edge at which reset_core is
asserted, the edge after the one that first samples ``rst_core_n`` low, and no beat is taken
once reset_core is asserted.

A reset of the crossbar link (``rst_div2_n`` alone) clears the output register, the
``xbar_credit`` boundary register and the credit counters and lowers ``xbar_reset_n``.
Credits that the crossbar returned before then are dropped. The packet being sent, which
has a committed beat but not its last one, is dropped at both ends, its remaining rows are
discarded, and it is counted in DROP_LINK_RESET and retired once. Whole packets that have
left the block but still wait in the crossbar's buffer are lost with that buffer and are
not counted. Other packets wait in the staging buffer, and sending restarts with the next
whole packet once credits return.

A reset of the register port (``rst_div4_n`` alone) drops the access in progress without an
acknowledge. A table write that has already passed to the core side completes. Traffic and
tables are not affected.

A reset of either divided domain alone leaves the phase counter, the settle flag and both
divided clocks untouched, because they belong to the clk_core domain. The divided clocks
stay in step and never pause, and ``xbar_phase`` returns to its fixed relation with the
root when ``xbar_reset_n`` rises. ``reg_phase`` restarts from 0, so its parity after a
clk_div4 reset follows that reset's release and not the root.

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
   * - link ports, ``rst_core_n`` and ``phase_zero`` (clk_core)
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

The floorplan script computes the outline from the synthesized netlist at 56% starting
utilization and an aspect ratio of 1.3, taller than wide. Utilization counts standard
cells, with every flop taken as its scan flop, and macros over the core area. The taps
take about 0.36% of the core at a tap distance of 25 um, so the script divides by 55.64%.
The width is then snapped to 0.432 um, the grid on which the macros stand, and the height
to 2.16 um.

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
     - MY
   * - fakeram7_256x32
     - 8.36 x 42.00
     - 351.1
     - 2
     - 702.2
     - MY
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

At 14 contexts (run r06) the netlist holds 9,938.8 um2 of standard cells with scan flops.
The core then needs (9,938.8 + 9,735.6) / 0.5564 = 35,360 um2. At 1.3:1 the width is
sqrt(35,360 / 1.3) = 164.9 um, which snaps to 165.02 um (3,056 sites), and the height is
1.3 x 165.02 = 214.5 um, which snaps to 213.84 um (792 rows). The core is 35,288.7 um2 at
1.296:1, and cells and macros fill 55.8% of it, 56.1% with the taps. It is set in from the
die edge by 2.16 um on every side for the pins and the wires that leave them, so the die is
169.34 um by 218.16 um. After global placement, with port buffers and repairs, run r06
reached 58% utilization.

======================  ====================  ==================  ==================
figure                  plan's estimate, 8    r02, 8 contexts     r06, 14 contexts
======================  ====================  ==================  ==================
cells with scan flops   9,000 um2             7,083.7 um2         9,938.8 um2
core                    160.00 x 208.98 um    152.50 x 198.72 um  165.02 x 213.84 um
======================  ====================  ==================  ==================

The first synthesis (run r01, 8 contexts) gave 31,908 cells, 5,997.4 um2 with plain flops.

Each macro has its pins on one long side, west when unrotated, and blocks M1 to M4. Every
macro is mirrored (MY), so that its pins face east. The placement follows the data flow:

- The six table SRAMs stand in two rows in the south-west corner of the core, one flow
  bank a row: the route SRAMs of path 0 and path 1 of the bank, then the flow SRAM of the
  bank. Their pins face east, towards the lookup and selection logic, across pin-access
  channels of 4.88 um (5 um on the 0.432 um grid). The rows are 43.2 um apart, so the array
  measures 51.56 um by 85.20 um. The whole array, channels included, is blocked for
  placement, because rows shorter than 14 um get no taps.
- The link pins take the west edge above the table array. The ingress register and the
  lookup window, the largest logic, sit in the west and centre.
- Selection and the register port sit south-centre, and the rewriter sits in the centre
  and feeds east.
- The four staging SRAMs form one column, 4 x 46.8 = 187.2 um tall, centred on the core
  height with 12.96 um below it and 13.68 um above. Their pins face east into a 19.89 um
  channel that holds the clk_div2 output register and the crossbar pins. Write data crosses
  the column above M4.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - edge
     - pins
     - layer
     - span
   * - west (link, ``rst_core_n``)
     - 524
     - M4
     - from 4 um above the table array to 2 um below the top
   * - east (crossbar, ``rst_div2_n``)
     - 1,058
     - M4
     - the whole edge
   * - south (register, scan, clk_core, ``phase_zero``)
     - 121
     - M5
     - from the table array to the east channel, clk_core at the centre with
       ``phase_zero`` on the next free site beside it

The east edge holds 1,058 pins in 218.16 um, about 0.21 um or four M4 tracks a pin.
Signals route on M2 to M7, which is within the target of M1 to M7, and M1 carries the
rails and the cell pins.


Power grid
==========

The standard-cell rows get M1 and M2 rails on every row boundary. M5 straps (vertical) and
M6 straps (horizontal) cover the core at a pitch of 5.4 um, and a grid of M5 straps over
each SRAM connects its M4 supply pins to the M6 straps. M8 (horizontal) and M9 (vertical)
straps at a pitch of 21.6 um are the block's supply pins. Because M6 and M8 both run east
to west, sparse M7 straps at the same pitch of 21.6 um join them, and they take a small
share of the M7 signal tracks. The strap widths stand in the power-grid script.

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

The flow-table pipeline and the messages between selection, the staging buffer, the
crossbar port and the crossbar are model-checked in Murphi. ``make model`` runs both models
through ``murphi/run.sh``, which generates each verifier with rumur, compiles it with
``-O2 -mcx16`` and runs it on 4 threads. The script fails on a rumur or compiler error, on
any error the model finds, on a cover that is never hit and on a run past 300 s. Every
check was seen to fail once on a mutant of the model (see `Counterexamples and tests`_).

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 10 16

   * - model
     - size
     - states
     - time
     - result
   * - flow_pipeline
     - one bank, two flows, register wait limit 2 slots, scrubber limit 3 slots, 4-bit
       sequence
     - 2,096,173
     - 26 s
     - no error, all 5 covers hit
   * - flow_pipeline, ``--full``
     - register wait limit 8 slots, scrubber limit 9 slots, 6-bit sequence
     - 18,077,984
     - 247 s
     - no error, all 5 covers hit
   * - messages
     - 3 packets of 1 or 2 beats, 2 flows, 2 paths, 2 ports of 2 credits, 3 staging rows,
       crossbar link reset
     - 562,318
     - 14 s
     - no error, traffic can drain from every state

The figures come from ``murphi/run.sh --full`` on the build machine. The run at the
register port's own wait limit of 8 slots takes about four minutes, close to the limit of
five, so it runs only with ``--full``.

Flow-table pipeline
-------------------

The model fires one rule per clk_core cycle, in odd and even cycles as in `Pipeline`_. It
holds one flow bank with two flows, each with one destination of two paths. In every
header slot the environment offers nothing, a header of either flow, or another packet (a
header of the other bank or a transit packet), which takes a sequence number and leaves
the bank free. A register read, a write of 0 or a write of a busy value to flow 0, and the
scrubber use free slots exactly as a header does. Packets retire in order, the route valid
bits of flow 0 change in even cycles, and the credit compare is a free choice at every
decision, which covers every credit value.

It checks the following in every state:

- every decision (header, register read, scrubber) sees the entry as all earlier slots left
  it, and in odd cycles the flow SRAM holds the same,
- the in-flight test of a header equals the truth (the flow has packets not retired and the
  path of the newest one is valid in this header's route read),
- a flow with packets in flight never changes path unless its last path's first hop is
  invalid in this header's route read,
- the count after a selection equals the selections since the flow was last idle,
- an idle flow never looks busy, the property of review case R5,
- a register read returns the entry in slot order, and every register access is answered
  within the wait limit plus 2 slots,
- the model never deadlocks.

Its five covers reach an entry still busy 5 retirements after its flow's last packet
retired, an idle write one slot ahead of a header of its flow, a register write one slot
behind a header on its entry, a path change after the first hop became invalid, and a
register access that waits the longest possible time.

Messages
--------

The message model has no cycle timing. Selection sends a descriptor, the staging buffer
takes it while it has rows, the read control commits the head row only with a credit, the
output register presents the beat to the crossbar's buffer of its port (2 beats deep), the
crossbar drains beats and returns credits, and a retire message goes back to selection
when a packet's last beat is committed. A crossbar link reset reaches both ends at once.

A message that a state does not expect is an error: a beat to a full crossbar buffer, a
credit to a full counter, a retire with nothing outstanding or not for the oldest packet, a
packet that starts inside another on one port, a beat out of order or on a port other than
its path's. The model also checks that every beat of a live packet is in exactly one place,
that credits are conserved (counter, beats in the output register and the crossbar buffer,
and credits on the way add up to the depth), that the packets of a flow in flight share one
path, that a flow's packets leave the block in selection order, that the model never
deadlocks and that traffic can drain from every state.

What the models leave out
-------------------------

The flow-table model holds one bank, and the other bank appears only as free slots that
take sequence numbers. It has two flows with one destination each, route changes and
register accesses on flow 0 only, write values of 0 and one busy value, no credit counters,
at most 2 packets in flight, a count that saturates at 2, and a sequence of 4 bits (6 with
``--full``) held relative to the retire counter. Register accesses come at least 2 slots
apart, at most one packet retires in a slot, and the SRAM's output change on writes is
abstracted as data taken at the read. It has no core reset, no table clear, no malformed
packets and no holding register for route writes, which it models as free changes of the
valid bits in even cycles.

The message model has no clk_div2 phase, so it does not model the counter timing of review
case R6, and a commit needs an empty output register. The lookup window and the rewriter
are one descriptor channel. It has no route changes, no drops other than the link reset, no
core reset, 3 packets live at once, 2 credits a port and 3 staging rows.

Decisions taken for the models
------------------------------

The models needed these decisions, which the RTL follows and this specification states in
the sections named:

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - decision
     - rule
     - section
   * - bypass
     - One decision register per bank holds the previous slot's writing decision, and the
       next slot takes it on a row match. The model compares in cycle 5, and the RTL merges
       the register into the cycle-4 data register, with the same result.
     - `Flow bank slots and the bypass`_
   * - slot claim
     - An endpoint header claims its bank's read and write slots at cycle 2, also when it
       is dropped later for lack of a path.
     - `Flow bank slots and the bypass`_
   * - register access before the scrubber
     - A waiting register access takes a free slot before the scrubber. With the scrubber
       first while it is overdue, the register wait passed its limit.
     - `Register access to the tables`_
   * - scrubber clear
     - The scrubber clears busy and count only on a busy entry whose sequence number has
       retired, with no route check. The model writes the whole entry to 0, and the RTL
       keeps the last path and sequence number. Both are idle, because no decision uses the
       path or sequence number of an entry whose busy bit is 0.
     - `Scrubber`_
   * - oldest packet
     - A sequence number equal to retire_next counts as in flight, and the test uses
       retire_next as it stands in cycle 5.
     - `Flow table`_
   * - reads of an idle flow
     - A register read returns the entry in slot order, but an entry that is not busy or
       whose sequence number has retired reads as idle. The model reads it as 0, and the
       RTL keeps the last path and sequence number, as the scrubber does.
     - `Flow table`_
   * - count
     - The count is never decremented, and the scrubber writes it 0.
     - `Flow table`_
   * - register writes
     - A write is ordered with headers by its slot. A write to a flow in flight can change
       its path once.
     - `Register access to the tables`_
   * - route changes
     - The in-flight test uses the route row that the same header read.
     - `Flow table`_

The margin of the sequence compare was measured at the models' size. With a scrubber limit
of 3 slots a busy entry was at most 6 retirements old when the scrubber cleared it, inside
the window of 8 of a 4-bit sequence. At full size the bound of `Scrubber`_ applies.

Findings of the message model
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - id
     - finding
   * - M1
     - Order beyond the block is not kept across a path change. A flow is idle once its
       last beat is committed, although the packet can still wait in the crossbar's
       buffer, so the next packet can take the other port and leave the crossbar first. An
       assertion at the crossbar's output found the trace in a variant of the model, which
       is not kept. The specification states the rule in `Order and sequence numbers`_.
   * - M2
     - Credits on their way at a link reset must be dropped. After a reset, a release and a
       second reset before the returned credits were counted, keeping them let the counter
       exceed the buffer depth. The boundary register of ``xbar_credit`` and the counters
       are cleared by the clk_div2 reset and take no credit while it lasts.
   * - M3
     - The cut packet is retired exactly once. The packet being sent is the one with a
       committed beat whose last beat has not been committed. A packet whose last beat
       was committed before the reset retired then and is not retired again.
   * - M4
     - A link reset loses packets that no counter shows. The crossbar empties its buffer
       for this edge, so whole packets that the block committed and retired before the
       reset are lost with it. DROP_LINK_RESET counts only the cut packet.
   * - M5
     - A commit without credit breaks credit conservation at once, and a crossbar port that
       never drains stops the edge until a link reset, after which traffic drains.
   * - M6
     - Order at the crossbar port does not depend on the path rule, which only the check
       that a flow's packets in flight share one path catches.

Counterexamples and tests
-------------------------

Each counterexample that a model gave on a mutant is a case of the testbench, named by its
``+test=`` run, or it is listed here as not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - mutant and counterexample
     - check that failed
     - testbench
   * - header decision without the bypass: the second of two back-to-back headers of a
       flow reads the entry before the first one's write and takes the other path
     - in-flight test equals the truth
     - +test=flows reads the count of flow 60 after 40 back-to-back selections and of
       flows 70 and 71 after bursts of 70 and 5, which a decision without the bypass gets
       wrong. The credit swing between two decisions of the trace is not aimed at.
   * - scrubber without the bypass: it clears a flow whose second packet is in flight
     - scrubber takes a retired flow as busy
     - Not covered yet. The scrubber's pointer is not visible at the ports, and no run
       repeats the pattern of two headers and a free slot for a whole scrubber round.
   * - register read without the bypass: a read one slot behind the header of an idle
       flow returns the old entry
     - register read in slot order
     - +test=flows sends bursts of six back-to-back headers on one bank and reads flow F
       one slot behind each of its headers. The read must return busy 1, path 0, the exact
       count and the last sequence number. A read without the bypass fails it.
   * - register write outside the pipeline: a write beside a header of the flow is lost
       or undone
     - flow table holds every decision in slot order
     - +test=registers writes flow 100 while its headers pass, and checks that the flow
       moves to the written path and that the count continues from the written value.
   * - 3-bit sequence: a retired flow's stale busy entry falls inside the window and looks
       busy
     - an idle flow never looks busy
     - Not covered yet. At full size this needs 2^23 packets without a scrubber visit,
       beyond any testbench run.
   * - scrubber first while overdue: a register access waits past its limit
     - register wait within its range
     - +test=registers sends one flow at full rate and reads and writes entries of its
       bank. Every access is acknowledged within the bound, at most 6 clk_div4 cycles
       (``reg_ack_max_div4_cycles``). +test=scrubber times eight flow reads from 40 cycles
       before to the cycle of a predicted overdue block and holds each to its bound and
       each window to two blocked slots, which a scrubber taking the slot first fails.
   * - in-flight test without the first-hop term
     - in-flight test equals the truth
     - +test=registers invalidates the path that a flow in flight uses and checks that no
       packet taken 20 cycles after the write uses it.
   * - count not incremented
     - count after a selection
     - +test=flows reads the counts of flows 60, 70 and 71, saturation at 63 included.
   * - register read never answered
     - access answered in time
     - Every run times out a register access that gets no acknowledge.
   * - commit without credit (M5)
     - credits conserved
     - Every run, because the crossbar model fails on a beat without credit, and
       +test=credits holds ports at 1 and 2 credits with long packets.
   * - credits kept across a link reset (M2)
     - credits conserved
     - +test=link_reset pulses ``rst_div2_n`` a second time 0 to 5 clk_div2 cycles after
       ``xbar_reset_n`` rose, while some of a port's 6 credits are on their way, and checks
       that the port then takes exactly 6 beats.
   * - cut packet not retired, or retired at its first beat (M3)
     - retire in selection order
     - +test=link_reset cuts two packets and checks that DROP_LINK_RESET reads 2 and that
       SEQ_RETIRE equals SEQ_NEXT afterwards. A reset just after a packet's last beat is
       committed is not aimed at.
   * - path always by credit (M6)
     - packets in flight share one path
     - +test=flows checks that a flow in flight keeps its path while that port runs out
       of credit.

The two findings that changed the specification, M1 and M4, have no testbench case,
because the loss and the reordering happen in the crossbar. +test=link_reset shows only
that DROP_LINK_RESET counts the cut packets and nothing else.
