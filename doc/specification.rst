=========================
Cisticola-FE ingress edge
=========================

The ingress edge takes packets from the link layer of one x16 port, looks up or pops
their source route, picks one of two paths, rewrites the header and hands each packet to
the switch crossbar at twice the width and half the rate. The switch carries 16 of these
edges. The block is built in ASAP7 with ten SRAM macros, and it is implemented and signed
off flat as the module ``ingress_edge``. One layout serves two speed grades, 1.0625 GHz and
1.25 GHz (640 Gb/s a port), which differ only in their constraints (see `Speed grades`_).

The number of lookup contexts, ``LOOKUP_CONTEXTS``, is 10. It is the parameter that moves
area most. The base layers also carry spare cells for late changes in metal alone (see
`Spare cells`_). Release 1.7 requires the starting utilization in the frozen outline to stay
at or below 56.5%, half a point above the specification's target of 56%, and the floorplan
check holds that ceiling at the start stage. With the spares, 10 contexts start the block at
55.32%, 0.68 points below the target (run r79, see `Choice of the context count`_). At 11
contexts, the value of releases 1.1 to 1.6, the block would start at 56.70%, over the
ceiling. The range of 6 to 16 is accepted.

The RTL is frozen at commit bd28ff4. After the freeze an RTL change needs a reason from a
report, a review or a failing test. At the freeze, synthesis gives 41,650 cells (20,064
logic cells, 21,538 flops and 48 clock gates) with 8,368.7 um2 of cells and 9,735.6 um2
of SRAMs. With every flop counted as its scan flop, that fixed the outline at 56% starting
utilization (see `Floorplan`_). The outline has stayed fixed since. The context count
brought the later RTL back to it, 11 from release 1.1 on, and 10 from release 1.7 on to make
room for the spare cells.

Its ports, register map and the outcome of requests that meet on one resource are given
in *Ingress edge interface*.


Data flow
=========

A packet enters at the west edge as 512-bit beats, one per clk_core cycle. The header
beat is parsed, the route and flow tables are read, and a path is chosen. The header
rewriter then moves the whole packet by the size of the header change. The staging
buffer stores the beats in two banks, one after the other across packet boundaries, and
sends each packet as 1024-bit crossbar beats at the east edge on clk_div2. The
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
     - beat register, ``link_ready``, header slot pacing, slot block
   * - header parser
     - ``header_parser``
     - core
     - header fields, drop checks
   * - lookup window
     - ``lookup_window``
     - core
     - 2 x ``LOOKUP_CONTEXTS`` beat slots in flops, context table, header queue
   * - route lookup
     - ``route_lookup``
     - core
     - four route SRAMs, bank select, table write slot
   * - egress selection
     - ``egress_select``
     - core
     - credit compare, flow table (two SRAMs) with bypass, sequence and retire counters,
       flow ring and count read, scrubber
   * - header rewriter
     - ``header_rewriter``
     - core
     - push or pop, byte shifter by -2, 0, +2, +4 or +6 bytes, residue register
   * - staging buffer
     - ``staging_buffer``
     - core
     - four staging SRAMs, skid register, beat descriptors, read control, half swap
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
ASAP7 integrated clock gate with test enable). Each SRAM wrapper holds a clock gate of its
own (see `Memories`_).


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
   taken. On a tie, the path that bit 0 of the flow ID gives is taken (see `Ties`_).
3. If only one path is valid, it is taken.
4. If no path is valid, the packet is dropped and counted in DROP_NO_PATH.

The credit of a port is the value of its credit counter in the crossbar port (see
*Ingress edge interface*, section Crossbar port) in the decision cycle of the stage table.
A selection writes the flow entry as given in `Flow table`_.

From release 1.8, STATUS bit 4 (ADAPTIVE_OFF) turns the credit compare off for bring-up.
While it is 1, rule 2 takes path 0 whenever it is valid, without the compare or the tie
rule, and rules 1, 3 and 4 stay as they are. A flow in flight therefore keeps its path when
the bit changes. The bit is a clk_div4 register that the register port writes at its
acknowledge edge and that only the register port reset clears, and path selection reads it
on clk_core over a single-cycle path. *Ingress edge interface*, section Adaptive selection
off, gives the first header that sees each value. Release 1.8 makes the bit in metal alone
from the spare cells of release 1.7 (see `Release history`_), and a build from the sources
of release 1.7 lacks it.

Ties
~~~~

On an idle or lightly loaded fabric each credit counter holds its port's buffer depth in the
crossbar, so wherever the crossbar gives its ports equal depths the first hops of both paths
hold equal credit, and rule 2 decides every new flow on a tie. Two paths whose first hops
are the same port tie at any load. A flow whose ID has bit 0 clear takes path 0, and a flow
whose ID has bit 0 set takes path 1.

Note that a destination whose two paths share a first-hop port sends its odd flows on
path 1 and its even flows on path 0 at any load. Both paths are valid routes of the table,
so this spreads those flows over the later hops.

Bit 0 of the flow ID is also the flow bank (see `Flow bank slots and the bypass`_). It is
kept as the tie bit for two reasons:

- The bank decides only which flow SRAM and which slot a header uses. Nothing in this
  specification ties a bank to a destination, a path, a port or a credit. Endpoints that
  number their flows in turn alternate bit 0.
- Bit 0 is held in a register of the decision cycle, ``header_bank_5``, which the flow
  ring's write already reads. Every other bit of the flow ID is held in the row register of
  each bank and would need a 2:1 choice in front of the compare, on the path from the route
  read to the selection, which the floorplan makes long.

Ties split evenly where flow parity does not follow the order of a destination's paths.
Traffic that correlates the two can split worse than a fixed choice of path 0 would. For
example, if flows to destination X (path 0 on port 2, path 1 on port 3) have odd IDs and
flows to destination Y (path 0 on port 3, path 1 on port 2) have even IDs, every tied flow
takes port 3, where path 0 on every tie would split them between ports 2 and 3. Traffic
whose flows all lie in one bank puts every tied flow on one path.

The table below gives the outcome for a new flow (no packet in flight) with both paths
valid.

=============================  ===========
first-hop credits              path taken
=============================  ===========
path 1 holds more              path 1
path 0 holds more              path 0
equal, flow ID bit 0 clear     path 0
equal, flow ID bit 0 set       path 1
=============================  ===========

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
most 122 bytes on any path. A packet whose last crossbar beat carries one link beat costs
the padded half of that beat at the crossbar. In a burst the staging buffer and the lookup
window take up the difference, so the link is taken at one beat every cycle until they are
full (see `Bursts`_). Only then does the rate fall to the rule.

For a stream of mixed lengths, the sum of max(b, 2c) over its packets is an upper bound on
the cycles that it takes. Because the buffer lets the link run ahead of the crossbar, a mix
can take as few as max(sum of b, sum of 2c) cycles when its link-heavy and crossbar-heavy
packets alternate within what the buffer holds.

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
   * - 65 to 122 bytes, every header in one flow bank
     - 2
     - 1
     - 2, and 2 more in every 1,024
     - 998
     - 499

Requirement 7 asks for 1000 beats and 500 headers per 1000 cycles. Of the rows above, the
first meets it and the 1-beat row runs at the required header rate. The other three miss
it. The 128-byte row can't be met while a crossbar beat carries one packet, and even a
crossbar beat that carried several would leave the link at about 955 beats per 1000 cycles,
because 134 bytes leave for every 128 that arrive. That traffic therefore needs a decision
on the crossbar interface. The 3-beat row is a limit of this design's crossbar port, whose
beat carries one packet and one output port. A port that could pack the next packet into
the second half of a beat would carry it. The last row is a limit of the scrubber, which
needs a slot of its bank (see `Scrubber`_). The project's throughput check measured the first,
128-byte, 3-beat and one-bank rows at the ports at 6, 10 and 16 contexts (run r94), the 3-beat
row with 160-byte and with 190-byte packets. It counts the one-bank row, whose stream never
fills the block, over 8,192 cycles from 1,000 cycles after its first beat.

The testbench's workload run (+test=workload) sends back-to-back 2-beat packets of 65 to
122 bytes, endpoint and transit mixed, with credit always available, and then measures the
latency of each packet kind entering an empty pipeline. The mixed run (+test=mixed) sends a
mixed length distribution over the same routes. Of its packets 25% are 8 to 64 bytes long,
25% are 65 to 128, 22% are 129 to 256 and 15% are 257 to 512, and 13% take one of 14
lengths on the 64-byte and 128-byte beat boundaries. The mixed run also checks the 1-beat,
128-byte and 3-beat rows of the table above, each to within 2%.

The figures below were printed by both runs at 11 contexts in sign-off's testbench run r45
of release 1.2, which repeats those of run r31 of release 1.1. At 10 contexts the workload run
printed the same three figures in run r79. The window of each rate starts once the pipeline is full. With burst
absorption (review case S5) the mixed run exceeds the rule's figure, because the staging
buffer lets the link run ahead of the crossbar. Its window is 1,500 cycles from the 50th
header, which the buffer's absorption still covers, so its figures are not a sustained
rate. The 1-beat, 128-byte and 3-beat rows of the table above are
measured in a window that opens 800 cycles after ``link_ready`` first falls, once the
staging buffer is full. A packet that grows by a push leaves the rewriter in more beats
than it came in, so for such packets the window of the lookup fills, and ``link_ready``
falls, long before the staging buffer does. At the slowest fill of the table's kinds, 0.25
beats a cycle, the buffer takes 512 more cycles to fill.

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
     - 915
     - +test=mixed
   * - headers per 1000 cycles, mixed lengths
     -
     - 326
     - +test=mixed
   * - link beats per 1000 cycles that max(b, 2c) gives for the same packets
     -
     - 839
     - +test=mixed

Register traffic is excluded from the sustained figures. A flow-table access that has been
refused 7 slots of its bank blocks one header slot, and the scrubber of a bank blocks at
most one header slot in 1,024 cycles, which happens only while every slot of that bank
carries a header of the bank (see `Scrubber`_). Each blocked slot holds ``link_ready`` low
for two cycles (see `Lookup window`_).

Bursts
------

From an empty block, with credit always available, you can send a burst at one beat every
cycle. Credit is always available when the crossbar buffer of each port holds at least 4
beats and the crossbar returns each credit in the clk_div2 cycle after the one in which
its beat is at the port (see `Staging buffer`_). The testbench's crossbar model holds 64.

The burst figure is the number of beats that the link gives before ``link_ready`` first
falls, with ``link_valid`` high from the first beat on. Count cycles from the one in which
the first beat is taken, cycle 0. A beat is then taken in every cycle up to the first cycle
T in which ``link_ready`` is low, so the figure is T. Every beat taken by then has either
been committed to the crossbar or is still held in the block, and the figure follows from a
lower bound on each:

- The staging buffer holds at least 126 beats, because it refuses a beat only with fewer
  than two positions free and then stays within two of full (see `Staging buffer`_).
