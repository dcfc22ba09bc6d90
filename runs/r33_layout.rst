r33 to r40: the layout of release 1.1
=====================================

Release 1.1 redoes the layout at 11 contexts, and with it three weaknesses that the reading of
release 1.0 found: the long scan chains, the hold cells on the input ports and the overflow that
global routing left to the detailed router. Each was judged at global route in a folder of its
own, on 3 or 4 threads, with ``RTL_PARAMETERS=LOOKUP_CONTEXTS=11`` before the RTL default changed.

Scan chain wire (r33)
---------------------

The stitch stage orders each chain by clock leaf, latest first, so that no scan link runs into a
later clock (run r17). In release 1.0 it took the flops of a leaf in any order, and the chains
came out about six times longer than chains stitched by position. The stage now steps to the
nearest flop inside each leaf, and among leaves clocked within the arrival step (5 ps) it goes on
to the leaf whose flop lies nearest the chain's end. Run r33 took both versions through global
route on the same netlist. The 1.0 figure for the wire was computed from its chain list with the
same formula as the new stage's print.

=================================  ===============  ===============
figure (global route, r33)         1.0 stitch       nearest flop
=================================  ===============  ===============
chain wire, flop to flop + ports   129,581 um       74,007 um
hold cells on scan links           252              711
hold cells in all                  2,735            3,238
overflow, first route              67 on 66 edges   121 on 120 edges
overflow, after repair             61 on 60 edges   89 on 88 edges
worst setup, clk_core              +55.6 ps         +70.6 ps
worst hold, fast corner            +8.41 ps         +8.73 ps
=================================  ===============  ===============

The wire fell by 43% and stays at about twice the figure of a nearest-neighbour walk by position
alone (about 35,200 um). The tree's leaves overlap, one leaf's flops spanning about 40 um in the
lookup window, and a chain that keeps each leaf whole has to cover that span once for every
leaf. Every hold cell on a scan link sits on one of the 862 links between two leaves: none of
the links inside a leaf took one. The shorter links between leaves lose the credit for the
shared clock path without wire delay to make up for it, so 499 of them need a cell, against 238
before. A walk of each group of leaves by position across the leaves gave 44,416 um of wire but
8,767 hold cells on scan links, which run r17 had also seen, so the chains keep each leaf whole.
The overflow did not follow the chain wire; its cause is below.

Input-port hold (r34)
---------------------

In the stitched layout of r34 (the release flow at 11 contexts, before repair), 530 of the 536
link-port endpoints on clk_core missed hold at the fast corner, by a median of 34.7 ps (522
between 30 and 40 ps). One typical deficit, ``link_data[469]`` into
``u_link_ingress.beat_data[469]`` at -39.35 ps, is made of these parts:

===========================================================  ========
part                                                         ps
===========================================================  ========
derate on the capture clock (late 191.91 against mid 178.79)  +13.12
capture register's leaf after the mean arrival (173.79)       +5.00
derate on the budget's reference register (mean to 161.21)    +12.58
reference register that the timer picks, against the mean     +1.87
hold uncertainty                                              +8.00
library hold time                                             +8.12
clock reconvergence pessimism credit                          0.00
data path: port 0.69, input buffer 8.58, wire 0.06            -9.34
total                                                         39.35
===========================================================  ========

The layout's own share is the capture register's leaf, which the tree clocked 1.3 to 4.8 ps after
the mean on the 24 leaves that hold the link registers. The registers already sit a median of
9 um from their pins, so moving them closer could only shorten the data path. The rest, about
34 ps, is the derate on two clock paths with no common path credited, the uncertainty and the
library's hold time, which follow from the minimum external delay of 0 and stay.

The tree stage now gives each leaf's port registers a buffer of their own, of the leaf's size, on
the leaf's feed and in the middle of its registers, so that they no longer share the crowded
leaves. A first version could also hang the buffer one level higher and chose whichever came
nearer an aim ahead of the mean. With an aim 25 ps ahead it cut the input-port hold cells after
repair from 1,484 to 791 (2,672 to 2,084 in all) but put the earliest port registers 37 ps before
the mean at the slow corner. With an aim 10 ps ahead the sign-off run on the layout of r38 found the port register
of ``beat_data[330]`` 42.7 ps before the mean after routing, against the limit of 47 ps, because
the higher level ran faster once routed than the tree stage had estimated. The level above is no
longer used. In run r40 the 524 port registers were clocked 281.1 to 301.3 ps at the tree stage
against a mean of 293.3 ps (slow corner, estimated wires), and the final layout holds 899 hold
cells on 517 input endpoints, against 1,498 on 533 in release 1.0 (run r26).

