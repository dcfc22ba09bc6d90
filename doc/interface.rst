=======================
Ingress edge interface
=======================

The ingress edge has three interfaces, each on its own edge and clock. The link port takes
512-bit beats on clk_core at the west edge, the crossbar port sends 1024-bit beats on
clk_div2 at the east edge, and the register port serves table and status accesses on
clk_div4 at the south edge. The packet format, the packet handling and the clocks are
given in *Cisticola-FE ingress edge*, and this document gives what you see at the ports and
registers.

Every input on a divided clock is captured at the boundary by a register of its own clock,
and every output is driven straight from a register of its own clock. ``link_ready`` comes
from a clk_core register as well, and ``phase_zero`` is captured by one.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 8 52

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 1.0625 GHz (941.2 ps)
   * - ``phase_zero``
     - in
     - 1
     - clk_core
     - south
     - high in the clk_core cycle that is phase 0 of the switch root divider, every fourth
       cycle, beside ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - west
     - core reset, synchronous, active low
   * - ``link_valid``
     - in
     - 1
     - clk_core
     - west
     - beat valid
   * - ``link_ready``
     - out
     - 1
     - clk_core
     - west
     - the block takes a beat at the next edge
   * - ``link_data``
     - in
     - 512
     - clk_core
     - west
     - beat, byte 0 in bits 7:0
   * - ``link_start``
     - in
     - 1
     - clk_core
     - west
     - first beat of a packet
   * - ``link_end``
     - in
     - 1
     - clk_core
     - west
     - last beat of a packet
   * - ``link_bytes``
     - in
     - 7
     - clk_core
     - west
     - valid bytes in the last beat, 1 to 64 (64 is 7'd64), ignored on other beats
   * - ``rst_div2_n``
     - in
     - 1
     - clk_div2
     - east
     - crossbar link reset, synchronous, active low
   * - ``xbar_valid``
     - out
     - 1
     - clk_div2
     - east
     - crossbar beat valid
   * - ``xbar_data``
     - out
     - 1024
     - clk_div2
     - east
     - beat, byte 0 in bits 7:0
   * - ``xbar_port``
     - out
     - 4
     - clk_div2
     - east
     - crossbar output port (first hop)
   * - ``xbar_start``
     - out
     - 1
     - clk_div2
     - east
     - first beat of a packet
   * - ``xbar_end``
     - out
     - 1
     - clk_div2
     - east
     - last beat of a packet
   * - ``xbar_bytes``
     - out
     - 8
     - clk_div2
     - east
     - valid bytes in the last beat, 1 to 128 (128 is 8'd128), 0 on other beats
   * - ``xbar_credit``
     - in
     - 16
     - clk_div2
     - east
     - bit p returns one credit for output port p in this cycle
   * - ``xbar_phase``
     - out
     - 1
     - clk_div2
     - east
     - 1 in the clk_div2 cycles that begin with a clk_div4 edge, 0 while
       ``xbar_reset_n`` is low
   * - ``xbar_reset_n``
     - out
     - 1
     - clk_div2
     - east
     - reset of the clk_div2 domain, registered, active low, for the crossbar's buffer
   * - ``rst_div4_n``
     - in
     - 1
     - clk_div4
     - south
     - register port reset, synchronous, active low
   * - ``reg_req``
     - in
     - 1
     - clk_div4
     - south
     - request, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - clk_div4
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - clk_div4
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_div4
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_div4
     - south
     - acknowledge, high for one clk_div4 cycle
   * - ``reg_rdata``
     - out
     - 32
     - clk_div4
     - south
     - read data, valid with ``reg_ack``, 0 on a write
   * - ``reg_phase``
     - out
     - 1
     - clk_div4
     - south
     - toggles every clk_div4 cycle, 0 in reset
   * - ``scan_mode``
     - in
     - 1
     - test
     - south
     - test mode, both dividers pass clk_core
   * - ``scan_en``
     - in
     - 1
     - test
     - south
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - clk_core
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_core
     - south
     - scan chain outputs, 0 while ``scan_mode`` is low (always 0 in the RTL, because the
       chains are stitched in the layout)

The budgets of every port are given in *Cisticola-FE ingress edge*, section Constraints.


Link port
=========

A beat is taken at a clk_core edge at which ``link_valid`` and ``link_ready`` are both
high. You may lower ``link_valid`` before a beat is taken, because the block takes only
beats that meet ``link_ready``. A packet runs from a beat with ``link_start`` to a beat with
``link_end``, and a 1-beat packet carries both. The beats of one packet may have gaps.
After a core reset, the first beat you present must start a packet. The block does not
check this framing, and its behaviour for beats that break it is not specified.

A header beat can be taken in any cycle. Headers wait for the lookup pipeline's header
slots in a queue with one entry for each lookup context, and they are looked up in arrival
order. A header beat taken at an edge at which phase becomes even waits one cycle. Waiting
headers never lower ``link_ready`` by themselves, so back-to-back 1-beat packets are taken
one every cycle until all but two contexts are busy, and then as contexts free up.

``link_ready`` comes from a register, so it tells whether the block takes a beat at the next
edge. It is low in these cases:

- from the edge after the one that first samples ``rst_core_n`` low, through the core reset
  and the table clear, until edge E + 257 (see `After a core reset`_),
- while the lookup window would be left without a free beat slot or a free context by the
  beats already let in, which is how a full staging buffer, a lack of crossbar credit or a
  crossbar link reset reaches the link,
- for two cycles, the blocked slot and the cycle after it, each time a flow-table register
  access or an overdue scrubber blocks a header slot, whatever the traffic.

From an empty block with credit always available, a stream whose headers come at least two
cycles apart is taken at one beat every cycle until the staging buffer and the window are
full. So is the mixed burst of *Cisticola-FE ingress edge*, section Bursts, whose
runs of three 1-beat packets bring three headers in three cycles, at 8 contexts or more. At
6 and 7 contexts that burst is held off after 8 and 16 beats. A stream with headers closer
together, such as back-to-back 1-beat packets, is held off once the window runs out of contexts,
after about 2 x ``LOOKUP_CONTEXTS`` - 8 beats (12 at 10 contexts), because each header
waits for a lookup slot of two cycles. The bursts
and the figures that the testbench asserts are given in *Cisticola-FE ingress edge*,
section Bursts. The rate then falls to the crossbar's limit, max(b, 2c) cycles a packet in
the notation of that document's section Throughput.


Crossbar port
=============

Beats
-----

A crossbar beat is presented in every clk_div2 cycle in which ``xbar_valid`` is high.
Crossbar beat r of a packet carries bytes 128r to 128r + 127 of the rewritten packet, and
byte i of the beat is in bits 8i+7 to 8i. ``xbar_start`` marks the first beat and
``xbar_end`` the last, and a 1-beat packet carries both. ``xbar_bytes`` gives the valid
bytes of the last beat. A last beat with ``xbar_bytes`` of 64 or less is padded, and its
bits 1023:512 are 0. Other bytes beyond ``xbar_bytes`` carry no meaning. ``xbar_port`` is
the same on every beat of a packet. ``xbar_valid`` can be low between the beats of one
packet, and while it is low the other beat outputs carry no meaning. After a reset of the
clk_div2 domain ``xbar_valid``, ``xbar_port``, ``xbar_start``, ``xbar_end`` and
``xbar_bytes`` are 0 until the first beat. ``xbar_data`` is not reset, because it loads the
staging SRAMs' outputs, through the swap of their halves, at every clk_div2 edge, so it can
hold any value while ``xbar_valid`` is low.

Credits
-------

The block keeps an 8-bit credit counter for each of the 16 output ports. A beat for port p
is sent only while counter p holds at least 1, and each beat takes one credit, a padded
beat too. A high ``xbar_credit[p]`` in a clk_div2 cycle returns one credit to port p. The
counters are cleared by every reset of the clk_div2 domain and never hold more than 255,
so the crossbar's buffer for each output port must hold at most 255 beats.

Number the clk_div2 cycles so that cycle n ends at clk_div2 edge n. ``xbar_credit`` is
captured by a boundary register, so a credit returned in cycle n is captured at edge n and
counted at edge n + 1. It can pay for a beat that the output register loads at edge n + 2,
which is at the port in cycle n + 3. The read control commits a beat in the clk_core cycle
before the clk_div2 edge that loads it, and the counter of its port is decremented at that
edge.

If the crossbar returns a beat's credit in the cycle after the one in which the beat is at
its port, the credit loop of a port is 4 clk_div2 cycles. One port then takes a beat in
every clk_div2 cycle only if its buffer depth, and so its credit count, is 4 or more.

Link reset and xbar_reset_n
---------------------------

``xbar_reset_n`` is the reset of the block's clk_div2 domain, inverted and registered on
clk_div2. It is low whenever the crossbar link is reset by ``rst_div2_n`` and whenever the
core is reset, and it rises one clk_div2 cycle after the domain leaves reset. The crossbar
must keep to this contract:

- While ``xbar_reset_n`` is low, the crossbar empties its input buffer for this edge and
  returns no credit.
- From the first clk_div2 cycle in which ``xbar_reset_n`` is high, it returns its buffer
  depth for each output port as credits, at most one per port and cycle, and then one
  credit for each beat that leaves its buffer.
- It takes every beat presented with ``xbar_valid`` high while ``xbar_reset_n`` is high.

If ``rst_div2_n`` is first sampled low at clk_div2 edge D, the domain is in reset from
D + 1, and at D + 2 the output register, the credit boundary register and the counters
clear and ``xbar_reset_n`` falls. No beat is committed for an edge after D + 1, and the
beat that the output register loads at D + 1 is presented while ``xbar_reset_n`` is still
high. If ``rst_div2_n`` is first sampled high at edge F, and the core is not in reset, the
domain leaves reset at F + 1 and ``xbar_reset_n`` rises at F + 2.

``xbar_phase`` is 0 while ``xbar_reset_n`` is low. From the edge at which
``xbar_reset_n`` rises it is loaded from phase bit 1 at every clk_div2 edge, so it is 1 in
the clk_div2 cycles that begin with a clk_div4 edge and 0 in the others. It toggles in
every clk_div2 cycle except at that first edge, where it stays 0 if that edge is not a
clk_div4 edge. The relation holds after every reset, because the phase never moves once
the core is out of reset.


Register port
=============

Protocol
--------

An access goes as follows:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold all
   four until ``reg_ack``.
2. The boundary register captures the request at clk_div4 edge C, the first edge at which
   ``reg_req`` is high and the block is free to take a request. The block runs the access
   in the core domain from the next clk_core edge. A request held through a core reset is
   the exception: the boundary register keeps capturing it during the table clear, and
   the core side takes it at edge E + 257, so its acknowledge follows the table in
   `After a core reset`_ and not C + k.
3. ``reg_ack`` rises at clk_div4 edge C + k and is high for exactly one clk_div4 cycle, with
   ``reg_rdata`` valid in that cycle.
4. After ``reg_ack`` the block takes no request until it has captured ``reg_req`` low at one
   edge, so every access runs exactly once unless a register port reset meets it (see `The
   first cycle after each reset`_). Between two requests ``reg_req`` must be low at
   one clk_div4 edge or more.

====================================================  ===================
access                                                k
====================================================  ===================
STATUS read or write, counters, unmapped addresses    1
FLOW_COUNT, write (ignored)                           1
ROUTE, read or write                                  2
FLOW, first slot of its bank free                     2
FLOW, longest wait behind headers                     6
FLOW_COUNT, read                                      5
====================================================  ===================

A flow-table access waits for a slot of its bank that no header uses. Once it has been
refused 7 slots the next header slot is blocked, and the access enters the pipeline by its
9th slot, so 8 refused slots of two clk_core cycles add at most 4 clk_div4 cycles. The
testbench's registers run (+test=registers), with one flow at full rate, measured 6 in the
sign-off command's testbench check at commit 56191bb. A FLOW_COUNT read never waits for a
slot, and its k of 5 comes from the scan of the flow ring (*Cisticola-FE ingress edge*,
section Count read). The first access after a core reset waits for the table clear (see
`Resets`_). No request is taken while the register port or
the core is in reset, or while the tables are being cleared.

``reg_phase`` is 0 while the clk_div4 domain is in reset and toggles at every clk_div4 edge
after it.

Register map
------------

Addresses are 16-bit word addresses, and data is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - address
     - name
     - access
     - content
   * - 0x0000 to 0x07FF
     - ROUTE
     - RW
     - one word of a route row, ``reg_addr[10:2]`` destination, ``reg_addr[1]`` path,
       ``reg_addr[0]`` word
   * - 0x1000 to 0x11FF
     - FLOW
     - RW
     - the flow entry of flow ``reg_addr[8:0]``, read as idle when it is not in flight
   * - 0x1200 to 0x13FF
     - FLOW_COUNT
     - RO
     - in bits 7:0 the number of packets of flow ``reg_addr[8:0]`` in flight, other bits 0
   * - 0x2000
     - STATUS
     - RO, bit 4 RW
     - bit 0 tables ready (the clear has ended), bit 1 crossbar link in reset, bit 2 phase
       taken from ``phase_zero`` in the last core reset, bit 3 ``phase_zero`` disagreed
       since the core reset ended (sticky), bit 4 ADAPTIVE_OFF (from release 1.8, see
       `Adaptive selection off`_), other bits 0
   * - 0x2001
     - PACKETS
     - RO
     - packets that took a sequence number
   * - 0x2002
     - DROP_MALFORMED
     - RO
     - packets dropped as malformed
   * - 0x2003
     - DROP_NO_PATH
     - RO
     - endpoint packets dropped for lack of a valid path
   * - 0x2004
     - DROP_LINK_RESET
     - RO
     - packets cut by a crossbar link reset
   * - 0x2005
     - SEQ_NEXT
     - RO
     - next sequence number in bits 23:0, other bits 0
   * - 0x2006
     - SEQ_RETIRE
     - RO
     - next sequence number to retire in bits 23:0, other bits 0
   * - any other
     -
     -
     - writes ignored, reads 0

Every access is acknowledged, a write to a read-only register or bit too, which is ignored. The
counters are 32 bits wide, wrap, and are cleared by the core reset. Because no request is
taken during the clear, a read of STATUS returns bit 0 set.

STATUS bits 2 and 3 follow the rules of *Cisticola-FE ingress edge*, section Phase strobe.
Bit 3 is cleared only by a core reset, and a write does not clear it, because only a core
reset can put the phase back in step. With the strobe running throughout, STATUS reads
0x0000_0005 after a core reset. A strobe missing during the reset gives bit 2 = 0, and a
strobe missing, extra or shifted after E sets bit 3.

Adaptive selection off
~~~~~~~~~~~~~~~~~~~~~~

STATUS bit 4, ADAPTIVE_OFF, makes path selection deterministic for bring-up. It exists from
release 1.8 on, which is release 1.7's layout with a metal-only change. A block built from
the sources of release 1.7 lacks it, reads bit 4 as 0 and ignores the write.

A write to STATUS stores ``reg_wdata[4]`` in the bit and ignores every other bit. The bit
is read back in STATUS bit 4, so with the strobe running STATUS reads 0x0000_0015 after
you write 1, and 0x0000_0005 after you write 0. While the bit is 0, paths are chosen
exactly as in release 1.7. While it is 1, path selection changes as follows:

- A packet whose flow has no packets in flight and whose path 0 is valid takes path 0. The
  credits of the first hops are not compared, and the tie rule does not apply.
- A packet of a new flow with only path 1 valid takes path 1, and one with no valid path is
  dropped, as before.
- A flow with packets in flight keeps its last path whatever the bit, so a flow's packets
  stay in order when the bit changes.
- Transit packets are not affected.

The bit is a clk_div4 register. Only the register port reset (``rst_div4_n``) clears it, at
the clk_div4 edge after the one that first samples ``rst_div4_n`` low, so it is 0 once
the register port has been reset after power-up. A core reset or a crossbar link reset
leaves it as it is. Until the first register port reset after power-up the bit is unknown,
and so is path selection; this is why ``rst_div4_n`` must be asserted at power-up with the
other two resets (integration notes, section Resets). Release 1.7 cleared every control
register with the core reset alone.

A write of the bit takes effect at the clk_div4 edge at which ``reg_ack`` rises, C + 1 in
the notation of `Protocol`_, which is clk_core edge C + 4. Path selection reads the bit
on clk_core in the decision cycle, cycle 5 of the stage table in *Cisticola-FE ingress
edge*, section Pipeline, over a single-cycle path. Decision cycles fall in odd phases, and
C + 4 begins phase 0. The header whose decision cycle ends at edge C + 4 is therefore the
last one selected with the old value, and the header whose decision cycle begins at C + 5
is the first one selected with the new value. Counted by the clk_core edge at which the
link port takes a header: a header taken at C or later always sees the new value, one taken
at C - 2 or earlier sees the old one, and one taken at C - 1 sees the new value only if a
header ahead of it makes it wait a slot, so that its decision cycle begins at C + 5. A
header taken after the edge that raises ``reg_ack`` therefore always sees the new value.

The route row format and the flow entry format are given in *Cisticola-FE ingress edge*,
sections Route table and Flow table. A FLOW write stores bits 31:30 and 23:0 as written and
0 in bits 29:24. A FLOW read returns the entry as the flow's selections and writes before
it left it, but an entry that is not busy, or whose sequence number has retired, reads with
busy 0 and keeps its last path and sequence number. Bits 29:24 always read 0. The scrubber
writes idle entries in the same form. For example, an entry written as 0xBF00_00AE (busy,
path 0, sequence number 174) reads 0x8000_00AE while packet 174 is in flight and
0x0000_00AE once it has retired. A read has no destination, so a flow whose last path has
lost its first hop reads busy until its packets have retired.

A FLOW_COUNT read returns the number of packets of the flow that have been selected and not
yet handed to the crossbar, exact at the read's snapshot cycle S, from 0 to 142 (148 at 16
contexts). It is 0 only when none is in flight. A packet is handed over at the clk_div2
edge that loads its last crossbar beat into the output register, which is the edge before
the clk_div2 cycle in which that beat, with ``xbar_end``, is at the port. A packet cut by a
crossbar link reset is handed over at edge D + 2 (see `Link reset and xbar_reset_n`_).

S is the clk_core cycle that begins five clk_core edges after the clk_div4 edge C that
captured the request, and it ends at the clk_div2 edge six clk_core edges after C. A read
held through a core reset returns 0, because it is taken at E + 257, and its S ends no
later than the decision cycle of the first header taken after the reset (at E + 258), which
it does not count. The read
counts a packet of its flow when both of these hold:

- the header's decision cycle, cycle 5 of the stage table in *Cisticola-FE ingress edge*,
  section Pipeline, ended at or before the edge that begins S,
- the packet is handed over at the clk_div2 edge that ends S or later.

A header of the flow whose decision cycle is S itself is not counted. The count does not
depend on the flow entry, so FLOW and FLOW_COUNT can disagree after a FLOW write, and a
FLOW_COUNT write is ignored.

A route row is written in two words through one holding register for the whole table:

=========  ==============  ===============  ============================================
word       row bits        entries          on a write
=========  ==============  ===============  ============================================
0          31:0            0 and 1          ``reg_wdata`` goes to the holding register,
                                            the row is unchanged
1          63:32           2 and 3          the row is written with {``reg_wdata``,
                                            holding register} in one cycle
=========  ==============  ===============  ============================================

A read of either word returns that word of the row in the SRAM, never the holding
register. The holding register is a clk_core register that only the core reset clears, so a
reset of the register port alone leaves in it the last word 0 write that reached the core
side. For example, a one-hop path 0 to port 5
for destination 5 is written as 0x0000_8005 to address 0x0014 and then 0x0000_0000 to
0x0015.


Phase strobe
============

Drive ``phase_zero`` high in every clk_core cycle that is phase 0 of the switch's root
divider, and low in the other three, from a register on clk_core (0 to 376 ps after the
edge). Call the root's phase R. The neighbours' clk_div2 rises at the edges that begin
R = 0 and R = 2, and their clk_div4 at the edges that begin R = 0.

While the core is in reset, the block takes its phase from the strobe, so it leaves reset
in step with the root wherever you release ``rst_core_n``. From then on the phase runs free,
and clk_div2 and clk_div4 rise at the same edges as the neighbours'. A strobe that
disagrees afterwards only sets STATUS bit 3, and never moves or shortens a divided clock.
No divided cycle is ever shorter than its period, in reset or out of it. The counter rules
are given in *Cisticola-FE ingress edge*, section Phase strobe.

Keep the strobe running through every core reset. If none is captured during a reset, the
phase is left where it was, which after power-up is arbitrary, and STATUS bit 2 reads 0.
``xbar_phase`` (see `Link reset and xbar_reset_n`_) shows the block's phase at the crossbar
port.


Resets
======

After a core reset
------------------

Let E be the clk_core edge at which the core reset ends, and let p be R in the cycle that
begins at E. The block's phase in that cycle is also p, provided the boundary register
captured one strobe at an edge from the one at which the core reset is asserted to E - 1. A release at offset p is a ``rst_core_n`` first sampled high at E - 1,
which a register of the switch drives in the cycle that begins at E - 2, where R is
p + 2 modulo 4.

The clk_div2 domain leaves reset at the first clk_div2 edge after E + 4, and the clk_div4
domain at the first clk_div4 edge after E + 8. clk_div2 edges are those at which the phase
becomes 0 or 2, the edges E + j with p + j even, and clk_div4 edges those with p + j a
multiple of 4. ``xbar_reset_n`` rises one clk_div2 cycle, and ``reg_phase`` first goes to
1 one clk_div4 cycle, after its domain leaves reset. ``xbar_phase`` first goes to 1 at the
first clk_div4 edge at or after the rise of ``xbar_reset_n``. The table clear does not
depend on the phase. Counted in clk_core edges, these are the events for each offset:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - event
     - p = 0
     - p = 1
     - p = 2
     - p = 3
   * - ``rst_core_n`` first sampled high
     - E - 1
     - E - 1
     - E - 1
     - E - 1
   * - core reset ends, last load of the phase from the strobe, table clear begins
     - E
     - E
     - E
     - E
   * - clk_div2 domain leaves reset
     - E + 6
     - E + 5
     - E + 6
     - E + 5
   * - ``xbar_reset_n`` rises
     - E + 8
     - E + 7
     - E + 8
     - E + 7
   * - ``xbar_phase`` first goes to 1
     - E + 8
     - E + 7
     - E + 10
     - E + 9
   * - clk_div4 domain leaves reset
     - E + 12
     - E + 11
     - E + 10
     - E + 9
   * - ``reg_phase`` first goes to 1
     - E + 16
     - E + 15
     - E + 14
     - E + 13
   * - table clear ends
     - E + 256
     - E + 256
     - E + 256
     - E + 256
   * - ``link_ready`` rises and register requests are taken
     - E + 257
     - E + 257
     - E + 257
     - E + 257
   * - ``reg_ack`` for a STATUS read held from E
     - E + 260
     - E + 259
     - E + 262
     - E + 261

The last row follows from the access engine. It takes the request at E + 257, decodes it at
E + 258, and ``reg_ack`` rises at the first clk_div4 edge after that, the first edge E + j
with j at least 259 and p + j a multiple of 4. ``reg_rdata`` then reads 0x0000_0005, or
0x0000_0015 from release 1.8 on if ADAPTIVE_OFF was 1, since a core reset leaves that bit.

From then on ``xbar_phase`` is 1 in the clk_div2 cycles that begin with a clk_div4 edge,
and ``reg_phase`` is 1 in every second clk_div4 cycle, starting with the one that begins at
the edge of the table.

Each reset alone in mid-traffic
-------------------------------

A core reset alone stops the block. ``link_ready`` falls at the edge after the one that
first samples ``rst_core_n`` low, and a packet whose beats were only partly taken is lost.
With the phase in step, the clk_div2 domain enters reset within 2 clk_core cycles of that
edge and the clk_div4 domain within 4, and ``xbar_reset_n`` falls one clk_div2 cycle later.
When the reset's first strobe corrects the phase, after power-up or a mismatch, a divided
edge can be skipped, and the domains enter reset within 5 and 9 cycles. Every packet
inside the block is lost without being counted. A register access in progress is dropped
without an acknowledge, unless its acknowledge rises at or before the clk_div4 edge at which
that domain enters reset. A read acknowledged so returns the value from before the reset. The counters, the tables, STATUS bit 3 and every FLOW_COUNT read 0 afterwards, until
new packets are selected. STATUS bit 4 (ADAPTIVE_OFF) keeps its value, so path selection
after the reset follows the bit as it was written.

A crossbar link reset alone (``rst_div2_n``) cuts at most one packet, the one that has some
but not all of its beats at the port when the output register clears. That packet is
counted in DROP_LINK_RESET and retired, and the rest of it never appears. It leaves the
FLOW_COUNT of its flow at edge D + 2. A packet whose end
beat appeared before is complete at the port. The crossbar then empties its buffer, so such
packets are lost in the crossbar if they have not left its buffer, and the block counts
none of them. Every other packet waits in the staging buffer and leaves whole, in order,
once credits return. Meanwhile the link is taken as from an empty block (see `Link port`_)
until the staging buffer's 128 beats and the window are full, then held off by
``link_ready``, and STATUS bit 1 reads 1. The
divided clocks keep running in step, and ``xbar_phase`` has its relation to the clk_div4 edges
again from the edge at which ``xbar_reset_n`` rises.

A register port reset alone (``rst_div4_n``) drops the access in progress without an
acknowledge, unless the acknowledge rises at the clk_div4 edge at which the domain enters
reset, the edge after the one that first samples ``rst_div4_n`` low. Such an access is
acknowledged. A STATUS write acknowledged at that edge leaves ADAPTIVE_OFF at 0, because
the reset clears the bit at the same edge. A write that has already passed to the core side completes, so after the reset
the written entry holds either its old or its new value, and either is correct. A
FLOW_COUNT read that has passed to the core side finishes its count there, and its result is
discarded. The block takes the next request only after that count has ended, as it does
after a dropped flow-table access. ADAPTIVE_OFF is cleared at a clk_div4 edge, so
adaptive selection resumes with the header whose decision cycle begins at the clk_core
edge after it, and flows in flight keep their paths. Traffic and counts are not affected otherwise, and the divided
clocks keep running in step. Let F be the clk_div4 edge that first samples ``rst_div4_n`` high,
and count in clk_div4 edges. The domain leaves reset at F + 1, a held request is captured
first at F + 2, and ``reg_phase``, which is 0 in reset, goes to 1 at F + 2 and toggles at
every clk_div4 edge after that, so its parity follows that release.

The first cycle after each reset
--------------------------------

- After a core reset, a beat presented at E is not taken, because ``link_ready`` is low
  until the clear has ended, and it is taken at the edge after ``link_ready`` rises. A
  register request presented at E is held and taken once the clear has ended, with the
  acknowledge of the table in `After a core reset`_. Both hold at every offset p. A
  FLOW_COUNT read taken then returns 0 for every flow, and a header taken at E + 258 is
  counted by a read whose S begins after its decision cycle.
- After a crossbar link reset, or after a core reset, a credit returned in the first
  clk_div2 cycle in which ``xbar_reset_n`` is high is counted, and the next whole packet
  leaves as soon as its port has a credit.
- After a register port reset, a request that is high in the first clk_div4 cycle after the
  domain leaves reset, or that you held through the reset, is taken exactly once. A request
  whose access the reset dropped runs again if you still hold it. A request that is still
  high after its acknowledge when the register port reset begins is taken again after the
  reset, as a new access.


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as below. Where the
order is free, either order is correct, and the result is always that of one order.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - register write and a header on one route row
     - The write takes effect in one even cycle, before ``reg_ack`` rises. A header taken
       at the link after the edge that raises ``reg_ack`` uses the new row. For a header taken earlier the order is
       free, but the header uses either the old row or the new row, never a mix.
   * - route row written as two words while headers look it up
     - The word 0 write changes nothing that a header sees. The word 1 write replaces the
       whole row at once.
   * - the two paths of one destination written one after the other
     - Each path row changes alone, so a header between the two writes sees one new path
       and one old path.
   * - register write and headers on one flow entry
     - The write and the headers' selections take slots in one order, and each one sees the
       entry as the ones before it left it. A header taken after the edge that raises
       ``reg_ack`` comes after the write. For headers taken earlier the order is free.
   * - register read of a flow entry and headers on it
     - The read returns the entry as every header before it in slot order left it, in the
       idle form if the flow is not in flight. For headers taken before ``reg_ack`` the
       order is free.
   * - FLOW_COUNT read and selections of its flow
     - The order is fixed. A selection whose decision cycle ended at or before the edge that
       begins S is counted, and the selection of a header in the read's own slot is not.
       The read takes no bank slot, so it never delays a header of either bank.
   * - FLOW_COUNT read and the hand-over of a packet of its flow
     - The order is fixed. A packet handed over at the clk_div2 edge that ends S or later is
       counted, and one handed over earlier is not. A read of a flow whose last packet
       leaves at the edge that ends S returns 1, and the read one slot later returns 0.
   * - FLOW_COUNT read and a FLOW write or a scrubber clear of the flow
     - Neither changes the count.
   * - FLOW_COUNT read and a crossbar link reset
     - The cut packet is counted by reads whose S ends at edge D + 2 or earlier, and by no
       later read.
   * - two headers of one flow in consecutive header slots
     - The second selection sees the entry that the first wrote, through the bypass.
   * - scrubber and a header or a register access on one flow entry
     - They take slots in one order, and a later write wins. The scrubber changes no
       selection, because it clears busy only on an entry that is already idle.
   * - a packet's retirement and a later packet's selection on its flow
     - A packet counts as retired from the clk_div2 edge that loads its last crossbar beat.
       For a selection whose decision cycle falls within two clk_div2 cycles of that edge
       the order is free.
   * - credit counts and a path selection
     - The selection compares the counts as they stand in its decision cycle, cycle 5 of
       the stage table in *Cisticola-FE ingress edge*, section Pipeline. For credits and
       beats that change a count within two clk_div2 cycles of that cycle the order is
       free.
   * - equal counts at both first hops in a path selection
     - Release 1.3 takes path 0. ECO 1 takes path 0 for a flow whose ID has bit 0 clear and
       path 1 for one whose ID has bit 0 set. A flow with packets in flight keeps its last
       path in both, and a path that is not valid is never taken.
   * - a credit return and a commit on one counter at one edge
     - Both apply. The counter changes by the credit less the beat, and nothing is lost.
   * - register accesses and the table clear
     - No request is taken during the clear. A held request is taken once the clear has
       ended.
   * - headers of back-to-back short packets and the lookup slots
     - Every header is taken and looked up in arrival order, one in each open header slot.
       A header with q headers waiting ahead of it is looked up q slots, 2q cycles, later
       than it would be alone.
   * - a blocked header slot and waiting headers
     - Every waiting header moves one slot later, and ``link_ready`` is low for two
       cycles.
   * - two packets whose beats share a staging row
     - Nothing is seen at the ports. Each crossbar beat carries one packet, in order.
   * - a flow-table register access and link traffic
     - Once the access has been refused 7 slots of its bank, the next header slot is
       blocked, and ``link_ready`` is low for two cycles. The access enters by its 9th
       slot.
   * - a flow-table register access and an overdue scrubber on one bank
     - The access takes the free or blocked slot first, and the scrubber blocks a later
       slot. Each blocked slot holds ``link_ready`` low for two cycles.
   * - a counter read and the events it counts
     - The read returns the counter at one instant between C and ``reg_ack``. For events
       in that window the order is free. A packet is counted in PACKETS or DROP_NO_PATH at
       the edge that ends its cycle 6 of the stage table in *Cisticola-FE ingress edge*,
       section Pipeline, the edge after its decision cycle, and in DROP_MALFORMED at the
       edge that ends its cycle 3.
   * - a STATUS read and a crossbar link reset
     - Bit 1 shows the clk_div2 domain's reset at one instant between C and ``reg_ack``.
   * - a core reset and a register access
     - The access is acknowledged or dropped as `Each reset alone in mid-traffic`_ gives, and
       the tables are cleared.
   * - the end of a core reset and a strobe
     - Let A be the edge at which reset_core is asserted. A strobe captured by the
       boundary register at any edge from A to E - 1 sets the phase at the next edge. A
       strobe captured at E or later is only compared, and sets STATUS bit 3 if it
       disagrees.
   * - a STATUS read and a strobe that disagrees
     - Bit 3 is read at one instant between C and ``reg_ack``. For a disagreement in that
       window the order is free, and the next read shows it.
   * - a crossbar link reset and credits returned before it
     - The counters are cleared, so credits returned before ``xbar_reset_n`` falls are
       dropped with the buffer state they stood for. No credit returned after
       ``xbar_reset_n`` rises is lost.