- The lookup window holds at least 18 beats when ``link_ready`` falls for lack of slots (20
  slots less the 2 that the registered ``link_ready`` keeps in hand). When it falls for lack
  of contexts, it holds the beats of 8 consecutive packets (``LOOKUP_CONTEXTS`` - 2), less
  up to b - 1 beats of the oldest, which may have left, and up to b - 1 of the newest, which
  may not have arrived.
- The ingress register, the window's output register, the rewriter's two registers and the
  skid register are not counted.
- The first crossbar beat is committed in cycle 10, or 11 when the first header misses its
  slot (see `Pipeline`_). From then on a crossbar beat is committed in every read cycle,
  because the buffer fills faster than it drains and its next crossbar beat is always
  complete. By cycle T at least k = (T - 11) / 2 crossbar beats have been committed.

In both bursts below the headers come no faster than one every two cycles on average, so
packets wait in the window only for their decisions, and the window fills only after the
staging buffer has started to refuse beats. Endpoint and transit packets alternate, and
the endpoint flows alternate between the two flow banks, so no scrubber falls overdue.

The 3-beat burst repeats 160-byte packets (b = 3). Their rewritten length is 158 to 166
bytes, so each packet takes 3 beat positions and c = 2 crossbar beats, of 2 link beats and
of 1. After k crossbar beats at least 1.5k - 0.5 link beats are committed, which is at
least 0.75(T - 11) - 0.5. Eight of these packets hold 24 - 4 = 20 beats or more in the
window, so slots run out first and the block holds at least 126 + 18 = 144 beats. Then
T >= 144 + 0.75(T - 11) - 0.5, so 0.25T >= 135.25 and T >= 541.

The mixed burst repeats the lengths 40, 40, 40, 160, 160 and 160 bytes (b = 1, 1, 1, 3, 3,
3), which is 12 beats and 6 headers in each period, and so exactly one header every two
cycles. The rewritten lengths are 38 to 46 bytes (one beat, c = 1) and 158 to 166 bytes
(three beats, c = 2). A period is 9 crossbar beats, which carry 1, 1, 1, 2, 1, 2, 1, 2 and
1 link beats. After k crossbar beats at least 4k/3 - 1 link beats are committed, the
worst case being the three 1-beat packets, which give 3 link beats for 4. That is at least
(2/3)(T - 11) - 1. Eight consecutive packets are a whole period of 12 beats and two
packets more. Less 2 beats for an oldest and for a newest packet of 3 beats, they hold at
least 14 beats at each of the six points where they can start in the period. When contexts
run out the window therefore holds at least 14 beats, fewer than the 18 of the slots, and
the block holds at least 126 + 14 = 140 beats. Then T >= 140 + (2/3)(T - 11) - 1, so
T / 3 >= 131.67 and T >= 395.

The same steps give the bounds for another context count N. The window
holds at least 2N - 2 beats when slots run out. When contexts run out, it holds N - 2
consecutive packets less b - 1 beats at each end: 3N - 10 beats in the 3-beat burst, and in
the mixed burst the least such sum over the six starting points of the period. With W the
smaller of the two, the 3-beat burst gives T >= 469 + 4W and the mixed burst
T >= 353 + 3W. The 1-beat stream of +test=mixed is taken for at least N - 2 beats, since
back-to-back 1-beat headers wait in the header queue and only a lack of contexts stops the
link.

The derivation assumes that packets wait in the window only for their decisions, which
holds from 8 contexts. At 6 and 7 contexts the mixed burst's three 1-beat headers in a row
queue for header slots and take the contexts while the staging buffer is still empty, so
``link_ready`` falls after 8 and 16 beats (run r44) and the mixed bound of the table does not
hold. The 3-beat burst keeps its bound there (533 and 544 beats measured against 501 and 513).
The sustained rates of `Throughput`_ are not affected.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - N
     - W, 3-beat
     - T, 3-beat
     - W, mixed
     - T, mixed
   * - 6
     - 8 (contexts)
     - 501
     - 4 (contexts)
     - 365, does not hold
   * - 10
     - 18 (slots)
     - 541
     - 14 (contexts)
     - 395
   * - 11
     - 20 (slots)
     - 549
     - 15 (contexts)
     - 398
   * - 14
     - 26 (slots)
     - 573
     - 20 (contexts)
     - 413
   * - 16
     - 30 (slots)
     - 589
     - 26 (contexts)
     - 431

Once ``link_ready`` has fallen, the rate settles to the crossbar's limit of one crossbar
beat every clk_div2 cycle, which is the rule max(b, 2c). The 3-beat burst then takes 4
cycles a packet, 750 beats and 250 headers per 1000 cycles. The mixed burst takes 2 + 2 +
2 + 4 + 4 + 4 = 18 cycles a period, so 12,000 / 18 = 666 beats and 333 headers per 1000
cycles. Both send 500 crossbar beats per 1000 cycles.

The testbench's burst run (+test=burst) sends each burst from an empty block after the
routes are loaded, with enough packets to fill a rate window of 900 cycles (a whole number
of periods of either burst) that starts 100 cycles after ``link_ready`` first falls. It
prints and asserts the figures below, with the bounds computed from the context count in
use. The burst figures in the measured column come from sign-off's testbench run at 10
contexts in run r79. The settled rates do not follow the count, and they come from run r45
at 11 contexts.

.. list-table::
   :header-rows: 1
   :widths: 36 14 18 18 14

   * - figure
     - burst
     - bound at 10 contexts
     - asserted
     - measured
   * - ``burst_beats_3beat``
     - 3-beat
     - 541 or more
     - 469 + 4W or more, 541 at 10
     - 568
   * - ``burst_beats_mixed``
     - mixed
     - 395 or more
     - 353 + 3W or more, 395 at 10
     - 412
   * - ``burst_settled_3beat_beats_per_kcycle``
     - 3-beat
     - 750
     - 750, within 2%
     - 750
   * - ``burst_settled_mixed_beats_per_kcycle``
     - mixed
     - 666
     - 666, within 2%
     - 666
   * - ``burst_settled_xbar_beats_per_kcycle``
     - each, printed once a burst
     - 500
     - 500, within 2%
     - 500 and 500

The bounds leave out the pipeline registers and the phase of the first header, so a measured
burst figure can be higher by a few tens of beats (27 and 17 at 10 contexts in run r79, and 27
and 25 at 11 in run r45, where the bounds were 549 and 398 and the bench measured 576 and
423). The design before this change
could not reach these bounds. By the same count, its ingress port, which held at most two
waiting headers, lowered ``link_ready`` within the first period of the mixed burst, and its
staging buffer, which started every packet on a new row, filled no faster than it drained.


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
   * - staging write of the first two beats, one to each bank, at a clk_div2 edge
     - 9
   * - staging read of the first crossbar beat, committed against its port's credit
     - 10
   * - clk_div2 output register loads the first crossbar beat
     - 11
   * - first crossbar beat at the port
     - 12

The table holds for a packet that keeps its length, for a pop and for every push. A pop
takes the two bytes that it needs from the second link beat in the cycle in which the
rewriter takes its first beat, so it costs no extra cycle. The latency of these packets
is 11 cycles.

A header beat taken at an edge after which phase is even misses the next header slot. It
waits one cycle in the header queue, so its latency is 12 cycles. The bound is therefore
12 cycles for every packet kind that enters an empty pipeline, within the 14 of the
requirements. The workload run measured 12 for each kind (see `Throughput`_). Burst
absorption leaves the table as it is: the first beat of a packet that enters an empty
pipeline still reaches the staging buffer in a read cycle, waits in the skid register and
is written with the second beat at the next clk_div2 edge.

Headers that come faster than the slots, such as back-to-back 1-beat packets, wait in the
header queue of the lookup window and are presented in arrival order, one in each open
slot. A header with q headers ahead of it in the queue is presented q slots later than the
table gives, so its latency is longer by 2q cycles. A blocked slot delays every waiting
header by one more slot. These waits are contention for the lookup slot, like a port
without credit, and the bound of 14 cycles applies to packets that enter an empty pipeline.


Lookup window
=============

The lookup window holds the beats of a packet until its decision is known. It has
``LOOKUP_CONTEXTS`` contexts and 2 x ``LOOKUP_CONTEXTS`` beat slots in flops, 20 slots at
10 contexts. A slot is 521 bits wide and holds 512 data bits, start, end and the 7-bit byte
count. It stores no context index, because beats leave in arrival order and the window
counts contexts in step with them. Each slot loads through its own clock gate rather than a
recirculating multiplexer. A context table holds the 59-bit decision of each context.

A context is allocated when a header beat is taken and freed when the packet's last beat
leaves the window. Beats leave in arrival order, and a packet's beats wait until its
decision is in the context table. A dropped packet's beats are discarded in the window.

``link_ready`` comes from a register, so the ingress port decides in each cycle whether it
is high in the next one. It is high only if the window still has a free slot and a free
context after every beat that it has already let in, the beat that may be taken in the
current cycle included. When it falls for lack of room, the window therefore holds at least
2 x ``LOOKUP_CONTEXTS`` - 2 beats (18) or ``LOOKUP_CONTEXTS`` - 2 contexts (8), counting
the ingress register. Waiting headers never lower ``link_ready`` by themselves.

Each blocked header slot (``header_block``, see `Register access to the tables`_ and
`Scrubber`_) lowers ``link_ready`` for two cycles, the blocked slot and the cycle after it,
whatever the traffic. In a stream that uses every slot, this gives back the slot at once
instead of leaving one more header waiting until the stream pauses.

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
testbench figures in `Throughput`_ were made at 11 contexts (runs r31 and r45), and the
workload run's figures again at 10 (run r79).

Choice of the context count
---------------------------

The starting utilization of 56% is a target of the specification, while the cell count of
about 47,000 is an estimate, so the utilization decides. Release 1.7 adds a ceiling of 56.5%
on the starting utilization in the frozen outline, half a point above the target, which the
floorplan check holds at the start stage. The spare cells of release 1.7 add 112.8 um2, 0.32
points (see `Spare cells`_), which takes 11 contexts over that ceiling. The floorplan stage
of run r79 printed these starting utilizations for the RTL of release 1.7 in the frozen core
(run r80 has the same floorplan and placement):

=========  ==============  ===========
contexts   without spares  with spares
=========  ==============  ===========
10         55.01%          55.32%
11         56.38%          56.70%
=========  ==============  ===========

From 8 contexts up, where the mixed burst's bound holds (see `Bursts`_), 8 to 10 start
within the ceiling, and 10 comes nearest the target, 0.68 points below it. At 11 the block
starts 0.70 points above the target and over the ceiling. By the distance from 56% alone 10
would still be nearer, but only by 0.02 points, so the ceiling is what settles the choice.
At 9 the block would start near 53.9% and at 12 above 57.6% (estimates, from a step of about
1.4 points a context). The cost of 10 contexts is a few beats of burst absorption, as the
table below shows. The figures at 10 come from sign-off's testbench run of run r79 and the
layout of run r80, and those at 11 from release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 10 contexts (run r79)
     - 11 contexts, release 1.6
   * - 3-beat burst, bound and measured
     - 541 and 568 beats
     - 549 and 576 beats (run r76)
   * - mixed burst, bound and measured
     - 395 and 412 beats
     - 398 and 423 beats (run r76)
   * - in-flight count after the 2-beat and the 1-beat build-up
     - 75 and 141
     - 76 and 142 (run r76)
   * - workload run's rates and latency
     - 1000 beats and 500 headers per 1000 cycles, 12 cycles
     - the same (run r76)
   * - cells in the routed layout, without taps and fill
     - 51,386, of which 845 are spares (run r80)
     - 52,676 (run r74)