Global-route overflow (r35)
---------------------------

Run r35 traced the overflow of r33 from the saved routing guides, gcell by gcell. It sat in the
gcell column just inside the east pin face of the four staging SRAMs, in the rows of their data
pins, one pin on every M4 track. Over an SRAM only M6 runs horizontally, and the channel's
vertical layers were about 88% full, so routes turned west on M6 and ran over the SRAMs. Of the
628 nets in the overflowing gcells, 367 were the SRAMs' write-data and read-data nets and 27
were scan links. Both banks of one data half take the same write data and feed the same crossbar
register bits, and in name order they stood two SRAMs (98 um) apart.

==========================  ==================  ==========  =============  ==============
figure (r35)                r33, nearest flop   order       + upper 0.15   + face strip
==========================  ==================  ==========  =============  ==============
overflow, first route       121 (M6 95)         32 (M6 24)  2              0
overflow, after repair      89                  27          1              0
setup, clk_core             +70.6 ps            +34.6 ps    +44.0 ps       +53.6 ps
hold, clk_core, fast        +9.2 ps             +9.3 ps     +9.3 ps        +5.45 ps
hold cells                  3,238               3,106       3,112          3,531
global-route wirelength     745,342 um                      686,168 um     697,319 um
detailed route              0 violations                                   0 violations
==========================  ==================  ==========  =============  ==============

The column is now ordered by data half, the global router keeps 0.15 of M4 to M7 in reserve
instead of 0.25 (M2 and M3, which reach the cell pins, keep 0.25), and a soft placement blockage
2 um wide beyond the halo of the pin face keeps cells off the pins' tracks. A channel of 21.6 um
(11 tracks left), gaps of 4.32 um between the SRAMs (2 left) and the data pins held beside their
pair (2 left) did not help, and an upper reserve of 0.10 cleared the overflow at the cost of
26 ps of setup. The margin is thin: small floorplan changes moved the overflow by up to about 10
tracks through placement.

Trials of the integrated flow (r36 to r39)
------------------------------------------

Run r36 took the flow of commit c9ef690 (nearest-flop chains and the port clock aim of 10 ps)
through repair, and r37 the flow with the flow ring's gate-level adders (commit d0521be) through
global route, before the floorplan fix. r37 placed 50,194 cells and ended global routing with
setup +45.5 ps and hold +8.6 ps on clk_core and 86 tracks of overflow on 85 edges, which the
floorplan fix of r35 then took up.

Run r38 took commit e85db89 (with the floorplan fix) to the final stage: setup +87.2 ps and hold
+8.2 ps on clk_core, no router violation, but global routing ended with 2 tracks over the
adjusted capacity on 2 edges, both at the staging pin face (M6 over an SRAM, capacity 6 and usage
7, and M5 beside it). The router only warns on edges with free tracks, so detailed routing had
gone on. Its sign-off run, on a scratch output folder, passed every check but the record and the
pending items, and found the port register skew above. The global-route stage now stops on any
overflow left after repair, and the reserve on M4 to M7 is 0.10 instead of 0.15. Run r39, the
same netlist with the new reserve in a folder of its own, ended both global routes with no
overflow and detailed routing with no violation. A face strip of 3 um (4 tracks left), the whole
of M5 and M6 given to the face gcells (35 left) and a hard strip (placement failed) were tried
and dropped.

Run r40: the layout of release 1.1
----------------------------------

Run r40 is ``make final`` on commit 4023d4a, from the tree stage on in the build of r38, on 8
threads.

======================================  ==================  ==================
figure                                  r26 (release 1.0)   r40 (release 1.1)
======================================  ==================  ==================
contexts                                14                  11
starting utilization                    60.56%              56.35%
global-route overflow after repair      74 on 73 edges      0
router violations                       0                   0
chain wire                              not printed         75,819 um
hold cells                              2,940               3,210
  on input ports (endpoints)            1,498 (533)         899 (517)
  on scan links (endpoints)             460 (410)           783 (522)
  on SRAM write data (endpoints)        598 (438)           1,165 (723)
  on registers (endpoints)              379 (364)           344 (323)
setup, clk_core, flow's own report      +42.4 ps            +51.0 ps
hold, fast corner, flow's own report    +10.1 ps            +6.5 ps
======================================  ==================  ==================

The hold cells on SRAM write data doubled. They were not traced pin by pin. The likely cause is
the new order of the staging column, which puts the write-data multiplexers nearer their pins, so
that shorter wires cover less of the SRAMs' hold time.