At most 142 packets are in flight, one fewer than at 11 (see `In-flight count`_). The routed
layout comes nearer the estimate of about 47,000 cells.

The area grows about linearly with the context count. Release 1.1 took its value of 11 from
run r30, which took the values around the target through synthesis, the floorplan and global
placement on the RTL of release 1.0 (commit 9e02366), in the frozen core of 165.02 x
213.84 um. Cell area counts every flop as its scan flop.

=========  =================  ==============  ====================  ============
contexts   synthesized cells  cell area       starting utilization  placed cells
=========  =================  ==============  ====================  ============
9          40,830             9,028.9 um2     53.54%                46,213
10         42,660             9,540.8 um2     54.99%                48,356
11         44,346             10,020.5 um2    56.35%                50,339
12         45,588             10,485.3 um2    57.66%                51,738
=========  =================  ==============  ====================  ============

Release 1.0, at 14 contexts, started at 60.56% (run r26). Each context adds 465 to 512 um2
of cells and 1.3 to 1.5 points of utilization. At 11 contexts the utilization was 0.35 points
above the target, nearer than at 10 (1.01 points below) or at 12 (1.66 above), and 11 is
above the 6 contexts that the header rate needs. At 11 the placed cells, 50,339, lay 7.1%
above the estimate. At 10 (48,356) and at 9 (46,213) they would have come nearer it, but the
utilization would have missed its target by 1.0 and 2.5 points.

Run r06 took every value from 6 to 16 through global placement on the earlier RTL of commit
62b2492, before the review fixes, and counted the placed cells without taps. It set the
value to 14 at the RTL freeze:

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

Each added context cost about 2,000 placed cells and 1,106 flops, most of them in the two
521-bit slots and their read multiplexer. Run r06 then repeated 14 contexts on the RTL of
commit bd28ff4 and placed 48,100 cells without taps. The header queue adds 34 flops and a
clock gate a context, which the synthesis of run r30 includes.

Header queue
------------

A header beat is taken in any cycle. In the cycle in which it is in the ingress register it
is written into a beat slot, its context is allocated, and its header fields are written
into the header queue entry of that context. The ingress port presents the oldest waiting
header to the parser in each header slot that is not blocked. A header that is in the
ingress register in an open slot with no header waiting ahead of it is presented in that
cycle straight from the ingress register, which is the timing of `Pipeline`_.

An entry holds the 34 bits that the parser reads, in the layout of `Packet format`_:

=========  ========================================================================
bits       field
=========  ========================================================================
3:0        port of hop entry 0 (byte 6 bits 3:0)
4          valid bit of hop entry 0 (byte 7 bit 7)
13:5       flow ID bits 8:0
22:14      destination ID bits 8:0
25:23      hop count
26         the header beat is also the packet's last beat (``link_end``)
33:27      ``link_bytes`` of that beat
=========  ========================================================================

The queue has ``LOOKUP_CONTEXTS`` entries, 10, and entry k belongs to context k. Contexts
are allocated in ring order and headers are presented in arrival order, so the next header
to present is in the entry of the context that the window numbers next (``header_context``).
The queue cannot overflow. Entry k is written when context k is allocated, and context k is
freed only when its packet's last beat leaves the window, which needs its decision, which
comes after its header has been presented. An entry is therefore read before it can be
written again, and no header is taken while no context is free. The entries load through
clock gates and are not reset. A core reset empties the queue.

Testbench constants
-------------------

The testbench takes the context count from the build configuration, the include file that
also sets the top's default for ``LOOKUP_CONTEXTS``. A build that defines
``INGRESS_LOOKUP_CONTEXTS`` therefore changes the design and the testbench together. Every
check that follows the count computes its figure from it by the formulas of `Bursts`_ and
`Tests of the count`_, and each run that uses one prints it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 13 9 9 9 9 9

   * - check
     - run
     - figure
     - 6
     - 10
     - 11
     - 14
     - 16
   * - back-to-back 1-beat packets from an empty block are taken for at least
     - +test=mixed
     - N - 2
     - 4
     - 8
     - 9
     - 12
     - 14
   * - 3-beat burst, beats before ``link_ready`` falls, at least
     - +test=burst
     - 469 + 4W
     - 501
     - 541
     - 549
     - 573
     - 589
   * - mixed burst, beats before ``link_ready`` falls, at least
     - +test=burst
     - 353 + 3W
     - 365
     - 395
     - 398
     - 413
     - 431
   * - in-flight count after the 2-beat build-up, exactly
     - +test=flows
     - N + 65
     - 71
     - 75
     - 76
     - 79
     - 81
   * - in-flight count after the 1-beat build-up, exactly
     - +test=flows
     - N + 131
     - 137
     - 141
     - 142
     - 145
     - 147

At 14 contexts the figures equal the constants of release 1.0. The build-ups send 21 and
25 packets more than the block can hold, so that the link still offers beats when the
count settles. The check of at least 40 packets in flight while the count is read, the
two laps of the 160-entry ring, the crossbar depths and the rate windows do not follow the
count.

``make bench-contexts CONTEXTS="6 14 16"`` runs the whole testbench on the RTL at other
counts, outside CI. In run r44 every run passed at 8, 11, 14 and 16 contexts. At 6 and 7,
+test=burst fails on the mixed burst, as `Bursts`_ explains: ``link_ready`` falls after 8
and 16 beats against 365 and 368, and the rate window then opens before the staging buffer
is full, so the settled rate reads 788 and 780 beats per 1000 cycles against 666. Every
other run passed at 6 and 7.

Memories
========

All ten macros are single-port, have no write mask and are clocked by clk_core. Their
output changes on every enabled edge, writes included, so the data of a read is used in
the cycle after the read and never later. The project's own simulation model of each macro
behaves this way.

Each SRAM wrapper clocks its macro through a clock gate enabled by the macro's chip enable,
so a macro sees an edge only in a cycle that reads or writes it. The macro views charge the
same energy on every clock edge whether the chip enable is high or not, and in the workload
run the chip enables are high 13% of cycles on the route tables, 62% on the flow tables and
52% on the staging banks. The gate passes every edge while ``scan_mode`` is high. Since the
macro ignores an edge while its chip enable is low, the gate changes no data at the ports.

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
     - beat position n (0 to 127) in bank n mod 2 at row n div 2, each bank two SRAMs
       side by side (512 bits) with its own address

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
29:24               always 0
23:0   sequence     sequence number of the flow's last selected packet
=====  ===========  ==========================================================

Bits 29:24 held a count of selections in the first design. They are now written 0 by
every selection, scrubber clear and table clear, a register write stores 0 there whatever
``reg_wdata`` holds, and a read returns 0. The number of a flow's packets in flight is not
kept in the entry (see `In-flight count`_).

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

On a selection the entry is written with busy 1, the chosen path and the packet's
sequence number. A flow whose last path has lost its valid first hop is treated as idle, so
a route change can reorder that flow once.

An entry that is not in flight by the busy and sequence terms is idle. The scrubber writes
an idle entry back as busy 0 and keeps its last path and sequence number, and a register
read shows an idle entry in the same form even before the scrubber has visited it. A register read has no destination, so it cannot apply the route term, and a flow whose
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
the pop its 24-bit number at the end of cycle 5. The staging buffer is one FIFO, so packets
are handed to the crossbar in sequence order, and the retire counter (SEQ_RETIRE) counts
them. The sequence number wraps after 2^24 packets, about 32 ms at one packet every two
cycles.

A packet is handed to the crossbar, or retired, at the clk_div2 edge that loads its last
crossbar beat into the output register. The read control commits that beat in the clk_core
cycle before the edge, and SEQ_RETIRE advances at the edge. A packet cut by a crossbar link
reset is retired once, at the clk_div2 edge at which the output register clears (edge
D + 2 of *Ingress edge interface*, section Link reset and xbar_reset_n). Its remaining rows
are discarded without a further retirement. At most one packet retires at a clk_div2 edge,
and no other edge advances SEQ_RETIRE.

In-flight count
---------------

The in-flight count of a flow is the number of its packets that have been selected and not
yet handed to the crossbar. You read it at FLOW_COUNT (see *Ingress edge interface*,
section Register map). Path selection does not use it and keeps the in-flight test of
`Flow table`_.

The count is not kept in the flow entry, although the requirements place the in-flight
count in the flow table beside the last path. A count there would have to be decremented at
every retirement, which needs a read and a write of the entry, and at full rate both slots
of a bank in every header slot can be taken by headers of that bank. The flow table SRAMs
therefore hold the last path and the sequence number that path selection needs, and the
count lives beside them in flops. Egress selection
instead keeps the flow of every packet in flight in a ring of flops, and a count read counts
the flow's entries in it.

Flow ring
~~~~~~~~~

The ring has 160 entries of 10 bits, a flow bit and the 9-bit flow ID. A packet that takes
a sequence number writes the entry at the write pointer at the end of its cycle 5, the edge
at which SEQ_NEXT advances. A selected packet writes flow bit 1 and its flow ID, and a
popped packet writes flow bit 0. The retire pointer advances at every retirement, at the
edge at which SEQ_RETIRE advances. Both pointers are 8-bit counters that count modulo 160,
and the entries from the retire pointer up to the write pointer are the packets in flight,
in sequence order. Each entry loads through its own clock gate, as a window slot does, and
the entries are not reset.

The pointers are separate counters rather than the low bits of the sequence number,
because a ring of 256 entries would cost 960 more flops to save these two counters.

Largest number in flight
~~~~~~~~~~~~~~~~~~~~~~~~

A packet takes its sequence number in cycle 5, while its header is in a context of the
lookup window, and it keeps that context until its last beat leaves the window. From then on
its last beat, or the flush beat that it still owes, is in one of the places below until the
packet is handed over.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - place
     - packets at most
   * - lookup window, one packet a context (``LOOKUP_CONTEXTS``)
     - 10
   * - header rewriter: one last beat in the input beat register, and one in the output
       register or owed as a flush beat (the output register then holds that packet's
       beat before it)
     - 2
   * - skid register of the staging buffer
     - 1
   * - staging buffer, one packet a beat place at most
     - 128
   * - row committed by the read control, until the clk_div2 edge that loads it
     - 1
   * - total
     - 142

At most ``LOOKUP_CONTEXTS`` + 132 packets are therefore in flight, 142 at 10 contexts and
148 at 16, the top of the accepted range. The figure counts every flow and the transit
packets together, and one flow can hold all of them. The staging row counts one packet a
beat place, so the bound also holds when 1-beat packets fill the staging buffer one a beat.
The count is 8 bits wide and holds up to 255, so it never wraps or saturates. Seven bits
would hold only 127, fewer than the 142 at 10 contexts and the 138 at 6, so the width is 8
bits over the whole accepted range.

The ring holds every packet in flight and leaves 18 entries spare at 10 contexts (12 at
16), which a count read needs while it scans (see below). ``egress_select`` holds an
assertion that the ring never holds more than ``LOOKUP_CONTEXTS`` + 132 packets, so every
testbench run checks this bound.

Count read
~~~~~~~~~~

A FLOW_COUNT read reads no SRAM, so it takes no bank slot and never waits. It enters the
lookup pipeline in the first header slot after it reaches egress selection, beside any
header, register access or scrubber visit of that slot. Its cycle 5 is the snapshot cycle
S, an odd cycle that ends at a clk_div2 edge. The read returns the number of ring entries
between the two pointers as they stand in S that hold flow bit 1 and the read's flow. A
packet of the flow is therefore counted when both of these hold:

- its header's cycle 5 came before S, so a header of the flow in the read's own slot and
  every later one are not counted,
- it is handed over at the clk_div2 edge that ends S or at a later edge.

The last packet of a flow is counted by the read whose S ends at the edge that hands it
over, and every read whose S begins after that edge returns 0, unless another packet of the
flow has been selected.

The count is taken serially. At the end of S the read's flow, the retire pointer (start)
and the number of packets in flight, (write pointer - retire pointer) mod 160 (size), are
registered. In cycle S + 1 + g, for g = 0 to 9, the scan takes entries 16g to 16g + 15 and
adds those that lie in the window, (i - start) mod 160 below size, and hold flow bit 1 and
the read's flow. The total is registered at the end of S + 10 and returned to the register
port in S + 11, where a FLOW read returns its entry. Up to two more register stages may be
added for timing, so the count reaches the register port in S + 13 at the latest, and
FLOW_COUNT is acknowledged at k = 5 in every case (see *Ingress edge interface*, section
Protocol). The window term must gate each entry before the adder, because entries outside
the window are stale, and after a core reset unknown in a four-state simulation.

No entry of the snapshot is overwritten before the scan reads it. At 10 contexts the
snapshot holds d ≤ 142 packets at positions start to start + d - 1. Later packets write
positions start + d, start + d + 1 and on, one for each sequence number, and a sequence
number is taken at most once in a header slot of two cycles, the first at the end of S.
The first write that reaches position start is therefore the (160 - d + 1)th, at least the
19th, which comes at the end of S + 36 at the earliest (the 13th at S + 24 with 148 packets
at 16 contexts). The scan reads its last entries in S + 10, and in S + 12 with both
optional stages, each before the write at the end of its cycle. Because at most 142
packets are in flight, a write also never reaches an entry of a packet in flight.

A ring of N entries holds when its (N - d + 1)th write, at the end of S + 2(N - d), comes
no earlier than the end of the scan's last read, S + 12 with 10 groups, which needs
N ≥ d + 6. With 9 groups of 16 the scan ends at S + 11 and the condition is N ≥ d + 5. This also keeps N above d, so a
full ring never reads as empty. At 10 contexts 148 entries would hold, and 154 at 16. The
scan takes 16 entries a cycle, so a depth that is not a multiple of 16 needs a shorter last
group, and the next multiple below 160, 144 entries, leaves only two entries spare at 10
contexts against the 5 it needs, and fails. The ring therefore stays at 160 entries, which holds over the whole
accepted range. A ring of 148 entries would save 120 flops and 12 clock gates, about 47 um2
(estimate), 0.13% of the core.

One count read runs at a time, because the register port runs one access at a time.

Writes, scrubber and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count is not writable. Only sequence numbers taken and retirements change it.

- A register write of a flow entry changes the entry only. A write that makes the flow look
  idle or busy on another path changes the path rule for its next packet but not the count,
  which counts every packet of the flow in flight on either path.
- A write to FLOW_COUNT is ignored.
- The scrubber reads and clears flow entries and does not touch the ring.
- A core reset sets both pointers to 0, so every count reads 0 until packets are selected
  again. A count read in progress is dropped with its register access.
- A crossbar link reset retires the cut packet once, at edge D + 2, and the retire pointer
  advances with SEQ_RETIRE. Whole packets that the crossbar loses with its buffer were
  handed over before the reset and are no longer counted.
- A register port reset drops the access in progress. A count read that has reached the
  core side still scans to its end, its result is discarded, and the register port takes
  the next request only after that, as it does for a flow-table access.

Tests of the count
~~~~~~~~~~~~~~~~~~

The testbench run +test=flows compares every FLOW_COUNT read with its reference
model, which counts the packets of the flow whose decision cycle ended before S and which
are handed over at the end of S or later. It asserts the figures below.

- Build-up. One flow sends back-to-back 2-beat packets of 65 to 122 bytes to a destination
  with one valid path, and the crossbar returns no credit for that port. The count rises
  and settles at ``LOOKUP_CONTEXTS`` + 65, 75 at 10 contexts: 64 packets in the staging
  rows, one packet whose first beat waits in the skid register and whose last beat waits in
  the rewriter's output register, and one in each of the 10 contexts. With 1-beat packets
  it settles at ``LOOKUP_CONTEXTS`` + 131, 141: 128 packets in the staging buffer, one in
  the skid register, 2 in the rewriter and 10 contexts. The testbench computes both figures
  from the context count and asserts them exactly. The test also asserts at least
  40 in flight while it reads, so that a count that wrapped or saturated at a small width
  would show.
- Throttled traffic. The same flow at full rate with one credit returned every 4 clk_div2
  cycles, and FLOW_COUNT read back to back. Every read equals the reference, and no read
  returns 0 while the reference has a packet in flight.
- Hand-over. With the flow's packets held for lack of credit, credits are returned one at
  a time. A credit returned in clk_div2 cycle n loads the head packet's beat at edge n + 2,
  so the bench places S of a read so that it ends at the edge that hands over the flow's
  last packet (the read returns 1) and, in a second pass, so that it begins after that
  edge (the read returns 0).
- Interleaved flows. Three flows send in the order A, B, C under throttled credit, so that
  two ring positions 16 apart never hold the same flow, and reads of each flow in turn
  are compared with the reference while the snapshots cover every ring position in two
  laps.
- Own slot. A read whose S is the decision cycle of a header of its flow does not count
  that header.
- Every FLOW_COUNT read is acknowledged at k = 5, and a FLOW_COUNT write at k = 1 changes
  nothing.
- Resets. After a core reset the first read returns 0. A crossbar link reset that cuts a
  packet of the flow lowers its count by one from edge D + 2. A register port reset during
  a count read gives no acknowledge, and the request held through the reset then runs once
  and returns the exact count.

Cost
~~~~

The ring and the count read add about 1,660 flops (1,600 in the ring, the rest in the
pointers, the snapshot and the total), 160 clock gates and 1,300 other cells, most of them
in the 10-way selection of 160 bits for the scan. That is about 840 um2 with scan flops,
taken at 0.3645 um2 a scan flop and 0.2624 um2 a clock gate from the ASAP7 library (an
estimate, not a synthesis result). The old count field saves its incrementer and six flops.
The outline stays at its frozen size (see `Floorplan`_), so the starting utilization rises
with this change and with the staging buffer's descriptors and the header queue. The
floorplan stage prints it for each synthesized netlist, and *runs* records it.

Scrubber
--------

Each flow bank has its own scrubber, which visits the 256 entries of the bank in turn, one
in every slot of the bank that no header and no register access uses. It reads the entry
with the bypass and, if the entry is busy but its sequence number has retired, writes it
back with busy 0, keeping the last path and the sequence number. It checks no
route, because a visit carries no destination. A visit that finds nothing to clear does not
write. The scrubbers stop during the table clear.

If a bank's scrubber has had no slot for 509 slots, it blocks one header slot
(``header_block``), so it visits an entry at least once in 512 slots, or 1,024 cycles. A
header uses only one bank, so the scrubbers can fall behind only on traffic in which every
header is an endpoint header of one bank, and then they take at most one header slot in
1,024 cycles.

A busy entry whose packets have all retired stays busy until the scrubber of its bank
visits it, which takes at most 256 x 1,024 = 262,144 cycles (about 247 us). In that time at
most 131,072 packets take sequence numbers, and at most 148 more are in flight at 16
contexts (142 at 10, see `In-flight count`_), far fewer than the 2^23 retirements (about 15.8 ms) after which the old number would look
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
scrubber blocks a later one. A FLOW_COUNT read takes no bank slot and never waits (see
`Count read`_).

A register write of a flow entry is ordered with the headers of that flow by its slot, and
the later one wins. A write to a flow that has packets in flight can make it look idle or
busy when it is not, so its next packet can change path once or keep a path that has less
credit. Write a flow entry only while its flow sends nothing, or accept one reordering.

Staging buffer
--------------

The staging buffer is a ring of 128 beat positions in two banks. Position n (0 to 127) is
in bank n mod 2 at row n div 2, and each bank is two SRAMs side by side with its own
address. Beats take positions in the order in which they leave the rewriter, whatever
their packets, so a packet can start in either bank and no position is left empty. A write
pointer and a read pointer of 7 bits and a count of 0 to 128 beats follow the ring.

Writes
~~~~~~

The SRAMs are written only at clk_div2 edges and read only at the clk_core edges between
them. A write cycle is a cycle in which phase is odd, which ends at a clk_div2 edge, and a
read cycle is one in which phase is even. A beat that the rewriter offers in a read cycle
is taken into the 512-bit skid register. At the end of a write cycle the beat in the skid
register and the beat offered in the write cycle are written, each to its own bank, with
the free positions as below. The skid beat, when there is one, takes the position at the
write pointer, and the offered beat the next one.

=====================  ===================  ==============  ====================================
skid register          beat offered         free positions  written at the clk_div2 edge
=====================  ===================  ==============  ====================================
empty                  none                 any             nothing
empty                  beat at position n   1 or more       the offered beat
beat at position n     none                 1 or more       the skid beat
beat at position n     beat at n + 1        2 or more       both
beat at position n     beat at n + 1        1               the skid beat, the offered beat waits
beat at position n     any                  0               nothing
=====================  ===================  ==============  ====================================

The rewriter holds a beat that is not taken (``stage_ready`` low). ``stage_ready`` is high
in a read cycle while the skid register is empty, and in a write cycle while the free
positions outnumber the beats in the skid register. When two beats are written, bank n mod
2 takes the skid beat at row n div 2 and the other bank takes the offered beat at row
((n + 1) mod 128) div 2, which is the next row when n is odd. Each bank's write data
therefore comes from the skid register or from the rewriter's output register, chosen by
the parity of the write pointer.

Once the buffer has refused a beat, and while the rewriter keeps offering beats, every
clk_div2 edge fills it back to 128 and a read takes out at most 2, so it holds at least 126
beats from then on.

Beat descriptors
~~~~~~~~~~~~~~~~

Each position has an 11-bit descriptor in flops, written with its beat: the port (4 bits)
and the byte count (7 bits), which is ``stage_bytes`` on a packet's last beat (1 to 64) and
0 on every other beat. The descriptors are two arrays of 64, one a bank, read at the same
rows as the SRAMs. No start bit is stored. A crossbar beat starts a packet when the last
crossbar beat that the read control committed or skipped ended one, or when there has
been none since the core reset.

The descriptors take 128 x 11 = 1,408 flops, against 64 x 14 = 896 for the row descriptors
they replace. A per-packet queue would save nothing, because 128 one-beat packets fit in
the buffer, so it would need 128 entries of port and byte count plus an end bit for each
position, 1,536 flops. A shorter queue would end a burst of short packets before the buffer
is full.

Reads
~~~~~

The head crossbar beat starts at the read pointer h. It is the beat at h alone when that
beat is a packet's last, and the beats at h and h + 1 otherwise. It is complete when all
its beats have been written. A beat written at a clk_div2 edge can be read in the read
cycle right after that edge, because the head descriptors take it from the write.

In a read cycle the read control commits the head crossbar beat when it is complete, the
counter of its port holds at least 1, the clk_div2 domain is not in reset and no cut packet
is being discarded. The commit reads bank h mod 2 at row h div 2 and, for a beat of two
positions, the other bank at row ((h + 1) mod 128) div 2, which is a different row when h
is odd. A single-position crossbar beat reads only its own bank. The read pointer moves on
by the number of positions, and the count falls by it, at the end of the read cycle. The
commit gives the crossbar port the descriptor fields below, in registers that load at the
end of the read cycle.

========  ==========================================================================
field     value
========  ==========================================================================
port      the port of the beat at h
start     as given under Beat descriptors
end       1 when the crossbar beat holds a packet's last beat
bytes     the byte count of the beat at h for a single-position crossbar beat, 64 plus
          the byte count of the beat at h + 1 when that beat is a packet's last, else 0
swap      h is odd
single    the crossbar beat holds one position
========  ==========================================================================

The output register loads at the next clk_div2 edge. Its low half (bits 511:0) takes the
beat at h and its high half the beat at h + 1. When swap is set, the low half takes bank 1
and the high half bank 0. When single is set, the high half is 0, so the upper half of a
padded crossbar beat always carries zeros. Each of the 1,024 bits goes through one AND-OR
stage (AO22) whose two selects come from the swap and single registers. Both selects of the
high half are low for a single beat, which gives the 0 without a further stage. The stage
lies on the 1,024-bit crossing from the staging SRAMs to the clk_div2 output register (see
`Constraints`_). Its selects also cross from clk_core registers and have the whole period.

The read control takes crossbar beats in order. A packet whose port has no credit holds back
every packet behind it, and a crossbar beat whose second position has not been written
waits, because the crossbar port never sends half of a two-position beat.

Why the read-write hazard stays out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single-port SRAM's output changes on every enabled edge, a write included (review case
R1). Here every read happens at a clk_core edge between clk_div2 edges, the output register
loads at the clk_div2 edge right after it, and no SRAM operation of either bank happens at
an edge in between, because there is none. A write at that clk_div2 edge changes the
outputs only after it. This holds for each bank alone, so the different rows of the two
banks change nothing. A position that a read frees can be written at the next clk_div2
edge, and the output register still takes the old beat. The unread bank of a single
crossbar beat is masked to 0, so its output does not matter.

Credits
~~~~~~~

The read control commits a crossbar beat in the clk_core cycle before a clk_div2 edge, only
while the counter of the beat's port holds at least 1, and the counter is decremented at
that edge, so the next commit sees the new count. A padded crossbar beat takes one credit
like any other.

``xbar_credit`` is captured at the boundary by a clk_div2 register. A credit returned in
clk_div2 cycle n is therefore counted at edge n + 1 and pays for a beat that is at the port
in cycle n + 3. With a crossbar that returns each credit in the cycle after the one in which
the beat is at its port, the credit loop of one port is 4 clk_div2 cycles, so full rate on
one port needs a buffer depth of at least 4 credits.

The data half of the output register loads the multiplexer's output at every clk_div2 edge
and has no reset, so ``xbar_data`` carries no meaning while ``xbar_valid`` is low.

Resets and the cut packet
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the pointers, the count, the skid register's full flag, the packet
being sent, the discard state and the commit registers. The SRAMs and the descriptors are
not reset.

During a reset of the clk_div2 domain alone nothing is committed, and the buffer keeps
taking beats until it is full. The cut packet, the one with a committed crossbar beat but
not its last, is then discarded. In each read cycle in which the head crossbar beat is
complete, that crossbar beat is removed without a read or a commit, until the one that
holds the cut packet's last beat has been removed. Beats of the cut packet that are still
in the window or the rewriter are written and then removed in the same way. A packet that
starts in the same row as the cut packet's last beat keeps its first beat and leaves whole.
The discard does not wait for the reset to end, and sending restarts with the next whole
packet once the domain is out of reset and its port has credit.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A read and a write never meet on one bank, because they use different edges.
- A beat written at a clk_div2 edge and the read of the crossbar beat that it completes:
  the read can be in the next read cycle.
- A read that frees a position and a write to it at the next clk_div2 edge: the output
  register takes the old beat, as above.
- A full buffer and a beat in the skid register: the skid beat is written first as soon as
  one position is free, and the offered beat waits for the next write cycle.

Table clear
-----------

After a core reset all six table SRAMs are cleared together, one row in every clk_core
cycle, for 256 cycles from the edge at which the core reset ends. ``link_ready`` stays low
and no register request is taken until the clear has ended. A cleared route row has no
valid entry, so packets to a destination that software has not loaded are dropped and
counted in DROP_NO_PATH. A cleared flow entry is idle.


Clocks
======

The block has one clock pin, clk_core, at 1.0625 GHz from the switch PLL, or 1.25 GHz in
the faster grade. It makes clk_div2 and clk_div4 (531.25 MHz and 265.6 MHz, or 625 MHz and
312.5 MHz) from clk_core with two clock gates, so all three clocks share one root. A 2-bit counter, phase, counts clk_core cycles, also during reset.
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
other three. The pin is budgeted like the link inputs (0 to 376 ps, or 320 ps at 1.25 GHz, after the clk_core edge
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
Each SRAM's clock gate stands beside the SRAM's clock pin and drives it directly, and a
strong buffer beside a node of the register tree drives the wire to the gate. The gate
captures its enable at its own clock pin, which thus comes a gate delay (40 to 50 ps at
SS) ahead of the SRAM. The staging SRAMs' gates take their enables from clk_div2
registers, so each must stand within the skew limit of those launches, and the tree keeps
it within 60 ps of them. One level of the tree moves a gate by 50 ps or more (49 to 96 ps
in release 1.6), so such a gate may also take up to three BUFx4 delay buffers in front of
the buffer that feeds it, which place it between two levels. The SRAMs are aimed ahead of
the registers' middle arrival, the staging SRAMs 30 ps, the flow SRAMs 10 ps and the route
tables not at all, because an SRAM input holds for about 50 ps and the staging write data
come from registers beside the column, while the flow SRAMs' read data has the least setup
to spare. The staging SRAMs come -0.3 to 30.5 ps after the registers' mean arrival instead
(release 1.6, slow corner), since their gates must stay near their launches. No SRAM is
clocked ahead of the earliest register, so that every clk_core pin stays within the skew
limit. The link port registers have leaves of their own, aimed 15 ps ahead of the mean
arrival that their port budgets count from at the fast corner, where their hold binds,
never more than 29 ps ahead at either corner, and with a clock slew within the tree's aim of
80 ps at SS. The bound of 29 ps is the sign-off limit of the tighter grade, 40 ps at
1.25 GHz (47 ps at 1.0625 GHz), less the 6 ps by which routing moved the level above in run
r38 and 5 ps in hand. Release 1.6 kept them within 36 ps, from the 1.0625 GHz limit.

Scan mode
---------

With ``scan_mode`` high both gates pass clk_core, whatever phase and the settle flag hold,
so every register runs on clk_core. ``scan_en`` selects shift. The 16 scan chains are
stitched after the clock tree and shift at 100 MHz. Each chain takes a column of equal
flop count, starts at the leaf nearest its ``scan_in`` and walks each clock leaf whole, by
nearest neighbour shortened by reversing stretches. From the end of a leaf it goes on to
the leaf whose nearest flop costs least, counting the link's length and 8 um for every ps by
which the link's hold skew (the late capture clock less the early launch clock and the
credit for their shared tree) exceeds 8 ps. A link between leaves that share little of the
tree sees the most skew, so the chain keeps to a subtree where it can. Each ``scan_out`` is gated with ``scan_mode``, so it is 0 in
functional mode. The SRAMs and the unused spare flops are not in the chains (see `Spare
cells`_).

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
     - while the registered ``rst_div2_n`` is low, while reset_core is asserted, and
       after a core reset until the first clk_div2 edge after E + 4
   * - reset_div4
     - clk_div4
     - while the registered ``rst_div4_n`` is low, while reset_core is asserted, and
       after a core reset until the first clk_div4 edge after E + 8

The phase counter keeps counting during reset, and follows the strobe there, so the
divided domains get the clock edges that their synchronous resets need. The hold after a
core reset is counted in clk_core cycles from E. The clk_div2 domain leaves reset at the
first clk_div2 edge after E + 4, and the clk_div4 domain at the first clk_div4 edge after
E + 8. Because the phase after E equals the root's, these edges depend on the release
offset. No divided cycle is ever shortened, in reset either, so every register of a
divided domain takes its reset value at a clean edge before the domain leaves reset. *Ingress edge interface*, section Resets, gives the
edges for each offset.

A core reset returns every control register of the block but the phase counter, the
strobe register, the settle flag, STATUS bit 2 and, from release 1.8, STATUS bit 4
(ADAPTIVE_OFF) to its initial state, holds both divided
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
has a committed beat but not its last one, is dropped at both ends, its remaining beats
are discarded, and it is counted in DROP_LINK_RESET and retired once. Whole packets that have
left the block but still wait in the crossbar's buffer are lost with that buffer and are
not counted. Other packets wait in the staging buffer, and sending restarts with the next
whole packet once credits return.

A reset of the register port (``rst_div4_n`` alone) drops the access in progress without an
acknowledge, unless its acknowledge rises at the edge at which the domain enters reset. A
table write that has already passed to the core side completes. Traffic and tables are not
affected, except that from release 1.8 the reset clears STATUS bit 4 (ADAPTIVE_OFF), so path
selection compares credits again from the header whose decision cycle begins after it (see
`Path selection`_). A STATUS write acknowledged at the edge at which the domain enters reset
leaves the bit at 0.

A reset of either divided domain alone leaves the phase counter, the settle flag and both
divided clocks untouched, because they belong to the clk_core domain. The divided clocks
stay in step and never pause, and ``xbar_phase`` returns to its fixed relation with the
root when ``xbar_reset_n`` rises. ``reg_phase`` restarts from 0, so its parity after a
clk_div4 reset follows that reset's release and not the root.

No port accepts a transfer while the logic behind it is in reset or the tables are being
cleared. *Ingress edge interface* gives the cycle-level outcome at each port.


Constraints
===========

Constraints are written per mode and grade (``func`` at 1.0625 GHz, ``func_1250`` at
1.25 GHz, and ``shift`` for both grades) and arranged by clock and interface. Every path
among the three clocks is timed, with no false path, clock group or multicycle path. The
two functional sets differ only in periods, setup uncertainty and port budgets, and each
budget keeps its share of its clock's period.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - func (1.0625 GHz)
     - func_1250 (1.25 GHz)
     - shift
   * - clk_core period
     - 941.2 ps
     - 800 ps
     - 10 ns
   * - clk_div2 and clk_div4
     - 1,882.4 ps and 3,764.7 ps, generated on the gate outputs
     - 1,600 ps and 3,200 ps, generated on the gate outputs
     - pass clk_core
   * - case analysis
     - ``scan_mode`` 0, ``scan_en`` 0
     - same
     - ``scan_mode`` 1, ``scan_en`` 1
   * - setup uncertainty (3% of each period)
     - 28.2 ps, 56.5 ps, 112.9 ps
     - 24 ps, 48 ps, 96 ps
     - 300 ps
   * - hold uncertainty
     - 8 ps
     - 8 ps
     - 8 ps
   * - link ports, ``rst_core_n`` and ``phase_zero`` (clk_core, 40%)
     - 376 ps in and out
     - 320 ps in and out
     - 3 ns in and out (30%)
   * - crossbar ports and ``rst_div2_n`` (clk_div2, 55% out, 50% in)
     - 1,035 ps out, 941 ps in
     - 880 ps out, 800 ps in
     - 3 ns in and out
   * - register ports and ``rst_div4_n`` (clk_div4, 45%)
     - 1,690 ps in and out
     - 1,440 ps in and out
     - 3 ns in and out
   * - scan ports
     - 30% of the clk_core period
     - 30% of the clk_core period
     - 3 ns in and out
   * - minimum external delay (hold)
     - 0
     - 0
     - 0
   * - port driver and load
     - BUFx4_ASAP7_75t_L, 4 fF (10 fF on the crossbar ports)
     - same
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
derated clock-to-output, 56.5 ps of uncertainty (the capturing clk_div2's) and up to 80 ps
of skew, about 565 ps (432 ps at 1.25 GHz, after 48 ps of uncertainty)
remain for the AND-OR stage that swaps and pads the halves (see `Staging buffer`_), wire
and the register's setup (estimate). In release 1.6 the path keeps 337.7 ps of setup or more
at SS at 1.25 GHz (``make sram-clocks`` on run r74).


Speed grades
============

The block comes in two speed grades of one layout, with one outline, one pin placement and
one abstract. The flow optimizes at 1.25 GHz, and sign-off times the layout once with each
grade's functional constraints, and once in shift, whose constraints serve both grades.
Every target of the 1.0625 GHz grade holds at the 1.25 GHz grade too, except the port
budgets, which keep their share of each period, and the macro power estimates for the drop
analysis, which scale with the clock (1.77, 1.18 and 2.95 mW an instance).

Timing plan
-----------

The table gives each group of setup paths with the time that its data may take at each
grade: the capture period less the setup uncertainty, from the launch clock pin to the
capture clock pin. The data path (clock-to-output, logic, wire and setup) must fit in it,
less any lateness of the capture clock against the launch clock. The causes come from the
20 worst paths of each group on release 1.5's routed layout timed at 1.25 GHz (run r70,
``make path-classes``), where four groups failed, by up to 87.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - group and cause
     - 1.0625 GHz
     - 1.25 GHz
     - plan
   * - clk_core to clk_core, logic depth (flow ring counts, retire and unretired state,
       lookup slot counts; 13 to 26 stages)
     - 913.0 ps
     - 776.0 ps
     - no retiming; sizing and SLVT cells where the repair at 800 ps needs them
   * - clk_core to clk_div2, logic depth (credit counters, adder chains of 13 to 14 stages)
     - 884.7 ps
     - 752.0 ps
     - as above
   * - clk_div2 to clk_core, clock arrival (staging beat counts and read rows, whose
       capture registers are clocked 40 to 56 ps before the launches)
     - 913.0 ps
     - 776.0 ps
     - as above; the tree keeps its skew bound of 40 ps and takes no useful skew
   * - clk_div4 crossings, logic depth (register port read data)
     - 828.3 ps to clk_div4, 913.0 ps back
     - 704.0 ps to clk_div4, 776.0 ps back
     - none needed (219.5 ps to spare in run r70)
   * - SRAM reads, SRAM access (route table read data; 240 ps of derated access)
     - 673 ps after the access
     - 536 ps after the access
     - the SRAM clocks keep the leads of release 1.5; logic after the access by repair
   * - SRAM writes, logic depth (flow SRAM address)
     - 863 ps before the 50 ps setup
     - 726 ps before the 50 ps setup
     - by repair; hold cells on these paths must leave setup room
   * - ports, port budget (link, crossbar, register port)
     - link 537 ps, crossbar 791 ps out and 885 ps in, register port 1,962 ps inside the
       block
     - link 456 ps, crossbar 672 ps out and 752 ps in, register port 1,664 ps
     - none needed (170.8 ps to spare in run r70)

No path is retimed in the RTL, and the pipeline is the one of release 1.5: a header beat
reaches the crossbar 12 cycles after it enters, within the 14 allowed, and a flow-table
update is seen by the next header one clk_core cycle later. No wire over distance was found
in either release (at most 28.5 ps of wire on a listed path in release 1.5, and 35.0 ps on a
144 um write data path in release 1.6), and the floorplan, macro
places and pins are those of release 1.4. The failing paths of release 1.5 were met at
941 ps with margin only, because the flow optimized at that period. Optimized at 800 ps
(release 1.6, run r74) every group meets 1.25 GHz on the flow's extraction, by 36.7 ps or
more, with 361 SLVT cells (0.7% of the cells, release 1.5 had 390), because power recovery
returns cells to LVT and RVT wherever the slack allows it.

The staging SRAMs are clocked nearer the registers' mean than in release 1.5 at the slow
corner (see `Clock trees`_), which keeps clk_core's skew with the SRAM pins within 80 ps.
Their write inputs keep 87.6 ps or more of setup at 1.25 GHz (run r74). Hold is not better
for it. The block's worst hold, +6.8 ps at FF in both modes, is at a staging write input,
against +7.6 ps in release 1.5, and hold cells on SRAM write data rose from 497 to 884 (1,042
to 1,587 in all). At FF three of the four staging SRAMs are clocked later than in release 1.5
(172.8 to 186.5 ps against 161.9 to 170.8 ps). The SRAM hold time comes from a typical-only
view, so these figures are estimates. Release 1.7 separated the two causes on release 1.6
(runs r81 to r84): without the delay buffers the flow took 2,655 hold cells, optimized at
1.0625 GHz with them 863, and with neither 1,042, release 1.5's layout. The cells come with
the new netlist's placement, on which three staging gates hung 132 to 182 um from their
driver, and the delay buffers take some of them away. Release 1.7's layout has 1,471, 555
on SRAM write data (run r80).

From release 1.7 the flow times hold at the ten SRAM clock pins with 14 ps of uncertainty
(``SRAM_HOLD_UNCERTAINTY``) in place of the constraints' 8 ps, and stops if a constraint set
gives more than that. The constraints, the hand-off SDC and sign-off keep 8 ps. The reason
is that sign-off's extraction reads less hold at the SRAM inputs than the flow's. On run r79
sign-off read +4.6 ps at a staging SRAM write input where the flow read +10.2 ps, because in
sign-off's extraction the SRAM clock came 4.1 ps later and the data 1.6 ps earlier. The
extra 6 ps cover that difference. Run r80 is run r79 with this uncertainty alone, and it is
release 1.7's layout. In run r80 hold at FF reads +10.3 ps at the SRAM inputs
and +8.9 ps at the worst register, so an SRAM input no longer sets the block's worst hold,
and hold cells rose from 1,325 to 1,471 (on SRAM write data from 408 to 555). Sign-off's
whole runs at both grades and the skew check gave these results on run r80. Figures of paths
that start or end at an SRAM are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure (run r80)
     - result
   * - setup at SS (clk_core, clk_div2, clk_div4), sign-off, 1.25 GHz
     - +86.3, +110.5 and +260.9 ps
   * - the same at 1.0625 GHz
     - +223.3, +243.2 and +342.8 ps
   * - hold at FF and at SS, sign-off
     - +8.9 ps and +22.5 ps
   * - clk_core skew at SS with the SRAM clock pins, skew check
     - 54.0 ps



Floorplan
=========

The outline was sized from the synthesized netlist of the frozen RTL at 56% starting
utilization and an aspect ratio of 1.3, taller than wide, and has been fixed since then:
the flow's settings give the core as 165.02 um by 213.84 um and the die as 169.34 um by
218.16 um, and the floorplan check holds both. Utilization counts standard cells, with
every flop taken as its scan flop, and macros over the core area. From release 1.7 the
standard cells include the spare cells (see `Spare cells`_). The taps take about
0.36% of the core at a tap distance of 25 um. The derivation below is the one that sized
the outline at freeze. Later RTL changes keep the outline, so the die cost stays as sized,
and their starting utilization is printed by the floorplan stage and recorded in *runs*.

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

At 11 contexts on the RTL of release 1.0 the cells take 10,020.5 um2 with scan flops, and
(10,020.5 + 9,735.6) / 35,288.7 = 55.98% of the frozen core, 56.35% with the taps (run
r30, see `Choice of the context count`_). Release 1.7, at 10 contexts and with the spare
cells, starts at 55.32% (run r79).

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
- The four staging SRAMs form one column, 4 x 46.8 = 187.2 um tall, about centred on the
  core height with 10.8 um of core below it and 9.6 um above. Their pins face east into a
  19.89 um channel that holds the clk_div2 output register, the write-data multiplexers and
  the crossbar pins. Write data crosses the column above M4.
- The column is ordered by data half, the high half south, and within each half bank 0 lies
  below bank 1. Both banks of a half take the same write data and feed the same crossbar
  register bits, so these wires stay within the height of the two SRAMs. In name order
  the two banks of a half stood two SRAMs apart, and global routing overflowed at the pin
  face.
- Each staging SRAM has a data pin on every M4 track of its pin bands. A soft placement
  blockage 2 um wide runs along the pin face just beyond the halo, so that the routes
  leave those pins into the channel instead of turning back over the SRAMs on M6. With
  both measures and a global-route reserve of 0.10 on M4 to M7, global routing ended
  without overflow (run r40), and the flow stops if any is left.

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
From release 1.3 every signal pin stands where the pin placer put it for release 1.2 (run
r40), from a list generated from that layout, so that the top's wires meet the same pins
whatever the netlist.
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


Spare cells
===========

The base layers carry 65 groups of spare cells, so that a late change can be made in metal
alone and signed off at both grades on one layout. A group is one row piece of 13 cells,
abutted, with every input tied low and every output open. Most groups stand on a lattice
that puts every function cell within 25 um of a group, and ten more stand among the
registers that the classes of change below touch.

Classes of change
-----------------

The group is sized for three classes of late change:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - class
     - change
     - cells it takes
   * - A
     - a control bit written through the register port, held in a clk_div4 flop with its
       synchronous reset and its write decode from an existing register's write strobe and
       a write-data bit, read back through the read-data multiplexer and used in path
       selection on clk_core
     - in a register-port group, a flop, a NAND2 that decodes the address, a NOR2 each for
       the write strobe and the read select, an INV for the inverted write strobe, an AO22
       as hold multiplexer, a NAND2 for the reset, and an AOI22 and an INV for the
       read-back, and in a group at the user a NAND2 or NOR2
   * - B
     - a changed compare, select or enable in egress selection, in the lookup context
       control or in the staging write control
     - an XNOR2 for each changed compare bit, a NAND2, NOR2 or AOI22 for each enable or
       select, and an INV
   * - C
     - one more register stage, with its synchronous reset, on a control signal of any of
       the three clocks
     - a flop, a NOR2 and an INV for the reset (D = NOR(reset, NOT d)), or the same
       function as an AND through a NAND2 and an INV, and a BUFx2 where the stage stands
       apart from its loads

The group
---------

Each group holds the cells below. Every cell is LVT. Most of the design's own flops are RVT
(19,386 of the 19,696 scan flops of run r80, a count that includes the 130 spare flops), but
the spares are LVT like the clock tree's buffers, so that a late change keeps its speed at
1.25 GHz. The cost is leakage (see `Power of the spares`_). SDFH is the block's own scan
flop, so a used spare flop joins a scan chain by metal (see `Scan of the spares`_).

=========  =====  ====================================================================
cell       count  use
=========  =====  ====================================================================
TIELOx1    1      holds the group's 29 inputs low
SDFHx1     2      the flop of class A and the stage of class C
NAND2x1    2      address decode, reset, gate at the user, enable
NOR2x1     2      write strobe, read select, the NOR form of a reset
AOI22x1    1      read-back, select
AO22x1     1      hold multiplexer, select
XNOR2x1    1      one compare bit
INVx1      2      inverted write strobe, read-back output, the polarity of an enable
BUFx2      1      a longer new wire
=========  =====  ====================================================================

Class A takes nine cells of its register-port group. Its flop keeps SE and SI for scan, so
the write select is the AO22 in front of D, which needs the write strobe in both polarities.
The reset is a NAND2 of the multiplexer's output and the domain's active-low reset net, so
the flop holds the bit inverted and its QN gives the bit itself to the read-back, to the
hold multiplexer and to the gate at the user. The read-back ORs the bit, qualified by the
read select, into the existing read data through the AOI22 and an INV, so that ``reg_rdata``
stays 0 on a write. This leaves one flop, the XNOR2 and the BUFx2, and no two-input gate for
a class C reset, so a class C change next to a class A change takes its cells from a second
group within reach. The register port has six groups within 25 um of the median point of its
registers (run r79). The 13 cells of a group are 6.43 um wide in one row piece and take
1.74 um2.

Number and places
-----------------

The block holds 65 groups, 845 cells of which 130 are flops, in 112.8 um2. That is 0.32% of
the core of 35,288.7 um2, and it adds 0.32 points to the starting utilization, which set
the context count to 10 (see `Choice of the context count`_). The groups are placed in
three steps, and their numbers follow the steps, with the region groups first.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - kind
     - groups
     - placed
     - where
   * - region (g000 to g009)
     - 10
     - after global placement
     - among the registers of a region, found by name (table below)
   * - lattice (g010 to g047)
     - 38
     - at the floorplan
     - at the free row spot nearest each point (20i, 20j) um from the core corner with
       i + j even. These points form a checkerboard of 20 um, whose Manhattan diamonds of
       radius 20 um tile the plane. A point in a macro or a blockage moves to the nearest
       free spot within 10 um, half the pitch, and is skipped where none lies that near
       (g019 stands at 38.93, 89.37 um for the point 42.16, 82.16 um in the table SRAM
       array, run r80).
   * - fill (g048 to g064)
     - 17
     - at the floorplan
     - wherever a walk along the rows after the lattice finds a point out of reach of
       every group, with an allowance for the points between those walked. These stand
       next to the macros and the core edges.

Each region's registers are split along the longer side of their spread into as many parts
as the region has groups, and each group goes to the free spot nearest the median of its
part. A lattice point alone gives a region 1 or 2 groups within 25 um of its median point.

.. list-table::
   :header-rows: 1
   :widths: 22 9 49 20

   * - region
     - groups
     - registers
     - groups within 25 um of the median point (run r79)
   * - register port
     - 3
     - ``u_register_port.*``
     - 6
   * - egress selection's control
     - 3
     - ``u_egress_select.header_*``, ``decision_*``, ``request_*``, ``block_raised*``,
       ``drop_no_path*``
     - 4
   * - lookup context control
     - 2
     - ``u_lookup_window.context_count*``, ``head_context*``, ``tail_context*``,
       ``header_context*``, ``u_header_parser.parsed_context*``
     - 3
   * - staging write control
     - 2
     - ``u_staging_buffer.write_pointer*``, ``bank0_write_row*``, ``beat_count*``,
       ``skid_full*``, ``skid_descriptor*``
     - 4

Every function cell must have a group's middle within 25 um, Manhattan from the cell's
centre. The floorplan check found every one within it, 48,380 function cells after
placement in run r79, whose placement run r80 keeps, and 50,541 in the routed layout of run
r80, with a worst distance of 21.52 um and a mean of 11.01 um.

Names and ties
--------------

A spare is named ``spare_g<NNN>_<cell>_<k>``, where ``<NNN>`` is the group number,
``<cell>`` the cell name up to its drive strength in lower case (``sdfh``, ``nand2``,
``xnor2``) and ``<k>`` counts from 0 within the group. The tie cell is ``spare_g<NNN>_tie``
and its net ``spare_g<NNN>_lo``. No function cell or net starts with ``spare_``, so the one
pattern ``^spare_g(\d{3})_(tie|lo|[a-z0-9]+_\d+)$``, which the floorplan check prints,
lists every spare for a later comparison of the base layers.

Each group's 29 inputs, a flop's D, SI, SE and CLK included, are on its own tie net, driven
by its own TIELOx1, and every output is left open. With every input low, the outputs of the NAND2, NOR2, AOI22 and AO22 settle at fixed values, and the
flops' clocks are held low. A change takes a cell by cutting its inputs from the tie net.

Clocks and resets of a used flop
--------------------------------

A spare flop is clocked by metal alone. Cut its CLK pin from the tie net and join it to the
nearest leaf net of the chosen clock's tree. clk_core has leaves everywhere. The clk_div2
tree serves the staging and crossbar side (1,187 sinks in run r79) and the clk_div4 tree
only the register port (86 sinks), so a clk_div4 flop, such as that of class A, is taken from a
register-port group. A synchronous reset comes from the net of that domain's reset register
through a spare NOR2, through a NAND2 and an INV, or through a NAND2 alone where the flop
holds its bit inverted, as in class A.

A used spare flop keeps SE and SI for scan. Both stay on the tie net until the flop joins a
chain, and then SE is on the scan enable's net and SI on the chain (see `Scan of the
spares`_). No change may give SE or SI a function, so a change builds any select in front
of D, as class A does with its hold multiplexer.

The skew check (``make check-skew``) then reads the new flop like any other register, with
the arrival of its leaf plus the delay of the new wire. It pairs a flop at D and CLK and
leaves out SI and SE, because every register runs on clk_core in shift. A used spare's SE
and SI carry scan alone, so the pairs at D and CLK cover it. It leaves out the clock pins of
the unused spares, which stay on their tie nets, and counts them in its log. *Design review*
gives the wire and the slack of a worked change of each class and the arrival that the check
reads for a spare flop on each divided clock. Its worked class A still makes the write
select with the flop's own scan multiplexer, which this plan does not allow, so the cells
and the crossing pairs of that case differ from those of class A above.

Scan of the spares
------------------

Unused spare flops are in no scan chain. A flop whose clock is tied cannot shift, and a
chained spare would need a clock from the start, which would fix its domain before the
change is known and cost clock power.

A change that uses a spare flop must also join it to a neighbouring chain by metal. It cuts
one link of that chain and puts the flop into it, with SI from the QN of the flop before it,
its QN to the SI of the flop after it, and SE on the scan enable's net (``scan_en``). The
change then writes the chain list again, with the new flop in its place and the positions
and inversions after it renumbered, because the shift simulation and the scan check read
that list. The project's scan check leaves out only the spare flops whose D, SI, SE and CLK
are all on their tie net (130 in run r79) and holds every other scan flop to the chain list.
Until the join and the new list are both done, the check therefore fails the changed layout
on the used flop, which it reports in no chain. This is intended, so that no used flop is
left outside the chains.

With the spares in, sign-off's equivalence, RTL, structure and crossing checks passed on the
1.25 GHz configuration, and none of them needed an entry for the spares (run r79). They passed
again on run r80 at both grades, and the clean rebuild r88 runs them, the scan check and the
shift simulation on the same layout.

Routing margin
--------------

A metal-only change needs free tracks where it joins its cells. The congestion report
(``make congestion``) routes the last database before detailed routing afresh. In run r80 it
found no overflow, where release 1.6 had two gcell edges one track over in the gap at bank 0
of the staging column. For each window it gives the free tracks in the open gcells, those
with a track free on the layer before the route, as the fewest, the median and the number
of open gcells left with none. The staging pin face is the strip along the staging SRAMs'
pins with the three gaps between them, and the staging channel runs from that strip to the
east edge of the core on the crossbar side.

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 26 24

   * - layer
     - direction
     - staging pin face (run r80)
     - staging channel (run r80)
     - register port (run r80)
   * - M2
     - horizontal
     - 0 and 7, 1 with none
     - 0 and 7, 80 with none
     - 0 and 5, 15 with none
   * - M3
     - vertical
     - 0 and 6, 309 with none
     - 0 and 8, 589 with none
     - 0 and 8, 4 with none
   * - M4
     - horizontal
     - 1 and 7
     - 0 and 8, 3 with none
     - 2 and 8
   * - M5
     - vertical
     - 0 and 7, 13 with none
     - 0 and 8, 51 with none
     - 2 and 9
   * - M6
     - horizontal
     - 1 and 5
     - 1 and 6
     - 1 and 6
   * - M7
     - vertical
     - 0 and 5, 53 with none
     - 0 and 7, 213 with none
     - 1 and 6

The staging pin face has fewer than two free tracks in its worst gcells, so no spare stands
in the face strip. The staging write control's groups stand west of the staging column
among its control registers, at about x = 104 um. A change at the face crosses it on M4 and
M6, which have a free track in every open gcell, and runs along it on M5, where the median
gcell has 7.

The staging channel holds 14 groups, nine fill groups at x = 151.31 um and five lattice
groups at x = 158.92 um (run r79), and a class C change on clk_div2 takes its flop there. In
the channel only M6 has a free track in every open gcell, and M4 lacks one in only 3 gcells.
M3 and M7 are the tightest layers there, so a change in the channel should run east to west
on M4 and M6 and north to south on M5, where the median gcell has 8.

The register port has at least one free track on M4 to M7 in every open gcell.

Power of the spares
-------------------

A tied spare never switches, so the spares add leakage only. ``make power-breakdown``
reports them as a group of their own. On r80's workload runs at the typical corner the 845
spares leak 0.001 mW at both grades: 0.002% of the block's 49.72 mW at 1.0625 GHz and of its
58.32 mW at 1.25 GHz, and 0.1% of its 1.337 mW of leakage, of which the SRAMs' estimate is
1.289 mW.

Keep-outs and repairs
---------------------

No spare stands in a macro halo, in the channel blockage of the table SRAM array or in the
2 um strip beyond the halo of the staging pin face, which is a soft blockage kept for global
placement. The spares are fixed (FIRM in the database, FIXED in the DEF) and marked
don't-touch, so no repair can size, move, buffer or remove them or their tie nets. They are
on no clock net, so the clock tree builder does not see them. Their inputs are constant and
their outputs open, so hold repair finds no path through them.

The floorplan stage creates every group, places the lattice and fill groups, and stops if it
does not make 65 groups (``SPARE_GROUPS``). The placement stage places the region groups
after global placement. The floorplan check in CI holds the count, the names, the ties, the
open outputs, the placement and abutment, the keep-outs, the reach of 25 um and the
regions. A spare with an input on another net counts as used by a change, and only its
name and placement are judged. The check fails on a copy of the placed layout with a
planted fault of each kind (``make check-floorplan-spares-bad``, in CI).

ECO 2
-----

Release 1.8 is the first change made from the spares: STATUS bit 4 (ADAPTIVE_OFF, see `Path
selection`_), a change of class A on the routed layout of release 1.7. Its form differs from
class A as described above. The flop holds the bit true: its D is a NOR2 of the hold
multiplexer's output (the AO22, on complements) and the register port reset, which an INV
takes from the QN of ``div4_reset_sample``, and a NAND2 with both inputs on QN gives the bit.
The read-back is the AO22 of a second register-port group, which ORs the bit, qualified by an
XNOR2 read select, into the old next value of ``reg_rdata[4]``. At the user, the AO22 of a
lattice group ORs the bit into the complement of the credit compare, so that path 1 loses
the compare while the bit is 1.

It took 12 spares: ten cells of g001 (one SDFH, both NAND2, both NOR2, both INV, the AO22 and
the XNOR2), the AO22 of g000 and the AO22 of g018. 833 cells are left, 129 flops among them,
and g001 keeps one SDFH, its AOI22 and its BUFx2, so a later clk_div4 change takes its flop
from g001 or from the other register-port groups. The spare flop joined chain 6 between
``reg_ack`` and ``reset_div4`` (see `Scan of the spares`_). The change routed 24 nets on M2
to M4, touching seven masks (M1 to M4 and V1 to V3), and every clock net but the clk_div4
leaf of the flop kept its wire. Its record gives the spares by pin, the wire per layer, the
timing before and after at both grades, and the study's class A figures beside the routed
ones: the gate at the user sits on the block's latest path at 1.25 GHz, which the study, which
gated another term, did not time.


Model checking
==============

The flow-table pipeline and the messages between selection, the staging buffer, the
crossbar port and the crossbar are model-checked in Murphi. ``make model`` runs both models
through ``murphi/run.sh``, which generates each verifier with rumur, compiles it with
``-O2 -mcx16`` and runs it on 4 threads. The script fails on a rumur or compiler error, on
any error the model finds, on a cover that is never hit and on a run past its time limit
(300 s, and 1,200 s for the run at the wait limit of 8). Every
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
       sequence, count reads with a ring of 4 entries
     - 4,570,258
     - 59 s
     - no error, all 9 covers hit
   * - flow_pipeline, ``--full``
     - register wait limit 8 slots, scrubber limit 9 slots, 6-bit sequence, count reads
       with a ring of 4 entries
     - 31,540,350
     - 435 s
     - no error, all 9 covers hit
   * - messages
     - 3 packets of 1 or 2 beats, 2 flows, 2 paths, 2 ports of 2 credits, 3 staging rows,
       crossbar link reset
     - 562,318
     - 12 s
     - no error, traffic can drain from every state

The figures come from ``murphi/run.sh --full`` on the build machine (run r49, 8 min 33 s in
all). The run at the register port's own wait limit of 8 slots runs only with ``--full``,
and since release 1.2 it holds the count reads too. Before that it left them out, because
a run with them had been stopped undecided at the five-minute limit.

Flow-table pipeline
-------------------

The model fires one rule per clk_core cycle, in odd and even cycles as in `Pipeline`_. It
holds one flow bank with two flows, each with one destination of two paths. In every
header slot the environment offers nothing, a header of either flow, or another packet (a
header of the other bank or a transit packet), which takes a sequence number and leaves
the bank free. A register read, a write of 0 or a write of a busy value to flow 0, and the
scrubber use free slots exactly as a header does. A count read of flow 0 enters in the next
slot beside whatever that slot carries, snapshots the ring pointers in its cycle 5 and scans
one entry of the ring in each of the 4 following cycles, reading each entry before the
writes at the end of its cycle. Packets retire in order, the route valid
bits of flow 0 change in even cycles, and the credit compare is a free choice at every
decision, which covers every credit value.

It checks the following in every state:

- every decision (header, register read, scrubber) sees the entry as all earlier slots left
  it, and in odd cycles the flow SRAM holds the same,
- the in-flight test of a header equals the truth (the flow has packets not retired and the
  path of the newest one is valid in this header's route read),
- a flow with packets in flight never changes path unless its last path's first hop is
  invalid in this header's route read,
- a count read returns the number of the flow's packets that were selected before its
  cycle 5 and not retired before the end of it, which the model takes from its queue of
  packets in flight,
- the ring holds the flow of every packet in flight, in order, between its pointers,
- an idle flow never looks busy, the property of review case R5,
- a register read returns the entry in slot order, and every register access is answered
  within the wait limit plus 2 slots,
- the model never deadlocks.

Its nine covers reach an entry still busy 5 retirements after its flow's last packet
retired, an idle write one slot ahead of a header of its flow, a register write one slot
behind a header on its entry, a path change after the first hop became invalid, a
register access that waits the longest possible time, a count read in the slot of a header
of its flow, a count of 2, a packet of the snapshot that retires during the scan and a
packet written into the ring during the scan.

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
at most 2 packets in flight, a ring of 4 entries scanned one entry a cycle, and a sequence
of 4 bits (6 with ``--full``) held relative to the retire counter. Because it admits a
header only while fewer than 2 packets are ahead of it, new packets reach the ring too
slowly to overwrite an entry of a snapshot during a scan, even with a ring of 3 entries or
a scan of half the speed. The ring depth of `Count read`_ therefore rests on the arithmetic
given there and on the assertion on the number in flight, not on the model. Register accesses come at least 2 slots
apart, at most one packet retires in a slot, and the SRAM's output change on writes is
abstracted as data taken at the read. It has no core reset, no table clear, no malformed
packets and no holding register for route writes, which it models as free changes of the
valid bits in even cycles.

The message model has no clk_div2 phase, so it does not model the counter timing of review
case R6, and a commit needs an empty output register. Its staging rows hold the beats of
one packet, so it does not model two packets sharing a row, which burst absorption (review
case S5) allows. That sharing changes no message, because crossbar beats still leave in
order and each carries one packet. The lookup window and the rewriter
are one descriptor channel. It has no route changes, no drops other than the link reset, no
core reset, 3 packets live at once, 2 credits a port and 3 staging rows.

Neither model takes ``LOOKUP_CONTEXTS``, because neither holds the lookup window's contexts,
so a change of the context count leaves their sizes and results as they are.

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
     - The scrubber clears busy only on a busy entry whose sequence number has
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
   * - count read
     - A count read takes no bank slot, snapshots both ring pointers as they stand in its
       cycle 5 and does not count a header of its flow in its own slot. A packet that
       retires at the end of that cycle is counted.
     - `Count read`_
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
     - +test=flows sends two back-to-back headers of one idle flow: the first to a
       destination whose only valid path is 0, the second to a destination whose two
       paths are both valid, with far more credit on the first hop of path 1. With the
       bypass the second packet keeps path 0, and without it the packet takes path 1. The
       order of credit changes near a decision is free at the ports, so the test relies on
       the valid entries alone.
   * - scrubber without the bypass: it clears a flow whose second packet is in flight
     - scrubber takes a retired flow as busy
     - Not covered yet. The scrubber's pointer is not visible at the ports, and no run
       repeats the pattern of two headers and a free slot for a whole scrubber round.
   * - register read without the bypass: a read one slot behind the header of an idle
       flow returns the old entry
     - register read in slot order
     - +test=flows sends bursts of six back-to-back headers on one bank and reads flow F
       one slot behind each of its headers. The read must return busy 1, path 0 and the last
       sequence number. A read without the bypass fails it.
   * - register write outside the pipeline: a write beside a header of the flow is lost
       or undone
     - flow table holds every decision in slot order
     - +test=registers writes flow 100 while its headers pass, and checks that the flow
       moves to the written path and that a FLOW read after its next selection returns
       that packet's sequence number.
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
   * - count window one entry too wide: a count read counts the header of its flow in its
       own slot
     - count read equals the packets in flight
     - +test=flows reads the count of a flow with a header of that flow in the read's
       own slot and expects that header not counted.
   * - retire pointer not advanced at a retirement
     - ring holds every packet in flight in order
     - +test=flows reads the count after the flow's last packet has been handed over
       and expects 0, and reads mid-traffic against the reference model.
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


Release history
===============

Releases 1.0 to 1.3 took path 0 on every credit tie. Release 1.4 gave ties the rule of
`Ties`_ as a late change (ECO 1) on the routed database of release 1.3, and left every
other rule of path selection, the flow table, the bypass, the ports, the registers and
every timing of the pipeline as they were. The RTL now holds the rule in the credit
compare of path selection, so a build from the sources gives it without a late change.

Release 1.7 adds the spare cells of `Spare cells`_ to the base layers, so that the next
change can be made in metal alone, and sets ``LOOKUP_CONTEXTS`` to 10 to make room for them
in the frozen outline (see `Choice of the context count`_). The context count was 14 in
release 1.0 and 11 from release 1.1 to 1.6. The rest of the RTL is that of release 1.6, and
the pipeline, the ports, the registers, the limits and the testbench are unchanged. The
burst figures, the in-flight counts and the largest number in flight follow the count, as
given in `Bursts`_ and `In-flight count`_.

Release 1.8 adds STATUS bit 4 (ADAPTIVE_OFF) of `Path selection`_ as a late change (ECO 2) on
the routed layout of release 1.7, made from its spare cells in metal alone. The change stands
as patches of the RTL, the reference model and the testbench beside the sources of release
1.7, which still build release 1.7 exactly. With the bit at 0 the block behaves exactly as
release 1.7.
